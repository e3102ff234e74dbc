# Scan clock at the top's test clock muxes
#
# Each test clock mux is mapped to a gate that takes scan_clk with scan_mode
# and a gate that joins it to the functional clock. The clock tree stage
# brings only the joining gate to its clock's port, so the scan-side gates
# stayed where placement had put them: the mrg_clk mux's at x = 187 um, while
# its port and the scan_clk port lie together at x = 425 um. scan_clk then ran
# west to the host_clk mux, back east to the mrg_clk mux, through 12 buffers,
# and reached the top's mrg_clk registers about 480 ps later than mrg_clk
# does (top-route-11's first shift stage), so the partitions' scan clock
# could not follow the top's across corners. This stage moves each scan-side
# gate beside its mux and removes the buffers that placement gave the old
# route. The shift stage buffers the net again as a clock.

source flow/scripts/load_corners.tcl
read_db $::env(STAGE_DIR)/$::env(INPUT).odb

set ::clock_tree_built 1
source flow/scripts/timing.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bterm [$block findBTerm scan_clk]
if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
  error "scan_root: no net on port scan_clk"
}

# Walk through the buffers from the port to the first gates
# The port's own buffer stays: sign-off wants a buffer at every port.
set buffers {}
set gates {}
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
        if {![string match test_input_buffer* [$inst getName]]} {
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

# Move each scan-side gate beside the gate that it drives
set moved 0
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
  set root [lindex $loads 0]
  lassign [$gate getLocation] old_x old_y
  lassign [$root getLocation] x y
  $gate setLocation $x [expr {$y - 270}]
  $gate setPlacementStatus PLACED
  puts [format "scan_root: %s (%s) moved from (%.1f, %.1f) to beside %s at (%.1f, %.1f)" \
    [$gate getName] [[$gate getMaster] getName] [expr {$old_x / double($dbu)}] [expr {$old_y / double($dbu)}] \
    [$root getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  incr moved
}
if {$moved != [llength $::env(CLOCK_PORTS)]} {
  error "scan_root: found $moved scan-side gates for the [llength $::env(CLOCK_PORTS)] test clock muxes"
}

# Remove the old route's buffers
puts "scan_root: [llength $buffers] buffers removed from scan_clk: $buffers"
if {[llength $buffers]} {
  remove_buffers {*}$buffers
}

detailed_placement
mirror_cells
if {[catch {check_placement -verbose} message]} {
  error "illegal placement: $message"
}
report_design_area

write_db $::env(STAGE_DIR)/$::env(OUTPUT).odb
