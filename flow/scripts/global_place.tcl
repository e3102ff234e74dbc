# Global placement of the partition

source flow/scripts/load.tcl
read_db $::env(STAGE_DIR)/4_scan.odb
source flow/scripts/timing.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Connect the supplies of the scan flops and ties
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Remove the synthesis buffers so that placement sizes its own
# There is no clock tree yet for remove_buffers to strip.
remove_buffers
buffer_ports -inputs -outputs

# Place for timing
global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1
write_db $::env(STAGE_DIR)/5_1_global.odb
