source [file join [file dirname [info script]] sram_drivers.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# channels between neighbouring macros
# The macro step leaves the channels open beside the SRAMs' side pins, for their drivers.
# The placer filled those windows with command and register logic, and global routing then
# overflowed there. With the drivers fixed, a soft blockage now covers each whole channel.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set macros [lsort -integer -index 0 $macros]
set channels 0
foreach left $macros {
  foreach right $macros {
    lassign $left lx0 ly0 lx1 ly1
    lassign $right rx0 ry0 rx1 ry1
    if {$ly0 != $ry0 || $rx0 <= $lx1 || $rx0 - $lx1 > 100 * $dbu} continue
    set blockage [odb::dbBlockage_create $block $lx1 $ly0 $rx0 $ly1]
    $blockage setSoft
    incr channels
  }
}
puts "channel blockages: $channels"

# clock roots
# The clock muxes and the mod_clk gates are held beside their pins through global placement,
# so the enable flops and the first sinks are placed towards the root.
set roots {
  mod_clk {u_mod_clk_mux/u_mux u_cg_front/u_gate u_cg_fir/u_gate u_cg_cal/u_gate u_cg_cmd/u_gate}
  bb_clk  {u_bb_clk_mux/u_mux}
  hclk    {u_hclk_mux/u_mux}
}
set core [$block getCoreArea]
foreach {pin_name names} $roots {
  set box [[lindex [[$block findBTerm $pin_name] getBPins] 0] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + 20 * $dbu), [$core xMax] - 30 * $dbu)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + 20 * $dbu), [$core yMax] - 20 * $dbu)}]
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 9041 "clock root cell $name not found"
    }
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
  }
}
