# global routing capacity
# met1 carries the rails and most pin access and met2 the pin escapes, so both are reserved
# more than met3 and met4, which carry the long wires. At 0.35 on met2 the vertical tracks at
# the SRAM pin rows kept 9 gcells of overflow after 30 rounds.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.3
set_global_routing_layer_adjustment met3 0.2
set_global_routing_layer_adjustment met4 0.1
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# clock nets on the default rule
# With the tree builder's double-spacing rule on the clock roots, global routing dropped the
# rule on one net for congestion and then stopped in its incremental rounds with GRT-0183
# (heap underflow) on a nearby signal net.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "non-default rules taken off: $ndr_nets nets"
