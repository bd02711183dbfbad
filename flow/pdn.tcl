# CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Every M8 and M9 strap is a block pin, so the chip grid can join the block
# on either layer and the supply is fed at the strap pitch over the whole
# block.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.32 -pitch 8.64 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays above M6 break the cut spacing rules (V6, V8), so the
# cut pitch is given.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM GRID
# The macros' supply rails run east-west on M4, so M5 straps cross every macro.
define_pdn_grid -name sram -macro -cells $macro_master -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
