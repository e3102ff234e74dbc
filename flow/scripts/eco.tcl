# Timing ECO on the routed database

source flow/scripts/load_corners.tcl
read_db $::env(STAGE_DIR)/$::env(INPUT).odb

# Count the port budgets from the built tree's mean arrival
set ::clock_tree_built 1
source flow/scripts/timing.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set reports $::env(REPORT_DIR)

# Read the routed wires' parasitics at both corners
# They come from a session of their own: extraction reorders the database's
# wires, and a detailed route after it in the same session read the untouched
# nets as 722,000 markers.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(STAGE_DIR)/$::env(INPUT).spef
}
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "eco: before, setup WNS %.1f ps, hold WNS %.1f ps" $setup $hold]

# Swap threshold voltages on the paths that miss
# A swap keeps the wires, so the extracted parasitics stay valid. On
# part-route-4 one round of 163 swaps took setup from -59.2 to +2.6 ps.
source flow/scripts/vt_swap.tcl
set setup_swaps [vt_swap_setup $::env(ECO_VT_ROUNDS) $::env(ECO_HOLD_MARGIN_PS) 500]
set hold_swaps [vt_swap_hold $::env(ECO_VT_ROUNDS) $::env(ECO_HOLD_MARGIN_PS) 20]
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "eco: %d cells swapped faster, %d slower; setup WNS %.1f ps, hold WNS %.1f ps" \
  $setup_swaps $hold_swaps $setup $hold]

# Record every cell's place and master to find what the repair touches
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Count the pins near their slew limit
set slew_limit [expr {[info exists ::env(ECO_SLEW_LIMIT_PS)] ? $::env(ECO_SLEW_LIMIT_PS) : ""}]
set slew_pins [expr {$slew_limit eq "" ? 0 : [llength [vt_slew_pins $slew_limit]]}]
puts "eco: $slew_pins pins over [expr {$slew_limit eq "" ? "no" : $slew_limit}] ps of slew"

# Repair slew, hold, then setup, and legalize only what moved
if {$::env(ECO_REPAIR) && ($setup < 0 || $hold < $::env(ECO_HOLD_MARGIN_PS) || $slew_pins)} {
  global_route -start_incremental

  # Keep the scan-input nets as they are where asked
  # Hold buffers beside the packer's flops left their scan-input pins without
  # an access point for the router (DRT-1231, part-route-6).
  if {$::env(ECO_KEEP_SCAN_NETS)} {
    set scan_nets [get_nets -quiet -of_objects [get_pins -quiet -hierarchical */SI]]
    set_dont_touch $scan_nets
    puts "eco: [llength $scan_nets] scan-input nets kept"
  }
  if {$slew_pins} {
    set_max_transition $slew_limit [current_design]
    repair_design
    set_max_transition 1e6 [current_design]
  }
  hold_cells_free
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS) -max_buffer_percent 20
  hold_cells_bar
  repair_timing -setup -repair_tns 100 -skip_last_gasp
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

  # Take the wires off every net of a new, moved or resized cell
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }

  # Take them off the nets of every cell beside a changed one too
  # A new cell can take a neighbour's pin access. The router then ripped up
  # that neighbour's kept net and stopped on it (DRT-1231, part-route-6).
  set reach [expr {round($::env(ECO_NEIGHBOUR_UM) * [$block getDbUnitsPerMicron])}]
  set boxes {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
  }
  set neighbours 0
  foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach area $boxes {
      lassign $area x0 y0 x1 y1
      if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $touched [$net getName]]} {
            dict set touched [$net getName] $net
            incr neighbours
          }
        }
        break
      }
    }
  }
  puts "eco: [dict size $touched] nets to reroute, $neighbours of them beside a changed cell"

  # Reroute the nets of pins that an earlier attempt's router could not reach
  # The router stops with DRT-1231 on a kept net whose pin lost its access
  # point to a new cell (part-route-6, part-route-7). The names come from that
  # attempt's log, escaped as the database spells them.
  if {[info exists ::env(ECO_EXTRA_PINS)]} {
    foreach name [split [string trim $::env(ECO_EXTRA_PINS)] " "] {
      if {$name eq "" || ![regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name]} {
        continue
      }
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $inst_name]]
      }
      if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
        error "eco: no pin $name to reroute"
      }
      set net [[$inst findITerm $pin_name] getNet]
      if {$net ne "NULL" && ![dict exists $touched [$net getName]]} {
        dict set touched [$net getName] $net
        puts "eco: [$net getName] rerouted for $name"
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental

  # Route only the touched nets
  # The routed database keeps every net's guides, and the detailed router
  # routes each net that has guides, over its old wires (722,430 markers at a
  # third of the first pass). Nets that keep their wires lose their guides.
  set kept 0
  foreach net [$block getNets] {
    if {![dict exists $touched [$net getName]] && [$net getWire] ne "NULL"} {
      foreach guide [$net getGuides] {
        odb::dbGuide_destroy $guide
      }
      incr kept
    }
  }
  puts "eco: $kept routed nets kept as they are"
  detailed_route \
    -droute_end_iter $::env(ECO_DROUTE_END_ITER) \
    -output_drc $reports/$::env(OUTPUT)_drc.rpt \
    -verbose 1
}
write_db $::env(STAGE_DIR)/$::env(OUTPUT).odb

# Extract the rerouted wires for the report, after the database is written
if {[info exists touched]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(STAGE_DIR)/$::env(OUTPUT).spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(STAGE_DIR)/$::env(OUTPUT).spef
  }
} else {
  # Keep the routed wires' parasitics beside the database, for the views
  file copy -force $::env(STAGE_DIR)/$::env(INPUT).spef $::env(STAGE_DIR)/$::env(OUTPUT).spef
}

# Report the slack on the extracted wires
puts [format "eco: after, setup WNS %.1f ps, hold WNS %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $reports/$::env(OUTPUT)_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 -corner fast > $reports/$::env(OUTPUT)_hold_fast.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 -corner slow > $reports/$::env(OUTPUT)_hold_slow.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$::env(OUTPUT)_drv.rpt
report_clock_skew
