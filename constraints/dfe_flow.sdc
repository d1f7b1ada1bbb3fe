# The layout flow's constraints after the clock tree: functional mode, with scan_en left free.
# In shift mode scan_clk reaches every flop through the same clock muxes and trees as the
# functional clocks, so the functional clocks time the paths from each flop to its chain
# neighbour's scan input, and hold repair covers them. scan_en itself is constant in
# functional mode; its shift timing is in the shift mode's constraints, which sign-off reads.
source [file join [file dirname [info script]] dfe_func.sdc]
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
