# Clock roots at their ports

# Move the test clock mux and any buffer between a clock port and its tree
# next to the port, and give the mux gates a stronger drive. Placement puts
# them where the ideal clock net leaves them, which cost up to 250 ps of
# insertion in wire and slew ahead of the tree.
proc clock_root_place {port_name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "clock_root: no port $port_name"
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set inset [expr {2 * [$block getDbUnitsPerMicron]}]
  set x [expr {max([$core xMin] + $inset, min([$core xMax] - $inset, ([$box xMin] + [$box xMax]) / 2))}]
  set y [expr {max([$core yMin] + $inset, min([$core yMax] - $inset, ([$box yMin] + [$box yMax]) / 2))}]

  # Walk forward through gates to the net that fans out to the tree
  set frontier [list [$bterm getNet]]
  set moved {}
  for {set depth 0} {$depth < 6 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {![$iterm isInputSignal] || [$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} {
          continue
        }
        if {[lsearch -exact $moved $inst] >= 0} {
          continue
        }
        lappend moved $inst
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [llength [[$output getNet] getITerms]] <= 4} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set frontier $next
  }

  # Stack the gates beside the port and upsize each to x2 where the library has it
  foreach inst $moved {
    set name [[$inst getMaster] getName]
    if {[regexp {^(.+?)x(1|p5|p33|p67)_(ASAP7_75t_\w+)$} $name -> base drive suffix]} {
      set stronger [[ord::get_db] findMaster ${base}x2_$suffix]
      if {$stronger ne "NULL"} {
        $inst swapMaster $stronger
      }
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    puts "clock_root: $port_name [$inst getName] ([[$inst getMaster] getName]) to [format %.2f [expr {$x / 1000.0}]] [format %.2f [expr {$y / 1000.0}]]"
  }

  # Drive the tree from a strong buffer beside the mux
  # The tree builder puts its root buffer in the middle of the sinks, which
  # left the mux gate driving the whole trunk.
  set last [lindex $moved end]
  set output ""
  foreach iterm [$last getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  set net [$output getNet]
  set root_net [odb::dbNet_create $block ${port_name}_root]
  set root [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLOCK_ROOT_BUFFER)] ${port_name}_root_buffer]
  foreach iterm [$net getITerms] {
    if {$iterm ne $output} {
      $iterm disconnect
      $iterm connect $root_net
    }
  }
  [$root findITerm A] connect $net
  [$root findITerm Y] connect $root_net
  $root setLocation $x $y
  $root setPlacementStatus PLACED
  lappend moved $root
  return $moved
}
