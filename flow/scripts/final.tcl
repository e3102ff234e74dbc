# Filler and the final views

source flow/scripts/load_corners.tcl
read_db $::env(STAGE_DIR)/$::env(INPUT).odb

# Fill the empty sites and tie every supply pin
filler_placement $::env(FILL_CELLS)
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
if {[catch {check_placement -verbose} message]} {
  error "illegal placement: $message"
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}
report_design_area

set output $::env(STAGE_DIR)/$::env(OUTPUT)
write_db $output.odb
write_def $output.def
write_verilog $output.v
