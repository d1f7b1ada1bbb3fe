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

set roots {
  mod_clk {u_mod_clk_mux/u_mux u_cg_front/u_gate u_cg_fir/u_gate u_cg_cal/u_gate u_cg_cmd/u_gate}
  bb_clk  {u_bb_clk_mux/u_mux}
  hclk    {u_hclk_mux/u_mux}
}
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

# mod_clk top
# Left to itself the tree builder lets each gate drive its branch's first wire, over 1 ns at
# the slow corner. A buf_16 beside each gate takes the gate's load, and one beside the mux
# takes the ungated registers, so the mux drives five cells within 20 um. The tree builder
# treats buf_16 as it treats a gate, and builds and balances the five branches below.
proc dfe_load_net {buffer} {
  return [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
}
set mux [$block findInst u_mod_clk_mux/u_mux]
lassign [$mux getLocation] mux_x mux_y
set mux_x [expr {$mux_x / double($dbu)}]
set mux_y [expr {$mux_y / double($dbu)}]
set ungated {}
foreach iterm [[[$mux findITerm X] getNet] getITerms] {
  if {[$iterm isOutputSignal] || [string match u_cg_* [[$iterm getInst] getName]]} continue
  lappend ungated [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}
set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_16 -load_pins $ungated \
  -location [list [expr {$mux_x + 24}] $mux_y] -buffer_name mod_clk_ungated_buffer -net_name mod_clk_ungated]
set ::dfe_branches [list ungated [get_full_name $buffer]]
foreach branch {front fir cal cmd} {
  set gate [$block findInst u_cg_$branch/u_gate]
  lassign [$gate getLocation] x y
  set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_16 \
    -net [get_nets -of_objects [get_pins u_cg_$branch/u_gate/GCLK]] \
    -location [list [expr {$x / double($dbu) + 12}] [expr {$y / double($dbu)}]] -buffer_name clk_${branch}_buffer -net_name clk_${branch}_tree]
  lappend ::dfe_branches $branch [get_full_name $buffer]
}
puts "mod_clk branches: $::dfe_branches"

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
