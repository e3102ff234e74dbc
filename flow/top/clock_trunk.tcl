# Partition clock trunk

source flow/top/clock_leaves.tcl

# Groups of the skew schedule that the trunk carries
set clock_trunk_groups {partition_0 partition_1 partition_2 partition_3}

# Place a clock buffer, its output on a net of its own
proc clock_trunk_buffer {name master x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm Y] connect $net
  return $buffer
}

# Build a balanced binary tree over pins in a row, sorted by x
# Each node sits midway between its outermost pins, so both halves see the
# same wire. A branch longer than span (in dbu, 0 for none) gets evenly spaced
# repeaters, the same number on both sides of a node: in top-route-4 the
# root's two 130 um branches read 76 ps each on the estimate and 120 and 98 ps
# routed, which left the block pins 18.7 ps apart at SS (limit 15).
# Returns the input pin of the root node.
proc clock_trunk_node {name pins y master {span 0}} {
  if {[llength $pins] == 1} {
    return [lindex $pins 0 0]
  }
  set half [expr {[llength $pins] / 2}]
  set x [expr {([lindex $pins 0 1] + [lindex $pins end 1]) / 2.0}]
  set buffer [clock_trunk_buffer $name $master $x $y]
  set net [[$buffer findITerm Y] getNet]
  foreach child [list [lrange $pins 0 [expr {$half - 1}]] [lrange $pins $half end]] suffix {0 1} {
    set input [clock_trunk_node ${name}_$suffix $child $y $master $span]
    set child_x [expr {([lindex $child 0 1] + [lindex $child end 1]) / 2.0}]
    set source $net
    if {$span > 0} {
      set count [expr {int(ceil(abs($child_x - $x) / double($span))) - 1}]
      for {set index 1} {$index <= $count} {incr index} {
        set repeater_x [expr {$x + ($child_x - $x) * $index / double($count + 1)}]
        set repeater [clock_trunk_buffer ${name}_${suffix}_repeat_$index $master $repeater_x $y]
        [$repeater findITerm A] connect $source
        set source [[$repeater findITerm Y] getNet]
      }
    }
    $input connect $source
  }
  return [$buffer findITerm A]
}

# Mean arrival at a list of pins, in ps
proc clock_trunk_arrival {pins clock corner} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [schedule_arrival $pin $clock $corner]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Lay a chain of buffers from the port to the root node, evenly along an L
# path that runs down from the port and then along the row
proc clock_trunk_chain {name port_net root_input count master from_x from_y to_x to_y} {
  set length [expr {abs($to_y - $from_y) + abs($to_x - $from_x)}]
  set source $port_net
  set buffers {}
  for {set index 0} {$index < $count} {incr index} {
    set along [expr {$length * $index / double($count)}]
    set down [expr {min($along, abs($to_y - $from_y))}]
    set across [expr {$along - $down}]
    set x [expr {$from_x + ($to_x > $from_x ? $across : -$across)}]
    set y [expr {$from_y + ($to_y > $from_y ? $down : -$down)}]
    set buffer [clock_trunk_buffer ${name}_$index $master $x $y]
    [$buffer findITerm A] connect $source
    set source [[$buffer findITerm Y] getNet]
    lappend buffers $buffer
  }
  $root_input connect $source
  return $buffers
}

proc clock_trunk_remove {buffers root_input} {
  $root_input disconnect
  foreach buffer $buffers {
    set net [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
}

# Drive the partitions' clock pins from the clock port, ahead of the top's
# test clock mux, through one balanced tree
# The partitions take the functional clock straight from the port, as in the
# RTL, and mux in their own scan clock. Buffers hung on the top's register
# tree left the four pins 36 ps apart at SS after extraction. The tree is one
# node per pair of pins along the row above them, and a chain from the port
# whose length and drive set the arrival at the group's offset from the mean
# arrival at the top's registers.
proc clock_trunk_build {clock offset nets node_master chain_masters} {
  global sienna_part_mrg_insertion
  set insertion $sienna_part_mrg_insertion
  set block [ord::get_db_block]

  # Split the large leaves, then balance again
  if {[info exists ::env(CLOCK_LEAF_SINKS)]} {
    clock_leaves_rename 0
    foreach leaf_clock [all_clocks] {
      clock_leaves_limit [get_name $leaf_clock] $::env(CLOCK_LEAF_SINKS) $::env(CLOCK_LEAF_SPAN_UM)
      clock_leaves_centre [get_name $leaf_clock] $::env(CLOCK_LEAF_CENTRE_UM)
      clock_balance_leaves [get_name $leaf_clock] BUFx2_ASAP7_75t_$::env(CLOCK_VT) \
        $::env(CLOCK_LEAF_WINDOW_PS) $::env(CLOCK_LEAF_SLEW_PS)
    }
  }
  set dbu [$block getDbUnitsPerMicron]

  # Collect the pins, each now alone on its detached net
  set pins {}
  set names {}
  foreach net $nets {
    set iterm [lindex [$net getITerms] 0]
    lassign [$iterm getAvgXY] found x y
    $iterm disconnect
    odb::dbNet_destroy $net
    lappend pins [list $iterm $x $y]
    lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  set pins [lsort -real -index 1 $pins]

  # Put the nodes in the first row above the pins
  set row_y [tcl::mathfunc::max {*}[lmap pin $pins {lindex $pin 2}]]
  set row_y [expr {$row_y + 1.5 * $dbu}]
  set span [expr {[info exists ::env(TRUNK_REPEAT_UM)] ? round($::env(TRUNK_REPEAT_UM) * $dbu) : 0}]
  set root_input [clock_trunk_node ${clock}_trunk_node $pins $row_y $node_master $span]
  lassign [[$root_input getInst] getLocation] root_x root_y

  # Start the chain beside the port
  set port $clock
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set inset [expr {3 * $dbu}]
  set port_x [expr {max([$core xMin] + $inset, min([$core xMax] - $inset, ([$box xMin] + [$box xMax]) / 2))}]
  set port_y [expr {max([$core yMin] + $inset, min([$core yMax] - $inset, ([$box yMin] + [$box yMax]) / 2))}]

  # Aim at the offset at both corners
  # The offset keeps the top's registers 10 ps ahead of the partition's, whose
  # own insertion comes from its views. The trunk's long wires take the same
  # delay at every corner while the register tree scales with the cells, so
  # the fast corner gets its own target.
  # The register tree's estimate runs late against its routed wires by
  # CLOCK_TREE_EXCESS_PS at each corner, so the aim is at the routed mean.
  estimate_parasitics -placement
  set excess [clock_trunk_excess]
  set targets [dict create slow [expr {[mean_clock_arrival $clock slow] - [dict get $excess slow] + $offset}]]
  dict set targets fast [expr {[mean_clock_arrival $clock fast] - [dict get $excess fast] + $offset \
    + [dict get $insertion slow] - [dict get $insertion fast]}]

  # Try chains of each length and drive, and keep the one with the least
  # error at the worse corner
  # A longer chain first cuts the wire delay of the 250 um run and only then
  # adds its own delay.
  set tried {}
  foreach master $chain_masters {
    set previous inf
    for {set count 1} {$count <= 10} {incr count} {
      set chain [clock_trunk_chain ${clock}_trunk_chain $port_net $root_input $count $master $port_x $port_y $root_x $root_y]
      estimate_parasitics -placement
      set error 0.0
      set text ""
      foreach corner {slow fast} {
        set arrival [clock_trunk_arrival $names $clock $corner]
        set error [expr {max($error, abs($arrival - [dict get $targets $corner]))}]
        append text [format " %s %6.1f ps (target %6.1f)" $corner $arrival [dict get $targets $corner]]
      }
      clock_trunk_remove $chain $root_input
      puts [format "clock_trunk: %2d x %-20s%s" $count $master $text]
      lappend tried [list $error $count $master]
      if {$arrival > [dict get $targets fast] && $arrival > $previous} {
        break
      }
      set previous $arrival
    }
  }
  set best [lindex [lsort -real -index 0 $tried] 0]
  lassign $best gap count master
  clock_trunk_chain ${clock}_trunk_chain $port_net $root_input $count $master $port_x $port_y $root_x $root_y
  estimate_parasitics -placement
  foreach corner {slow fast} {
    set arrivals [lmap name $names {schedule_arrival $name $clock $corner}]
    puts [format "clock_trunk: %s %s, %d x %s, pins %s ps, spread %.1f ps, %+.1f ps from target" \
      $clock $corner $count $master [join [lmap value $arrivals {format %.1f $value}] " "] \
      [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}] \
      [expr {[clock_trunk_arrival $names $clock $corner] - [dict get $targets $corner]}]]
  }
  if {[info exists ::env(CLOCK_TREE_LEAD_PS)]} {
    global view_excess
    clock_trunk_lag $clock $names $::env(CLOCK_TREE_LEAD_PS) $view_excess $node_master
  }
  if {[info exists ::env(CLOCK_FAR_SINK_UM)]} {
    clock_far_sinks $::env(CLOCK_FAR_SINK_UM) [string map {BUFx12f BUFx4} $node_master] $::env(CLOCK_LEAF_SLEW_PS)
    estimate_parasitics -placement
  }
  if {[info exists ::env(SCHEDULE_RETAP_PS)]} {
    # Legalize first: the balance's buffers sit on their drivers until then,
    # and legalizing them moved the third pair from -64.7 ps to -78.6 ps at
    # SS after it had been hung again (top-route-9's second clock tree).
    detailed_placement
    clock_trunk_retap $clock $::env(SCHEDULE_RETAP_PS) $node_master
  }
}

# Hang a scheduled pin again where the finished tree has moved it off its offset
# Each scheduled pin is hung before the leaves are balanced, and the balance
# moves the register mean under it: the output FIFO's third pair read -77.0 ps
# at SS at the end of the clock tree stage against its plan of -60 (run
# top-route-9's first clock tree), and -86.3 ps on the extracted wires in
# top-route-8. A pin more than window ps off its group's offset at SS loses
# its buffer and is hung again on the finished tree.
proc clock_trunk_retap {clock window buffer_master} {
  global skew_schedule clock_trunk_groups
  set block [ord::get_db_block]
  set retapped 0
  foreach {group group_clock offset pins} $skew_schedule {
    if {$group_clock ne $clock || $group in $clock_trunk_groups} {
      continue
    }
    for {set index 0} {$index < [llength $pins]} {incr index} {
      set name ${group}_$index
      set buffer [$block findInst schedule_${name}_buffer]
      if {$buffer eq "NULL"} {
        error "clock_trunk: no buffer schedule_${name}_buffer"
      }
      estimate_parasitics -placement
      set error [expr {[schedule_arrival [lindex $pins $index] $clock slow] - [mean_clock_arrival $clock slow] - $offset}]
      if {abs($error) <= $window} {
        puts [format "clock_trunk: %s %+.1f ps from its offset at SS, kept" $name $error]
        continue
      }
      puts [format "clock_trunk: %s %+.1f ps from its offset at SS, hung again" $name $error]
      set net [[$buffer findITerm Y] getNet]
      [$buffer findITerm A] disconnect
      [$buffer findITerm Y] disconnect
      odb::dbInst_destroy $buffer
      schedule_attach $name $clock $offset $net $buffer_master
      incr retapped
    }
  }
  estimate_parasitics -placement
  puts "clock_trunk: $retapped scheduled pins hung again"
}

# The register tree's estimated lateness against the routed wires, in ps, by corner
proc clock_trunk_excess {} {
  set excess [dict create slow 0.0 fast 0.0]
  if {[info exists ::env(CLOCK_TREE_EXCESS_PS)]} {
    foreach {corner value} $::env(CLOCK_TREE_EXCESS_PS) {
      dict set excess $corner $value
    }
  }
  return $excess
}

# Delay the level's own register tree where the trunk cannot come early enough
# The trunk's fastest chain from the port reaches the partition pins at about
# 280 ps at SS, and the partitions' sinks a partition insertion later. In
# top-route-5 that left the top's registers 65.4 ps (SS) and 47.8 ps (FF)
# ahead of the partitions' on the extracted wires, where the plan asks for 0
# to 20 ps. Buffers ahead of the tree's root buffer delay every register of
# the level alike, the scheduled groups with them; the count is the one that
# brings the predicted routed lead nearest to lead_ps at the worse corner.
proc clock_trunk_lag {clock pins lead_ps view_excess buffer_master} {
  global sienna_part_mrg_insertion
  set block [ord::get_db_block]
  set excess [clock_trunk_excess]
  set root [$block findInst ${clock}_root_buffer]
  if {$root eq "NULL"} {
    error "clock_trunk: no root buffer ${clock}_root_buffer"
  }
  lassign [$root getLocation] x y
  set dbu [$block getDbUnitsPerMicron]
  set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  set best {}
  for {set count 0} {$count <= 8} {incr count} {
    if {$count > 0} {
      set net [[$root findITerm A] getNet]
      insert_buffer -buffer_cell $buffer_master -net [$net getName] -load_pins [list ${clock}_root_buffer/A] \
        -location $location -buffer_name ${clock}_lag -net_name ${clock}_lag_net
      estimate_parasitics -placement
    }
    set worst 0.0
    set text ""
    foreach corner {slow fast} {
      set blocks [expr {[clock_trunk_arrival $pins $clock $corner] + [dict get $sienna_part_mrg_insertion $corner] - $view_excess}]
      set top [expr {[mean_clock_arrival $clock $corner] - [dict get $excess $corner]}]
      set gap [expr {$blocks - $top}]
      set worst [expr {max($worst, abs($gap - $lead_ps))}]
      append text [format " %s lead %.1f ps" $corner $gap]
    }
    puts [format "clock_trunk: %d lag buffers,%s (predicted on the routed wires)" $count $text]
    if {[llength $best] && $worst >= [lindex $best 0]} {
      # One buffer too many: take the last one out again
      set lag [[[$root findITerm A] getNet] getITerms]
      foreach iterm $lag {
        if {[$iterm isOutputSignal]} {
          set buffer [$iterm getInst]
        }
      }
      set input [[$buffer findITerm A] getNet]
      set output [[$buffer findITerm Y] getNet]
      [$root findITerm A] disconnect
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      [$root findITerm A] connect $input
      estimate_parasitics -placement
      incr count -1
      break
    }
    set best [list $worst $count]
  }
  puts "clock_trunk: $clock register tree delayed by $count buffers"
  return $count
}

# Move a clock pin far from its leaf driver to the nearest other leaf of the
# same head, else give it a buffer of its own beside it
# The scan stitch hangs a lockup latch on the clock net of the register that
# launches into it, and placement puts the latch by its chain. In top-route-5
# scan_lockup_17_0 sat 95 um from the BUFx12f that drives its leaf, whose other
# five registers lie within 25 um of it, and its clock edge read 61.5 ps at TT
# after routing (limit 60 ps). A small buffer beside such a pin leaves the
# leaf's long wire with one light load and gives the pin a short one. But a
# register behind such a buffer comes late by the buffer and the long wire:
# u_landing0.landed_valid_reg, 94.7 um from its leaf, arrived at 465.5 ps at
# SS on the extracted wires, 25.4 ps after the next latest of the top's own
# mrg_clk registers (top-route-8). A leaf of the same head within reach takes
# such a pin instead, and arrives with the rest. Where there is none, a pin
# whose clock slew is within the leaf limit stays on its leaf, and only the
# rest get a buffer. Hanging that buffer from the net above the leaf driver
# instead slowed the whole subtree below that net by about 30 ps on the
# estimate (top-route-9's second clock tree).
proc clock_far_sinks {far_um buffer_master slew_limit} {
  estimate_parasitics -placement
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $buffer_master]

  # Leaves: clock nets driven by a buffer or a clock gate that reach a register
  # directly. A net that feeds only clock gates lies above their leaves: in the
  # first try, u_landing0.landed_valid_reg went to the pad buffer ahead of a
  # clock gate, 13.6 um away.
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential] && ![[$iterm getInst] isBlock]
                && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        incr registers
      }
    }
    if {$driver ne "" && $registers && [regexp {^(BUF|ICG)} [[$driver getMaster] getName]]} {
      lassign [$driver getLocation] x y
      lappend leaves [list $net $driver $x $y]
    }
  }

  set moved 0
  set buffered 0
  set kept 0
  set index 0
  foreach leaf $leaves {
    lassign $leaf net driver driver_x driver_y
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![[$inst getMaster] isSequential] || [$inst isBlock]} {
        continue
      }
      lassign [$inst getLocation] x y
      set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}]
      if {$distance <= $far_um} {
        continue
      }
      # The nearest other leaf of the same head within reach
      set head [clock_far_head $net]
      set best ""
      set best_distance $far_um
      foreach other $leaves {
        lassign $other other_net other_driver other_x other_y
        if {$other_net eq $net} {
          continue
        }
        set other_distance [expr {(abs($x - $other_x) + abs($y - $other_y)) / double($dbu)}]
        if {$other_distance < $best_distance && [clock_far_head $other_net] eq $head} {
          set best $other
          set best_distance $other_distance
        }
      }
      if {$best ne ""} {
        lassign $best other_net other_driver
        $iterm disconnect
        $iterm connect $other_net
        puts [format "clock_far_sinks: %s/%s %.1f um from %s, now on %s at %.1f um" \
          [$inst getName] [[$iterm getMTerm] getName] $distance [$driver getName] [$other_driver getName] $best_distance]
        incr moved
        continue
      }
      # Else a flop whose clock edge is within the leaf slew limit stays on
      # its leaf, which is later only by the long wire's own delay; a latch
      # keeps its buffer, as above.
      if {![regexp {^D[HL]L} [[$inst getMaster] getName]] && [clock_balance_leaf_slew [list [$iterm getId]]] <= $slew_limit} {
        puts [format "clock_far_sinks: %s/%s %.1f um from %s, kept on it (clock slew %.1f ps at SS)" \
          [$inst getName] [[$iterm getMTerm] getName] $distance [$driver getName] [clock_balance_leaf_slew [list [$iterm getId]]]]
        incr kept
        continue
      }
      set name clkfar_${index}
      incr index
      set buffer [odb::dbInst_create $block $master $name]
      set buffer_net [odb::dbNet_create $block ${name}_net]
      $buffer_net setSigType CLOCK
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      $iterm disconnect
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $buffer_net
      $iterm connect $buffer_net
      puts [format "clock_far_sinks: %s/%s %.1f um from %s, now behind %s" \
        [$inst getName] [[$iterm getMTerm] getName] $distance [$driver getName] $name]
      incr buffered
    }
  }
  puts "clock_far_sinks: $moved clock pins moved to a nearer leaf, $kept kept on their leaf, $buffered given a buffer of their own"
  return [expr {$moved + $buffered}]
}
