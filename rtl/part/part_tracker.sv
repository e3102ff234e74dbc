// Bank-state tracker
module part_tracker #(
  parameter int BANKS = 64
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        cmd_valid,
  input  logic [3:0]  cmd_code,
  input  logic        cmd_rank,
  input  logic [2:0]  cmd_bg,
  input  logic [1:0]  cmd_ba,
  input  logic [1:0]  cmd_scope,
  input  logic [17:0] cmd_row,
  input  logic [8:0]  cmd_col,
  input  logic        cmd_ap,
  input  logic [10:0] cmd_arg,
  input  logic [15:0] cmd_arg2,
  input  logic        cmd_cs_both,
  input  logic        cmd_sample,
  input  logic [11:0] cmd_time,
  input  logic [15:0] cmd_ts16,
  input  logic [10:0] cap_cycle,
  input  logic [9:0]  cfg_trcd,
  input  logic [9:0]  cfg_trp,
  input  logic [9:0]  cfg_tras,
  input  logic [9:0]  cfg_trtp,
  input  logic [9:0]  cfg_twr,
  input  logic [9:0]  cfg_trfc,
  output logic        crec_valid,
  output logic [3:0]  crec_code,
  output logic        crec_sample,
  output logic [5:0]  crec_bank,
  output logic [5:0]  crec_flags,
  output logic [10:0] crec_arg,
  output logic [15:0] crec_arg2,
  output logic [15:0] crec_ts16,
  output logic        crec_column,
  output logic [17:0] crec_row,
  output logic        crec_allbank
);

  localparam logic [3:0] CODE_ACT = 4'd0;
  localparam logic [3:0] CODE_WR = 4'd1;
  localparam logic [3:0] CODE_RD = 4'd2;
  localparam logic [3:0] CODE_WRP = 4'd5;
  localparam logic [3:0] CODE_REF = 4'd6;
  localparam logic [3:0] CODE_PRE = 4'd8;
  localparam logic [3:0] CODE_SRE = 4'd10;
  localparam logic [1:0] SCOPE_SAME = 2'd1;
  localparam logic [1:0] SCOPE_ALL = 2'd2;
  localparam int ENTRY_BITS = (BANKS > 32) ? 6 : 5;
  localparam logic [ENTRY_BITS-1:0] LAST_ENTRY = ENTRY_BITS'(BANKS - 1);
  localparam int GROUPS = (BANKS + 3) / 4;

  logic             is_act;
  logic             is_read;
  logic             is_column;
  logic             is_pre;
  logic             is_ref;
  logic             is_sre;
  logic             scoped_all;
  logic             all_bank;
  logic             same_bank;
  logic             has_bank;
  logic [127:0]     named_bank;
  logic [BANKS-1:0] named_entry;
  logic [5:0]       bank_number;
  logic [ENTRY_BITS-1:0] entry_number;
  logic [9:0]       act_limit;
  logic [9:0]       pre_limit;
  logic [10:0]      read_close_limit;
  logic [10:0]      write_close_limit;
  logic [10:0]      act_ok_limit;
  logic [10:0]      ras_close_limit;

  logic             bypass_act;
  logic [11:0]      close_act;
  logic             close_act_live;
  logic [11:0]      close_pre_ok;
  logic             close_pre_ok_live;
  logic [11:0]      close_act_ok;
  logic             close_act_ok_live;
  logic             bypass_act_ok_live;

  logic             command_valid;
  logic [BANKS-1:0] command_select;
  logic [ENTRY_BITS-1:0] command_entry;
  logic             command_act;
  logic             command_column;
  logic             command_pre;
  logic             command_ref;
  logic             command_sre;
  logic             command_auto;
  logic             command_closes;
  logic [11:0]      command_now;
  logic [11:0]      command_pre_bound;
  logic [11:0]      command_ok_bound;
  logic [11:0]      command_ras_term;
  logic             command_ras_live;
  logic [11:0]      command_pre_term;
  logic             command_pre_live;
  logic [11:0]      command_ok_term;
  logic             command_ok_live;
  logic [11:0]      auto_first;
  logic             auto_first_live;
  logic [11:0]      auto_second;
  logic [11:0]      auto_act_ok;
  logic [11:0]      act_ok_value;
  logic [11:0]      command_act_bound;
  logic [11:0]      command_pre_ok;
  logic [11:0]      command_act_ok;
  logic [17:0]      command_row;
  logic [3:0]       command_code;
  logic             command_sample;
  logic [5:0]       command_bank;
  logic             command_cs;
  logic [10:0]      command_arg;
  logic [15:0]      command_arg2;
  logic [15:0]      command_ts16;
  logic             command_allbank;

  logic [BANKS-1:0] entry_active;
  logic [BANKS-1:0] old_act;
  logic [BANKS-1:0] old_pre_ok;
  logic [BANKS-1:0] old_act_ok;
  logic [17:0]      entry_row [BANKS];
  logic [11:0]      entry_act [BANKS];
  logic [11:0]      entry_pre_ok [BANKS];
  logic [11:0]      entry_act_ok [BANKS];

  logic [BANKS-1:0] write_act;
  logic [BANKS-1:0] write_pre_ok;
  logic [BANKS-1:0] write_act_ok;
  logic [BANKS-1:0] write_state;
  logic [BANKS-1:0] retire_pre_ok;
  logic [BANKS-1:0] act_recent;
  logic [BANKS-1:0] pre_pending;
  logic [BANKS-1:0] act_pending;

  logic [ENTRY_BITS-1:0] sweep_entry;
  logic [BANKS-1:0] sweep_select;
  logic [4:0]       act_age;
  logic [4:0]       pre_ok_age;
  logic [4:0]       act_ok_age;
  logic [ENTRY_BITS-1:0] mark_entry;
  logic [BANKS-1:0] mark_select;
  logic             mark_act;
  logic             mark_pre_ok;
  logic             mark_act_ok;

  logic [GROUPS*4-1:0] active_padded;
  logic [GROUPS*4-1:0] act_padded;
  logic [GROUPS*4-1:0] pre_ok_padded;
  logic [GROUPS*4-1:0] act_ok_padded;

  logic                check_valid;
  logic [GROUPS-1:0]   check_active;
  logic [GROUPS-1:0]   check_act;
  logic [GROUPS-1:0]   check_pre_ok;
  logic [GROUPS-1:0]   check_act_ok;
  logic                check_is_act;
  logic                check_column;
  logic                check_pre;
  logic                check_ref;
  logic                check_sre;
  logic [17:0]         check_row;
  logic [3:0]          check_code;
  logic                check_sample;
  logic [5:0]          check_bank;
  logic                check_cs;
  logic [10:0]         check_arg;
  logic [15:0]         check_arg2;
  logic [15:0]         check_ts16;
  logic                check_allbank;

  logic                any_active;
  logic                act_hit;
  logic                pre_hit;
  logic                act_ok_hit;
  logic                flag_state;
  logic                flag_trp;
  logic                flag_trcd;
  logic                flag_tras;
  logic                flag_trtp;

  // Tell whether a stored time lies after a bound, modulo 4,096 CK
  // The stored time is later when their difference, read as a signed 12-bit number, is positive. That sign follows
  // from the two top bits and a compare of the low eleven bits, which is built as a tree to keep it shallow.
  function automatic logic after(input logic [11:0] stored, input logic [11:0] bound);
    logic [15:0] greater;
    logic [15:0] equal;
    greater = '0;
    equal = '1;
    for (int bit_index = 0; bit_index < 11; bit_index++) begin
      greater[bit_index] = stored[bit_index] && !bound[bit_index];
      equal[bit_index] = stored[bit_index] == bound[bit_index];
    end
    for (int width = 1; width < 16; width = width * 2) begin
      for (int bit_index = 0; bit_index < 16; bit_index = bit_index + 2 * width) begin
        greater[bit_index] = greater[bit_index + width] || equal[bit_index + width] && greater[bit_index];
        equal[bit_index] = equal[bit_index + width] && equal[bit_index];
      end
    end
    return stored[11] ^ bound[11] ^ greater[0];
  endfunction

  // Classify the command
  always_comb begin
    is_act = cmd_valid && cmd_code == CODE_ACT;
    is_read = cmd_valid && cmd_code == CODE_RD;
    is_column = cmd_valid && (cmd_code == CODE_WR || cmd_code == CODE_RD || cmd_code == CODE_WRP);
    is_pre = cmd_valid && cmd_code == CODE_PRE;
    is_ref = cmd_valid && cmd_code == CODE_REF;
    is_sre = cmd_valid && cmd_code == CODE_SRE;
    scoped_all = (is_pre || is_ref) && cmd_scope == SCOPE_ALL;
    all_bank = scoped_all || is_sre;
    same_bank = (is_pre || is_ref) && cmd_scope == SCOPE_SAME;
    has_bank = is_act || is_column || is_pre || is_ref || is_sre;
  end

  // Name every bank of the command
  always_comb begin
    named_bank = '0;
    for (int bank = 0; bank < 64; bank++) begin
      named_bank[bank] = has_bank
                         && cmd_rank == 1'(bank >> 5)
                         && (all_bank || cmd_ba == 2'(bank) && (same_bank || cmd_bg == 3'(bank >> 2)));
    end
  end

  // Fold bank numbers onto entries
  always_comb begin
    for (int entry = 0; entry < BANKS; entry++) begin
      named_entry[entry] = named_bank[entry] || named_bank[entry + BANKS];
    end
  end

  // Number the entry of a single bank
  assign bank_number = {cmd_rank, cmd_bg, cmd_ba};

  if (BANKS == 64) begin : g_entry_number
    assign entry_number = bank_number;
  end else begin : g_entry_number
    assign entry_number = ENTRY_BITS'(bank_number >= 6'(BANKS) ? bank_number - 6'(BANKS) : bank_number);
  end

  // Choose the limits
  always_comb begin
    act_limit = is_column ? cfg_trcd : cfg_tras;
    pre_limit = is_read ? cfg_trtp : cfg_twr;
    read_close_limit = {1'b0, cfg_trtp} + {1'b0, cfg_trp};
    write_close_limit = {1'b0, cfg_twr} + {1'b0, cfg_trp};
    ras_close_limit = {1'b0, cfg_tras} + {1'b0, cfg_trp};
    if (is_ref) begin
      act_ok_limit = {1'b0, cfg_trfc};
    end else if (is_pre) begin
      act_ok_limit = {1'b0, cfg_trp};
    end else if (is_read) begin
      act_ok_limit = read_close_limit;
    end else begin
      act_ok_limit = write_close_limit;
    end
  end

  // Register the decoded command
  always_ff @(posedge clk) begin
    if (rst) begin
      command_valid <= 1'b0;
      command_select <= '0;
      command_act <= 1'b0;
      command_column <= 1'b0;
      command_pre <= 1'b0;
      command_ref <= 1'b0;
      command_sre <= 1'b0;
      command_auto <= 1'b0;
      command_closes <= 1'b0;
    end else begin
      command_valid <= cmd_valid;
      command_select <= named_entry;
      command_act <= is_act;
      command_column <= is_column;
      command_pre <= is_pre;
      command_ref <= is_ref;
      command_sre <= is_sre;
      command_auto <= is_column && cmd_ap;
      command_closes <= is_pre || is_column && cmd_ap;
    end
  end

  // Precompute the entry and the times of the command
  always_ff @(posedge clk) begin
    command_entry <= entry_number;
    command_now <= cmd_time;
    command_act_bound <= cmd_time - {2'b00, act_limit};
    command_pre_ok <= cmd_time + {2'b00, pre_limit};
    command_act_ok <= cmd_time + {1'b0, act_ok_limit};
    command_row <= cmd_row;
  end

  // Choose the bounds of the stored times
  // A column command compares pre_ok with its own new time and a PRE compares act_ok with its own, so that each
  // keeps the later time. Every other command compares both with now.
  always_ff @(posedge clk) begin
    command_pre_bound <= is_column ? cmd_time + {2'b00, pre_limit} : cmd_time;
    command_ok_bound <= is_pre ? cmd_time + {2'b00, cfg_trp} : cmd_time;
  end

  // Read the entry of an auto precharge one cycle early
  // The command ahead is still being applied, so its ACT time and its new act_ok or pre_ok are taken from its own
  // registers. A term at or before now cannot be the latest, and dropping it keeps every compare within half the
  // time field.
  always_comb begin
    bypass_act = command_act && command_select[entry_number];
    close_act = bypass_act ? command_now : entry_act[entry_number];
    close_act_live = bypass_act || !old_act[entry_number];
    close_pre_ok = entry_pre_ok[entry_number];
    close_pre_ok_live = !old_pre_ok[entry_number];
    close_act_ok = entry_act_ok[entry_number];
    close_act_ok_live = !old_act_ok[entry_number] && after(close_act_ok, cmd_time);
    bypass_act_ok_live = command_select[entry_number]
                         && (command_ref || command_column && !command_auto)
                         && after(command_act_ok, cmd_time);
  end

  always_ff @(posedge clk) begin
    command_ras_term <= close_act + {1'b0, ras_close_limit};
    command_ras_live <= close_act_live && after(close_act, cmd_time - {1'b0, ras_close_limit});
    command_pre_term <= close_pre_ok + {2'b00, cfg_trp};
    command_pre_live <= close_pre_ok_live && after(close_pre_ok, cmd_time - {2'b00, cfg_trp});
    if (bypass_act_ok_live && !(close_act_ok_live && after(close_act_ok, command_act_ok))) begin
      command_ok_term <= command_act_ok;
    end else begin
      command_ok_term <= close_act_ok;
    end
    command_ok_live <= bypass_act_ok_live || close_act_ok_live;
  end

  // Take the latest of the auto precharge terms
  always_comb begin
    if (!command_pre_live || command_ras_live && after(command_ras_term, command_pre_term)) begin
      auto_first = command_ras_term;
    end else begin
      auto_first = command_pre_term;
    end
    auto_first_live = command_ras_live || command_pre_live;
    if (command_ok_live && after(command_ok_term, command_act_ok)) begin
      auto_second = command_ok_term;
    end else begin
      auto_second = command_act_ok;
    end
    if (auto_first_live && after(auto_first, auto_second)) begin
      auto_act_ok = auto_first;
    end else begin
      auto_act_ok = auto_second;
    end
    act_ok_value = command_auto ? auto_act_ok : command_act_ok;
  end

  // Hold the record fields
  always_ff @(posedge clk) begin
    command_code <= cmd_code;
    command_sample <= cmd_sample;
    command_bank <= scoped_all ? {cmd_rank, 5'd0} : bank_number;
    command_cs <= cmd_cs_both;
    command_arg <= cmd_arg;
    command_arg2 <= cmd_arg2;
    command_ts16 <= cmd_ts16;
    command_allbank <= scoped_all || same_bank;
  end

  // Decide the writes of every entry
  always_comb begin
    write_act = command_select & {BANKS{command_act}};
    write_pre_ok = command_select & entry_active & ~pre_pending & {BANKS{command_column && !command_auto}};
    write_act_ok = command_select
                   & ({BANKS{command_ref}} | entry_active & {BANKS{command_closes}})
                   & ~(act_pending & {BANKS{command_pre}});
    retire_pre_ok = command_select & entry_active & {BANKS{command_closes}};
    write_state = command_select & ({BANKS{command_act}} | entry_active & {BANKS{command_closes}});
  end

  for (genvar entry = 0; entry < BANKS; entry++) begin : g_entry
    logic        act_clock;
    logic        pre_ok_clock;
    logic        act_ok_clock;
    logic [17:0] row;
    logic [11:0] act;
    logic [11:0] pre_ok;
    logic [11:0] act_ok;

    // Gate each group of fields that is written together
    sienna_clk_gate u_act_gate (
      .clk    (clk),
      .en     (write_act[entry]),
      .test_en(scan_en),
      .gclk   (act_clock)
    );

    sienna_clk_gate u_pre_ok_gate (
      .clk    (clk),
      .en     (write_pre_ok[entry]),
      .test_en(scan_en),
      .gclk   (pre_ok_clock)
    );

    sienna_clk_gate u_act_ok_gate (
      .clk    (clk),
      .en     (write_act_ok[entry]),
      .test_en(scan_en),
      .gclk   (act_ok_clock)
    );

    // Store the row and the ACT time
    always_ff @(posedge act_clock) begin
      row <= command_row;
      act <= command_now;
    end

    // Store the earliest PRE
    always_ff @(posedge pre_ok_clock) begin
      pre_ok <= command_pre_ok;
    end

    // Store the earliest ACT
    always_ff @(posedge act_ok_clock) begin
      act_ok <= act_ok_value;
    end

    assign entry_row[entry] = row;
    assign entry_act[entry] = act;
    assign entry_pre_ok[entry] = pre_ok;
    assign entry_act_ok[entry] = act_ok;

    // Compare the stored times with the command
    assign act_recent[entry] = !old_act[entry] && after(act, command_act_bound);
    assign pre_pending[entry] = !old_pre_ok[entry] && after(pre_ok, command_pre_bound);
    assign act_pending[entry] = !old_act_ok[entry] && after(act_ok, command_ok_bound);

    assign sweep_select[entry] = sweep_entry == ENTRY_BITS'(entry);
    assign mark_select[entry] = mark_entry == ENTRY_BITS'(entry);
  end

  // Update state and old marks
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_active <= '0;
      old_act <= '1;
      old_pre_ok <= '1;
      old_act_ok <= '1;
    end else begin
      entry_active <= entry_active & ~write_state | write_state & {BANKS{command_act}};
      old_act <= ~write_act & (old_act | mark_select & {BANKS{mark_act}});
      old_pre_ok <= retire_pre_ok | ~write_pre_ok & (old_pre_ok | mark_select & {BANKS{mark_pre_ok}});
      old_act_ok <= ~write_act_ok & (old_act_ok | mark_select & {BANKS{mark_act_ok}});
    end
  end

  // Advance the sweep
  always_ff @(posedge clk) begin
    if (rst || sweep_entry == LAST_ENTRY) begin
      sweep_entry <= '0;
    end else begin
      sweep_entry <= sweep_entry + ENTRY_BITS'(1);
    end
  end

  // Age the swept entry in steps of 128 CK
  // An ACT time is marked old at 10 to 15 steps behind the cycle count (1,153 to 2,047 CK), which leaves room for
  // commands still waiting in the queue. The earliest PRE and ACT only bound later commands, so they are marked from
  // 2 steps (129 CK). A full sweep takes at most 128 CK, so no past time is ever read as future.
  always_comb begin
    act_age = cap_cycle[10:6] - entry_act[sweep_entry][11:7];
    pre_ok_age = cap_cycle[10:6] - entry_pre_ok[sweep_entry][11:7];
    act_ok_age = cap_cycle[10:6] - entry_act_ok[sweep_entry][11:7];
  end

  // Mark the swept entry one cycle later
  // A field written in the cycle of the sweep read holds a new time, so its mark is dropped.
  always_ff @(posedge clk) begin
    if (rst) begin
      mark_act <= 1'b0;
      mark_pre_ok <= 1'b0;
      mark_act_ok <= 1'b0;
    end else begin
      mark_act <= act_age >= 5'd10 && act_age <= 5'd15 && !(|(sweep_select & write_act));
      mark_pre_ok <= pre_ok_age >= 5'd2 && pre_ok_age <= 5'd15 && !(|(sweep_select & write_pre_ok));
      mark_act_ok <= act_ok_age >= 5'd2 && act_ok_age <= 5'd15 && !(|(sweep_select & write_act_ok));
    end
  end

  always_ff @(posedge clk) begin
    mark_entry <= sweep_entry;
  end

  // Reduce the checks over groups of four entries
  always_comb begin
    active_padded = '0;
    act_padded = '0;
    pre_ok_padded = '0;
    act_ok_padded = '0;
    active_padded[BANKS-1:0] = command_select & entry_active;
    act_padded[BANKS-1:0] = command_select & entry_active & act_recent;
    pre_ok_padded[BANKS-1:0] = command_select & entry_active & pre_pending;
    act_ok_padded[BANKS-1:0] = command_select & act_pending;
  end

  // Register the partial checks and the record fields
  // The checks finish one cycle after the entry update, which keeps the compare and the wide reduction in
  // separate cycles. Only the record waits, so back-to-back commands still see each other.
  always_ff @(posedge clk) begin
    if (rst) begin
      check_valid <= 1'b0;
      check_is_act <= 1'b0;
      check_column <= 1'b0;
      check_pre <= 1'b0;
      check_ref <= 1'b0;
      check_sre <= 1'b0;
    end else begin
      check_valid <= command_valid;
      check_is_act <= command_act;
      check_column <= command_column;
      check_pre <= command_pre;
      check_ref <= command_ref;
      check_sre <= command_sre;
    end
  end

  always_ff @(posedge clk) begin
    for (int group = 0; group < GROUPS; group++) begin
      check_active[group] <= |active_padded[4*group +: 4];
      check_act[group] <= |act_padded[4*group +: 4];
      check_pre_ok[group] <= |pre_ok_padded[4*group +: 4];
      check_act_ok[group] <= |act_ok_padded[4*group +: 4];
    end
    check_row <= command_act ? command_row : entry_row[command_entry];
    check_code <= command_code;
    check_sample <= command_sample;
    check_bank <= command_bank;
    check_cs <= command_cs;
    check_arg <= command_arg;
    check_arg2 <= command_arg2;
    check_ts16 <= command_ts16;
    check_allbank <= command_allbank;
  end

  // Finish the checks
  always_comb begin
    any_active = |check_active;
    act_hit = |check_act;
    pre_hit = |check_pre_ok;
    act_ok_hit = |check_act_ok;
  end

  // Raise the flags
  always_comb begin
    flag_state = (check_is_act || check_ref || check_sre) && any_active || check_column && !any_active;
    flag_trp = (check_is_act || check_ref || check_sre) && !any_active && act_ok_hit;
    flag_trcd = check_column && act_hit;
    flag_tras = check_pre && act_hit;
    flag_trtp = check_pre && pre_hit;
  end

  // Register the command record
  always_ff @(posedge clk) begin
    if (rst) begin
      crec_valid <= 1'b0;
      crec_column <= 1'b0;
    end else begin
      crec_valid <= check_valid;
      crec_column <= check_column && any_active;
    end
  end

  always_ff @(posedge clk) begin
    crec_code <= check_code;
    crec_sample <= check_sample;
    crec_bank <= check_bank;
    crec_flags <= {check_cs, flag_trtp, flag_tras, flag_trcd, flag_trp, flag_state};
    crec_arg <= check_arg;
    crec_arg2 <= check_arg2;
    crec_ts16 <= check_ts16;
    crec_row <= check_row;
    crec_allbank <= check_allbank;
  end

endmodule
