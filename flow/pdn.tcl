# supplies, with the SRAM rings joined to the core nets
add_global_connection -net VPWR -inst_pattern .* -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -inst_pattern .* -pin_pattern {^VPB$}
add_global_connection -net VPWR -inst_pattern .* -pin_pattern {^vccd1$}
add_global_connection -net VGND -inst_pattern .* -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -inst_pattern .* -pin_pattern {^VNB$}
add_global_connection -net VGND -inst_pattern .* -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VPWR -ground VGND

# core grid
# The met5 straps are the block's supply pins and continue the chip's strap pattern. At a
# 180 um pitch every 388 um ring vertical of an SRAM is crossed by two or three straps of
# each net. VGND runs 90 um above VPWR.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core -layer met5 -width 5.0 -pitch 180.0 -spacing 85.0 -offset 40.0 -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# sram rings
# The rings sit inside the macro's met3 and met4 obstruction, so only via4 from the straps reaches them.
define_pdn_grid -name sram -macro -cells sky130_sram_1kbyte_1rw1r_32x256_8 -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}
