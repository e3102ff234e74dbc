# Placement of the partition after scan stitching

source flow/scripts/load.tcl
read_db $::env(STAGE_DIR)/5_2_chains.odb
source flow/scripts/timing.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Connect the supplies of any lockup latches on the chains
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Open the hold-buffer strips to legalization and later repair, now that
# global placement has kept cells out of them
foreach blockage [[ord::get_db_block] getBlockages] {
  $blockage setSoft
}

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design

# Legalize
detailed_placement
mirror_cells
if {[catch {check_placement -verbose} message]} {
  error "illegal placement: $message"
}

# Stop on any cell that the grid does not reach
foreach net {VDD VSS} {
  check_power_grid -net $net
}
estimate_parasitics -placement

# Report slack by clock group at the slow corner
# Crossings and asynchronous inputs bounded by set_max_delay form their own group.
set worst [dict create]
set total [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
  if {[$path_end is_path_delay]} {
    set group bounded
  } else {
    set group [get_name [$path_end target_clk]]
  }
  set slack [sta::time_sta_ui [$path_end slack]]
  if {![dict exists $worst $group] || $slack < [lindex [dict get $worst $group] 0]} {
    dict set worst $group [list $slack $path_end]
  }
  if {![dict exists $total $group]} {
    dict set total $group 0.0
  }
  if {$slack < 0} {
    dict set total $group [expr {[dict get $total $group] + $slack}]
  }
}

# Trace each group's worst path back to its launch for the logic depth
dict for {group found} $worst {
  lassign $found slack path_end
  set pins [[$path_end path] pins]
  set cells {}
  set start ""
  foreach pin [lrange $pins 1 end] {
    set name [get_full_name $pin]
    if {[string first / $name] < 0} {
      set start $name
      break
    }
    if {[get_property $pin is_register_clock]} {
      set start [file dirname $name]
      set cells [lrange $cells 0 end-1]
      break
    }
    lappend cells [file dirname $name]
  }
  set cells [lsort -unique $cells]
  set buffers [llength [lsearch -all -regexp $cells {^(place|input|output|split|rebuffer)\d+$}]]
  puts [format "place: %-8s WNS %7.1f ps  TNS %9.1f ps  worst from %s to %s, %d cells of which %d buffers" \
    $group $slack [dict get $total $group] $start [get_full_name [lindex $pins 0]] [llength $cells] $buffers]
}

# Report the threshold-voltage mix
set counts [dict create L 0 R 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt]} {
    dict incr counts $vt
  }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
puts [format "place: %d cells, LVT %d, RVT %d, SLVT %d (%.1f%%)" $cells \
  [dict get $counts L] [dict get $counts R] [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $cells}]]

set reports $::env(REPORT_DIR)
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 3 -digits 1 > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_drv.rpt
report_design_area

write_db $::env(STAGE_DIR)/5_place.odb
