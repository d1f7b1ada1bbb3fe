set root [file normalize [file join [file dirname [info script]] ../../..]]
set rtl $root/rtl
set out $root/build/calibration
set lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
file mkdir $out

yosys read_slang $rtl/dfe_lms_csa.sv $rtl/dfe_lms_adder.sv $rtl/dfe_lms_tree.sv $rtl/dfe_lms_model.sv --top dfe_lms_model
yosys synth -flatten -top dfe_lms_model
yosys dfflibmap -liberty $lib
yosys abc -D 12121 -dont_use *lpflow* -liberty $lib
yosys opt_clean
yosys stat -liberty $lib
yosys write_verilog -noattr $out/dfe_lms_model.v
