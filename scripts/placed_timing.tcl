# usage: ODB=path/to/3_place.odb openroad -exit -no_init scripts/placed_timing.tcl
set views build/flow/views
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

define_corners slow fast
read_liberty -corner slow $kit/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner slow $views/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C_slow.lib
read_liberty -corner fast $kit/sky130_fd_sc_hd__ff_n40C_1v95.lib
read_liberty -corner fast $views/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C_fast.lib
read_db $::env(ODB)
read_sdc constraints/dfe_func.sdc
source $views/layer_rc.tcl
estimate_parasitics -placement

# setup at the slow corner, hold at the fast one, per clock
foreach clock {mod_clk bb_clk hclk} {
  set failing [find_timing_paths -path_group $clock -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  set tns 0
  foreach path $failing {
    set tns [expr {$tns + [get_property $path slack]}]
  }
  set worst [find_timing_paths -path_group $clock -path_delay max -corner slow]
  puts "SETUP $clock wns [get_property $worst slack] tns $tns failing [llength $failing] from [get_full_name [get_property $worst startpoint]] to [get_full_name [get_property $worst endpoint]]"
}
foreach clock {mod_clk bb_clk hclk} {
  set worst [find_timing_paths -path_group $clock -path_delay min -corner fast]
  puts "HOLD $clock wns [get_property $worst slack]"
}

report_checks -path_delay max -corner slow -group_path_count 3 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators -corner slow
report_design_area
