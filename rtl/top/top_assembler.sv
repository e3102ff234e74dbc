// Word assembler
module top_assembler (
  input  logic                   clk,
  input  logic                   flush,
  input  logic                   scan_en,
  input  logic [3:0][2:0]        take,
  input  logic [3:0][2:0][1:0]   rank,
  input  logic [3:0]             eligible_count,
  input  logic                   wrap_clear,
  input  logic [7:0]             idle_limit,
  input  logic                   wrap,
  input  logic [7:0]             timestamp_high,
  input  logic [31:0]            timestamp_low,
  input  logic [7:0]             read_ptr,
  input  logic [3:0][2:0][127:0] entry_data,
  output logic [3:0]             free_lanes,
  output logic                   reset_epoch_next,
  output logic                   wrap_epoch_next,
  output logic                   write_enable,
  output logic [511:0]           write_data
);

  logic [1:0]              fill;
  logic                    space;
  logic                    close_word;
  logic [7:0]              idle;
  logic [7:0]              reserved;
  logic                    reset_epoch;
  logic                    wrap_epoch;
  logic [7:0]              reset_high;
  logic [31:0]             reset_low;
  logic [7:0]              wrap_high;
  logic                    send_reset;
  logic                    send_wrap;
  logic                    epoch_from_reset;
  logic [7:0]              epoch_high;
  logic [31:0]             epoch_low;
  logic                    stalled;
  logic [2:0]              taken;
  logic                    epoch_go;
  logic [2:0]              added;
  logic [2:0]              sum;
  logic                    complete;
  logic [7:0]              occupancy;
  logic                    idle_reached;
  logic                    room_after_one;
  logic                    room_after_two;
  logic                    room_after_three;
  logic                    room_now;
  logic                    room_next;
  logic [11:0]             selected;
  logic [11:0][1:0]        position;
  wire  [11:0][1:0]        positions_next;
  logic                    epoch_lane;
  logic                    close_lanes;
  logic [1:0]              lane_base;
  logic                    word_done;
  wire  [3:0][127:0]       lane_data;
  wire  [3:0]              lane_load;
  wire  [3:0]              lanes_open;
  logic [3:0][127:0]       lanes;

  // Offer the free lanes while the output FIFO has room for the word being built
  assign stalled = ~space | close_word;
  assign free_lanes[0] = ~stalled;
  assign free_lanes[1] = ~stalled & (fill <= 2'd2);
  assign free_lanes[2] = ~stalled & (fill <= 2'd1);
  assign free_lanes[3] = ~stalled & (fill == 2'd0);

  // Count the lanes filled in this cycle
  always_comb begin
    taken = 3'd0;
    for (int count = 0; count < 4; count++) begin
      taken = taken + 3'(free_lanes[count] & eligible_count[count]);
    end
  end

  // Send a reset's epoch lane first, and a wrap's once the merge has passed the wrap
  assign send_reset = reset_epoch & ~stalled;
  assign send_wrap = ~reset_epoch & wrap_epoch & wrap_clear & ~stalled;
  assign epoch_go = send_reset | send_wrap;
  assign added = epoch_go ? 3'd1 : taken;

  // Close the word when it is full or has waited too long
  assign sum = {1'b0, fill} + added;
  assign complete = sum[2] | close_word;
  assign idle_reached = ({1'b0, idle} + 9'd1) >= {1'b0, idle_limit};

  // Count a closed word against the FIFO one cycle later, so that the room check only selects between compares of flops
  assign occupancy = reserved - read_ptr;
  assign room_after_one = ~occupancy[7];
  assign room_after_two = occupancy < 8'd127;
  assign room_after_three = occupancy < 8'd126;
  assign room_now = word_done ? room_after_two : room_after_one;
  assign room_next = word_done ? room_after_three : room_after_two;

  always_ff @(posedge clk) begin
    if (flush) begin
      fill <= 2'd0;
      space <= 1'b0;
      close_word <= 1'b0;
      idle <= 8'd0;
      reserved <= 8'd0;
    end else begin
      if (complete) begin
        fill <= 2'd0;
        space <= room_next;
      end else begin
        fill <= sum[1:0];
        space <= room_now;
      end
      if (word_done) begin
        reserved <= reserved + 8'd1;
      end
      close_word <= ~close_word & (fill != 2'd0) & (added == 3'd0) & idle_reached & room_now;
      if ((added != 3'd0) || (fill == 2'd0) || close_word) begin
        idle <= 8'd0;
      end else if (idle != 8'hff) begin
        idle <= idle + 8'd1;
      end
    end
  end

  // Hold each epoch request until its lane goes out. A flush, from either reset,
  // drops a pending wrap, because its own lane carries the time at which the merge
  // restarts.
  assign reset_epoch_next = flush | (reset_epoch & ~send_reset);
  assign wrap_epoch_next = ~flush & (wrap | (wrap_epoch & ~send_wrap));

  always_ff @(posedge clk) begin
    reset_epoch <= reset_epoch_next;
    wrap_epoch <= wrap_epoch_next;
  end

  // Keep the time of the restart and the high bits after a wrap
  always_ff @(posedge clk) begin
    if (flush) begin
      reset_high <= timestamp_high;
      reset_low <= timestamp_low;
    end
    if (wrap) begin
      wrap_high <= timestamp_high;
    end
  end

  // Register the take and its lanes for the steering stage
  always_ff @(posedge clk) begin
    if (flush) begin
      selected <= 12'd0;
      epoch_lane <= 1'b0;
      epoch_from_reset <= 1'b0;
      close_lanes <= 1'b0;
      word_done <= 1'b0;
    end else begin
      selected <= take;
      epoch_lane <= epoch_go;
      epoch_from_reset <= send_reset;
      close_lanes <= close_word;
      word_done <= complete;
    end
    position <= positions_next;
    lane_base <= fill;
  end

  for (genvar word = 0; word < 12; word++) begin : g_position
    assign positions_next[word] = rank[word / 3][word % 3] + fill;
  end

  // Steer each taken word into its lane and write the subchannel into its header
  assign lanes_open = 4'b1111 << lane_base;
  assign epoch_high = epoch_from_reset ? reset_high : wrap_high;
  assign epoch_low = epoch_from_reset ? reset_low : 32'd0;

  for (genvar lane = 0; lane < 4; lane++) begin : g_steer
    wire [12:0][127:0] gathered;
    wire [12:0]        picked;
    wire               epoch_here;
    wire               empty_here;

    assign gathered[0] = 128'd0;
    assign picked[0] = 1'b0;

    for (genvar word = 0; word < 12; word++) begin : g_source
      wire pick;
      assign pick = selected[word] & (position[word] == 2'(lane));
      assign gathered[word + 1] = gathered[word] | ({128{pick}} & {entry_data[word / 3][word % 3][127:32], 2'(word / 3), entry_data[word / 3][word % 3][29:0]});
      assign picked[word + 1] = picked[word] | pick;
    end

    // Mark the epoch lane and the empty lanes of a closed word
    assign epoch_here = epoch_lane & (lane_base == 2'(lane));
    assign empty_here = close_lanes & lanes_open[lane];
    assign lane_data[lane] = gathered[12] | {32'd0, {32{epoch_here}} & epoch_low, 24'd0, {8{epoch_here}} & epoch_high, 2'b00, epoch_here, epoch_here, epoch_here | empty_here, empty_here, 26'd0};
    assign lane_load[lane] = picked[12] | epoch_here | empty_here;
  end

  // Load each lane through its own clock gate
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic         lane_clk;
    logic [127:0] stored_lane;

    sienna_clk_gate u_gate (
      .clk    (clk),
      .en     (lane_load[lane]),
      .test_en(scan_en),
      .gclk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      stored_lane <= lane_data[lane];
    end

    assign lanes[lane] = stored_lane;
  end

  // Write the finished word in the cycle after its last lane is loaded
  always_ff @(posedge clk) begin
    if (flush) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= word_done;
    end
  end

  assign write_data = lanes;

endmodule
