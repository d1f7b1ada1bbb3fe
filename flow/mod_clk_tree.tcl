# clock branches by place
# Each clock gate is copied once for every group of its sinks, and each copy stands at the
# centre of its group, so the tree below a gate never crosses the die. Ungated sinks form
# groups of their own behind a clkbuf_16. The branches then hang on region drivers along one
# spine from the root. Procedures shared by the clock tree stage's hooks when DFE_CLOCK_TREE
# is branches (flow/cts_pre_branches.tcl, flow/cts_post_branches.tcl).
set ::dfe_block [ord::get_db_block]
set ::dfe_dbu [$::dfe_block getDbUnitsPerMicron]
set ::dfe_span_limit 400.0
set ::dfe_group_most 200
set ::dfe_count 0
set ::dfe_gate_masters {sky130_fd_sc_hd__sdlclkp_4 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__dlclkp_4}

proc dfe_master_of {iterm} {
  return [[[$iterm getInst] getMaster] getName]
}

proc dfe_pin_xy {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dfe_dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dfe_dbu}]]
}

proc dfe_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc dfe_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc dfe_is_gate {iterm} {
  return [expr {[lsearch -exact $::dfe_gate_masters [dfe_master_of $iterm]] >= 0}]
}

proc dfe_is_macro {iterm} {
  return [[[$iterm getInst] getMaster] isBlock]
}

# sinks as {iterm x y}
proc dfe_sink_list {iterms} {
  set sinks {}
  foreach iterm $iterms {
    lappend sinks [list $iterm {*}[dfe_pin_xy $iterm]]
  }
  return $sinks
}

proc dfe_span {sinks} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
    [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

proc dfe_centre {sinks} {
  set x 0.0
  set y 0.0
  foreach sink $sinks {
    set x [expr {$x + [lindex $sink 1]}]
    set y [expr {$y + [lindex $sink 2]}]
  }
  return [list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]]
}

# halves at the median of the wider side until every group fits the span limit
proc dfe_split {sinks {limit 0} {most 1000000}} {
  if {$limit == 0} {
    set limit $::dfe_span_limit
  }
  lassign [dfe_span $sinks] width height
  if {$width <= $limit && $height <= $limit && [llength $sinks] <= $most} {
    return [list $sinks]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [dfe_split [lrange $sorted 0 $half-1] $limit $most] [dfe_split [lrange $sorted $half end] $limit $most]]
}

proc dfe_box {sinks} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

# the halves rejoin where they still fit: the two nearest groups whose union fits the span
# limit merge, until no pair fits
proc dfe_merge {groups {limit 0} {most 1000000}} {
  if {$limit == 0} {
    set limit $::dfe_span_limit
  }
  set boxes [lmap group $groups {dfe_box $group}]
  while {1} {
    set best {}
    set best_distance 1e9
    for {set a 0} {$a < [llength $groups]} {incr a} {
      lassign [lindex $boxes $a] ax0 ay0 ax1 ay1
      for {set b [expr {$a + 1}]} {$b < [llength $groups]} {incr b} {
        lassign [lindex $boxes $b] bx0 by0 bx1 by1
        if {max($ax1, $bx1) - min($ax0, $bx0) > $limit} continue
        if {max($ay1, $by1) - min($ay0, $by0) > $limit} continue
        if {[llength [lindex $groups $a]] + [llength [lindex $groups $b]] > $most} continue
        set distance [expr {abs($ax0 + $ax1 - $bx0 - $bx1) + abs($ay0 + $ay1 - $by0 - $by1)}]
        if {$distance < $best_distance} {
          set best [list $a $b]
          set best_distance $distance
        }
      }
    }
    if {$best eq ""} {
      return $groups
    }
    lassign $best a b
    lset groups $a [concat [lindex $groups $a] [lindex $groups $b]]
    lset boxes $a [dfe_box [lindex $groups $a]]
    set groups [lreplace $groups $b $b]
    set boxes [lreplace $boxes $b $b]
  }
}

# SRAM clock pins by macro face: pins on one edge within the span limit share a group
proc dfe_macro_groups {sinks} {
  set faces {}
  foreach sink $sinks {
    dict lappend faces [expr {round([lindex $sink 2])}] $sink
  }
  set groups {}
  dict for {y face} $faces {
    lappend groups {*}[dfe_merge [dfe_split $face 600.0] 600.0]
  }
  return $groups
}

# spot beside a group: outside any macro, on the side of the pins
proc dfe_group_spot {sinks} {
  lassign [dfe_centre $sinks] x y
  set iterm [lindex $sinks 0 0]
  if {[dfe_is_macro $iterm]} {
    set box [[$iterm getInst] getBBox]
    set y_low [expr {[$box yMin] / double($::dfe_dbu)}]
    set y_high [expr {[$box yMax] / double($::dfe_dbu)}]
    set y [expr {abs($y - $y_low) < abs($y - $y_high) ? $y_low - 14.0 : $y_high + 14.0}]
  }
  return [list $x $y]
}

proc dfe_place {inst x y} {
  $inst setLocation [expr {round($x * $::dfe_dbu)}] [expr {round($y * $::dfe_dbu)}]
  $inst setPlacementStatus PLACED
}

# a driver of the given master for the given loads, all on one net
proc dfe_insert {master_name name iterms x y} {
  if {[$::dfe_block findInst ${name}_clk] ne "NULL" || [$::dfe_block findNet ${name}_clk] ne "NULL"} {
    utl::error FLW 9051 "${name}_clk is taken"
  }
  set net [[lindex $iterms 0] getNet]
  set inst [odb::dbInst_create $::dfe_block [[ord::get_db] findMaster $master_name] $name]
  set output [odb::dbNet_create $::dfe_block ${name}_clk]
  $output setSigType CLOCK
  [$inst findITerm A] connect $net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $output
  }
  [dfe_output $inst] connect $output
  dfe_place $inst $x $y
  return $inst
}

# a copy of a clock gate with the same clock, enable and test enable, driving the given sinks
proc dfe_gate_copy {gate name sinks x y} {
  set copy [odb::dbInst_create $::dfe_block [$gate getMaster] $name]
  foreach iterm [$gate getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[[$iterm getNet] getSigType] in {POWER GROUND}} continue
    [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
  }
  set net [odb::dbNet_create $::dfe_block ${name}_clk]
  $net setSigType CLOCK
  [dfe_output $copy] connect $net
  foreach sink $sinks {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $net
  }
  dfe_place $copy $x $y
  return $copy
}

proc dfe_pins {sinks} {
  return [lmap sink $sinks {get_pins [[[lindex $sink 0] getInst] getName]/[[[lindex $sink 0] getMTerm] getName]}]
}

proc dfe_inst_pin {inst pin} {
  return [get_pins [$inst getName]/$pin]
}

# branches of one clock
# Returns a list of {kind name driver tree} with kind gate, macro, loop or group: the tree
# builder gets the nets of gate and group branches, the script builds the others.
proc dfe_branches {prefix root_net loop_pattern} {
  set branches {}
  set ungated {}
  set gates {}
  foreach iterm [dfe_loads $root_net] {
    if {[dfe_is_gate $iterm]} {
      lappend gates [$iterm getInst]
    } else {
      lappend ungated $iterm
    }
  }

  foreach gate $gates {
    set gate_name [$gate getName]
    set unit [regsub {^u_cg_(.*)/u_gate$} [string map {\\ {}} $gate_name] {\1}]
    regsub -all {[^A-Za-z0-9]} $unit _ unit
    set net [[dfe_output $gate] getNet]
    set registers {}
    set macros {}
    set loop {}
    foreach iterm [dfe_loads $net] {
      if {[dfe_is_macro $iterm]} {
        lappend macros $iterm
      } elseif {$loop_pattern ne "" && [regexp $loop_pattern [[$iterm getInst] getName]]} {
        lappend loop $iterm
      } else {
        lappend registers $iterm
      }
    }
    set groups [dfe_merge [dfe_split [dfe_sink_list $registers] 0 $::dfe_group_most] 0 $::dfe_group_most]
    set kinds [lrepeat [llength $groups] gate]
    foreach group [dfe_macro_groups [dfe_sink_list $macros]] {
      lappend groups $group
      lappend kinds macro
    }
    if {[llength $loop] > 0} {
      lappend groups [dfe_sink_list $loop]
      lappend kinds loop
    }

    # the first register group keeps the gate itself
    set count 0
    foreach group $groups kind $kinds {
      lassign [dfe_group_spot $group] x y
      if {$count == 0} {
        dfe_place $gate $x $y
        set driver $gate
        set fresh [odb::dbNet_create $::dfe_block ${prefix}_gate_${unit}_0_clk]
        $fresh setSigType CLOCK
        foreach iterm [$net getITerms] {
          $iterm disconnect
          $iterm connect $fresh
        }
        odb::dbNet_destroy $net
      } else {
        set driver [dfe_gate_copy $gate ${prefix}_gate_${unit}_$count $group $x $y]
      }
      lappend branches [list $kind [$driver getName] $driver [[dfe_output $driver] getNet]]
      lassign [dfe_span $group] width height
      puts [format "%s branch %-28s %-5s %4d sinks, span %4.0f x %4.0f um, at %6.1f %6.1f" \
        $prefix [$driver getName] $kind [llength $group] $width $height $x $y]
      incr count
    }
  }

  set groups [dfe_merge [dfe_split [dfe_sink_list $ungated] 0 $::dfe_group_most] 0 $::dfe_group_most]
  set count 0
  foreach group $groups {
    lassign [dfe_centre $group] x y
    set driver [dfe_insert sky130_fd_sc_hd__clkbuf_16 ${prefix}_group_$count [lmap sink $group {lindex $sink 0}] $x $y]
    lappend branches [list group [$driver getName] $driver [[dfe_output $driver] getNet]]
    lassign [dfe_span $group] width height
    puts [format "%s branch %-28s group %4d sinks, span %4.0f x %4.0f um, at %6.1f %6.1f" \
      $prefix [$driver getName] [llength $group] $width $height $x $y]
    incr count
  }
  return $branches
}

# last-level buffers beside the SRAM clock pins
proc dfe_macro_leaves {prefix branch} {
  lassign $branch kind name driver net
  set count 0
  foreach iterm [dfe_loads $net] {
    lassign [dfe_group_spot [dfe_sink_list [list $iterm]]] x y
    lassign [dfe_pin_xy $iterm] pin_x
    dfe_insert sky130_fd_sc_hd__clkbuf_8 ${prefix}_macro_leaf_${::dfe_count} [list $iterm] $pin_x $y
    incr ::dfe_count
    incr count
  }
  return $count
}

# leaves below a gate or group buffer
# A gate copy drives one clkbuf_16 beside it, the local root, and the local root or the
# group buffer drives a clkbuf_16 at the centre of each cluster of up to 20 sinks within
# 100 um. The tree builder put a root buffer and two levels below every gate, about 1.3 ns
# at ss_100C_1v60 with the gate (run 29), and a sdlclkp_4 driving five leaves took 0.94 ns
# (run 33), so the local trees are built here. Routed leaves of 31 sinks over 120 um reached
# 184 ps of slew at tt_025C_1v80 against sign-off's 150 ps (run 45).
proc dfe_build_leaves {prefix branch} {
  lassign $branch kind name driver net
  set sinks [dfe_sink_list [dfe_loads $net]]
  if {$kind ne "group"} {
    lassign [$driver getLocation] x y
    dfe_insert sky130_fd_sc_hd__clkbuf_16 ${prefix}_local_root_${::dfe_count} [lmap sink $sinks {lindex $sink 0}] \
      [expr {$x / double($::dfe_dbu) + 4}] [expr {$y / double($::dfe_dbu)}]
    incr ::dfe_count
  }
  set leaves [dfe_merge [dfe_split $sinks 100.0 20] 100.0 20]
  foreach group $leaves {
    lassign [dfe_centre $group] x y
    dfe_insert sky130_fd_sc_hd__clkbuf_16 ${prefix}_leaf_${::dfe_count} [lmap sink $group {lindex $sink 0}] $x $y
    incr ::dfe_count
  }
  return [llength $leaves]
}

# spine and region drivers
# A clkinv_16 beside the mux drives a met3 line east along the spine, with a clkinv_16
# repeater at each given x. Each region of nearby branches has a driver on the line at its
# own x, and the region driver alone carries the wire out to its branches: a stop that fed
# all its branches at once carried five or six millimetres of wire and slewed 1.9 ns at
# ss_100C_1v60 (run 28). The spine is built of inverters, which are about 0.15 ns faster a
# stage than clkbuf_16 at that corner (run 33), so a region driver behind an odd number of
# them is a clkinv_8 and the others are clkbuf_16.
proc dfe_spine {prefix mux spine_y repeaters branches region_limit region_most} {
  set root_net [[dfe_output $mux] getNet]
  set points {}
  foreach branch $branches {
    lassign $branch kind name driver
    set found 0
    foreach iterm [$driver getITerms] {
      if {[$iterm getNet] eq $root_net && ![$iterm isOutputSignal]} {
        lappend points [list $iterm {*}[dfe_pin_xy $iterm]]
        incr found
      }
    }
    if {$found != 1} {
      utl::error FLW 9050 "branch $name has $found inputs on [$root_net getName]"
    }
  }
  lassign [$mux getLocation] mux_x mux_y
  set root_x [expr {$mux_x / double($::dfe_dbu) + 20}]
  set root_y [expr {$mux_y / double($::dfe_dbu)}]

  if {$region_limit == 0} {
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net [get_nets [$root_net getName]] \
      -location [list $root_x $root_y] -buffer_name ${prefix}_root_buffer -net_name ${prefix}_root_clk
    return
  }

  # region drivers, each on the segment of the spine below its x
  set repeaters [lsort -real $repeaters]
  set inputs [lrepeat [expr {[llength $repeaters] + 1}] {}]
  set count 0
  foreach region [dfe_merge [dfe_split $points $region_limit $region_most] $region_limit $region_most] {
    lassign [dfe_centre $region] x y
    set segment 0
    foreach repeater $repeaters {
      if {$x >= $repeater} {
        incr segment
      }
    }
    set master [expr {$segment % 2 == 0 ? "sky130_fd_sc_hd__clkinv_8" : "sky130_fd_sc_hd__clkbuf_16"}]
    set driver [dfe_insert $master ${prefix}_region_$count [lmap point $region {lindex $point 0}] $x $spine_y]
    lset inputs $segment [concat [lindex $inputs $segment] [list [$driver findITerm A]]]
    lassign [dfe_span $region] width height
    puts [format "%s region %2d at %6.1f %6.1f on segment %d: %2d branches, span %4.0f x %4.0f um" \
      $prefix $count $x $spine_y $segment [llength $region] $width $height]
    incr count
  }

  # repeaters from the far end back to the root
  for {set segment [llength $repeaters]} {$segment > 0} {incr segment -1} {
    set x [lindex $repeaters $segment-1]
    set repeater [dfe_insert sky130_fd_sc_hd__clkinv_16 ${prefix}_spine_$segment [lindex $inputs $segment] $x $spine_y]
    lset inputs [expr {$segment - 1}] [concat [lindex $inputs $segment-1] [list [$repeater findITerm A]]]
    puts [format "%s spine repeater %d at %6.1f: %d loads" $prefix $segment $x [llength [lindex $inputs $segment]]]
  }
  dfe_insert sky130_fd_sc_hd__clkinv_16 ${prefix}_root_buffer [lindex $inputs 0] $root_x $root_y
}
