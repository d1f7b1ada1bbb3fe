source [file join [file dirname [info script]] supplies.tcl]

# the clock roots go back to the legalizer, which puts them beside the pins
foreach name {u_mod_clk_mux/u_mux u_cg_front/u_gate u_cg_fir/u_gate u_cg_cal/u_gate u_cg_cmd/u_gate u_bb_clk_mux/u_mux u_hclk_mux/u_mux} {
  [[ord::get_db_block] findInst $name] setPlacementStatus PLACED
}
