set root [file normalize [file join [file dirname [info script]] ../../..]]
set out $root/build/calibration
set margin [expr {[info exists ::env(SETUP_MARGIN)] ? $::env(SETUP_MARGIN) : 0}]

read_lef $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_verilog $out/dfe_lms_model.v
link_design dfe_lms_model

create_clock -name clk -period 12.121 [get_ports clk]
set_clock_uncertainty -setup 0.364 [get_clocks clk]
set_timing_derate -late 1.05
set_input_delay 0 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 0 -clock clk [all_outputs]
set_driving_cell -lib_cell sky130_fd_sc_hd__dfrtp_1 -pin Q [delete_from_list [all_inputs] [get_ports clk]]

# no placement, so the wires add nothing and the figures bound what placement may take
set_wire_rc -signal -layer met2
set_wire_rc -clock -layer met3
set_dont_use [get_lib_cells {*lpflow* *probe* *clkdly* *dlygate*}]
repair_design
repair_timing -setup -skip_pin_swap -setup_margin $margin

report_checks -path_delay max -digits 3
report_wns -digits 3
report_design_area
