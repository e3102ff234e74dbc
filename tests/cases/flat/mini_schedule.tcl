# Skew schedule of the flat timing case

# The launch register runs early, and the block pins run ahead of the top's
# registers by the block's insertion from its views, less 10 ps.
set skew_schedule {
  launch_early clk -20 {launch_reg/CLK}
}
source $::env(VIEW_DIR)/mini_part_clock.tcl
lappend skew_schedule block_pins clk [expr {10 - $mini_part_insertion}] {u_part0/clk u_part1/clk}
