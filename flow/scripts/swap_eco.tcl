# Threshold-voltage ECO of one mode on the routed database
#
# A swap keeps every wire, so the routed database's extracted parasitics stay
# valid and no route is needed. The flow runs it once a mode, func and then
# shift, each on the other's output. The routed database's extraction has
# read the same slack as sign-off's on both levels (release-4: setup +29.1
# ps, hold +0.3 ps at the top; +33.4 and +6.1 ps in the partition).

source flow/scripts/load_corners.tcl
read_db $::env(STAGE_DIR)/$::env(INPUT).odb

set ::clock_tree_built 1
source flow/scripts/timing.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
set reports $::env(REPORT_DIR)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(STAGE_DIR)/$::env(SPEF).spef
}
source flow/scripts/vt_swap.tcl

# Report a corner's worst slack and the pins near their slew limit
proc swap_eco_report {when} {
  set line "swap_eco: $::env(ECO_MODE) $when"
  foreach corner {slow fast} {
    append line ", $corner"
    foreach {check delay} {setup max hold min} {
      set path [lindex [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack] 0]
      append line [format " %s %.1f" $check [expr {$path eq "" ? 1e30 : [get_property $path slack]}]]
    }
    append line " ps"
  }
  set pins [vt_slew_pins $::env(ECO_SLEW_LIMIT_PS)]
  append line ", [llength $pins] pins over $::env(ECO_SLEW_LIMIT_PS) ps of slew"
  puts $line
  return [llength $pins]
}
swap_eco_report before

# Keep the cells near the other mode's setup limit as they are
# The shift mode's 10 ns cycle leaves every path far from setup, so its
# session must not slow a cell that a functional path needs.
if {$::env(ECO_MODE) ne "func"} {
  vt_read_guard $::env(STAGE_DIR)/$::env(ECO_GUARD).guard
}

# Slow down the data cells of paths under the hold margin
set hold_swaps [vt_swap_hold $::env(ECO_VT_ROUNDS) $::env(ECO_HOLD_MARGIN_PS) $::env(ECO_SETUP_MARGIN_PS)]

# Speed up the drivers of pins near their slew limit
set slew_swaps [vt_swap_slew $::env(ECO_VT_ROUNDS) $::env(ECO_SLEW_LIMIT_PS) $::env(ECO_HOLD_MARGIN_PS)]

puts "swap_eco: $::env(ECO_MODE), $hold_swaps cells swapped slower for hold, $slew_swaps drivers swapped faster for slew"
set left [swap_eco_report after]
write_db $::env(STAGE_DIR)/$::env(OUTPUT).odb
if {$::env(ECO_MODE) eq "func"} {
  vt_write_guard $::env(STAGE_DIR)/$::env(OUTPUT).guard [expr {$::env(ECO_SETUP_MARGIN_PS) + 60}]
}

# Report what is left for sign-off to judge
report_checks -path_delay min -group_path_count 5 -digits 1 -corner fast > $reports/$::env(OUTPUT)_hold_fast.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 -corner slow > $reports/$::env(OUTPUT)_hold_slow.rpt
report_checks -path_delay max -group_path_count 5 -digits 1 > $reports/$::env(OUTPUT)_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$::env(OUTPUT)_drv.rpt
