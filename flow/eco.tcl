# post-route ECO on sign-off's parasitics: drivers sized up for slew and capacitance, SRAM
# outputs buffered, setup repaired by sizing alone, then only the touched nets rerouted
foreach name {DFE_ECO_INPUT DFE_ECO_SDC DFE_ECO_SPEF_DIR DFE_ECO_OUTPUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "eco: $name is not set"
  }
}

# one scene a sign-off corner
# Every corner reads the SRAMs' typical view, as sign-off does.
set hd_lib $::env(PLATFORM_DIR)/lib
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
define_corners {*}$corners
foreach corner $corners sram [list [lindex $::env(SLOW_LIB_FILES) end] [lindex $::env(SLOW_LIB_FILES) end] [lindex $::env(FAST_LIB_FILES) end]] {
  read_liberty -corner $corner $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
  read_liberty -corner $corner $sram
}

read_db $::env(DFE_ECO_INPUT)
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
read_sdc $::env(DFE_ECO_SDC)
set_propagated_clock [all_clocks]

foreach corner $corners {
  set spef $::env(DFE_ECO_SPEF_DIR)/$corner.spef
  if {![file isfile $spef]} {
    error "eco: missing $spef"
  }
  sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  read_spef -corner $corner $spef
  sta::set_path_divider /
}

proc eco_violators {corner} {
  set text [sta::redirect_string_begin; report_check_types -scenes $corner -max_slew -max_capacitance -violators -max_count 1000000 -no_line_splits -digits 4; sta::redirect_string_end]
  set found {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+([-0-9.e]+)\s+([-0-9.e]+)\s+([-0-9.e]+)\s+\(VIOLATED\)} $line - pin limit value slack]} {
      lappend found [list $pin $limit $value]
    } elseif {[string match *VIOLATED* $line]} {
      error "eco: cannot read the line '$line'"
    }
  }
  return $found
}

proc eco_report {title} {
  puts "eco, $title"
  foreach corner $::corners {
    set data [llength [eco_violators $corner]]
    puts [format "  %-13s setup %7.3f ns (total %8.3f)  hold %7.3f ns  slew or capacitance pins over %4d" $corner \
      [expr {[sta::worst_slack_scene [sta::find_scene $corner] max] * 1e9}] \
      [expr {[sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max] * 1e9}] \
      [expr {[sta::worst_slack_scene [sta::find_scene $corner] min] * 1e9}] $data]
  }
}

eco_report "before"
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  set nets [lmap iterm [$inst getITerms] {
    expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}
  }]
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
}

# next drive strength of the same function
proc eco_larger {master} {
  if {![regexp {^(.*)_(\d+)$} $master - base drive]} {
    return ""
  }
  set best ""
  set best_drive 1000
  foreach cell [get_lib_cells */${base}_*] {
    set name [get_name $cell]
    if {![regexp "^[string map {. \\.} $base]_(\\d+)\$" $name - other]} continue
    if {$other <= $drive || $other >= $best_drive} continue
    set dont_use 0
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $name]} {
        set dont_use 1
      }
    }
    if {$dont_use} continue
    set best $name
    set best_drive $other
  }
  return $best
}

proc eco_driver {pin_name} {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "eco: no pin $pin_name"
  }
  set net [get_nets -of_objects $pin]
  if {$net eq ""} {
    return ""
  }
  set drivers [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1} {
    return ""
  }
  return [lindex $drivers 0]
}

# The global router follows every edit from here on, so that each new or changed net gets
# new route guides. A net made before this point would keep none and stay unrouted.
global_route -start_incremental

# slew and capacitance, by sizing the driver
# Sizing keeps every net's extracted parasitics valid, which a new buffer's net would not
# have. Targets carry 10% of margin for the reroute of the sized cells' nets.
set sram_outputs [dict create]
set sized [dict create]
set unsizable [dict create]
for {set round 1} {$round <= 4} {incr round} {
  set changed 0
  foreach corner $corners {
    foreach violator [eco_violators $corner] {
      lassign $violator pin limit value
      set driver [eco_driver $pin]
      if {$driver eq ""} continue
      set inst [get_cells -of_objects $driver]
      set inst_name [get_full_name $inst]
      set master [get_property $inst ref_name]
      if {[string match sky130_sram_* $master]} {
        dict set sram_outputs [get_full_name $driver] 1
        continue
      }
      if {[dict exists $sized $inst_name] && [dict get $sized $inst_name] eq "round $round"} continue
      set larger [eco_larger $master]
      if {$larger eq ""} {
        dict set unsizable [get_full_name $driver] $master
        continue
      }
      replace_cell $inst_name $larger
      dict set sized $inst_name "round $round"
      incr changed
    }
  }
  puts "eco sizing round $round: $changed drivers sized up"
  if {$changed == 0} break
}
puts "eco: [dict size $sized] drivers sized up, [dict size $unsizable] at their largest size, [dict size $sram_outputs] SRAM outputs over"
dict for {name master} $unsizable {
  puts "  largest already: $name ($master)"
}
eco_report "after sizing"

# buffers for the SRAM outputs and for the largest drivers that are still over
# A net with few loads gets one buffer beside its driver, which then sees a short net. The
# loads of a larger net are split by x into two groups, each with a buffer at its centre.
# The new nets have no extracted parasitics until the sign-off extraction, so the buffers are
# sized for the whole old net.
set buffered 0
proc eco_buffer {net loads x y master_name} {
  set block [ord::get_db_block]
  set name eco_buffer_$::buffered
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set load_net [odb::dbNet_create $block eco_net_$::buffered]
  $load_net setSigType SIGNAL
  foreach load $loads {
    $load disconnect
    $load connect $load_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $load_net
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  puts "  $name ($master_name) on [$net getName], [llength $loads] loads"
  incr ::buffered
}

proc eco_centre {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    set box [$iterm getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
}

foreach pin_name [concat [dict keys $sram_outputs] [dict keys $unsizable]] {
  set iterm [sta::sta_to_db_pin [sta::find_pin $pin_name]]
  if {$iterm eq "" || $iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: no net at $pin_name"
  }
  set net [$iterm getNet]
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} continue
  set loads {}
  foreach load [$net getITerms] {
    if {$load ne $iterm} {
      lappend loads $load
    }
  }
  if {[string match sky130_sram_* [[[$iterm getInst] getMaster] getName]]} {
    eco_buffer $net $loads {*}[eco_centre [list $iterm]] sky130_fd_sc_hd__buf_4
  } elseif {[llength $loads] < 8} {
    eco_buffer $net $loads {*}[eco_centre [list $iterm]] sky130_fd_sc_hd__buf_8
  } else {
    set sorted [lsort -real -index 0 [lmap load $loads {list [lindex [eco_centre [list $load]] 0] $load}]]
    set half [expr {[llength $sorted] / 2}]
    foreach group [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
      set members [lmap entry $group {lindex $entry 1}]
      eco_buffer $net $members {*}[eco_centre $members] sky130_fd_sc_hd__buf_8
    }
  }
}
puts "eco: $buffered buffers added"

# setup, by sizing alone
# The resizer wants a wire value for its buffer checks, though it adds no buffer here.
set_wire_rc -layer met2
repair_timing -setup -setup_margin 0.05 -skip_buffering -skip_gate_cloning -skip_buffer_removal -repair_tns 100 -max_passes 200 -verbose
eco_report "after setup sizing"

# hold, if sizing took any below its margin
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
eco_report "after hold repair, changed nets unestimated"

# legalize new and resized cells only
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# wires of every net whose pins were added, resized or moved
set touched [dict create]
set new_cells 0
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set nets [lmap iterm [$inst getITerms] {
    expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}
  }]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location old_nets
    set same [expr {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation] && $nets eq $old_nets}]
    dict unset before $name
    if {$same} continue
    incr changed_cells
    foreach net $old_nets {
      dict set touched $net 1
    }
  } else {
    incr new_cells
  }
  foreach net $nets {
    dict set touched $net 1
  }
}
dict for {name record} $before {
  if {![string match FILLER_* $name]} {
    foreach net [lindex $record 2] {
      dict set touched $net 1
    }
  }
}
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$name eq "" || $net eq "NULL" || [$net isSpecial]} continue
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco: $new_cells cells added, $changed_cells resized or moved, $rerouted nets to reroute"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_4_eco_congestion.rpt

# The router can stop on a pin with no access point (DRT-1231) on a net that the ECO did not
# touch. That net's wire is then taken up and the net is connected again, so that the global
# router routes it anew, and the routing is run again. Any net still without a wire gets the
# same treatment.
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
proc eco_reroute {iterm} {
  set net [$iterm getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $iterm disconnect
  $iterm connect $net
}

proc eco_unrouted {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      lappend found $net
    }
  }
  return $found
}

proc eco_route {} {
  for {set attempt 1} {1} {incr attempt} {
    if {[catch {detailed_route {*}$::route_args} message]} {
      # the router names the pin only in its log
      set log $::env(LOG_DIR)/5_4_eco.log
      if {$attempt == 5 || ![string match *DRT-1231* $message] || ![file isfile $log]
          || ![regexp {Pin (\S+) does not have access point} [lindex [split [exec grep DRT-1231 $log] \n] end] - pin_name]} {
        error $message
      }
      puts "eco: no access point at $pin_name, its net routed again"
      global_route -start_incremental
      eco_reroute [sta::sta_to_db_pin [sta::find_pin [string map {\\ {}} $pin_name]]]
      global_route -end_incremental
      continue
    }
    set unrouted [eco_unrouted]
    if {[llength $unrouted] == 0} break
    if {$attempt == 5} {
      error "eco: [llength $unrouted] nets stay unrouted"
    }
    puts "eco: [llength $unrouted] nets without wires routed again: [lmap net [lrange $unrouted 0 9] {$net getName}]"
    global_route -start_incremental
    foreach net $unrouted {
      eco_reroute [lindex [$net getITerms] 0]
    }
    global_route -end_incremental
  }
}
eco_route

# Each antenna round reruns the router's pin access, so a round that clears nothing ends it.
set violations [check_antennas]
for {set round 0} {$round < 3 && $violations > 0} {incr round} {
  repair_antennas -iterations 1
  eco_route
  set previous $violations
  set violations [check_antennas]
  if {$violations >= $previous} break
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
if {![[ord::get_db_block] designIsRouted 1]} {
  write_db [file rootname $::env(DFE_ECO_OUTPUT)]_unrouted.odb
  error "eco: the design has unrouted nets"
}
write_db $::env(DFE_ECO_OUTPUT)
