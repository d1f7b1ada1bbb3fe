# the SDC again, with propagated clocks, so the port budgets follow the tree
set ::clock_tree_built 1
source $::env(DFE_FLOW_SDC)
estimate_parasitics -placement

# sinks of a branch by the net that drives them, through the tree's buffers
proc dfe_leaves {buffer} {
  set leaves {}
  set nets [list [dfe_load_net [get_cells $buffer]]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set registers {}
    set macros {}
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {[regexp {__clk(buf|inv)_|__buf_|__inv_} $master]} {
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

# mod_clk top
# The tree builder gives the five cells on the mux output a tree of their own, two clkbuf_16
# deep, though they stand within 20 um of the mux. Those buffers are removed, and the delay
# buffers that balance the branches are kept, so every mod_clk sink moves earlier alike.
proc dfe_top_buffers {} {
  set found {}
  set nets [list [get_nets -of_objects [get_pins u_mod_clk_mux/u_mux/X]]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[string match *__clkbuf_* [get_property $cell ref_name]]} {
        if {![string match *delaybuf_* [get_full_name $cell]]} {
          lappend found $cell
        }
        set load [dfe_load_net $cell]
        if {$load ne ""} {
          lappend nets $load
        }
      }
    }
  }
  return $found
}
set block [ord::get_db_block]
foreach cell [dfe_top_buffers] {
  puts "mod_clk top buffer removed: [get_full_name $cell]"
  dfe_bypass [$block findInst [get_full_name $cell]]
}
estimate_parasitics -placement
dfe_report_branches "after the top buffers are removed"

# skew trim
# Within a branch the leaves differ by up to 0.7 ns at the slow corner, and the tree builder
# hangs a few registers straight onto inner buffers, 0.5 ns before the leaves. Every group of
# registers on one net whose earliest member lies more than 0.45 ns before the latest mod_clk
# register gets up to three clkbuf_16 stages ahead of it, each kept only if the group's own
# latest register stays within 20 ps of that one.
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
# a trim stage that pushes its group past the latest register is taken out again
set trimmed 0
set stages 0
foreach leaf $leaves {
  lassign $leaf driver registers low high
  if {$low > $latest - 0.45 - 0.1} continue
  lassign [[$block findInst $driver] getLocation] x y
  for {set count 0} {$count < 3 && $low < $latest - 0.45} {incr count} {
    set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -load_pins $registers \
      -location [list [expr {$x / 1000.0 + 5 * ($count + 1)}] [expr {$y / 1000.0}]] \
      -buffer_name mod_clk_trim_buffer -net_name mod_clk_trim_net]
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
puts "mod_clk skew trim: $stages stages on $trimmed of [llength $leaves] register groups, latest register [format %.3f $latest] ns"
detailed_placement
estimate_parasitics -placement
dfe_report_branches "after the skew trim"

source [file join [file dirname [info script]] cts_finish.tcl]
