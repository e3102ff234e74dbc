# Scan chain order by clock net
# Chains are stitched from placement, before the tree exists, so neighbours on a
# chain often hang from different clock nets. Such a hop needs hold buffers at
# its scan input, while neighbours on one clock net shift with no repair. Once
# the tree is built, each chain run between lockups is ordered again, one clock
# net after another and by distance within each net. The chains keep their
# flops, ports, lockups and lengths.

proc scan_order_fail {text} {
  error "scan_reorder: $text"
}

proc scan_order_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_order_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc scan_order_is_flop {inst} {
  return [regexp {^SDF[HL]x\d+_ASAP7_75t_\w+$} [[$inst getMaster] getName]]
}

proc scan_order_is_buffer {inst} {
  return [regexp {^BUFx\w+_ASAP7_75t_\w+$} [[$inst getMaster] getName]]
}

# Find the next element of a chain on a net: a scan input, a lockup's data
# input or the scan output port, also behind buffers
proc scan_order_next {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {([scan_order_is_flop $inst] && $pin eq "SI") || ([string match scan_lockup_* [$inst getName]] && $pin eq "D")} {
      return [list iterm $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return [list bterm $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [scan_order_is_buffer $inst]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        set found [scan_order_next [$output getNet]]
        if {[llength $found]} {
          return $found
        }
      }
    }
  }
  return {}
}

# Follow a chain from its scan input port to its scan output port
proc scan_order_trace {block bit} {
  set port [$block findBTerm "scan_in\[$bit\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    scan_order_fail "no scan_in\[$bit\]"
  }
  set elements {}
  set net [$port getNet]
  while {1} {
    set found [scan_order_next $net]
    if {![llength $found]} {
      scan_order_fail "chain $bit ends on net [$net getName] after [llength $elements] elements"
    }
    lassign $found kind term
    if {$kind eq "bterm"} {
      lappend elements [list port $term]
      return $elements
    }
    set inst [$term getInst]
    lappend elements [list [expr {[scan_order_is_flop $inst] ? "flop" : "lockup"}] $term]
    if {[llength $elements] > 100000} {
      scan_order_fail "chain $bit does not end"
    }
    set output [$inst findITerm [expr {[scan_order_is_flop $inst] ? "QN" : "Q"}]]
    set net [$output getNet]
    if {$net eq "NULL"} {
      scan_order_fail "[$inst getName] drives no net"
    }
  }
}

# Order the flops of one run: clock nets in turn, the nearest one first
proc scan_order_run {flops start} {
  set groups [dict create]
  set centres [dict create]
  foreach inst $flops {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
    dict set centres $inst [scan_order_centre $inst]
  }
  set here $start
  set order {}
  while {[dict size $groups]} {
    set best ""
    set best_distance 0
    dict for {clock members} $groups {
      foreach inst $members {
        set distance [scan_order_distance $here [dict get $centres $inst]]
        if {$best eq "" || $distance < $best_distance} {
          set best $clock
          set best_distance $distance
        }
      }
    }
    set members [dict get $groups $best]
    dict unset groups $best
    while {[llength $members]} {
      set index 0
      set nearest -1
      set nearest_distance 0
      foreach inst $members {
        set distance [scan_order_distance $here [dict get $centres $inst]]
        if {$nearest < 0 || $distance < $nearest_distance} {
          set nearest $index
          set nearest_distance $distance
        }
        incr index
      }
      set inst [lindex $members $nearest]
      set members [lreplace $members $nearest $nearest]
      lappend order $inst
      set here [dict get $centres $inst]
    }
  }
  return $order
}

# Count the hops between different clock nets and the wire along a flop order
proc scan_order_measure {flops} {
  set hops 0
  set wire 0
  set previous ""
  foreach inst $flops {
    if {$previous ne ""} {
      if {[[$previous findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]} {
        incr hops
      }
      set wire [expr {$wire + [scan_order_distance [scan_order_centre $previous] [scan_order_centre $inst]]}]
    }
    set previous $inst
  }
  return [list $hops $wire]
}

proc scan_order_chains {bits} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set total_before 0
  set total_after 0
  set freed {}
  foreach bit $bits {
    set elements [scan_order_trace $block $bit]

    # Split the chain into runs of flops between lockups
    set runs {}
    set run {}
    foreach element $elements {
      lassign $element kind term
      if {$kind eq "flop"} {
        lappend run [$term getInst]
      } else {
        if {[llength $run]} {
          lappend runs [list $run $term $kind]
        }
        set run {}
      }
    }
    set length [llength [lsearch -all -index 0 $elements flop]]
    set before_hops 0
    set after_hops 0
    set before_wire 0
    set after_wire 0
    foreach entry $runs {
      lassign $entry flops exit exit_kind
      lassign [scan_order_measure $flops] hops wire
      incr before_hops $hops
      set before_wire [expr {$before_wire + $wire}]

      # Keep the net that feeds the run and the load that follows it
      set first_input [[lindex $flops 0] findITerm SI]
      set entry_net [$first_input getNet]
      set drivers [lmap iterm [$entry_net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
      if {[llength $drivers] == 1} {
        set start [scan_order_centre [[lindex $drivers 0] getInst]]
      } else {
        set start [scan_order_centre [lindex $flops 0]]
      }
      set order [scan_order_run $flops $start]

      # Take every scan input and the following load off their nets
      foreach inst $flops {
        set input [$inst findITerm SI]
        set old [$input getNet]
        $input disconnect
        lappend freed $old
      }
      set exit_net [$exit getNet]
      $exit disconnect
      lappend freed $exit_net

      # Connect the run in its new order
      set net $entry_net
      foreach inst $order {
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
      }
      $exit connect $net

      lassign [scan_order_measure $order] hops wire
      incr after_hops $hops
      set after_wire [expr {$after_wire + $wire}]
    }
    set again [scan_order_trace $block $bit]
    set again_length [llength [lsearch -all -index 0 $again flop]]
    if {$again_length != $length} {
      scan_order_fail "chain $bit holds $again_length flops after the new order, $length before"
    }
    puts [format "scan_reorder: chain %d: %d flops in %d runs, hops between clock nets %d before and %d after, flop to flop %.1f um before and %.1f um after" \
      $bit $length [llength $runs] $before_hops $after_hops [expr {double($before_wire) / $dbu}] [expr {double($after_wire) / $dbu}]]
    incr total_before $before_hops
    incr total_after $after_hops
  }

  # Remove buffers that drove only old chain hops
  set removed 0
  foreach net [lsort -unique $freed] {
    set more [list $net]
    while {[llength $more]} {
      set net [lindex $more 0]
      set more [lrange $more 1 end]
      if {[$net getBTerms] ne ""} {
        continue
      }
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[llength $loads]} {
        continue
      }
      set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
      if {[llength $drivers] == 1 && [scan_order_is_buffer [[lindex $drivers 0] getInst]]} {
        set buffer [[lindex $drivers 0] getInst]
        set input [[$buffer findITerm A] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        incr removed
        if {$input ne "NULL"} {
          lappend more $input
        }
      }
    }
  }
  puts "scan_reorder: hops between clock nets $total_before before and $total_after after, $removed buffers of old hops removed"
}
