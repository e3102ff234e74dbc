// Stream FIFO
module part_strm_fifo (
  input  logic         scan_en,
  input  logic         wr_clk,
  input  logic         wr_rst,
  input  logic         wr_flush,
  input  logic         wr_en,
  input  logic [127:0] wr_data,
  output logic         wr_full,
  output logic [7:0]   wr_count,
  output logic [7:0]   rd_mark,
  input  logic         rd_clk,
  input  logic         rd_rst,
  input  logic         rd_flush,
  input  logic         strm_ready,
  output logic [127:0] strm_data,
  output logic         strm_valid,
  output logic         rd_holding
);

  function automatic logic [7:0] to_gray(input logic [7:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [7:0] from_gray(input logic [7:0] value);
    logic [7:0] result;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      result[bit_index] = ^(value >> bit_index);
    end
    return result;
  endfunction

  logic         write_now;
  logic [7:0]   write_count;
  logic [7:0]   write_next;
  logic [7:0]   write_gray;
  logic [7:0]   read_gray_seen;
  logic [7:0]   read_count_seen;
  logic [7:0]   occupancy;
  logic [7:0]   read_count_last;
  logic [7:0]   mark_ahead;
  logic [7:0]   mark_room;
  logic [7:0]   read_step;
  logic         mark_moves;

  logic [7:0]   read_count;
  logic [7:0]   read_gray;
  logic [7:0]   write_gray_seen;
  logic         empty;
  logic         fetch;
  logic         pop;
  logic         head_free;
  logic         macro_valid;
  logic         macro_moves;
  logic         skid_valid;
  logic [127:0] macro_data;
  logic [127:0] skid_data;
  logic         load_head;
  logic         load_skid;
  logic         head_clk;
  logic         skid_clk;

  // Count the written words, with a Gray copy for the read side
  assign write_now = wr_en && !wr_flush;
  assign write_next = write_count + {7'd0, write_now};

  always_ff @(posedge wr_clk) begin
    if (wr_rst || wr_flush) begin
      write_count <= 8'd0;
      write_gray <= 8'd0;
    end else begin
      write_count <= write_next;
      write_gray <= to_gray(write_next);
    end
  end

  sienna_sync #(.WIDTH(8)) u_read_sync (
    .clk(wr_clk),
    .d  (read_gray),
    .q  (read_gray_seen)
  );

  // Report full one word early, because the packer registers the word before it is written.
  // The read count is registered once more after the synchronizer, which only makes full more cautious.
  always_ff @(posedge wr_clk) begin
    if (wr_rst) begin
      read_count_seen <= 8'd0;
    end else begin
      read_count_seen <= from_gray(read_gray_seen);
    end
  end

  assign occupancy = write_next - read_count_seen;

  // Follow the read count with a mark that only moves forward within the written words.
  // A read-side flush or reset clears the read count before the write side flushes, and that jump, or a value
  // seen while its bits change, must not mark unread words as read. A large step is taken only once the
  // next sample agrees with it, and a step to zero only when it is short or nothing is left to read.
  assign mark_ahead = read_count_seen - rd_mark;
  assign mark_room = write_count - rd_mark;
  assign read_step = read_count_seen - read_count_last;
  assign mark_moves = (mark_ahead <= mark_room) && ((mark_ahead < 8'd8) || ((read_count_seen != 8'd0) ? (read_step < 8'd8) : (write_count == 8'd0)));

  always_ff @(posedge wr_clk) begin
    read_count_last <= read_count_seen;
    if (wr_rst || wr_flush) begin
      rd_mark <= 8'd0;
    end else if (mark_moves) begin
      rd_mark <= read_count_seen;
    end
  end

  assign wr_count = write_count;

  always_ff @(posedge wr_clk) begin
    if (wr_rst || wr_flush) begin
      wr_full <= 1'b0;
    end else begin
      wr_full <= occupancy >= 8'd127;
    end
  end

  // Store the word in two macros side by side
  sienna_rf_2clk u_store_low (
    .wclk (wr_clk),
    .wen  (write_now),
    .waddr(write_count[6:0]),
    .wdata(wr_data[63:0]),
    .rclk (rd_clk),
    .ren  (fetch),
    .raddr(read_count[6:0]),
    .rdata(macro_data[63:0])
  );

  sienna_rf_2clk u_store_high (
    .wclk (wr_clk),
    .wen  (write_now),
    .waddr(write_count[6:0]),
    .wdata(wr_data[127:64]),
    .rclk (rd_clk),
    .ren  (fetch),
    .raddr(read_count[6:0]),
    .rdata(macro_data[127:64])
  );

  // Compare the synchronized write count with the read count
  sienna_sync #(.WIDTH(8)) u_write_sync (
    .clk(rd_clk),
    .d  (write_gray),
    .q  (write_gray_seen)
  );

  assign empty = write_gray_seen == read_gray;

  // Fetch from registered state only, so that strm_ready never reaches the macro pins.
  // The head, the skid register and the macro output hold up to three words.
  assign fetch = !rd_rst && !rd_flush && !empty && !(strm_valid && skid_valid && macro_valid);
  assign pop = strm_valid && strm_ready;
  assign head_free = !strm_valid || pop;
  assign macro_moves = macro_valid && (head_free || !skid_valid);
  assign load_head = head_free && (skid_valid || macro_valid);
  assign load_skid = macro_valid && (head_free ? skid_valid : !skid_valid);

  always_ff @(posedge rd_clk) begin
    if (rd_rst || rd_flush) begin
      read_count <= 8'd0;
      read_gray <= 8'd0;
      macro_valid <= 1'b0;
      skid_valid <= 1'b0;
      strm_valid <= 1'b0;
    end else begin
      read_count <= read_count + {7'd0, fetch};
      read_gray <= to_gray(read_count + {7'd0, fetch});
      macro_valid <= fetch || (macro_valid && !macro_moves);
      skid_valid <= load_skid || (skid_valid && !head_free);
      strm_valid <= load_head || (strm_valid && !pop);
    end
  end

  // Move the words toward the head
  sienna_clk_gate u_head_gate (
    .clk    (rd_clk),
    .en     (load_head),
    .test_en(scan_en),
    .gclk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    strm_data <= skid_valid ? skid_data : macro_data;
  end

  sienna_clk_gate u_skid_gate (
    .clk    (rd_clk),
    .en     (load_skid),
    .test_en(scan_en),
    .gclk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= macro_data;
  end

  assign rd_holding = !empty || macro_valid || skid_valid || strm_valid;

endmodule
