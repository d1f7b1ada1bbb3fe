# Leaf moves for the post-route ECO (sourced by flow/eco.tcl, after the parasitics are read)
#
# A register's clock pin can move to another leaf net of the same clock gate: the register
# keeps its clock and its gating, and only its clock arrival changes. Two uses:
#  - eco_skew_moves: useful skew for the worst setup paths. On run 22's layout the loop
#    model's register u_lms/u_model/state[22] hung on clknet_leaf_77_clk_cal_regs, whose
#    level-5 driver carries 0.37 pF; it launched 0.28 ns after the other state registers and
#    started the worst path (-0.068 ns). Its own input had 0.35 ns to spare.
#  - a lone far register of a slow leaf net joins a nearer leaf of the same gate whose clock
#    arrives within 0.15 ns of its own, instead of taking a repeater, which would make it
#    the tree's latest sink (run 22: u_regs/fir_cfg[0], 0.33 ns after every other hclk
#    register). SRAM clock pins keep their nets, and the arrival bound keeps a register on a
#    trim net (which delays an early group) from a leaf that would undo the trim.
# A moved pin is not in its new net's extracted network, so its wire from the leaf buffer
# reads no delay until the sign-off extraction: candidates lie within eco_leaf_reach of the
# pin, where that wire is short (on run 22's layout state[22]'s clock pin read 6 ps earlier
# without its wire).

set ::eco_leaf_reach 50000

proc eco_is_buffer {inst} {
  expr {[string match *__clkbuf_* [[$inst getMaster] getName]] || [string match *__buf_* [[$inst getMaster] getName]]}
}

# the first cell above a clock net that is not a buffer (a clock gate or a mux), or the port
proc eco_leaf_gate {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return "port [$bterm getName]"
    }
    set driver [eco_net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![eco_is_buffer $inst]} {
      return "cell [$inst getName]"
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# leaf nets: nets from a buffer whose loads are all register clock pins
proc eco_leaf_nets {} {
  set leaves [dict create]
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "" || $iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[dict exists $leaves [$net getName]]} continue
    set driver [eco_net_driver $net]
    if {$driver eq "" || ![eco_is_buffer [$driver getInst]] || [llength [$net getBTerms]] > 0} continue
    dict set leaves [$net getName] [list $net [eco_leaf_gate $net] [eco_centre [list $driver]]]
  }
  return $leaves
}

proc eco_leaf_arrival {net} {
  get_property [sta::find_pin [[eco_net_driver $net] getName /]] arrival_max_rise
}

# the leaf nets of the same gate whose driver lies within reach of a register's clock pin,
# nearest first, and with max_shift given, only those whose driver's clock arrival lies
# within max_shift (in ns) of the register's own clock arrival
proc eco_leaf_candidates {leaves clock_iterm reach {max_shift ""}} {
  set net [$clock_iterm getNet]
  if {$net eq "NULL" || ![dict exists $leaves [$net getName]]} {
    return {}
  }
  set gate [lindex [dict get $leaves [$net getName]] 1]
  if {$gate eq ""} {
    return {}
  }
  set point [eco_centre [list $clock_iterm]]
  if {$max_shift ne ""} {
    set own [get_property [sta::find_pin [$clock_iterm getName /]] arrival_max_rise]
  }
  set found {}
  dict for {name entry} $leaves {
    lassign $entry other other_gate centre
    if {$name eq [$net getName] || $other_gate ne $gate} continue
    if {$max_shift ne "" && abs([eco_leaf_arrival $other] - $own) > $max_shift} continue
    set distance [eco_distance $point $centre]
    if {$distance <= $reach} {
      lappend found [list $distance $other]
    }
  }
  lmap entry [lsort -real -index 0 $found] {lindex $entry 1}
}

proc eco_move_pin {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

proc eco_skew_score {} {
  set slow [sta::find_scene ss_100C_1v60]
  set hold 1e9
  foreach corner $::corners {
    set hold [expr {min($hold, [sta::worst_slack_scene [sta::find_scene $corner] min])}]
  }
  list [sta::worst_slack_scene $slow max] [sta::total_negative_slack_scene_cmd $slow max] $hold
}

# useful skew, greedily: for the registers at both ends of the worst setup paths, try each
# leaf of the same gate within reach, and keep the move that raises the worst slack most (or,
# at equal worst slack, lowers the total negative slack), as long as hold stays at or above
# the smaller of its value before and the hold margin
proc eco_skew_moves {max_moves hold_margin} {
  set leaves [eco_leaf_nets]
  puts "eco skew: [dict size $leaves] leaf nets"
  set moves {}
  set tried [dict create]
  set score [eco_skew_score]
  while {[llength $moves] < $max_moves && [lindex $score 0] < 0} {
    set registers {}
    foreach path [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -slack_max 0] {
      foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
        if {[catch {sta::sta_to_db_inst [get_cells -of_objects $pin]} inst]} continue
        if {$inst eq "" || $inst eq "NULL"} continue
        set clock_iterm [$inst findITerm CLK]
        if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL" || ![string match *df* [[$inst getMaster] getName]]} continue
        if {[dict exists $tried [$inst getName]] || [lsearch -exact $registers $clock_iterm] >= 0} continue
        lappend registers $clock_iterm
      }
    }
    if {[llength $registers] == 0} break
    set best ""
    foreach clock_iterm $registers {
      set home [$clock_iterm getNet]
      # A pin taken off its net leaves that net's extracted network for good, so it reads no
      # wire delay on its own net either once it is back. The pin is first taken off and put
      # back, so that its own net and every candidate are judged alike.
      eco_move_pin $clock_iterm $home
      set score [eco_skew_score]
      set best_score $score
      foreach candidate [eco_leaf_candidates $leaves $clock_iterm $::eco_leaf_reach] {
        eco_move_pin $clock_iterm $candidate
        set trial [eco_skew_score]
        eco_move_pin $clock_iterm $home
        lassign $trial wns tns hold
        if {$hold < min([lindex $score 2], $hold_margin)} continue
        if {$wns > [lindex $best_score 0] + 1e-12 || ($wns > [lindex $best_score 0] - 1e-12 && $tns > [lindex $best_score 1] + 5e-12)} {
          set best [list $clock_iterm $home $candidate]
          set best_score $trial
        }
      }
      dict set tried [[$clock_iterm getInst] getName] 1
      if {$best ne ""} break
    }
    if {$best eq ""} break
    lassign $best clock_iterm home candidate
    eco_move_pin $clock_iterm $candidate
    lappend moves $best
    set tried [dict create]
    puts [format "  %s: %s to %s, setup %.4f ns (total %.3f), hold %.4f ns" [[$clock_iterm getInst] getName] \
      [$home getName] [$candidate getName] [expr {[lindex $best_score 0] * 1e9}] [expr {[lindex $best_score 1] * 1e9}] [expr {[lindex $best_score 2] * 1e9}]]
    set score $best_score
  }
  puts "eco skew: [llength $moves] clock pins moved"
  return $moves
}
