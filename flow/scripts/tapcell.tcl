# Taps and macro halos

source flow/scripts/load.tcl
read_db $::env(STAGE_DIR)/2_2_macros.odb

# Cut the rows around each macro and place taps
# The halo is wider in x, where the pins are, because the router needs room
# to fan out pins that sit on every M4 track of the macro's edge.
tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL) \
  -endcap_master $::env(TAP_CELL) \
  -halo_width_x $::env(MACRO_HALO_X) \
  -halo_width_y $::env(MACRO_HALO_Y)

write_db $::env(STAGE_DIR)/2_floorplan.odb
