// Output FIFO
module top_out_fifo (
  input  logic         write_clk,
  input  logic         write_flush,
  input  logic         write_enable,
  input  logic [511:0] write_data,
  output logic [7:0]   read_ptr_seen,
  input  logic         read_clk,
  input  logic         read_reset,
  output logic         read_flush,
  output logic         out_valid,
  output logic [511:0] out_data,
  input  logic         out_ready
);

  logic [7:0] write_ptr;
  logic [7:0] write_ptr_next;
  logic [7:0] write_gray;
  logic [7:0] read_gray_seen;
  logic       write_flushing;
  logic       write_flushing_seen;
  logic [7:0] read_ptr;
  logic [7:0] read_ptr_next;
  logic [7:0] read_gray;
  logic [7:0] write_gray_seen;
  logic       empty;
  logic       fetch;

  // Advance the write pointer and publish it in Gray code
  assign write_ptr_next = write_ptr + 8'd1;

  always_ff @(posedge write_clk) begin
    if (write_flush) begin
      write_ptr <= 8'd0;
      write_gray <= 8'd0;
    end else if (write_enable) begin
      write_ptr <= write_ptr_next;
      write_gray <= write_ptr_next ^ (write_ptr_next >> 1);
    end
  end

  // Bring the read pointer over for the assembler's room check
  sienna_sync #(
    .WIDTH(8)
  ) u_read_sync (
    .clk(write_clk),
    .d  (read_gray),
    .q  (read_gray_seen)
  );

  always_ff @(posedge write_clk) begin
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      read_ptr_seen[bit_index] <= ^(read_gray_seen >> bit_index);
    end
  end

  // Hold the read side in flush until it has seen the write side leave its own flush, so that it never compares against a write pointer from before the flush
  always_ff @(posedge write_clk) begin
    write_flushing <= write_flush;
  end

  sienna_sync #(
    .WIDTH(1)
  ) u_flush_sync (
    .clk(read_clk),
    .d  (write_flushing),
    .q  (write_flushing_seen)
  );

  assign read_flush = read_reset | write_flushing_seen;

  // Store the words in eight macros side by side
  for (genvar macro = 0; macro < 8; macro++) begin : g_ram
    sienna_rf_2clk u_ram (
      .wclk (write_clk),
      .wen  (write_enable),
      .waddr(write_ptr[6:0]),
      .wdata(write_data[64 * macro +: 64]),
      .rclk (read_clk),
      .ren  (fetch),
      .raddr(read_ptr[6:0]),
      .rdata(out_data[64 * macro +: 64])
    );
  end

  // Bring the write pointer over to find the FIFO empty
  sienna_sync #(
    .WIDTH(8)
  ) u_write_sync (
    .clk(read_clk),
    .d  (write_gray),
    .q  (write_gray_seen)
  );

  assign empty = read_gray == write_gray_seen;

  // Fetch the next word whenever the macro output is free or is being taken, since the macros hold their output between reads
  assign fetch = ~read_flush & ~empty & (~out_valid | out_ready);
  assign read_ptr_next = read_ptr + 8'd1;

  always_ff @(posedge read_clk) begin
    if (read_flush) begin
      read_ptr <= 8'd0;
      read_gray <= 8'd0;
      out_valid <= 1'b0;
    end else begin
      if (fetch) begin
        read_ptr <= read_ptr_next;
        read_gray <= read_ptr_next ^ (read_ptr_next >> 1);
      end
      out_valid <= fetch | (out_valid & ~out_ready);
    end
  end

endmodule
