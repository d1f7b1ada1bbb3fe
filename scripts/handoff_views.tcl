# usage: openroad -exit -no_init -threads 2 scripts/handoff_views.tcl, with HANDOFF_ODB and HANDOFF_OUT set
foreach name {HANDOFF_ODB HANDOFF_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "handoff_views: $name is not set"
    exit 1
  }
}
if {![file isfile $::env(HANDOFF_ODB)]} {
  puts stderr "handoff_views: missing $::env(HANDOFF_ODB)"
  exit 1
}
set out $::env(HANDOFF_OUT)
file mkdir $out

read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
if {[$block getName] ne "dfe"} {
  puts stderr "handoff_views: the database holds [$block getName], not dfe"
  exit 1
}
source [file join [file dirname [info script]] handoff_names.tcl]

# supply pins
# The chip connects to the met5 straps alone, so a supply pin on any other layer is an error.
foreach net {VPWR VGND} {
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} {
    puts stderr "handoff_views: no block pin $net"
    exit 1
  }
  set boxes 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "met5"} {
        puts stderr "handoff_views: $net has a pin shape on [[$box getTechLayer] getName]"
        exit 1
      }
      incr boxes
    }
  }
  if {$boxes == 0} {
    puts stderr "handoff_views: $net has no pin shape"
    exit 1
  }
}

# abstract
write_abstract_lef -bloat_occupied_layers $out/dfe.lef

# netlists
# The supply netlist keeps every cell, taps, decaps and fill included, for chip LVS. The
# plain one leaves out the cells that have no signal pin, for simulation and timing.
set physical {}
set used {}
foreach inst [$block getInsts] {
  dict set used [[$inst getMaster] getName] [$inst getMaster]
}
dict for {name master} $used {
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals == 0} {
    lappend physical $name
  }
}
write_verilog -remove_cells $physical $out/dfe.v
write_verilog -include_pwr_gnd $out/dfe.pg.v
puts "handoff_views: [llength [$block getInsts]] instances, [llength $physical] cell types without signal pins left out of dfe.v"
