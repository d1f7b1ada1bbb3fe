set root [file normalize [file join [file dirname [info script]] ../../..]]
set rtl $root/rtl
set out $root/build/calibration
set lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
file mkdir $out

foreach top {dfe_lms dfe_est} {
  yosys design -reset
  yosys read_slang {*}[glob $rtl/dfe_lms_*.sv] $rtl/$top.sv --top $top --ignore-assertions
  yosys synth -flatten -top $top
  yosys dfflibmap -liberty $lib
  yosys abc -D 12121 -dont_use *lpflow* -liberty $lib
  yosys opt_clean
  yosys tee -o $out/$top.stat stat -liberty $lib
}
