# Hold repair in the scan shift mode on the global routes
#
# The shift stage repairs shift-mode hold on placement estimates, before global
# route. Global route's functional repair then moves and buffers cells that the
# shift mode also times, and the routed wires differ from the estimate:
# part-route-7 missed shift hold by 17.5 ps at SS on 11 write-pointer
# synchronizers (estimate +1.7 ps at the shift stage), and top-route-5 by
# 45.5 ps on 38 cfg_data inputs, which the wire-length repair had buffered
# after the shift stage. This stage reads the shift constraints and libraries
# again, routes globally, repairs hold on the routed estimate at both corners
# and routes what moved, so that the detailed router sees every buffer from
# the start and no ECO reroute is needed for shift.

source flow/scripts/load_corners.tcl
read_db $::env(STAGE_DIR)/$::env(INPUT).odb

set ::clock_tree_built 1
source flow/scripts/timing.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]

# The scan clock's path stays as the shift stage balanced it
source flow/scripts/scan_clock.tcl
scan_clock_keep scan_clk

set reports $::env(REPORT_DIR)
set_global_routing_layer_adjustment $::env(MIN_LAYER)-$::env(MAX_LAYER) $::env(LAYER_ADJUSTMENT)
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $reports/$::env(OUTPUT)_congestion.rpt
estimate_parasitics -global_routing

# Read the constraints again on the routed estimate where the level asks
# The ports' budgets count from the register nearest the mean arrival, which
# the constraints choose when they are read. Read before any parasitics, the
# top chose a register that the routed estimate puts well before the mean:
# its 512 rec_data outputs read -46.2 ps of hold, and the repair inserted
# 2,581 buffers, which took hold buffers to 9.31% of the cell area (limit 8%).
# Read again here, the worst endpoint is a synchronizer at -21.9 ps and the
# outputs pass. The partition's run (part-route-8) did not read them again.
if {[info exists ::env(SHIFT_ROUTE_REREAD)] && $::env(SHIFT_ROUTE_REREAD)} {
  array unset ::clock_arrival::chosen
  source flow/scripts/timing.tcl
  set_propagated_clock [all_clocks]
}
set before [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "groute_shift: shift hold WNS %.1f ps on the routed estimate" $before]
report_checks -path_delay min -group_path_count 5 -digits 1 -corner slow > $reports/$::env(OUTPUT)_hold_slow_before.rpt

# Ask more of the paths whose two ends the estimate places apart
# On part-route-7's global routes the estimate put every register's shift
# clock 29.5 to 48.5 ps later than the extracted wires did (38.7 ps on
# average). A path whose launch and capture registers hang from different
# functional trees, or whose launch is a port timed from the mean arrival,
# does not see that shift cancel. Between this estimate and the extracted
# wires, endpoints across the trees lost 11 to 21 ps of hold slack at SS (the
# write pointer's synchronizers, the stream's valid flags), those fed by a
# data input up to 9 ps, the first register of a chain, at the end of a scan
# input's long wire, 34 ps, and those within one tree at most 12 ps, 2 ps on
# average. Their capture clock pins get extra hold
# uncertainty in this session alone, so the repair gives them that margin;
# the constraints themselves are unchanged.
proc shift_route_tree_of {sinks} {
  set tree [dict create]
  foreach {root pins} $sinks {
    foreach pin $pins {
      # The database escapes the brackets of a flattened name, the timer not
      dict set tree [string map {\\ {}} $pin] $root
    }
  }
  return $tree
}
set sinks {}
foreach root $::env(CLOCK_PORTS) {
  lappend sinks $root [scan_clock_sinks ${root}_root]
}
set tree [shift_route_tree_of $sinks]

# Trees of the registers that the port budgets count from
# A data input whose capture register hangs from another tree than its
# budget's reference register crosses the trees as a register path does. In
# part-route-9 strm_ready counted from a ch_clk register (398.6 ps at SS in
# shift) and was captured on the mrg_clk tree (508.1 ps): with the 12 ps of a
# port it read +8.1 ps here and -9.6 ps on the extracted wires. At the top,
# cfg_valid counted from a mrg_clk register and was captured on the host_clk
# tree (-11.9 ps at FF in top-route-7).
set reference_trees {}
foreach key [array names ::clock_arrival::chosen] {
  if {[regexp {^[^,]*,(.*)$} $key -> label] && [dict exists $tree $label]} {
    set root [dict get $tree $label]
    if {$root ni $reference_trees} {
      lappend reference_trees $root
    }
    puts "groute_shift: port budgets count from $label on the $root tree"
  }
}
if {![llength $reference_trees]} {
  error "groute_shift: no port budget's reference register lies on a tree of $::env(CLOCK_PORTS)"
}
set cross_extra $::env(SHIFT_ROUTE_CROSS_EXTRA_PS)
set port_extra $::env(SHIFT_ROUTE_PORT_EXTRA_PS)
set scan_in_extra $::env(SHIFT_ROUTE_SCAN_IN_EXTRA_PS)
set window [expr {$::env(SHIFT_ROUTE_HOLD_MARGIN_PS) + max($cross_extra, $port_extra, $scan_in_extra)}]
set cross 0
set ports 0
set cross_ports 0
set marked [dict create]
# Read every path first: a new uncertainty frees the timer's paths
set found {}
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $window] {
  lappend found [list [get_full_name [get_property $path endpoint]] \
    [get_full_name [get_property $path startpoint]] [get_property $path slack]]
}
set probe {}
foreach item $found {
  lassign $item end start slack
  if {![regexp {^(.*)/[^/]+$} $end -> capture_inst]} {
    continue
  }
  set capture_clk "$capture_inst/CLK"
  if {![dict exists $tree $capture_clk] || [dict exists $marked $capture_clk]} {
    continue
  }
  set extra 0
  if {[string first / $start] < 0} {
    # A scan input runs one long wire to its chain's first register
    set extra [expr {[string match scan_in* $start] ? $scan_in_extra : $port_extra}]
    if {[dict get $tree $capture_clk] ni $reference_trees} {
      set extra [expr {max($extra, $cross_extra)}]
      incr cross_ports
    }
    incr ports
  } elseif {[regexp {^(.*)/[^/]+$} $start -> launch_inst] && [dict exists $tree $launch_inst/CLK]
            && [dict get $tree $launch_inst/CLK] ne [dict get $tree $capture_clk]} {
    # The startpoint is the launching register's output pin
    set extra $cross_extra
    incr cross
  }
  if {$extra > 0} {
    # A pin's uncertainty takes the place of its clock's, so add the clock's
    set_clock_uncertainty -hold [expr {$extra + $::env(SHIFT_HOLD_UNCERTAINTY_PS)}] [get_pins $capture_clk]
    dict set marked $capture_clk $extra
    if {![llength $probe]} {
      set probe [list $end $slack $extra]
    }
  }
}
# See that the first endpoint's slack moved by its extra margin
if {[llength $probe]} {
  lassign $probe end before extra
  set after [get_property [lindex [find_timing_paths -path_delay min -to [get_pins $end]] 0] slack]
  if {abs($before - $after - $extra) > 0.05} {
    error "groute_shift: the extra margin moved $end from $before to $after ps, not by $extra"
  }
}
puts "groute_shift: extra hold margin on $cross endpoints across trees (+$cross_extra ps) and $ports from ports (+$port_extra ps, scan inputs +$scan_in_extra ps, +$cross_extra ps for $cross_ports of them on another tree than their budget's reference)"
set extra_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "groute_shift: shift hold WNS %.1f ps with the extra margins" $extra_wns]

# Repair inside an incremental session where the level allows it (see groute.tcl)
# Where the level routes everything again after the repair, the new routes can
# undo it: at the top, 38 cfg_data inputs read -13 ps without the extra margin
# after the first round (the first top-route-6 attempt). A round follows while
# the worst endpoint misses its margin, up to three; the partition's first
# round ended at +3.0 ps and took no second.
set full_reroute [expr {[info exists ::env(REPAIR_REROUTE)] && $::env(REPAIR_REROUTE) eq "full"}]
for {set round 1} {$round <= 3} {incr round} {
  if {!$full_reroute} {
    global_route -start_incremental
  }
  hold_cells_free
  repair_timing -hold -hold_margin $::env(SHIFT_ROUTE_HOLD_MARGIN_PS) -max_buffer_percent 20
  hold_cells_bar
  detailed_placement
  mirror_cells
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
  set after [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts [format "groute_shift: shift hold WNS %.1f ps after repair round %d" $after $round]
  if {$after >= 0} {
    break
  }
}

report_tns -min -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1 -corner fast > $reports/$::env(OUTPUT)_hold_fast.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 -corner slow > $reports/$::env(OUTPUT)_hold_slow.rpt
report_design_area

# Tie the new buffers' supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

write_guides $::env(STAGE_DIR)/$::env(OUTPUT).guide
write_db $::env(STAGE_DIR)/$::env(OUTPUT).odb
