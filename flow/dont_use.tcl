# The stock post-placement timing repair loads the design without the platform's dont-use
# list, and it then placed sky130_fd_sc_hd__probec_p_8 probe cells as buffers.
set_dont_use $::env(DONT_USE_CELLS)
