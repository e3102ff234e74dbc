# Buffer ECO on the routed database

source flow/scripts/load_corners.tcl
read_db $::env(STAGE_DIR)/$::env(INPUT).odb

set ::clock_tree_built 1
source flow/scripts/timing.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set reports $::env(REPORT_DIR)
set output $::env(OUTPUT)

# Read the routed wires' parasitics at both corners
# The repair reads them again after each round. A net that it splits loses
# its parasitics, and its other loads would then be timed without wire. Read
# back, the split net keeps its extracted RC, and only the short new nets
# beside their loads go without.
proc eco_route_read_spef {} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(STAGE_DIR)/$::env(SPEF).spef
  }
}
eco_route_read_spef
source flow/scripts/vt_swap.tcl

# Report each corner's worst slack and the pins near their slew limit
proc eco_route_report {when} {
  set line "eco_route: $when"
  foreach corner {slow fast} {
    append line ", $corner"
    foreach {check delay} {setup max hold min} {
      set path [lindex [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack] 0]
      append line [format " %s %.1f" $check [expr {$path eq "" ? 1e30 : [get_property $path slack]}]]
    }
    append line " ps"
  }
  set pins [vt_slew_pins $::env(ECO_ROUTE_SLEW_LIMIT_PS)]
  append line ", [llength $pins] pins over $::env(ECO_ROUTE_SLEW_LIMIT_PS) ps of slew"
  puts $line
  return [llength $pins]
}
set slew_pins [eco_route_report before]

# Keep the other mode's setup
# The functional session writes the endpoints within 60 ps of its setup
# margin, and the shift session buffers none of them: a hold buffer before a
# data pin delays the functional paths into it too.
set guarded_pins [dict create]
if {[info exists ::env(ECO_ROUTE_GUARD)]} {
  set channel [open $::env(STAGE_DIR)/$::env(ECO_ROUTE_GUARD).guard]
  foreach name [split [string trim [read $channel]] "\n"] {
    if {$name ne ""} {
      dict set guarded_pins $name 1
    }
  }
  close $channel
  puts "eco_route: [dict size $guarded_pins] endpoints kept for the functional mode's setup"
} else {
  set names {}
  foreach path [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 \
                  -unique_paths_to_endpoint -slack_max [expr {$::env(ECO_ROUTE_SETUP_MARGIN_PS) + 60}]] {
    lappend names [get_full_name [get_property $path endpoint]]
  }
  set channel [open $::env(STAGE_DIR)/$output.guard w]
  puts $channel [join [lsort -unique $names] "\n"]
  close $channel
  puts "eco_route: [llength [lsort -unique $names]] endpoints within [expr {$::env(ECO_ROUTE_SETUP_MARGIN_PS) + 60}] ps of setup written to $output.guard"
}

# Find the wires that the finished route split on a gcell line
# The router writes a wire that crossed one of its tile edges as two pieces,
# the first with a truncated end on the edge. Read back, a truncated end on a
# pin counts as the pin's connection, and the tile west or south of the edge
# then holds the pin without any of its access points, so detailed_route stops
# with DRT-1231 in its first pass whatever the ECO changed (top-route-10,
# u_landing2.g_entry[2].stored_data[90]_reg/SE on net6267). These nets are
# routed again from their guides.
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set step_x [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
set step_y [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]
set split_nets {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  $decoder begin $wire
  set last {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
      set last {}
      continue
    }
    if {$op != $odb::dbWireDecoder_POINT && $op != $odb::dbWireDecoder_POINT_EXT} {
      continue
    }
    if {$op == $odb::dbWireDecoder_POINT} {
      lassign [$decoder getPoint] x y
      set ext -1
    } else {
      lassign [$decoder getPoint_ext] x y ext
    }
    if {[llength $last]} {
      lassign $last last_x last_y last_ext
      set along ""
      if {$y == $last_y && $x != $last_x} {
        set along [list $last_x $x [lindex $grid_x 0] $step_x]
      } elseif {$x == $last_x && $y != $last_y} {
        set along [list $last_y $y [lindex $grid_y 0] $step_y]
      }
      if {[llength $along]} {
        lassign $along from to origin step
        if {($last_ext == 0 && ($from - $origin) % $step == 0) || ($ext == 0 && ($to - $origin) % $step == 0)} {
          lappend split_nets [$net getName]
          break
        }
      }
    }
    set last [list $x $y $ext]
  }
}
puts "eco_route: [llength $split_nets] nets with a wire split on a gcell line: $split_nets"

# Record every cell's place and master to find what the repair touches
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set cells_before [llength [$block getInsts]]

# Keep the incremental route's congestion passes few, and leave what they do
# not clear to the detailed router: with 296 hold buffers in the packed landing
# registers, the top's shift session spent over an hour in the global router's
# maze passes (top-route-12).
global_route -start_incremental -congestion_iterations 5 -allow_congestion

# Give every output port a buffer of its own
# Sign-off wants a buffer between each port and the logic. The partition's
# clock tree stage orders its scan chains again, and on part-route-14 it joined
# the new last flops of chains 0 and 1 to scan_out[0] and scan_out[1] directly,
# so their port buffers drove nothing and went with the old hops' buffers. A
# port whose net has another driver than one buffer, or another load, gets a
# buffer at the port, which the legalization below moves onto a site.
proc eco_route_port_buffers {block cell} {
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "eco_route: no cell $cell for the port buffers"
  }
  set added {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ne "SIGNAL" || [$bterm getNet] eq "NULL"} {
      continue
    }
    set net [$bterm getNet]
    set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    if {[llength $drivers] == 1 && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 1
        && [regexp {^BUFx\w+_ASAP7_75t_\w+$} [[[[lindex $drivers 0] getInst] getMaster] getName]]} {
      continue
    }
    set index [llength $added]
    set buffer [odb::dbInst_create $block $master eco_port_buffer_$index]
    set port_net [odb::dbNet_create $block eco_port_net_$index]
    $bterm disconnect
    $bterm connect $port_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend added [$bterm getName]
  }
  if {[llength $added]} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect
  }
  puts "eco_route: [llength $added] port buffers added: $added"
  return [llength $added]
}
if {[eco_route_port_buffers $block $::env(ECO_ROUTE_PORT_BUFFER)]} {
  eco_route_read_spef
}

# Repair slew with buffers
# The margins of this stage count against the routed database's extraction.
if {$slew_pins} {
  set_max_transition $::env(ECO_ROUTE_SLEW_LIMIT_PS) [current_design]
  repair_design
  set_max_transition 1e6 [current_design]
  eco_route_read_spef
}

# Buffer each endpoint under the hold margin, one buffer a round
# A buffer goes in front of the failing pin alone, beside its cell, and only
# where the pin keeps the setup margin.
set dbu [$block getDbUnitsPerMicron]
set buffers 0
for {set round 1} {$round <= $::env(ECO_ROUTE_HOLD_ROUNDS)} {incr round} {
  set ends {}
  foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                  -unique_paths_to_endpoint -slack_max $::env(ECO_ROUTE_HOLD_MARGIN_PS)] {
    set pin [get_property $path endpoint]
    if {[llength [get_cells -quiet -of_objects $pin]]} {
      lappend ends $pin
    }
  }

  # Check setup only now: a path query drops the path ends of the one before
  set chosen {}
  set guarded 0
  foreach pin $ends {
    set setup [lindex [find_timing_paths -path_delay max -to $pin] 0]
    if {[dict exists $guarded_pins [get_full_name $pin]]
        || ($setup ne "" && [get_property $setup slack] < $::env(ECO_ROUTE_SETUP_MARGIN_PS))} {
      incr guarded
    } else {
      lappend chosen $pin
    }
  }
  foreach pin $chosen {
    # Put a buffer for a partition's pin at the pin, not at the block's corner
    # At the corner of u_part1, 160 um below its configuration pins, the
    # top's 296 shift buffers ran their wires up the channels and left the
    # detailed router 33,493 markers (top-route-12).
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock]} {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    } else {
      set box [$inst getBBox]
      set x [$box xMin]
      set y [$box yMin]
    }
    insert_buffer -buffer_cell $::env(ECO_ROUTE_HOLD_BUFFER) -load_pins $pin \
      -buffer_name eco_hold_buffer -net_name eco_hold_net \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  incr buffers [llength $chosen]
  eco_route_read_spef
  puts [format "eco_route: hold round %d, %d buffers, %d endpoints kept for setup, worst hold now %.1f ps" \
    $round [llength $chosen] $guarded [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  if {![llength $chosen]} {
    break
  }
}
puts "eco_route: [expr {[llength [$block getInsts]] - $cells_before}] cells added, $buffers of them hold buffers"

# Leave the database as it is when nothing was repaired
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
    incr changed
  }
}
if {!$changed && [llength [$block getInsts]] == $cells_before} {
  puts "eco_route: nothing under the margins, $output written unchanged"
  file copy -force $::env(STAGE_DIR)/$::env(SPEF).spef $::env(STAGE_DIR)/$output.spef
  file copy -force $::env(STAGE_DIR)/$::env(INPUT).odb $::env(STAGE_DIR)/$output.odb

  # Date the copies now: file copy keeps the input's time, and make would run
  # the stage again on every call
  foreach suffix {spef odb} {
    file mtime $::env(STAGE_DIR)/$output.$suffix [clock seconds]
  }
  exit
}
eco_route_report repaired

# Legalize only the new and resized cells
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
puts "eco_route: [dict size $rerouted] nets to route"

# Route the changed nets globally, then every unrouted net in detail
# Every other net keeps its wires and its guides.
global_route -end_incremental -allow_congestion
dict for {name net} $rerouted {
  if {![llength [$net getGuides]]} {
    error "eco_route: net $name has no guides to route"
  }
}
detailed_route \
  -output_drc $reports/${output}_drc.rpt \
  -droute_end_iter $::env(ECO_ROUTE_DROUTE_END_ITER) \
  -verbose 1

# Stop on any marker that the router leaves
if {![file exists $reports/${output}_drc.rpt]} {
  error "eco_route: the router wrote no marker report"
}
set report [open $reports/${output}_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $report]]
close $report
puts "eco_route: $markers markers left"
if {$markers} {
  write_db $::env(STAGE_DIR)/${output}_failed.odb
  error "eco_route: detailed routing left $markers markers ($reports/${output}_drc.rpt)"
}

# Write the database, then extract the new wires for the next session
# extract_parasitics drops the router's patches from the database, so it
# comes after write_db: written after it, top-route-11's database lost its
# patches and sign-off found 14,837 M2 minimum-area markers.
write_db $::env(STAGE_DIR)/$output.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(STAGE_DIR)/$output.spef
