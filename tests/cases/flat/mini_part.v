// Partition of the flat timing case
module mini_part (clk, d, q);
  input clk;
  input d;
  output q;
  wire clk_leaf;
  wire stage;

  BUFx2_ASAP7_75t_R clkbuf (.A(clk), .Y(clk_leaf));
  DFFHQNx1_ASAP7_75t_R first_reg (.CLK(clk_leaf), .D(d), .QN(stage));
  DFFHQNx1_ASAP7_75t_R second_reg (.CLK(clk_leaf), .D(stage), .QN(q));
endmodule
