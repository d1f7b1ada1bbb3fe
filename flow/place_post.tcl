source [file join [file dirname [info script]] supplies.tcl]

# the clock roots go back to the legalizer, which puts them beside the pins
foreach name {u_mod_clk_mux/u_mux u_cg_front/u_gate u_cg_fir/u_gate u_cg_cal/u_gate u_cg_cmd/u_gate u_bb_clk_mux/u_mux u_hclk_mux/u_mux} {
  [[ord::get_db_block] findInst $name] setPlacementStatus PLACED
}

# cancel synchronizers beside their reset synchronizers
# The clear of the reset-free write stages counts on the cancel copy's first flop seeing the
# domain reset within the same cycle as the reset tree's leaves, so it stands beside the
# reset synchronizer's last stage, ahead of the reset tree's buffers.
set block [ord::get_db_block]
foreach domain {mod bb} {
  set anchor NULL
  foreach inst [$block getInsts] {
    if {[string match "u_rst_${domain}/stage2*" [$inst getName]]} {
      set anchor $inst
    }
  }
  if {$anchor eq "NULL"} {
    utl::error FLW 9043 "no last stage in u_rst_${domain}"
  }
  lassign [$anchor getLocation] x y
  foreach inst [$block getInsts] {
    if {[string match "u_rst_${domain}_cancel/stage1*" [$inst getName]]} {
      $inst setLocation $x $y
    }
  }
}

