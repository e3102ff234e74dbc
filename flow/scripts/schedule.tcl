# Scheduled clock groups

# Move a group's clock pins to a net of their own before the tree is built,
# so that the tree builder balances the registers alone.
proc schedule_detach {group pins} {
  set block [ord::get_db_block]
  set net [odb::dbNet_create $block schedule_${group}_clock]
  foreach name $pins {
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} {
      # The database keeps the netlist's escapes on bus-like instance names
      set iterm [$block findITerm [string map {[ \\[ ] \\]} $name]]
    }
    if {$iterm eq "NULL"} {
      error "schedule: no pin $name in group $group"
    }
    $iterm disconnect
    $iterm connect $net
  }
  return $net
}

# Arrival of a rising clock edge at a pin, in ps, at one corner
proc schedule_arrival {pin_name clock corner} {
  # Bring the arrivals up to date after an edit
  sta::worst_slack_cmd max
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL"} {
    set pin [sta::find_pin [string map {[ \\[ ] \\]} $pin_name]]
  }
  if {$pin eq "NULL"} {
    error "schedule: no pin $pin_name"
  }
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times $clock $corner]} {
    error "schedule: $clock reaches $pin_name with no rising edge at $corner"
  }
  return [sta::time_sta_ui [dict get $times $clock $corner]]
}

# Hang a detached group on the tree net whose arrival gives its offset
# The group gets one buffer at the centre of its pins, and the ten tree nets
# nearest the estimate are tried in turn. For the stream FIFO's corner pins
# the estimate ran 15 to 47 ps early, and the best net was the seventh. A
# buffer beside the tree net, to keep the long wire off the tree, came out up
# to 170 ps late, since it then drives that wire into the macro's clock pin.
proc schedule_attach {group clock offset net buffer_master} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $buffer_master]

  # Place the buffer at the centre of the group's pins
  set sum_x 0
  set sum_y 0
  set loads [$net getITerms]
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $loads]}]
  set y [expr {$sum_y / [llength $loads]}]
  set buffer [odb::dbInst_create $block $master schedule_${group}_buffer]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm Y] connect $net
  set input [$buffer findITerm A]

  # Rank the clock tree's nets by their driver's arrival and distance
  estimate_parasitics -placement
  set mean [mean_clock_arrival $clock slow]
  set target [expr {$mean + $offset}]
  set ranked {}
  set seen [dict create]
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]] && ![string match clkload* [$inst getName]] && ![string match delaybuf_* [$inst getName]]} {
      continue
    }
    # A tree buffer's input net serves too, which reaches back to the root
    foreach pin_name {Y A} {
      set pin [$inst findITerm $pin_name]
      if {$pin eq "NULL" || [$pin getNet] eq "NULL" || [dict exists $seen [[$pin getNet] getName]]} {
        continue
      }
      if {[catch {schedule_arrival [$inst getName]/$pin_name $clock slow} arrival]} {
        continue
      }
      dict set seen [[$pin getNet] getName] 1
      lassign [$pin getAvgXY] found driver_x driver_y
      set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($dbu)}]
      # Allow 25 ps for the buffer and 0.2 ps per um of wire
      set estimate [expr {$arrival + 25.0 + 0.2 * $distance}]
      lappend ranked [list [expr {abs($estimate - $target)}] [$pin getNet] $estimate]
    }
  }
  if {![llength $ranked]} {
    error "schedule: no tree net of $clock to hang $group on"
  }

  # Take each candidate's other loads and their arrival before the tap
  set candidates {}
  foreach candidate [lrange [lsort -real -index 0 $ranked] 0 9] {
    lassign $candidate gap source estimate
    set others {}
    foreach iterm [$source getITerms] {
      set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      if {[$iterm isInputSignal] && ![catch {schedule_arrival $pin_name $clock slow} before]} {
        lappend others $pin_name $before
      }
    }
    lappend candidates [list $source $estimate $others]
  }

  # Keep the tap with the least error against the plan plus twice the delay
  # that its wire adds to the tree net's other loads. Without that term both
  # last-value macros went on the register tree's root net and raised the
  # register mean by 16 ps.
  set best {}
  foreach candidate $candidates {
    lassign $candidate source estimate others
    $input connect $source
    estimate_parasitics -placement
    set arrival 0.0
    foreach iterm $loads {
      set arrival [expr {$arrival + [schedule_arrival [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $clock slow]}]
    }
    set arrival [expr {$arrival / [llength $loads]}]
    set shift 0.0
    foreach {pin_name before} $others {
      set shift [expr {max($shift, [schedule_arrival $pin_name $clock slow] - $before)}]
    }
    set score [expr {abs($arrival - $target) + 2.0 * $shift}]
    puts [format "schedule: %-18s tries %-40s estimate %+6.1f ps, achieved %+6.1f ps, tree %+5.1f ps" \
      $group [$source getName] [expr {$estimate - $mean}] [expr {$arrival - $mean}] $shift]
    if {![llength $best] || $score < [lindex $best 0]} {
      set best [list $score $source $arrival]
    }
    $input disconnect
  }
  lassign $best score source arrival
  $input connect $source
  puts [format "schedule: %-18s %s from %-40s planned %+5.0f ps, achieved %+6.1f ps at slow" \
    $group $clock [$source getName] $offset [expr {$arrival - $mean}]]
}

# Report each group's offset at every corner
proc schedule_report {schedule} {
  foreach {group clock offset pins} $schedule {
    foreach corner {slow fast} {
      set mean [mean_clock_arrival $clock $corner]
      set sum 0.0
      foreach pin $pins {
        set sum [expr {$sum + [schedule_arrival $pin $clock $corner]}]
      }
      set achieved [expr {$sum / [llength $pins] - $mean}]
      puts [format "schedule: %-18s %-5s planned %+5.0f ps, achieved %+6.1f ps, mean register arrival %5.1f ps" \
        $group $corner $offset $achieved $mean]
    }
  }
}
