# Skew schedule of the top

# Each group gives its clock, its offset in ps from the mean arrival at the
# clock's registers at the slow corner, and its clock pins. The output FIFO's
# write clocks run early so that the 512 write-data pins meet the macros'
# 50 ps input hold without buffers. Each pair of macros hangs on its own
# buffer, since the pairs lie up to 400 um apart.
set skew_schedule {}
foreach pair {0 1 2 3} {
  set pins {}
  foreach ram [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
    lappend pins u_out_fifo.g_ram\[$ram\].u_ram.u_rf/wclk
  }
  lappend skew_schedule output_fifo_write_$pair mrg_clk -60 $pins
}

# Each partition's mrg_clk pin runs ahead of the top's registers by the
# partition's own insertion, less 10 ps, so that the top's registers come 0 to
# 20 ps before the partition's. The views' insertion came out 14.7 ps (SS)
# and 15.5 ps (FF) above the flat extracted latency behind the pin on
# part-route-4's SPEF (run top-cts-1); since the views are timed on the
# partition's SPEF (top-route-4 on), it comes within 2 ps of the flat figure
# (top-route-5: 171.3 ps in the view against 173.1 ps flat at SS, 104.9
# against 105.0 ps at FF), so no excess is taken back.
set views [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "build/part_views"}]
source $views/sienna_part_clock.tcl
set view_excess 0.0
set partition_offset [expr {round(10 + $view_excess - [dict get $sienna_part_mrg_insertion slow])}]
foreach part {0 1 2 3} {
  lappend skew_schedule partition_$part mrg_clk $partition_offset [list u_part$part/mrg_clk]
}
