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

source [file join [file dirname [info script]] eco_scenes.tcl]

eco_mode_report "before hold repair"
set block [ord::get_db_block]
set before [eco_snapshot]

# the resizer's wire value for the new buffers' nets, as in the ECO rounds
set_wire_rc -layer met2
global_route -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
eco_mode_report "after hold repair, the hold buffers' nets unestimated"

source [file join [file dirname [info script]] eco_commit.tcl]
