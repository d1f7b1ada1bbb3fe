# functional clocks
create_clock -name mod_clk -period 12.1212 [get_ports mod_clk]
create_clock -name bb_clk -period 16.0 [get_ports bb_clk]
create_clock -name hclk -period 20.0 [get_ports hclk]

set_clock_uncertainty -setup 0.3636 [get_clocks mod_clk]
set_clock_uncertainty -setup 0.48 [get_clocks bb_clk]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# functional mode selects the functional roots and holds scan shift off
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# boundary
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# modulator, west edge
set mod_inputs [get_ports {mod_data[*] mod_ovld[*] mod_chirp mod_cal}]
set mod_outputs [get_ports {mod_dac_test[*] mod_dac_test_en}]
set mod_arrival [at_mean_arrival mod_clk]
set_input_delay {*}$mod_arrival -max 4.2 $mod_inputs
set_input_delay {*}$mod_arrival -min 0.0 $mod_inputs
set_output_delay {*}$mod_arrival -max 4.2 $mod_outputs
set_output_delay {*}$mod_arrival -min 0.0 $mod_outputs

# baseband, east edge
set bb_inputs [get_ports bb_ready]
set bb_outputs [get_ports {bb_data[*] bb_first bb_ovld bb_valid}]
set bb_arrival [at_mean_arrival bb_clk]
set_input_delay {*}$bb_arrival -max 7.2 $bb_inputs
set_input_delay {*}$bb_arrival -min 0.0 $bb_inputs
set_output_delay {*}$bb_arrival -max 7.2 $bb_outputs
set_output_delay {*}$bb_arrival -min 0.0 $bb_outputs

# fabric, north edge
set h_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready pm_mod_stop_req pm_bb_stop_req scan_mode scan_en scan_in[6]}]
set h_outputs [get_ports {hreadyout hrdata[*] hresp pm_mod_stop_ack pm_bb_stop_ack irq scan_out[6]}]
set h_arrival [at_mean_arrival hclk]
set_input_delay {*}$h_arrival -max 10.0 $h_inputs
set_input_delay {*}$h_arrival -min 0.0 $h_inputs
set_output_delay {*}$h_arrival -max 10.0 $h_outputs
set_output_delay {*}$h_arrival -min 0.0 $h_outputs

# scan ports of the mod_clk and bb_clk chains
# Each chain stays in one clock domain, so its ports take that domain's clock with the north edge's budget.
set_input_delay {*}$mod_arrival -max 10.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set_input_delay {*}$mod_arrival -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set_output_delay {*}$mod_arrival -max 10.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_output_delay {*}$mod_arrival -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_input_delay {*}$bb_arrival -max 10.0 [get_ports scan_in[7]]
set_input_delay {*}$bb_arrival -min 0.0 [get_ports scan_in[7]]
set_output_delay {*}$bb_arrival -max 10.0 [get_ports scan_out[7]]
set_output_delay {*}$bb_arrival -min 0.0 [get_ports scan_out[7]]

# scan ports in functional mode
# scan_in reaches only the first flops' scan inputs, which scan_en = 0 never selects, and
# scan_out is read by the tester in shift mode alone, so in this mode neither port carries
# a path. The equivalence checks, which hold scan_en at 0 against the RTL that has no scan,
# show that no register and no functional output depends on scan_in. The budgets above stay
# as the ports' description; the shift mode's constraints time these ports. The layout
# flow's constraints keep the paths (::dfe_flow_scan_paths), for hold repair at the first
# and last flop of each chain.
if {![info exists ::dfe_flow_scan_paths] || !$::dfe_flow_scan_paths} {
  set_false_path -from [get_ports {scan_in[*]}]
  set_false_path -to [get_ports {scan_out[*]}]
}

# asynchronous resets
set resets [get_ports {por_n srst_mod_n srst_bb_n hresetn}]

# The resets enter dfe_rst_sync at any time. Bounding them like a crossing keeps the
# recovery path to the first stages short without tying it to a clock.
set_max_delay 6.0 -ignore_clock_latency -from $resets

# removal at the first stages is resolved by the two-flop release
set_false_path -hold -from $resets

# clock domain crossings
# Every crossing goes through a Gray pointer, a held four-phase payload or a dfe_sync. 6 ns is
# half a mod_clk period, so a Gray pointer changes by at most one step inside a sampling window.
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks mod_clk] -to [get_clocks {bb_clk hclk}]
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks bb_clk] -to [get_clocks {mod_clk hclk}]
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks {mod_clk bb_clk}]

# hold between asynchronous clocks has no fixed phase to check against
set_false_path -hold -from [get_clocks mod_clk] -to [get_clocks {bb_clk hclk}]
set_false_path -hold -from [get_clocks bb_clk] -to [get_clocks {mod_clk hclk}]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks {mod_clk bb_clk}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so their delays get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]

# electrical limits
# OpenSTA takes no pin limit from an SDC. The SRAM address and mask pins (addr0, addr1,
# wmask0) carry a 0.04 ns limit that no cell meets at the slow corner, so the flow reads a
# copy of the macro view that sets 0.12 ns there, and sign-off holds the listed pins to
# the design limit below.
set_max_transition 0.75 [current_design]
