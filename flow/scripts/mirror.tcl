# Cell mirroring for wire length
#
# optimize_mirroring did not repeat: from equal databases, two partition runs
# mirrored 21,160 and 21,159 cells, and the routes and the timing views that
# followed differed. This pass flips each placed cell about its vertical axis
# where that shortens the horizontal span of its nets, one cell at a time in
# database order, so that equal databases give equal results.
proc mirror_cells {{max_pins 64}} {
  set block [ord::get_db_block]
  set flipped_orient {R0 MY MY R0 MX R180 R180 MX}
  set flips 0
  set saved 0
  foreach inst [$block getInsts] {
    if {[$inst isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set orient [$inst getOrient]
    if {![dict exists $flipped_orient $orient] || ![[$inst getMaster] getSymmetryY]} {
      continue
    }

    # Gather the cell's own pins by net
    set own [dict create]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$net getITermCount] + [$net getBTermCount] > $max_pins} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        dict lappend own [$net getName] $net $x
      }
    }
    if {![dict size $own]} {
      continue
    }

    # Compare each net's span with the cell as it is and flipped
    set box [$inst getBBox]
    set axis [expr {[$box xMin] + [$box xMax]}]
    set delta 0
    dict for {name entries} $own {
      set net [lindex $entries 0]
      set xs {}
      foreach {entry x} $entries {
        lappend xs $x
      }
      set others {}
      foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $inst} {
          lassign [$iterm getAvgXY] found x y
          if {$found} {
            lappend others $x
          }
        }
      }
      foreach bterm [$net getBTerms] {
        set pin [$bterm getBBox]
        lappend others [expr {([$pin xMin] + [$pin xMax]) / 2}]
      }
      if {![llength $others]} {
        continue
      }
      set low [tcl::mathfunc::min {*}$others]
      set high [tcl::mathfunc::max {*}$others]
      set flipped [lmap x $xs {expr {$axis - $x}}]
      set before [expr {max($high, [tcl::mathfunc::max {*}$xs]) - min($low, [tcl::mathfunc::min {*}$xs])}]
      set after [expr {max($high, [tcl::mathfunc::max {*}$flipped]) - min($low, [tcl::mathfunc::min {*}$flipped])}]
      incr delta [expr {$after - $before}]
    }

    # Flip in place where the nets get shorter
    if {$delta < 0} {
      lassign [$inst getLocation] x y
      $inst setOrient [dict get $flipped_orient $orient]
      $inst setLocation $x $y
      incr flips
      incr saved [expr {-$delta}]
    }
  }
  puts [format "mirror_cells: %d cells flipped, %.1f um shorter" $flips [expr {$saved / double([$block getDbUnitsPerMicron])}]]
  return $flips
}
