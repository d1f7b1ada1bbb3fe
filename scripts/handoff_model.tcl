# usage: openroad -exit -no_init -threads 2 scripts/handoff_model.tcl, with HANDOFF_ODB, HANDOFF_SPEF,
# HANDOFF_SDC, HANDOFF_CORNER and HANDOFF_LIB set
foreach name {HANDOFF_ODB HANDOFF_SPEF HANDOFF_SDC HANDOFF_CORNER HANDOFF_LIB} {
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
