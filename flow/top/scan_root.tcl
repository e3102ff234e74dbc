# Scan clock distribution of the top
#
# In shift every register of both levels hangs from scan_clk: the top's own
# through the test muxes at the mrg_clk and host_clk ports, the partitions'
# through their scan_clk pins. Built piecewise, the host_clk mux took scan_clk
# through 320 um of bare wire while the mrg_clk mux was padded to match it
# with twelve BUFx2 and the partitions had a trunk of BUFx12f. Wire and cells
# scale differently from SS to FF, so paths from the top's host_clk registers
# into the partitions lost 33 ps of hold at FF on the extracted wires
# (top-route-11). This stage builds one distribution from the port buffer to
# all six loads, of one buffer cell and stages of about one length, and
# balances its branches at SS.

source flow/scripts/load_corners.tcl
read_db $::env(STAGE_DIR)/$::env(INPUT).odb

set ::clock_tree_built 1
source flow/scripts/timing.tcl
source flow/scripts/schedule.tcl
source flow/scripts/scan_clock.tcl
source flow/top/clock_trunk.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bterm [$block findBTerm scan_clk]
if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
  error "scan_root: no net on port scan_clk"
}

# Find the port buffer and the scan-side gates of the test muxes
# Placement may have given scan_clk more buffers, which go. The port's own
# buffer stays: sign-off wants a buffer at every port.
set buffers {}
set gates {}
set root_net ""
set frontier [list [$bterm getNet]]
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {[regexp {^BUF} [$master getName]]} {
        if {[string match test_input_buffer* [$inst getName]]} {
          set root_net [[$inst findITerm Y] getNet]
        } else {
          lappend buffers [$inst getName]
        }
        lappend next [[$inst findITerm Y] getNet]
      } elseif {$inst ni $gates} {
        lappend gates $inst
      }
    }
  }
  set frontier $next
}
if {$root_net eq ""} {
  error "scan_root: no port buffer on scan_clk"
}
if {[llength $buffers]} {
  puts "scan_root: [llength $buffers] buffers removed from scan_clk: $buffers"
  remove_buffers {*}$buffers
}

# Move each scan-side gate beside the mux that it drives
# The clock tree stage brings only the mux to its clock's port.
set branches {}
foreach gate $gates {
  set output ""
  foreach iterm [$gate getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] != 1} {
    error "scan_root: [$gate getName] drives [llength $loads] cells, where a test clock mux's scan-side gate drives one"
  }
  set mux [lindex $loads 0]
  lassign [$gate getLocation] old_x old_y
  lassign [$mux getLocation] x y
  $gate setLocation $x [expr {$y - 270}]
  $gate setPlacementStatus PLACED
  puts [format "scan_root: %s (%s) moved from (%.1f, %.1f) to beside %s at (%.1f, %.1f)" \
    [$gate getName] [[$gate getMaster] getName] [expr {$old_x / double($dbu)}] [expr {$old_y / double($dbu)}] \
    [$mux getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]

  # Name the branch by the nearest clock port
  set nearest ""
  set distance inf
  foreach port $::env(CLOCK_PORTS) {
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set gap [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$gap < $distance} {
      set nearest $port
      set distance $gap
    }
  }
  set input ""
  foreach iterm [$gate getITerms] {
    if {[$iterm getNet] eq $root_net} {
      set input $iterm
    }
  }
  if {$input eq ""} {
    error "scan_root: [$gate getName] takes no input from the port buffer"
  }
  dict set branches $nearest [dict create pins [list $input] sinks [scan_clock_sinks [$output getName]]]
}
if {[lsort [dict keys $branches]] ne [lsort $::env(CLOCK_PORTS)]} {
  error "scan_root: found scan-side gates for [dict keys $branches], where the test clock muxes are at $::env(CLOCK_PORTS)"
}

# Take the partitions' scan_clk pins
set block_name $::env(BLOCK)
source $::env(VIEW_DIR)/${block_name}_scan.tcl
set insertion [set ${block_name}_scan_insertion]
set block_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq $block_name} {
    set iterm [$inst findITerm scan_clk]
    if {$iterm eq "NULL" || [$iterm getNet] ne $root_net} {
      error "scan_root: [$inst getName]/scan_clk is not on the port buffer's net"
    }
    lappend block_pins $iterm
  }
}
if {![llength $block_pins]} {
  error "scan_root: no instance of $block_name"
}
dict set branches partitions [dict create pins $block_pins sinks {}]

# Detach every load from the port buffer
dict for {name branch} $branches {
  foreach iterm [dict get $branch pins] {
    $iterm disconnect
  }
}
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal]} {
    error "scan_root: scan_clk also reaches [[$iterm getInst] getName]"
  }
}

# Stage cell and length
set cell [[ord::get_db] findMaster $::env(SCAN_CLOCK_CELL)]
set stage [expr {round($::env(SCAN_CLOCK_STAGE_UM) * $dbu)}]
foreach iterm [$root_net getITerms] {
  if {[$iterm isOutputSignal]} {
    lassign [[$iterm getInst] getLocation] port_x port_y
  }
}

# Place one stage's buffer, its output on a net of its own
proc scan_root_buffer {name x y} {
  global block cell
  set buffer [odb::dbInst_create $block $cell $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm Y] connect $net
  return $buffer
}

# Points every stage along an L path, down first and then across, ends excluded
proc scan_root_path {from to} {
  global stage
  lassign $from x0 y0
  lassign $to x1 y1
  set down [expr {abs($y1 - $y0)}]
  set length [expr {$down + abs($x1 - $x0)}]
  set count [expr {max(1, int(ceil($length / double($stage))))}]
  set points {}
  for {set index 1} {$index < $count} {incr index} {
    set along [expr {$length * $index / double($count)}]
    set dy [expr {min($along, $down)}]
    set dx [expr {$along - $dy}]
    lappend points [list [expr {$x0 + ($x1 > $x0 ? $dx : -$dx)}] [expr {$y0 + ($y1 > $y0 ? $dy : -$dy)}]]
  }
  return $points
}

# Extra stages in a zigzag of the given length, stepping two rows each
# A branch that must come later takes more stages of the same cell and
# length, not a delay cell or a short hop, so that it keeps the ratio of cell
# to wire delay of the others across corners.
proc scan_root_zigzag {anchor count length across down} {
  lassign $anchor x y
  set points {}
  for {set index 0} {$index < $count} {incr index} {
    set offset [expr {$index % 2 ? $length * $across : 0}]
    lappend points [list [expr {$x + $offset}] [expr {$y + 540 * $index * $down}]]
  }
  return $points
}

# Build one branch's chain through the points to its load
proc scan_root_chain {name source points load} {
  set buffers {}
  set index 0
  foreach point $points {
    set buffer [scan_root_buffer ${name}_$index {*}$point]
    [$buffer findITerm A] connect $source
    set source [[$buffer findITerm Y] getNet]
    lappend buffers $buffer
    incr index
  }
  $load connect $source
  return $buffers
}

proc scan_root_remove {buffers load} {
  $load disconnect
  foreach buffer $buffers {
    set net [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
}

# Mean shift arrival of each branch's registers, in ps
# A partition's registers come its scan insertion after its pin.
proc scan_root_means {corner} {
  global branches insertion
  sta::worst_slack_cmd max
  set latencies [::clock_arrival::latencies]
  set arrivals [dict create]
  dict for {clock pins} $latencies {
    dict for {pin corners} $pins {
      if {[dict exists $corners $corner]} {
        dict set arrivals [get_full_name $pin] [dict get $corners $corner]
      }
    }
  }
  set means {}
  dict for {name branch} $branches {
    set sum 0.0
    set count 0
    if {$name eq "partitions"} {
      foreach iterm [dict get $branch pins] {
        set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        set sum [expr {$sum + [schedule_arrival $pin scan_clk $corner] + [dict get $insertion $corner]}]
        incr count
      }
    } else {
      foreach pin [dict get $branch sinks] {
        if {[dict exists $arrivals $pin]} {
          set sum [expr {$sum + [dict get $arrivals $pin] * 1e12}]
          incr count
        }
      }
    }
    if {!$count} {
      error "scan_root: no shift arrival at the $name branch's registers at $corner"
    }
    dict set means $name [expr {$sum / $count}]
  }
  return $means
}

# Partition tree
# One node per pair of pins, along the row above them, with repeaters in
# runs longer than a stage.
set pins {}
foreach iterm $block_pins {
  lassign [$iterm getAvgXY] found x y
  lappend pins [list $iterm $x $y]
}
set pins [lsort -real -index 1 $pins]
set row_y [expr {[tcl::mathfunc::max {*}[lmap pin $pins {lindex $pin 2}]] + round(1.5 * $dbu)}]
set tree_input [clock_trunk_node scan_clk_tree $pins $row_y $::env(SCAN_CLOCK_CELL) $stage]
lassign [[$tree_input getInst] getLocation] tree_x tree_y

# Each branch's start, its zigzag's anchor and directions, and its load
# Every branch starts with a buffer beside the port buffer. The top's muxes
# zigzag along the die's top edge beside the port, away from their loads so
# that the zigzag adds its whole length, and the partitions' branch above
# its tree's root.
set start [list $port_x $port_y]
set geometry [dict create]
foreach name $::env(CLOCK_PORTS) {
  set load [lindex [dict get $branches $name pins] 0]
  lassign [$load getAvgXY] found x y
  set anchor_x [expr {$port_x - 2 * $dbu}]
  dict set geometry $name [list $start [list $anchor_x [expr {$port_y - $dbu}]] [expr {$x < $anchor_x ? 1 : -1}] -1 \
    $load [list $x $y]]
}
dict set geometry partitions [list $start [list [expr {$tree_x - $stage / 2}] [expr {$tree_y + 2 * $dbu}]] 1 1 \
  $tree_input [list $tree_x $tree_y]]

# Points of one branch for a zigzag of count stages of the given length
proc scan_root_points {name count length} {
  global geometry
  lassign [dict get $geometry $name] start anchor across down load end
  set points [list $start]
  set last $start
  if {$count} {
    lappend points {*}[scan_root_path $start $anchor]
    set zigzag [scan_root_zigzag $anchor $count $length $across $down]
    lappend points {*}$zigzag
    set last [lindex $zigzag end]
  }
  lappend points {*}[scan_root_path $last $end]
  return $points
}

# Build every branch without extra stages
set built [dict create]
dict for {name branch} $geometry {
  lassign $branch start anchor across down load
  dict set built $name [scan_root_chain scan_clk_${name} $root_net [scan_root_points $name 0 0] $load]
}
estimate_parasitics -placement
set means [scan_root_means slow]
set lag $::env(SCAN_PART_LAG_PS)
set target [tcl::mathfunc::max [dict get $means mrg_clk] [dict get $means host_clk] [expr {[dict get $means partitions] - $lag}]]
dict for {name mean} $means {
  puts [format "scan_root: %s branch, shortest build, registers at %.1f ps at SS" $name $mean]
}

# Rebuild a branch with count extra stages, and give its mean at SS
proc scan_root_try {name count length} {
  global built geometry root_net
  lassign [dict get $geometry $name] start anchor across down load
  scan_root_remove [dict get $built $name] $load
  dict set built $name [scan_root_chain scan_clk_${name} $root_net [scan_root_points $name $count $length] $load]
  estimate_parasitics -placement
  return [dict get [scan_root_means slow] $name]
}

# Bring each early branch to the target at SS
# Whole stages of the full length first, then all of the branch's extra
# stages shortened together to land on the target.
dict for {name branch} $geometry {
  set aim [expr {$name eq "partitions" ? $target + $lag : $target}]
  set mean [dict get $means $name]
  if {$aim - $mean < 2.0} {
    puts [format "scan_root: %s branch at %.1f ps, aimed at %.1f ps, no extra stages" $name $mean $aim]
    continue
  }
  set per_stage [expr {([scan_root_try $name 2 $stage] - $mean) / 2.0}]
  set count [expr {max(2, int(ceil(($aim - $mean) / $per_stage)))}]
  set best {}
  for {set round 0} {$round < 3} {incr round} {
    set low [expr {$stage / 5}]
    set high $stage
    for {set step 0} {$step < 8} {incr step} {
      set length [expr {($low + $high) / 2}]
      set reached [scan_root_try $name $count $length]
      puts [format "scan_root: %s branch, %d extra stages of %.1f um, registers at %.1f ps, aimed at %.1f ps" \
        $name $count [expr {$length / double($dbu)}] $reached $aim]
      if {![llength $best] || abs($reached - $aim) < [lindex $best 0]} {
        set best [list [expr {abs($reached - $aim)}] $count $length]
      }
      if {$reached > $aim} {
        set high $length
      } else {
        set low $length
      }
    }
    if {[lindex $best 0] < 2.0} {
      break
    }
    # Out of reach of this count: one stage more or fewer
    incr count [expr {$reached < $aim ? 1 : -1}]
  }
  lassign $best error count length
  set reached [scan_root_try $name $count $length]
  puts [format "scan_root: %s branch kept with %d extra stages of %.1f um, registers at %.1f ps at SS, %+.1f ps from its aim" \
    $name $count [expr {$length / double($dbu)}] $reached [expr {$reached - $aim}]]
}

# Legalize, then report each branch at both corners
detailed_placement
mirror_cells
if {[catch {check_placement -verbose} message]} {
  error "illegal placement: $message"
}
estimate_parasitics -placement
set count 0
dict for {name buffers} $built {
  incr count [llength $buffers]
}
puts "scan_root: [expr {$count + [llength [lsearch -all -inline [lmap inst [$block getInsts] {$inst getName}] scan_clk_tree*]]}] $::env(SCAN_CLOCK_CELL) cells in the distribution"
foreach corner {slow fast} {
  set means [scan_root_means $corner]
  set top [expr {([dict get $means mrg_clk] + [dict get $means host_clk]) / 2}]
  dict for {name mean} $means {
    puts [format "scan_root: %s %s branch, registers at %.1f ps (%+.1f ps from the top's muxes' mean)" $corner $name $mean [expr {$mean - $top}]]
  }
}
report_design_area

# Tie the new cells' supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

write_db $::env(STAGE_DIR)/$::env(OUTPUT).odb
