// Command decode and queue
module part_cmd_decode (
  input  logic        clk,
  input  logic        rst,
  input  logic [31:0] cap_ca,
  input  logic [10:0] cap_cycle,
  input  logic [31:0] cap_ts,
  input  logic [7:0]  cfg_rl,
  input  logic [7:0]  cfg_wl,
  output logic        cmd_valid,
  output logic [3:0]  cmd_code,
  output logic        cmd_rank,
  output logic [2:0]  cmd_bg,
  output logic [1:0]  cmd_ba,
  output logic [1:0]  cmd_scope,
  output logic [17:0] cmd_row,
  output logic [8:0]  cmd_col,
  output logic        cmd_ap,
  output logic [10:0] cmd_arg,
  output logic [15:0] cmd_arg2,
  output logic        cmd_cs_both,
  output logic        cmd_sample,
  output logic [11:0] cmd_time,
  output logic [15:0] cmd_ts16,
  output logic        cmd_drop,
  output logic        tag_push,
  output logic [1:0]  tag_kind,
  output logic [5:0]  tag_bank,
  output logic [8:0]  tag_col,
  output logic [10:0] tag_due,
  output logic [10:0] tag_first
);

  localparam logic [3:0] CODE_ACT = 4'd0;
  localparam logic [3:0] CODE_WR = 4'd1;
  localparam logic [3:0] CODE_RD = 4'd2;
  localparam logic [3:0] CODE_MRW = 4'd3;
  localparam logic [3:0] CODE_MRR = 4'd4;
  localparam logic [3:0] CODE_WRP = 4'd5;
  localparam logic [3:0] CODE_REF = 4'd6;
  localparam logic [3:0] CODE_PRE = 4'd8;
  localparam logic [3:0] CODE_MPC = 4'd9;
  localparam logic [3:0] CODE_SRE = 4'd10;
  localparam logic [3:0] CODE_RFU2 = 4'd12;
  localparam logic [3:0] CODE_RFU1 = 4'd13;
  localparam logic [1:0] KIND_RD = 2'd0;
  localparam logic [1:0] KIND_WR = 2'd1;
  localparam logic [1:0] KIND_MRR = 2'd2;

  typedef struct packed {
    logic [3:0]  code;
    logic        rank;
    logic        cs_both;
    logic        sample;
    logic [11:0] ck_time;
    logic [15:0] ts16;
    logic [13:0] first;
    logic [13:0] second;
  } command_t;

  logic [15:0] sample0;
  logic [15:0] sample1;
  logic        select0;
  logic        select1;
  logic        start0;
  logic        start1;
  logic        pair0;
  logic        pair1;

  logic        pending_valid;
  logic [15:0] pending_sample;
  logic [11:0] pending_time;
  logic [15:0] pending_ts16;

  command_t    slot_a;
  command_t    slot_b;
  logic        slot_a_valid;
  logic        slot_b_valid;

  command_t    queue [4];
  command_t    queue_next [4];
  logic [2:0]  queue_count;
  logic        pop;
  logic [2:0]  count_after_pop;
  logic [2:0]  count_after_a;
  logic        accept_b;

  command_t    head;
  logic        head_column;

  logic        tag_open;
  logic [4:0]  tag_opcode;
  logic [5:0]  tag_open_bank;
  logic [1:0]  tag_open_kind;
  logic [7:0]  tag_latency;
  logic [10:0] tag_open_due;
  logic        staged_valid;
  logic        staged_straddle;
  logic [1:0]  staged_kind;
  logic [5:0]  staged_bank;
  logic [8:0]  staged_col;
  logic [10:0] staged_due;
  logic [10:0] staged_first;

  // Name the command of a first sample
  function automatic logic [3:0] command_code(input logic [4:0] ca);
    casez (ca)
      5'b???00: return CODE_ACT;
      5'b01101: return CODE_WR;
      5'b11101: return CODE_RD;
      5'b00101: return CODE_MRW;
      5'b10101: return CODE_MRR;
      5'b11001: return CODE_WRP;
      5'b10011: return CODE_REF;
      5'b11011: return CODE_PRE;
      5'b01011: return CODE_PRE;
      5'b01111: return CODE_MPC;
      5'b10111: return CODE_SRE;
      default: return ca[1] ? CODE_RFU1 : CODE_RFU2;
    endcase
  endfunction

  // Build a command from its samples
  function automatic command_t assemble(input logic [15:0] first, input logic [13:0] second, input logic sample,
                                        input logic [11:0] ck_time, input logic [15:0] ts16);
    command_t command;
    command.code = command_code(first[4:0]);
    command.rank = first[14];
    command.cs_both = !first[14] && !first[15];
    command.sample = sample;
    command.ck_time = ck_time;
    command.ts16 = ts16;
    command.first = first[13:0];
    command.second = second;
    return command;
  endfunction

  // Split the samples
  always_comb begin
    sample0 = cap_ca[15:0];
    sample1 = cap_ca[31:16];
    select0 = !(sample0[14] && sample0[15]);
    select1 = !(sample1[14] && sample1[15]);
  end

  // Find the commands that end in this cycle
  // A straddling command ends in sample 0. A command opened in sample 0 takes sample 1 as its second half when
  // CA1 is low. Sample 1 then opens at most one command, which ends here or straddles into the next cycle.
  always_comb begin
    start0 = !pending_valid && select0;
    pair0 = start0 && !sample0[1];
    start1 = !pair0 && select1;
    pair1 = start1 && !sample1[1];
    slot_a_valid = pending_valid || start0 && sample0[4:0] != 5'b11111;
    slot_b_valid = start1 && !pair1 && sample1[4:0] != 5'b11111;
  end

  always_comb begin
    if (pending_valid) begin
      slot_a = assemble(pending_sample, sample0[13:0], 1'b1, pending_time, pending_ts16);
    end else begin
      slot_a = assemble(sample0, pair0 ? sample1[13:0] : 14'd0, 1'b0, {cap_cycle, 1'b0}, cap_ts[15:0]);
    end
    slot_b = assemble(sample1, 14'd0, 1'b1, {cap_cycle, 1'b1}, cap_ts[15:0]);
  end

  // Hold the first half of a straddling command
  always_ff @(posedge clk) begin
    if (rst) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= pair1;
    end
  end

  always_ff @(posedge clk) begin
    pending_sample <= sample1;
    pending_time <= {cap_cycle, 1'b1};
    pending_ts16 <= cap_ts[15:0];
  end

  // Place the new commands behind the queue
  // The tracker takes the head in every cycle, so the first new command always finds room and only the later
  // command of a pair can be lost.
  always_comb begin
    pop = queue_count != 3'd0;
    count_after_pop = queue_count - {2'b00, pop};
    count_after_a = count_after_pop + {2'b00, slot_a_valid};
    accept_b = slot_b_valid && count_after_a < 3'd4;
    queue_next[0] = pop ? queue[1] : queue[0];
    queue_next[1] = pop ? queue[2] : queue[1];
    queue_next[2] = pop ? queue[3] : queue[2];
    queue_next[3] = queue[3];
    for (int index = 0; index < 4; index++) begin
      if (slot_a_valid && count_after_pop == 3'(index)) begin
        queue_next[index] = slot_a;
      end
      if (accept_b && count_after_a == 3'(index)) begin
        queue_next[index] = slot_b;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= '0;
      cmd_drop <= 1'b0;
    end else begin
      queue_count <= count_after_a + {2'b00, accept_b};
      cmd_drop <= slot_b_valid && !accept_b;
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < 4; index++) begin
      queue[index] <= queue_next[index];
    end
  end

  // Present the head to the tracker
  assign head = queue[0];
  assign head_column = head.code == CODE_WR || head.code == CODE_RD || head.code == CODE_WRP;

  always_comb begin
    cmd_valid = queue_count != 3'd0;
    cmd_code = head.code;
    cmd_rank = head.rank;
    cmd_bg = head.first[10:8];
    cmd_ba = head.first[7:6];
    cmd_row = {head.second, head.first[5:2]};
    cmd_col = head.second[8:0];
    cmd_ap = head_column && !head.second[10];
    cmd_cs_both = head.cs_both;
    cmd_sample = head.sample;
    cmd_time = head.ck_time;
    cmd_ts16 = head.ts16;
  end

  // Decode the scope and the record arguments
  always_comb begin
    cmd_scope = 2'd0;
    cmd_arg = head.first[13:3];
    cmd_arg2 = 16'd0;
    case (head.code)
      CODE_ACT: begin
        cmd_arg = {9'd0, head.second[13:12]};
        cmd_arg2 = {head.second[11:0], head.first[5:2]};
      end
      CODE_WR, CODE_RD, CODE_WRP: begin
        cmd_arg = {1'b0, head.second[8:0], !head.second[10]};
      end
      CODE_MRW: begin
        cmd_arg = {3'd0, head.first[12:5]};
        cmd_arg2 = {8'd0, head.second[7:0]};
      end
      CODE_MRR, CODE_MPC: begin
        cmd_arg = {3'd0, head.first[12:5]};
      end
      CODE_REF: begin
        cmd_scope = head.first[10] ? 2'd1 : 2'd2;
        cmd_arg = {9'd0, cmd_scope};
      end
      CODE_PRE: begin
        // Tell PRE from PREM by CA4
        cmd_scope = head.first[4] ? 2'd0 : head.first[10] ? 2'd1 : 2'd2;
        cmd_arg = {9'd0, cmd_scope};
      end
      default: begin
        cmd_arg = head.first[13:3];
      end
    endcase
  end

  // Find a tagged command opening in this cycle
  always_comb begin
    tag_opcode = pair1 ? sample1[4:0] : sample0[4:0];
    tag_open_bank = pair1 ? {sample1[14], sample1[10:6]} : {sample0[14], sample0[10:6]};
    tag_open = pair0 || pair1;
    tag_open_kind = KIND_RD;
    case (tag_opcode)
      5'b11101: begin
        tag_open_kind = KIND_RD;
      end
      5'b01101: begin
        tag_open_kind = KIND_WR;
      end
      5'b10101: begin
        tag_open_kind = KIND_MRR;
      end
      default: begin
        tag_open = 1'b0;
      end
    endcase
    tag_latency = tag_open_kind == KIND_WR ? cfg_wl : cfg_rl;
    tag_open_due = 11'(({cap_cycle, pair1} + {4'd0, tag_latency}) >> 1);
  end

  // Stage the tag until the column arrives
  // Every tag leaves exactly two cycles after its first sample, straddling or not, so the burst path can rely
  // on a fixed distance for the visibility rule.
  always_ff @(posedge clk) begin
    if (rst) begin
      staged_valid <= 1'b0;
    end else begin
      staged_valid <= tag_open;
    end
  end

  always_ff @(posedge clk) begin
    staged_straddle <= pair1;
    staged_kind <= tag_open_kind;
    staged_bank <= tag_open_bank;
    staged_col <= tag_open_kind == KIND_MRR ? 9'd0 : sample1[8:0];
    staged_due <= tag_open_due;
    staged_first <= cap_cycle;
  end

  // Push the tag
  always_ff @(posedge clk) begin
    if (rst) begin
      tag_push <= 1'b0;
    end else begin
      tag_push <= staged_valid;
    end
  end

  always_ff @(posedge clk) begin
    tag_kind <= staged_kind;
    tag_bank <= staged_bank;
    tag_due <= staged_due;
    tag_first <= staged_first;
    if (staged_straddle) begin
      tag_col <= staged_kind == KIND_MRR ? 9'd0 : sample0[8:0];
    end else begin
      tag_col <= staged_col;
    end
  end

endmodule
