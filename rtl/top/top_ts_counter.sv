// Timestamp counter
module top_ts_counter (
  input  logic        clk,
  input  logic        restart,
  output logic [31:0] ts_gray,
  output logic        wrap,
  output logic [7:0]  timestamp_high,
  output logic [31:0] timestamp_low
);

  logic [4:0][7:0] count;
  logic [4:0][7:0] count_next;
  logic [3:0]      full;
  logic [3:0]      full_next;
  logic [31:0]     low_next;

  // Carry between bytes through registered all-ones flags, so that no carry chain runs longer than a byte
  always_comb begin
    logic carry;
    carry = 1'b1;
    for (int part = 0; part < 5; part++) begin
      count_next[part] = count[part] + 8'(carry);
      if (part < 4) begin
        carry = carry & full[part];
      end
    end
    for (int part = 0; part < 4; part++) begin
      full_next[part] = &count_next[part];
    end
  end

  assign low_next = count_next[3:0];

  // Count from zero and send the low bits in Gray code
  always_ff @(posedge clk) begin
    if (restart) begin
      count <= '0;
      full <= 4'd0;
      ts_gray <= 32'd0;
      wrap <= 1'b0;
    end else begin
      count <= count_next;
      full <= full_next;
      ts_gray <= low_next ^ (low_next >> 1);
      wrap <= &count[3:0];
    end
  end

  assign timestamp_high = count[4];
  assign timestamp_low = count[3:0];

endmodule
