include = "signoff/dfe.limits.toml"
design = "design.json"
patience = 4

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]

[files]
synth = "build/flow/results/sky130hd/dfe/base/1_2_yosys.v"
odb = "build/flow/results/sky130hd/dfe/base/6_final.odb"
gds = "build/flow/results/sky130hd/dfe/base/6_final.gds"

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

# the macros' own 0.04 ns limit on these pins is met by no cell at the slow corner; each
# pin has a clkinv_16 beside it, and the flow repairs them to 0.12 ns
[[timing.macro_pin]]
name = ["u_*/u_macro/addr0*", "u_*/u_macro/addr1*", "u_*/u_macro/wmask0*"]
reason = "the SRAM Liberty limits address and mask slew to 0.04 ns, which no sky130_fd_sc_hd driver meets at ss_100C_1v60"

# the chip's met5 straps are fed at their west and east ends
[power]
sources.VPWR = [["met5", 2.500, 1760.880], ["met5", 2662.500, 1760.880], ["met5", 2.500, 1580.880], ["met5", 2662.500, 1580.880], ["met5", 2.500, 1400.880], ["met5", 2662.500, 1400.880], ["met5", 2.500, 1220.880], ["met5", 2662.500, 1220.880], ["met5", 2.500, 1040.880], ["met5", 2662.500, 1040.880], ["met5", 2.500, 860.880], ["met5", 2662.500, 860.880], ["met5", 2.500, 680.880], ["met5", 2662.500, 680.880], ["met5", 2.500, 500.880], ["met5", 2662.500, 500.880], ["met5", 2.500, 320.880], ["met5", 2662.500, 320.880], ["met5", 2.500, 140.880], ["met5", 2662.500, 140.880]]
sources.VGND = [["met5", 2.500, 1670.880], ["met5", 2662.500, 1670.880], ["met5", 2.500, 1490.880], ["met5", 2662.500, 1490.880], ["met5", 2.500, 1310.880], ["met5", 2662.500, 1310.880], ["met5", 2.500, 1130.880], ["met5", 2662.500, 1130.880], ["met5", 2.500, 950.880], ["met5", 2662.500, 950.880], ["met5", 2.500, 770.880], ["met5", 2662.500, 770.880], ["met5", 2.500, 590.880], ["met5", 2662.500, 590.880], ["met5", 2.500, 410.880], ["met5", 2662.500, 410.880], ["met5", 2.500, 230.880], ["met5", 2662.500, 230.880], ["met5", 2.500, 50.880], ["met5", 2662.500, 50.880]]

# AHB-Lite burst and protection signals carry nothing this slave needs
[[allow]]
what = "unread_input"
names = ["hburst", "hprot"]
reason = "single-beat register and memory slave: bursts arrive as single transfers and protection is not decoded"
