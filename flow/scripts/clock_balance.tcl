# Clock branch balancing

# Arrival of a rising clock edge at every register clock pin of a clock at
# the slow corner, midway between early and late, in ps, by odb pin id
# The scheduled macro pins are on nets of their own by then and have none.
proc clock_balance_arrivals {clock} {
  sta::worst_slack_cmd max
  set found {}
  foreach pin [sta::all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    if {$edge ne "rise"} {
      continue
    }
    set times [::clock_arrival::at_vertex $vertex rise 1]
    if {[dict exists $times $clock slow]} {
      set iterm [sta::sta_to_db_pin $pin]
      dict set found [$iterm getId] [expr {[dict get $times $clock slow] * 1e12}]
    }
  }
  return $found
}

# Register clock pins behind a net, through buffers, inverters and clock gates
proc clock_balance_sinks {net arrivals} {
  set sinks {}
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[dict exists $arrivals [$iterm getId]]} {
        lappend sinks [$iterm getId]
        continue
      }
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $sinks
}

# Remove the tree builder's delay buffers where every register behind one
# still arrives no earlier than the clock's earliest register without it.
# The builder sizes its delay chains from its own buffer model, and branches
# came out up to 70 ps apart after placement, with the latest ones set by
# delay buffers that they did not need.
proc clock_balance_trim {clock {margin 2.0}} {
  set block [ord::get_db_block]
  set arrivals [clock_balance_arrivals $clock]
  if {![dict size $arrivals]} {
    error "clock_balance: $clock reaches no register"
  }
  set floor [tcl::mathfunc::min {*}[dict values $arrivals]]
  set removed 0
  for {set pass 0} {$pass < 20} {incr pass} {
    # Rank the delay buffers by the earliest register behind each
    set ranked {}
    foreach inst [$block getInsts] {
      if {![string match delaybuf_*_$clock [$inst getName]]} {
        continue
      }
      set input [$inst findITerm A]
      set output [$inst findITerm Y]
      if {[$input getNet] eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      set sinks [clock_balance_sinks [$output getNet] $arrivals]
      if {![llength $sinks]} {
        continue
      }
      set earliest [tcl::mathfunc::min {*}[lmap sink $sinks {dict get $arrivals $sink}]]
      set delay [expr {[schedule_arrival [$inst getName]/Y $clock slow] - [schedule_arrival [$inst getName]/A $clock slow]}]
      lappend ranked [list [expr {$earliest - $delay}] $inst $sinks $delay]
    }

    # Take out the buffers that keep their registers above the floor
    # Each removal lowers its registers by the buffer's delay for the rest
    # of the pass, so a chain can lose several buffers at once.
    set lowered [dict create]
    set count 0
    foreach entry [lsort -real -decreasing -index 0 $ranked] {
      lassign $entry after inst sinks delay
      set earliest inf
      foreach sink $sinks {
        set arrival [dict get $arrivals $sink]
        if {[dict exists $lowered $sink]} {
          set arrival [expr {$arrival - [dict get $lowered $sink]}]
        }
        set earliest [expr {min($earliest, $arrival)}]
      }
      if {$earliest - $delay < $floor + $margin} {
        continue
      }
      foreach sink $sinks {
        dict incr lowered $sink [expr {int(ceil($delay))}]
      }
      set source [[$inst findITerm A] getNet]
      set net [[$inst findITerm Y] getNet]
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm disconnect
          $iterm connect $source
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr count
    }
    if {!$count} {
      break
    }
    incr removed $count
    estimate_parasitics -placement
    set arrivals [clock_balance_arrivals $clock]
  }
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  puts [format "clock_balance: %s %d delay buffers removed, registers %.1f to %.1f ps at slow" \
    $clock $removed $floor $latest]
  return $removed
}

# Delay the clock gates whose registers arrive more than a window before the
# clock's latest register by one buffer ahead of the gate's clock pin, where
# that keeps the gate's registers no later than the latest. The small gates
# of the tracker and the delta coder have no delay buffer of their own, and
# trimming left them 40 to 56 ps ahead of the latest register.
proc clock_balance_pad {clock buffer_master window {margin 2.0}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  set arrivals [clock_balance_arrivals $clock]
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  set floor [tcl::mathfunc::min {*}[dict values $arrivals]]
  set added 0
  set index 0
  for {set pass 0} {$pass < 4} {incr pass} {
    # Put a buffer ahead of every early gate with room for one
    set padded {}
    foreach inst [$block getInsts] {
      if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
      }
      set input [$inst findITerm CLK]
      set output [$inst findITerm GCLK]
      if {[$input getNet] eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      set sinks [clock_balance_sinks [$output getNet] $arrivals]
      if {![llength $sinks]} {
        continue
      }
      set times [lmap sink $sinks {dict get $arrivals $sink}]
      if {[tcl::mathfunc::min {*}$times] > $latest - $window || [tcl::mathfunc::max {*}$times] > $latest - 20.0 - $margin} {
        continue
      }
      set name clkpad_${index}_$clock
      incr index
      set buffer [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block ${name}_net]
      $net setSigType CLOCK
      lassign [$inst getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect [$input getNet]
      $input disconnect
      $input connect $net
      [$buffer findITerm Y] connect $net
      lappend padded [list $buffer $inst $sinks]
      incr added
    }
    if {![llength $padded]} {
      break
    }

    # Take a buffer out again where its gate's registers now pass the latest
    estimate_parasitics -placement
    set arrivals [clock_balance_arrivals $clock]
    set undone 0
    foreach entry $padded {
      lassign $entry buffer inst sinks
      if {[tcl::mathfunc::max {*}[lmap sink $sinks {dict get $arrivals $sink}]] > $latest} {
        set source [[$buffer findITerm A] getNet]
        set net [[$buffer findITerm Y] getNet]
        set input [$inst findITerm CLK]
        $input disconnect
        $input connect $source
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        incr added -1
        incr undone
      }
    }
    if {$undone} {
      estimate_parasitics -placement
      set arrivals [clock_balance_arrivals $clock]
    }
    if {$undone == [llength $padded]} {
      break
    }
  }
  set earliest [tcl::mathfunc::min {*}[dict values $arrivals]]
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  puts [format "clock_balance: %s %d gates delayed, registers %.1f (was %.1f) to %.1f ps at slow" \
    $clock $added $earliest $floor $latest]
  return $added
}
