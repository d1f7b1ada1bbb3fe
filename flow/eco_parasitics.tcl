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
