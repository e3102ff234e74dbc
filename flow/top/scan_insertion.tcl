# Mean scan clock insertion of the partition in the shift mode, one corner a session
#
# The top's flat timing in shift (top-route-8 on part-route-10) launched the
# partitions' stream registers at 482 ps from the scan_clk port at SS and
# captured them in the top's landing registers at 860 ps, since the top's own
# scan clock runs through its test muxes and its mrg_clk tree while the
# partition's scan_clk pin hangs near the port. The top delays each
# partition's scan_clk pin by what it needs (flow/top/scan_root.tcl),
# and this gives the part behind the pin: the mean arrival of scan_clk at the
# partition's registers, counted from the pin, on its extracted wires.
set block $::env(BLOCK)
set corner $::env(VIEW)
set views $::env(VIEW_DIR)
file mkdir $views

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(BLOCK_LIBS) {
  read_liberty $lib
}
read_db $::env(BLOCK_DB)

# The partition's shift constraints without set_driving_cell, as its timing
# views are written: the top drives the pin with a cell of its own.
set source [open $::env(BLOCK_SHIFT_SDC)]
set sdc $views/${block}_${corner}_shift.sdc
set target [open $sdc w]
set command ""
set dropped 0
while {[gets $source line] >= 0} {
  append command $line "\n"
  if {![info complete $command] || [string index [string trimright $line] end] eq "\\"} {
    continue
  }
  if {[regexp {^\s*set_driving_cell\s} $command]} {
    incr dropped
  } else {
    puts -nonewline $target $command
  }
  set command ""
}
close $source
close $target
if {!$dropped} {
  error "scan_insertion: no set_driving_cell in $::env(BLOCK_SHIFT_SDC)"
}

set ::clock_tree_built 1
read_sdc $sdc
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(BLOCK_SPEF)
report_parasitic_annotation
set_propagated_clock [all_clocks]

if {[info commands mean_clock_arrival] eq ""} {
  source /opt/signoff/sdc.tcl
}
set insertion [mean_clock_arrival scan_clk]
if {![string is double -strict $insertion] || $insertion <= 0} {
  error "scan_insertion: no scan_clk arrival at the registers of $block ($insertion)"
}
set file [open $views/${block}_$corner.scan_insertion w]
puts $file [format "scan_clk %.1f" $insertion]
close $file
puts [format "scan_insertion: mean scan_clk insertion of %s at %s is %.1f ps" $block $corner $insertion]

# Write the partition's timing view of this corner in the shift mode
# The functional views have no scan_clk arcs, so the top's shift stages saw
# nothing across the partition's edge: flat timing in shift (top-route-9)
# missed hold by 20.1 ps at FF from the partitions' stream registers into the
# top's landing registers, and by 26.0 ps at SS from the PHY inputs into the
# partitions' capture registers. This view times both, for the top's shift
# stages. As in the top's shift stages, scan_en is freed once the insertion
# is read: OpenSTA passes no clock through a clock gate whose SE is held at 1,
# and the capture cycle, with scan_en low, uses the data pins on this clock.
unset_case_analysis [get_ports scan_en]
set_clock_latency -source 0 [all_clocks]
set lib $views/${block}_${corner}_shift.lib
write_timing_model -library_name ${block}_${corner}_shift -cell_name $block $lib
puts "scan_insertion: wrote $lib"
