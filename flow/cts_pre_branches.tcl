# clock muxes at their pins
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

set roots {
  mod_clk u_mod_clk_mux/u_mux
  bb_clk  u_bb_clk_mux/u_mux
  hclk    u_hclk_mux/u_mux
}
foreach {pin_name name} $roots {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 9042 "clock root cell $name not found"
  }
  lassign [dfe_root_spot $block $core $dbu $pin_name 8] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  puts "clock root [format %-24s $name] at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]"
}

# hclk branches
# hclk's gates and ungated groups all hang on one root buffer, since its units stand within
# about 800 um of its pin. The tree builder builds below each of them. mod_clk's branches are
# built after the tree builder (cts_post_branches.tcl), whose clock inverter repair would otherwise
# copy the mod_clk spine's inverters beside each of their loads.
source [file join [file dirname [info script]] mod_clk_tree.tcl]
set mux [$block findInst u_hclk_mux/u_mux]
set branches [dfe_branches hclk [[dfe_output $mux] getNet] {}]
foreach branch $branches {
  if {[lindex $branch 0] eq "macro"} {
    dfe_macro_leaves hclk $branch
  }
}
dfe_spine hclk $mux {} {} $branches 0 0
set ::dfe_clock_branches [dict create hclk $branches]

source [file join [file dirname [info script]] supplies.tcl]

# the tree builder builds below hclk's branches, and all of bb_clk
set tree_nets [list [[dfe_output [$block findInst u_bb_clk_mux/u_mux]] getNet]]
foreach branch [dict get $::dfe_clock_branches hclk] {
  lappend tree_nets [lindex $branch 3]
}
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets [lmap net $tree_nets {$net getName}]]]
puts "tree builder nets: [llength $tree_nets]"

# conb_1 against some cells breaks npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach {pin_name name} $roots {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  puts "clock root [format %-24s $name] legal at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]"
  $inst setPlacementStatus FIRM
}
