set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# srams by master, then by the wrapper's instance name
set sram_master sky130_sram_1kbyte_1rw1r_32x256_8
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend srams $inst
  }
}
if {[llength $srams] != 8} {
  utl::error FLW 9001 "expected 8 $sram_master instances, found [llength $srams]"
}

proc sram_named {srams wrapper} {
  foreach inst $srams {
    if {[regexp "^${wrapper}\[./\]u_macro\$" [$inst getName]]} {
      return $inst
    }
  }
  utl::error FLW 9002 "no SRAM inside $wrapper"
}

set master [[lindex $srams 0] getMaster]
set sram_width [expr {[$master getWidth] / double($dbu)}]
set sram_height [expr {[$master getHeight] / double($dbu)}]
set site_width 0.46

# columns
# Four macros a row with 60 um between them. The spare width goes 62% to the west strip
# (front end and LMS engine) and the rest to the east strip (FIFO read side, baseband port).
set gap 60.0
set row_width [expr {4 * $sram_width + 3 * $gap}]
set spare [expr {$core_x1 - $core_x0 - $row_width}]
set west_strip [expr {round(0.62 * $spare / $site_width) * $site_width}]
set columns {}
for {set column 0} {$column < 4} {incr column} {
  set x [expr {$core_x0 + $west_strip + $column * ($sram_width + $gap)}]
  lappend columns [expr {round($x / $site_width) * $site_width}]
}

# rows
# A macro top edge 0.8 um above a multiple of 6.9 um routed cleanly. The lower row leaves at
# least 100 um for the history write bus, the upper row at least 200 um for the north strip.
set south_strip 100.0
set north_strip 200.0
set step 6.9
set lower_top [expr {ceil(($core_y0 + $south_strip + $sram_height - 0.8) / $step) * $step + 0.8}]
set upper_top [expr {floor(($core_y1 - $north_strip - 0.8) / $step) * $step + 0.8}]
set lower_y [expr {$lower_top - $sram_height}]
set upper_y [expr {$upper_top - $sram_height}]

# history below the MAC channel, port 1 up, port 0 down to the write bus
set placement {
  u_hist_i0 0 lower R0
  u_hist_i1 1 lower R0
  u_hist_q0 2 lower R0
  u_hist_q1 3 lower R0
  u_est0 0 upper R0
  u_est1 1 upper R0
  u_coef0 2 upper MX
  u_coef1 3 upper MX
}

# Estimate SRAMs keep port 0 down towards the LMS engine. Coefficient SRAMs are mirrored,
# so port 1 faces the MAC channel and port 0 the north strip.
foreach {wrapper column row orient} $placement {
  set inst [sram_named $srams $wrapper]
  set x [lindex $columns $column]
  set y [expr {$row eq "lower" ? $lower_y : $upper_y}]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  utl::info FLW 9003 "[$inst getName] $orient at ([format %.2f $x], [format %.2f $y])"
}

# channel blockages
# The placer fills the 60 um gaps with logic and global routing overflows at their mouths.
# Soft blockages cover each gap except windows beside the side-edge pins, where the
# address inverters must stand within 25 um of their pins.
set window 25.0
foreach row {lower upper} {
  set y [expr {$row eq "lower" ? $lower_y : $upper_y}]
  set order {}
  foreach {wrapper column inst_row orient} $placement {
    if {$inst_row eq $row} {
      lappend order [sram_named $srams $wrapper]
    }
  }
  for {set index 0} {$index < 3} {incr index} {
    set left [lindex $order $index]
    set right [lindex $order [expr {$index + 1}]]
    set gap_x0 [[$left getBBox] xMax]
    set gap_x1 [[$right getBBox] xMin]
    set spans {}
    foreach inst [list $left $right] edge [list $gap_x0 $gap_x1] {
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set box [$iterm getBBox]
        if {[$box xMin] == $edge || [$box xMax] == $edge} {
          lappend spans [list [expr {[$box yMin] - round($window * $dbu)}] [expr {[$box yMax] + round($window * $dbu)}]]
        }
      }
    }
    set bottom [[$left getBBox] yMin]
    set top [[$left getBBox] yMax]
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span span_y0 span_y1
      if {$span_y0 > $bottom} {
        set blockage [odb::dbBlockage_create $block $gap_x0 $bottom $gap_x1 $span_y0]
        $blockage setSoft
      }
      set bottom [expr {max($bottom, $span_y1)}]
    }
    if {$bottom < $top} {
      set blockage [odb::dbBlockage_create $block $gap_x0 $bottom $gap_x1 $top]
      $blockage setSoft
    }
  }
}

# legality
set grid [[ord::get_db_tech] getManufacturingGrid]
foreach inst $srams {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 9004 "[$inst getName] lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    utl::error FLW 9005 "[$inst getName] is off the manufacturing grid"
  }
  foreach other $srams {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      utl::error FLW 9006 "[$inst getName] overlaps [$other getName]"
    }
  }
}
