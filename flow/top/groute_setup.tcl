# Setup repair on the rerouted top

source flow/scripts/load_corners.tcl
read_db $::env(STAGE_DIR)/$::env(INPUT).odb

set ::clock_tree_built 1
source flow/scripts/timing.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
source flow/scripts/scan_clock.tcl
scan_clock_keep scan_clk

# Repair again on the routes that the repaired design got
# The global route stage repairs setup on routes taken before its own long
# wire buffers were placed, whose nets it estimates from placement. Routed,
# three such BUFx12f stages into u_landing3's clock gate clone read 32, 79
# and 71 ps and left its enable at -65.7 ps (top-route-12). Each round here
# repairs on the full route of the round before and routes the whole design
# again, as the global route stage does.
set_global_routing_layer_adjustment $::env(MIN_LAYER)-$::env(MAX_LAYER) $::env(LAYER_ADJUSTMENT)
set reports $::env(REPORT_DIR)
estimate_parasitics -global_routing
for {set round 1} {$round <= $::env(SETUP_ROUNDS)} {incr round} {
  set before [sta::worst_slack_cmd max]
  puts [format "groute_setup: round %d, setup WNS %.1f ps on the routed estimate" $round [sta::time_sta_ui $before]]
  if {[sta::time_sta_ui $before] >= 0} {
    break
  }
  repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN_PS) -repair_tns 100 -skip_last_gasp
  detailed_placement
  if {[catch {check_placement -verbose} message]} {
    error "illegal placement: $message"
  }
  global_route -congestion_iterations 50 -verbose \
    -congestion_report_file $reports/$::env(OUTPUT)_congestion_$round.rpt
  estimate_parasitics -global_routing
}
puts [format "groute_setup: setup WNS %.1f ps after %d rounds" [sta::time_sta_ui [sta::worst_slack_cmd max]] [expr {$round - 1}]]

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $reports/$::env(OUTPUT)_setup.rpt
report_design_area

write_guides $::env(STAGE_DIR)/$::env(OUTPUT).guide
write_db $::env(STAGE_DIR)/$::env(OUTPUT).odb
