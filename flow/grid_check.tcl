set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

foreach net_name {VPWR VGND} {
  check_power_grid -net $net_name -floorplanning
}

# sram rings
# Every ring vertical must take via4 from at least two straps of its own net.
set ring_nets {vccd1 VPWR vssd1 VGND}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set origin_x [[$inst getBBox] xMin]
  set origin_y [[$inst getBBox] yMin]
  set height [$master getHeight]
  set orient [$inst getOrient]
  if {$orient ni {R0 MX}} {
    utl::error FLW 9010 "[$inst getName] has orientation $orient, expected R0 or MX"
  }
  foreach {pin net_name} $ring_nets {
    set net [$block findNet $net_name]
    set vias {}
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} continue
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        if {[[$via getBottomLayer] getName] eq "met4"} {
          lappend vias [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
      }
    }
    foreach mpin [[$master findMTerm $pin] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "met4"} continue
        set x0 [expr {$origin_x + [$box xMin]}]
        set x1 [expr {$origin_x + [$box xMax]}]
        if {$orient eq "R0"} {
          set y0 [expr {$origin_y + [$box yMin]}]
          set y1 [expr {$origin_y + [$box yMax]}]
        } else {
          set y0 [expr {$origin_y + $height - [$box yMax]}]
          set y1 [expr {$origin_y + $height - [$box yMin]}]
        }
        set rows {}
        foreach via_box $vias {
          lassign $via_box via_x0 via_y0 via_x1 via_y1
          set center_x [expr {($via_x0 + $via_x1) / 2}]
          set center_y [expr {($via_y0 + $via_y1) / 2}]
          if {$center_x >= $x0 && $center_x <= $x1 && $center_y >= $y0 && $center_y <= $y1} {
            lappend rows $center_y
          }
        }
        set straps 0
        set last ""
        foreach row [lsort -integer $rows] {
          if {$last eq "" || $row - $last > 20 * $dbu} {
            incr straps
          }
          set last $row
        }
        set where "[$inst getName] $pin at x [expr {$x0 / double($dbu)}]"
        if {$straps < 2} {
          utl::error FLW 9011 "$where is joined to $straps met5 straps"
        }
        utl::info FLW 9012 "$where is joined to $straps met5 straps"
      }
    }
  }
}

# feed points
# The chip feeds each strap at its west and east ends. Written for the sign-off's power sources.
set die [$block getDieArea]
set lines {}
foreach net_name {VPWR VGND} {
  set points {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "met5"} continue
      set half [expr {([$sbox yMax] - [$sbox yMin]) / 2}]
      set y [expr {([$sbox yMin] + [$sbox yMax]) / 2.0 / $dbu}]
      if {[$sbox xMin] == [$die xMin]} {
        lappend points [format {["met5", %.3f, %.3f]} [expr {([$sbox xMin] + $half) / double($dbu)}] $y]
      }
      if {[$sbox xMax] == [$die xMax]} {
        lappend points [format {["met5", %.3f, %.3f]} [expr {([$sbox xMax] - $half) / double($dbu)}] $y]
      }
    }
  }
  lappend lines "sources.$net_name = \[[join $points {, }]\]"
}
set sources_file [open $::env(REPORTS_DIR)/power_sources.toml w]
puts $sources_file [join $lines "\n"]
close $sources_file
