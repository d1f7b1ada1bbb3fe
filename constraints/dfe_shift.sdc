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

# resets held off
# The tester holds every reset port high for the whole of shift. In this mode dfe_rst_sync
# hands each port straight to its domain, so a reset asserted during shift would clear the
# chain flops behind it and lose the unload.
set_case_analysis 1 [get_ports {por_n srst_mod_n srst_bb_n hresetn}]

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

# functional data inputs
set scan_flops [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__s*df*" *]
set data_pins [get_pins -of_objects $scan_flops -filter "lib_pin_name == D || lib_pin_name == DE"]

# With scan_en high every scan flop loads SCD, so nothing that arrives at D or DE is
# captured in this mode, and the hold check from the registers there is removed. These
# inputs carry the functional paths, among them every crossing between mod_clk, bb_clk and
# hclk, which share scan_clk here. The scan shift simulation of the routed netlist
# (scripts/scan_flush.sh) shows every chain moving by exactly its own length. Setup at D and
# DE stays as a bound, and the paths from the input ports keep their hold check, so that
# the port budgets hold in shift too.
set_false_path -hold -from [all_registers] -to $data_pins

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
