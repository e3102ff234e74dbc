# Timing and area report of a placed stage
set reports $::env(REPORT_DIR)
set stage $::env(STAGE_NAME)

# Worst and total slack per clock group
set file [open $reports/$stage.slack w]
puts $file [format "%-14s %10s %12s %10s" group wns_ps tns_ps failing]
foreach group [lsort [sta::path_group_names]] {
  set paths [find_timing_paths -path_delay max -path_group [list $group] -group_path_count 100000 -endpoint_path_count 1]
  if {![llength $paths]} {
    continue
  }
  set worst [[lindex $paths 0] slack]
  set total 0.0
  set failing 0
  foreach path $paths {
    set slack [$path slack]
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  puts $file [format "%-14s %10.1f %12.1f %10d" [string map {" " _} $group] [sta::time_sta_ui $worst] [sta::time_sta_ui $total] $failing]
}
close $file
puts [exec cat $reports/$stage.slack]

# Worst paths of each group
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 1 > $reports/$stage.paths
report_checks -path_delay max -group_path_count 1 -format end
report_worst_slack -max -digits 1
report_tns -digits 1

# Cell area of the top's own logic in the band
report_design_area
set cells 0
set area 0.0
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight]}]
}
set dbu [$block getDbUnitsPerMicron]
set area [expr {$area / $dbu / $dbu}]
set rows 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set rows [expr {$rows + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set macros 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ne $::env(BLOCK)} {
    set macros [expr {$macros + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set file [open $reports/$stage.area w]
puts $file [format "cells %d\ncell_area_um2 %.1f\nmacro_area_um2 %.1f\nrow_area_um2 %.1f" $cells $area $macros $rows]
puts $file [format "row_utilization_pct %.1f" [expr {100.0 * $area / $rows}]]
close $file
puts [exec cat $reports/$stage.area]
