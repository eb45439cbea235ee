# Lane power grid

source flow/setup.tcl
read_db $out/floorplan.odb

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Standard cell grid
# The rails on M1 and M2 follow the rows. Straps on M5 and M6 at a 5.4 um pitch carry
# them, and the M6 straps are the lane's supply pins, which the top joins from M7. The
# straps end at the core's edge, because the signal pins on M5 and M6 sit in the 1.08 um
# margin outside it, and straps run to the die's edge shorted 38 of them. The nine M6 pairs
# are centred in the 48.6 um core. With the first pair 0.5 um above its bottom edge, the top
# 4.5 um of rows hung on the M5 straps alone, and the routed lane of the 54% outline read
# 0.49% of drop there against its 0.4%.
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.36
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM grid
# The SRAM's supply pins are M4 stripes across the whole macro, so the M5 straps that pass
# over it drop vias straight onto them.
define_pdn_grid -name sram -macro -cells fakeram7_64x256 -halo {1.08 1.0 1.08 1.0} \
  -grid_over_boundary
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

write_db $out/pdn.odb
