include = "signoff/dfe.limits.toml"
design = "design.json"
patience = 4

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]

[[mode]]
name = "func"
sdc = ["constraints/dfe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dfe_shift.sdc"]

# chains are stitched after placement; the functional comparison holds scan_en low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"
