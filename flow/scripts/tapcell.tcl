# Taps and macro halos

source flow/scripts/load.tcl
read_db $::env(STAGE_DIR)/2_2_macros.odb

# Cut the rows 1.08 um around each macro and place taps
tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL) \
  -endcap_master $::env(TAP_CELL) \
  -halo_width_x 1.08 \
  -halo_width_y 1.08

write_db $::env(STAGE_DIR)/2_floorplan.odb
