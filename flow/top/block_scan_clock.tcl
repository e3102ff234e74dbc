# Scan clock trunk to the partitions
#
# In shift every register of both levels hangs from scan_clk. The top's own
# registers take it through the test muxes at the mrg_clk and host_clk ports
# and then their functional trees. Each partition takes it at its scan_clk
# pin and through its own muxes and trees. A line of BUFx2 cells on each
# partition's pin (top-route-10) put the partitions 71 ps after the top's
# mrg_clk registers at SS and level with them at FF, because the cells speed
# up from SS to FF more than the top's wire-heavy path does. The scan_clk port
# sits beside mrg_clk's, so this stage builds the partitions' scan_clk pins
# the same trunk as their mrg_clk pins: a balanced tree along the row above
# the pins and a chain from the port, chosen against both corners' targets.
# Flat shift hold then sees both levels move together across corners. The
# shift pass on the global routes repairs what remains across the edge, on
# the partitions' shift views.

source flow/scripts/load_corners.tcl
read_db $::env(STAGE_DIR)/$::env(INPUT).odb

set ::clock_tree_built 1
source flow/scripts/timing.tcl
source flow/scripts/schedule.tcl
source flow/scripts/scan_clock.tcl
source flow/scripts/clock_balance.tcl
source flow/top/clock_trunk.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block_name $::env(BLOCK)
source $::env(VIEW_DIR)/${block_name}_scan.tcl
set insertion [set ${block_name}_scan_insertion]
set vt $::env(CLOCK_VT)

# Take each partition's scan_clk pin onto a net of its own
set block [ord::get_db_block]
set nets {}
set pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne $block_name} {
    continue
  }
  set iterm [$inst findITerm scan_clk]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "block_scan_clock: no net on [$inst getName]/scan_clk"
  }
  set net [odb::dbNet_create $block [$inst getName]_scan_clk_pin]
  $net setSigType CLOCK
  $iterm disconnect
  $iterm connect $net
  lappend nets $net
  lappend pins [$inst getName]/scan_clk
}
if {![llength $nets]} {
  error "block_scan_clock: no instance of $block_name"
}

# Aim the partitions' registers BLOCK_SCAN_LEAD_PS ahead of the top's
set lead $::env(BLOCK_SCAN_LEAD_PS)
set offset [expr {round(-$lead - [dict get $insertion slow])}]
puts [format "block_scan_clock: partition scan insertion %.1f ps at SS and %.1f ps at FF, pins aimed %d ps from the top's mean" \
  [dict get $insertion slow] [dict get $insertion fast] $offset]
clock_trunk_build scan_clk $offset $nets BUFx12f_ASAP7_75t_$vt [list BUFx4_ASAP7_75t_$vt BUFx12f_ASAP7_75t_$vt] $insertion 0

detailed_placement
mirror_cells
if {[catch {check_placement -verbose} message]} {
  error "illegal placement: $message"
}
estimate_parasitics -placement

# Report both levels in shift at each corner
foreach corner {slow fast} {
  set top [mean_clock_arrival scan_clk $corner]
  foreach pin $pins {
    set arrival [schedule_arrival $pin scan_clk $corner]
    puts [format "block_scan_clock: %s %s at %.1f ps, registers at %.1f ps, top's registers at %.1f ps (%+.1f ps)" \
      $corner $pin $arrival [expr {$arrival + [dict get $insertion $corner]}] $top \
      [expr {$arrival + [dict get $insertion $corner] - $top}]]
  }
}

report_design_area

# Tie the new cells' supply pins, as the shift stage does
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

write_db $::env(STAGE_DIR)/$::env(OUTPUT).odb
