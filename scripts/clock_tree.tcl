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

set clocks {mod_clk bb_clk hclk}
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

# port and buffer stages above a net, through gates and muxes by their clock input
proc tree_above {net} {
  global tree_cache
  set key [get_full_name $net]
  if {[info exists tree_cache($key)]} {
    return $tree_cache($key)
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {$driver eq ""} {
    set port [get_ports -quiet -of_objects $net]
    set result [list [expr {$port eq "" ? "" : [get_full_name $port]}] 0 {}]
  } else {
    set cell [get_cells -of_objects $driver]
    set lib_cell [get_lib_cells -of_objects $cell]
    set buffer [expr {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]}]
    set result [list "" 0 [list $driver]]
    foreach input [get_pins -of_objects $cell -filter "direction == input"] {
      if {!$buffer && [llength [get_property $input clocks]] == 0} continue
      set input_net [get_nets -quiet -of_objects $input]
      if {$input_net eq ""} continue
      lassign [tree_above $input_net] port stages drivers
      set result [list $port [expr {$stages + $buffer}] [concat $drivers [list $driver]]]
      break
    }
  }
  set tree_cache($key) $result
  return $result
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
  lassign [tree_above $net] port stages drivers
  foreach driver $drivers {
    set clock_driver([get_full_name $driver]) 1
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
    foreach edge $measured {
      set worst ""
      foreach arrival $arrivals {
        lassign $arrival arrival_clock pin_edge source_edge late
        if {$arrival_clock ne $clock || $pin_edge ne $edge} continue
        set offset [lindex $edge_time($clock) [expr {$source_edge eq "rise" ? 0 : 1}]]
        set insertion [expr {$late - $offset}]
        if {$worst eq "" || $insertion > $worst} {
          set worst $insertion
        }
      }
      if {$worst eq ""} {
        stop "no $edge arrival of $clock at [get_full_name $pin]"
      }
      lappend sinks($clock,$kind,$edge) [list $worst [get_full_name $pin]]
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
