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

# Registers of each leaf driver: the buffer or clock gate whose output net
# reaches the register clock pins directly, by odb instance. A driver that
# also feeds other tree cells is left out, while the tree builder's dummy
# loads (clkload*) do not count.
proc clock_balance_leaf_groups {arrivals} {
  set block [ord::get_db_block]
  set groups [dict create]
  dict for {id arrival} $arrivals {
    set net [[odb::dbITerm_getITerm $block $id] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict lappend groups [$iterm getInst] $id
      }
    }
  }
  set leaves [dict create]
  dict for {inst sinks} $groups {
    set others 0
    foreach iterm [[[odb::dbITerm_getITerm $block [lindex $sinks 0]] getNet] getITerms] {
      if {[$iterm isInputSignal] && ![string match clkload* [[$iterm getInst] getName]]} {
        incr others
      }
    }
    if {$others == [llength $sinks]} {
      dict set leaves $inst $sinks
    }
  }
  return $leaves
}

# Clock input of a leaf driver, or an empty string for another kind of cell
proc clock_balance_leaf_input {inst} {
  set name [[$inst getMaster] getName]
  if {[string match ICG* $name]} {
    return [$inst findITerm CLK]
  }
  if {[regexp {^BUF} $name]} {
    return [$inst findITerm A]
  }
  return ""
}

# Next larger drive of a buffer or clock gate of the same family
proc clock_balance_stronger {master_name} {
  set ladders {
    {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
    {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5 ICGx6p67DC ICGx8DC}
  }
  if {![regexp {^([A-Z]+x[0-9a-zA-Z]+?)_(ASAP7_75t_\w+)$} $master_name -> size suffix]} {
    return ""
  }
  foreach ladder $ladders {
    set index [lsearch -exact $ladder $size]
    if {$index >= 0 && $index + 1 < [llength $ladder]} {
      set master [[ord::get_db] findMaster [lindex $ladder [expr {$index + 1}]]_$suffix]
      if {$master ne "NULL"} {
        return $master
      }
    }
  }
  return ""
}

# Split a buffered leaf in two across its longer side
# The far half of the registers moves to a copy of the driver at their
# centre, fed from the same net. At the top the tree builder left leaves of
# 20 registers spread over 128 um of the band, whose clock slew reached
# 72.9 ps at TT after routing with BUFx24 drivers (limit 60 ps, top-route-4).
proc clock_balance_split {inst sinks name} {
  set block [ord::get_db_block]
  set input [clock_balance_leaf_input $inst]
  set places {}
  foreach sink $sinks {
    set iterm [odb::dbITerm_getITerm $block $sink]
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend places [list $sink $x $y]
  }
  set xs [lmap place $places {lindex $place 1}]
  set ys [lmap place $places {lindex $place 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$wide >= $tall ? 1 : 2}]
  set places [lsort -integer -index $axis $places]
  lassign [$inst getLocation] driver_x driver_y
  set low [lrange $places 0 [expr {[llength $places] / 2 - 1}]]
  set high [lrange $places [expr {[llength $places] / 2}] end]
  # Move the half that lies farther from the driver
  set low_centre [expr {([lindex $low 0 $axis] + [lindex $low end $axis]) / 2.0}]
  set high_centre [expr {([lindex $high 0 $axis] + [lindex $high end $axis]) / 2.0}]
  set driver_at [expr {$axis == 1 ? $driver_x : $driver_y}]
  set moved [expr {abs($high_centre - $driver_at) >= abs($low_centre - $driver_at) ? $high : $low}]
  set x [expr {round([tcl::mathop::+ {*}[lmap place $moved {lindex $place 1}]] / double([llength $moved]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap place $moved {lindex $place 2}]] / double([llength $moved]))}]
  set copy [odb::dbInst_create $block [$inst getMaster] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  [$copy findITerm A] connect [$input getNet]
  foreach place $moved {
    set iterm [odb::dbITerm_getITerm $block [lindex $place 0]]
    $iterm disconnect
    $iterm connect $net
  }
  [$copy findITerm Y] connect $net
  return [llength $moved]
}

# Largest clock slew at a leaf's registers, in ps
proc clock_balance_leaf_slew {sinks} {
  set block [ord::get_db_block]
  set slew 0.0
  foreach sink $sinks {
    set iterm [odb::dbITerm_getITerm $block $sink]
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      set pin [sta::find_pin [string map {[ \\[ ] \\]} $name]]
    }
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  return $slew
}

# Bring every leaf into a window around the median register arrival
# A leaf whose registers see a clock slew above the limit gets a stronger
# driver first. An early leaf gets one buffer ahead of its driver, a late leaf loses such a
# buffer or gets a stronger driver. A leaf whose buffer was taken out again is
# not delayed a second time. Unlike clock_balance_pad this reaches the
# registers that hang on the tree without a gate, and it runs after the
# scheduled groups are hung, whose taps delayed parts of the tree by up to
# 19 ps.
proc clock_balance_leaves {clock buffer_master window slew_limit {passes 8}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  set arrivals [clock_balance_arrivals $clock]
  set first [list [tcl::mathfunc::min {*}[dict values $arrivals]] [tcl::mathfunc::max {*}[dict values $arrivals]]]
  set settled [dict create]
  set index 0
  set delayed 0
  set undone 0
  set resized 0
  set split 0
  for {set pass 0} {$pass < $passes} {incr pass} {
    set sorted [lsort -real [dict values $arrivals]]
    set centre [lindex $sorted [expr {[llength $sorted] / 2}]]
    set low [expr {$centre - $window / 2.0}]
    set high [expr {$centre + $window / 2.0}]
    set changes 0
    dict for {inst sinks} [clock_balance_leaf_groups $arrivals] {
      set input [clock_balance_leaf_input $inst]
      if {$input eq "" || [$input getNet] eq "NULL"} {
        continue
      }
      set times [lmap sink $sinks {dict get $arrivals $sink}]
      set earliest [tcl::mathfunc::min {*}$times]
      set latest [tcl::mathfunc::max {*}$times]

      # Give a driver with a slow edge at its registers more drive first
      if {[clock_balance_leaf_slew $sinks] > $slew_limit} {
        set stronger [clock_balance_stronger [[$inst getMaster] getName]]
        if {$stronger ne ""} {
          $inst swapMaster $stronger
          incr resized
          incr changes
          continue
        }
        # At the strongest buffer, split the leaf
        if {[llength $sinks] > 1 && [regexp {^BUF} [[$inst getMaster] getName]]} {
          clock_balance_split $inst $sinks clksplit_${split}_$clock
          incr split
          incr changes
          continue
        }
      }
      if {$latest > $high} {
        # Take out a buffer of this pass ahead of the driver, else upsize it
        set source [$input getNet]
        set driver ""
        foreach iterm [$source getITerms] {
          if {[$iterm isOutputSignal] && [string match clkleaf_* [[$iterm getInst] getName]]} {
            set driver [$iterm getInst]
          }
        }
        if {$driver ne ""} {
          set upstream [[$driver findITerm A] getNet]
          $input disconnect
          $input connect $upstream
          odb::dbInst_destroy $driver
          odb::dbNet_destroy $source
          dict set settled [$inst getName] 1
          incr undone
          incr changes
        } elseif {$latest > $high + 2.0} {
          set stronger [clock_balance_stronger [[$inst getMaster] getName]]
          if {$stronger ne ""} {
            $inst swapMaster $stronger
            incr resized
            incr changes
          }
        }
      } elseif {$earliest < $low && ![dict exists $settled [$inst getName]]} {
        set name clkleaf_${index}_$clock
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
        incr delayed
        incr changes
      }
    }
    if {!$changes} {
      break
    }
    estimate_parasitics -placement
    set arrivals [clock_balance_arrivals $clock]
    puts [format "clock_balance: %s pass %d, %d changes, window %.1f to %.1f ps, registers %.1f to %.1f ps" \
      $clock $pass $changes $low $high [tcl::mathfunc::min {*}[dict values $arrivals]] [tcl::mathfunc::max {*}[dict values $arrivals]]]
  }
  puts [format "clock_balance: %s %d leaves delayed, %d undone, %d drivers upsized, %d leaves split, registers %.1f to %.1f ps (were %.1f to %.1f) at slow" \
    $clock $delayed $undone $resized $split [tcl::mathfunc::min {*}[dict values $arrivals]] [tcl::mathfunc::max {*}[dict values $arrivals]] {*}$first]
}
