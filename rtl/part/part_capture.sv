// PHY capture registers
module part_capture (
  input  logic         clk,
  input  logic         rst,
  input  logic [127:0] phy_dq,
  input  logic         phy_dq_valid,
  input  logic [31:0]  phy_ca,
  input  logic [31:0]  ts_gray,
  output logic [127:0] cap_dq,
  output logic         cap_dq_valid,
  output logic [31:0]  cap_ca,
  output logic [31:0]  cap_ts,
  output logic [10:0]  cap_cycle
);

  logic [31:0] ts_sync;
  logic [31:0] ts_binary;

  // Synchronize the timestamp
  sienna_sync #(
    .WIDTH(32)
  ) u_ts_sync (
    .clk(clk),
    .d  (ts_gray),
    .q  (ts_sync)
  );

  // Convert Gray to binary in five XOR levels
  always_comb begin
    ts_binary = ts_sync;
    for (int level = 0; level < 5; level++) begin
      ts_binary = ts_binary ^ (ts_binary >> (1 << level));
    end
  end

  // Register the PHY bus
  // The sample taken at the last edge of reset is replaced by a deselect, so nothing is accepted in reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      cap_dq_valid <= 1'b0;
      cap_ca <= '1;
    end else begin
      cap_dq_valid <= phy_dq_valid;
      cap_ca <= phy_ca;
    end
  end

  always_ff @(posedge clk) begin
    cap_dq <= phy_dq;
    cap_ts <= ts_binary;
  end

  // Count local cycles
  always_ff @(posedge clk) begin
    if (rst) begin
      cap_cycle <= '0;
    end else begin
      cap_cycle <= cap_cycle + 11'd1;
    end
  end

endmodule
