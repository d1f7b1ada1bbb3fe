# Domazlice-DFE, one receive channel, flat level dfe
kind = "block"
kit = "sky130hd"

# ceiling: twice the planned 38,000 cells
cells = 76000

[limits]
ir_drop_pct = 3.0

# signals on met1 to met4; met5 carries the chip strap pattern
[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw = { sky130_sram_1kbyte_1rw1r_32x256_8 = 4.0 }

# clocks: setup uncertainty 3% of each period, hold 50 ps
[[timing.clock]]
name = ["mod_clk"]
modes = ["func"]
period_ns = 12.1212
uncertainty_ns = [0.05, 0.3636]

[[timing.clock]]
name = ["bb_clk"]
modes = ["func"]
period_ns = 16.0
uncertainty_ns = [0.05, 0.48]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# west edge, modulator and DAC test bits: 35% of mod_clk
[[timing.port]]
name = ["mod_*"]
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

# east edge, baseband: 45% of bb_clk
[[timing.port]]
name = ["bb_*"]
modes = ["func"]
input_ns = [0.0, 7.2]
output_ns = [0.0, 7.2]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

# north edge, fabric on hclk: 50%
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

# scan shift from the tester: 50% of scan_clk
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

# one word every D cycles, measured at D = 4
[[goal]]
figure = "bench_mod_cycles_per_word"
max = 4.0

# outline fixed at RTL freeze: 2665 x 1783 um, 46% utilization with the frozen netlist
[[goal]]
figure = "die_area_um2"
max = 4751700.0
