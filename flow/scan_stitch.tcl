set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# clock domain of a register, from its clock pin back to the functional input of a root mux
proc clock_root {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq "NULL"} {
      set ports [$net getBTerms]
      return [expr {[llength $ports] ? [[lindex $ports 0] getName] : ""}]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__mux2_} $master]} {
      set iterm [$inst findITerm A0]
    } elseif {[regexp {__s?dlclkp_} $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {__(clk)?(buf|inv)_} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
}

# scan flops by domain
# A dfe_sync or dfe_rst_sync first stage travels with its second stage, so no chain ends
# on it and its output feeds nothing but the next stage.
set first_stage_pattern {(^|[./])stage1(\$.*)?$}
set flops {}
set first_stages {}
foreach inst [$block getInsts] {
  if {![regexp {^sky130_fd_sc_hd__se?df} [[$inst getMaster] getName]]} continue
  set domain [clock_root [$inst findITerm CLK]]
  if {$domain eq ""} {
    utl::error FLW 9030 "[$inst getName]: clock traces to no root"
  }
  dict lappend flops $domain $inst
  if {[regexp $first_stage_pattern [$inst getName]]} {
    dict set first_stages [[$inst findITerm Q] getNet] $inst
  }
}

set followers {}
set followed {}
dict for {domain insts} $flops {
  foreach inst $insts {
    set d_net [[$inst findITerm D] getNet]
    if {$d_net ne "NULL" && [dict exists $first_stages $d_net]} {
      set first [dict get $first_stages $d_net]
      dict set followers $first $inst
      dict set followed $inst 1
    }
  }
}
dict for {net first} $first_stages {
  if {![dict exists $followers $first]} {
    utl::error FLW 9031 "[$first getName]: synchronizer first stage with no second stage"
  }
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# units sorted along a path through bands of 40 um, alternating direction
proc serpentine {units dbu downwards} {
  set band [expr {40 * $dbu}]
  set keyed {}
  foreach unit $units {
    lassign [center [lindex $unit 0]] x y
    set row [expr {$y / $band}]
    if {$downwards} {
      set row [expr {-$row}]
    }
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $unit]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# chains
# Each domain is cut into vertical slices of equal length. A chain runs down the west half
# of its slice and back up the east half, so both of its ends lie near the scan pins on the
# north edge.
set chain_index 0
set report {}
foreach {domain count} $::env(SCAN_CHAINS) {
  if {![dict exists $flops $domain]} {
    utl::error FLW 9032 "no scan flop in domain $domain"
  }
  set units {}
  foreach inst [dict get $flops $domain] {
    if {[dict exists $followed $inst]} continue
    if {[dict exists $followers $inst]} {
      lappend units [list $inst [dict get $followers $inst]]
    } else {
      lappend units [list $inst]
    }
  }
  set keyed {}
  foreach unit $units {
    lappend keyed [list [lindex [center [lindex $unit 0]] 0] $unit]
  }
  set units [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
  set total [llength [dict get $flops $domain]]

  set slices {}
  set done 0
  set slice 0
  foreach unit $units {
    if {$slice < $count - 1 && $done >= round(double($total) * ($slice + 1) / $count)} {
      incr slice
    }
    dict lappend slices $slice $unit
    incr done [llength $unit]
  }

  for {set slice 0} {$slice < $count} {incr slice} {
    set members [dict get $slices $slice]
    set half [expr {[llength $members] / 2}]
    set order [concat \
      [serpentine [lrange $members 0 [expr {$half - 1}]] $dbu 1] \
      [serpentine [lrange $members $half end] $dbu 0]]

    set scan_in [$block findBTerm "scan_in\[$chain_index\]"]
    set scan_out [$block findBTerm "scan_out\[$chain_index\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$chain_index\]"]
      $scan_in connect $previous
    }
    set names {}
    foreach unit $order {
      foreach inst $unit {
        set scd [$inst findITerm SCD]
        $scd disconnect
        $scd connect $previous
        set previous [[$inst findITerm Q] getNet]
        lappend names [$inst getName]
      }
    }

    # the RTL ties scan_out low, so drop that tie once the port has its chain
    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
      foreach iterm [$tied getITerms] {
        set tie [$iterm getInst]
        $iterm disconnect
        set loaded 0
        foreach other [$tie getITerms] {
          if {[$other getNet] ne "NULL" && ![$other isSpecial]} {
            set loaded 1
          }
        }
        if {!$loaded} {
          odb::dbInst_destroy $tie
        }
      }
      odb::dbNet_destroy $tied
    }

    utl::info FLW 9033 "chain $chain_index in $domain: [llength $names] flops, [lindex $names 0] to [lindex $names end]"
    lappend report "chain $chain_index $domain [llength $names]" {*}$names ""
    incr chain_index
  }
}

set chain_file [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $chain_file [join $report "\n"]
close $chain_file
