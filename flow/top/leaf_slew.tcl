# Clock leaf slew on the global routes

source flow/scripts/load_corners.tcl

# Read the routes that detailed routing follows
# The calibration below holds for them. On 6_1_groute, which the shift stage
# routes again, the same fit scattered 2.8 ps (one sigma) and read one leaf
# 14.9 ps low.
set database [expr {[info exists ::env(DB)] ? $::env(DB) : "$::env(STAGE_DIR)/6_1_groute_shift.odb"}]
read_db $database
set ::clock_tree_built 1
source flow/scripts/timing.tcl
set_propagated_clock [all_clocks]

# Estimate on the guides stored in the database
# After read_guides the router warns that it cannot estimate from the guide
# file (GRT-0008), and the worst leaf then read 17 ps instead of 85 ps.
if {![grt::have_routes]} {
  error "leaf_slew: $database holds no global routes"
}
estimate_parasitics -global_routing

# Group the register clock pins by net
set leaves [dict create]
foreach pin [sta::all_registers -clock_pins] {
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne ""} {
    dict lappend leaves $net $pin
  }
}
if {![dict size $leaves]} {
  error "leaf_slew: no register clock pins on a net"
}
puts "leaf_slew: [dict size $leaves] leaves in $database"

# Worst clock-pin slew at the slow corner, in ps
proc leaf_slew_at {pin} {
  sta::redirect_string_begin
  report_slews -corner slow $pin
  set text [sta::redirect_string_end]
  set values [regexp -all -inline {[0-9.]+:([0-9.]+)} $text]
  if {![llength $values]} {
    error "leaf_slew: no slew reported at [get_full_name $pin]"
  }
  set worst 0.0
  foreach {match value} $values {
    set worst [expr {max($worst, $value)}]
  }
  return $worst
}

# Calibrate against the extracted wires
# On top-route-11 the estimate came within 2.2 ps (one sigma) of the
# extracted slew over the 211 leaves above 20 ps. It reads high on M2 and
# M3, where the leaves run, and low on M4 and above: 85.5 against 76.1 ps at
# the worst leaf, 22.8 against 27.8 ps on a trunk branch on M4. The ratio is
# therefore taken to fall with the share of the leaf's wire on M2 and M3,
# which leaves 1.9 ps (one sigma). The leaf that the calibrated figure read
# lowest came out 6.1 ps over it, so the margin is 7 ps.
# Sign-off judges clock pins at the typical corner, which read 1.9 ps under
# the slow corner at the worst leaf. The flow has no typical corner, so the
# slow one is judged.
set ratio_m4 1.042
set ratio_m23 0.109
set margin_ps 7.0
set limit_ps [expr {[info exists ::env(LEAF_SLEW_LIMIT_PS)] ? $::env(LEAF_SLEW_LIMIT_PS) : 60.0}]

# Measure every leaf
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m2 [[[ord::get_db_tech] findLayer M2] getNumber]
set m3 [[[ord::get_db_tech] findLayer M3] getNumber]
set rows {}
dict for {leaf pins} $leaves {
  set net [sta::sta_to_db_net $leaf]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver "[[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName]"
    }
  }
  set xs {}
  set ys {}
  set slew 0.0
  set worst_pin ""
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    lappend xs $x
    lappend ys $y
    set value [leaf_slew_at $pin]
    if {$value >= $slew} {
      set slew $value
      set worst_pin [get_full_name $pin]
    }
  }
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  set lengths [grt::route_layer_lengths $net]
  set wire 0
  set index 0
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      incr wire [lindex $lengths $index]
    }
    incr index
  }
  set lower [expr {[lindex $lengths $m2] + [lindex $lengths $m3]}]
  set share [expr {$wire ? double($lower) / $wire : 1.0}]
  set calibrated [expr {$slew * ($ratio_m4 - $ratio_m23 * $share)}]
  if {$calibrated > $limit_ps} {
    set verdict over
  } elseif {$calibrated > $limit_ps - $margin_ps} {
    set verdict near
  } else {
    set verdict meets
  }
  lappend rows [list $calibrated $slew [get_full_name $leaf] $driver [llength $pins] $span \
    [expr {$wire / double($dbu)}] $share $verdict $worst_pin]
}
set rows [lsort -real -decreasing -index 0 $rows]

# Report the worst leaves
set count [expr {[info exists ::env(LEAF_SLEW_COUNT)] ? $::env(LEAF_SLEW_COUNT) : 20}]
puts [format "%-48s %-34s %5s %7s %7s %5s %7s %7s  %s" \
  net driver sinks span_um wire_um M2M3 est_ps cal_ps verdict]
foreach row [lrange $rows 0 [expr {$count - 1}]] {
  lassign $row calibrated slew name driver sinks span wire share verdict
  puts [format "%-48s %-34s %5d %7.1f %7.1f %4.0f%% %7.1f %7.1f  %s" \
    $name $driver $sinks $span $wire [expr {100 * $share}] $slew $calibrated $verdict]
}

# Judge the worst leaf
set over [llength [lsearch -all -exact -index 8 $rows over]]
set near [llength [lsearch -all -exact -index 8 $rows near]]
lassign [lindex $rows 0] calibrated slew name driver sinks span wire share verdict worst_pin
puts [format "leaf_slew: worst %.1f ps calibrated (%.1f ps estimated) at %s, %d leaves over %.0f ps, %d within %.0f ps of it: %s" \
  $calibrated $slew $worst_pin $over $limit_ps $near $margin_ps [expr {$over || $near ? "FAIL" : "PASS"}]]

# Fail on a leaf over the limit, or too near it for the calibration to decide
if {$over || $near} {
  exit 1
}
