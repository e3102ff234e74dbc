# Global placement of the top
source flow/top/load.tcl

global_placement -timing_driven -density $::env(PLACE_DENSITY)

write_db $::env(STAGE_DIR)/4_1_place_gp.odb
