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

  typedef struct packed {
    logic [1:0]  kind;
    logic [5:0]  bank;
    logic [8:0]  col;
    logic [10:0] offset;
  } tag_t;

  logic [1:0]       beat_count;
  logic             beat_valid;
  logic [1:0]       beat_index;
  logic [127:0]     beat_data;
  logic [15:0]      beat_ts16;
  logic             burst_start;
  logic [511:0]     staging;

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
  logic             held_valid;
  logic [1:0]       held_kind;
  logic [5:0]       held_bank;
  logic [8:0]       held_col;
  logic [15:0]      held_ts16;

  logic [1:0]       burst_kind;
  logic [5:0]       burst_bank;
  logic [8:0]       burst_col;
  logic [15:0]      burst_ts16;

  // Count beats into bursts
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_count <= '0;
    end else if (cap_dq_valid) begin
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
      beat_valid <= cap_dq_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_index <= beat_count;
    beat_data <= cap_dq;
    beat_ts16 <= cap_ts[15:0];
  end

  assign burst_start = beat_valid && beat_index == 2'd0;

  // Stage the beats
  always_ff @(posedge clk) begin
    if (beat_valid) begin
      staging[128*beat_index +: 128] <= beat_data;
    end
  end

  assign brst_data = staging;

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
      counted[index] = counting;
    end
  end

  // Shift out the taken and retired tags and append the new one
  // The capture cycle count is one ahead of the burst path, so a new tag starts from its due cycle minus that count.
  always_comb begin
    incoming.kind = tag_kind;
    incoming.bank = tag_bank;
    incoming.col = tag_col;
    incoming.offset = tag_due - cap_cycle;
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
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      miss_valid <= 1'b0;
      held_valid <= 1'b0;
    end else if (held_valid) begin
      miss_valid <= 1'b1;
      held_valid <= retire_head || retire_next;
    end else begin
      miss_valid <= retire_head || retire_next;
      held_valid <= retire_head && retire_next;
    end
  end

  always_ff @(posedge clk) begin
    if (held_valid) begin
      miss_kind <= held_kind;
      miss_bank <= held_bank;
      miss_col <= held_col;
      miss_ts16 <= held_ts16;
      held_kind <= first_kind;
      held_bank <= first_bank;
      held_col <= first_col;
    end else begin
      miss_kind <= first_kind;
      miss_bank <= first_bank;
      miss_col <= first_col;
      miss_ts16 <= beat_ts16;
      held_kind <= next_tag.kind;
      held_bank <= next_tag.bank;
      held_col <= next_tag.col;
    end
    held_ts16 <= beat_ts16;
  end

  // Request the previous burst of a tagged RD or WR with its last beat
  // The read is issued while the last beat waits in the beat register, and the burst follows one cycle later.
  always_ff @(posedge clk) begin
    if (rst) begin
      lv_rd <= 1'b0;
      brst_valid <= 1'b0;
    end else begin
      lv_rd <= cap_dq_valid && beat_count == 2'd3 && !burst_kind[1];
      brst_valid <= beat_valid && beat_index == 2'd3;
    end
  end

  assign lv_bank = burst_bank;
  assign brst_kind = burst_kind;
  assign brst_bank = burst_bank;
  assign brst_col = burst_col;
  assign brst_ts16 = burst_ts16;

endmodule
