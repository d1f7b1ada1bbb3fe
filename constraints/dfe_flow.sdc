# The layout flow's constraints after the clock tree: functional mode, with scan_en left free.
# In shift mode scan_clk reaches every flop through the same clock muxes and trees as the
# functional clocks, so the functional clocks time the paths from each flop to its chain
# neighbour's scan input, and hold repair covers them. scan_en itself is constant in
# functional mode; its shift timing is in the shift mode's constraints, which sign-off reads.
set ::dfe_flow_scan_paths 1
source [file join [file dirname [info script]] dfe_func.sdc]
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# scan inputs at the shift mode's share of the period
# In functional mode scan_in reaches only scan inputs, which scan_en then never selects, so
# the functional budget of 10 ns on these ports binds no real path. Left at 10 ns it blocked
# hold repair between scan_in and the first flop of each chain. Here the ports get half of
# their clock's period, as the tester has in shift mode.
set_input_delay {*}$mod_arrival -max 6.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set_input_delay {*}$h_arrival -max 10.0 [get_ports scan_in[6]]
set_input_delay {*}$bb_arrival -max 8.0 [get_ports scan_in[7]]
