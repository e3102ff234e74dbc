# Hold repair in the scan shift mode
#
# The functional constraints time no path of the shift mode: in shift every
# tree hangs from scan_clk, so a synchronizer's first stage (left off the
# chains) captures from another tree's flop as a same-clock path, and the
# stream outputs and test inputs have the shift budgets. This stage reads the
# shift constraints alone and repairs hold at both corners, with the same
# margin as the functional repair. Its buffers lie on paths that the
# functional constraints leave with room: clock crossings under a max delay,
# and ports with over 200 ps of functional setup slack.

source flow/scripts/load_corners.tcl
read_db $::env(STAGE_DIR)/$::env(INPUT).odb

set ::clock_tree_built 1
source flow/scripts/timing.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Balance the two trees in shift before repairing hold
# Both hang from scan_clk in shift, and the partition's ch_clk mux sits at the
# far edge from the scan_clk port, so its sinks came 300 ps after the mrg_clk
# ones and every path from a mrg_clk flop into a ch_clk flop or synchronizer
# missed hold. A delay line on the earlier tree's
# scan_clk mux input closes the gap in shift alone; the functional clocks do
# not pass it.
# Buffer the scan clock's long wires first, as the repair at global route
# would buffer them in functional mode: the balance then sees the routed
# structure, and later stages keep it (scan_clock_keep). In part-route-6 the
# ch_clk side's long wire was buffered only at global route, after the delay
# line was sized, and shift hold missed by 85.9 ps on the extracted wires.
# The top builds its whole scan clock distribution, balanced, in the stage
# before this one (flow/top/scan_root.tcl) and sets SCAN_CLOCK_BUILT.
source flow/scripts/scan_clock.tcl
if {[info exists ::env(SCAN_CLOCK_BUILT)] && $::env(SCAN_CLOCK_BUILT)} {
  puts "shift_hold: scan_clk distribution built by an earlier stage, left as it is"
} else {
  repair_clock_nets
  estimate_parasitics -placement
  scan_clock_balance scan_clk $::env(CLOCK_PORTS) BUFx2_ASAP7_75t_$::env(CLOCK_VT)
}

report_worst_slack -min -digits 1
report_tns -min -digits 1
hold_cells_free
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent 20
hold_cells_bar
detailed_placement
mirror_cells
if {[catch {check_placement -verbose} message]} {
  error "illegal placement: $message"
}
estimate_parasitics -placement

set reports $::env(REPORT_DIR)
report_worst_slack -min -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1 -corner fast > $reports/shift_hold_fast.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 -corner slow > $reports/shift_hold_slow.rpt
report_design_area

# Tie the new buffers' supply pins now: global route marks the scan clock's
# buffers dont-touch, and global_connect then leaves them alone
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

write_db $::env(STAGE_DIR)/$::env(OUTPUT).odb
