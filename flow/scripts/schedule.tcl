# Scheduled clock groups

# The cell at the head of a clock net's buffer chain: the first cell upstream
# that is not a buffer or an inverter (a clock gate, a test mux), or an empty
# string at a port. Registers behind the same head see the same gating.
proc clock_far_head {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return [expr {$driver eq "" ? "" : [$driver getName]}]
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  error "schedule: no end to the buffer chain above [$net getName]"
}

# Move a group's clock pins to a net of their own before the tree is built,
# so that the tree builder balances the registers alone.
proc schedule_detach {group pins} {
  global schedule_heads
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

    # Note the gate or mux that clocks the pin in the netlist
    set head [clock_far_head [$iterm getNet]]
    if {[info exists schedule_heads($group)] && $schedule_heads($group) ne $head} {
      error "schedule: the pins of $group lie behind $schedule_heads($group) and $head"
    }
    set schedule_heads($group) $head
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
  global schedule_heads
  set block [ord::get_db_block]
  if {![info exists schedule_heads($group)]} {
    error "schedule: $group was not detached"
  }
  set head $schedule_heads($group)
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

      # Skip the trees behind other clock gates, which would gate the pin too
      if {[clock_far_head [$pin getNet]] ne $head} {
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
    error "schedule: no tree net of $clock behind [expr {$head eq "" ? "its port" : $head}] to hang $group on"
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

# Fail where a scheduled pin's clock no longer comes from its head in the netlist
proc schedule_check_heads {schedule} {
  global schedule_heads
  set block [ord::get_db_block]
  set checked 0
  foreach {group clock offset pins} $schedule {
    for {set index 0} {$index < [llength $pins]} {incr index} {
      set name [lindex $pins $index]
      set iterm [$block findITerm $name]
      if {$iterm eq "NULL"} {
        set iterm [$block findITerm [string map {[ \\[ ] \\]} $name]]
      }
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "schedule: no clock net on $name"
      }
      if {![info exists schedule_heads(${group}_$index)]} {
        error "schedule: no head noted for $name"
      }
      set expected $schedule_heads(${group}_$index)
      set found [clock_far_head [$iterm getNet]]
      if {$found ne $expected} {
        error "schedule: $name is clocked behind [expr {$found eq "" ? "the port" : $found}], and the netlist clocks it behind [expr {$expected eq "" ? "the port" : $expected}]"
      }
      incr checked
    }
  }
  puts "schedule: $checked scheduled clock pins behind their own heads"
}
