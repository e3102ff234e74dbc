// Valid flop left out of reset
module unknown_valid (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       in_valid,
  input  logic [7:0] in_data,
  output logic       out_valid,
  output logic       out_ready,
  output logic [7:0] out_data
);

  logic ready_reg;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_reg <= 1'b0;
    end else begin
      ready_reg <= 1'b1;
    end
  end

  // out_valid toggles and has no reset, so it never becomes known
  always_ff @(posedge clk) begin
    out_valid <= out_valid ^ in_valid;
    out_data  <= in_data;
  end

  assign out_ready = ready_reg;

endmodule
