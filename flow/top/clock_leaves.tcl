# Leaf size limit of the top's register trees

# Span of a group of sinks, in dbu
proc clock_leaves_span {sinks} {
  set block [ord::get_db_block]
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [[odb::dbITerm_getITerm $block $sink] getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Split every buffered leaf of more than max_sinks registers or max_span_um
# A leaf of 10 registers over 76 um (half-perimeter) read 74.2 ps at TT in
# top-route-11, with the count alone limited.
# The global router takes a net that reaches register clock pins as a signal
# net, so the leaves are routed on M2 and M3, and where the registers are
# packed they detour. The placement estimate misses both: a leaf of 19
# registers in a 24 x 12 um box read 39.3 ps at its far register at SS, and
# 72.5 ps on the extracted wires (top-route-10). Each split moves the half of
# the registers that lies farther from the driver to a copy of it.
proc clock_leaves_limit {clock max_sinks max_span_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set split 0
  for {set pass 0} {$pass < 4} {incr pass} {
    set changes 0
    dict for {inst sinks} [clock_balance_leaf_groups [clock_balance_arrivals $clock]] {
      if {[llength $sinks] < 2 || ![regexp {^BUF} [[$inst getMaster] getName]]} {
        continue
      }
      set span [expr {[clock_leaves_span $sinks] / double($dbu)}]
      if {[llength $sinks] <= $max_sinks && $span <= $max_span_um} {
        continue
      }
      set moved [clock_balance_split $inst $sinks clkleafsplit_${split}_$clock]
      puts [format "clock_leaves: %s, %d registers over %.1f um, %d moved to a copy" \
        [$inst getName] [llength $sinks] $span $moved]
      incr split
      incr changes
    }
    if {!$changes} {
      break
    }
    estimate_parasitics -placement
  }
  puts "clock_leaves: $clock, $split leaves split at $max_sinks registers or $max_span_um um"
  return $split
}

# Rename the leaf balance's buffers and nets before it runs again
# The balance names them by count from zero, and a second run would create
# names that exist (dbInst_create then returns NULL).
proc clock_leaves_rename {round} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[regexp {^(clkleaf|clksplit)_(.*)$} [$inst getName] -> kind rest]} {
      $inst rename ${kind}${round}_$rest
    }
  }
  foreach net [$block getNets] {
    if {[regexp {^(clkleaf|clksplit)_(.*)$} [$net getName] -> kind rest]} {
      $net rename ${kind}${round}_$rest
    }
  }
}

# Move each leaf's buffer to the centre of its registers
# Leaf wires are routed as signal wires on M2 and M3, and a buffer left
# where the tree builder put it drives a cluster that may sit 14 to 28 um
# off (20 of top-route-11's 30 worst leaves). u_cfg.packet_clk's six
# registers lie within 4.4 um but 41 um from their buffer, and the worst
# leaf was fed from one end. A buffer with one load, such as a FIFO macro's
# clock tap, goes to that pin. The balance runs afterwards and absorbs the
# change in arrival.
proc clock_leaves_centre {clock min_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set moved 0
  set total 0.0
  dict for {inst sinks} [clock_balance_leaf_groups [clock_balance_arrivals $clock]] {
    if {![regexp {^BUF} [[$inst getMaster] getName]] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
      continue
    }
    set xs {}
    set ys {}
    foreach sink $sinks {
      lassign [[odb::dbITerm_getITerm $block $sink] getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    set centre_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set centre_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    lassign [[$inst findITerm Y] getAvgXY] found output_x output_y
    set shift [expr {(abs($centre_x - $output_x) + abs($centre_y - $output_y)) / double($dbu)}]
    if {$shift < $min_um} {
      continue
    }
    lassign [$inst getLocation] x y
    $inst setLocation [expr {round($x + $centre_x - $output_x)}] [expr {round($y + $centre_y - $output_y)}]
    $inst setPlacementStatus PLACED
    incr moved
    set total [expr {$total + $shift}]
  }
  estimate_parasitics -placement
  puts [format "clock_leaves: %s, %d leaf buffers moved to their registers' centre, %.1f um on average" \
    $clock $moved [expr {$moved ? $total / $moved : 0.0}]]
  return $moved
}
