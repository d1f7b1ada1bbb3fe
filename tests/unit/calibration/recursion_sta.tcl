set root [file normalize [file join [file dirname [info script]] ../../..]]
set out $root/build/calibration

read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_verilog $out/dfe_lms_model.v
link_design dfe_lms_model

create_clock -name clk -period 12.121 [get_ports clk]
set_clock_uncertainty -setup 0.364 [get_clocks clk]
set_timing_derate -late 1.05
set_input_delay 0 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 0 -clock clk [all_outputs]
set_driving_cell -lib_cell sky130_fd_sc_hd__dfrtp_1 -pin Q [delete_from_list [all_inputs] [get_ports clk]]

report_checks -path_delay max -digits 3
report_wns -digits 3
