# Global routing and repair

source flow/scripts/load_corners.tcl
read_db $::env(STAGE_DIR)/$::env(INPUT).odb

# Count the port budgets from the built tree's mean arrival
set ::clock_tree_built 1
source flow/scripts/timing.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]

# Keep the scan clock's path to the test muxes as the shift stage balanced it
source flow/scripts/scan_clock.tcl
scan_clock_keep scan_clk

# Leave a quarter of each layer's tracks for the detailed router
set_global_routing_layer_adjustment $::env(MIN_LAYER)-$::env(MAX_LAYER) $::env(LAYER_ADJUSTMENT)
set reports $::env(REPORT_DIR)
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $reports/$::env(OUTPUT)_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair on the routed estimate, then reroute what moved
# With REPAIR_REROUTE set to full, the repair runs outside an incremental
# session and the whole design is routed again after it. At the top, repair
# inside a session drove an edge's usage below zero at its first move
# (GRT-0229, usage 65535); outside one it ran through.
set full_reroute [expr {[info exists ::env(REPAIR_REROUTE)] && $::env(REPAIR_REROUTE) eq "full"}]
if {!$full_reroute} {
  global_route -start_incremental
}
# Repair with margins for what detailed routing adds. In part-route-4 the
# setup estimate at global route was -16.4 ps and the extracted slack -59.2 ps,
# on a 75-load net that the router lengthened; 30 slews went up to 11% over
# their limit (0.355 ns against 0.32).
# A level may also cap the wire length. At the top, single-load nets of
# 245 um across the band met the slew margin on the routed estimate and
# reached 0.395 ns on the extracted wires (limit 0.32 ns, top-route-4).
set wire_args {}
if {[info exists ::env(ROUTE_MAX_WIRE_UM)] && $::env(ROUTE_MAX_WIRE_UM) ne ""} {
  set wire_args [list -max_wire_length $::env(ROUTE_MAX_WIRE_UM)]
}
repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_SLEW_MARGIN) {*}$wire_args
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN_PS) -repair_tns 100 -skip_last_gasp
# Setup repair sizes loads up and moves buffers, which loads their drivers'
# nets again: in part-route-13 the first pass left no slew miss, and after
# setup repair had resized 1,187 cells the routed estimate read 38 pins over
# the limit, up to 638.9 ps, on placement buffers' long nets. Repair slew and
# load once more before hold repair.
repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_SLEW_MARGIN) {*}$wire_args
hold_cells_free
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent 20
hold_cells_bar
detailed_placement
if {[catch {check_placement -verbose} message]} {
  error "illegal placement: $message"
}
if {$full_reroute} {
  global_route -congestion_iterations 50 -verbose \
    -congestion_report_file $reports/$::env(OUTPUT)_congestion_repair.rpt
} else {
  global_route -end_incremental -congestion_report_file $reports/$::env(OUTPUT)_congestion_repair.rpt
}
estimate_parasitics -global_routing

# Report the slack on the routed estimate
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $reports/$::env(OUTPUT)_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 -corner fast > $reports/$::env(OUTPUT)_hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$::env(OUTPUT)_drv.rpt
report_design_area

write_guides $::env(STAGE_DIR)/$::env(OUTPUT).guide
write_db $::env(STAGE_DIR)/$::env(OUTPUT).odb
