# post-route clock ECO on sign-off's parasitics, after the ECO rounds
# The clock tree stage balances the trees on placement parasitics, and the routed trees miss
# their targets (run 51: mod_clk insertion 3.659 ns, seven mod_clk tree nets over 0.5 ns of
# slew, and scan_clk skew 0.978 ns in shift mode where the tree stage read 0.331 ns). The
# trees are corrected here on the routed layout, and hold is then repaired in both modes.
foreach name {DFE_ECO_INPUT DFE_ECO_SDC DFE_ECO_SPEF_DIR DFE_ECO_OUTPUT DFE_ECO_LOG} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "eco clock: $name is not set"
  }
}

source [file join [file dirname [info script]] eco_scenes.tcl]
set block [ord::get_db_block]
set before [eco_snapshot]
set eco_new_nets {}
set_wire_rc -layer met2
global_route -start_incremental
eco_mode_report "before the clock edits"

proc eco_free_name {prefix} {
  set block [ord::get_db_block]
  for {set count 0} {1} {incr count} {
    set name ${prefix}_$count
    if {[$block findInst $name] eq "NULL" && [$block findNet ${name}_clk] eq "NULL" && [$block findNet ${name}_in] eq "NULL"} {
      return $name
    }
  }
}

# macro branch roots
# A gate copy that drives the two leaf buffers of a macro pair carries up to 540 um of wire,
# since the pair's clock pins stand at the far sides of two SRAMs. On run 51's layout those
# nets slewed up to 0.687 ns at ss_100C_1v60 and their SRAM pins were the latest mod_clk
# sinks. A clkbuf_16 beside the gate takes the leaves, as a local root does in a register
# branch. The gate's output moves to a net of its own, since the old net's extracted wire
# would still load it. Antenna diodes on the gate's net stay with the gate (run 53 skipped
# two pairs whose nets had them).
set roots 0
foreach gate [$block getInsts] {
  if {![string match sky130_fd_sc_hd__sdlclkp_* [[$gate getMaster] getName]]} continue
  set output [eco_net_driver_of $gate]
  set net [$output getNet]
  if {$net eq "NULL"} continue
  set loads [lsearch -all -inline -not -exact [$net getITerms] $output]
  set leaves {}
  set others 0
  foreach load $loads {
    if {[regexp {^mod_clk_macro_leaf_[0-9]+$} [[$load getInst] getName]]} {
      lappend leaves $load
    } elseif {![string match *__diode_* [[[$load getInst] getMaster] getName]]} {
      incr others
    }
  }
  if {[llength $leaves] < 2 || $others > 0} continue

  set name [eco_free_name mod_clk_macro_root]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] $name]
  set own_net [odb::dbNet_create $block ${name}_in]
  set load_net [odb::dbNet_create $block ${name}_clk]
  $own_net setSigType CLOCK
  $load_net setSigType CLOCK
  foreach leaf $leaves {
    $leaf disconnect
    $leaf connect $load_net
  }
  $output disconnect
  $output connect $own_net
  odb::dbNet_destroy $net
  [$buffer findITerm A] connect $own_net
  [$buffer findITerm X] connect $load_net
  lassign [$gate getLocation] x y
  $buffer setLocation [expr {$x + 4000}] $y
  $buffer setPlacementStatus PLACED
  lappend eco_new_nets $own_net $load_net
  eco_estimate_net $own_net
  eco_estimate_net $load_net
  puts "  $name below [$gate getName], [llength $leaves] macro leaves"
  incr roots
}
puts "eco clock: $roots macro branch roots"

# registers below a clock mux, through buffers, inverters and gates
proc eco_domain_registers {mux} {
  set registers {}
  foreach iterm [eco_clock_sinks [[eco_net_driver_of [[ord::get_db_block] findInst $mux]] getNet] 1] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      lappend registers [sta::find_pin [$iterm getName /]]
    }
  }
  return $registers
}

# mod_clk branch balance under the insertion budget
# The budget is 3.5 ns from the port at ss_100C_1v60 with the derates, less 0.1 ns for the
# reroute. Branches only move earlier, and none below the earliest register, so the skew
# cannot grow, and no move takes the worst setup slack below the lower of its value before
# and 0.03 ns. SRAM clock pins count at both edges, as in scripts/clock_tree.tcl.
set eco_arrival_scene func_ss_100C_1v60
set port_arrival [eco_late_rise [get_ports mod_clk]]
set eco_fall_edges 1
set eco_balance_ceiling [expr {$port_arrival + 3.40}]
set earliest 1e9
foreach pin [eco_domain_registers u_mod_clk_mux/u_mux] {
  set earliest [expr {min($earliest, [eco_late_rise $pin])}]
}
set eco_balance_window [expr {$eco_balance_ceiling - $earliest}]
set eco_balance_setup_floor [expr {min([sta::worst_slack_scene [sta::find_scene $eco_arrival_scene] max] * 1e9, 0.03)}]
puts [format "eco clock: mod_clk port at %.3f ns, earliest register %.3f ns, latest sink allowed %.3f ns" \
  $port_arrival $earliest $eco_balance_ceiling]
source [file join [file dirname [info script]] eco_balance.tcl]
eco_mode_report "after the mod_clk branch balance"

# scan_clk ranges
# In shift mode scan_clk reaches each domain through a chain of clkbuf_16 stages at its clock
# mux, which the clock tree stage sets so that the domains' mean arrivals meet. Routed, the
# mod_clk registers (run 51: 7.334 to 7.867 ns) lay above the bb_clk ones (6.889 to 6.958
# ns). The bb_clk and hclk chains gain or lose whole stages so that all three ranges fit in
# the narrowest window.
proc eco_shift_range {pins} {
  set ::eco_arrival_scene shift_ss_100C_1v60
  set low 1e9
  set high -1e9
  foreach pin $pins {
    set arrival [eco_late_rise $pin]
    set low [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
  }
  set ::eco_arrival_scene func_ss_100C_1v60
  return [list $low $high]
}

proc eco_scan_chain {mux} {
  set chain {}
  set iterm [[[ord::get_db_block] findInst $mux] findITerm A1]
  while {1} {
    set driver [eco_net_driver [$iterm getNet]]
    if {$driver eq "" || ![string match */scan_clk_delay_buffer* [[$driver getInst] getName]]} {
      return $chain
    }
    lappend chain [$driver getInst]
    set iterm [[$driver getInst] findITerm A]
  }
}

set muxes {u_mod_clk_mux/u_mux u_bb_clk_mux/u_mux u_hclk_mux/u_mux}
set domains [dict create]
foreach mux $muxes {
  dict set domains $mux [eco_domain_registers $mux]
}
proc eco_scan_report {title} {
  set low 1e9
  set high -1e9
  foreach mux $::muxes {
    lassign [eco_shift_range [dict get $::domains $mux]] domain_low domain_high
    dict set ::ranges $mux [list $domain_low $domain_high]
    puts [format "eco scan, %s: %-20s %4d registers %.3f .. %.3f ns" $title $mux [llength [dict get $::domains $mux]] $domain_low $domain_high]
    set low [expr {min($low, $domain_low)}]
    set high [expr {max($high, $domain_high)}]
  }
  puts [format "eco scan, %s: skew %.3f ns" $title [expr {$high - $low}]]
}
set ranges [dict create]
eco_scan_report "before"

# stage delay from the chains as built
set stage_delays {}
foreach mux [lrange $muxes 1 end] {
  set chain [eco_scan_chain $mux]
  if {[llength $chain] < 2} {
    error "eco clock: $mux has [llength $chain] scan_clk delay stages"
  }
  set ::eco_arrival_scene shift_ss_100C_1v60
  set first [eco_late_rise [sta::find_pin [[[lindex $chain end] findITerm A] getName /]]]
  set last [eco_late_rise [sta::find_pin [[[lindex $chain 0] findITerm X] getName /]]]
  set ::eco_arrival_scene func_ss_100C_1v60
  lappend stage_delays [expr {($last - $first) / [llength $chain]}]
}
set stage [expr {([lindex $stage_delays 0] + [lindex $stage_delays 1]) / 2.0}]
puts [format "eco scan: %.3f ns a clkbuf_16 stage" $stage]

# the stage counts that give the narrowest window, the smaller change first
lassign [dict get $ranges u_mod_clk_mux/u_mux] mod_low mod_high
lassign [dict get $ranges u_bb_clk_mux/u_mux] bb_low bb_high
lassign [dict get $ranges u_hclk_mux/u_mux] hclk_low hclk_high
set best {}
set best_skew 1e9
set bb_most [llength [eco_scan_chain u_bb_clk_mux/u_mux]]
set hclk_most [llength [eco_scan_chain u_hclk_mux/u_mux]]
for {set bb_steps [expr {-$bb_most + 1}]} {$bb_steps <= 8} {incr bb_steps} {
  for {set hclk_steps [expr {-$hclk_most + 1}]} {$hclk_steps <= 8} {incr hclk_steps} {
    set low [expr {min($mod_low, $bb_low + $bb_steps * $stage, $hclk_low + $hclk_steps * $stage)}]
    set high [expr {max($mod_high, $bb_high + $bb_steps * $stage, $hclk_high + $hclk_steps * $stage)}]
    set skew [expr {$high - $low + 0.001 * (abs($bb_steps) + abs($hclk_steps))}]
    if {$skew < $best_skew} {
      set best_skew $skew
      set best [list $bb_steps $hclk_steps]
    }
  }
}
puts [format "eco scan: bb_clk %+d stages, hclk %+d stages, predicted skew %.3f ns" {*}$best $best_skew]

foreach mux [lrange $muxes 1 end] steps $best {
  set mux_inst [$block findInst $mux]
  lassign [$mux_inst getLocation] x y
  for {set count 0} {$count < $steps} {incr count} {
    set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -load_pins [sta::find_pin $mux/A1] \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name scan_clk_delay_buffer -net_name scan_clk_delay_net]
    set new_net [[eco_net_driver_of [sta::sta_to_db_inst $buffer]] getNet]
    lappend eco_new_nets $new_net
    eco_estimate_net $new_net
  }
  # a stage taken out joins its two nets into a new one, which takes a wire estimate
  for {set count 0} {$count > $steps} {incr count -1} {
    set cell [lindex [eco_scan_chain $mux] 0]
    set joined [odb::dbNet_create $block [eco_free_name scan_clk_join]_clk]
    $joined setSigType CLOCK
    foreach net [list [[$cell findITerm A] getNet] [[eco_net_driver_of $cell] getNet]] {
      foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $cell} {
          $iterm disconnect
          $iterm connect $joined
        }
      }
    }
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        $iterm disconnect
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $cell
    lappend eco_new_nets $joined
    eco_estimate_net $joined
  }
}
eco_scan_report "after"

# hold in both modes, after the clock moves
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
eco_mode_report "after hold repair, the hold buffers' nets unestimated"

source [file join [file dirname [info script]] eco_commit.tcl]
