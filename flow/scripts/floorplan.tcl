# Partition outline

source flow/scripts/load.tcl
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_verilog $::env(STAGE_DIR)/1_synth.v
link_design $::env(DESIGN)

# Size the core for the target utilization at the final database
# Taps take about 0.32% of the core.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set final_area [expr {$cell_area * $::env(PLACE_GROWTH) * $::env(FINAL_GROWTH) + $macro_area}]
set core_area [expr {$final_area / ($::env(UTILIZATION) / 100.0 - 0.0032)}]

# Round the width to two sites and the height to two rows, unless the outline is frozen
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite asap7sc7p5t]
  if {$found ne "NULL"} {
    set site $found
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
if {$::env(CORE_WIDTH) ne "" && $::env(CORE_HEIGHT) ne ""} {
  set core_width $::env(CORE_WIDTH)
  set core_height $::env(CORE_HEIGHT)
} else {
  set core_width [format %.3f [expr {2 * $site_width * round(sqrt($core_area / $::env(ASPECT)) / 2 / $site_width)}]]
  set core_height [format %.3f [expr {2 * $row_height * round($core_area / $core_width / 2 / $row_height)}]]
}
puts [format "floorplan: %.1f um2 of cells and %.1f um2 of macros, core %.2f um x %.2f um" \
  $cell_area $macro_area $core_width $core_height]

# Place the core inside a margin for the pins
set margin $::env(CORE_MARGIN)
set core_right [format %.3f [expr {$margin + $core_width}]]
set core_top [format %.3f [expr {$margin + $core_height}]]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [format %.3f [expr {$core_right + $margin}]] [format %.3f [expr {$core_top + $margin}]]] \
  -core_area [list $margin $margin $core_right $core_top]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
source flow/scripts/timing.tcl

write_db $::env(STAGE_DIR)/2_1_outline.odb
