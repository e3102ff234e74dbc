// Top of the flat timing case
module mini_top (clk, d, q0, q1);
  input clk;
  input d;
  output q0;
  output q1;
  wire clk_leaf;
  wire launch;

  BUFx2_ASAP7_75t_R clkbuf (.A(clk), .Y(clk_leaf));
  DFFHQNx1_ASAP7_75t_R launch_reg (.CLK(clk_leaf), .D(d), .QN(launch));
  mini_part u_part0 (.clk(clk), .d(launch), .q(q0));
  mini_part u_part1 (.clk(clk), .d(launch), .q(q1));
endmodule
