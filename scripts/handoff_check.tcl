# usage: openroad -exit -no_init -threads 2 scripts/handoff_check.tcl, with HANDOFF, SIGNOFF_OUT and
# HANDOFF_CORNER set; one session a corner, since a session that loads several models links the last
set failures 0
proc problem {message} {
  global failures
  incr failures
  puts "FAIL $message"
}
proc stop {message} {
  puts "handoff_check: $message"
  exit 1
}

foreach name {HANDOFF SIGNOFF_OUT HANDOFF_CORNER FLOW_HOME PDK_ROOT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set handoff $::env(HANDOFF)
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
set corner $::env(HANDOFF_CORNER)
if {$corner ni $corners} {
  stop "HANDOFF_CORNER $corner is not one of $corners"
}
set tech_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
set timing $::env(SIGNOFF_OUT)/timing/func/$corner/sta.tsv
set files [list $tech_lef $handoff/dfe.lef $handoff/dfe.v $handoff/sdc/dfe_func.sdc $timing]
foreach view $corners {
  lappend files $handoff/lib/dfe_$view.lib $handoff/lib/dfe_${view}_min.lib
}
foreach file $files {
  if {![file isfile $file]} {
    stop "missing $file"
  }
}

# ports of the netlist
set ports {}
set text [read [open $handoff/dfe.v]]
foreach {- direction - high low name} [regexp -all -inline -line {^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?([^\s;]+)\s*;} $text] {
  if {$high eq ""} {
    dict set ports $name $direction
  } else {
    for {set bit $low} {$bit <= $high} {incr bit} {
      dict set ports "$name\[$bit\]" $direction
    }
  }
}
if {[dict size $ports] == 0} {
  stop "no ports read from $handoff/dfe.v"
}

# abstract
read_lef $tech_lef
read_lef $handoff/dfe.lef
set master [[ord::get_db] findMaster dfe]
if {$master eq "NULL"} {
  stop "$handoff/dfe.lef has no macro dfe"
}
set width [$master getWidth]
set height [$master getHeight]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
puts [format "abstract: %.2f x %.2f um, %d pins" [expr {double($width) / $dbu}] [expr {double($height) / $dbu}] [llength [$master getMTerms]]]

# pins per edge
set edges {}
set supply_straps {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set sides {}
  set layers {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      dict set layers $layer 1
      if {[$box xMin] == 0} { dict set sides west 1 }
      if {[$box xMax] == $width} { dict set sides east 1 }
      if {[$box yMax] == $height} { dict set sides north 1 }
      if {[$box yMin] == 0} { dict set sides south 1 }
      if {$layer eq "met5" && [$box xMin] == 0 && [$box xMax] == $width} {
        dict lappend supply_straps $name [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      }
    }
  }
  set layers [dict keys $layers]
  if {[$mterm getSigType] in {POWER GROUND}} {
    if {$layers ne "met5"} {
      problem "$name has pins on $layers, not on met5 alone"
    }
    continue
  }
  set sides [dict keys $sides]
  if {[llength $sides] != 1} {
    problem "$name touches the edges {$sides}"
    continue
  }
  if {[string match mod_* $name]} {
    set expected west
  } elseif {[string match bb_* $name]} {
    set expected east
  } else {
    set expected north
  }
  if {$sides ne $expected} {
    problem "$name is on the $sides edge, not the $expected edge"
  }
  dict lappend edges "$sides [join $layers]" $name
  if {![dict exists $ports $name]} {
    problem "$name is in the abstract and not in the netlist"
  } elseif {[string tolower [$mterm getIoType]] ne [dict get $ports $name]} {
    problem "$name is [string tolower [$mterm getIoType]] in the abstract and [dict get $ports $name] in the netlist"
  }
}
dict for {key names} $edges {
  puts [format "edge %-12s %3d pins: %s" $key [llength $names] [join [lsort -dictionary $names] " "]]
}
dict for {name ports_} $ports {
  if {[$master findMTerm $name] eq "NULL"} {
    problem "$name is in the netlist and not in the abstract"
  }
}
foreach net {VPWR VGND} {
  if {![dict exists $supply_straps $net]} {
    problem "$net has no met5 strap from the west edge to the east edge"
    continue
  }
  set centres [lsort -real [dict get $supply_straps $net]]
  set pitches {}
  for {set index 1} {$index < [llength $centres]} {incr index} {
    lappend pitches [format %.2f [expr {[lindex $centres $index] - [lindex $centres [expr {$index - 1}]]}]]
  }
  puts "straps $net: [llength $centres] across the block, centres [format %.2f [lindex $centres 0]] to [format %.2f [lindex $centres end]] um, pitches [lsort -unique $pitches] um"
}

# models: same pins and directions as the netlist, at every corner, max and min views
# The models are compared as text, because a session that reads all three links the last.
foreach view [concat $corners [lmap view $corners {string cat $view _min}]] {
  set text [read [open $handoff/lib/dfe_$view.lib]]
  if {[string first "library (dfe_$view)" $text] < 0 || [string first {cell ("dfe")} $text] < 0} {
    problem "$handoff/lib/dfe_$view.lib is not the library dfe_$view with the cell dfe"
  }
  set seen 0
  set supplies {}
  foreach {- name direction} [regexp -all -inline {pin\("([^"]+)"\)\s*\{\s*direction\s*:\s*(\w+)} $text] {
    # write_timing_model gives the supplies as plain input pins
    if {$name in {VPWR VGND}} {
      lappend supplies $name
      continue
    }
    incr seen
    if {![dict exists $ports $name]} {
      problem "$name is in the $view model and not in the netlist"
    } elseif {$direction ne [dict get $ports $name]} {
      problem "$name is $direction in the $view model and [dict get $ports $name] in the netlist"
    }
  }
  if {$seen != [dict size $ports]} {
    problem "the $view model has $seen pins and the netlist [dict size $ports] ports"
  }
  puts "model $view: $seen signal pins, supplies [lsort $supplies]"
}

# one instance of this corner's model under the hand-off SDC
# The model holds nominal delays, so the SDC's derates apply to its arcs as they would to a
# cell. The SRAMs are inside the model, so their own derate lines are left out. The kit's
# Liberty of the same corner gives the SDC its port drivers.
set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
if {![file isfile $cell_lib]} {
  stop "missing $cell_lib"
}
read_liberty $cell_lib
read_liberty -max $handoff/lib/dfe_$corner.lib
read_liberty -min $handoff/lib/dfe_${corner}_min.lib
set top [file join [file dirname $handoff/check] check_top.v]
set out [open $top w]
puts $out "module dfe_top ("
set names [lsort -dictionary [dict keys $ports]]
set groups {}
foreach name $names {
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
    dict lappend groups $base $bit
  } else {
    dict set groups $name {}
  }
}
set declarations {}
set connections {}
dict for {base bits} $groups {
  set direction [dict get $ports [expr {[llength $bits] ? "$base\[[lindex $bits 0]\]" : $base}]]
  set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
  lappend declarations "  $direction $range$base"
  lappend connections "    .$base\($base\)"
}
puts $out "[join $declarations ",\n"]\n);"
puts $out "  dfe u_dfe (\n[join $connections ",\n"]\n  );"
puts $out "endmodule"
close $out
read_verilog $top
link_design dfe_top

# sign-off's port slacks, reference registers and derates at the same corner
set signoff {}
set reference_arrival {}
set derate {}
set reader [open $timing]
while {[gets $reader line] >= 0} {
  set fields [split $line \t]
  if {[lrange $fields 0 1] eq {sdc set_timing_derate} && [string is double -strict [lindex $fields end]]} {
    if {[llength $fields] != 4} {
      stop "cannot take one clock-path derate from '[join $fields]' in $timing"
    }
    dict set derate [lindex $fields 2] [lindex $fields 3]
    continue
  }
  if {[lindex $fields 0] eq "reference"} {
    dict set reference_arrival [lindex $fields 1] [lindex $fields 3]
    continue
  }
  if {[lindex $fields 0] ne "slack"} continue
  lassign $fields - side role is_port slack end start
  if {$role in {"output setup" "output hold"}} {
    set key [list $end [lindex $role 1]]
  } elseif {$role in {setup hold} && [dict exists $ports $start]} {
    set key [list $start $role]
  } else {
    continue
  }
  if {![dict exists $signoff $key] || $slack < [dict get $signoff $key]} {
    dict set signoff $key $slack
  }
}
close $reader
if {[dict size $signoff] == 0} {
  stop "no port slacks in $timing"
}
if {![dict exists $derate -early] || ![dict exists $derate -late]} {
  stop "no design-wide early and late derate in $timing"
}

# port delays from sign-off's reference register
# sign-off counts port delays from the clock at one register near the mean arrival, which the
# timer derates late for -max and early for -min, and the hand-off SDC from the plain mean.
# the model is timed from sign-off's reference instead, or hclk outputs at ss read 0.2 ns
# pessimistic. sign-off lists that arrival midway between early and late.
set delay_line {^(set_(?:input|output)_delay -clock (\S+) -(max|min)) \[expr \{([0-9.]+) ([+-]) \$\w+\}\] (.+)$}
set scale [expr {2.0 / ([dict get $derate -early] + [dict get $derate -late])}]
set sdc [file join [file dirname $handoff/check] check_func.sdc]
set out [open $sdc w]
foreach line [split [read [open $handoff/sdc/dfe_func.sdc]] \n] {
  if {[string match *sky130_sram* $line]} continue
  if {[regexp $delay_line $line - head clock side budget sign objects]} {
    if {![dict exists $reference_arrival $clock]} {
      stop "$timing names no reference register of $clock"
    }
    set factor [dict get $derate [expr {$side eq "max" ? "-late" : "-early"}]]
    set latency [expr {[dict get $reference_arrival $clock] * $scale * $factor}]
    set value [expr {$sign eq "+" ? $budget + $latency : $budget - $latency}]
    set line [format "%s %.4f %s" $head $value $objects]
  } elseif {[regexp {^set_(input|output)_delay} $line]} {
    stop "cannot count '$line' from a reference register"
  }
  puts $out $line
}
close $out
set ::dfe_corner $corner
read_sdc $sdc

# compare
# Output slacks test the clock-to-output arcs, within 50 ps for the model's tables. Inputs are
# listed for information only: sign-off keeps the worst path of each register, so a port's
# own worst path may be missing from its timing, and the resets carry a maximum delay that
# the model leaves out.
set compared 0
set worst 0.0
set worst_row ""
set rows {}
set spread {}
dict for {key reference} $signoff {
  lassign $key port check
  if {$port in {por_n hresetn srst_mod_n srst_bb_n}} continue
  set direction [dict get $ports $port]
  set side [expr {$check eq "setup" ? "max" : "min"}]
  set object [get_ports $port]
  if {$direction eq "input"} {
    set paths [find_timing_paths -from $object -path_delay $side -group_path_count 1]
  } else {
    set paths [find_timing_paths -to $object -path_delay $side -group_path_count 1]
  }
  if {![llength $paths]} {
    problem "$port has a $check path in sign-off's timing and none through the model"
    continue
  }
  set path [lindex $paths 0]
  set clock [get_property [get_property $path endpoint_clock] name]
  set slack [get_property $path slack]
  set difference [expr {$slack - $reference}]
  lappend rows [format "%-18s %-6s %-5s %-8s %8.3f %8.3f %7.3f" $port $direction $check $clock $slack $reference $difference]
  dict lappend spread "$direction $check $clock" $difference
  if {$direction ne "output"} continue
  incr compared
  set allowed 0.05
  if {abs($difference) > abs($worst)} {
    set worst $difference
    set worst_row [format "%s %s %s: model %.3f ns, sign-off %.3f ns" $port $check $clock $slack $reference]
  }
  if {abs($difference) > $allowed} {
    problem [format "%s %s: %.3f ns through the model, %.3f ns in sign-off, %.3f apart, %.3f allowed" $port $check $slack $reference $difference $allowed]
  }
}
puts [format "%-18s %-6s %-5s %-8s %8s %8s %7s" port dir check clock model sign-off apart]
foreach row [lsort -dictionary $rows] {
  puts $row
}
dict for {key values} $spread {
  puts [format "apart, %-22s %3d ports, %.3f to %.3f ns" $key [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
puts [format "%s: compared %d output slacks, largest difference %.3f ns (%s)" $corner $compared $worst $worst_row]
if {$compared < 100} {
  problem "only $compared output slacks compared"
}

if {$failures} {
  puts "handoff_check: $corner, $failures failures"
  exit 1
}
puts "handoff_check: $corner pass"
