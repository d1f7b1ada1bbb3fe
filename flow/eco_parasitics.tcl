# sign-off's parasitics, one SPEF a corner, for the scenes {{scene corner} ...}
# The tree builder escapes the slash in the names of the trees under the register file's
# clock gates (clkbuf_0_u_regs\/gclk\[9\]), and sign-off's SPEF writes the plain form. Those
# nets would stay without parasitics, and their registers' clocks would arrive early: hold
# then read up to 0.09 ns optimistic (run 17). The names take the plain form while the SPEF
# is read, and their own form again after, so that the database keeps its names.
proc eco_read_parasitics {scenes} {
  set escaped {}
  foreach object [concat [[ord::get_db_block] getInsts] [[ord::get_db_block] getNets]] {
    if {[regsub -all {\\/} [$object getName] / plain]} {
      lappend escaped [list $object [$object getName]]
      $object rename $plain
    }
  }
  foreach pair $scenes {
    lassign $pair scene corner
    set spef $::env(DFE_ECO_SPEF_DIR)/$corner.spef
    if {![file isfile $spef]} {
      error "eco: missing $spef"
    }
    sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
    read_spef -corner $scene $spef
    sta::set_path_divider /
  }
  foreach entry $escaped {
    [lindex $entry 0] rename [lindex $entry 1]
  }
  puts "eco: [llength $escaped] names with an escaped slash read in the plain form"

  set missing [eco_unannotated]
  if {[llength $missing] > 0} {
    error "eco: [llength $missing] loaded nets have no parasitics, for example [lrange $missing 0 4]"
  }
  puts "eco: every loaded net has parasitics in every scene"
}

# loaded nets without extracted parasitics
# The report also lists drivers without a load (tie cells, unread SRAM outputs).
proc eco_unannotated {} {
  set report [sta::redirect_string_begin; report_parasitic_annotation -report_unannotated; sta::redirect_string_end]
  if {[regexp -all {Found \d+} $report] != 2} {
    error "eco: cannot read the annotation report"
  }
  set bare {}
  foreach line [lrange [split $report \n] 1 end] {
    dict set bare [string map {\\ {}} [string trim $line]] 1
  }
  set missing {}
  foreach net [[ord::get_db_block] getNets] {
    set pins [concat [$net getITerms] [$net getBTerms]]
    if {[llength $pins] < 2 || [$net getSigType] in {POWER GROUND}} continue
    foreach pin $pins {
      if {[dict exists $bare [string map {\\ {}} [$pin getName]]]} {
        lappend missing [$net getName]
        break
      }
    }
  }
  return $missing
}

proc eco_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc eco_net_driver_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "eco: [$inst getName] has no output"
}

# With both modes loaded a pin's arrival property is the later mode's, so a session with
# several modes names the scene to measure in eco_arrival_scene. With eco_fall_edges set, an
# SRAM clock pin also counts its falling edge, which its read data follows.
proc eco_late_rise {pin} {
  if {![info exists ::eco_arrival_scene]} {
    return [get_property $pin arrival_max_rise]
  }
  sta::redirect_string_begin
  report_arrival -scene $::eco_arrival_scene -digits 4 $pin
  set text [sta::redirect_string_end]
  set latest ""
  foreach line [split $text \n] {
    if {[string trim $line] eq ""} continue
    if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} $line - clock mark rise_early rise_late fall_early fall_late]} {
      error "eco: unparsed report_arrival line at [get_full_name $pin]: $line"
    }
    if {$mark eq "^" && $rise_late ne "---" && ($latest eq "" || $rise_late > $latest)} {
      set latest $rise_late
    }
    if {[info exists ::eco_fall_edges] && [[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]
        && $mark eq "v" && $fall_late ne "---"} {
      set fall [expr {$fall_late - [lindex [[sta::find_clock $clock] waveform] 1] * 1e9}]
      if {$latest eq "" || $fall > $latest} {
        set latest $fall
      }
    }
  }
  if {$latest eq ""} {
    error "eco: no rising arrival at [get_full_name $pin] in $::eco_arrival_scene"
  }
  return $latest
}

# clock sinks below a net, through buffers and inverters, and through clock gates when asked;
# antenna diodes and the tree builder's dummy loads are not sinks
proc eco_clock_sinks {net {through_gates 0}} {
  set pattern [expr {$through_gates ? {__clk(buf|inv|dlybuf4s\d+)_|__buf_|__inv_|__s?dlclkp_} : {__clk(buf|inv|dlybuf4s\d+)_|__buf_|__inv_}}]
  set sinks {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {[regexp $pattern $master]} {
        set load_net [[eco_net_driver_of [$iterm getInst]] getNet]
        if {$load_net ne "NULL"} {
          lappend nets $load_net
        }
      } elseif {![regexp {__diode_|__clkinvlp_} $master]} {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

proc eco_centre {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    set box [$iterm getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
}

proc eco_distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# The new nets have no extracted parasitics, and would read no wire at all: on run 21's
# layout (run 23, variant f2) the copies' nets in the clk_fir_regs tree then made hold 0.09 ns
# optimistic. Each gets a wire estimate from its pins' places until the sign-off extraction,
# in each corner: a pi model on its driver and an Elmore delay to each load. The wire is
# the shorter of a star from the driver and the pins' half perimeter grown by a tenth for
# each load past two, on met3 for a clock net and met2 otherwise, with the values of the
# flow's layer file (pF and kohm per um; its slow values serve the typical corner too).
set ::eco_layer_rc [dict create]
set reader [open $::env(LAYER_PARASITICS_FILE)]
foreach line [split [read $reader] \n] {
  if {[regexp {^set_layer_rc -corner (\S+) -layer (met2|met3) -capacitance (\S+) -resistance (\S+)} $line - corner layer c r]} {
    dict set ::eco_layer_rc $corner [expr {$layer eq "met3" ? "CLOCK" : "SIGNAL"}] [list $c $r]
  }
}
close $reader
foreach corner {slow fast} {
  foreach kind {CLOCK SIGNAL} {
    if {![dict exists $::eco_layer_rc $corner $kind]} {
      error "eco: no $corner value for the [expr {$kind eq "CLOCK" ? "met3" : "met2"}] layer in $::env(LAYER_PARASITICS_FILE)"
    }
  }
}
proc eco_estimate_net {net} {
  set driver [eco_net_driver $net]
  if {$driver eq ""} {
    return
  }
  set origin [eco_centre [list $driver]]
  set star 0.0
  set loads {}
  lassign $origin x0 y0
  lassign $origin x1 y1
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} continue
    set point [eco_centre [list $iterm]]
    set length [expr {[eco_distance $origin $point] / 1000.0}]
    set star [expr {$star + $length}]
    set x0 [expr {min($x0, [lindex $point 0])}]
    set x1 [expr {max($x1, [lindex $point 0])}]
    set y0 [expr {min($y0, [lindex $point 1])}]
    set y1 [expr {max($y1, [lindex $point 1])}]
    set pin_cap 0.0
    set lib_pins [get_lib_pins -quiet */[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]]
    if {[llength $lib_pins] > 0} {
      set pin_cap [get_property [lindex $lib_pins 0] capacitance]
    }
    lappend loads [list [sta::find_pin [$iterm getName /]] $length $pin_cap]
  }
  set half_perimeter [expr {($x1 - $x0 + $y1 - $y0) / 1000.0}]
  set wire [expr {min($star, $half_perimeter * (1 + 0.1 * max(0, [llength $loads] - 2)))}]
  set driver_pin [sta::find_pin [$driver getName /]]
  set kind [expr {[$net getSigType] eq "CLOCK" ? "CLOCK" : "SIGNAL"}]
  foreach pair $::eco_scenes {
    lassign $pair scene corner
    lassign [dict get $::eco_layer_rc [expr {$corner eq "ff_n40C_1v95" ? "fast" : "slow"}] $kind] c r
    sta::set_cmd_scene [sta::find_scene $scene]
    set longest [lindex [lsort -real -index 1 $loads] end 1]
    sta::set_pi_model $driver_pin [expr {$c * $wire / 2}] [expr {$r * $longest / 2}] [expr {$c * $wire / 2}]
    foreach entry $loads {
      lassign $entry pin length pin_cap
      sta::set_elmore $driver_pin $pin [expr {$r * $length * ($c * $length / 2 + $pin_cap)}]
    }
  }
  sta::set_cmd_scene [sta::find_scene [lindex $::eco_scenes 0 0]]
}

# every cell's master, place and nets, for the commit to find what the ECO changed
proc eco_snapshot {} {
  set before [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set nets [lmap iterm [$inst getITerms] {
      expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}
    }]
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
  }
  return $before
}
