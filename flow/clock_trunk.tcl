# mod_clk trunks and taps
# The sinks of each mod_clk branch (the mux output for the ungated registers, and each gate)
# are cut into taps. A tap buffer drives each tap's net, and the taps of one stretch of the
# channel hang on a trunk driven from the root. The tree builder then builds only the small
# trees on the tap nets. Runs to sinks north and south of the
# macro rows are counted through the nearest gap between macros or strip beside them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc dfe_um {value} {
  return [expr {$value / double($::dfe_dbu)}]
}
set ::dfe_dbu $dbu

# macro rows and the channel between them
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set bottoms [lsort -real [lmap inst $macros {dfe_um [[$inst getBBox] yMin]}]]
set low_row_bottom [lindex $bottoms 0]
set channel_low -1e9
set channel_high 1e9
set passages {}
foreach inst $macros {
  set box [$inst getBBox]
  if {abs([dfe_um [$box yMin]] - $low_row_bottom) < 1} {
    set channel_low [expr {max($channel_low, [dfe_um [$box yMax]])}]
    lappend passages [dfe_um [$box xMin]] [dfe_um [$box xMax]]
  } else {
    set channel_high [expr {min($channel_high, [dfe_um [$box yMin]])}]
  }
}
set trunk_y [expr {($channel_low + $channel_high) / 2}]

# the ways out of the channel: the strips beside the rows and the gaps between macros
set edges [lsort -real $passages]
set gaps [list [expr {([dfe_um [$core xMin]] + [lindex $edges 0]) / 2}]]
for {set index 1} {$index < [llength $edges] - 1} {incr index 2} {
  lappend gaps [expr {([lindex $edges $index] + [lindex $edges [expr {$index + 1}]]) / 2}]
}
lappend gaps [expr {([lindex $edges end] + [dfe_um [$core xMax]]) / 2}]
puts [format "mod_clk channel %.1f .. %.1f um, trunk at y %.1f um, passages at x %s" \
  $channel_low $channel_high $trunk_y [lmap x $gaps {format %.0f $x}]]

# sinks as {x y iterm}
proc dfe_net_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    lappend sinks [list [dfe_um $x] [dfe_um $y] $iterm]
  }
  return $sinks
}

# A group is halved at the middle of its longer side until it holds at most 200 sinks and
# spans at most 300 um, so the tree below each tap is one root buffer and one leaf level.
# Cutting at the middle, not the median, leaves a few outlying registers a group of their
# own, and groups of fewer than 16 then join the nearest group when the joined one still spans
# at most 500 um.
proc dfe_extent {sinks} {
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

proc dfe_split {sinks} {
  lassign [dfe_extent $sinks] x0 y0 x1 y1
  if {[llength $sinks] <= 200 && max($x1 - $x0, $y1 - $y0) <= 300} {
    return [list $sinks]
  }
  if {$x1 - $x0 >= $y1 - $y0} {
    set index 0
    set middle [expr {($x0 + $x1) / 2}]
  } else {
    set index 1
    set middle [expr {($y0 + $y1) / 2}]
  }
  set low {}
  set high {}
  foreach sink $sinks {
    if {[lindex $sink $index] < $middle} {
      lappend low $sink
    } else {
      lappend high $sink
    }
  }
  return [concat [dfe_split $low] [dfe_split $high]]
}

proc dfe_centre {sinks} {
  return [list [dfe_mean [lmap sink $sinks {lindex $sink 0}]] [dfe_mean [lmap sink $sinks {lindex $sink 1}]]]
}

proc dfe_groups {sinks} {
  set groups [lsort -command {apply {{a b} {expr {[llength $a] - [llength $b]}}}} [dfe_split $sinks]]
  set merged 1
  while {$merged} {
    set merged 0
    for {set small 0} {$small < [llength $groups]} {incr small} {
      set group [lindex $groups $small]
      if {[llength $group] >= 16} continue
      lassign [dfe_centre $group] x y
      set best -1
      set best_distance 1e9
      for {set other 0} {$other < [llength $groups]} {incr other} {
        if {$other == $small} continue
        lassign [dfe_centre [lindex $groups $other]] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$distance < $best_distance} {
          set best $other
          set best_distance $distance
        }
      }
      if {$best < 0} continue
      set joined [concat [lindex $groups $best] $group]
      lassign [dfe_extent $joined] x0 y0 x1 y1
      if {max($x1 - $x0, $y1 - $y0) > 500} continue
      set groups [lreplace $groups $best $best $joined]
      set groups [lreplace $groups $small $small]
      set merged 1
      break
    }
  }
  return $groups
}

proc dfe_mean {values} {
  return [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values]}]
}

proc dfe_nearest {value candidates} {
  set best [lindex $candidates 0]
  foreach candidate $candidates {
    if {abs($candidate - $value) < abs($best - $value)} {
      set best $candidate
    }
  }
  return $best
}

proc dfe_master {name} {
  return [[ord::get_db] findMaster $name]
}

proc dfe_new_buffer {name x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [dfe_master sky130_fd_sc_hd__clkbuf_16] $name]
  lappend ::dfe_trunk_cells $name
  $inst setLocation [expr {round($x * $::dfe_dbu)}] [expr {round($y * $::dfe_dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc dfe_new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# branches: the ungated registers on the mux output, and each gate on it
set mux [$block findInst u_mod_clk_mux/u_mux]
set root_net [[$mux findITerm X] getNet]
set branches {}
foreach sink [dfe_net_sinks $root_net] {
  set inst [[lindex $sink 2] getInst]
  if {[regexp {__s?dlclkp_} [[$inst getMaster] getName]]} {
    lappend branches [$inst getName] [[$inst findITerm GCLK] getNet]
  }
}
set branches [linsert $branches 0 [$mux getName] $root_net]

set ::dfe_branches {}
set ::dfe_trunk_cells {}
set ::dfe_tap_nets {}
set ::dfe_taps {}
set branch_index 0
foreach {root net} $branches {
  set root_inst [$block findInst $root]
  lassign [$root_inst getLocation] root_x root_y
  set root_x [dfe_um $root_x]
  set root_y [dfe_um $root_y]
  set label [expr {$branch_index == 0 ? "ungated" : [lindex [split $root /] 0]}]

  # sinks of this branch; the gates stay on the mux output
  set sinks {}
  foreach sink [dfe_net_sinks $net] {
    set master [[[lindex $sink 2] getInst] getMaster]
    if {[regexp {__s?dlclkp_} [$master getName]]} continue
    lappend sinks $sink
  }

  # taps by zone, then by size; SRAM clock pins in taps of their own
  set zones {}
  foreach sink $sinks {
    lassign $sink x y iterm
    set zone [expr {$y < $channel_low - 5 ? "south" : ($y > $channel_high + 5 ? "north" : "channel")}]
    set kind [expr {[[[$iterm getInst] getMaster] isBlock] ? "sram" : "register"}]
    dict lappend zones "$zone $kind" $sink
  }
  set taps {}
  dict for {key members} $zones {
    lassign $key zone kind
    foreach group [dfe_groups $members] {
      lappend taps [list $zone $kind [dfe_centre $group] $group]
    }
  }

  # tap buffers, in the channel for sinks in the channel and at the channel edge in line
  # with the nearest passage for sinks north and south of the macro rows
  set placed {}
  set tap_index 0
  foreach tap $taps {
    lassign $tap zone kind centre group
    lassign $centre x y
    if {$zone eq "channel"} {
      set tap_x $x
      set tap_y $y
    } else {
      set tap_x [dfe_nearest $x $gaps]
      set tap_y [expr {$zone eq "south" ? $channel_low + 10 : $channel_high - 10}]
    }
    set name mod_clk_tap_${label}_$tap_index
    set buffer [dfe_new_buffer $name $tap_x $tap_y]
    set tap_net [dfe_new_net $name]
    [$buffer findITerm X] connect $tap_net
    foreach sink $group {
      set iterm [lindex $sink 2]
      $iterm disconnect
      $iterm connect $tap_net
    }
    lappend placed [list $buffer $tap_x $tap_y]
    lappend ::dfe_tap_nets $name
    lappend ::dfe_taps $name
    puts [format "  tap %-26s %-7s %-8s %4d sinks at %6.0f %6.0f, group centre %6.0f %6.0f" \
      $name $zone $kind [llength $group] $tap_x $tap_y $x $y]
    incr tap_index
  }

  # trunks
  # A trunk takes the taps of one stretch of the channel, at most six over at most 600 um,
  # so that taps which exchange data share most of their clock path. Its driver stands at
  # the root, and a trunk whose first tap lies more than 1.2 mm away gets a repeater every
  # 1.2 mm or so in the channel on the way, so that no stage drives the whole run.
  set trunks {}
  set current {}
  foreach tap [lsort -real -index 1 $placed] {
    if {[llength $current] > 0 && ([llength $current] >= 6 || [lindex $tap 1] - [lindex $current 0 1] > 600)} {
      lappend trunks $current
      set current {}
    }
    lappend current $tap
  }
  lappend trunks $current
  set trunk_index 0
  foreach trunk $trunks {
    set name mod_clk_trunk_${label}_$trunk_index
    set driver [dfe_new_buffer $name [expr {$root_x + 12}] [expr {$root_y + 2.72 * $trunk_index}]]
    [$driver findITerm A] connect $net
    set distance [expr {[lindex $trunk 0 1] - $root_x}]
    set repeaters [expr {int($distance / 1200)}]
    for {set index 1} {$index <= $repeaters} {incr index} {
      set stage_net [dfe_new_net ${name}_$index]
      [$driver findITerm X] connect $stage_net
      set x [expr {$root_x + $index * $distance / ($repeaters + 1)}]
      set driver [dfe_new_buffer ${name}_$index $x [expr {$trunk_y + 2.72 * $trunk_index}]]
      [$driver findITerm A] connect $stage_net
    }
    set trunk_net [dfe_new_net $name]
    [$driver findITerm X] connect $trunk_net
    foreach tap $trunk {
      [[lindex $tap 0] findITerm A] connect $trunk_net
    }
    lappend ::dfe_branches $label [$driver getName]
    puts [format "  trunk %-24s %d taps, x %6.0f .. %6.0f, %d repeaters" $name [llength $trunk] [lindex $trunk 0 1] [lindex $trunk end 1] $repeaters]
    incr trunk_index
  }
  puts "mod_clk branch $label: [llength $sinks] sinks on $tap_index taps"
  incr branch_index
}
