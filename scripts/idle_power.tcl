# usage: ODB=db LOG=workload.log FULL_SAIF=full.saif IDLE_SAIF=idle.saif [SPEF=spef] openroad -exit -no_init scripts/idle_power.tcl
# idle limit of the specification, and the share of flops that must match the activity
set limit_percent 15.0
set register_floor 0.98

proc fail {message} {
  puts "IDLE_POWER FAIL: $message"
  exit 1
}

foreach name {ODB LOG FULL_SAIF IDLE_SAIF} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    fail "$name does not name a file"
  }
}
set spef ""
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  set spef $::env(SPEF)
  if {![file isfile $spef]} {
    fail "$spef is missing"
  }
}

# windows from the workload run, in ps
set windows [dict create]
set stream [open $::env(LOG)]
while {[gets $stream line] >= 0} {
  if {[regexp {^FIGURE (full|idle)_(start|end)_ns (\d+(?:\.\d+)?)$} [string trim $line] -> window edge value]} {
    dict set windows $window $edge [expr {round($value * 1000)}]
  }
}
close $stream
foreach window {full idle} {
  foreach edge {start end} {
    if {![dict exists $windows $window $edge]} {
      fail "$::env(LOG) has no line 'FIGURE ${window}_${edge}_ns'"
    }
  }
}

# bit name below dfe_tb/dut -> {density in 1/ns, duty}
proc read_activity {path window} {
  set units {fs 1e-6 ps 1e-3 ns 1.0 us 1e3}
  set activity [dict create]
  set instances [dict create]
  set scopes {}
  set in_nets 0
  set closed 0
  set duration ""
  set unit ""
  set number 0
  set stream [open $path]
  while {[gets $stream line] >= 0} {
    incr number
    set line [string trim $line]
    if {$line eq "" || [regexp {^\((SAIFILE|SAIFVERSION|DIRECTION|DESIGN|DATE|VENDOR|PROGRAM_NAME|VERSION|DIVIDER)\M} $line]} {
      continue
    }
    if {[regexp {^\(TIMESCALE (1|10|100) ?(fs|ps|ns|us)\)$} $line -> count name]} {
      set unit [expr {$count * [dict get $units $name]}]
      continue
    }
    if {[regexp {^\(DURATION (\d+)\)$} $line -> duration]} {
      continue
    }
    if {[regexp {^\(INSTANCE (\S+)$} $line -> name]} {
      lappend scopes [regsub -all {\\(.)} $name {\1}]
      if {[llength $scopes] > 2} {
        dict set instances [join [lrange $scopes 2 end] /] 1
      }
      continue
    }
    if {$line eq "(NET"} {
      set in_nets 1
      continue
    }
    if {$line eq ")"} {
      if {$in_nets} {
        set in_nets 0
      } elseif {[llength $scopes] > 0} {
        set scopes [lrange $scopes 0 end-1]
      } else {
        set closed 1
      }
      continue
    }
    if {$in_nets && $duration ne "" && $unit ne ""
        && [regexp {^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)(?: \(IG \d+\))?\)$} $line -> name low high unknown toggles]} {
      if {[lrange $scopes 0 1] ne {dfe_tb dut}} {
        fail "$path:$number: net outside dfe_tb/dut"
      }
      if {$low + $high + $unknown != $duration} {
        fail "$path:$number: T0, T1 and TX do not add up to the duration"
      }
      set bit [join [concat [lrange $scopes 2 end] [list [regsub -all {\\(.)} $name {\1}]]] /]
      dict set activity $bit [list [expr {$toggles / ($duration * $unit)}] [expr {double($high) / $duration}]]
      continue
    }
    fail "$path:$number: cannot read '$line'"
  }
  close $stream
  if {!$closed || $duration eq "" || $unit eq ""} {
    fail "$path is incomplete"
  }

  # the file must cover exactly the window of the log
  set start [dict get $::windows $window start]
  set end [dict get $::windows $window end]
  set covered [expr {$duration * $unit}]
  if {abs($covered - ($end - $start) / 1000.0) > 0.002} {
    fail [format "%s covers %.3f ns, the %s window %.1f to %.1f ns is %.3f ns" $path $covered $window [expr {$start / 1000.0}] [expr {$end / 1000.0}] [expr {($end - $start) / 1000.0}]]
  }
  return [list $activity $instances]
}

lassign [read_activity $::env(FULL_SAIF) full] full_activity instances
set idle_activity [lindex [read_activity $::env(IDLE_SAIF) idle] 0]
if {[lsort [dict keys $full_activity]] ne [lsort [dict keys $idle_activity]]} {
  fail "$::env(FULL_SAIF) and $::env(IDLE_SAIF) hold different signals"
}

# design at the typical corner
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
read_liberty $kit/sky130_fd_sc_hd__tt_025C_1v80.lib
read_liberty build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C_slow.lib
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc constraints/dfe_func.sdc

if {$spef ne ""} {
  read_spef $spef
  report_parasitic_annotation
} else {
  # the project's corner figures are these platform figures scaled by corner, so the
  # unscaled ones stand for the typical corner
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  estimate_parasitics -placement
}

# clocks of the activity against the constraints
foreach clock {mod_clk bb_clk hclk} {
  set period [get_property [get_clocks $clock] period]
  foreach window {full idle} {
    set density [lindex [dict get [set ${window}_activity] $clock] 0]
    set ratio [expr {$density * $period / 2.0}]
    puts [format "CLOCK %s %s %.4f edges per ns, %.4f of the constraint" $window $clock $density $ratio]
    if {abs($ratio - 1.0) > 0.01} {
      fail "$clock in the $window activity does not run at its constrained period"
    }
  }
}

# map netlist pins to bits
# a flop keeps its register's name with a suffix (u_lms/u_model/state[7]$_DFFE_PN0P_), and a
# generate scope joins with a dot. kit cells and macros that the RTL names keep their path, so
# their outputs are the model's own port bits.
set drivers {}
set registers {}
set unmatched {}
set named_cells 0
set named_pins 0
set gates 0
set gates_annotated 0
set gate_bits {}
foreach cell [get_cells -hierarchical *] {
  set name [get_full_name $cell]
  set path [string map {. /} $name]
  set reference [get_property $cell ref_name]
  if {[string match *sdlclkp* $reference]} {
    incr gates
  }
  if {[regexp {^(.+)\$_[A-Z0-9]+_[A-Z0-9]+_$} $path -> register]} {
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    set bit ""
    if {[dict exists $full_activity $register]} {
      set bit $register
    } else {
      foreach pin $outputs {
        set net [get_nets -quiet -of_objects $pin]
        if {[get_property $pin lib_pin_name] eq "Q" && ![catch {get_full_name $net} net_name]} {
          set net_name [string map {. /} $net_name]
          if {[dict exists $full_activity $net_name]} {
            set bit $net_name
          }
        }
      }
    }
    set vector [regsub {\[\d+\]$} $register {}]
    dict lappend registers $vector [list $name $outputs $bit]
  } elseif {[dict exists $instances $path]} {
    incr named_cells
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      set bit $path/[get_property $pin lib_pin_name]
      if {[dict exists $full_activity $bit]} {
        lappend drivers [list $pin $bit 0]
        incr named_pins
        if {[string match *sdlclkp* $reference]} {
          incr gates_annotated
          lappend gate_bits $bit
        }
      }
    }
  }
}

# gate copies
# The clock tree copies a clock gate for each group of its sinks, and a copy has no instance in
# the RTL. It shares its enable (GATE) and scan enable (SCE) sources with the gate that it copies,
# through buffers that the flow may have added, and takes that gate's activity at GCLK.
proc gate_source {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return ""
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {$driver eq ""} {
    set port [get_ports -quiet -of_objects $net]
    return [expr {$port eq "" ? "" : [get_full_name $port]}]
  }
  set cell [get_cells -of_objects $driver]
  set lib_cell [get_lib_cells -of_objects $cell]
  if {[get_property $lib_cell is_buffer]} {
    return [gate_source [get_pins -of_objects $cell -filter "direction == input"]]
  }
  return [get_full_name $driver]
}

proc gate_key {cell} {
  lmap name {GATE SCE} {gate_source [get_pins -of_objects $cell -filter "lib_pin_name == $name"]}
}

set original_gates [dict create]
foreach cell [get_cells -hierarchical -filter "ref_name =~ *sdlclkp*" *] {
  set path [string map {. /} [get_full_name $cell]]
  if {[dict exists $instances $path] && [dict exists $full_activity $path/GCLK]} {
    dict lappend original_gates [gate_key $cell] $path/GCLK
  }
}
set gate_copies 0
foreach cell [get_cells -hierarchical -filter "ref_name =~ *sdlclkp*" *] {
  set path [string map {. /} [get_full_name $cell]]
  if {[dict exists $instances $path]} continue
  set key [gate_key $cell]
  if {![dict exists $original_gates $key] || [llength [dict get $original_gates $key]] != 1} {
    puts "UNMATCHED gate copy $path, enable sources {$key}"
    continue
  }
  set bit [lindex [dict get $original_gates $key] 0]
  lappend drivers [list [get_pins -of_objects $cell -filter "lib_pin_name == GCLK"] $bit 0]
  incr gates_annotated
  incr gate_copies
}
puts "ANNOTATION clock gate copies $gate_copies, each with the activity of the gate whose enable sources it shares"

# a vector with a bit that the RTL lacks was re-encoded by synthesis (an FSM made one-hot),
# so none of its bits is annotated
set register_count 0
set registers_annotated 0
set vectors_dropped 0
dict for {vector bits} $registers {
  set found 0
  foreach entry $bits {
    if {[lindex $entry 2] ne ""} {
      incr found
    }
  }
  incr register_count [llength $bits]
  if {$found < [llength $bits]} {
    if {$found > 0} {
      incr vectors_dropped
    }
    lappend unmatched "$vector ([llength $bits] flops, $found named in the RTL)"
    continue
  }
  incr registers_annotated $found
  foreach entry $bits {
    lassign $entry name outputs bit
    foreach pin $outputs {
      lappend drivers [list $pin $bit [expr {[get_property $pin lib_pin_name] eq "Q_N"}]]
    }
  }
}

set inputs {}
set clock_ports {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {[sta::is_clock_src [sta::get_port_pin $port]]} {
    lappend clock_ports $name
  } elseif {[dict exists $full_activity $name]} {
    lappend inputs [list $port $name]
  } else {
    fail "input port $name has no activity"
  }
}

if {$register_count == 0} {
  fail "the netlist has no register named after the RTL"
}
set coverage [expr {double($registers_annotated) / $register_count}]
puts [format "ANNOTATION registers %d of %d (%.2f%%), floor %.0f%%, %d partly matched vectors left out" $registers_annotated $register_count [expr {100.0 * $coverage}] [expr {100.0 * $register_floor}] $vectors_dropped]
puts "ANNOTATION clock gates $gates_annotated of $gates (GCLK)"
foreach bit [lsort -unique $gate_bits] {
  puts [format "GATE %s full %.4f idle %.4f edges per ns" $bit [lindex [dict get $full_activity $bit] 0] [lindex [dict get $idle_activity $bit] 0]]
}
puts "ANNOTATION kit cells and macros named by the RTL $named_cells, output pins $named_pins"
puts "ANNOTATION input ports [llength $inputs], clock ports with their constrained activity: [join $clock_ports {, }]"
foreach vector [lrange $unmatched 0 19] {
  puts "UNMATCHED $vector"
}
if {[llength $unmatched] > 20} {
  puts "UNMATCHED and [expr {[llength $unmatched] - 20}] more vectors"
}
if {$coverage < $register_floor} {
  fail "only $registers_annotated of $register_count registers match a signal of the activity"
}
if {$gates == 0 || $gates_annotated != $gates} {
  fail "$gates_annotated of $gates clock gates annotated"
}

# annotate, then read the power groups (total, sequential, combinational, clock, macro, pad)
proc window_power {window} {
  set activity [set ::${window}_activity]
  foreach driver $::drivers {
    lassign $driver pin bit invert
    lassign [dict get $activity $bit] density duty
    if {$invert} {
      set duty [expr {1.0 - $duty}]
    }
    set_power_activity -pins $pin -density $density -duty $duty
  }
  foreach input $::inputs {
    lassign $input port bit
    lassign [dict get $activity $bit] density duty
    set_power_activity -input_ports $port -density $density -duty $duty
  }

  puts "POWER $window window"
  report_activity_annotation
  report_power
  set figures [sta::design_power [sta::cmd_scene]]
  if {[llength $figures] != 24} {
    fail "unexpected power figures '$figures'"
  }
  set groups {}
  foreach index {0 1 2 3 4 5} {
    lappend groups [lrange $figures [expr {4 * $index}] [expr {4 * $index + 3}]]
  }
  lassign $groups total sequential combinational clock macro pad
  set sum 0.0
  foreach group [lrange $groups 1 end] {
    set sum [expr {$sum + [lindex $group 3]}]
  }
  if {abs($sum - [lindex $total 3]) > 1e-4 * [lindex $total 3]} {
    fail "power groups do not add up to the total in '$figures'"
  }
  set cells {}
  foreach index {0 1 2 3} {
    lappend cells [expr {[lindex $sequential $index] + [lindex $combinational $index] + [lindex $clock $index]}]
  }
  lassign $cells internal switching leakage power
  puts [format "POWER %s internal %.4e switching %.4e leakage %.4e standard cells %.4e W, SRAM macros %.4e W left out" $window $internal $switching $leakage $power [lindex $macro 3]]
  return $power
}

set full_power [window_power full]
set idle_power [window_power idle]
if {$full_power <= 0.0} {
  fail "full-load power is zero"
}
set percent [expr {100.0 * $idle_power / $full_power}]
if {$percent <= $limit_percent} {
  set verdict PASS
} else {
  set verdict FAIL
}
puts [format "IDLE_POWER %s idle %.3f mW full %.3f mW ratio %.2f%% limit %.0f%% %s" [file tail $::env(ODB)] [expr {1e3 * $idle_power}] [expr {1e3 * $full_power}] $percent $limit_percent $verdict]
if {$verdict ne "PASS"} {
  exit 1
}
