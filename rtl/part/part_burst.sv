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

  // While a tag is queued, stamp holds its due cycle minus the current cycle in [10:0]. Once it is retired, stamp
  // holds the ts16 of its missing record and rank the number of earlier retirement cycles with records still queued.
  // Rank never reaches 8: eight such cycles fill eight entries, so the oldest is a single tag that leaves in the cycle
  // the ninth is ranked.
  typedef struct packed {
    logic [1:0]  kind;
    logic [5:0]  bank;
    logic [8:0]  col;
    logic [15:0] stamp;
    logic [2:0]  hold;
    logic [2:0]  rank;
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
  logic [3:0]       cohort_count;
  tag_t             tags_next [DEPTH];
  logic [DEPTH-1:0] used_next;
  logic [DEPTH-1:0] live_next;
  logic [DEPTH-1:0] owed_next;
  tag_t             updated [DEPTH+1];
  logic [DEPTH:0]   live_after;
  logic [DEPTH:0]   owed_after;
  tag_t             updating;
  tag_t             incoming;
  logic [10:0]      offset;
  logic [10:0]      current;
  logic [10:0]      push_age;
  logic [10:0]      push_offset;
  logic [DEPTH-1:0] append;

  tag_t             examined;
  tag_t             selected;
  logic [DEPTH-1:0] tag_near;
  logic [DEPTH-1:0] tag_late;
  logic [DEPTH-1:0] tag_oldest;
  logic [DEPTH-1:0] tag_head;
  logic [DEPTH-1:0] tag_taken;
  logic [DEPTH-1:0] tag_retiring;
  logic [DEPTH-1:0] pick_old;
  logic [DEPTH-1:0] pick_new;
  logic [DEPTH-1:0] tag_moved;
  logic [DEPTH-1:0] tag_hole;
  logic [DEPTH-1:0] tag_gap;
  logic [DEPTH:0]   tail;
  logic             removing;
  logic             any_retiring;
  logic [DEPTH-1:0] tag_removed;
  logic             seen;
  logic             gap_seen;
  logic             shift;
  logic             take;
  logic             drop;
  logic             any_old;
  logic             cohort_done;
  logic [2:0]       new_rank;
  logic [1:0]       head_kind;
  logic [5:0]       head_bank;
  logic [8:0]       head_col;
  logic [1:0]       moved_kind;
  logic [5:0]       moved_bank;
  logic [8:0]       moved_col;
  logic [15:0]      moved_stamp;
  logic [2:0]       moved_hold;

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

  // Classify an offset for the cycle in which it is current
  function automatic logic is_near(input logic [10:0] value);
    return value == 11'd0 || value == 11'd1 || value == ONE_BEHIND;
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

  // Find the head, the oldest retired tags and the empty places
  // Entries stay in queue order, queued and retired tags mixed. The head is the first queued tag. An entry that is
  // neither is the place of a taken tag that could not leave in its cycle.
  always_comb begin
    seen = 1'b0;
    gap_seen = 1'b0;
    for (int index = 0; index < DEPTH; index++) begin
      examined = tags[index];
      current = examined.stamp[10:0];
      tag_near[index] = is_near(current);
      tag_late[index] = current[10];
      tag_oldest[index] = tag_owed[index] && examined.rank == 3'd0;
      tag_head[index] = tag_live[index] && !seen;
      seen = seen || tag_live[index];
      tag_hole[index] = tag_used[index] && !tag_live[index] && !tag_owed[index];
      tag_gap[index] = tag_hole[index] && !gap_seen;
      gap_seen = gap_seen || tag_hole[index];
    end
  end

  // Take the head and retire every overdue tag
  // A burst takes the head when it is due within one cycle of the burst's first cycle. Every other queued tag that
  // is past its due cycle retires in this cycle, wherever it stands. With nine tags queued, the ninth was pushed
  // into a full queue and is dropped unless one of the other eight leaves.
  always_comb begin
    take = burst_start && |(tag_head & tag_near);
    tag_taken = {DEPTH{take}} & tag_head;
    drop = &tag_live && !take && !(|tag_late[DEPTH-2:0]);
    tag_retiring = tag_live & tag_late & ~tag_taken & ~{drop, {(DEPTH-1){1'b0}}};
  end

  // Pick one retired tag to leave the queue
  // Records leave in order of retirement cycle, and within one cycle in queue order. Tags of the oldest cycle still
  // queued have rank 0. With none waiting, the first tag retired in this cycle leaves at once.
  always_comb begin
    any_old = |tag_owed;
    pick_old = '0;
    pick_new = '0;
    for (int index = DEPTH - 1; index >= 0; index--) begin
      if (tag_oldest[index]) begin
        pick_old = DEPTH'(1) << index;
      end
      if (tag_retiring[index]) begin
        pick_new = DEPTH'(1) << index;
      end
    end
    tag_moved = any_old ? pick_old : pick_new;
    cohort_done = any_old && !(|(tag_oldest & ~pick_old));
    new_rank = 3'(cohort_count - {3'd0, cohort_done});
  end

  // Remove one entry per cycle
  // A retired tag goes first, then the taken head, then an empty place. One entry leaves whenever the queue holds
  // anything but queued tags or all nine are queued, so an entry is always free for the next push. The same test
  // without the picks gives the append position early.
  always_comb begin
    removing = |(tag_used & ~tag_live) || |(tag_live & tag_late) || take || &tag_live;
    if (|tag_moved) begin
      tag_removed = tag_moved;
    end else if (take) begin
      tag_removed = tag_head;
    end else begin
      tag_removed = tag_gap;
    end
    tag_removed = tag_removed | {drop, {(DEPTH-1){1'b0}}};
  end

  // Select the head for the burst and the leaving retired tag
  always_comb begin
    head_kind = '0;
    head_bank = '0;
    head_col = '0;
    moved_kind = '0;
    moved_bank = '0;
    moved_col = '0;
    moved_stamp = '0;
    moved_hold = '0;
    for (int index = 0; index < DEPTH; index++) begin
      selected = tags[index];
      head_kind = head_kind | ({2{tag_head[index]}} & selected.kind);
      head_bank = head_bank | ({6{tag_head[index]}} & selected.bank);
      head_col = head_col | ({9{tag_head[index]}} & selected.col);
      moved_kind = moved_kind | ({2{tag_moved[index]}} & selected.kind);
      moved_bank = moved_bank | ({6{tag_moved[index]}} & selected.bank);
      moved_col = moved_col | ({9{tag_moved[index]}} & selected.col);
      moved_stamp = moved_stamp | ({16{tag_moved[index]}} & selected.stamp);
      moved_hold = moved_hold | ({3{tag_moved[index]}} & selected.hold);
    end
  end

  // Count every entry on by one cycle
  // A queued tag counts its offset down. A tag retired now takes this cycle's ts16 and ranks behind every retirement
  // cycle still queued. Retired tags move up a rank when the last tag of the oldest cycle leaves.
  always_comb begin
    for (int index = 0; index < DEPTH; index++) begin
      updating = tags[index];
      offset = updating.stamp[10:0];
      updating.hold = count_down(updating.hold);
      if (tag_retiring[index]) begin
        updating.stamp = beat_ts16;
        updating.rank = any_old ? new_rank : 3'd0;
      end else if (tag_live[index]) begin
        updating.stamp = {updating.stamp[15:11], offset - 11'd1};
      end else begin
        updating.rank = updating.rank - {2'd0, cohort_done};
      end
      updated[index] = updating;
    end
    updated[DEPTH] = '0;
    live_after = {1'b0, tag_live & ~tag_retiring & ~tag_taken & ~tag_removed};
    owed_after = {1'b0, (tag_owed | tag_retiring) & ~tag_removed};
  end

  // Close the gap left by the leaving entry
  // Every entry from the leaving one on moves up. The leaving entry is the first of the mask that it was picked
  // from, so the run starts at that mask's first entry and the pick stays off this path.
  always_comb begin
    any_retiring = |tag_retiring;
    shift = 1'b0;
    for (int index = 0; index < DEPTH; index++) begin
      if (any_old) begin
        shift = shift || tag_oldest[index];
      end else if (any_retiring) begin
        shift = shift || tag_retiring[index];
      end else if (take) begin
        shift = shift || tag_live[index];
      end else begin
        shift = shift || tag_hole[index];
      end
      if (shift || (drop && index == DEPTH - 1)) begin
        tags_next[index] = updated[index + 1];
        live_next[index] = live_after[index + 1];
        owed_next[index] = owed_after[index + 1];
      end else begin
        tags_next[index] = updated[index];
        live_next[index] = live_after[index];
        owed_next[index] = owed_after[index];
      end
    end
  end

  // Append the new tag
  // The capture cycle count is one ahead of the burst path, so a new tag starts from its due cycle minus that count.
  // Its hold ends in cycle first + 7, the first in which its missing record may enter the output register, and is
  // counted from the next cycle. The push is taken in the same cycle as the leaving entries of the previous
  // burst-path cycle, so a tag pushed into a full queue waits one cycle in the ninth entry for room.
  always_comb begin
    push_age = cap_cycle - tag_first;
    push_offset = tag_due - cap_cycle;
    incoming.kind = tag_kind;
    incoming.bank = tag_bank;
    incoming.col = tag_col;
    incoming.stamp = {5'd0, push_offset};
    incoming.hold = push_age < HOLD_AFTER_PUSH ? 3'(HOLD_AFTER_PUSH - push_age) : 3'd0;
    incoming.rank = 3'd0;
    tail = {tag_used[DEPTH-1], ~tag_used & {tag_used[DEPTH-2:0], 1'b1}};
    used_next = removing ? {1'b0, tag_used[DEPTH-1:1]} : tag_used;
    append = {DEPTH{tag_push}} & (removing ? tail[DEPTH:1] : tail[DEPTH-1:0]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_used <= '0;
      tag_live <= '0;
      tag_owed <= '0;
      cohort_count <= '0;
      tag_drop <= 1'b0;
    end else begin
      tag_used <= used_next | append;
      tag_live <= live_next | append;
      tag_owed <= owed_next;
      if (any_old) begin
        cohort_count <= cohort_count - {3'd0, cohort_done} + {3'd0, |tag_retiring};
      end else begin
        cohort_count <= {3'd0, |(tag_retiring & ~tag_moved)};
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

  // Pass on the leaving retired tag
  // A tag retired in this cycle has its offset in stamp, so its record takes this cycle's ts16.
  always_comb begin
    retired_valid = |tag_moved;
    retired.kind = moved_kind;
    retired.bank = moved_bank;
    retired.col = moved_col;
    retired.ts16 = any_old ? moved_stamp : beat_ts16;
    retired.hold = moved_hold;
  end

  // Hold young missing records until their command records are out
  // A tagged command's record reaches the packer by cycle first + 8, where first is the cycle of its first sample.
  // A straddling command completes in first + 1, waits up to three cycles behind the other entries of the command
  // queue, and the tracker offers its record three cycles after taking it. A tag retired sooner (RL or WL below
  // 10 CK) would overtake its command, so its missing record is offered no earlier than first + 8, and the
  // packer takes a command record ahead of a missing record of the same cycle.
  // Records arrive at most one a cycle and wait only behind one still in its hold, which ends within four cycles of
  // that record's arrival, so four entries never overflow.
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
