# Shift clock balance across the levels
#
# In shift every register of both levels hangs from scan_clk. The top's own
# registers take it through the top's test muxes and its mrg_clk and host_clk
# trees; each partition takes it at its scan_clk pin and through its own muxes
# and trees. The top's shift stage balances its own two trees
# (flow/scripts/shift_hold.tcl), but the partitions' views carry no scan_clk
# arcs, so no top stage saw the partitions' side: in flat timing
# (top-route-8 on part-route-10) the partitions' stream registers took
# scan_clk at 482 ps at SS and the top's landing registers at 860 ps, and
# hold from the one into the other missed by 237.7 ps.
#
# This stage delays each partition's scan_clk pin by a line of buffers beside
# the pin until the partition's registers, at the pin's arrival plus the
# partition's own mean insertion (flow/top/scan_insertion.tcl), come
# BLOCK_SCAN_LEAD_PS before the mean of the top's registers at SS. The line
# is on scan_clk alone, which is a data net in the functional mode, and the
# later stages keep it with the rest of the scan clock (scan_clock_keep).

source flow/scripts/load_corners.tcl
read_db $::env(STAGE_DIR)/$::env(INPUT).odb

set ::clock_tree_built 1
source flow/scripts/timing.tcl
source flow/scripts/scan_clock.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block_name $::env(BLOCK)
source $::env(VIEW_DIR)/${block_name}_scan.tcl
set insertion [dict get [set ${block_name}_scan_insertion] slow]
set lead $::env(BLOCK_SCAN_LEAD_PS)
set buffer_master BUFx2_ASAP7_75t_$::env(CLOCK_VT)

# Rising scan_clk arrival at a pin at SS, in ps
proc block_scan_arrival {name} {
  sta::worst_slack_cmd max
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    error "block_scan_clock: no pin $name"
  }
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times scan_clk slow]} {
    error "block_scan_clock: scan_clk reaches $name with no rising edge at SS"
  }
  return [expr {[dict get $times scan_clk slow] * 1e12}]
}

# The top's own registers in shift, behind each functional clock's mux
set top_pins {}
foreach root $::env(CLOCK_PORTS) {
  lappend top_pins {*}[scan_clock_sinks ${root}_root]
}
set top_mean [scan_clock_mean $top_pins]
set target [expr {$top_mean - $lead}]
puts [format "block_scan_clock: the top's registers at %.1f ps in shift at SS; the partitions' aim at %.1f ps, %.1f ps of it behind their pins" \
  $top_mean $target $insertion]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set partitions 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne $block_name} {
    continue
  }
  incr partitions
  set name [$inst getName]
  set iterm [$inst findITerm scan_clk]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "block_scan_clock: no net on $name/scan_clk"
  }
  lassign [$iterm getAvgXY] found x y
  # Just north of the pin, in the top's rows
  set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) + 1.0}]]
  set arrival [block_scan_arrival $name/scan_clk]
  set gap [expr {$target - ($arrival + $insertion)}]
  puts [format "block_scan_clock: %s/scan_clk at %.1f ps, registers at %.1f ps, %.1f ps to go" $name $arrival [expr {$arrival + $insertion}] $gap]
  # Add one buffer at a time, and stop within half a buffer of the aim
  set count 0
  set step 0.0
  while {$gap > $step / 2 && $count < 48} {
    set before $gap
    insert_buffer -buffer_cell $buffer_master -net [[$iterm getNet] getName] -load_pins [list $name/scan_clk] \
      -location $location -buffer_name block_scan_delay -net_name block_scan_delay_net
    incr count
    estimate_parasitics -placement
    set gap [expr {$target - ([block_scan_arrival $name/scan_clk] + $insertion)}]
    set step [expr {$before - $gap}]
  }
  if {$gap > $step} {
    error [format "block_scan_clock: %s still %.1f ps early after %d buffers" $name $gap $count]
  }
  puts [format "block_scan_clock: %s/scan_clk behind %d buffers, at %.1f ps, registers %+.1f ps from the aim" \
    $name $count [block_scan_arrival $name/scan_clk] [expr {-$gap}]]
}
if {!$partitions} {
  error "block_scan_clock: no instance of $block_name"
}

detailed_placement
mirror_cells
if {[catch {check_placement -verbose} message]} {
  error "illegal placement: $message"
}
estimate_parasitics -placement
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $block_name} {
    set name [$inst getName]
    puts [format "block_scan_clock: placed, %s/scan_clk at %.1f ps, registers at %.1f ps (aim %.1f ps)" \
      $name [block_scan_arrival $name/scan_clk] [expr {[block_scan_arrival $name/scan_clk] + $insertion}] $target]
  }
}
report_design_area

# Tie the new buffers' supply pins, as the shift stage does
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

write_db $::env(STAGE_DIR)/$::env(OUTPUT).odb
