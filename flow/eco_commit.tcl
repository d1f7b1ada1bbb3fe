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
      set log $::env(DFE_ECO_LOG)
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
