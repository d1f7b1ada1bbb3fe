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

proc dfe_load_net {cell} {
  return [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
}

proc dfe_report_branches {clock title} {
  puts "$clock branches $title"
  foreach branch [dict get $::dfe_clock_branches $clock] {
    set name [lindex $branch 1]
    lassign [dfe_branch_spread $name] count low high macro_count macro_low macro_high
    set line [format "  %-30s %-5s %4d registers %.3f .. %.3f ns" $name [lindex $branch 0] $count $low $high]
    if {$macro_count > 0} {
      append line [format ", %2d macro pins %.3f .. %.3f ns" $macro_count $macro_low $macro_high]
    }
    puts $line
  }
}

# latest sink of a branch, registers and SRAM clock pins alike
proc dfe_branch_latest {name} {
  lassign [dfe_branch_sinks $name] registers macros
  return [lindex [dfe_window [concat $registers $macros]] 1]
}

# mod_clk branches, leaves and spine
# The spine runs east along the middle of the MAC channel at the mux's height.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set mux [$block findInst u_mod_clk_mux/u_mux]

# buffers that the tree builder's clock net repair put on mod_clk nets come out first
proc dfe_unbuffer {net} {
  foreach iterm [dfe_loads $net] {
    set inst [$iterm getInst]
    if {[regexp {__clkbuf_|__buf_} [[$inst getMaster] getName]]} {
      dfe_unbuffer [[dfe_output $inst] getNet]
      puts "mod_clk repair buffer removed: [$inst getName]"
      dfe_bypass $inst
    } elseif {[dfe_is_gate $iterm]} {
      dfe_unbuffer [[dfe_output $inst] getNet]
    }
  }
}
dfe_unbuffer [[dfe_output $mux] getNet]
set branches [dfe_branches mod_clk [[dfe_output $mux] getNet] {^u_lms/u_model/(state|digits|term)}]
foreach branch $branches {
  if {[lindex $branch 0] eq "macro"} {
    dfe_macro_leaves mod_clk $branch
  } else {
    dfe_build_leaves mod_clk $branch
  }
}
lassign [$mux getLocation] x y
dfe_spine mod_clk $mux [expr {$y / double($dbu)}] {850.0 1650.0} $branches 400.0 4
dict set ::dfe_clock_branches mod_clk $branches
source [file join [file dirname [info script]] supplies.tcl]
detailed_placement
estimate_parasitics -placement

# branch balance
# Every branch's sinks are brought into a window just below the latest branch's latency, by
# delay cells between its stop and its input (a gate's CLK, a group buffer's A). A cell that
# pushes the branch past the latest sink is taken out again and a faster one tried.
set delay_cells {
  sky130_fd_sc_hd__clkdlybuf4s50_2 sky130_fd_sc_hd__clkdlybuf4s25_2
  sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkbuf_4
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
dict for {clock branches} $::dfe_clock_branches {
  dfe_report_branches $clock "as built"
  set latest -1e9
  foreach branch $branches {
    set latest [expr {max($latest, [dfe_branch_latest [lindex $branch 1]])}]
  }
  set added 0
  foreach branch $branches {
    lassign $branch kind name driver
    set input [expr {$kind eq "group" ? "A" : "CLK"}]
    lassign [$driver getLocation] x y
    set x [expr {$x / double($dbu)}]
    set y [expr {$y / double($dbu)}]
    set cells $delay_cells
    while {[llength $cells] > 0 && [dfe_branch_latest $name] < $latest - 0.08} {
      set cell [lindex $cells 0]
      set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins $name/$input] \
        -location [list [expr {$x - 6}] $y] -buffer_name ${clock}_balance -net_name ${clock}_balance_clk]
      if {[dfe_branch_latest $name] > $latest + 0.02} {
        dfe_bypass [sta::sta_to_db_inst $buffer]
        set cells [lrange $cells 1 end]
      } else {
        incr added
      }
    }
  }
  puts [format "%s balance: %d cells, latest sink %.3f ns" $clock $added $latest]
  detailed_placement
  estimate_parasitics -placement
  dfe_report_branches $clock "balanced"
}

source [file join [file dirname [info script]] cts_finish.tcl]

# the balance cells join the supply nets
# Done last, since a global_connect ahead of the resizer's next buffer insertion leaves its
# parasitics inconsistent (EST-0104, runs 42 and 43).
source [file join [file dirname [info script]] supplies.tcl]
