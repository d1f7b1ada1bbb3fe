include = "signoff/dfe.limits.toml"
design = "design.json"
patience = 4

# the flow variant whose results are judged: signoff run ... -D variant=NAME
[vars]
variant = "base"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]

[files]
synth = "build/flow/results/sky130hd/dfe/$variant/1_2_yosys.v"
odb = "build/flow/results/sky130hd/dfe/$variant/6_final.odb"
gds = "build/flow/results/sky130hd/dfe/$variant/6_final.gds"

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
names = ["hburst", "hprot", "htrans[0]"]
reason = "single-beat register and memory slave: bursts arrive as single transfers, protection is not decoded, and htrans[1] alone tells a transfer from IDLE or BUSY"

# clock-domain crossings, as the specification's interface section describes them
[[crossing]]
scheme = "synchroniser"
from = ["u_cmd.ch_ack", "u_ofifo.drop_toggle", "u_ofifo.rd_bin[3]", "u_ofifo.rd_gray", "u_ofifo.wr_bin[3]", "u_ofifo.wr_gray", "u_pmc.u_bb.alive", "u_pmc.u_bb.link_report", "u_pmc.u_bb.ready_report", "u_pmc.u_bb.stop_seen", "u_pmc.u_hclk.flush_r", "u_pmc.u_hclk.flush_w", "u_pmc.u_hclk.link_en", "u_pmc.u_hclk.req_bb_q2", "u_pmc.u_hclk.req_mod_q2", "u_pmc.u_mod.alive", "u_pmc.u_mod.drained", "u_pmc.u_mod.link_report", "u_pmc.u_mod.ready_report", "u_pmc.u_mod.slot_toggle", "u_pmc.u_mod.stop_seen", "u_pmc.u_mod.zero_report", "u_regs.ch_req"]
reason = "levels, toggles and Gray pointers, each sampled by a two-flop dfe_sync in the receiving domain; a Gray pointer changes by one step at a time"
[[crossing]]
scheme = "reset"
from = ["por_n", "srst_mod_n", "srst_bb_n", "hresetn"]
reason = "asynchronous assertion, release through the two-flop reset synchronizer of each domain"

[[crossing]]
scheme = "qualified"
from = ["u_regs.ch_op", "u_regs.ch_addr", "u_regs.ch_wdata", "u_regs.ch_cfg"]
reason = "four-phase command and configuration payload, not reset and held in hclk while the request is up, an hclk reset included; the mod side captures it on its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cmd.ch_rdata", "u_cmd.ch_err"]
reason = "command result, not reset and held in mod_clk while the acknowledge is up, a mod reset included; the hclk side captures it on its synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_ofifo.storage"]
reason = "FIFO words, read in bb_clk only below the synchronized Gray write pointer"
