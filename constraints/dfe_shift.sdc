# tester clock
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]

set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# shift mode puts scan_clk on every root and every flop in its chain
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# boundary
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# every port, tester timing
set shift_inputs [all_inputs -no_clocks]
set scan_arrival [at_mean_arrival scan_clk]
set_input_delay {*}$scan_arrival -max 20.0 $shift_inputs
set_input_delay {*}$scan_arrival -min 0.0 $shift_inputs
set_output_delay {*}$scan_arrival -max 20.0 [all_outputs]
set_output_delay {*}$scan_arrival -min 0.0 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so their delays get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]

# electrical limits, as in functional mode
set_max_transition 0.75 [current_design]
