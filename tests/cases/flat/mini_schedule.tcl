# Skew schedule of the flat timing case
set skew_schedule {
  launch_early clk -20 {launch_reg/CLK}
}
