# post-route ECO on sign-off's parasitics: drivers sized up for slew and capacitance, SRAM
# outputs buffered, setup repaired by sizing alone, then only the touched nets rerouted
foreach name {DFE_ECO_INPUT DFE_ECO_SDC DFE_ECO_SPEF_DIR DFE_ECO_OUTPUT DFE_ECO_LOG} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "eco: $name is not set"
  }
}

# one scene a sign-off corner
# Every corner reads the SRAMs' typical view, as sign-off does.
set hd_lib $::env(PLATFORM_DIR)/lib
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
define_corners {*}$corners
foreach corner $corners sram [list [lindex $::env(SLOW_LIB_FILES) end] [lindex $::env(SLOW_LIB_FILES) end] [lindex $::env(FAST_LIB_FILES) end]] {
  read_liberty -corner $corner $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
  read_liberty -corner $corner $sram
}

read_db $::env(DFE_ECO_INPUT)
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
read_sdc $::env(DFE_ECO_SDC)
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] eco_parasitics.tcl]
set eco_scenes [lmap corner $corners {list $corner $corner}]
eco_read_parasitics $eco_scenes

proc eco_violators {corner} {
  set text [sta::redirect_string_begin; report_check_types -scenes $corner -max_slew -max_capacitance -violators -max_count 1000000 -no_line_splits -digits 4; sta::redirect_string_end]
  set found {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+([-0-9.e]+)\s+([-0-9.e]+)\s+([-0-9.e]+)\s+\(VIOLATED\)} $line - pin limit value slack]} {
      lappend found [list $pin $limit $value]
    } elseif {[string match *VIOLATED* $line]} {
      error "eco: cannot read the line '$line'"
    }
  }
  return $found
}

proc eco_report {title} {
  puts "eco, $title"
  foreach corner $::corners {
    set data [llength [eco_violators $corner]]
    puts [format "  %-13s setup %7.3f ns (total %8.3f)  hold %7.3f ns  slew or capacitance pins over %4d" $corner \
      [expr {[sta::worst_slack_scene [sta::find_scene $corner] max] * 1e9}] \
      [expr {[sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max] * 1e9}] \
      [expr {[sta::worst_slack_scene [sta::find_scene $corner] min] * 1e9}] $data]
  }
}

eco_report "before"
set block [ord::get_db_block]
set before [eco_snapshot]

# next drive strength of the same function
proc eco_larger {master} {
  if {![regexp {^(.*)_(\d+)$} $master - base drive]} {
    return ""
  }
  set best ""
  set best_drive 1000
  foreach cell [get_lib_cells */${base}_*] {
    set name [get_name $cell]
    if {![regexp "^[string map {. \\.} $base]_(\\d+)\$" $name - other]} continue
    if {$other <= $drive || $other >= $best_drive} continue
    set dont_use 0
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $name]} {
        set dont_use 1
      }
    }
    if {$dont_use} continue
    set best $name
    set best_drive $other
  }
  return $best
}

# Reports print the tree's escaped names in the plain form (clkbuf_0_u_regs/gclk[9]/A), which
# the network finds only with the slash in the instance's name escaped again.
proc eco_find_pin {pin_name} {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL" || $pin eq ""} {
    set cut [string last / $pin_name]
    set pin [sta::find_pin "[string map {/ \\/} [string range $pin_name 0 [expr {$cut - 1}]]][string range $pin_name $cut end]"]
  }
  if {$pin eq "NULL" || $pin eq ""} {
    error "eco: no pin $pin_name"
  }
  return $pin
}

proc eco_driver {pin_name} {
  set pin [eco_find_pin $pin_name]
  set net [get_nets -of_objects $pin]
  if {$net eq ""} {
    return ""
  }
  set drivers [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1} {
    return ""
  }
  return [lindex $drivers 0]
}

# The global router follows every edit from here on, so that each new or changed net gets
# new route guides. A net made before this point would keep none and stay unrouted.
global_route -start_incremental

# slew and capacitance, by sizing the driver
# Sizing keeps every net's extracted parasitics valid, which a new buffer's net would not
# have. Targets carry 10% of margin for the reroute of the sized cells' nets.
set sram_outputs [dict create]
set sized [dict create]
set unsizable [dict create]
for {set round 1} {$round <= 4} {incr round} {
  set changed 0
  foreach corner $corners {
    foreach violator [eco_violators $corner] {
      lassign $violator pin limit value
      set driver [eco_driver $pin]
      if {$driver eq ""} continue
      set inst [get_cells -of_objects $driver]
      set inst_name [get_full_name $inst]
      set master [get_property $inst ref_name]
      if {[string match sky130_sram_* $master]} {
        dict set sram_outputs [get_full_name $driver] $driver
        continue
      }
      if {[dict exists $sized $inst_name] && [dict get $sized $inst_name] eq "round $round"} continue
      set larger [eco_larger $master]
      if {$larger eq ""} {
        dict set unsizable [get_full_name $driver] [list $driver $master]
        continue
      }
      replace_cell $inst_name $larger
      dict set sized $inst_name "round $round"
      incr changed
    }
  }
  puts "eco sizing round $round: $changed drivers sized up"
  if {$changed == 0} break
}
puts "eco: [dict size $sized] drivers sized up, [dict size $unsizable] at their largest size, [dict size $sram_outputs] SRAM outputs over"
dict for {name entry} $unsizable {
  set master [lindex $entry 1]
  puts "  largest already: $name ($master)"
}

# SRAM outputs near their capacitance limit
# The violator report left out outputs that the net's own check shows over: on run 45's layout
# after a second round, u_coef1/u_macro/dout0[3] carried 28.14 fF against 27.56 and stayed
# unbuffered. Every SRAM output above 95% of its limit at the slow corner gets its buffer too.
set near_limit 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [sta::find_pin [$iterm getName /]]
    set text [sta::redirect_string_begin; report_check_types -scenes ss_100C_1v60 -max_capacitance -verbose -digits 5 -net [get_nets -of_objects $pin]; sta::redirect_string_end]
    if {![string match *capacitance* $text]} continue
    if {![regexp {max capacitance\s+([-0-9.e]+)\s*\n\s*capacitance\s+([-0-9.e]+)} $text - limit value]} {
      error "eco: cannot read the capacitance of [$iterm getName /] from '$text'"
    }
    if {$value > 0.95 * $limit && ![dict exists $sram_outputs [get_full_name $pin]]} {
      dict set sram_outputs [get_full_name $pin] $pin
      incr near_limit
    }
  }
}
puts "eco: $near_limit more SRAM outputs above 95% of their capacitance limit"

# clock pins over sign-off's clock-pin slew limit of 150 ps at the typical corner, with 10 ps
# of margin: their drivers are sized up, or split below if at their largest size
proc eco_clock_pins {} {
  set found {}
  foreach pin [all_registers -clock_pins] {
    set text [sta::redirect_string_begin; report_slews -scenes tt_025C_1v80 -digits 4 $pin; sta::redirect_string_end]
    if {![regexp {\^ ([-0-9.e]+):([-0-9.e]+) v ([-0-9.e]+):([-0-9.e]+)} $text - - rise - fall]} {
      error "eco: cannot read the slew of [get_full_name $pin] from '$text'"
    }
    if {max($rise, $fall) > 0.140} {
      lappend found [get_full_name $pin]
    }
  }
  return $found
}
for {set round 1} {$round <= 3} {incr round} {
  set changed 0
  set pins [eco_clock_pins]
  foreach pin $pins {
    set driver [eco_driver $pin]
    if {$driver eq ""} continue
    set inst [get_cells -of_objects $driver]
    set inst_name [get_full_name $inst]
    if {[dict exists $sized $inst_name] && [dict get $sized $inst_name] eq "clock pins $round"} continue
    set larger [eco_larger [get_property $inst ref_name]]
    if {$larger eq ""} {
      dict set unsizable [get_full_name $driver] [list $driver [get_property $inst ref_name]]
      continue
    }
    replace_cell $inst_name $larger
    dict set sized $inst_name "clock pins $round"
    incr changed
  }
  puts "eco clock pins round $round: [llength $pins] clock pins over 140 ps at tt_025C_1v80, $changed drivers sized up"
  if {$changed == 0} break
}
eco_report "after sizing"

# buffers for the SRAM outputs and for the largest drivers that are still over
# A net with few loads gets one buffer beside its driver, which then sees a short net. The
# loads of a larger net are split by x into two groups, each with a buffer at its centre.
# The new nets have no extracted parasitics until the sign-off extraction, so the buffers are
# sized for the whole old net.
set buffered 0
# A later round finds the cells and nets of the rounds before, so each name is the first
# free one of its kind.
set serial 0
proc eco_name {prefix} {
  set block [ord::get_db_block]
  while {[$block findInst ${prefix}_$::serial] ne "NULL" || [$block findNet ${prefix}_net_$::serial] ne "NULL"} {
    incr ::serial
  }
  return ${prefix}_$::serial
}

set eco_new_nets {}
proc eco_buffer {net loads x y master_name {sig_type SIGNAL}} {
  set block [ord::get_db_block]
  set name [eco_name eco_buffer]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set load_net [odb::dbNet_create $block [string map {eco_buffer eco_buffer_net} $name]]
  $load_net setSigType $sig_type
  foreach load $loads {
    $load disconnect
    $load connect $load_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $load_net
  lappend ::eco_new_nets $load_net
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  puts "  $name ($master_name) on [$net getName], [llength $loads] loads"
  incr ::buffered
}

foreach pin [concat [dict values $sram_outputs] [lmap entry [dict values $unsizable] {lindex $entry 0}]] {
  set pin_name [get_full_name $pin]
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "" || $iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: no net at $pin_name"
  }
  set net [$iterm getNet]
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} continue
  set loads {}
  foreach load [$net getITerms] {
    if {$load ne $iterm} {
      lappend loads $load
    }
  }
  if {[string match sky130_sram_* [[[$iterm getInst] getMaster] getName]]} {
    eco_buffer $net $loads {*}[eco_centre [list $iterm]] sky130_fd_sc_hd__buf_4
  } elseif {[llength $loads] < 8} {
    eco_buffer $net $loads {*}[eco_centre [list $iterm]] sky130_fd_sc_hd__buf_8
  } else {
    set sorted [lsort -real -index 0 [lmap load $loads {list [lindex [eco_centre [list $load]] 0] $load}]]
    set half [expr {[llength $sorted] / 2}]
    foreach group [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
      set members [lmap entry $group {lindex $entry 1}]
      eco_buffer $net $members {*}[eco_centre $members] sky130_fd_sc_hd__buf_8
    }
  }
}
puts "eco: $buffered buffers added"

# clock nets whose driver is at its largest size, in the hclk and bb_clk trees
# Up to three far loads (those beyond half the farthest load's distance) are a long run from
# one driver: a clkbuf_16 repeater takes them, halfway between the driver and their centre,
# or at the corner of the two legs that stands clear of the SRAMs. In run 17 the hclk root
# (a mux2_8 with 0.44 pF of wire, 1.51 ns at ss_100C_1v60) was such a net. With more far
# loads the net gets a copy of its driver on the driver's own input net, which takes the
# half of the loads farther from the driver, so that every sink keeps its number of tree
# levels. The mod_clk trees are left alone unless DFE_ECO_MOD_CLK_COPIES is 1. There the
# copy stands beside its driver: placed at its loads' centre, its input wire loaded the
# level above, and on run 16's layout two such copies in the clk_cmd tree slowed
# clkbuf_0_clk_cmd by 0.3 ns and made the path from u_cmd/cfg_mu_g into u_lms/gacc_im the
# worst at -0.341 ns (run 18, first round). Beside the driver it adds one input pin and
# almost no wire to the level above, and no repeater adds a level to a mod_clk sink. On run
# 21's layout the copies left 22 slew pins at ss instead of 105 (run 23, variant f4), but
# hold failed at ff (-0.045 ns): the copied driver's old net kept the extracted wire to the
# loads that it had lost, so the registers that it still clocked read a late clock.
set clock_edit_roots [expr {[info exists ::env(DFE_ECO_MOD_CLK_COPIES)] && $::env(DFE_ECO_MOD_CLK_COPIES) ? {hclk bb_clk mod_clk} : {hclk bb_clk}}]
set near_copy_roots {mod_clk}
proc eco_clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set next ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set next [$iterm getNet]
        break
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net $next
  }
  return ""
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}
proc eco_clear {x y} {
  set margin 5000
  foreach box $::macros {
    if {$x > [$box xMin] - $margin && $x < [$box xMax] + $margin && $y > [$box yMin] - $margin && $y < [$box yMax] + $margin} {
      return 0
    }
  }
  return 1
}
set cloned 0
proc eco_clone {driver loads x y} {
  set block [ord::get_db_block]
  set inst [$driver getInst]
  set name [eco_name eco_clock]
  set clone [odb::dbInst_create $block [$inst getMaster] $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
  }
  set load_net [odb::dbNet_create $block [string map {eco_clock eco_clock_net} $name]]
  $load_net setSigType CLOCK
  foreach load $loads {
    $load disconnect
    $load connect $load_net
  }
  [$clone findITerm [[$driver getMTerm] getName]] connect $load_net
  lappend ::eco_new_nets $load_net
  # The driver's own half moves to a new net as well: the old net's extracted wire still
  # reaches every load that it had, which would make the driver read slow.
  set old_net [$driver getNet]
  set own_net [odb::dbNet_create $block [string map {eco_clock eco_clock_own_net} $name]]
  $own_net setSigType CLOCK
  foreach iterm [$old_net getITerms] {
    $iterm disconnect
    $iterm connect $own_net
  }
  odb::dbNet_destroy $old_net
  lappend ::eco_new_nets $own_net
  set ::leaves [eco_leaf_nets]
  $clone setLocation [expr {int($x)}] [expr {int($y)}]
  $clone setPlacementStatus PLACED
  puts "  $name ([[$inst getMaster] getName]) copies [$inst getName], [llength $loads] loads"
  incr ::cloned
}
source [file join [file dirname [info script]] eco_skew.tcl]
set leaves [eco_leaf_nets]
set clock_buffers 0
set sibling_moves 0
foreach entry [dict values $unsizable] {
  set driver [sta::sta_to_db_pin [lindex $entry 0]]
  set net [$driver getNet]
  if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] > 0} continue
  set root [eco_clock_root $net]
  if {$root ni $clock_edit_roots} {
    puts "  clock net [$net getName] left alone: its tree starts at '$root'"
    continue
  }
  set loads [lsearch -all -inline -not -exact [$net getITerms] $driver]
  set origin [eco_centre [list $driver]]
  set farthest 0
  foreach load $loads {
    set farthest [expr {max($farthest, [eco_distance $origin [eco_centre [list $load]]])}]
  }
  set far {}
  foreach load $loads {
    if {[eco_distance $origin [eco_centre [list $load]]] > $farthest / 2.0} {
      lappend far $load
    }
  }

  # A copy splits loads by position and can leave a lone far load on the driver (on run 21's
  # layout, u_regs/fir_cfg[0] 450 um from its clkbuf_16, 154 ps at tt after the copy), so up
  # to three far loads get a repeater whatever the net's size.
  # A far register that has a leaf of the same gate within reach, at under half its present
  # distance and with its clock within 0.15 ns of the register's own, joins that leaf; the rest
  # take a repeater (hclk, bb_clk) or stay for the copy below (mod_clk).
  set staying {}
  foreach load $far {
    set distance [eco_distance $origin [eco_centre [list $load]]]
    set reach [expr {min(150000, $distance / 2.0)}]
    set candidates {}
    if {[string match *df* [[[$load getInst] getMaster] getName]]} {
      set candidates [eco_leaf_candidates $leaves $load $reach 0.15]
    }
    if {[llength $far] <= 3 && [llength $candidates] > 0} {
      set target [lindex $candidates 0]
      puts "  [[$load getInst] getName] joins [$target getName] ([format %.0f [expr {$distance / 1000.0}]] um from [$net getName]'s driver)"
      eco_move_pin $load $target
      incr sibling_moves
    } else {
      lappend staying $load
    }
  }
  if {[llength $far] <= 3 && [llength $staying] == 0} {
    incr clock_buffers
    continue
  }
  set far $staying
  set loads [lsearch -all -inline -not -exact [$net getITerms] $driver]
  if {[llength $far] > 0 && [llength $far] <= 3 && $root ni $near_copy_roots} {
    lassign $origin x0 y0
    lassign [eco_centre $far] x1 y1
    set point [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    foreach candidate [list $point [list $x1 $y0] [list $x0 $y1]] {
      if {[eco_clear {*}$candidate]} {
        set point $candidate
        break
      }
    }
    eco_buffer $net $far {*}$point sky130_fd_sc_hd__clkbuf_16 CLOCK
    incr clock_buffers
  } elseif {[llength $loads] >= 2 && [string match *clkbuf* [[[$driver getInst] getMaster] getName]]} {
    set spread {}
    foreach axis {0 1} {
      set values [lsort -real [lmap load $loads {lindex [eco_centre [list $load]] $axis}]]
      lappend spread [expr {[lindex $values end] - [lindex $values 0]}]
    }
    set axis [expr {[lindex $spread 0] >= [lindex $spread 1] ? 0 : 1}]
    set sorted [lsort -real -index 0 [lmap load $loads {list [lindex [eco_centre [list $load]] $axis] $load}]]
    set half [expr {[llength $sorted] / 2}]
    set groups [list [lmap entry [lrange $sorted 0 [expr {$half - 1}]] {lindex $entry 1}] \
      [lmap entry [lrange $sorted $half end] {lindex $entry 1}]]
    set distances [lmap group $groups {eco_distance $origin [eco_centre $group]}]
    set group [lindex $groups [expr {[lindex $distances 0] > [lindex $distances 1] ? 0 : 1}]]
    if {$root in $near_copy_roots} {
      set box [[$driver getInst] getBBox]
      eco_clone $driver $group [$box xMax] [$box yMin]
    } else {
      eco_clone $driver $group {*}[eco_centre $group]
    }
    incr clock_buffers
  } else {
    puts "  clock net [$net getName] left alone: [llength $loads] loads on [[[$driver getInst] getMaster] getName]"
  }
}
puts "eco: $clock_buffers clock nets split, $buffered buffers, $cloned driver copies and $sibling_moves loads moved to a nearer leaf in all"

foreach net $eco_new_nets {
  eco_estimate_net $net
}
puts "eco: [llength $eco_new_nets] new nets with wire estimates"
eco_report "after the new nets' estimates"

# mod_clk branch balance, with DFE_ECO_BALANCE=1 in the environment (run 47)
if {[info exists ::env(DFE_ECO_BALANCE)] && $::env(DFE_ECO_BALANCE)} {
  source [file join [file dirname [info script]] eco_balance.tcl]
  eco_report "after the branch balance"
}


# setup, by sizing alone
# The resizer wants a wire value for its buffer checks, though it adds no buffer here. Pin
# swaps are left out: the extracted network of a net still ends at the pin it had, so a
# swapped pin reads no wire delay at all. In run 21's first round 58 swaps took the view to
# +0.035 ns where the extracted result read -0.214 ns.
set_wire_rc -layer met2
proc eco_setup_sizing {} {
  repair_timing -setup -setup_margin 0.05 -skip_pin_swap -skip_buffering -skip_gate_cloning -skip_buffer_removal -repair_tns 100 -max_passes 200 -verbose
}
# Useful skew by leaf moves follows the sizing, for the paths that the sizing leaves. Moves
# ahead of the sizing (run 23, variant f1, on run 21's layout) let the sizing resize more
# cells in the loop model, whose rerouted nets then cost 0.22 ns against the ECO's view.
eco_setup_sizing
eco_report "after setup sizing"
if {[llength [eco_skew_moves 40 [expr {$::env(HOLD_SLACK_MARGIN) * 1e-9}]]] > 0} {
  eco_report "after leaf moves"
}

# hold, if sizing took any below its margin
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
eco_report "after hold repair, the hold buffers' nets unestimated"

source [file join [file dirname [info script]] eco_commit.tcl]
