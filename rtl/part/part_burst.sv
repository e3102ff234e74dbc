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

  typedef struct packed {
    logic [1:0]  kind;
    logic [5:0]  bank;
    logic [8:0]  col;
    logic [10:0] offset;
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

  tag_t             tags [8];
  logic [7:0]       tag_valid;
  tag_t             tags_next [8];
  logic [7:0]       tag_valid_next;
  tag_t             counted [8];
  tag_t             shifted [8];
  logic [7:0]       shifted_valid;
  logic [9:0]       valid_extended;
  logic [8:0]       filled;
  tag_t             incoming;
  logic [10:0]      push_age;
  logic             push_accept;

  tag_t             head_tag;
  tag_t             next_tag;
  tag_t             counting;
  logic             head_near;
  logic             head_late;
  logic             head_stale;
  logic             next_near;
  logic             next_late;
  logic             take_head;
  logic             take_next;
  logic             retire_head;
  logic             retire_next;
  logic             pop_one;
  logic             pop_two;

  logic [1:0]       first_kind;
  logic [5:0]       first_bank;
  logic [8:0]       first_col;
  logic [2:0]       first_hold;
  logic             held_valid;
  logic [1:0]       held_kind;
  logic [5:0]       held_bank;
  logic [8:0]       held_col;
  logic [15:0]      held_ts16;
  logic [2:0]       held_hold;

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

  // Compare the two oldest tags with this cycle
  // Each tag holds its due cycle minus the current cycle of the burst path, counted down every cycle, so the
  // match needs no subtraction in the loop.
  assign head_tag = tags[0];
  assign next_tag = tags[1];

  always_comb begin
    head_near = head_tag.offset == 11'd0 || head_tag.offset == 11'd1 || head_tag.offset == ONE_BEHIND;
    head_late = head_tag.offset[10];
    head_stale = head_late && head_tag.offset != ONE_BEHIND;
    next_near = next_tag.offset == 11'd0 || next_tag.offset == 11'd1 || next_tag.offset == ONE_BEHIND;
    next_late = next_tag.offset[10];
  end

  // Take or retire the two oldest tags
  // A burst takes a head due within one cycle of its first cycle, after retiring a head due earlier still. Without
  // a burst, a head due in the previous cycle or earlier is retired. Two tags can share a due cycle, so the next tag
  // is retired in the same cycle and its missing record waits in the held register, or a cycle later if that is busy.
  always_comb begin
    take_head = burst_start && tag_valid[0] && head_near;
    retire_head = tag_valid[0] && (burst_start ? head_stale : head_late);
    take_next = burst_start && retire_head && tag_valid[1] && next_near;
    retire_next = tag_valid[1] && next_late && !take_next && (take_head || retire_head)
                  && !(held_valid && retire_head);
    pop_two = take_next || retire_next;
    pop_one = !pop_two && (take_head || retire_head);
  end

  // Count every tag down by one cycle
  always_comb begin
    for (int index = 0; index < 8; index++) begin
      counting = tags[index];
      counting.offset = counting.offset - 11'd1;
      counting.hold = count_down(counting.hold);
      counted[index] = counting;
    end
  end

  // Shift out the taken and retired tags and append the new one
  // The capture cycle count is one ahead of the burst path, so a new tag starts from its due cycle minus that count.
  // Its hold ends in cycle first + 7, the first in which its missing record may enter the output register, and is
  // counted from the next cycle.
  always_comb begin
    push_age = cap_cycle - tag_first;
    incoming.kind = tag_kind;
    incoming.bank = tag_bank;
    incoming.col = tag_col;
    incoming.offset = tag_due - cap_cycle;
    incoming.hold = push_age < HOLD_AFTER_PUSH ? 3'(HOLD_AFTER_PUSH - push_age) : 3'd0;
    valid_extended = {2'b00, tag_valid};
    for (int index = 0; index < 8; index++) begin
      if (pop_two) begin
        shifted[index] = counted[index < 6 ? index + 2 : index];
        shifted_valid[index] = valid_extended[index + 2];
      end else if (pop_one) begin
        shifted[index] = counted[index < 7 ? index + 1 : index];
        shifted_valid[index] = valid_extended[index + 1];
      end else begin
        shifted[index] = counted[index];
        shifted_valid[index] = valid_extended[index];
      end
    end
    filled = {shifted_valid, 1'b1};
    push_accept = tag_push && !shifted_valid[7];
    for (int index = 0; index < 8; index++) begin
      tags_next[index] = shifted[index];
      tag_valid_next[index] = shifted_valid[index];
      if (push_accept && filled[index] && !filled[index + 1]) begin
        tags_next[index] = incoming;
        tag_valid_next[index] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid <= '0;
      tag_drop <= 1'b0;
    end else begin
      tag_valid <= tag_valid_next;
      tag_drop <= tag_push && !push_accept;
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < 8; index++) begin
      tags[index] <= tags_next[index];
    end
  end

  // Record the tag of the burst
  always_ff @(posedge clk) begin
    if (burst_start) begin
      burst_ts16 <= beat_ts16;
      if (take_head) begin
        burst_kind <= head_tag.kind;
        burst_bank <= head_tag.bank;
        burst_col <= head_tag.col;
      end else if (take_next) begin
        burst_kind <= next_tag.kind;
        burst_bank <= next_tag.bank;
        burst_col <= next_tag.col;
      end else begin
        burst_kind <= KIND_UNTAGGED;
        burst_bank <= 6'd0;
        burst_col <= 9'd0;
      end
    end
  end

  // Report the retired tags in order
  always_comb begin
    first_kind = retire_head ? head_tag.kind : next_tag.kind;
    first_bank = retire_head ? head_tag.bank : next_tag.bank;
    first_col = retire_head ? head_tag.col : next_tag.col;
    first_hold = retire_head ? head_tag.hold : next_tag.hold;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid <= 1'b0;
    end else if (held_valid) begin
      held_valid <= retire_head || retire_next;
    end else begin
      held_valid <= retire_head && retire_next;
    end
  end

  always_ff @(posedge clk) begin
    if (held_valid) begin
      held_kind <= first_kind;
      held_bank <= first_bank;
      held_col <= first_col;
      held_hold <= count_down(first_hold);
    end else begin
      held_kind <= next_tag.kind;
      held_bank <= next_tag.bank;
      held_col <= next_tag.col;
      held_hold <= count_down(next_tag.hold);
    end
    held_ts16 <= beat_ts16;
  end

  // Take the oldest retired tag
  always_comb begin
    retired_valid = held_valid || retire_head || retire_next;
    if (held_valid) begin
      retired.kind = held_kind;
      retired.bank = held_bank;
      retired.col = held_col;
      retired.ts16 = held_ts16;
      retired.hold = held_hold;
    end else begin
      retired.kind = first_kind;
      retired.bank = first_bank;
      retired.col = first_col;
      retired.ts16 = beat_ts16;
      retired.hold = first_hold;
    end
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
