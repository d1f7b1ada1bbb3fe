set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo_x [expr {round($::env(MACRO_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_HALO_Y) * $dbu)}]

set first_row [lindex [$block getRows] 0]
set row_height [[$first_row getSite] getHeight]
set site_width [[$first_row getSite] getWidth]
set row_y0 [lindex [$first_row getOrigin] 1]
set row_x0 [lindex [$first_row getOrigin] 0]

# row segments and their orientation
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

# keep-outs of every macro
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  }
}

# fixed cells by row, to place the drivers between the taps
set occupied {}
foreach inst [$block getInsts] {
  if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend occupied $y [list [$box xMin] [$box xMax]]
  }
}

proc row_orient {rows y x0 x1} {
  if {![dict exists $rows $y]} {
    return ""
  }
  foreach segment [dict get $rows $y] {
    if {$x0 >= [lindex $segment 0] && $x1 <= [lindex $segment 1]} {
      return [lindex $segment 2]
    }
  }
  return ""
}

proc outside_keepouts {keepouts x0 y0 x1 y1} {
  foreach box $keepouts {
    lassign $box kx0 ky0 kx1 ky1
    if {$x0 < $kx1 && $kx0 < $x1 && $y0 < $ky1 && $ky0 < $y1} {
      return 0
    }
  }
  return 1
}

proc row_free {occupied y x0 x1} {
  if {![dict exists $occupied $y]} {
    return 1
  }
  foreach span [dict get $occupied $y] {
    if {$x0 < [lindex $span 1] && [lindex $span 0] < $x1} {
      return 0
    }
  }
  return 1
}

# address and mask drivers
# The SRAM pins allow 0.12 ns of slew, so each large inverter is fixed beside its pin, just
# outside the keep-out, and the placer brings the flop that feeds it. Left and right edge pins
# get the driver to their side, top and bottom edge pins above or below.
set moved 0
foreach sram [$block getInsts] {
  if {![[$sram getMaster] isBlock]} continue
  set macro [$sram getBBox]
  foreach iterm [$sram getITerms] {
    if {![regexp {^(addr0|addr1|wmask0)\[} [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {__(clk)?inv_} [[$driver getMaster] getName]]} {
      utl::error FLW 9040 "[$sram getName]/[[$iterm getMTerm] getName] is not driven by an inverter"
    }

    set pin [$iterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set width [[$driver getMaster] getWidth]
    if {[$pin xMin] <= [$macro xMin]} {
      set side west
    } elseif {[$pin xMax] >= [$macro xMax]} {
      set side east
    } elseif {[$pin yMin] <= [$macro yMin]} {
      set side south
    } else {
      set side north
    }

    # candidate spots, nearest to the pin first
    set spots {}
    for {set out 0} {$out < 8} {incr out} {
      for {set along -40} {$along <= 40} {incr along} {
        switch $side {
          west {
            set x [expr {[$macro xMin] - $halo_x - $width - $out * $width}]
            set y [expr {$pin_y + $along * $row_height}]
          }
          east {
            set x [expr {[$macro xMax] + $halo_x + $out * $width}]
            set y [expr {$pin_y + $along * $row_height}]
          }
          south {
            set x [expr {$pin_x - $width / 2 + $along * $site_width * 4}]
            set y [expr {[$macro yMin] - $halo_y - $row_height - $out * $row_height}]
          }
          north {
            set x [expr {$pin_x - $width / 2 + $along * $site_width * 4}]
            set y [expr {[$macro yMax] + $halo_y + $out * $row_height}]
          }
        }
        lappend spots [list [expr {abs($x + $width / 2 - $pin_x) + abs($y + $row_height / 2 - $pin_y)}] $x $y]
      }
    }
    set spots [lsort -integer -index 0 $spots]

    set placed 0
    foreach spot $spots {
      lassign $spot distance x y
      set x [expr {$row_x0 + round(double($x - $row_x0) / $site_width) * $site_width}]
      set y [expr {$row_y0 + int(floor(double($y - $row_y0) / $row_height)) * $row_height}]
      if {$side eq "east" && $x < [$macro xMax] + $halo_x} {
        incr x $site_width
      }
      if {$side eq "north" && $y < [$macro yMax] + $halo_y} {
        incr y $row_height
      }
      set orient [row_orient $rows $y $x [expr {$x + $width}]]
      if {$orient eq ""} continue
      if {![outside_keepouts $keepouts $x $y [expr {$x + $width}] [expr {$y + $row_height}]]} continue
      if {![row_free $occupied $y $x [expr {$x + $width}]]} continue
      $driver setOrient $orient
      $driver setLocation $x $y
      $driver setPlacementStatus FIRM
      dict lappend occupied $y [list $x [expr {$x + $width}]]
      set placed 1
      incr moved
      break
    }
    if {!$placed} {
      utl::error FLW 9041 "no free spot beside [$sram getName]/[[$iterm getMTerm] getName]"
    }
  }
}
utl::info FLW 9042 "$moved SRAM address and mask drivers fixed beside their pins"
