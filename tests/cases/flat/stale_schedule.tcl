# Skew schedule naming a pin that the case does not have
set skew_schedule {
  launch_early clk -20 {launch_reg/CLK retired_reg/CLK}
}
