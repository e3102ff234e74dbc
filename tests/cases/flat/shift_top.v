// Top of the flat scan shift case
module shift_top (scan_clk, phy0_d, phy1_d, scan_in, q0, q1, scan_out);
  input scan_clk;
  input phy0_d;
  input phy1_d;
  input scan_in;
  output q0;
  output q1;
  output scan_out;
  wire clk_leaf;
  wire chain;

  BUFx2_ASAP7_75t_R clkbuf (.A(scan_clk), .Y(clk_leaf));
  DFFHQNx1_ASAP7_75t_R edge_reg (.CLK(scan_clk), .D(scan_in), .QN(chain));
  DFFHQNx1_ASAP7_75t_R top_reg (.CLK(clk_leaf), .D(chain), .QN(scan_out));
  mini_part u_part0 (.clk(scan_clk), .d(phy0_d), .q(q0));
  mini_part u_part1 (.clk(scan_clk), .d(phy1_d), .q(q1));
endmodule
