# Power grid of the partition

source flow/scripts/load.tcl
read_db $::env(STAGE_DIR)/2_floorplan.odb

# Connect the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay M1 rails, doubled on M2 as in the kit's own grid, and M5 and M6 straps
# with the partition's supply pins on the M6 straps. The straps repeat every
# 10.8 um: at 5.4 um the M2-to-M5 via stacks under them left the detailed
# router M3 spacing and supply shorts on every strap.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Strap the macros' M4 supply pins on M5 and join them to the M6 straps
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeram7_64x256 fakeregfile_128x64} \
  -halo [list $::env(MACRO_HALO_X) $::env(MACRO_HALO_Y) $::env(MACRO_HALO_X) $::env(MACRO_HALO_Y)]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# Stop on any instance or strap that the grid does not reach
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $::env(STAGE_DIR)/3_pdn.odb
