set block [ord::get_db_block]

# sides by name pattern
set west {}
set east {}
set north {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {[string match mod_* $name]} {
    lappend west $name
  } elseif {[string match bb_* $name]} {
    lappend east $name
  } else {
    lappend north $name
  }
}

set_io_pin_constraint -pin_names $west -region left:*
set_io_pin_constraint -pin_names $east -region right:*
set_io_pin_constraint -pin_names $north -region top:*

# mod_clk enters at the middle of the west edge, where the root gates stand
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set middle [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
place_pin -pin_name mod_clk -layer met3 -location [list 0 $middle] -pin_size {1.2 0.3} -force_to_die_boundary
