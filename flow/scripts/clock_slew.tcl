# Repeaters on clock nets over the slew limit, on the routed database
#
# The buffer ECO repairs slew with repair_design, which leaves clock nets
# alone, and the swap ECO's faster driver does not help where the wire's own
# resistance makes the slew. top-route-13 reached sign-off with one pin over
# 320 ps at every corner: the input of the leaf-split buffer
# clkleafsplit_63_mrg_clk, 355 ps at SS, at the far end of a 196 um branch of
# clknet_1_1__leaf_mrg_clk_root_regs, whose split buffers sit at their
# registers' centres. This stage puts one repeater in front of the pins over
# the limit on each clock net, beside the last load before them on the way
# from the driver, so that the driver's net ends where its other loads are,
# then routes the changed nets and extracts them again. It stops with an
# error when a pin over the limit is on a data net, or when a clock pin stays
# over the limit after the repair.

source flow/scripts/load_corners.tcl
read_db $::env(STAGE_DIR)/$::env(INPUT).odb

set ::clock_tree_built 1
source flow/scripts/timing.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(REPORT_DIR)
set output $::env(OUTPUT)
set limit $::env(CLOCK_SLEW_LIMIT_PS)

proc clock_slew_read_spef {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}
clock_slew_read_spef $::env(STAGE_DIR)/$::env(SPEF).spef
source flow/scripts/vt_swap.tcl
source flow/scripts/route_splits.tcl

# Each corner's worst slack, and the pins over the limit with their slew
proc clock_slew_report {when} {
  set line "clock_slew: $when"
  foreach corner {slow fast} {
    append line ", $corner"
    foreach {check delay} {setup max hold min} {
      set path [lindex [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack] 0]
      append line [format " %s %.1f" $check [expr {$path eq "" ? 1e30 : [get_property $path slack]}]]
    }
    append line " ps"
  }
  set pins [vt_slew_pins $::env(CLOCK_SLEW_LIMIT_PS)]
  append line ", [llength $pins] pins over $::env(CLOCK_SLEW_LIMIT_PS) ps of slew"
  puts $line
  foreach name $pins {
    set pin [get_pins $name]
    puts [format "clock_slew:   %s slew %.1f ps, latest arrival %.1f ps" $name \
      [get_property $pin slew_max] [get_property $pin arrival_max_rise]]
  }
  return $pins
}

# The place of a pin in microns
proc clock_slew_xy {pin} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  if {!$found} {
    set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

set pins [clock_slew_report before]

# Group the pins by net, and refuse pins on data nets
set by_net [dict create]
set data_pins {}
foreach name $pins {
  set pin [get_pins $name]
  set net [get_nets -of_objects $pin]
  if {[[sta::sta_to_db_net $net] getSigType] ne "CLOCK"} {
    lappend data_pins $name
    continue
  }
  dict lappend by_net [get_full_name $net] $pin
}
if {[llength $data_pins]} {
  error "clock_slew: [llength $data_pins] pins over the limit on data nets, which the buffer ECO repairs: $data_pins"
}

if {![dict size $by_net]} {
  puts "clock_slew: no clock pin over the limit, $output written unchanged"
  file copy -force $::env(STAGE_DIR)/$::env(SPEF).spef $::env(STAGE_DIR)/$output.spef
  file copy -force $::env(STAGE_DIR)/$::env(INPUT).odb $::env(STAGE_DIR)/$output.odb
  # Date the copies now: file copy keeps the input's time
  foreach suffix {spef odb} {
    file mtime $::env(STAGE_DIR)/$output.$suffix [clock seconds]
  }
  exit
}

set split_nets [route_split_nets $block]
puts "clock_slew: [llength $split_nets] nets with a wire split on a gcell line: $split_nets"

# Record every cell's place and master to find what the repair touches
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

global_route -start_incremental -congestion_iterations 5 -allow_congestion

# One repeater a net, for the pins over the limit
# The repeater goes beside the load that lies farthest from the driver among
# those nearer to it than every pin over the limit, where the routed branch
# already runs; with no such load, halfway from the driver to the pins.
set repeaters {}
dict for {name over} $by_net {
  set net [get_nets $name]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    error "clock_slew: net $name has [llength $driver] drivers"
  }
  lassign [clock_slew_xy $driver] driver_x driver_y
  set over_names [lmap pin $over {get_full_name $pin}]
  set nearest_over 1e30
  set over_x 0.0
  set over_y 0.0
  foreach pin $over {
    lassign [clock_slew_xy $pin] x y
    set nearest_over [expr {min($nearest_over, abs($x - $driver_x) + abs($y - $driver_y))}]
    set over_x [expr {$over_x + $x / [llength $over]}]
    set over_y [expr {$over_y + $y / [llength $over]}]
  }
  set anchor ""
  set anchor_distance -1
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    if {[get_full_name $pin] in $over_names} {
      continue
    }
    lassign [clock_slew_xy $pin] x y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$distance < $nearest_over && $distance > $anchor_distance} {
      set anchor $pin
      set anchor_distance $distance
      set place [list $x $y]
    }
  }
  if {$anchor eq ""} {
    set place [list [expr {($driver_x + $over_x) / 2}] [expr {($driver_y + $over_y) / 2}]]
    set where "halfway to them"
  } else {
    set where "beside [get_full_name $anchor]"
  }
  insert_buffer -buffer_cell $::env(CLOCK_SLEW_BUFFER) -load_pins $over \
    -buffer_name clock_slew_buffer -net_name clock_slew_net -location $place
  puts [format "clock_slew: %s, repeater for %d pins (%s) %s at (%.1f, %.1f) um" \
    $name [llength $over] [join $over_names " "] $where {*}$place]
}

# Find the new cells, and mark their output nets as clock nets
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    continue
  }
  lappend repeaters $inst
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      [$iterm getNet] setSigType CLOCK
    }
  }
}
puts "clock_slew: [llength $repeaters] repeaters of $::env(CLOCK_SLEW_BUFFER)"

# Legalize only the new cells
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![$inst isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
foreach inst $repeaters {
  lassign [$inst getLocation] x y
  puts [format "clock_slew: %s placed at (%.1f, %.1f) um" [$inst getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Take the wires off every net whose pins changed or moved
set rerouted [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set rerouted [$net getName] $net
    }
  }
}
foreach name $split_nets {
  dict set rerouted $name [$block findNet $name]
}
dict for {name net} $rerouted {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "clock_slew: [dict size $rerouted] nets to route: [dict keys $rerouted]"

# Route the changed nets globally, then every unrouted net in detail
global_route -end_incremental -allow_congestion
dict for {name net} $rerouted {
  if {![llength [$net getGuides]]} {
    error "clock_slew: net $name has no guides to route"
  }
}
detailed_route \
  -output_drc $reports/${output}_drc.rpt \
  -droute_end_iter $::env(CLOCK_SLEW_DROUTE_END_ITER) \
  -verbose 1

# Stop on any marker that the router leaves
if {![file exists $reports/${output}_drc.rpt]} {
  error "clock_slew: the router wrote no marker report"
}
set report [open $reports/${output}_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $report]]
close $report
puts "clock_slew: $markers markers left"
if {$markers} {
  write_db $::env(STAGE_DIR)/${output}_failed.odb
  error "clock_slew: detailed routing left $markers markers ($reports/${output}_drc.rpt)"
}

# Write the database, then extract the new wires
# extract_parasitics drops the router's patches from the database, so it
# comes after write_db (see flow/scripts/eco_route.tcl).
write_db $::env(STAGE_DIR)/$output.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(STAGE_DIR)/$output.spef

# Judge the result on its own extraction
clock_slew_read_spef $::env(STAGE_DIR)/$output.spef
set left [clock_slew_report after]
dict for {name over} $by_net {
  foreach pin $over {
    set pin [get_pins [get_full_name $pin]]
    puts [format "clock_slew:   %s now slew %.1f ps, latest arrival %.1f ps" [get_full_name $pin] \
      [get_property $pin slew_max] [get_property $pin arrival_max_rise]]
  }
}
if {[llength $left]} {
  error "clock_slew: [llength $left] pins stay over $limit ps after the repair: $left"
}
