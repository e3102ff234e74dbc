// Top of the flat scan shift case
module shift_top (scan_clk, phy0_d, phy1_d, scan_in, cfg_data, cfg_valid, q0, q1, scan_out);
  input scan_clk;
  input phy0_d;
  input phy1_d;
  input scan_in;
  // No load, like the top's unused cfg_data bits
  input cfg_data;
  input cfg_valid;
  output q0;
  output q1;
  output scan_out;
  wire clk_leaf;
  wire trunk_first;
  wire trunk_second;
  wire trunk_end;
  wire phy0_pad;
  wire phy1_pad;
  wire scan_pad;
  wire phy0_pin;
  wire phy1_pin;
  wire scan_pin;
  wire valid_pad;
  wire valid_pin;
  wire valid;
  wire chain;

  BUFx2_ASAP7_75t_R clkbuf (.A(scan_clk), .Y(clk_leaf));
  // Partitions behind a trunk of three buffers, so the die's mean lies among their registers
  BUFx2_ASAP7_75t_R trunk0 (.A(scan_clk), .Y(trunk_first));
  BUFx2_ASAP7_75t_R trunk1 (.A(trunk_first), .Y(trunk_second));
  BUFx2_ASAP7_75t_R trunk2 (.A(trunk_second), .Y(trunk_end));

  // Inputs through two buffers each, enough delay for hold at their own level
  BUFx2_ASAP7_75t_R phy0_pad_buf (.A(phy0_d), .Y(phy0_pad));
  BUFx2_ASAP7_75t_R phy0_pin_buf (.A(phy0_pad), .Y(phy0_pin));
  BUFx2_ASAP7_75t_R phy1_pad_buf (.A(phy1_d), .Y(phy1_pad));
  BUFx2_ASAP7_75t_R phy1_pin_buf (.A(phy1_pad), .Y(phy1_pin));
  BUFx2_ASAP7_75t_R scan_pad_buf (.A(scan_in), .Y(scan_pad));
  BUFx2_ASAP7_75t_R scan_pin_buf (.A(scan_pad), .Y(scan_pin));
  BUFx2_ASAP7_75t_R valid_pad_buf (.A(cfg_valid), .Y(valid_pad));
  BUFx2_ASAP7_75t_R valid_pin_buf (.A(valid_pad), .Y(valid_pin));

  DFFHQNx1_ASAP7_75t_R edge_reg (.CLK(clk_leaf), .D(scan_pin), .QN(chain));
  DFFHQNx1_ASAP7_75t_R top_reg (.CLK(clk_leaf), .D(chain), .QN(scan_out));
  DFFHQNx1_ASAP7_75t_R valid_reg (.CLK(clk_leaf), .D(valid_pin), .QN(valid));
  mini_part u_part0 (.clk(trunk_end), .d(phy0_pin), .q(q0));
  mini_part u_part1 (.clk(trunk_end), .d(phy1_pin), .q(q1));
endmodule
