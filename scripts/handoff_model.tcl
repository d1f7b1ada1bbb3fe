# usage: openroad -exit -no_init -threads 2 scripts/handoff_model.tcl, with HANDOFF_ODB, HANDOFF_SPEF,
# HANDOFF_SDC, HANDOFF_CORNER, HANDOFF_LIB and HANDOFF_MIN_LIB set
foreach name {HANDOFF_ODB HANDOFF_SPEF HANDOFF_SDC HANDOFF_CORNER HANDOFF_LIB HANDOFF_MIN_LIB} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "handoff_model: $name is not set"
    exit 1
  }
}
set corner $::env(HANDOFF_CORNER)
set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
set sram_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
foreach file [list $cell_lib $sram_lib $::env(HANDOFF_ODB) $::env(HANDOFF_SPEF) $::env(HANDOFF_SDC)] {
  if {![file isfile $file]} {
    puts stderr "handoff_model: missing $file"
    exit 1
  }
}

# one corner in this session
# The SRAMs have a typical view only, which every corner reads.
read_liberty $cell_lib
read_liberty $sram_lib
read_db $::env(HANDOFF_ODB)
source [file join [file dirname [info script]] handoff_names.tcl]

set ::dfe_corner $corner
read_sdc $::env(HANDOFF_SDC)

# sign-off writes its SPEF with | as the divider
set divider [lindex [exec grep -m1 {^\*DIVIDER} $::env(HANDOFF_SPEF)] 1]
sta::set_path_divider $divider
read_spef $::env(HANDOFF_SPEF)
sta::set_path_divider /

# every net with a load must carry the extracted parasitics
# The report also lists drivers without a load (tie cells, unread SRAM outputs, clock-tree loads).
set report [sta::redirect_string_begin; report_parasitic_annotation -report_unannotated; sta::redirect_string_end]
if {[regexp -all {Found \d+} $report] != 2} {
  puts stderr "handoff_model: cannot read the annotation report"
  exit 1
}
set bare {}
foreach line [lrange [split $report \n] 1 end] {
  dict set bare [string map {\\ {}} [string trim $line]] 1
}
set loaded 0
set missing 0
foreach net [[ord::get_db_block] getNets] {
  set pins [concat [$net getITerms] [$net getBTerms]]
  if {[llength $pins] < 2 || [$net getSigType] in {POWER GROUND}} continue
  incr loaded
  foreach pin $pins {
    if {[dict exists $bare [string map {\\ {}} [$pin getName]]]} {
      incr missing
      if {$missing <= 10} {
        puts "no parasitics on [$net getName]"
      }
      break
    }
  }
}
if {$missing > 0} {
  puts stderr "handoff_model: $missing of $loaded loaded nets have no parasitics from $::env(HANDOFF_SPEF)"
  exit 1
}
puts "handoff_model: $loaded loaded nets, all with parasitics"

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

write_timing_model -library_name dfe_$corner -cell_name dfe $::env(HANDOFF_LIB)
if {![file isfile $::env(HANDOFF_LIB)] || [file size $::env(HANDOFF_LIB)] == 0} {
  puts stderr "handoff_model: no model written"
  exit 1
}
puts "handoff_model: $::env(HANDOFF_LIB)"

# min view
# write_timing_model gives each output one arc a clock edge, from the longest path, so hold at
# the top would be timed through the longest path as well (bb_first 0.358 ns optimistic in
# run 20). The min view holds each clock-to-output arc less the difference between the latest
# and the earliest arrival at the port for that clock edge and output edge, at the SDC's load.
# Both paths end in the port's own output buffer, so the difference holds at every load.
proc model_arrival {clock clock_edge port port_edge side} {
  set paths [find_timing_paths -${clock_edge}_from $clock -${port_edge}_to $port -path_delay $side -group_path_count 1 -unconstrained]
  if {[llength $paths] != 1} {
    return ""
  }
  return [get_property [lindex [get_property [lindex $paths 0] points] end] arrival]
}

set reader [open $::env(HANDOFF_LIB)]
set text [read $reader]
close $reader
if {![regsub "library \\(dfe_$corner\\)" $text "library (dfe_${corner}_min)" min_text]} {
  puts stderr "handoff_model: $::env(HANDOFF_LIB) does not hold the library dfe_$corner"
  exit 1
}
set pin ""
set direction ""
set related ""
set type ""
set table ""
set shifted 0
set pathless {}
set largest 0.0
set largest_arc ""
set lines {}
foreach line [split $min_text \n] {
  if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line - pin]} {
    set direction ""
  } elseif {[regexp {^\s*direction\s*:\s*(\w+)\s*;} $line - direction]} {
  } elseif {[regexp {^\s*timing\(\)\s*\{} $line]} {
    set related ""
    set type ""
  } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line - related]} {
  } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line - type]} {
  } elseif {[regexp {^\s*(\w+)\(\w*\)\s*\{} $line - table]} {
  } elseif {[string match *values* $line] && $direction eq "output" && $type in {rising_edge falling_edge}
            && $table in {cell_rise cell_fall}} {
    if {![regexp {^(\s*)values\("([^"]*)"\);\s*$} $line - indent values]} {
      puts stderr "handoff_model: cannot read the table line '$line' of $pin"
      exit 1
    }
    set clocks {}
    foreach clock [all_clocks] {
      if {$related in [lmap source [get_property $clock sources] {get_full_name $source}]} {
        lappend clocks $clock
      }
    }
    if {[llength $clocks] != 1} {
      puts stderr "handoff_model: [llength $clocks] clocks at the pin $related of the arc to $pin"
      exit 1
    }
    set clock_edge [expr {$type eq "rising_edge" ? "rise" : "fall"}]
    set port_edge [expr {$table eq "cell_rise" ? "rise" : "fall"}]
    set port [get_ports $pin]
    set late [model_arrival [lindex $clocks 0] $clock_edge $port $port_edge max]
    set early [model_arrival [lindex $clocks 0] $clock_edge $port $port_edge min]

    # scan_out carries no path in this mode (a false path), so its arcs stay as written
    if {$late eq "" && $early eq ""} {
      dict set pathless $pin 1
      lappend lines $line
      continue
    }
    if {$late eq "" || $early eq "" || $early > $late} {
      puts stderr "handoff_model: no ordered arrivals at $pin ($clock_edge of $related, $port_edge): '$late' and '$early'"
      exit 1
    }
    set difference [expr {$late - $early}]
    set line "${indent}values(\"[join [lmap value [split $values ,] {format %.5f [expr {[string trim $value] - $difference}]}] ,]\");"
    incr shifted
    if {$difference > $largest} {
      set largest $difference
      set largest_arc "$related $clock_edge to $pin $port_edge"
    }
  }
  lappend lines $line
}
if {$shifted == 0} {
  puts stderr "handoff_model: no clock-to-output arc found in $::env(HANDOFF_LIB)"
  exit 1
}
set writer [open $::env(HANDOFF_MIN_LIB) w]
puts -nonewline $writer [join $lines \n]
close $writer
puts [format "handoff_model: %d tables of the min view shortened, at most by %.3f ns (%s)" $shifted $largest $largest_arc]
if {[dict size $pathless]} {
  puts "handoff_model: arcs kept as written, no path in this mode: [lsort -dictionary [dict keys $pathless]]"
}
puts "handoff_model: $::env(HANDOFF_MIN_LIB)"
