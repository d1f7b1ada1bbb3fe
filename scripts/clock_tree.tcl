proc stop {message} {
  puts "CLOCK TREE FAIL: $message"
  exit 1
}

# inputs
if {![info exists ::env(ODB)] || $::env(ODB) eq ""} {
  stop "ODB is not set"
}
set odb $::env(ODB)
set sdc constraints/dfe_func.sdc
if {[info exists ::env(SDC)] && $::env(SDC) ne ""} {
  set sdc $::env(SDC)
}
set spef ""
if {[info exists ::env(SPEF)]} {
  set spef $::env(SPEF)
}
set views build/flow/views
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set slow_libs [list $kit/sky130_fd_sc_hd__ss_100C_1v60.lib $views/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C_slow.lib]
set fast_libs [list $kit/sky130_fd_sc_hd__ff_n40C_1v95.lib $views/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C_fast.lib]
foreach path [concat $slow_libs $fast_libs [list $odb $sdc $views/layer_rc.tcl]] {
  if {![file readable $path]} {
    stop "cannot read $path"
  }
}
if {$spef ne "" && ![file readable $spef]} {
  stop "cannot read SPEF '$spef'"
}

# design at both corners, measured at the slow one
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db $odb

# the sdc propagates its clocks once the tree is built
set ::clock_tree_built 1
read_sdc $sdc
source $views/layer_rc.tcl
if {$spef ne ""} {
  read_spef -corner slow $spef
  puts "parasitics: $spef at the slow corner"
} else {
  estimate_parasitics -placement
  puts "parasitics: placement estimate, no SPEF given"
}

# the functional clocks by default; with the shift-mode SDC, CLOCKS=scan_clk
set clocks {mod_clk bb_clk hclk}
if {[info exists ::env(CLOCKS)] && $::env(CLOCKS) ne ""} {
  set clocks $::env(CLOCKS)
}
foreach name $clocks {
  set clock [get_clocks -quiet $name]
  if {$clock eq ""} {
    stop "$sdc defines no clock $name"
  }
  if {![get_property $clock is_propagated]} {
    stop "$name is an ideal clock"
  }
  set source($name) [get_full_name [get_property $clock sources]]
  set edge_time($name) [lmap time [[sta::find_clock $name] waveform] {expr {$time * 1e9}}]
}

set macros {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend macros [$master getName]
    }
  }
}

# the edges that launch data from a sink, once for each cell and pin
proc launch_edges {pin} {
  global launch_cache
  set key "[get_property [get_cells -of_objects $pin] ref_name]/[get_property $pin lib_pin_name]"
  if {![info exists launch_cache($key)]} {
    set found {}
    foreach edge [get_timing_edges -from $pin] {
      foreach arc [$edge timing_arcs] {
        if {[$arc role] in {"Reg Clk to Q" "Latch En to Q"} && [$arc from_edge_name] ni $found} {
          lappend found [$arc from_edge_name]
        }
      }
    }
    set launch_cache($key) $found
  }
  return $launch_cache($key)
}

# late slow arrivals at a pin, as {clock pin_edge source_edge arrival}
proc late_arrivals {pin} {
  sta::redirect_string_begin
  set failed [catch {report_arrival -scene slow -digits 4 $pin} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    stop "report_arrival [get_full_name $pin]: $message"
  }
  set found {}
  foreach line [split $text "\n"] {
    if {[string trim $line] eq ""} continue
    if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> clock mark rise_early rise_late fall_early fall_late]} {
      stop "unparsed report_arrival line at [get_full_name $pin]: $line"
    }
    set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
    foreach {pin_edge late} [list rise $rise_late fall $fall_late] {
      if {$late ne "---"} {
        lappend found [list $clock $pin_edge $source_edge $late]
      }
    }
  }
  return $found
}

# stages above a net as {port buffer_count {{input output} ...}} from the port down, through gates and muxes by their clock input
proc clock_path {net} {
  global path_cache
  set key [get_full_name $net]
  if {[info exists path_cache($key)]} {
    return $path_cache($key)
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {$driver eq ""} {
    set port [get_ports -quiet -of_objects $net]
    set result [list [expr {$port eq "" ? "" : [get_full_name $port]}] 0 {}]
  } else {
    set cell [get_cells -of_objects $driver]
    set lib_cell [get_lib_cells -of_objects $cell]
    set buffer [expr {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]}]
    set result [list "" 0 [list [list "" $driver]]]
    foreach input [get_pins -of_objects $cell -filter "direction == input"] {
      if {!$buffer && [llength [get_property $input clocks]] == 0} continue
      set input_net [get_nets -quiet -of_objects $input]
      if {$input_net eq ""} continue
      lassign [clock_path $input_net] port stages pairs
      set result [list $port [expr {$stages + $buffer}] [concat $pairs [list [list $input $driver]]]]
      break
    }
  }
  set path_cache($key) $result
  return $result
}

# stage role by master and instance name, as {kind inverting}
proc stage_kind {cell} {
  global kind_cache
  set name [get_full_name $cell]
  if {![info exists kind_cache($name)]} {
    set ref [get_property $cell ref_name]
    set lib_cell [get_lib_cells -of_objects $cell]
    set inverting [expr {[get_property $lib_cell is_inverter] || [regexp {__mux2i_} $ref]}]
    if {[regexp {__s?dlclkp_} $ref]} {
      set kind gate
    } elseif {![get_property $lib_cell is_buffer] && ![get_property $lib_cell is_inverter]} {
      set kind mux
    } elseif {[string match *_root_buffer* $name]} {
      set kind root
    } elseif {[regexp {^mod_clk_(spine|region)_} $name]} {
      set kind spine
    } elseif {[string match mod_clk_balance_* $name]} {
      set kind balance
    } elseif {[string match mod_clk_group_* $name]} {
      set kind group
    } else {
      set kind buffer
    }
    set kind_cache($name) [list $kind $inverting]
  }
  return $kind_cache($name)
}

# branch of a path as {name first_branch_stage}: the gate, else the ungated group buffer, else the
# stages below the last trunk cell
proc branch_of {pairs} {
  set kinds [lmap pair $pairs {lindex [stage_kind [get_cells -of_objects [lindex $pair 1]]] 0}]
  foreach head {gate group} {
    set index [lsearch -exact $kinds $head]
    if {$index >= 0} {
      return [list [get_full_name [get_cells -of_objects [lindex $pairs $index 1]]] $index]
    }
  }
  set last -1
  foreach index [lsearch -all -regexp $kinds {^(mux|root|spine|balance)$}] {
    set last $index
  }
  return [list ungated [expr {$last + 1}]]
}

# late arrival of one edge at a pin or port, from the clock edge at the port
proc pin_arrival {pin clock pin_edge source_edge} {
  global edge_time
  foreach arrival [late_arrivals $pin] {
    lassign $arrival arrival_clock arrival_edge arrival_source late
    if {$arrival_clock eq $clock && $arrival_edge eq $pin_edge && $arrival_source eq $source_edge} {
      return [expr {$late - [lindex $edge_time($clock) [expr {$source_edge eq "rise" ? 0 : 1}]]}]
    }
  }
  stop "no $pin_edge arrival of $clock from its $source_edge edge at [get_full_name $pin]"
}

# worst slew over the pins of a net at the slow corner
proc net_slew {net} {
  global slew_cache
  set key [get_full_name $net]
  if {[info exists slew_cache($key)]} {
    return $slew_cache($key)
  }
  set worst 0.0
  foreach pin [get_pins -of_objects $net] {
    sta::redirect_string_begin
    set failed [catch {report_slews -scene slow -digits 4 $pin} message]
    set text [string trim [sta::redirect_string_end]]
    if {$failed} {
      stop "report_slews [get_full_name $pin]: $message"
    }
    if {![regexp {\^ (\S+):(\S+) v (\S+):(\S+)$} $text -> rise_early rise_late fall_early fall_late]} {
      stop "unparsed report_slews line at [get_full_name $pin]: $text"
    }
    foreach slew [list $rise_late $fall_late] {
      if {$slew ne "---" && $slew > $worst} {
        set worst $slew
      }
    }
  }
  set slew_cache($key) $worst
  return $worst
}

# stages of one sink's path, as cell delay+wire delay to the next stage's input
proc stage_list {sink} {
  lassign $sink figure name clock pin_edge source_edge pin
  lassign [clock_path [get_nets -of_objects $pin]] port stages pairs
  lassign [branch_of $pairs] branch first

  # edges from the sink up, since inverters flip them
  set edge $pin_edge
  set edges {}
  foreach pair [lreverse $pairs] {
    set output_edge $edge
    if {[lindex [stage_kind [get_cells -of_objects [lindex $pair 1]]] 1]} {
      set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
    }
    set edges [linsert $edges 0 [list $edge $output_edge]]
  }

  set start [pin_arrival [get_ports $port] $clock $edge $source_edge]
  set previous $start
  set labels [list port]
  set cells [list ""]
  set wires {}
  set level 0
  set index -1
  foreach pair $pairs edge_pair $edges {
    incr index
    lassign $pair input output
    lassign $edge_pair input_edge output_edge
    set input_arrival [pin_arrival $input $clock $input_edge $source_edge]
    set output_arrival [pin_arrival $output $clock $output_edge $source_edge]
    lappend wires [expr {$input_arrival - $previous}]
    lappend cells [expr {$output_arrival - $input_arrival}]
    set previous $output_arrival
    set kind [lindex [stage_kind [get_cells -of_objects $output]] 0]
    if {$kind eq "spine"} {
      set kind [string range [get_full_name [get_cells -of_objects $output]] 8 end]
    } elseif {$kind eq "buffer" && $index >= $first} {
      set kind tree[incr level]
    }
    lappend labels $kind
  }
  lappend wires [expr {[pin_arrival $pin $clock $pin_edge $source_edge] - $previous}]

  set words {}
  foreach label $labels cell $cells wire $wires {
    if {$cell eq ""} {
      lappend words [format "%s +%.3f" $label $wire]
    } else {
      lappend words [format "%s %.3f+%.3f" $label $cell $wire]
    }
  }
  set total [tcl::mathop::+ $start {*}[lrange $cells 1 end] {*}$wires]
  if {abs($total - $figure) > 0.001} {
    stop [format "stages of %s add up to %.4f ns, not its arrival %.4f ns" $name $total $figure]
  }
  lappend words [format "= %.3f" $figure]
  set lines {}
  set line "   "
  foreach word $words {
    if {[string length $line] + [string length $word] > 110} {
      lappend lines $line
      set line "   "
    }
    append line "  $word"
  }
  lappend lines $line
  return [join $lines "\n"]
}

# sinks
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set ref [get_property $cell ref_name]
  if {[regexp {__s?dlclkp_} $ref]} continue
  set kind [expr {$ref in $macros ? "sram" : "register"}]
  set edges [launch_edges $pin]
  if {$edges eq ""} {
    stop "no launching arc from [get_full_name $pin] ($ref)"
  }
  set arrivals [late_arrivals $pin]
  if {$arrivals eq ""} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    stop "[get_full_name $pin] has no net"
  }
  lassign [clock_path $net] port stages pairs
  foreach pair $pairs {
    set clock_driver([get_full_name [lindex $pair 1]]) 1
  }
  foreach clock [lsort -unique [lmap arrival $arrivals {lindex $arrival 0}]] {
    if {$clock ni $clocks} continue
    if {$port ne $source($clock)} {
      stop "[get_full_name $pin] traces to '$port', not to the $clock port $source($clock)"
    }
    lappend stage_count($clock) $stages
    lappend stage_count($clock,$kind) $stages
    if {$kind eq "sram"} {
      set measured [list rise fall]
    } else {
      set measured $edges
    }
    set sink ""
    foreach edge $measured {
      set worst ""
      foreach arrival $arrivals {
        lassign $arrival arrival_clock pin_edge source_edge late
        if {$arrival_clock ne $clock || $pin_edge ne $edge} continue
        set offset [lindex $edge_time($clock) [expr {$source_edge eq "rise" ? 0 : 1}]]
        set insertion [expr {$late - $offset}]
        if {$worst eq "" || $insertion > $worst} {
          set worst $insertion
          set worst_source $source_edge
        }
      }
      if {$worst eq ""} {
        stop "no $edge arrival of $clock at [get_full_name $pin]"
      }
      lappend sinks($clock,$kind,$edge) [list $worst [get_full_name $pin]]
      if {$sink eq "" || $worst > [lindex $sink 0]} {
        set sink [list $worst [get_full_name $pin] $clock $edge $worst_source $pin]
      }
    }

    # branch and its nets
    lassign [branch_of $pairs] branch first
    lappend branch_sinks($clock,$branch,$kind) $sink
    set branches($clock,$branch) 1
    foreach pair [lrange $pairs $first end] {
      set net [get_nets -of_objects [lindex $pair 1]]
      dict set branch_nets($clock,$branch) [get_full_name $net] $net
      set clock_nets($clock,[get_full_name $net]) $net
    }
    foreach pair [lrange $pairs 0 [expr {$first - 1}]] {
      set net [get_nets -of_objects [lindex $pair 1]]
      set trunk_nets($clock,[get_full_name $net]) $net
      set clock_nets($clock,[get_full_name $net]) $net
    }
  }
}

# every clock net above a sink must carry extracted parasitics
if {$spef ne ""} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set missing {}
  foreach line [split $text "\n"] {
    if {[string trim $line] eq "" || [regexp {^Found \d+ (partially )?unannotated drivers\.$} $line]} continue
    if {![regexp {^\s+(\S+)$} $line -> name]} {
      stop "unparsed report_parasitic_annotation line: $line"
    }
    if {[info exists clock_driver($name)]} {
      lappend missing $name
    }
  }
  if {$missing ne ""} {
    stop "[llength $missing] clock tree drivers without parasitics in $spef, first [lindex $missing 0]"
  }
}

# table
set insertion_limit 3.5
set skew_limit 0.6
set failures 0
puts ""
puts [format "%-8s %-9s %-5s %6s %7s %7s %7s %7s %7s" clock sinks edge count stages min mean max spread]
foreach clock $clocks {
  if {![info exists stage_count($clock,register)]} {
    stop "no register sinks found on $clock"
  }
  foreach kind {register sram} {
    if {[info exists stage_count($clock,$kind)]} {
      set stages [lsort -integer $stage_count($clock,$kind)]
      set stage_range "[lindex $stages 0]-[lindex $stages end]"
    }
    foreach edge {rise fall} {
      if {![info exists sinks($clock,$kind,$edge)]} continue
      set sorted [lsort -real -index 0 $sinks($clock,$kind,$edge)]
      set sorted_list($clock,$kind,$edge) $sorted
      set early [lindex $sorted 0 0]
      set late [lindex $sorted end 0]
      set sum 0.0
      foreach sink $sorted {
        set sum [expr {$sum + [lindex $sink 0]}]
      }
      set mean [expr {$sum / [llength $sorted]}]
      set figures($clock,$kind,$edge) [list $early $late]
      puts [format "%-8s %-9s %-5s %6d %7s %7.3f %7.3f %7.3f %7.3f" $clock $kind $edge [llength $sorted] $stage_range $early $mean $late [expr {$late - $early}]]
    }
  }
}
puts ""
puts "arrivals in ns from the clock port, late at ss_100C_1v60 with the SDC derates; stages are buffers and inverters from the port"
puts "registers are timed at the edge that launches their data; SRAM clock pins at both edges, because the macro samples on the rising edge and its read data follows the falling one"
puts "clock gates, not counted as sinks: [llength [get_cells -quiet -filter {ref_name =~ *dlclkp_*} *]]"
if {$unclocked ne ""} {
  puts "register clock pins reached by no clock: [llength $unclocked], first [lindex $unclocked 0]"
}

# no tree means no buffer between port and sink
puts ""
foreach clock $clocks {
  set bare 0
  foreach stages $stage_count($clock) {
    if {$stages == 0} {
      incr bare
    }
  }
  if {$bare == [llength $stage_count($clock)]} {
    puts "$clock: no tree, not one buffer between the port and its [llength $stage_count($clock)] sinks FAIL"
    incr failures
  } elseif {$bare > 0} {
    puts "$clock: $bare of [llength $stage_count($clock)] sinks not reached through the tree FAIL"
    incr failures
  }
}

# limits
if {"mod_clk" in $clocks} {
  set latest 0.0
  foreach kind {register sram} {
    foreach edge {rise fall} {
      if {[info exists figures(mod_clk,$kind,$edge)]} {
        set latest [expr {max($latest, [lindex $figures(mod_clk,$kind,$edge) 1])}]
      }
    }
  }
  set result [expr {$latest <= $insertion_limit ? "PASS" : "FAIL"}]
  if {$result eq "FAIL"} {
    incr failures
  }
  puts [format "mod_clk insertion %.3f ns, limit %.1f ns %s" $latest $insertion_limit $result]
}
foreach clock $clocks {
  foreach edge {rise fall} {
    if {![info exists figures($clock,register,$edge)]} continue
    lassign $figures($clock,register,$edge) early late
    set skew [expr {$late - $early}]
    set result [expr {$skew <= $skew_limit ? "PASS" : "FAIL"}]
    if {$result eq "FAIL"} {
      incr failures
    }
    puts [format "%s skew %.3f ns at the registers (%s edge), limit %.1f ns %s" $clock $skew $edge $skew_limit $result]
  }
}

# tree net slew at ss
set slew_limit 0.5
set tree_clock [lindex $clocks 0]
set over {}
set worst_slew 0.0
foreach key [array names clock_nets $tree_clock,*] {
  set slew [net_slew $clock_nets($key)]
  if {$slew > $slew_limit} {
    lappend over [list $slew [get_full_name $clock_nets($key)]]
  }
  set worst_slew [expr {max($worst_slew, $slew)}]
}
set result [expr {$over eq "" ? "PASS" : "FAIL"}]
if {$result eq "FAIL"} {
  incr failures
}
puts [format "%s tree nets over %.1f ns slew: %d of %d, worst %.3f ns %s" $tree_clock $slew_limit [llength $over] [llength [array names clock_nets $tree_clock,*]] $worst_slew $result]
foreach net [lrange [lsort -real -decreasing -index 0 $over] 0 2] {
  puts [format "  %7.3f  %s" {*}$net]
}

# branches
foreach clock [lsearch -all -inline -regexp $clocks {^(mod_clk|hclk|scan_clk)$}] {
  puts ""
  puts [format "%-38s %5s %7s %7s %6s  %4s %7s %7s  %4s %6s %4s" "$clock branch" regs early late spread sram early late nets slew over]
  set names [lmap key [array names branches $clock,*] {lindex [split $key ,] 1}]
  set names [lsort [lsearch -all -inline -not -exact $names ungated]]
  if {[info exists branches($clock,ungated)]} {
    lappend names ungated
  }
  set branch_order($clock) $names
  foreach branch $names {
    set row [list $branch]
    foreach kind {register sram} {
      if {![info exists branch_sinks($clock,$branch,$kind)]} {
        lappend row 0 - - -
        continue
      }
      set sorted [lsort -real -index 0 $branch_sinks($clock,$branch,$kind)]
      set branch_sorted($clock,$branch,$kind) $sorted
      set early [lindex $sorted 0 0]
      set late [lindex $sorted end 0]
      lappend row [llength $sorted] [format %.3f $early] [format %.3f $late] [format %.3f [expr {$late - $early}]]
    }
    set slews {}
    if {[info exists branch_nets($clock,$branch)]} {
      set slews [lmap net [dict values $branch_nets($clock,$branch)] {net_slew $net}]
    }
    set high [llength [lmap slew $slews {if {$slew > $slew_limit} {set slew} else continue}]]
    set worst [expr {$slews eq "" ? "-" : [format %.3f [tcl::mathfunc::max {*}$slews]]}]
    lassign $row name registers register_early register_late spread srams sram_early sram_late
    puts [format "%-38s %5s %7s %7s %6s  %4s %7s %7s  %4d %6s %4d" $name $registers $register_early $register_late $spread $srams $sram_early $sram_late [llength $slews] $worst $high]
  }
  set slews [lmap key [array names trunk_nets $clock,*] {net_slew $trunk_nets($key)}]
  if {$slews ne ""} {
    set high [llength [lmap slew $slews {if {$slew > $slew_limit} {set slew} else continue}]]
    puts [format "%-38s %5s %7s %7s %6s  %4s %7s %7s  %4d %6.3f %4d" "trunk, above the branches" "" "" "" "" "" "" "" [llength $slews] [tcl::mathfunc::max {*}$slews] $high]
  }
}
puts ""
puts "a branch is the clock gate, or the ungated group buffer, that a sink hangs below; arrivals as in the first table, SRAM pins at their later edge"
puts "nets, slew and over: clock nets from the branch head down, their worst pin slew at ss_100C_1v60 and the count over $slew_limit ns"

# latency by stage
puts ""
puts "$tree_clock latency by stage, earliest and latest sink of each branch"
puts "each stage: cell delay+wire delay to the next input (load pin arrival minus driver pin arrival); tree levels count from the branch head"
foreach branch $branch_order($tree_clock) {
  foreach kind {register sram} {
    if {![info exists branch_sorted($tree_clock,$branch,$kind)]} continue
    set sorted $branch_sorted($tree_clock,$branch,$kind)
    set shown [list [list earliest [lindex $sorted 0]]]
    if {[llength $sorted] > 1} {
      lappend shown [list latest [lindex $sorted end]]
    }
    puts ""
    puts "$branch, [llength $sorted] [expr {$kind eq "sram" ? "SRAM clock pins" : "registers"}]"
    foreach item $shown {
      lassign $item which sink
      set edge [expr {[lindex $sink 3] eq "fall" ? " (falling edge)" : ""}]
      puts [format "  %-8s %7.3f  %s%s" $which [lindex $sink 0] [lindex $sink 1] $edge]
      puts [stage_list $sink]
    }
  }
}

# worst sinks
foreach clock $clocks {
  foreach kind {register sram} {
    foreach edge {rise fall} {
      if {![info exists sorted_list($clock,$kind,$edge)]} continue
      set sorted $sorted_list($clock,$kind,$edge)
      puts ""
      puts "$clock $kind $edge, latest:"
      foreach sink [lrange [lreverse $sorted] 0 2] {
        puts [format "  %7.3f  %s" {*}$sink]
      }
      if {$kind eq "register"} {
        puts "$clock $kind $edge, earliest:"
        foreach sink [lrange $sorted 0 2] {
          puts [format "  %7.3f  %s" {*}$sink]
        }
      }
    }
  }
}

puts ""
if {$failures} {
  puts "CLOCK TREE FAIL: $failures checks failed"
  exit 1
}
puts "CLOCK TREE PASS"
