# Threshold-voltage swaps on a routed database

# The R, L and SL flavours of an ASAP7 cell differ only in their implant
# layer, so a swap keeps every wire and needs no new route.
set ::vt_order {R L SL}

# Name the flavour of a master one step faster (1) or slower (-1)
proc vt_neighbour {master step} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> base vt]} {
    return ""
  }
  set index [expr {[lsearch $::vt_order $vt] + $step}]
  if {$index < 0 || $index >= [llength $::vt_order]} {
    return ""
  }
  set name $base[lindex $::vt_order $index]
  if {[get_lib_cells -quiet */$name] eq ""} {
    return ""
  }
  return $name
}

# Worst slack of any path through a cell's pins
proc vt_cell_slack {inst min_max} {
  set worst 1e30
  foreach pin [get_pins -quiet -of_objects $inst] {
    set slack [get_property $pin slack_$min_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Cells of a path's data part
# A path's pins run back from its endpoint through the launch register into
# the clock tree, which must keep its cells. Registers are taken all, only the
# launching one, or none.
proc vt_path_cells {end {registers all}} {
  set cells {}
  set first 1
  foreach pin [[$end path] pins] {
    set inst [$pin instance]
    set cell [$inst liberty_cell]
    if {$cell eq "NULL"} {
      break
    }
    if {[get_property $pin is_register_clock]} {
      if {$registers ne "none"} {
        lappend cells $inst
      }
      break
    }
    set register [regexp {^(DFF|SDF|DHL|DLL|ICG)} [get_name $cell]]
    if {!$register || $registers eq "all" || ($registers eq "launch" && !$first)} {
      lappend cells $inst
    }
    set first 0
  }
  return $cells
}

# Cells of the data paths that miss setup
proc vt_setup_cells {path_count} {
  set cells [dict create]
  foreach end [find_timing_paths -path_delay max -group_path_count $path_count \
                 -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 0.0] {
    foreach inst [vt_path_cells $end] {
      dict set cells [get_full_name $inst] $inst
    }
  }
  return $cells
}

# Speed up the cells of failing setup paths one flavour at a time
# A cell is swapped only while its own hold slack stays above the margin by
# more than the swap can take (faster cells shorten hold paths too).
proc vt_swap_setup {rounds hold_margin_ps path_count} {
  set hold_floor [sta::time_ui_sta [expr {$hold_margin_ps + 10.0}]]
  set swaps 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set worst [sta::worst_slack_cmd max]
    if {$worst >= 0} {
      break
    }
    set chosen {}
    dict for {name inst} [vt_setup_cells $path_count] {
      set faster [vt_neighbour [get_name [$inst liberty_cell]] 1]
      if {$faster ne "" && [vt_cell_slack $inst min] >= $hold_floor} {
        lappend chosen $name $faster
      }
    }
    set swapped 0
    foreach {name faster} $chosen {
      replace_cell $name $faster
      incr swapped
    }
    incr swaps $swapped
    puts [format "vt_swap: setup round %d, worst %.1f ps, %d cells swapped faster" \
      $round [sta::time_sta_ui $worst] $swapped]
    if {!$swapped} {
      break
    }
  }
  return $swaps
}

# Cells that another mode's setup needs as they are
set ::vt_guard [dict create]

# Name the cells of paths within a margin of setup, for another mode's session
proc vt_write_guard {path margin_ps} {
  set names [dict create]
  foreach end [find_timing_paths -path_delay max -group_path_count 20000 \
                 -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max $margin_ps] {
    foreach inst [vt_path_cells $end] {
      dict set names [get_full_name $inst] 1
    }
  }
  set channel [open $path w]
  puts $channel [join [lsort [dict keys $names]] "\n"]
  close $channel
  puts "vt_swap: [dict size $names] cells within $margin_ps ps of setup written to $path"
}

proc vt_read_guard {path} {
  set channel [open $path]
  foreach name [split [string trim [read $channel]] "\n"] {
    if {$name ne ""} {
      dict set ::vt_guard $name 1
    }
  }
  close $channel
  puts "vt_swap: [dict size $::vt_guard] cells kept for another mode's setup"
}

# Slow down cells on failing hold paths where setup allows
# The launching flop counts too, for paths whose other cells are already in
# the slowest flavour (top-route-4, -0.9 ps at an output FIFO's read address).
proc vt_swap_hold {rounds hold_margin_ps setup_margin_ps} {
  set target [sta::time_ui_sta $hold_margin_ps]
  set setup_floor [sta::time_ui_sta $setup_margin_ps]
  set swaps 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set worst [sta::worst_slack_cmd min]
    if {$worst >= $target} {
      break
    }
    set cells [dict create]
    foreach end [find_timing_paths -path_delay min -group_path_count 200 \
                   -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max $hold_margin_ps] {
      foreach inst [vt_path_cells $end launch] {
        dict set cells [get_full_name $inst] $inst
      }
    }
    set chosen {}
    set slowest 0
    set guarded 0
    dict for {name inst} $cells {
      set slower [vt_neighbour [get_name [$inst liberty_cell]] -1]
      if {$slower eq ""} {
        incr slowest
      } elseif {[dict exists $::vt_guard $name] || [vt_cell_slack $inst max] < $setup_floor} {
        incr guarded
      } else {
        lappend chosen $name $slower
      }
    }
    set swapped 0
    foreach {name slower} $chosen {
      replace_cell $name $slower
      incr swapped
    }
    incr swaps $swapped
    puts [format "vt_swap: hold round %d, worst %.1f ps, %d cells on the paths, %d swapped slower, %d already slowest, %d kept for setup" \
      $round [sta::time_sta_ui $worst] [dict size $cells] $swapped $slowest $guarded]
    if {!$swapped} {
      break
    }
  }
  return $swaps
}

# Pins over a fraction of their slew limit, worst first
# The design-wide limit is tightened for the query alone, so that the report
# names the pins within the margin as well, and then set far above the
# library's, which rules again.
proc vt_slew_pins {limit_ps} {
  set_max_transition $limit_ps [current_design]
  sta::with_output_to_variable report {
    report_check_types -max_slew -violators -digits 4
  }
  set_max_transition 1e6 [current_design]
  set pins {}
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+-[0-9.e]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Speed up the drivers of pins near their slew limit
# A faster flavour drives the same wire harder. Each driver is swapped once
# a round, and only while its hold slack stays above the margin.
# A round that leaves as many pins near the limit is taken back: where the
# wire's own resistance makes the slew, a stronger driver does not help.
proc vt_swap_slew {rounds limit_ps hold_margin_ps} {
  set hold_floor [sta::time_ui_sta [expr {$hold_margin_ps + 10.0}]]
  set swaps 0
  set pins [vt_slew_pins $limit_ps]
  for {set round 1} {$round <= $rounds} {incr round} {
    if {![llength $pins]} {
      break
    }
    set chosen [dict create]
    foreach name $pins {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        continue
      }
      foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
        set inst [get_cells -of_objects $driver]
        set faster [vt_neighbour [get_name [$inst liberty_cell]] 1]
        if {$faster ne "" && [vt_cell_slack $inst min] >= $hold_floor} {
          dict set chosen [get_full_name $inst] $faster
        }
      }
    }
    set original [dict create]
    dict for {name faster} $chosen {
      dict set original $name [get_name [[get_cells $name] liberty_cell]]
      replace_cell $name $faster
    }
    set left [vt_slew_pins $limit_ps]
    if {[llength $left] >= [llength $pins]} {
      dict for {name master} $original {
        replace_cell $name $master
      }
      puts [format "vt_swap: slew round %d, %d pins within the margin, %d drivers swapped faster and back, since no pin improved" \
        $round [llength $pins] [dict size $chosen]]
      break
    }
    incr swaps [dict size $chosen]
    puts [format "vt_swap: slew round %d, %d pins within the margin, %d drivers swapped faster, %d pins left" \
      $round [llength $pins] [dict size $chosen] [llength $left]]
    set pins $left
  }
  return $swaps
}
