foreach lib [concat $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)] {
  read_liberty $lib
}

# functional and shift modes, each at both corners
# The scenes are made before the database is read, because the parasitics estimator sizes
# its tables by the scenes that exist at that point (a later scene crashed set_layer_rc).
foreach mode {func shift} {
  set_mode $mode
  foreach corner {slow fast} {
    define_scene ${mode}_$corner -mode $mode -liberty $::env([string toupper $corner]_LIB_FILES)
  }
}

read_db $::env(DFE_SHIFT_HOLD_INPUT)
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PRE_GLOBAL_ROUTE_TCL)
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# the flow's layer values, once for each scene
set layer_rc [split [string trim [exec cat $::env(LAYER_PARASITICS_FILE)]] \n]
foreach mode {func shift} {
  foreach corner {slow fast} {
    foreach line [lsearch -all -inline $layer_rc "* -corner $corner *"] {
      eval [string map [list "-corner $corner " "-corner ${mode}_$corner "] $line]
    }
  }
}
estimate_parasitics -global_routing

# constraints by mode
# set_mode does not return to a mode once another exists, so each SDC is read with one of
# its mode's scenes made the command scene. at_mean_arrival reads the clocks of every mode
# at the registers and stops on those of another mode, so the shift SDC is read while the
# functional mode is still empty, and the functional mode takes the SDC that the flow wrote
# beside the database, whose reference pins are already resolved.
set ::clock_tree_built 1
sta::set_cmd_scene [sta::find_scene shift_slow]
source [file join [file dirname [info script]] .. constraints dfe_shift.sdc]
sta::set_cmd_scene [sta::find_scene func_slow]
read_sdc [file rootname $::env(DFE_SHIFT_HOLD_INPUT)].sdc

proc dfe_slack {scene side} {
  format %.3f [expr {[sta::worst_slack_scene [sta::find_scene $scene] $side] * 1e9}]
}

proc dfe_negative {scene side} {
  format %.3f [expr {[sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side] * 1e9}]
}

proc dfe_report {title} {
  puts "shift hold repair, $title"
  foreach scene {func_slow func_fast shift_slow shift_fast} {
    puts [format "  %-11s setup %8s ns (total %9s)   hold %8s ns (total %9s)" $scene \
      [dfe_slack $scene max] [dfe_negative $scene max] [dfe_slack $scene min] [dfe_negative $scene min]]
  }
}

# baseline on the router's own routes
# The route guides in the database give slightly different parasitics from the routes that
# the router rebuilds at its first incremental pass (functional setup total -40.012 against
# -40.039 ns on run 08), so the baseline is taken after one pass with nothing changed.
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
dfe_report "before"
set func_setup {}
foreach scene {func_slow func_fast} {
  lappend func_setup [dfe_slack $scene max] [dfe_negative $scene max]
}
set block [ord::get_db_block]
set existing [dict create]
foreach inst [$block getInsts] {
  dict set existing [$inst getName] 1
}

# hold repair in every scene
# The resizer places no buffer that takes a path's setup slack below its margin in any of the
# four scenes. The extra load on a driver can still slow a functional path that already
# fails, which the guard below catches.
global_route -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

set added {}
foreach inst [$block getInsts] {
  if {![dict exists $existing [$inst getName]]} {
    lappend added $inst
  }
}
puts "shift hold repair: [llength $added] cells added"

# every new net must have its route guides, or detailed routing cannot reach it
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getGuides]] == 0} {
      error "shift hold repair: net [$net getName] of [$inst getName] has no route guides"
    }
  }
}
dfe_report "after repair"

# guard on functional setup
# The repair is kept only if functional setup is no worse at either corner, in its worst and
# its total slack. Otherwise the input database is written out unchanged, because removing
# the buffers would leave the cells that legalization moved aside where they are.
foreach inst $added {
  puts "  [$inst getName] ([[$inst getMaster] getName]) at [lmap pin [get_pins -of_objects [get_nets -of_objects [get_pins [$inst getName]/X]] -filter "direction == input"] {get_full_name $pin}]"
}
set worse 0
foreach scene {func_slow func_fast} {worst total} $func_setup {
  if {[dfe_slack $scene max] < $worst || [dfe_negative $scene max] < $total} {
    puts "shift hold repair refused: $scene setup $worst ns (total $total) before, [dfe_slack $scene max] ns ([dfe_negative $scene max]) after"
    set worse 1
  }
}
if {$worse} {
  file copy -force $::env(DFE_SHIFT_HOLD_INPUT) $::env(DFE_SHIFT_HOLD_OUTPUT)
} else {
  puts "shift hold repair kept: [llength $added] cells"
  check_placement -verbose
  write_db $::env(DFE_SHIFT_HOLD_OUTPUT)
}
