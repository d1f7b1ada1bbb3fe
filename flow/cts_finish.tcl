# shift mode balance
# In shift mode every port is timed against one mean scan_clk arrival, and the registers at
# the ports of all three domains must lie within 3% of the period of it. Fed alike, scan_clk
# reaches the hclk and bb_clk registers about 4 ns before the mod_clk ones (run 07: shift
# port-register skew 3.44 ns, scan_out output hold -2.15 ns). The crossings between domains
# need none of this, since the shift constraints time no hold from registers at the
# functional inputs. The scan input of each mux gets clkbuf_16 stages until the mean
# register arrival of its domain, counted from the scan_clk pin, lies within 0.15 ns of the
# latest domain's. Functional mode selects the other input and is not changed.
proc dfe_domain_registers {pin} {
  set registers {}
  set nets [list [get_nets -of_objects [get_pins $pin]]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      set master [get_property $cell ref_name]
      if {[regexp {__clk(buf|inv|dlybuf4s\d+)_|__buf_|__inv_|__s?dlclkp_} $master]} {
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
