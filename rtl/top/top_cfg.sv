// Configuration decoder and registers
module top_cfg (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic [63:0]       cfg_data,
  input  logic              cfg_valid,
  output logic              cfg_ready,
  output logic [3:0][127:0] pcfg_data,
  output logic [3:0][3:0]   pcfg_gen,
  output logic [3:0]        enable,
  output logic [7:0]        tctrl,
  output logic [1:0]        tctrl_gen
);

  localparam logic [15:0] LatDefault = {8'd38, 8'd40};
  localparam logic [29:0] RowDefault = {10'd64, 10'd32, 10'd32};
  localparam logic [29:0] ColumnDefault = {10'd590, 10'd98, 10'd15};
  localparam logic [7:0]  IdleDefault = 8'd8;

  logic        ready;
  logic [2:0]  hold;
  logic        accept;
  logic        reaches;
  logic        packet_valid;
  logic [2:0]  packet_target;
  logic [1:0]  packet_register;
  logic [29:0] packet_value;
  logic        packet_clk;
  logic [3:0]  partition_write;
  logic        top_write;
  logic        tctrl_clk;

  // Step a Gray count by one
  function automatic logic [3:0] gray_step(input logic [3:0] gray);
    logic [3:0] binary;
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      binary[bit_index] = ^(gray >> bit_index);
    end
    binary = binary + 4'd1;
    return binary ^ (binary >> 1);
  endfunction

  // Take a packet and find whether it changes a crossing image
  assign accept = cfg_valid & cfg_ready;
  assign reaches = (cfg_data[63:61] <= 3'd4) | ((cfg_data[63:61] == 3'd7) & (cfg_data[57:56] == 2'd0));

  // Hold cfg_ready low for 8 cycles after a packet that changes an image, so that every image stays stable for 16 ns
  always_ff @(posedge clk) begin
    if (reset) begin
      hold <= 3'd0;
      ready <= 1'b1;
    end else if (accept && reaches) begin
      hold <= 3'd7;
      ready <= 1'b0;
    end else if (hold != 3'd0) begin
      hold <= hold - 3'd1;
      ready <= 1'b0;
    end else begin
      ready <= 1'b1;
    end
  end

  assign cfg_ready = ready & ~reset;

  // Register the packet
  sienna_clk_gate u_packet_gate (
    .clk    (clk),
    .en     (accept),
    .test_en(scan_en),
    .gclk   (packet_clk)
  );

  always_ff @(posedge packet_clk) begin
    packet_target <= cfg_data[63:61];
    packet_register <= cfg_data[57:56];
    packet_value <= cfg_data[29:0];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      packet_valid <= 1'b0;
    end else begin
      packet_valid <= accept;
    end
  end

  // Decode the target
  always_comb begin
    for (int partition = 0; partition < 4; partition++) begin
      partition_write[partition] = packet_valid & ((packet_target == 3'(partition)) | (packet_target == 3'd4));
    end
  end

  assign top_write = packet_valid & (packet_target == 3'd7) & (packet_register == 2'd0);

  // Keep one image and one generation per partition
  for (genvar partition = 0; partition < 4; partition++) begin : g_partition
    logic [15:0] latency;
    logic [29:0] row_timing;
    logic [29:0] column_timing;
    logic        latency_clk;
    logic        row_clk;
    logic        column_clk;

    always_ff @(posedge clk) begin
      if (reset) begin
        enable[partition] <= 1'b1;
        pcfg_gen[partition] <= 4'd0;
      end else if (partition_write[partition]) begin
        if (packet_register == 2'd0) begin
          enable[partition] <= packet_value[0];
        end
        pcfg_gen[partition] <= gray_step(pcfg_gen[partition]);
      end
    end

    sienna_clk_gate u_latency_gate (
      .clk    (clk),
      .en     (reset | (partition_write[partition] & (packet_register == 2'd1))),
      .test_en(scan_en),
      .gclk   (latency_clk)
    );

    always_ff @(posedge latency_clk) begin
      if (reset) begin
        latency <= LatDefault;
      end else begin
        latency <= packet_value[15:0];
      end
    end

    sienna_clk_gate u_row_gate (
      .clk    (clk),
      .en     (reset | (partition_write[partition] & (packet_register == 2'd2))),
      .test_en(scan_en),
      .gclk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      if (reset) begin
        row_timing <= RowDefault;
      end else begin
        row_timing <= packet_value;
      end
    end

    sienna_clk_gate u_column_gate (
      .clk    (clk),
      .en     (reset | (partition_write[partition] & (packet_register == 2'd3))),
      .test_en(scan_en),
      .gclk   (column_clk)
    );

    always_ff @(posedge column_clk) begin
      if (reset) begin
        column_timing <= ColumnDefault;
      end else begin
        column_timing <= packet_value;
      end
    end

    // Drive the image as {TCOL, TROW, LAT, CTRL} with unused bits at 0
    assign pcfg_data[partition] = {2'b00, column_timing, 2'b00, row_timing, 16'd0, latency, 31'd0, enable[partition]};
  end

  // Keep the top register and its own generation
  sienna_clk_gate u_tctrl_gate (
    .clk    (clk),
    .en     (reset | top_write),
    .test_en(scan_en),
    .gclk   (tctrl_clk)
  );

  always_ff @(posedge tctrl_clk) begin
    if (reset) begin
      tctrl <= IdleDefault;
      tctrl_gen <= 2'd0;
    end else begin
      tctrl <= packet_value[7:0];
      tctrl_gen <= {tctrl_gen[0], ~tctrl_gen[1]};
    end
  end

endmodule
