// Two-flop synchronizer
module sienna_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage1;

  // Leave both stages without reset and out of scan so the first stage sees only the foreign signal
  always_ff @(posedge clk) begin
    stage1 <= d;
    q      <= stage1;
  end

endmodule
