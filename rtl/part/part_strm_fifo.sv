// Stream FIFO
module part_strm_fifo (
  input  logic         scan_en,
  input  logic         wr_clk,
  input  logic         wr_rst,
  input  logic         wr_flush,
  input  logic         wr_en,
  input  logic [127:0] wr_data,
  output logic         wr_full,
  input  logic         rd_clk,
  input  logic         rd_rst,
  input  logic         rd_flush,
  input  logic         rd_ch_rst,
  input  logic         strm_ready,
  output logic [127:0] strm_data,
  output logic         strm_valid,
  output logic [23:0]  rd_loss_sum,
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
  logic         head_records;
  logic [1:0]   head_first;
  logic [31:0]  first_slot;
  logic         first_short;
  logic         first_loss;
  logic         third_loss;
  logic [15:0]  head_done;
  logic [15:0]  head_open;
  logic [15:0]  loss_open;
  logic [23:0]  loss_taken;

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

  // Find the loss records in the head word: one may start at the first record's slot, and another at slot 2
  // when the first record takes the two slots from slot 0
  assign head_records = strm_data[27:26] == 2'd0;
  assign head_first = strm_data[29:28];

  always_comb begin
    case (head_first)
      2'd0: first_slot = strm_data[63:32];
      2'd1: first_slot = strm_data[95:64];
      2'd2: first_slot = strm_data[127:96];
      default: first_slot = 32'd0;
    endcase
  end

  assign first_short = (head_first == 2'd0) && ((strm_data[63:60] == 4'd3) ? (strm_data[79:64] == 16'd0) : (strm_data[63:60] != 4'd2));
  assign first_loss = head_records && (head_first != 2'd3) && (first_slot[31:28] == 4'd5);
  assign third_loss = head_records && first_short && (strm_data[127:124] == 4'd5);

  // A loss record that starts at slot 2 ends in the next word
  assign head_done = (first_loss && (head_first != 2'd2)) ? first_slot[15:0] : 16'd0;
  assign head_open = (first_loss && (head_first == 2'd2)) ? first_slot[15:0] : third_loss ? strm_data[111:96] : 16'd0;

  // Sum the loss counts of the loss records handed over whole at the port.
  // The packer gives back at a flush what it wrote beyond this sum, so a record cut by the flush counts as not taken.
  // The sum is cleared only with ch_rst_n, and it holds still from a flush request until the ch_clk side has flushed,
  // because the read side is kept empty meanwhile.
  always_ff @(posedge rd_clk) begin
    if (rd_ch_rst) begin
      loss_taken <= 24'd0;
    end else if (pop) begin
      loss_taken <= loss_taken + {8'd0, head_done} + {8'd0, loss_open};
    end
  end

  always_ff @(posedge rd_clk) begin
    if (rd_ch_rst || rd_rst || rd_flush) begin
      loss_open <= 16'd0;
    end else if (pop) begin
      loss_open <= head_open;
    end
  end

  assign rd_loss_sum = loss_taken;

  assign rd_holding = !empty || macro_valid || skid_valid || strm_valid;

endmodule
