// Burst staging and tag matching
module part_burst (
  input  logic         clk,
  input  logic         rst,
  input  logic [127:0] cap_dq,
  input  logic         cap_dq_valid,
  input  logic [10:0]  cap_cycle,
  input  logic [31:0]  cap_ts,
  input  logic         tag_push,
  input  logic [1:0]   tag_kind,
  input  logic [5:0]   tag_bank,
  input  logic [8:0]   tag_col,
  input  logic [10:0]  tag_due,
  input  logic [10:0]  tag_first,
  output logic         lv_rd,
  output logic [5:0]   lv_bank,
  output logic         brst_valid,
  output logic [1:0]   brst_kind,
  output logic [5:0]   brst_bank,
  output logic [8:0]   brst_col,
  output logic [15:0]  brst_ts16,
  output logic [511:0] brst_data,
  output logic         miss_valid,
  output logic [1:0]   miss_kind,
  output logic [5:0]   miss_bank,
  output logic [8:0]   miss_col,
  output logic [15:0]  miss_ts16,
  output logic         tag_drop
);

  localparam logic [1:0] KIND_UNTAGGED = 2'd3;
  localparam logic [10:0] ONE_BEHIND = 11'h7FF;
  localparam logic [10:0] HOLD_AFTER_PUSH = 11'd6;
  localparam int DEPTH = 9;

  // While a tag is queued, stamp holds its due cycle minus the current cycle in [10:0]. Once it is retired in
  // place, stamp holds the ts16 of its missing record.
  typedef struct packed {
    logic [1:0]  kind;
    logic [5:0]  bank;
    logic [8:0]  col;
    logic [15:0] stamp;
    logic [2:0]  hold;
  } tag_t;

  typedef struct packed {
    logic [1:0]  kind;
    logic [5:0]  bank;
    logic [8:0]  col;
    logic [15:0] ts16;
    logic [2:0]  hold;
  } missing_t;

  logic             dq_sampled;
  logic             dq_framed;
  logic [1:0]       beat_count;
  logic             beat_valid;
  logic [1:0]       beat_index;
  logic [127:0]     beat_data;
  logic [15:0]      beat_ts16;
  logic             burst_start;

  tag_t             tags [DEPTH];
  logic [DEPTH-1:0] tag_used;
  logic [DEPTH-1:0] tag_live;
  logic [DEPTH-1:0] tag_owed;
  tag_t             tags_next [DEPTH];
  logic [DEPTH-1:0] used_next;
  logic [DEPTH-1:0] live_next;
  logic [DEPTH-1:0] owed_next;
  logic [DEPTH:0]   used_extended;
  logic [DEPTH:0]   live_extended;
  logic [DEPTH:0]   owed_extended;
  logic [DEPTH:0]   retiring_extended;
  logic [DEPTH:0]   popped_extended;
  tag_t             updated [DEPTH+1];
  tag_t             updating;
  tag_t             incoming;
  logic [10:0]      push_age;
  logic [DEPTH-1:0] append;

  tag_t             examined;
  logic [10:0]      offset;
  tag_t             selected;
  tag_t             front;
  logic [DEPTH-1:0] tag_head;
  logic [DEPTH-1:0] tag_near;
  logic [DEPTH-1:0] tag_late;
  logic [DEPTH-1:0] tag_passes;
  logic [DEPTH-1:0] tag_popped;
  logic [DEPTH-1:0] tag_retiring;
  logic             take;
  logic             front_leaves;
  logic             drop;
  logic             run;
  logic [1:0]       head_kind;
  logic [5:0]       head_bank;
  logic [8:0]       head_col;

  logic             retired_valid;
  missing_t         retired;
  missing_t         waiting [4];
  missing_t         waiting_next [4];
  missing_t         waiting_head;
  missing_t         moving;
  logic [2:0]       waiting_count;
  logic [2:0]       count_after_release;
  logic             release_head;
  logic             pass_retired;
  logic             keep_retired;

  logic [1:0]       burst_kind;
  logic [5:0]       burst_bank;
  logic [8:0]       burst_col;
  logic [15:0]      burst_ts16;

  // Count a hold down to zero
  function automatic logic [2:0] count_down(input logic [2:0] value);
    return value == 3'd0 ? 3'd0 : value - 3'd1;
  endfunction

  // Wait for an idle cycle after reset
  // A reset can end inside a run of bursts, where the next valid beat need not start a burst, so beats are ignored
  // until DQ has been idle for a cycle. The first capture after reset is forced idle and does not count.
  always_ff @(posedge clk) begin
    if (rst) begin
      dq_sampled <= 1'b0;
      dq_framed <= 1'b0;
    end else begin
      dq_sampled <= 1'b1;
      if (dq_sampled && !cap_dq_valid) begin
        dq_framed <= 1'b1;
      end
    end
  end

  // Count beats into bursts
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_count <= '0;
    end else if (cap_dq_valid && dq_framed) begin
      beat_count <= beat_count + 2'd1;
    end
  end

  // Register the beat
  // The burst path runs one cycle behind capture. A tag pushed two cycles after its command's first sample is
  // therefore seen from the burst whose first cycle is two cycles after that sample, which is the visibility rule.
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= cap_dq_valid && dq_framed;
    end
  end

  always_ff @(posedge clk) begin
    beat_index <= beat_count;
    beat_data <= cap_dq;
    beat_ts16 <= cap_ts[15:0];
  end

  assign burst_start = beat_valid && beat_index == 2'd0;

  // Stage the beats
  for (genvar group = 0; group < 4; group++) begin : g_staging
    logic [127:0] beats;

    always_ff @(posedge clk) begin
      if (beat_valid && beat_index == 2'(group)) begin
        beats <= beat_data;
      end
    end

    assign brst_data[128*group +: 128] = beats;
  end

  // Classify every queued tag against this cycle
  // Each tag holds its due cycle minus the current cycle of the burst path, counted down every cycle, so the
  // match needs no subtraction. Queued tags follow the retired ones that still owe a missing record.
  always_comb begin
    for (int index = 0; index < DEPTH; index++) begin
      examined = tags[index];
      offset = examined.stamp[10:0];
      tag_near[index] = offset == 11'd0 || offset == 11'd1 || offset == ONE_BEHIND;
      tag_late[index] = offset[10];
    end
  end

  assign tag_head = tag_live & ~{tag_live[DEPTH-2:0], 1'b0};

  // Take the head and retire every overdue tag up to the first that waits
  // A burst takes a head due within one cycle of its first cycle. A tag that becomes the head after the cycle of
  // its push was due no earlier than the previous cycle, so a head due earlier still is alone and is retired.
  // Overdue tags behind a leaving head leave in the same cycle, however many there are.
  always_comb begin
    take = burst_start && |(tag_head & tag_near);
    run = 1'b1;
    for (int index = 0; index < DEPTH; index++) begin
      tag_passes[index] = !tag_live[index] || tag_late[index] || (tag_head[index] && burst_start && tag_near[index]);
      run = run && tag_passes[index];
      tag_popped[index] = tag_live[index] && run;
      tag_retiring[index] = tag_popped[index] && !(tag_head[index] && take);
    end
  end

  // Select the head for the burst
  always_comb begin
    head_kind = '0;
    head_bank = '0;
    head_col = '0;
    for (int index = 0; index < DEPTH; index++) begin
      selected = tags[index];
      head_kind = head_kind | ({2{tag_head[index]}} & selected.kind);
      head_bank = head_bank | ({6{tag_head[index]}} & selected.bank);
      head_col = head_col | ({9{tag_head[index]}} & selected.col);
    end
  end

  // Shift out the front entry once it is no longer queued
  // A retired or taken tag behind an entry that still owes its missing record stays in place, retired with this
  // cycle's ts16 or empty, and reaches the front one cycle at a time. With nine tags queued and none leaving, the
  // one pushed last has found the queue full and is dropped.
  always_comb begin
    front_leaves = tag_used[0] && (!tag_live[0] || tag_popped[0]);
    drop = tag_live[0] && tag_used[DEPTH-1] && !tag_popped[0];
    used_extended = {1'b0, tag_used};
    live_extended = {1'b0, tag_live};
    owed_extended = {1'b0, tag_owed};
    retiring_extended = {1'b0, tag_retiring};
    popped_extended = {1'b0, tag_popped};
    for (int index = 0; index < DEPTH; index++) begin
      updating = tags[index];
      updating.hold = count_down(updating.hold);
      if (tag_retiring[index]) begin
        updating.stamp = beat_ts16;
      end else if (tag_live[index]) begin
        updating.stamp = {updating.stamp[15:11], updating.stamp[10:0] - 11'd1};
      end
      updated[index] = updating;
    end
    updated[DEPTH] = '0;
    for (int index = 0; index < DEPTH; index++) begin
      if (front_leaves) begin
        tags_next[index] = updated[index + 1];
        used_next[index] = used_extended[index + 1];
        live_next[index] = live_extended[index + 1] && !popped_extended[index + 1];
        owed_next[index] = owed_extended[index + 1] || retiring_extended[index + 1];
      end else begin
        tags_next[index] = updated[index];
        used_next[index] = used_extended[index];
        live_next[index] = live_extended[index] && !popped_extended[index];
        owed_next[index] = owed_extended[index] || retiring_extended[index];
      end
    end
    if (drop) begin
      used_next[DEPTH-1] = 1'b0;
      live_next[DEPTH-1] = 1'b0;
    end
  end

  // Append the new tag
  // The capture cycle count is one ahead of the burst path, so a new tag starts from its due cycle minus that count.
  // Its hold ends in cycle first + 7, the first in which its missing record may enter the output register, and is
  // counted from the next cycle. The push is taken in the same cycle as the leaving entries of the previous
  // burst-path cycle, so a tag pushed into a full queue waits one cycle in the ninth entry for room.
  always_comb begin
    push_age = cap_cycle - tag_first;
    incoming.kind = tag_kind;
    incoming.bank = tag_bank;
    incoming.col = tag_col;
    incoming.stamp = {5'd0, tag_due - cap_cycle};
    incoming.hold = push_age < HOLD_AFTER_PUSH ? 3'(HOLD_AFTER_PUSH - push_age) : 3'd0;
    append = {DEPTH{tag_push}} & ~used_next & {used_next[DEPTH-2:0], 1'b1};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_used <= '0;
      tag_live <= '0;
      tag_owed <= '0;
      tag_drop <= 1'b0;
    end else begin
      for (int index = 0; index < DEPTH; index++) begin
        tag_used[index] <= used_next[index] || append[index];
        tag_live[index] <= live_next[index] || append[index];
        tag_owed[index] <= owed_next[index];
      end
      tag_drop <= drop;
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < DEPTH; index++) begin
      if (append[index]) begin
        tags[index] <= incoming;
      end else begin
        tags[index] <= tags_next[index];
      end
    end
  end

  // Record the tag of the burst
  always_ff @(posedge clk) begin
    if (burst_start) begin
      burst_ts16 <= beat_ts16;
      if (take) begin
        burst_kind <= head_kind;
        burst_bank <= head_bank;
        burst_col <= head_col;
      end else begin
        burst_kind <= KIND_UNTAGGED;
        burst_bank <= 6'd0;
        burst_col <= 9'd0;
      end
    end
  end

  // Pass on the front entry's missing record
  always_comb begin
    front = tags[0];
    retired_valid = tag_used[0] && (tag_owed[0] || tag_retiring[0]);
    retired.kind = front.kind;
    retired.bank = front.bank;
    retired.col = front.col;
    retired.ts16 = tag_owed[0] ? front.stamp : beat_ts16;
    retired.hold = front.hold;
  end

  // Hold young missing records until their command records are out
  // A tagged command's record reaches the packer by cycle first + 8, where first is the cycle of its first sample.
  // A straddling command completes in first + 1, waits up to three cycles behind the other entries of the command
  // queue, and the tracker offers its record three cycles after taking it. A tag retired sooner (RL or WL below
  // 10 CK) would overtake its command, so its missing record is offered no earlier than first + 8, and the
  // packer takes a command record ahead of a missing record of the same cycle.
  // At most three queued records are still within their hold, one per first cycle, so four entries never overflow.
  assign waiting_head = waiting[0];

  always_comb begin
    release_head = waiting_count != 3'd0 && waiting_head.hold == 3'd0;
    pass_retired = waiting_count == 3'd0 && retired_valid && retired.hold == 3'd0;
    keep_retired = retired_valid && !pass_retired;
    count_after_release = waiting_count - {2'b00, release_head};
    for (int index = 0; index < 4; index++) begin
      if (keep_retired && count_after_release == 3'(index)) begin
        moving = retired;
      end else if (release_head) begin
        moving = waiting[index < 3 ? index + 1 : index];
      end else begin
        moving = waiting[index];
      end
      moving.hold = count_down(moving.hold);
      waiting_next[index] = moving;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      waiting_count <= '0;
    end else begin
      waiting_count <= count_after_release + {2'b00, keep_retired};
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < 4; index++) begin
      waiting[index] <= waiting_next[index];
    end
  end

  // Offer one missing record per cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      miss_valid <= 1'b0;
    end else begin
      miss_valid <= release_head || pass_retired;
    end
  end

  always_ff @(posedge clk) begin
    if (release_head) begin
      miss_kind <= waiting_head.kind;
      miss_bank <= waiting_head.bank;
      miss_col <= waiting_head.col;
      miss_ts16 <= waiting_head.ts16;
    end else begin
      miss_kind <= retired.kind;
      miss_bank <= retired.bank;
      miss_col <= retired.col;
      miss_ts16 <= retired.ts16;
    end
  end

  // Request the previous burst of a tagged RD or WR with its last beat
  // The read is issued while the last beat waits in the beat register, and the burst follows one cycle later.
  always_ff @(posedge clk) begin
    if (rst) begin
      lv_rd <= 1'b0;
      brst_valid <= 1'b0;
    end else begin
      lv_rd <= cap_dq_valid && dq_framed && beat_count == 2'd3 && !burst_kind[1];
      brst_valid <= beat_valid && beat_index == 2'd3;
    end
  end

  assign lv_bank = burst_bank;
  assign brst_kind = burst_kind;
  assign brst_bank = burst_bank;
  assign brst_col = burst_col;
  assign brst_ts16 = burst_ts16;

endmodule
