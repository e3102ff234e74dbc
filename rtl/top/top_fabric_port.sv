// Fabric record port
module top_fabric_port (
  input  logic         clk,
  input  logic         reset,
  input  logic         flush,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [511:0] in_data,
  output logic         in_ready,
  output logic [511:0] rec_data,
  output logic         rec_valid,
  input  logic         rec_ready
);

  logic         record_valid;
  logic         skid_valid;
  logic [511:0] skid_data;
  logic         advance;
  logic         record_write;
  logic         skid_write;
  logic         record_clk;
  logic         skid_clk;

  // Take a word only while the skid register is empty, so that the FIFO side never waits on rec_ready
  assign in_ready = ~skid_valid;
  assign advance = ~record_valid | rec_ready;
  assign record_write = advance & (skid_valid | in_valid);
  assign skid_write = ~advance & in_valid & ~skid_valid;

  // Keep the offered word through a flush of the FIFO side, and drop the parked and incoming words.
  // The flush is asserted asynchronously, so it reaches only these valid bits and never a clock gate's enable.
  always_ff @(posedge clk) begin
    if (reset) begin
      record_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (advance) begin
      record_valid <= (skid_valid | in_valid) & ~flush;
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= (skid_valid | skid_write) & ~flush;
    end
  end

  // Load the port register from the skid register first
  sienna_clk_gate u_record_gate (
    .clk    (clk),
    .en     (record_write),
    .test_en(scan_en),
    .gclk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    rec_data <= skid_valid ? skid_data : in_data;
  end

  // Park the incoming word while the fabric holds off
  sienna_clk_gate u_skid_gate (
    .clk    (clk),
    .en     (skid_write),
    .test_en(scan_en),
    .gclk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
  end

  // Drop the offer at once when the host reset is asserted
  assign rec_valid = record_valid & ~reset;

endmodule
