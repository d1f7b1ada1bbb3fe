# one scene a mode and sign-off corner, for the ECO stages that repair both modes
# Every corner reads the SRAMs' typical view, as sign-off does.
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set slow_sram [lindex $::env(SLOW_LIB_FILES) end]
set fast_sram [lindex $::env(FAST_LIB_FILES) end]
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
foreach corner $corners {
  read_liberty $kit/sky130_fd_sc_hd__$corner.lib
}
read_liberty $slow_sram
read_liberty $fast_sram
set scenes {}
foreach mode {func shift} {
  set_mode $mode
  foreach corner $corners sram [list $slow_sram $slow_sram $fast_sram] {
    define_scene ${mode}_$corner -mode $mode -liberty [list $kit/sky130_fd_sc_hd__$corner.lib $sram]
    lappend scenes ${mode}_$corner
  }
}

read_db $::env(DFE_ECO_INPUT)
set_dont_use $::env(DONT_USE_CELLS)
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# constraints by mode, as flow/shift_hold.tcl reads them
set ::clock_tree_built 1
sta::set_cmd_scene [sta::find_scene shift_ss_100C_1v60]
source [file join [file dirname [info script]] .. constraints dfe_shift.sdc]
sta::set_cmd_scene [sta::find_scene func_ss_100C_1v60]
read_sdc $::env(DFE_ECO_SDC)
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] eco_parasitics.tcl]
set eco_scenes [lmap scene $scenes {list $scene [join [lrange [split $scene _] 1 end] _]}]
eco_read_parasitics $eco_scenes

proc eco_mode_report {title} {
  puts "eco, $title"
  foreach scene $::scenes {
    set handle [sta::find_scene $scene]
    puts [format "  %-20s setup %7.3f ns (total %8.3f)  hold %7.3f ns (total %8.3f)" $scene \
      [expr {[sta::worst_slack_scene $handle max] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $handle max] * 1e9}] \
      [expr {[sta::worst_slack_scene $handle min] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $handle min] * 1e9}]]
  }
}

