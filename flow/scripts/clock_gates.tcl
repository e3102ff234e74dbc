# Clock gate sizing and cloning

# Swap every clock gate to one master
proc clock_gates_resize {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "clock_gates: no master $master_name"
  }
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [$inst getMaster] ne $master} {
      $inst swapMaster $master
      incr count
    }
  }
  puts "clock_gates: $count gates to $master_name"
  return $count
}

# Split each clock gate with more than a limit of registers into clones, one
# for each cluster of its registers by place. The two 512-bit gates of the
# delta coder otherwise need a tree three levels deeper than the rest, which
# the tree builder matches by delaying every other register.
proc clock_gates_clone {limit} {
  set block [ord::get_db_block]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  set clones 0
  foreach gate $gates {
    set output [$gate findITerm GCLK]
    set net [$output getNet]
    if {$net eq "NULL"} {
      continue
    }
    set sinks {}
    foreach iterm [$net getITerms] {
      if {$iterm ne $output} {
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $iterm $x $y]
      }
    }
    set count [expr {int(ceil([llength $sinks] / double($limit)))}]
    if {$count < 2} {
      continue
    }

    # Cluster the registers by k-means from seeds spread along x
    set sorted [lsort -integer -index 1 $sinks]
    set centres {}
    for {set index 0} {$index < $count} {incr index} {
      set seed [lindex $sorted [expr {int(($index + 0.5) * [llength $sorted] / $count)}]]
      lappend centres [lrange $seed 1 2]
    }
    for {set round 0} {$round < 10} {incr round} {
      set members [lrepeat $count {}]
      foreach sink $sinks {
        lassign $sink iterm x y
        set best 0
        set best_distance inf
        for {set index 0} {$index < $count} {incr index} {
          lassign [lindex $centres $index] centre_x centre_y
          set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
          if {$distance < $best_distance} {
            set best $index
            set best_distance $distance
          }
        }
        lset members $best [concat [lindex $members $best] [list $sink]]
      }
      for {set index 0} {$index < $count} {incr index} {
        set group [lindex $members $index]
        if {[llength $group]} {
          set sum_x 0
          set sum_y 0
          foreach sink $group {
            incr sum_x [lindex $sink 1]
            incr sum_y [lindex $sink 2]
          }
          lset centres $index [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
        }
      }
    }

    # Give every cluster after the first a clone with the gate's own inputs
    for {set index 1} {$index < $count} {incr index} {
      set group [lindex $members $index]
      if {![llength $group]} {
        continue
      }
      set name [$gate getName]_clone_$index
      set clone [odb::dbInst_create $block [$gate getMaster] $name]
      foreach pin {CLK ENA SE} {
        set source [[$gate findITerm $pin] getNet]
        if {$source ne "NULL"} {
          [$clone findITerm $pin] connect $source
        }
      }
      set clone_net [odb::dbNet_create $block [$net getName]_clone_$index]
      [$clone findITerm GCLK] connect $clone_net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $clone_net
      }
      lassign [lindex $centres $index] x y
      $clone setLocation $x $y
      $clone setPlacementStatus PLACED
      incr clones
    }
    lassign [lindex $centres 0] x y
    $gate setLocation $x $y
    puts "clock_gates: [$gate getName] with [llength $sinks] registers split [expr {$count}] ways"
  }
  return $clones
}
