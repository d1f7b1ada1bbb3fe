# clock roots at their pins
# The placer leaves the clock muxes and the mod_clk gates at the centre of their fanout, a
# millimetre or more inside, which costs the whole tree that much wire. They go beside the
# clock's pin, so each tree starts at the edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc dfe_root_spot {block core dbu pin_name depth} {
  set box [[lindex [[$block findBTerm $pin_name] getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set d [expr {round($depth * $dbu)}]
  # step inside the core from whichever edge the pin is on
  if {$x <= [$core xMin]} { set x [expr {[$core xMin] + $d}] }
  if {$x >= [$core xMax]} { set x [expr {[$core xMax] - $d}] }
  if {$y <= [$core yMin]} { set y [expr {[$core yMin] + $d}] }
  if {$y >= [$core yMax]} { set y [expr {[$core yMax] - $d}] }
  return [list $x $y]
}

# the clock muxes, and the mod_clk gates on its mux output
set mod_clk_gates {}
foreach iterm [[[[$block findInst u_mod_clk_mux/u_mux] findITerm X] getNet] getITerms] {
  set inst [$iterm getInst]
  if {[regexp {__s?dlclkp_} [[$inst getMaster] getName]]} {
    lappend mod_clk_gates [$inst getName]
  }
}
set roots [list \
  mod_clk [concat u_mod_clk_mux/u_mux [lsort $mod_clk_gates]] \
  bb_clk u_bb_clk_mux/u_mux \
  hclk u_hclk_mux/u_mux]
foreach {pin_name names} $roots {
  set step 0
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 9042 "clock root cell $name not found"
    }
    # the mux first, at 8 um from the edge, then the gates 12 um further in, a row apart
    lassign [dfe_root_spot $block $core $dbu $pin_name [expr {$step == 0 ? 8 : 20}]] x y
    if {$step > 0} {
      set y [expr {$y + round((($step - 1) * 2.72 - 4.08) * $dbu)}]
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    puts "clock root [format %-24s $name] at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]"
    incr step
  }
}

source [file join [file dirname [info script]] clock_trunk.tcl]

# conb_1 against some cells breaks npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach {pin_name names} $roots {
  foreach name $names {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    puts "clock root [format %-24s $name] legal at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]"
    $inst setPlacementStatus FIRM
  }
}

# The tree builder moves a tap net's driver to the root of the tree it builds, which pulls
# the tap buffers of sinks north and south of the macro rows out of the channel and
# stretches their trunk across a macro. The trunk and tap cells are fixed where they were
# legalized.
foreach name $::dfe_trunk_cells {
  [$block findInst $name] setPlacementStatus FIRM
}

# tree builder nets
# The tree builder gets the mod_clk tap nets, the bb_clk and hclk roots and the nets behind
# the hclk gates by name. A net left off the list keeps its wiring, so the trunks stay as
# built. The list cannot stand in CTS_ARGS, since the tap nets are made here.
set tree_nets $::dfe_tap_nets
foreach mux {u_bb_clk_mux/u_mux u_hclk_mux/u_mux} {
  set net [[[$block findInst $mux] findITerm X] getNet]
  lappend tree_nets [$net getName]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {__s?dlclkp_} [[$inst getMaster] getName]]} {
      lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
    }
  }
}
set ::env(CTS_ARGS) [concat [list {*}$::env(CTS_ARGS)] -clk_nets [list [join $tree_nets " "]]]
puts "tree builder nets: [llength $tree_nets]"
