// Configuration crossing to the merge clock
module top_cfg_cross (
  input  logic       clk,
  input  logic       flush,
  input  logic [7:0] tctrl,
  input  logic [1:0] tctrl_gen,
  input  logic [3:0] enable,
  output logic [7:0] idle_limit,
  output logic [3:0] enable_seen
);

  localparam logic [7:0] IdleDefault = 8'd8;

  logic [1:0] gen_seen;
  logic [1:0] staged_gen;
  logic [7:0] staged;
  logic [1:0] settle;
  logic       recopy;
  logic       copy;

  // Synchronize the generation and the enables
  sienna_sync #(
    .WIDTH(2)
  ) u_gen_sync (
    .clk(clk),
    .d  (tctrl_gen),
    .q  (gen_seen)
  );

  sienna_sync #(
    .WIDTH(4)
  ) u_enable_sync (
    .clk(clk),
    .d  (enable),
    .q  (enable_seen)
  );

  // Copy the image when its generation moves, and again after every flush
  assign copy = recopy | (gen_seen != staged_gen);

  // Apply the copy once the generation has held still for two cycles
  always_ff @(posedge clk) begin
    if (flush) begin
      recopy <= 1'b1;
      settle <= 2'd0;
      idle_limit <= IdleDefault;
    end else if (copy) begin
      recopy <= 1'b0;
      settle <= 2'd2;
    end else if (settle != 2'd0) begin
      settle <= settle - 2'd1;
      if (settle == 2'd1) begin
        idle_limit <= staged;
      end
    end
  end

  // Sample the quasi-static image only when its generation has moved, because it is stable for 16 ns after each change
  always_ff @(posedge clk) begin
    if (copy) begin
      staged <= tctrl;
      staged_gen <= gen_seen;
    end
  end

endmodule
