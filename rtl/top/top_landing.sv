// Stream landing stage
module top_landing (
  input  logic                 clk,
  input  logic                 flush,
  input  logic                 restart,
  input  logic                 scan_en,
  input  logic [127:0]         strm_data,
  input  logic                 strm_valid,
  output logic                 strm_ready,
  input  logic                 enable,
  input  logic                 stat_live,
  input  logic                 stat_flushing,
  input  logic [2:0]           take,
  output logic                 participate,
  output logic                 participate_next,
  output logic [2:0]           held,
  output logic [2:0]           head,
  output logic [2:0]           visible,
  output logic [2:0][23:0]     entry_time,
  output logic [23:0]          floor_time,
  output logic                 arrival_word,
  output logic                 arrival_any,
  output logic [23:0]          arrival_time,
  output logic [2:0]           arrival_entry,
  output logic [2:0][127:0]    entry_data
);

  logic [127:0] landed_data;
  logic         landed_valid;
  logic         offered;
  logic         waiting;
  logic         waiting_next;
  logic         live_seen;
  logic         flushing_seen;
  logic         landed_clk;
  logic         present;
  logic         tail_free;
  logic [2:0]   tail;
  logic         time_mark;
  logic [2:0]   held_next;
  logic [2:0]   second;
  logic [2:0]   third;
  logic         take_head;
  logic         take_second;
  logic [2:0]   entry_write;
  logic         floor_clk;
  logic         floor_write;

  // Register every partition output at the pins, the status with the words so that
  // the merge sees them in step. The partition's output budget leaves too little of
  // the cycle for the stream-time compares to start at the pins.
  always_ff @(posedge clk) begin
    landed_valid <= strm_valid;
    live_seen <= stat_live;
    flushing_seen <= stat_flushing;
  end

  // Hold the landed word while it waits for a free entry
  sienna_clk_gate u_landed_gate (
    .clk    (clk),
    .en     (~waiting_next),
    .test_en(scan_en),
    .gclk   (landed_clk)
  );

  always_ff @(posedge landed_clk) begin
    landed_data <= strm_data;
  end

  // Classify the landed word and move it on when the tail entry is free.
  // A time mark waits like a word while all three entries are held, because the floor
  // must not pass the third entry, which the merger cannot see yet.
  assign present = (landed_valid & offered) | waiting;
  assign time_mark = landed_data[27:26] == 2'b01;
  assign tail_free = ~&held;
  assign arrival_word = present & ~time_mark & tail_free;
  assign arrival_any = present & tail_free;
  assign waiting_next = present & ~tail_free;
  assign arrival_time = landed_data[23:0];
  assign arrival_entry = tail;
  assign entry_write = {3{arrival_word}} & tail;

  // Find the entries behind the head in the ring of three, and show the merger only the two oldest
  assign second = {head[1], head[0], head[2]};
  assign third = {head[0], head[2], head[1]};
  assign visible = held & ~third;
  assign take_head = |(take & head);
  assign take_second = |(take & second);

  // Free the taken entries and fill the tail entry
  assign held_next = (held & ~take) | entry_write;

  // Raise strm_ready only when the landing register will be free to take a word.
  // The register keeps its word while the entries are full, which gives the fourth
  // place that the pin stage needs to keep one word a cycle flowing.
  always_ff @(posedge clk) begin
    if (flush) begin
      held <= 3'b000;
      head <= 3'b001;
      tail <= 3'b001;
      offered <= 1'b0;
      waiting <= 1'b0;
      strm_ready <= 1'b0;
    end else begin
      held <= held_next;
      if (take_second) begin
        head <= third;
      end else if (take_head) begin
        head <= second;
      end
      if (arrival_word) begin
        tail <= {tail[1], tail[0], tail[2]};
      end
      offered <= strm_ready;
      waiting <= waiting_next;
      strm_ready <= ~((waiting_next | strm_ready) & &held_next);
    end
  end

  // Keep the subchannel in the merge while it holds a word, even once it is disabled,
  // reset or stopped, so that its words leave in order with the others
  assign participate_next = ~flush & ((live_seen & ~flushing_seen & (enable | landed_valid)) | present | (held != 3'b000));

  always_ff @(posedge clk) begin
    participate <= participate_next;
  end

  // Store each landed word
  for (genvar entry = 0; entry < 3; entry++) begin : g_entry
    logic         entry_clk;
    logic [127:0] stored_data;

    sienna_clk_gate u_gate (
      .clk    (clk),
      .en     (entry_write[entry]),
      .test_en(scan_en),
      .gclk   (entry_clk)
    );

    // Load the tail entry, which was free in the cycle before, so a word taken at this edge stays readable by the steering stage
    always_ff @(posedge entry_clk) begin
      stored_data <= landed_data;
    end

    assign entry_time[entry] = stored_data[23:0];
    assign entry_data[entry] = stored_data;
  end

  // Raise the floor on every word and time mark
  assign floor_write = arrival_any | restart;

  sienna_clk_gate u_floor_gate (
    .clk    (clk),
    .en     (floor_write),
    .test_en(scan_en),
    .gclk   (floor_clk)
  );

  always_ff @(posedge floor_clk) begin
    if (restart) begin
      floor_time <= 24'd0;
    end else begin
      floor_time <= arrival_time;
    end
  end

endmodule
