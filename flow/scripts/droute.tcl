# Detailed routing

source flow/scripts/load_corners.tcl
read_db $::env(STAGE_DIR)/$::env(INPUT).odb
read_guides $::env(STAGE_DIR)/$::env(INPUT).guide

set reports $::env(REPORT_DIR)
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_LAYER)
detailed_route \
  -output_drc $reports/$::env(OUTPUT)_drc.rpt \
  -droute_end_iter $::env(DROUTE_END_ITER) \
  -verbose 1

# Count the markers that the router leaves
# The database is written either way, and sign-off's routing check judges it.
set markers 0
if {[file exists $reports/$::env(OUTPUT)_drc.rpt]} {
  set report [open $reports/$::env(OUTPUT)_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
puts "droute: $markers markers left"

write_db $::env(STAGE_DIR)/$::env(OUTPUT).odb
