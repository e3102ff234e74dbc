# Nets whose routed wire the router split on a gcell line
#
# The router writes a wire that crossed one of its tile edges as two pieces,
# the first with a truncated end on the edge. Read back, a truncated end on a
# pin counts as the pin's connection, and the tile west or south of the edge
# then holds the pin without any of its access points, so detailed_route stops
# with DRT-1231 in its first pass whatever an ECO changed (top-route-10,
# u_landing2.g_entry[2].stored_data[90]_reg/SE on net6267). An ECO stage
# routes these nets again from their guides. The buffer ECO
# (flow/scripts/eco_route.tcl) holds the same scan inline.
proc route_split_nets {block} {
  set grid [$block getGCellGrid]
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  set step_x [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
  set step_y [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]
  set split_nets {}
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
      continue
    }
    $decoder begin $wire
    set last {}
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
        set last {}
        continue
      }
      if {$op != $odb::dbWireDecoder_POINT && $op != $odb::dbWireDecoder_POINT_EXT} {
        continue
      }
      if {$op == $odb::dbWireDecoder_POINT} {
        lassign [$decoder getPoint] x y
        set ext -1
      } else {
        lassign [$decoder getPoint_ext] x y ext
      }
      if {[llength $last]} {
        lassign $last last_x last_y last_ext
        set along ""
        if {$y == $last_y && $x != $last_x} {
          set along [list $last_x $x [lindex $grid_x 0] $step_x]
        } elseif {$x == $last_x && $y != $last_y} {
          set along [list $last_y $y [lindex $grid_y 0] $step_y]
        }
        if {[llength $along]} {
          lassign $along from to origin step
          if {($last_ext == 0 && ($from - $origin) % $step == 0) || ($ext == 0 && ($to - $origin) % $step == 0)} {
            lappend split_nets [$net getName]
            break
          }
        }
      }
      set last [list $x $y $ext]
    }
  }
  return $split_nets
}
