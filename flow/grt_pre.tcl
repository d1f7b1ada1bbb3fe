# global routing capacity
# met1 carries the rails and most pin access and met2 the pin escapes, so both are reserved
# more than met3 and met4, which carry the long wires. At 0.35 on met2 the vertical tracks at
# the SRAM pin rows kept 9 gcells of overflow after 30 rounds.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.3
set_global_routing_layer_adjustment met3 0.2
set_global_routing_layer_adjustment met4 0.1
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
