# the SDC again, with propagated clocks, so the port budgets follow the tree
set ::clock_tree_built 1
source $::env(DFE_FLOW_SDC)
estimate_parasitics -placement

# the net on a cell's output, empty for the tree builder's dummy loads
proc dfe_load_net {buffer} {
  foreach pin [get_pins -of_objects $buffer -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      return $net
    }
  }
  return ""
}

# sinks of a branch by the net that drives them, through the tree's buffers
proc dfe_leaves {buffer} {
  return [dfe_net_leaves [dfe_load_net [get_cells $buffer]]]
}

proc dfe_net_leaves {start} {
  set leaves {}
  set nets [list $start]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set registers {}
    set macros {}
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {[regexp {__clk(buf|inv|dlybuf)|__buf_|__inv_} $master]} {
        set load [dfe_load_net $cell]
        if {$load ne ""} {
          lappend nets $load
        }
      } elseif {[regexp {sky130_sram} $master]} {
        lappend macros $pin
      } else {
        lappend registers $pin
      }
    }
    if {[llength $registers] + [llength $macros] > 0} {
      set driver [get_pins -of_objects $net -filter "direction == output"]
      lappend leaves [list [get_full_name [get_cells -of_objects $driver]] $registers $macros]
    }
  }
  return $leaves
}

proc dfe_branch_sinks {buffer} {
  set registers {}
  set macros {}
  foreach leaf [dfe_leaves $buffer] {
    lassign $leaf driver leaf_registers leaf_macros
    lappend registers {*}$leaf_registers
    lappend macros {*}$leaf_macros
  }
  return [list $registers $macros]
}

proc dfe_window {pins} {
  set low 1e9
  set high -1e9
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    set low [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
  }
  return [list $low $high]
}

proc dfe_branch_spread {buffer} {
  lassign [dfe_branch_sinks $buffer] registers macros
  return [list [llength $registers] {*}[dfe_window $registers] [llength $macros] {*}[dfe_window $macros]]
}

# a buffer taken out, its loads moved to its input net
proc dfe_bypass {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

proc dfe_report_branches {title} {
  puts "mod_clk branches $title"
  foreach {branch buffer} $::dfe_branches {
    lassign [dfe_branch_spread $buffer] count low high macro_count macro_low macro_high
    set line [format "  %-8s %5d registers %.3f .. %.3f ns" $branch $count $low $high]
    if {$macro_count > 0} {
      append line [format ", %2d macro pins %.3f .. %.3f ns" $macro_count $macro_low $macro_high]
    }
    puts $line
  }
}

set block [ord::get_db_block]
dfe_report_branches "as built"

# tap balance
# The taps lie from 0.1 mm to 3 mm from the root, one to three trunk stages away, so the
# taps near the root come up to 2 ns early. Delay cells go ahead of each tap until its
# latest sink lies within 80 ps of the latest mod_clk sink, the longest cell first, and a
# cell that would push the tap more than 30 ps past it is taken out and a shorter one tried.
# A tap's sinks move with its output, so the output is what is measured.
set taps {}
set latest -1e9
foreach tap $::dfe_taps {
  lassign [dfe_branch_sinks $tap] registers macros
  lassign [dfe_window [concat $registers $macros]] low high
  set offset [expr {$high - [get_property [get_pins $tap/X] arrival_max_rise]}]
  lappend taps [list $tap $offset $high]
  set latest [expr {max($latest, $high)}]
}
set delay_cells {
  sky130_fd_sc_hd__clkdlybuf4s50_2 sky130_fd_sc_hd__clkdlybuf4s25_2
  sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkbuf_2
}
set delay_count 0
foreach item $taps {
  lassign $item tap offset high
  set input [get_pins $tap/A]
  lassign [[$block findInst $tap] getLocation] x y
  set x [expr {$x / 1000.0}]
  set y [expr {$y / 1000.0}]
  set step 0
  while {$step < 12 && [get_property [get_pins $tap/X] arrival_max_rise] + $offset < $latest - 0.08} {
    set placed 0
    foreach cell $delay_cells {
      set buffer [insert_buffer -buffer_cell $cell -load_pins $input \
        -location [list [expr {$x + 4 * ($step + 1)}] $y] -buffer_name mod_clk_delay -net_name mod_clk_delay_net]
      if {[get_property [get_pins $tap/X] arrival_max_rise] + $offset <= $latest + 0.03} {
        set input [get_pins -of_objects $buffer -filter "direction == input"]
        set placed 1
        incr delay_count
        break
      }
      dfe_bypass [$block findInst [get_full_name $buffer]]
    }
    if {!$placed} break
    incr step
  }
}
puts [format "mod_clk tap balance: %d delay cells on %d taps, latest sink %.3f ns" $delay_count [llength $taps] $latest]
detailed_placement
estimate_parasitics -placement
dfe_report_branches "after the tap balance"

# skew trim
# Within a tap the leaf groups can still differ, and legalizing the delay cells moves a few
# taps. Every group of registers on one net whose earliest member lies more than a margin
# (0.45 ns on mod_clk) before the latest register of its clock gets up to three clkbuf_16
# stages ahead of it, each kept only if the group's own latest register stays within 20 ps
# of that one.
proc dfe_trim {leaves latest margin name} {
  set block [ord::get_db_block]
  set trimmed 0
  set stages 0
  foreach leaf $leaves {
    lassign $leaf driver registers low high
    if {$low > $latest - $margin - 0.1} continue
    lassign [[sta::sta_to_db_inst [get_cells -of_objects [lindex $registers 0]]] getLocation] x y
    for {set count 0} {$count < 3 && $low < $latest - $margin} {incr count} {
      set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -load_pins $registers \
        -location [list [expr {$x / 1000.0 + 5 * ($count + 1)}] [expr {$y / 1000.0}]] \
        -buffer_name ${name}_trim_buffer -net_name ${name}_trim_net]
      lassign [dfe_window $registers] new_low new_high
      if {$new_high > $latest + 0.02} {
        dfe_bypass [$block findInst [get_full_name $buffer]]
        break
      }
      set low $new_low
      incr stages
      if {$count == 0} {
        incr trimmed
      }
    }
  }
  puts "$name skew trim: $stages stages on $trimmed of [llength $leaves] register groups, latest register [format %.3f $latest] ns"
}

set latest -1e9
set leaves {}
foreach {branch buffer} $::dfe_branches {
  foreach leaf [dfe_leaves $buffer] {
    lassign $leaf driver registers
    if {[llength $registers] == 0} continue
    lassign [dfe_window $registers] low high
    lappend leaves [list $driver $registers $low $high]
    set latest [expr {max($latest, $high)}]
  }
}
dfe_trim $leaves $latest 0.45 mod_clk

# hclk trim
# The tree builder gets the hclk nets by name, so it no longer balances the registers behind
# the hclk gates against the rest, and they came 0.4 to 0.6 ns apart. The hclk leaf groups
# are trimmed as above with a margin of 0.25 ns. The gates' own clock pins are left alone.
set latest -1e9
set leaves {}
set starts [list [dfe_load_net [get_cells u_hclk_mux/u_mux]]]
while {[llength $starts] > 0} {
  set start [lindex $starts 0]
  set starts [lrange $starts 1 end]
  foreach leaf [dfe_net_leaves $start] {
    lassign $leaf driver pins
    set registers {}
    foreach pin $pins {
      set cell [get_cells -of_objects $pin]
      if {[regexp {__s?dlclkp_} [get_property $cell ref_name]]} {
        lappend starts [dfe_load_net $cell]
      } else {
        lappend registers $pin
      }
    }
    if {[llength $registers] == 0} continue
    lassign [dfe_window $registers] low high
    lappend leaves [list $driver $registers $low $high]
    set latest [expr {max($latest, $high)}]
  }
}
dfe_trim $leaves $latest 0.25 hclk
detailed_placement
estimate_parasitics -placement
dfe_report_branches "after the skew trim"

# shift mode balance
# In shift mode every port is timed against one mean scan_clk arrival, and the registers at
# the ports of all three domains must lie within 3% of the period of it. Fed alike, scan_clk
# reaches the hclk and bb_clk registers about 4 ns before the mod_clk ones (run 07: shift
# port-register skew 3.44 ns, scan_out output hold -2.15 ns). The crossings between domains
# need none of this, since the shift constraints time no hold from registers at the
# functional inputs. The scan input of each mux gets delay stages until the mean register
# arrival of its domain, counted from the scan_clk pin, lies within 0.15 ns of the latest
# domain's. Functional mode selects the other input and is not changed.
proc dfe_domain_registers {pin} {
  set registers {}
  set nets [list [get_nets -of_objects [get_pins $pin]]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      set master [get_property $cell ref_name]
      if {[regexp {__clk(buf|inv|dlybuf)|__buf_|__inv_|__s?dlclkp_} $master]} {
        set output [get_pins -of_objects $cell -filter "direction == output"]
        if {$output ne "" && [get_nets -quiet -of_objects $output] ne ""} {
          lappend nets [get_nets -of_objects $output]
        }
      } elseif {![regexp {sky130_sram} $master]} {
        lappend registers $load
      }
    }
  }
  return $registers
}

proc dfe_shift_arrival {mux registers} {
  set total 0.0
  foreach pin $registers {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  set tree [expr {$total / [llength $registers] - [get_property [get_pins $mux/X] arrival_max_rise]}]
  set cell [expr {[get_property [get_pins $mux/X] arrival_max_rise] - [get_property [get_pins $mux/A0] arrival_max_rise]}]
  return [expr {[get_property [get_pins $mux/A1] arrival_max_rise] + $cell + $tree}]
}

create_clock -name scan_clk_probe -period 40.0 [get_ports scan_clk]
set_propagated_clock [get_clocks scan_clk_probe]
set muxes {u_mod_clk_mux/u_mux u_bb_clk_mux/u_mux u_hclk_mux/u_mux}
set shift {}
foreach mux $muxes {
  set registers [dfe_domain_registers $mux/X]
  dict set domains $mux $registers
  dict set shift $mux [dfe_shift_arrival $mux $registers]
  puts [format "shift mode mean arrival as built: %-20s %4d registers %.3f ns" $mux [llength $registers] [dict get $shift $mux]]
}
set target [tcl::mathfunc::max {*}[dict values $shift]]
set block [ord::get_db_block]
foreach mux $muxes {
  lassign [[$block findInst $mux] getLocation] x y
  set registers [dict get $domains $mux]
  for {set count 0} {$count < 30 && [dfe_shift_arrival $mux $registers] < $target - 0.15} {incr count} {
    set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -load_pins [get_pins $mux/A1] \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name scan_clk_delay_buffer -net_name scan_clk_delay_net]
    if {[dfe_shift_arrival $mux $registers] > $target + 0.05} {
      dfe_bypass [$block findInst [get_full_name $buffer]]
      break
    }
  }
  puts [format "shift mode mean arrival balanced: %-20s %2d stages %.3f ns" $mux $count [dfe_shift_arrival $mux $registers]]
}
delete_clock [get_clocks scan_clk_probe]
detailed_placement

# timing repair on the built tree
repair_timing_helper
detailed_placement
check_placement -verbose
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
