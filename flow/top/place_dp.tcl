# Detailed placement of the top
source flow/top/load.tcl

detailed_placement
mirror_cells

# Drop the landing regions once their cells are legal
# check_placement fails on a region when the rows do not start at the core's
# origin, as here, where they fill only the band.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
check_placement -verbose

estimate_parasitics -placement
source flow/top/report.tcl

write_db $::env(STAGE_DIR)/4_3_place_dp.odb
