// Delta coder
module part_delta (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         lv_rd,
  input  logic [5:0]   lv_bank,
  input  logic         brst_valid,
  input  logic [1:0]   brst_kind,
  input  logic [5:0]   brst_bank,
  input  logic [8:0]   brst_col,
  input  logic [15:0]  brst_ts16,
  input  logic [511:0] brst_data,
  input  logic         flush,
  input  logic         cfg_enable,
  input  logic         drec_drop,
  input  logic [5:0]   drec_drop_bank,
  output logic         drec_valid,
  output logic [1:0]   drec_kind,
  output logic         drec_whole,
  output logic [5:0]   drec_bank,
  output logic [8:0]   drec_col,
  output logic [15:0]  drec_ts16,
  output logic [15:0]  drec_mask,
  output logic [4:0]   drec_count,
  output logic [511:0] drec_words
);

  logic         has_tag;
  logic         write_back;
  logic         store_enable;
  logic [5:0]   store_address;
  logic [511:0] last_value;
  logic [63:0]  bank_valid;
  logic         whole;
  logic [15:0]  changed;
  logic [15:0]  mask;

  logic         coded_clk;
  logic         coded_valid;
  logic [1:0]   coded_kind;
  logic         coded_whole;
  logic [5:0]   coded_bank;
  logic [8:0]   coded_col;
  logic [15:0]  coded_ts16;
  logic [15:0]  coded_mask;
  logic [511:0] coded_data;

  logic [3:0]   skip [16];
  logic [15:0]  shift_up [4];
  logic [3:0]   skip_plan [16];
  logic         planned;
  logic         plan_clk;
  logic         words_clk;
  logic [4:0]   count;
  logic         record_clk;

  // Address both macros by bank, reading in the burst's last cycle and writing in the next
  assign has_tag = !brst_kind[1];
  assign write_back = brst_valid && has_tag && cfg_enable;
  assign store_enable = write_back || (lv_rd && cfg_enable);
  assign store_address = write_back ? brst_bank : lv_bank;

  sienna_sram_lv u_store_low (
    .clk  (clk),
    .ce   (store_enable),
    .we   (write_back),
    .addr (store_address),
    .wdata(brst_data[255:0]),
    .rdata(last_value[255:0])
  );

  sienna_sram_lv u_store_high (
    .clk  (clk),
    .ce   (store_enable),
    .we   (write_back),
    .addr (store_address),
    .wdata(brst_data[511:256]),
    .rdata(last_value[511:256])
  );

  // Compare every beat with the bank's previous burst
  always_comb begin
    for (int beat = 0; beat < 16; beat++) begin
      changed[beat] = |(last_value[32*beat +: 32] ^ brst_data[32*beat +: 32]);
    end
  end

  // Send raw bursts and bursts of banks without a previous burst complete
  assign whole = has_tag && !bank_valid[brst_bank];
  assign mask = (has_tag && !whole) ? changed : 16'hFFFF;

  // Track which banks hold a recorded burst
  always_ff @(posedge clk) begin
    if (rst || flush || !cfg_enable) begin
      bank_valid <= '0;
    end else begin
      if (drec_drop) begin
        bank_valid[drec_drop_bank] <= 1'b0;
      end
      if (brst_valid && has_tag) begin
        bank_valid[brst_bank] <= 1'b1;
      end
    end
  end

  // Register the mask and the new beats ahead of compaction
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      coded_valid <= 1'b0;
    end else begin
      coded_valid <= brst_valid && cfg_enable;
    end
  end

  sienna_clk_gate u_coded_gate (
    .clk    (clk),
    .en     (brst_valid),
    .test_en(scan_en),
    .gclk   (coded_clk)
  );

  always_ff @(posedge coded_clk) begin
    coded_kind <= brst_kind;
    coded_whole <= whole;
    coded_bank <= (brst_kind == 2'd3) ? 6'd0 : brst_bank;
    coded_col <= has_tag ? brst_col : 9'd0;
    coded_ts16 <= brst_ts16;
    coded_mask <= mask;
    coded_data <= brst_data;
  end

  // Count the unchanged beats below each beat, the distance it moves down
  always_comb begin
    for (int beat = 0; beat < 16; beat++) begin
      skip[beat] = 4'd0;
      for (int lower = 0; lower < 15; lower++) begin
        if (lower < beat) begin
          skip[beat] = skip[beat] + {3'd0, !coded_mask[lower]};
        end
      end
    end
  end

  always_comb begin
    count = 5'd0;
    for (int beat = 0; beat < 16; beat++) begin
      count = count + {4'd0, coded_mask[beat]};
    end
  end

  // Register the skips, and move the beats one cycle later while coded_data still holds them
  always_ff @(posedge clk) begin
    if (rst) begin
      planned <= 1'b0;
    end else begin
      planned <= coded_valid;
    end
  end

  sienna_clk_gate u_plan_gate (
    .clk    (clk),
    .en     (coded_valid),
    .test_en(scan_en),
    .gclk   (plan_clk)
  );

  always_ff @(posedge plan_clk) begin
    for (int beat = 0; beat < 16; beat++) begin
      skip_plan[beat] <= skip[beat];
    end
  end

  // Decide every level's shifts at once, so that no control waits for an earlier level.
  // Before level L a changed beat sits at its own index less the low L bits of its skip.
  always_comb begin
    for (int level = 0; level < 4; level++) begin
      for (int slot = 0; slot < 16; slot++) begin
        shift_up[level][slot] = 1'b0;
        for (int beat = 1; beat < 16; beat++) begin
          if ((beat > slot) && coded_mask[beat] && skip_plan[beat][level] && (4'(beat - slot - (1 << level)) == (skip_plan[beat] & 4'((1 << level) - 1)))) begin
            shift_up[level][slot] = 1'b1;
          end
        end
      end
    end
  end

  // Compact the changed beats in four shift levels of 1, 2, 4 and 8 beats
  for (genvar level = 0; level <= 4; level++) begin : g_level
    logic [31:0] word [16];

    for (genvar beat = 0; beat < 16; beat++) begin : g_beat
      if (level == 0) begin : g_load
        assign word[beat] = coded_data[32*beat +: 32];
      end else begin : g_shift
        localparam int UPPER = (beat + (1 << (level - 1)) < 16) ? beat + (1 << (level - 1)) : beat;

        assign word[beat] = shift_up[level-1][beat] ? g_level[level-1].word[UPPER] : g_level[level-1].word[beat];
      end
    end
  end

  // Offer the record with its header and count; the beats follow one cycle later.
  // Both hold until the next record, because the packer copies the beats over the three cycles after the offer.
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      drec_valid <= 1'b0;
    end else begin
      drec_valid <= coded_valid && cfg_enable;
    end
  end

  sienna_clk_gate u_record_gate (
    .clk    (clk),
    .en     (coded_valid),
    .test_en(scan_en),
    .gclk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    drec_kind <= coded_kind;
    drec_whole <= coded_whole;
    drec_bank <= coded_bank;
    drec_col <= coded_col;
    drec_ts16 <= coded_ts16;
    drec_mask <= coded_mask;
    drec_count <= count;
  end

  sienna_clk_gate u_words_gate (
    .clk    (clk),
    .en     (planned),
    .test_en(scan_en),
    .gclk   (words_clk)
  );

  for (genvar beat = 0; beat < 16; beat++) begin : g_words
    always_ff @(posedge words_clk) begin
      drec_words[32*beat +: 32] <= g_level[4].word[beat];
    end
  end

endmodule
