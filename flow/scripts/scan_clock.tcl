# Shift clock balance at the test muxes

# Collect the register and macro clock pins below a clock net
proc scan_clock_sinks {net_name} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "scan_clock: no net $net_name"
  }
  set sinks {}
  set frontier [list $net]
  set seen [dict create]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set gate [string match ICG* [$master getName]]
        if {[$master isBlock] || ([$master isSequential] && !$gate)} {
          lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
          continue
        }
        if {[dict exists $seen [$inst getName]]} {
          continue
        }
        dict set seen [$inst getName] 1
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return $sinks
}

# Give the mean slow-corner arrival of a list of clock pins, in ps
proc scan_clock_mean {pins} {
  set latencies [::clock_arrival::latencies]
  set sum 0.0
  set count 0
  dict for {clock registers} $latencies {
    dict for {pin corners} $registers {
      if {[get_full_name $pin] in $pins && [dict exists $corners slow]} {
        set sum [expr {$sum + [dict get $corners slow]}]
        incr count
      }
    }
  }
  if {$count == 0} {
    error "scan_clock: no arrival found for [llength $pins] clock pins"
  }
  return [expr {$sum / $count * 1e12}]
}

# Find the pins on the scan clock's net that feed one functional root's mux
proc scan_clock_mux_pins {scan_port root_buffer} {
  set block [ord::get_db_block]
  set cone [dict create]
  set frontier [list [$block findInst $root_buffer]]
  for {set depth 0} {$depth < 4} {incr depth} {
    set next {}
    foreach inst $frontier {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          if {![dict exists $cone [$inst getName]]} {
            dict set cone [$inst getName] $depth
          }
          foreach driver [[$iterm getNet] getITerms] {
            if {[$driver isOutputSignal]} {
              lappend next [$driver getInst]
            }
          }
        }
      }
    }
    set frontier $next
  }
  # The scan clock's own nets: the port's, and those of the buffers after it
  # (the port buffer, and the wire buffers that the shift stage adds first),
  # up to the muxes. A buffer behind a mux, such as the top's lag buffers
  # ahead of its mrg_clk root buffer, carries the functional clock too.
  set nets {}
  set frontier [list [[$block findBTerm $scan_port] getNet]]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      lappend nets $net
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} {
          continue
        }
        set inputs 0
        set output NULL
        foreach pin [$inst getITerms] {
          if {[$pin isInputSignal]} {
            incr inputs
          } elseif {[$pin isOutputSignal]} {
            set output [$pin getNet]
          }
        }
        if {$inputs == 1 && $output ne "NULL"} {
          lappend next $output
        }
      }
    }
    set frontier $next
  }
  # Take the load nearest the root, which is the mux's own input
  set pins {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [dict exists $cone [[$iterm getInst] getName]]} {
        lappend pins [list $net "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [dict get $cone [[$iterm getInst] getName]]]
      }
    }
  }
  if {![llength $pins]} {
    error "scan_clock: no scan clock pin feeds $root_buffer"
  }
  set pins [lsort -integer -index 2 $pins]
  return [lrange [lindex $pins 0] 0 1]
}

# Delay the earlier tree's scan clock until the two trees' means meet
proc scan_clock_balance {scan_port roots buffer} {
  set block [ord::get_db_block]
  set means {}
  foreach root $roots {
    set sinks($root) [scan_clock_sinks ${root}_root]
    lappend means [list $root [scan_clock_mean $sinks($root)]]
  }
  set means [lsort -real -index 1 $means]
  lassign [lindex $means 0] early early_mean
  lassign [lindex $means end] late late_mean
  set gap [expr {$late_mean - $early_mean}]
  puts [format "scan_clock: %s sinks at %.1f ps, %s sinks at %.1f ps in shift" $late $late_mean $early $early_mean]

  lassign [scan_clock_mux_pins $scan_port ${early}_root_buffer] net pin
  lassign [split $pin /] mux_name mux_pin
  set mux [$block findInst $mux_name]
  lassign [$mux getLocation] x y
  set location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]

  # Add one buffer at a time, and stop within half a buffer of the gap
  set count 0
  set step 0.0
  while {$gap > $step / 2 && $count < 20} {
    set before $gap
    insert_buffer -buffer_cell $buffer -net [$net getName] -load_pins [list $pin] \
      -location $location -buffer_name scan_clock_delay -net_name scan_clock_delay_net
    set net [[$mux findITerm $mux_pin] getNet]
    incr count
    estimate_parasitics -placement
    set gap [expr {[scan_clock_mean $sinks($late)] - [scan_clock_mean $sinks($early)]}]
    set step [expr {$before - $gap}]
    puts [format "scan_clock: %d buffers before %s, gap %.1f ps" $count $pin $gap]
  }
  return $count
}

# Collect the scan clock's nets and cells from its port to the clock roots
# The walk goes through the port buffer, the wire buffers, the delay line and
# the test muxes, and stops at the root buffers, at registers and clock gates,
# and at the partitions.
proc scan_clock_path {scan_port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $scan_port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "scan_clock: no net on port $scan_port"
  }
  set nets {}
  set insts {}
  set frontier [list [$bterm getNet]]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      lappend nets $net
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]
            || [string match *_root_buffer [$inst getName]]} {
          continue
        }
        set output NULL
        foreach pin [$inst getITerms] {
          if {[$pin isOutputSignal]} {
            set output [$pin getNet]
          }
        }
        if {$output ne "NULL" && $inst ni $insts} {
          lappend insts $inst
          lappend next $output
        }
      }
    }
    set frontier $next
  }
  return [list $nets $insts]
}

# Keep the scan clock's path to the muxes as the shift stage balanced it
# In functional mode the scan clock is a data net, and the repair at global
# route buffered its long wire to the ch_clk mux: that took 83 ps off the
# ch_clk tree in shift after the delay line had been sized, and shift hold
# went from +1.5 ps at the shift stage to -85.9 ps on the extracted wires
# (part-route-6).
proc scan_clock_keep {scan_port} {
  lassign [scan_clock_path $scan_port] nets insts
  foreach net $nets {
    $net setDoNotTouch 1
  }
  # Only its one-input cells: a test mux with a dont-touch flag stops repair
  # on its functional input's net (RSZ-3006 at the top's global route)
  set kept 0
  foreach inst $insts {
    set inputs 0
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        incr inputs
      }
    }
    if {$inputs == 1} {
      $inst setDoNotTouch 1
      incr kept
    }
  }
  puts "scan_clock: [llength $nets] nets and $kept cells of $scan_port kept"
}
