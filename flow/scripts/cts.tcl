# Clock tree

source flow/scripts/load_corners.tcl
read_db $::env(STAGE_DIR)/$::env(INPUT).odb
source flow/scripts/timing.tcl
source flow/scripts/schedule.tcl
source flow/scripts/clock_root.tcl
source flow/scripts/clock_gates.tcl
source flow/scripts/clock_balance.tcl
source $::env(SKEW_SCHEDULE)
if {[info exists ::env(CLOCK_TRUNK)]} {
  source $::env(CLOCK_TRUNK)
}
set_dont_use $::env(DONT_USE_CELLS)

# Give every clock gate a strong drive at the tree's threshold voltage
# The netlist's ICGx1 at RVT took 29 to 67 ps at SS, and the tree builder
# delays every free register to the slowest gated branch.
set vt $::env(CLOCK_VT)
clock_gates_resize ICGx4_ASAP7_75t_$vt

# Split the largest clock gates
clock_gates_clone $::env(CLOCK_GATE_LIMIT)

# Bring each clock's mux to its port and hold it there
# The tree builder otherwise moves the root's driver to the middle of the sinks.
set roots {}
foreach port $::env(CLOCK_PORTS) {
  lappend roots {*}[clock_root_place $port]
}
detailed_placement
foreach inst $roots {
  $inst setPlacementStatus FIRM
  puts "clock_root: [$inst getName] at [lmap value [$inst getLocation] {format %.2f [expr {$value / 1000.0}]}]"
}

# Take the scheduled clock pins off the tree, each on a net of its own
# A group's pins can lie 100 um apart, so each gets its own buffer.
set detached {}
foreach {group clock offset pins} $skew_schedule {
  set index 0
  foreach pin $pins {
    dict set detached ${group}_$index [schedule_detach ${group}_$index [list $pin]]
    incr index
  }
}

# Build the register trees
# The buffers are the flops' threshold voltage. Clock wires are estimated on
# M5, where the tree is routed. The tree builder takes the clock gates for
# macros, and grouped them by four within 94 um by default, which gave their
# tree one level more in places and 25 delay buffers on ch_clk against 14.
clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_$vt \
  -buf_list [list BUFx4_ASAP7_75t_$vt BUFx8_ASAP7_75t_$vt BUFx12f_ASAP7_75t_$vt] \
  -sink_clustering_enable \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 40 \
  -macro_clustering_size 10 \
  -macro_clustering_max_diameter 30 \
  -repair_clock_nets
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
estimate_parasitics -placement

# Trim the delay chains that overshoot, then delay the earliest gates
# Gates more than 40 ps ahead of the latest register are delayed, half the
# skew limit, since the extracted spread has come out 19 ps wider than the
# placement estimate.
foreach clock [all_clocks] {
  clock_balance_trim [get_name $clock]
  clock_balance_pad [get_name $clock] BUFx12f_ASAP7_75t_$vt 40.0
}

# Hang each scheduled pin at its group's offset
# Groups that the level's own trunk carries wait for it.
set trunk_nets {}
foreach {group clock offset pins} $skew_schedule {
  for {set index 0} {$index < [llength $pins]} {incr index} {
    if {[info exists clock_trunk_groups] && $group in $clock_trunk_groups} {
      lappend trunk_nets [dict get $detached ${group}_$index]
      set trunk_clock $clock
      set trunk_offset $offset
      continue
    }
    schedule_attach ${group}_$index $clock $offset [dict get $detached ${group}_$index] BUFx12f_ASAP7_75t_$vt
  }
}

# Bring the leaves into a tighter window where the level asks for one
# This follows the taps of the scheduled groups, which load the tree.
if {[info exists ::env(CLOCK_LEAF_WINDOW_PS)]} {
  foreach clock [all_clocks] {
    clock_balance_leaves [get_name $clock] BUFx2_ASAP7_75t_$vt $::env(CLOCK_LEAF_WINDOW_PS) $::env(CLOCK_LEAF_SLEW_PS)
  }
}

# Build the trunk from the clock port
if {[llength $trunk_nets]} {
  clock_trunk_build $trunk_clock $trunk_offset $trunk_nets BUFx12f_ASAP7_75t_$vt \
    [list BUFx4_ASAP7_75t_$vt BUFx12f_ASAP7_75t_$vt]
}

# Legalize the tree
detailed_placement
schedule_check_heads $skew_schedule

# Read the constraints again so that port budgets count from the tree's mean arrival
source flow/scripts/timing.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
schedule_report $skew_schedule

# Order the scan chains clock net by clock net, where the level asks for it
# Hops between clock nets took about two thirds of the partition's hold
# buffers, on scan inputs (part-route-12).
if {[info exists ::env(SCAN_ORDER_PORTS)]} {
  source flow/scripts/scan_reorder.tcl
  scan_order_chains $::env(SCAN_ORDER_PORTS)
  estimate_parasitics -placement
}

# Repair setup, then hold at both corners
# Hold keeps a margin for the difference between the placement estimate and
# the extracted wires.
repair_timing -setup -repair_tns 100 -skip_last_gasp
hold_cells_free
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent 20
hold_cells_bar
detailed_placement
mirror_cells
if {[catch {check_placement -verbose} message]} {
  error "illegal placement: $message"
}
estimate_parasitics -placement

# Report the tree and the slack
set reports $::env(REPORT_DIR)
report_clock_skew
schedule_report $skew_schedule
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 -corner fast > $reports/cts_hold_fast.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 -corner slow > $reports/cts_hold_slow.rpt
report_design_area
schedule_check_heads $skew_schedule

write_db $::env(STAGE_DIR)/$::env(OUTPUT).odb
