# hold repair in both modes on sign-off's parasitics, after the ECO rounds
# The ECO rounds time the functional mode alone, and their sizing and tree copies can move
# the shift-mode hold of the port paths (run 48: -0.057 ns output hold at bb_data[20], ff).
# Here each mode has a scene at every sign-off corner, so that the repair adds no buffer
# that takes setup below its margin in either mode.
foreach name {DFE_ECO_INPUT DFE_ECO_SDC DFE_ECO_SPEF_DIR DFE_ECO_OUTPUT DFE_ECO_LOG} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "eco hold: $name is not set"
  }
}

# scenes by mode and corner, made before the database is read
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
eco_read_parasitics [lmap scene $scenes {list $scene [join [lrange [split $scene _] 1 end] _]}]

proc eco_hold_report {title} {
  puts "eco hold, $title"
  foreach scene $::scenes {
    set handle [sta::find_scene $scene]
    puts [format "  %-20s setup %7.3f ns (total %8.3f)  hold %7.3f ns (total %8.3f)" $scene \
      [expr {[sta::worst_slack_scene $handle max] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $handle max] * 1e9}] \
      [expr {[sta::worst_slack_scene $handle min] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $handle min] * 1e9}]]
  }
}

eco_hold_report "before"
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  set nets [lmap iterm [$inst getITerms] {
    expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}
  }]
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
}

# the resizer's wire value for the new buffers' nets, as in the ECO rounds
set_wire_rc -layer met2
global_route -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
eco_hold_report "after hold repair, the hold buffers' nets unestimated"

source [file join [file dirname [info script]] eco_commit.tcl]
