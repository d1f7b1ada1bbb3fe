# mod_clk branch balance on sign-off's parasitics (sourced by flow/eco.tcl)
#
# The clock tree stage balances the branches with placement parasitics. Routed, the region
# drivers' long wires and the balance cells behind them come out up to 0.15 ns slower and the
# short branches faster, and on run 45's layout the branches' latest sinks spread from 2.98 to
# 3.66 ns. Here each branch is brought back into a window below the latest branch that has no
# balance cell: a late branch has its balance cells swapped for faster ones, and an early one
# has them swapped for slower ones, or gets a new delay cell at its input when none is left to
# slow. A swap keeps every net and its extracted wire. A new cell stands beside the branch
# input, and its short net takes a wire estimate.

set eco_balance_masters {
  sky130_fd_sc_hd__clkdlybuf4s50_2 sky130_fd_sc_hd__clkdlybuf4s25_2
  sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkbuf_4
}
if {![info exists eco_balance_window]} {
  set eco_balance_window 0.15
}

proc eco_branch_input {inst} {
  foreach name {CLK A} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

proc eco_branch_heads {} {
  set heads {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(mod_clk_gate_|mod_clk_group_[0-9]+$|u_cg_(front|fir|cal|cmd)/u_gate$)} [$inst getName]]} {
      lappend heads $inst
    }
  }
  return $heads
}

# balance cells between the region driver and the branch input
proc eco_branch_chain {head} {
  set chain {}
  set iterm [eco_branch_input $head]
  while {1} {
    set driver [eco_net_driver [$iterm getNet]]
    if {$driver eq "" || ![string match mod_clk_balance* [[$driver getInst] getName]]} {
      return $chain
    }
    lappend chain [$driver getInst]
    set iterm [[$driver getInst] findITerm A]
  }
}

proc eco_branch_latest {head} {
  set latest -1e9
  foreach iterm [eco_clock_sinks [[eco_net_driver_of $head] getNet]] {
    set latest [expr {max($latest, [eco_late_rise [sta::find_pin [$iterm getName /]]])}]
  }
  return $latest
}

# A branch moved earlier takes time from the paths that it captures, so a session can set a
# floor for the worst setup slack in the arrival scene.
proc eco_balance_setup {} {
  expr {[sta::worst_slack_scene [sta::find_scene $::eco_arrival_scene] max] * 1e9}
}

proc eco_balance_step {cell direction} {
  set masters $::eco_balance_masters
  set index [lsearch -exact $masters [[$cell getMaster] getName]]
  set next [expr {$index + ($direction eq "faster" ? 1 : -1)}]
  if {$index < 0 || $next < 0 || $next >= [llength $masters]} {
    return ""
  }
  return [lindex $masters $next]
}

set heads [eco_branch_heads]
set floor -1e9
set latest [dict create]
foreach head $heads {
  set value [eco_branch_latest $head]
  dict set latest [$head getName] $value
  if {[llength [eco_branch_chain $head]] == 0} {
    set floor [expr {max($floor, $value)}]
  }
}
set values [dict values $latest]
puts [format "eco balance: %d mod_clk branches, latest sinks %.3f .. %.3f ns, target %.3f ns (the latest branch without balance cells)" \
  [llength $heads] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $floor]
if {[info exists ::eco_balance_ceiling] && $floor > $::eco_balance_ceiling} {
  set floor $::eco_balance_ceiling
  puts [format "eco balance: target lowered to %.3f ns" $floor]
}

set swaps 0
set inserted 0
# A move that the setup floor refuses can pass once the branches that launch into the
# branch have moved, so the branches are visited again while any of them moves.
for {set pass 0} {$pass < 3} {incr pass} {
  set moves [expr {$swaps + $inserted}]
  foreach head $heads {
    set name [$head getName]
    for {set step 0} {$step < 8} {incr step} {
      set value [eco_branch_latest $head]
      set chain [eco_branch_chain $head]
      if {$value > $floor + 0.02} {
        set direction faster
      } elseif {$value < $floor - $eco_balance_window} {
        set direction slower
      } else {
        break
      }
      set cell ""
      foreach candidate $chain {
        set master [eco_balance_step $candidate $direction]
        if {$master ne ""} {
          set cell $candidate
          break
        }
      }
      if {$cell ne ""} {
        set old [[$cell getMaster] getName]
        replace_cell [$cell getName] $master
        set after [eco_branch_latest $head]
        if {($direction eq "slower" && $after > $floor + 0.02) || ($direction eq "faster" && $after < $floor - $eco_balance_window)
            || ([info exists ::eco_balance_setup_floor] && [eco_balance_setup] < $::eco_balance_setup_floor)} {
          replace_cell [$cell getName] $old
          break
        }
        puts [format "  %-28s %s for %s, latest sink %.3f to %.3f ns" $name $master $old $value $after]
        incr swaps
      } elseif {$direction eq "slower"} {
        set input [eco_branch_input $head]
        lassign [$head getLocation] x y
        set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__clkdlybuf4s15_2 \
          -load_pins [sta::find_pin [$input getName /]] \
          -location [list [expr {$x / 1000.0 - 6}] [expr {$y / 1000.0}]] \
          -buffer_name mod_clk_balance -net_name mod_clk_balance_clk]
        set new_net [[eco_net_driver_of [sta::sta_to_db_inst $buffer]] getNet]
        eco_estimate_net $new_net
        lappend ::eco_new_nets $new_net
        if {[eco_branch_latest $head] > $floor + 0.02} {
          set cell [sta::sta_to_db_inst $buffer]
          set net [[$cell findITerm A] getNet]
          $input disconnect
          $input connect $net
          odb::dbInst_destroy $cell
          odb::dbNet_destroy $new_net
          set ::eco_new_nets [lrange $::eco_new_nets 0 end-1]
          break
        }
        incr inserted
      } else {
        break
      }
    }
    dict set latest $name [eco_branch_latest $head]
  }
  if {$swaps + $inserted == $moves} break
}
set values [dict values $latest]
puts [format "eco balance: %d swaps, %d delay cells added, latest sinks %.3f .. %.3f ns" \
  $swaps $inserted [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
