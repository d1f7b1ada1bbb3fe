# scan_en and scan_mode are held constant in functional mode, so the port buffering skips them
# and repair leaves their nets alone, yet they switch in shift mode. Each gets a port buffer,
# and their nets are repaired with the case analysis lifted, which is set again afterwards.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
unset_case_analysis [get_ports {scan_en scan_mode}]

foreach port_name {scan_en scan_mode} {
  set box [[$block findBTerm $port_name] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {[$core yMax] / double($dbu) - 5.0}]
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net $port_name -location [list $x $y] -buffer_name ${port_name}_port_buffer
}

estimate_parasitics -placement
repair_design_helper
set_case_analysis 0 [get_ports {scan_en scan_mode}]
