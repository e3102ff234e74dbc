// Sienna-MCC top-level testbench
`timescale 1ns / 1ps

module sienna_tb;

  localparam int STIM_DEPTH = 32768;
  localparam int EXPECT_DEPTH = 32768;
  localparam int BURST_DEPTH = 8192;
  localparam int EVENT_DEPTH = 512;
  localparam int CYCLE_DEPTH = 65536;

  // Event and parameter codes of the case files
  localparam logic [7:0] EV_MRG_RST = 8'h01;
  localparam logic [7:0] EV_HOST_RST = 8'h02;
  localparam logic [7:0] EV_READY = 8'h03;
  localparam logic [7:0] EV_CFG = 8'h04;
  localparam logic [7:0] EV_END = 8'h05;
  localparam logic [7:0] EV_REJOIN = 8'h06;
  localparam logic [7:0] EV_PARAM = 8'hF0;
  localparam int P_CH_PERIOD = 0;
  localparam int P_CH_OFFSET = 4;
  localparam int P_MRG_PERIOD = 8;
  localparam int P_MRG_OFFSET = 9;
  localparam int P_HOST_PERIOD = 10;
  localparam int P_HOST_OFFSET = 11;
  localparam int P_MODE = 12;
  localparam int P_FIGURE_CYCLES = 13;
  localparam int P_LIMIT_NS = 14;
  localparam int P_CUTS = 15;
  localparam int P_HELD = 16;
  localparam int P_PROBE = 17;
  localparam int OP_DRIVE = 1;
  localparam int OP_STOP = 2;

  // Expected entry flags
  localparam int X_OPTIONAL = 0;
  localparam int X_FREE = 1;
  localparam int X_ROW = 2;
  localparam int X_FIGURE = 3;
  localparam int X_NO_TS = 4;
  localparam int X_DROPPABLE = 5;
  localparam int X_STARTUP = 6;
  localparam int X_PRESENT = 7;

  // Payload bits of a flush entry: drops wait behind the flush record for their loss record, and what they count may
  // also have gone in the flush
  localparam int L_DROPS_BEHIND = 0;
  localparam int L_DROPS_FLUSHED = 1;

  // Expected record groups
  localparam int G_CMD = 0;
  localparam int G_MISS = 1;
  localparam int G_DATA = 2;
  localparam int G_MISC = 3;

  // Capture time window around the edge that sampled the event, in mrg_clk cycles
  localparam int TS_EARLY = 12;
  localparam int TS_LATE = 2;

  // Stream times may fall this far below the highest one sent when a subchannel joins again
  localparam int JOIN_TOLERANCE = 16;

  // A word written after a leave can carry a stream time this far below the bench's count when the leave was noted:
  // three counts of timestamp synchronizer, two by which the count leads the timestamp counter, and one because a
  // clock stop is noted a cycle before it begins
  localparam int LEAVE_MARGIN = 6;

  // Power-up records arrive before this time, ahead of any traffic of the cases
  localparam realtime STARTUP_END = 200.0;

  // Case files
  logic [95:0]  stim [STIM_DEPTH];
  logic [127:0] expect_mem [EXPECT_DEPTH];
  logic [127:0] burst_mem [BURST_DEPTH];
  logic [127:0] events [EVENT_DEPTH];
  logic [31:0]  pool [256];
  longint       params [32];
  string        test_name;
  bit           loaded;
  bit           lossy;
  bit           figures;
  bit           trace;

  // Clocks, resets and ports
  logic         ch_clk [4];
  logic         mrg_clk;
  logic         mrg_rst_n;
  logic         host_clk;
  logic         host_rst_n;
  logic [511:0] rec_data;
  logic         rec_valid;
  logic         rec_ready;
  logic [63:0]  cfg_data;
  logic         cfg_valid;
  logic         cfg_ready;
  logic [19:0]  scan_out;
  longint       stop_ps [4];

  sienna_top dut (
    .ch_clk0      (ch_clk[0]),
    .ch_rst_n0    (g_phy[0].rst_n),
    .phy0_dq      (g_phy[0].dq),
    .phy0_dq_valid(g_phy[0].dq_valid),
    .phy0_ca      (g_phy[0].ca),
    .ch_clk1      (ch_clk[1]),
    .ch_rst_n1    (g_phy[1].rst_n),
    .phy1_dq      (g_phy[1].dq),
    .phy1_dq_valid(g_phy[1].dq_valid),
    .phy1_ca      (g_phy[1].ca),
    .ch_clk2      (ch_clk[2]),
    .ch_rst_n2    (g_phy[2].rst_n),
    .phy2_dq      (g_phy[2].dq),
    .phy2_dq_valid(g_phy[2].dq_valid),
    .phy2_ca      (g_phy[2].ca),
    .ch_clk3      (ch_clk[3]),
    .ch_rst_n3    (g_phy[3].rst_n),
    .phy3_dq      (g_phy[3].dq),
    .phy3_dq_valid(g_phy[3].dq_valid),
    .phy3_ca      (g_phy[3].ca),
    .mrg_clk      (mrg_clk),
    .mrg_rst_n    (mrg_rst_n),
    .host_clk     (host_clk),
    .host_rst_n   (host_rst_n),
    .rec_data     (rec_data),
    .rec_valid    (rec_valid),
    .rec_ready    (rec_ready),
    .cfg_data     (cfg_data),
    .cfg_valid    (cfg_valid),
    .cfg_ready    (cfg_ready),
    .scan_clk     (1'b0),
    .scan_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (20'd0),
    .scan_out     (scan_out)
  );

  // Failure and pass
  bit failed;
  bit finished;

  // Trace runs report every failure and go on
  bit keep_going;
  int misses;

  task automatic fail(input string why);
    if (keep_going) begin
      misses++;
      $display("%0t MISS %s", $time, why);
    end else if (!failed && !finished) begin
      failed = 1'b1;
      $display("BENCH FAIL %s", why);
      $finish;
    end
  endtask

  // Load the case
  int stim_first [4];
  int expect_first [4][4];
  int expect_end [4][4];

  initial begin
    string base;
    for (int i = 0; i < STIM_DEPTH; i++) stim[i] = '0;
    for (int i = 0; i < EXPECT_DEPTH; i++) expect_mem[i] = '0;
    for (int i = 0; i < EVENT_DEPTH; i++) events[i] = '0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    trace = $test$plusargs("trace");
    keep_going = trace;
    base = {"tests/cases/", test_name};
    $readmemh("tests/cases/pool.hex", pool);
    $readmemh({base, ".stim.hex"}, stim);
    $readmemh({base, ".exp.hex"}, expect_mem);
    $readmemh({base, ".burst.hex"}, burst_mem);
    $readmemh({base, ".evt.hex"}, events);
    for (int i = 0; i < 32; i++) params[i] = 0;
    for (int i = 0; i < EVENT_DEPTH; i++) begin
      if (events[i][127:120] == EV_PARAM) params[events[i][116:112]] = longint'(events[i][63:0]);
    end
    if (params[P_MRG_PERIOD] == 0 || params[P_LIMIT_NS] == 0) fail({"no case files for ", test_name});
    lossy = params[P_MODE][0];
    figures = params[P_MODE][1];
    for (int s = 0; s < 4; s++) stim_first[s] = -1;
    for (int i = STIM_DEPTH - 1; i >= 0; i--) begin
      if (stim[i][91:88] != 0) stim_first[stim[i][93:92]] = i;
    end
    for (int s = 0; s < 4; s++) begin
      if (stim_first[s] < 0) fail($sformatf("no stimulus for subchannel %0d", s));
      for (int g = 0; g < 4; g++) begin
        expect_first[s][g] = 0;
        expect_end[s][g] = 0;
      end
    end
    for (int i = EXPECT_DEPTH - 1; i >= 0; i--) begin
      if (expect_mem[i][112 + X_PRESENT]) begin
        if (expect_end[expect_mem[i][125:124]][expect_mem[i][121:120]] == 0)
          expect_end[expect_mem[i][125:124]][expect_mem[i][121:120]] = i + 1;
        expect_first[expect_mem[i][125:124]][expect_mem[i][121:120]] = i;
      end
    end
    $display("case %s: limit %0d ns, mode %0d", test_name, params[P_LIMIT_NS], params[P_MODE]);
    loaded = 1'b1;
  end

  // Clocks
  for (genvar s = 0; s < 4; s++) begin : g_ch_clock
    initial begin
      ch_clk[s] = 1'b0;
      stop_ps[s] = 0;
      wait (loaded);
      #(real'(params[P_CH_OFFSET + s]) / 1000.0);
      forever begin
        ch_clk[s] = 1'b1;
        #(real'(params[P_CH_PERIOD + s]) / 2000.0);
        ch_clk[s] = 1'b0;
        #(real'(params[P_CH_PERIOD + s]) / 2000.0);
        if (stop_ps[s] != 0) begin
          #(real'(stop_ps[s]) / 1000.0);
          stop_ps[s] = 0;
        end
      end
    end
  end

  initial begin
    mrg_clk = 1'b0;
    wait (loaded);
    #(real'(params[P_MRG_OFFSET]) / 1000.0);
    forever begin
      mrg_clk = 1'b1;
      #(real'(params[P_MRG_PERIOD]) / 2000.0);
      mrg_clk = 1'b0;
      #(real'(params[P_MRG_PERIOD]) / 2000.0);
    end
  end

  initial begin
    host_clk = 1'b0;
    wait (loaded);
    #(real'(params[P_HOST_OFFSET]) / 1000.0);
    forever begin
      host_clk = 1'b1;
      #(real'(params[P_HOST_PERIOD]) / 2000.0);
      host_clk = 1'b0;
      #(real'(params[P_HOST_PERIOD]) / 2000.0);
    end
  end

  // Merge-clock count since the merge reset, the bench's own time base for capture times
  int unsigned mrg_count;
  bit          parsing_carried;

  // Idle limit of the assembler, and the lower of the old and new limits while a change crosses
  localparam int IDLE_DEFAULT = 8;
  localparam realtime LIMIT_SETTLE = 100.0;
  int          idle_limit;
  int          idle_limit_before;
  realtime     idle_limit_since;
  realtime     mrg_release_time;
  longint      partial_words;
  int          least_margin;

  always @(posedge mrg_clk) begin
    if (!mrg_rst_n) mrg_count <= 0;
    else mrg_count <= mrg_count + 1;
  end

  // Words written before a subchannel leaves the merge by ch_rst_n or a clock stop carry stream times below its leave
  // time. Only the words that it writes after it joins again may fall behind the highest time sent.
  logic [23:0] leave_time [4];
  bit [3:0]    left;
  bit [3:0]    stopping;

  initial begin
    left = 4'h0;
    stopping = 4'h0;
  end

  task automatic note_leave(input int s);
    leave_time[s] = 24'(mrg_count - LEAVE_MARGIN);
    left[s] = 1'b1;
  endtask

  // Drive each subchannel from its stimulus
  int      stim_ptr [4];
  int      stim_left [4];
  int      cycle_count [4];
  longint  sample_mrg [4][CYCLE_DEPTH];

  for (genvar s = 0; s < 4; s++) begin : g_phy
    logic         rst_n;
    logic [127:0] dq;
    logic         dq_valid;
    logic [31:0]  ca;

    initial begin
      rst_n = 1'b0;
      dq_valid = 1'b0;
      ca = 32'hC000C000;
      dq = '0;
      cycle_count[s] = 0;
      for (int c = 0; c < CYCLE_DEPTH; c++) sample_mrg[s][c] = -1;
      wait (loaded);
      stim_ptr[s] = stim_first[s];
      stim_left[s] = int'(stim[stim_first[s]][87:72]);
    end

    always @(posedge ch_clk[s]) begin
      logic [95:0] line;
      if (cycle_count[s] > 0 && cycle_count[s] <= CYCLE_DEPTH) sample_mrg[s][cycle_count[s] - 1] = longint'(mrg_count);
      line = stim[stim_ptr[s]];
      if (int'(line[91:88]) != OP_DRIVE || int'(line[95:92]) != s) begin
        dq_valid <= 1'b0;
        ca <= 32'hC000C000;
      end else begin
        rst_n <= ~line[65];
        dq_valid <= line[64];
        ca <= line[63:32];
        dq <= {pool[line[31:24]], pool[line[23:16]], pool[line[15:8]], pool[line[7:0]]};
        stim_left[s] = stim_left[s] - 1;
        if (stim_left[s] == 0) begin
          stim_ptr[s] = stim_ptr[s] + 1;
          while (int'(stim[stim_ptr[s]][91:88]) == OP_STOP && int'(stim[stim_ptr[s]][95:92]) == s) begin
            stop_ps[s] = stop_ps[s] + longint'(stim[stim_ptr[s]][87:72]) * 1000;
            stim_ptr[s] = stim_ptr[s] + 1;
          end
          stim_left[s] = int'(stim[stim_ptr[s]][87:72]);
        end
        cycle_count[s] = cycle_count[s] + 1;
      end
    end

    // Note each leave as it begins
    always @(negedge rst_n) begin
      if (loaded && $realtime > 0) note_leave(s);
    end

    always @(posedge mrg_clk) begin
      if (stop_ps[s] != 0 && !stopping[s]) note_leave(s);
      stopping[s] = stop_ps[s] != 0;
    end
  end

  // Events in time order
  int         ready_mode;
  bit         end_seen;
  bit [3:0]   rejoin;
  logic [63:0] cfg_queue [$];
  int         mrg_resets;

  initial begin
    mrg_rst_n = 1'b0;
    host_rst_n = 1'b0;
    ready_mode = 0;
    end_seen = 1'b0;
    rejoin = 4'hF;
    mrg_resets = 0;
    wait (loaded);
    for (int i = 0; i < EVENT_DEPTH; i++) begin
      logic [127:0] ev;
      realtime at;
      ev = events[i];
      if (ev[127:120] == 8'h00) break;
      if (ev[127:120] == EV_PARAM) continue;
      at = real'(ev[111:64]) / 1000.0;
      if (at > $realtime) #(at - $realtime);
      case (ev[127:120])
        EV_MRG_RST: begin
          mrg_rst_n = ev[112];
          if (!ev[112]) mrg_resets++;
        end
        EV_HOST_RST: host_rst_n = ev[112];
        EV_READY: ready_mode = int'(ev[119:112]);
        EV_CFG: cfg_queue.push_back(ev[63:0]);
        EV_REJOIN: rejoin = rejoin | ev[115:112];
        EV_END: end_seen = 1'b1;
        default: fail($sformatf("unknown event code %h", ev[127:120]));
      endcase
    end
  end

  // Watchdog
  initial begin
    wait (loaded);
    #(real'(params[P_LIMIT_NS]));
    fail($sformatf("watchdog at %0t: the run did not finish", $time));
  end

  // Host state per subchannel
  logic [31:0] pending [4][20];
  int          pending_count [4];
  logic [23:0] pending_time [4];
  bit          expect_flush [4];
  logic [31:0] host_last [4][64][16];
  bit          host_valid [4][64];
  logic [17:0] host_row [4][64];
  bit          host_row_known [4][64];
  bit          row_cleared [4][64];
  logic [23:0] sub_last_time [4];
  bit          sub_has_time [4];

  // Checking state per subchannel and group
  int          expect_ptr [4][4];
  longint      last_ident [4][4];
  int          segment [4];
  bit          startup [4];
  int          startup_generation [4];
  longint      lost [4];
  longint      loss_counted [4];
  longint      free_counted [4];
  longint      lost_config [4];
  longint      maybe_lost [4];
  int          loss_due [4];
  bit          loss_reported [4];
  int          cuts;
  longint      records_seen;
  longint      figure_commands;
  longint      figure_bursts;
  longint      loss_total;
  logic [31:0] record [20];
  int          record_length;
  logic [23:0] record_time;
  int          record_sub;

  // Merge order
  logic [23:0] highest_time;
  bit          have_highest;
  bit          expect_epoch;

  initial begin
    cuts = 0;
    records_seen = 0;
    figure_commands = 0;
    figure_bursts = 0;
    loss_total = 0;
    have_highest = 1'b0;
    expect_epoch = 1'b1;
    for (int s = 0; s < 4; s++) begin
      pending_count[s] = 0;
      expect_flush[s] = 1'b0;
      segment[s] = 0;
      startup[s] = 1'b1;
      lost[s] = 0;
      loss_counted[s] = 0;
      free_counted[s] = 0;
      lost_config[s] = 0;
      maybe_lost[s] = 0;
      loss_due[s] = 0;
      loss_reported[s] = 1'b0;
      sub_has_time[s] = 1'b0;
      for (int b = 0; b < 64; b++) begin
        host_valid[s][b] = 1'b0;
        host_row_known[s][b] = 1'b0;
        row_cleared[s][b] = 1'b0;
      end
    end
    wait (loaded);
    for (int s = 0; s < 4; s++) begin
      for (int g = 0; g < 4; g++) begin
        expect_ptr[s][g] = expect_first[s][g];
        last_ident[s][g] = -1;
      end
      startup_generation[s] = 0;
      for (int p = expect_first[s][G_MISC]; p < expect_end[s][G_MISC]; p++) begin
        if (expect_mem[p][112 + X_STARTUP] && expect_mem[p][71:68] == 4'd6
            && int'(expect_mem[p][43:40]) > startup_generation[s])
          startup_generation[s] = int'(expect_mem[p][43:40]);
      end
    end
  end

  // Expected entry fields
  function automatic int entry_segment(input logic [127:0] e);
    return int'(e[111:104]);
  endfunction

  function automatic longint entry_ident(input logic [127:0] e);
    return longint'(e[103:88]);
  endfunction

  function automatic longint entry_cycle(input logic [127:0] e);
    return longint'(e[87:72]);
  endfunction

  function automatic logic [31:0] entry_slot0(input logic [127:0] e);
    return e[71:40];
  endfunction

  function automatic logic [15:0] entry_slot1(input logic [127:0] e);
    return e[39:24];
  endfunction

  function automatic logic [23:0] entry_payload(input logic [127:0] e);
    return e[23:0];
  endfunction

  function automatic bit entry_flag(input logic [127:0] e, input int flag);
    return e[112 + flag];
  endfunction

  function automatic string entry_text(input logic [127:0] e);
    return $sformatf("%08h %04h (cycle %0d, segment %0d, id %0d)", entry_slot0(e), entry_slot1(e), entry_cycle(e),
                     entry_segment(e), entry_ident(e));
  endfunction

  function automatic string record_text();
    string text;
    text = "";
    for (int i = 0; i < record_length && i < 4; i++) text = {text, $sformatf("%08h ", record[i])};
    return text;
  endfunction

  function automatic logic [31:0] entry_word(input logic [127:0] e, input int beat);
    logic [127:0] beats;
    beats = burst_mem[entry_payload(e)[12:0]];
    return pool[beats[8 * beat +: 8]];
  endfunction

  // Clear what the host knows of a subchannel
  task automatic host_clear(input int s);
    for (int b = 0; b < 64; b++) begin
      host_valid[s][b] = 1'b0;
      host_row_known[s][b] = 1'b0;
      row_cleared[s][b] = 1'b0;
    end
  endtask

  // A lost command record clears the row-reported bits of the banks it names
  task automatic clear_rows(input int s, input logic [127:0] e);
    logic [31:0] slot0;
    logic [5:0]  bank;
    slot0 = entry_slot0(e);
    bank = slot0[22:17];
    case (slot0[27:24])
      4'd0, 4'd1, 4'd2, 4'd5: row_cleared[s][bank] = 1'b1;
      4'd6, 4'd8: begin
        for (int b = 0; b < 32; b++) begin
          if (slot0[1:0] == 2'd2 || (slot0[1:0] == 2'd1 && b[1:0] == bank[1:0]) || (slot0[1:0] == 2'd0 && b[4:0] == bank[4:0]))
            row_cleared[s][{bank[5], b[4:0]}] = 1'b1;
        end
      end
      default: ;
    endcase
  endtask

  // Capture time against the edge that sampled the event
  function automatic int time_offset(input int s, input logic [127:0] e);
    logic [23:0] capture;
    longint      expected;
    longint      cycle;
    if (entry_flag(e, X_NO_TS)) return 0;
    cycle = entry_cycle(e);
    expected = sample_mrg[s][cycle[15:0]];
    if (expected < 0) return 1 << 20;
    capture = record_time - 24'((record_time - 24'(record[1][31:16])) & 24'hFFFF);
    return int'($signed(capture - 24'(expected)));
  endfunction

  function automatic bit time_ok(input int s, input logic [127:0] e);
    int offset;
    offset = time_offset(s, e);
    return offset >= -TS_EARLY && offset <= TS_LATE;
  endfunction

  task automatic check_time(input int s, input logic [127:0] e);
    if (!time_ok(s, e)) begin
      fail($sformatf("subchannel %0d: capture time of %s is %0d cycles from the sampling edge at %0d", s,
                     entry_text(e), time_offset(s, e), sample_mrg[s][entry_cycle(e)]));
    end
  endtask

  // Compare the record with one expected entry
  function automatic bit command_matches(input int s, input logic [127:0] e);
    logic [31:0] want;
    logic [31:0] got;
    want = entry_slot0(e);
    got = record[0];
    // A free loss entry takes any count
    if (entry_flag(e, X_FREE) && want[31:28] == 4'd5 && got[31:28] == 4'd5) want[15:0] = got[15:0];
    // Under loss a column record to an active bank carries its row exactly when a lost record cleared the bank's
    // bit since it was set
    if (lossy && want[27:24] inside {4'd1, 4'd2, 4'd5} && !want[11] && row_cleared[s][got[22:17]]) want[31:28] = 4'd2;
    if (got != want) return 1'b0;
    if (record[1][15:0] != entry_slot1(e)) return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit data_matches(input int s, input logic [127:0] e, input logic [31:0] words [16],
                                      input bit decodable);
    logic [31:0] want;
    logic [31:0] got;
    want = entry_slot0(e);
    got = record[0];
    // A free record may be whole or not, and under loss any record may be
    if (lossy || entry_flag(e, X_FREE)) begin
      want[25] = 1'b0;
      got[25] = 1'b0;
    end
    if (got != want) return 1'b0;
    if (!decodable) return 1'b0;
    for (int beat = 0; beat < 16; beat++) begin
      if (words[beat] != entry_word(e, beat)) return 1'b0;
    end
    if (!(lossy || entry_flag(e, X_FREE)) && record[1][15:0] != entry_slot1(e)) return 1'b0;
    return 1'b1;
  endfunction

  // A droppable record that did not arrive must be counted in a loss record
  task automatic count_dropped(input int s, input int g, input logic [127:0] e);
    lost[s]++;
    if (g == G_MISC) lost_config[s]++;
    if (g == G_CMD) clear_rows(s, e);
  endtask

  // Find the record among the expected entries of its group
  task automatic match(input int s, input int g, input logic [31:0] words [16], input bit decodable,
                       output logic [127:0] found);
    int          p;
    logic [127:0] e;
    bit          hit;
    p = expect_ptr[s][g];
    found = '0;
    forever begin
      if (p >= expect_end[s][g]) begin
        fail($sformatf("subchannel %0d: unexpected record %s(group %0d, segment %0d)", s, record_text(), g,
                       segment[s]));
        return;
      end
      e = expect_mem[p];
      if (entry_segment(e) < segment[s]) begin
        p++;
        continue;
      end
      if (entry_segment(e) > segment[s]) begin
        fail($sformatf("subchannel %0d: record %sarrived where segment %0d has no more (next %s)", s,
                       record_text(), segment[s], entry_text(e)));
        return;
      end
      if (entry_ident(e) <= last_ident[s][g]) begin
        p++;
        continue;
      end
      case (g)
        G_CMD, G_MISS, G_MISC: hit = command_matches(s, e);
        default: hit = data_matches(s, e, words, decodable);
      endcase
      // Under loss two records can share their fields, so the capture time is part of their identity
      if (hit && lossy && g != G_MISC) hit = time_ok(s, e);
      if (hit) break;
      if (entry_flag(e, X_OPTIONAL)) begin
        if (entry_flag(e, X_DROPPABLE)) maybe_lost[s]++;
        p++;
        continue;
      end
      if (entry_flag(e, X_DROPPABLE)) begin
        count_dropped(s, g, e);
        p++;
        continue;
      end
      if (lossy && g != G_MISC) begin
        lost[s]++;
        if (g == G_CMD) clear_rows(s, e);
        p++;
        continue;
      end
      fail($sformatf("subchannel %0d: expected %s, got %s", s, entry_text(e), record_text()));
      return;
    end
    expect_ptr[s][g] = p + 1;
    last_ident[s][g] = entry_ident(e);
    found = e;
  endtask

  // Commands and missing data share one order: a missing record follows its command
  task automatic check_cross_order(input int s, input int g, input logic [127:0] e);
    int          p;
    logic [127:0] other;
    if (lossy) return;
    if (g == G_MISS) begin
      if (last_ident[s][G_CMD] < longint'(entry_payload(e))) begin
        p = expect_ptr[s][G_CMD];
        other = expect_mem[p];
        if (p < expect_end[s][G_CMD] && entry_segment(other) == segment[s] && entry_ident(other) <= longint'(entry_payload(e))
            && !entry_flag(other, X_OPTIONAL)) begin
          fail($sformatf("subchannel %0d: missing record %s before its command", s, entry_text(e)));
        end
      end
    end else begin
      p = expect_ptr[s][G_MISS];
      if (p < expect_end[s][G_MISS]) begin
        other = expect_mem[p];
        if (entry_segment(other) == segment[s] && !entry_flag(other, X_OPTIONAL)
            && entry_cycle(other) + 8 <= entry_cycle(e)) begin
          fail($sformatf("subchannel %0d: command %s overtook missing record %s", s, entry_text(e),
                         entry_text(other)));
        end
      end
    end
  endtask

  // A flush record opens the next segment
  task automatic start_segment(input int s);
    segment[s]++;
    for (int g = 0; g < 4; g++) begin
      while (expect_ptr[s][g] < expect_end[s][g] && entry_segment(expect_mem[expect_ptr[s][g]]) < segment[s]) begin
        logic [127:0] e;
        e = expect_mem[expect_ptr[s][g]];
        if (entry_flag(e, X_DROPPABLE) && entry_ident(e) > last_ident[s][g]) begin
          if (entry_flag(e, X_OPTIONAL)) maybe_lost[s]++;
          else count_dropped(s, g, e);
        end
        expect_ptr[s][g]++;
      end
    end
    host_clear(s);
  endtask

  // Check one whole record
  task automatic check_record(input int s);
    logic [3:0]  kind;
    logic [127:0] e;
    logic [31:0] words [16];
    bit          decodable;
    int          bank;
    int          next;
    bit          flushed_drops;
    kind = record[0][31:28];
    records_seen++;
    if (trace) $display("%0t sub %0d lane time %0d: %s", $time, s, record_time, record_text());
    for (int beat = 0; beat < 16; beat++) words[beat] = '0;
    if (expect_flush[s] && kind != 4'd7) begin
      fail($sformatf("subchannel %0d: a cut record is followed by %s, not by a flush record", s, record_text()));
      return;
    end
    expect_flush[s] = 1'b0;
    if ($realtime > STARTUP_END) startup[s] = 1'b0;
    if (kind == 4'd7) begin
      if (startup[s]) begin
        if (segment[s] == 0) start_segment(s);
        host_clear(s);
        return;
      end
      start_segment(s);

      // Of flushes that meet, only the last one writes its flush record
      if (expect_ptr[s][G_MISC] < expect_end[s][G_MISC]) begin
        e = expect_mem[expect_ptr[s][G_MISC]];
        if (entry_segment(e) == segment[s] && entry_slot0(e)[31:28] == 4'd7
            && entry_slot0(e)[1:0] != record[0][1:0]) begin
          fail($sformatf("subchannel %0d: flush record %sof cause %0d, but the last flush has cause %0d", s,
                         record_text(), record[0][1:0], entry_slot0(e)[1:0]));
          return;
        end
      end
      match(s, G_MISC, words, 1'b1, e);
      if (!failed && entry_payload(e)[L_DROPS_BEHIND] && !loss_reported[s]) begin
        loss_due[s] = entry_payload(e)[L_DROPS_FLUSHED] ? 2 : 1;
      end
      return;
    end
    flushed_drops = 1'b0;
    if (kind == 4'd5) begin
      loss_total += longint'(record[0][15:0]);
      loss_counted[s] += longint'(record[0][15:0]);
      loss_reported[s] = 1'b1;

      // Take the loss record that a flush record announced
      if (loss_due[s] != 0) begin
        if (record[0][15:0] == 0) fail($sformatf("subchannel %0d: the loss record %safter the flush counts nothing", s,
                                                 record_text()));
        flushed_drops = loss_due[s] == 2;
        if (flushed_drops) loss_counted[s] -= longint'(record[0][15:0]);
        loss_due[s] = 0;
      end
      if (lossy) return;
    end
    // The three resets at power-up meet in any order, each with its flush and config records
    if (kind == 4'd6 && startup[s] && record[0][4]) begin
      if (record[0][27:5] != 0 || int'(record[0][3:0]) > startup_generation[s] || record[1][15:0] != 0) begin
        fail($sformatf("subchannel %0d: config record %sat power-up, generation at most %0d", s, record_text(),
                       startup_generation[s]));
      end
      return;
    end
    if (kind != 4'd5) startup[s] = 1'b0;

    // Drops before a flush record are reported ahead of every other new record
    if (kind inside {4'd1, 4'd2, 4'd3, 4'd4}) loss_reported[s] = 1'b0;
    if (loss_due[s] != 0 && kind inside {4'd1, 4'd2, 4'd3, 4'd4}) begin
      if (loss_due[s] == 1) begin
        fail($sformatf("subchannel %0d: %sarrives between a flush record and the loss record of the drops before it",
                       s, record_text()));
      end else begin
        fail({$sformatf("subchannel %0d: %sarrives after a flush record, ", s, record_text()),
              "but no loss record reports the drops before the flush"});
      end
      loss_due[s] = 0;
      if (failed) return;
    end
    case (kind)
      4'd1, 4'd2: begin
        match(s, G_CMD, words, 1'b1, e);
        if (failed) return;
        check_cross_order(s, G_CMD, e);
        check_time(s, e);
        if (entry_flag(e, X_FIGURE)) figure_commands++;
        bank = int'(record[0][22:17]);
        if (kind == 4'd2 && record[2][17:0] != entry_payload(e)[17:0]) begin
          fail($sformatf("subchannel %0d: row %h in %s, expected %h", s, record[2][17:0], record_text(), entry_payload(e)[17:0]));
        end
        if (kind == 4'd1 && entry_flag(e, X_ROW) && !(host_row_known[s][bank] && host_row[s][bank] == entry_payload(e)[17:0])) begin
          fail($sformatf("subchannel %0d: %s leaves the host without row %h of bank %0d", s, record_text(),
                         entry_payload(e)[17:0], bank));
        end
        if (record[0][27:24] == 4'd0) begin
          host_row[s][bank] = {record[0][1:0], record[1][15:0]};
          host_row_known[s][bank] = 1'b1;
          row_cleared[s][bank] = 1'b0;
        end
        if (kind == 4'd2) begin
          host_row[s][bank] = record[2][17:0];
          host_row_known[s][bank] = 1'b1;
          row_cleared[s][bank] = 1'b0;
        end
      end
      4'd3: begin
        int          data_kind;
        int          slot;
        logic [15:0] mask;
        bank = int'(record[0][24:19]);
        data_kind = int'(record[0][27:26]);
        mask = record[1][15:0];
        decodable = 1'b1;
        slot = 2;
        if (data_kind >= 2 || record[0][25]) begin
          if (mask != 16'hFFFF) begin
            fail($sformatf("subchannel %0d: raw or whole record %swith mask %h", s, record_text(), mask));
            return;
          end
        end else if (!host_valid[s][bank]) begin
          fail($sformatf("subchannel %0d: delta record %sfor bank %0d, whose last burst the host does not hold",
                         s, record_text(), bank));
          return;
        end
        for (int beat = 0; beat < 16; beat++) begin
          if (mask[beat]) begin
            words[beat] = record[slot];
            slot++;
          end else begin
            words[beat] = host_last[s][bank][beat];
          end
        end
        match(s, G_DATA, words, decodable, e);
        if (failed) return;
        check_time(s, e);
        if (entry_flag(e, X_FIGURE)) figure_bursts++;
        if (data_kind < 2 && !record[0][25]) begin
          for (int beat = 0; beat < 16; beat++) begin
            if (mask[beat] == (words[beat] == host_last[s][bank][beat] && host_valid[s][bank])) begin
              fail($sformatf("subchannel %0d: mask %h of %sdoes not follow the changed words", s, mask,
                             record_text()));
              return;
            end
          end
        end
        if (data_kind < 2) begin
          for (int beat = 0; beat < 16; beat++) host_last[s][bank][beat] = words[beat];
          host_valid[s][bank] = 1'b1;
        end
      end
      4'd4: begin
        match(s, G_MISS, words, 1'b1, e);
        if (failed) return;
        check_cross_order(s, G_MISS, e);
        check_time(s, e);
      end
      4'd5, 4'd6: begin
        match(s, G_MISC, words, 1'b1, e);
        if (kind == 4'd5 && entry_flag(e, X_FREE) && !flushed_drops) free_counted[s] += longint'(record[0][15:0]);
      end
      default: fail($sformatf("subchannel %0d: record type %0d", s, kind));
    endcase
  endtask

  function automatic int length_of(input int s);
    logic [3:0] kind;
    kind = pending[s][0][31:28];
    case (kind)
      4'd2: return 3;
      4'd3: return (pending_count[s] < 2) ? 0 : 2 + $countones(pending[s][1][15:0]);
      4'd1, 4'd4, 4'd5, 4'd6, 4'd7: return 2;
      default: return -1;
    endcase
  endfunction

  // Add one slot to the subchannel's record in progress
  task automatic take_slot(input int s, input logic [31:0] slot);
    int length;
    pending[s][pending_count[s]] = slot;
    pending_count[s]++;
    length = length_of(s);
    if (length < 0) begin
      fail($sformatf("subchannel %0d: slot %08h starts no record", s, pending[s][0]));
      return;
    end
    if (length != 0 && pending_count[s] == length) begin
      for (int i = 0; i < length; i++) record[i] = pending[s][i];
      record_length = length;
      record_time = pending_time[s];
      pending_count[s] = 0;
      check_record(s);
    end
  endtask

  // Parse one lane as a host does
  task automatic parse_lane(input logic [127:0] lane);
    logic [31:0] header;
    logic [31:0] slot [3];
    int          s;
    int          first;
    int          kind;
    int          position;
    int          continuation;
    int          diff;
    header = lane[31:0];
    for (int k = 0; k < 3; k++) slot[k] = lane[32 * k + 32 +: 32];
    kind = int'(header[27:26]);
    if (kind == 3) begin
      if ((lane & ~(128'd3 << 26)) != 0) fail($sformatf("empty lane %h has other bits set", lane));
      return;
    end
    if (header[25:24] != 0) fail($sformatf("lane header %08h has bits 25:24 set", header));
    if (kind == 1) begin
      fail($sformatf("time mark %h on the fabric port", lane));
      return;
    end
    if (kind == 2) begin
      if (!expect_epoch) fail($sformatf("epoch lane %h without a merge or host reset", lane));
      if (header != 32'h3800_0000 || slot[0] != 0 || slot[1] > mrg_count) fail($sformatf("epoch lane %h", lane));
      expect_epoch = 1'b0;
      have_highest = 1'b0;
      rejoin = 4'hF;
      left = 4'h0;
      for (int x = 0; x < 4; x++) sub_has_time[x] = 1'b0;
      return;
    end
    if (expect_epoch) begin
      fail($sformatf("lane %h before the epoch lane of the merge reset", lane));
      return;
    end
    s = int'(header[31:30]);
    first = int'(header[29:28]);

    // Every word after the epoch lane was written after the merge reset, so its stream time is behind the merge clock
    if (!expect_epoch && !parsing_carried && $signed(header[23:0] - 24'(mrg_count)) > 0) begin
      fail($sformatf("subchannel %0d: stream time %0d, %0d cycles after the merge reset: a word from before the reset",
                     s, header[23:0], mrg_count));
      return;
    end

    // Stream time order, across subchannels and within one
    if (sub_has_time[s] && $signed(header[23:0] - sub_last_time[s]) < 0) begin
      fail($sformatf("subchannel %0d: stream time %0d after %0d", s, header[23:0], sub_last_time[s]));
    end
    sub_last_time[s] = header[23:0];
    sub_has_time[s] = 1'b1;
    if (have_highest) begin
      diff = int'($signed(header[23:0] - highest_time));
      if (diff < 0 && left[s] && $signed(header[23:0] - leave_time[s]) < 0) begin
        fail($sformatf("subchannel %0d: stream time %0d, written before the subchannel left the merge, sent after %0d",
                       s, header[23:0], highest_time));
      end else if (diff < 0 && !(rejoin[s] && diff >= -JOIN_TOLERANCE)) begin
        fail($sformatf("subchannel %0d: stream time %0d sent after %0d", s, header[23:0], highest_time));
      end
      if (diff >= 0) begin
        highest_time = header[23:0];
        rejoin[s] = 1'b0;
      end
    end else begin
      highest_time = header[23:0];
      have_highest = 1'b1;
      rejoin[s] = 1'b0;
    end
    if (left[s] && $signed(header[23:0] - leave_time[s]) >= 0) left[s] = 1'b0;

    // Continue the record in progress, or find that a reset cut it
    continuation = (first == 3) ? 3 : first;
    position = 0;
    while (position < continuation && pending_count[s] > 0 && !failed) begin
      take_slot(s, slot[position]);
      position++;
    end
    if (pending_count[s] > 0 && first < 3) begin
      cuts++;
      $display("subchannel %0d: record %08h cut at %0t, parsing on from slot %0d", s, pending[s][0], $time, first);
      pending_count[s] = 0;
      expect_flush[s] = 1'b1;
    end
    for (; position < continuation; position++) begin
      if (slot[position] != 0) fail($sformatf("subchannel %0d: slot %08h continues no record", s, slot[position]));
    end
    for (; position < 3 && !failed; position++) begin
      if (pending_count[s] == 0) begin
        if (slot[position] == 0) continue;
        pending_time[s] = header[23:0];
      end
      take_slot(s, slot[position]);
    end
  endtask

  // Change the idle limit that partial words are checked against
  task automatic set_idle_limit(input int limit);
    idle_limit_before = (idle_limit < idle_limit_before || $realtime - idle_limit_since >= LIMIT_SETTLE)
                        ? idle_limit : idle_limit_before;
    idle_limit = limit;
    idle_limit_since = $realtime;
  endtask

  function automatic int checked_idle_limit();
    if ($realtime - idle_limit_since < LIMIT_SETTLE && idle_limit_before < idle_limit) return idle_limit_before;
    return idle_limit;
  endfunction

  // A word with an empty lane leaves only after the idle limit has passed behind its last lane
  task automatic check_partial_word(input logic [511:0] word);
    logic [23:0] latest;
    bit          partial;
    bit          any_records;
    int          waited;
    partial = 1'b0;
    any_records = 1'b0;
    latest = '0;
    for (int j = 0; j < 4; j++) begin
      logic [31:0] header;
      header = word[128 * j +: 32];
      if (header[27:26] == 2'd3) partial = 1'b1;
      if (header[27:26] == 2'd0) begin
        if (!any_records || $signed(header[23:0] - latest) > 0) latest = header[23:0];
        any_records = 1'b1;
      end
    end
    if (!partial || !any_records) return;
    waited = int'($signed(24'(mrg_count) - latest));
    if (trace) $display("%0t partial word, last lane time %0d, waited %0d cycles", $time, latest, waited);
    partial_words++;
    if (partial_words == 1 || waited - checked_idle_limit() < least_margin) least_margin = waited - checked_idle_limit();
    if (waited < checked_idle_limit()) begin
      fail($sformatf("a partial word with stream time %0d leaves %0d cycles later, inside the idle limit %0d", latest,
                     waited, checked_idle_limit()));
    end
  endtask

  // Fabric port: ready pattern, word collection, configuration packets, reset rules
  int          host_hold;
  int          mrg_low;
  int          cfg_quiet;
  bit          last_valid;
  bit          last_ready;
  logic [511:0] last_data;
  longint      words_taken;
  longint      packets_taken;
  bit          draining;
  longint      drain_cycles;
  longint      drain_words;
  int          drain_idle;
  longint      drain_figure;
  longint      last_word_time;

  // Word offered as a merge reset begins: it stays until taken and leaves ahead of the reset's epoch lane
  bit          carrying;
  bit          epoch_before_reset;
  int          held_resets;

  initial begin
    rec_ready = 1'b0;
    cfg_valid = 1'b0;
    cfg_data = '0;
    host_hold = 0;
    mrg_low = 0;
    cfg_quiet = 0;
    last_valid = 1'b0;
    last_ready = 1'b0;
    words_taken = 0;
    packets_taken = 0;
    draining = 1'b0;
    drain_cycles = 0;
    drain_words = 0;
    drain_idle = 0;
    drain_figure = -1;
    last_word_time = 0;
    carrying = 1'b0;
    epoch_before_reset = 1'b0;
    held_resets = 0;
    idle_limit = IDLE_DEFAULT;
    idle_limit_before = IDLE_DEFAULT;
    idle_limit_since = 0.0;
  end

  always @(posedge host_clk) begin
    bit in_reset;
    if (!failed && !finished) begin

      // Nothing crosses the port while the host side is in reset
      if (!host_rst_n) host_hold = 2;
      in_reset = !host_rst_n || host_hold > 0;
      if (host_rst_n && host_hold > 0) host_hold--;
      if (in_reset && (rec_valid || cfg_ready)) begin
        fail($sformatf("rec_valid %b, cfg_ready %b during the host reset", rec_valid, cfg_ready));
      end
      mrg_low = mrg_rst_n ? 0 : mrg_low + 1;

      // Keep the word offered at the first edge of a merge reset; only the host reset withdraws it
      if (in_reset) carrying = 1'b0;
      if (mrg_low == 1 && rec_valid && !in_reset && !carrying) begin
        carrying = 1'b1;
        held_resets++;
      end
      if (mrg_low > 8 && rec_valid && rec_ready && !carrying) fail("a word leaves during the merge reset");

      // Held words stay until taken
      if (last_valid && !last_ready && !in_reset && (!rec_valid || rec_data != last_data)) begin
        if (mrg_low != 0 || carrying) begin
          fail("rec_valid fell or rec_data changed in a merge reset, before the transfer");
        end else begin
          fail("rec_data changed or rec_valid fell before the transfer");
        end
      end
      last_valid = rec_valid && !in_reset;
      last_ready = rec_ready;
      last_data = rec_data;

      // Take a word; the carried word belongs to the stream before the merge reset
      if (rec_valid && rec_ready && !in_reset) begin
        bit carried;
        carried = carrying;
        words_taken++;
        last_word_time = longint'($time);
        if (carried) expect_epoch = epoch_before_reset;
        if (!carried && mrg_low == 0 && $realtime - mrg_release_time >= LIMIT_SETTLE) check_partial_word(rec_data);
        parsing_carried = carried;
        for (int j = 0; j < 4; j++) begin
          parse_lane(rec_data[128 * j +: 128]);
          if (failed) break;
        end
        parsing_carried = 1'b0;
        if (carried) begin
          carrying = 1'b0;
          expect_epoch = 1'b1;
        end
        for (int j = 1; j < 4; j++) begin
          if (rec_data[128 * j + 27 -: 2] != 2'd3 && rec_data[128 * (j - 1) + 27 -: 2] == 2'd3) begin
            fail("a filled lane follows an empty lane");
          end
        end
      end

      // Drain rate after a stall
      if (draining) begin
        drain_cycles++;
        if (rec_valid && rec_ready) begin
          drain_words++;
          drain_idle = 0;
        end else begin
          drain_idle++;
        end
        if (drain_idle == 4) begin
          draining = 1'b0;
          drain_cycles -= 4;
          drain_figure = (drain_cycles > 0) ? drain_words * 1000 / drain_cycles : 0;
          $display("drain: %0d words in %0d host_clk cycles", drain_words, drain_cycles);
        end
      end
      if (ready_mode == 2 && !rec_ready) begin
        draining = 1'b1;
        drain_cycles = 0;
        drain_words = 0;
        drain_idle = 0;
      end

      // Next ready
      case (ready_mode)
        0: rec_ready <= 1'b0;
        3: rec_ready <= ($urandom_range(3) != 0);
        default: rec_ready <= 1'b1;
      endcase

      // Configuration packets, held until taken
      if (cfg_valid && cfg_ready && !in_reset) begin
        packets_taken++;
        cfg_quiet = (cfg_data[63:61] <= 3'd4) ? 8 : 0;
        if (cfg_data[63:61] == 3'd7 && cfg_data[57:56] == 2'd0) set_idle_limit(int'(cfg_data[7:0]));
        void'(cfg_queue.pop_front());
        cfg_valid <= 1'b0;
      end else begin
        if (cfg_quiet > 0) begin
          if (cfg_ready) fail("cfg_ready rose within 8 cycles of a packet to a partition");
          cfg_quiet--;
        end
        if (cfg_queue.size() > 0 && host_rst_n) begin
          cfg_valid <= 1'b1;
          cfg_data <= cfg_queue[0];
        end else if (!host_rst_n) begin
          cfg_valid <= 1'b0;
        end
      end
    end
  end

  // Merge and host resets restart the fabric stream behind an epoch lane
  always @(negedge mrg_rst_n) begin
    if (loaded && !carrying) epoch_before_reset = expect_epoch;
    if (loaded) expect_epoch = 1'b1;
  end

  always @(negedge host_rst_n) begin
    if (loaded) expect_epoch = 1'b1;
    if (loaded) set_idle_limit(IDLE_DEFAULT);
  end

  // The top applies its default limit for a few cycles after a merge reset
  always @(posedge mrg_rst_n) begin
    mrg_release_time = $realtime;
  end

  // Stream port of a second partition under the bench's control
  // The top drives strm_ready of its own partitions, so a flush at a chosen word of a partition's stream is tested
  // on this copy, in the runs whose case asks for it. Each round offers two one-sample commands a cycle for 150
  // cycles with strm_ready low, so that drops and loss records fill the slot queue and the stream FIFO. The port then
  // hands over a set number of words, and four cycles later host_flush or mrg_rst_n flushes the partition. The loss
  // records of every round must count the drops of the round without a flush.
  localparam int PROBE_ROUNDS = 15;
  localparam int PROBE_LOAD = 150;
  localparam int PROBE_NONE = 0;
  localparam int PROBE_HOST = 1;
  localparam int PROBE_MERGE = 2;
  localparam int PROBE_WORDS [PROBE_ROUNDS] = '{0, 0, 4, 8, 64, 128, 132, 136, 0, 4, 8, 64, 128, 132, 136};
  localparam int PROBE_FLUSH [PROBE_ROUNDS] = '{PROBE_NONE, PROBE_HOST, PROBE_HOST, PROBE_HOST, PROBE_HOST,
                                                PROBE_HOST, PROBE_HOST, PROBE_HOST, PROBE_MERGE, PROBE_MERGE,
                                                PROBE_MERGE, PROBE_MERGE, PROBE_MERGE, PROBE_MERGE, PROBE_MERGE};

  logic         probe_ch_clk;
  logic         probe_mrg_clk;
  logic         probe_ch_rst_n;
  logic         probe_mrg_rst_n;
  logic [31:0]  probe_ca;
  logic [127:0] probe_data;
  logic         probe_valid;
  logic         probe_ready;
  logic         probe_flush;
  logic [31:0]  probe_ts;
  logic [31:0]  probe_ts_gray;
  logic         probe_live;
  logic         probe_flushing;
  logic [3:0]   probe_scan_out;
  bit           probe_done;

  // Configuration image: enabled, RL 40 and WL 38, the timing registers at their defaults
  sienna_part u_probe (
    .ch_clk       (probe_ch_clk),
    .ch_rst_n     (probe_ch_rst_n),
    .phy_dq       (128'd0),
    .phy_dq_valid (1'b0),
    .phy_ca       (probe_ca),
    .mrg_clk      (probe_mrg_clk),
    .mrg_rst_n    (probe_mrg_rst_n),
    .strm_data    (probe_data),
    .strm_valid   (probe_valid),
    .strm_ready   (probe_ready),
    .ts_gray      (probe_ts_gray),
    .pcfg_data    ({2'd0, 10'd590, 10'd98, 10'd15, 2'd0, 10'd64, 10'd32, 10'd32, 16'd0, 8'd38, 8'd40, 32'd1}),
    .pcfg_gen     (4'd0),
    .host_flush   (probe_flush),
    .stat_live    (probe_live),
    .stat_flushing(probe_flushing),
    .scan_clk     (1'b0),
    .scan_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (4'd0),
    .scan_out     (probe_scan_out)
  );

  initial begin
    probe_ch_clk = 1'b0;
    probe_mrg_clk = 1'b0;
    probe_ch_rst_n = 1'b0;
    probe_mrg_rst_n = 1'b0;
    probe_ca = 32'hFFFF_FFFF;
    probe_ready = 1'b0;
    probe_flush = 1'b0;
    probe_done = 1'b0;
    wait (loaded);
    if (params[P_PROBE] == 0) begin
      probe_done = 1'b1;
    end else begin
      fork
        forever #0.5 probe_ch_clk = ~probe_ch_clk;
        begin
          #0.237;
          forever #0.5 probe_mrg_clk = ~probe_mrg_clk;
        end
      join_none
    end
  end

  // Timestamp counter as the top runs it
  always @(posedge probe_mrg_clk) begin
    if (!probe_mrg_rst_n) begin
      probe_ts <= 32'd0;
      probe_ts_gray <= 32'd0;
    end else begin
      probe_ts <= probe_ts + 32'd1;
      probe_ts_gray <= (probe_ts + 32'd1) ^ ((probe_ts + 32'd1) >> 1);
    end
  end

  // Count the loss records that the port hands over whole
  int          probe_seen;
  int          probe_length;
  logic [3:0]  probe_type;
  logic [15:0] probe_count;
  longint      probe_total;
  int          probe_losses;
  longint      probe_last_record;
  longint      probe_cycle;

  task automatic probe_slot(input logic [31:0] slot);
    if (probe_seen == 0) begin
      probe_type = slot[31:28];
      probe_count = slot[15:0];
      probe_length = (probe_type == 4'd2) ? 3 : 2;
    end else if (probe_seen == 1 && probe_type == 4'd3) begin
      probe_length = 2 + $countones(slot[15:0]);
    end
    probe_seen++;
    if (probe_seen == probe_length) begin
      if (probe_type == 4'd5) begin
        probe_total += longint'(probe_count);
        probe_losses++;
      end
      probe_seen = 0;
    end
  endtask

  task automatic probe_word(input logic [127:0] word);
    int first;
    int position;
    if (word[27:26] != 2'd0) return;
    first = int'(word[29:28]);
    position = 0;
    while (position < first && probe_seen != 0) begin
      probe_slot(word[32 * position + 32 +: 32]);
      position++;
    end

    // A record still open where the next one starts was cut by a flush
    if (probe_seen != 0 && first < 3) probe_seen = 0;
    for (position = first; position < 3; position++) begin
      if (probe_seen != 0 || word[32 * position + 32 +: 32] != 32'd0) probe_slot(word[32 * position + 32 +: 32]);
    end
    probe_last_record = probe_cycle;
  endtask

  always @(posedge probe_mrg_clk) begin
    probe_cycle <= probe_cycle + 1;
    if (probe_valid && probe_ready) probe_word(probe_data);
  end

  // Return away from the edge, so that the inputs change between edges
  task automatic probe_wait(input int cycles);
    repeat (cycles) @(posedge probe_mrg_clk);
    #0.1;
  endtask

  // Offer two one-sample MPCs a cycle, rank 0 in sample 0 and rank 1 in sample 1
  task automatic probe_load();
    for (int index = 0; index < PROBE_LOAD; index++) begin
      @(negedge probe_ch_clk);
      probe_ca = {2'b01, 14'(5'b01111 | (14'(8'(2 * index + 1)) << 5)), 2'b10, 14'(5'b01111 | (14'(8'(2 * index)) << 5))};
    end
    @(negedge probe_ch_clk);
    probe_ca = 32'hFFFF_FFFF;
  endtask

  initial begin
    longint reference;
    int     reference_losses;
    probe_cycle = 0;
    probe_seen = 0;
    probe_total = 0;
    probe_losses = 0;
    probe_last_record = 0;
    wait (loaded);
    if (params[P_PROBE] != 0) begin
      #20;
      probe_mrg_rst_n = 1'b1;
      #5;
      probe_ch_rst_n = 1'b1;
      probe_ready = 1'b1;
      probe_wait(200);
      reference = 0;
      reference_losses = 0;
      for (int round = 0; round < PROBE_ROUNDS && !failed; round++) begin
        probe_seen = 0;
        probe_total = 0;
        probe_losses = 0;
        probe_ready = 1'b0;
        probe_load();
        probe_wait(1);
        if (PROBE_FLUSH[round] != PROBE_NONE) begin
          probe_ready = 1'b1;
          probe_wait(PROBE_WORDS[round]);
          probe_ready = 1'b0;
          probe_wait(4);
          if (PROBE_FLUSH[round] == PROBE_HOST) begin
            probe_flush = 1'b1;
            probe_wait(2);
            probe_flush = 1'b0;
          end else begin
            probe_mrg_rst_n = 1'b0;
            probe_wait(3);
            probe_mrg_rst_n = 1'b1;
          end
        end

        // Drain until 40 cycles pass without a word of records
        probe_ready = 1'b1;
        probe_wait(40);
        while (probe_cycle - probe_last_record < 40) probe_wait(1);
        probe_wait(20);
        $display("probe round %0d: %0d words, flush %0d: %0d drops in %0d loss records", round, PROBE_WORDS[round],
                 PROBE_FLUSH[round], probe_total, probe_losses);
        if (PROBE_FLUSH[round] == PROBE_NONE) begin
          reference = probe_total;
          reference_losses = probe_losses;
          if (reference_losses < 100) begin
            fail($sformatf("probe: the round without a flush gave %0d loss records, so the case did not arise",
                           reference_losses));
          end
        end else if (probe_total != reference) begin
          string flush_name;
          flush_name = (PROBE_FLUSH[round] == PROBE_HOST) ? "host flush" : "merge reset";
          fail($sformatf("probe: after %0d words and a %s, the loss records count %0d drops, without a flush %0d",
                         PROBE_WORDS[round], flush_name, probe_total, reference));
        end
      end
      probe_done = 1'b1;
    end
  end

  // End of the run
  function automatic int unmatched(input int s, input int g, output logic [127:0] first);
    int count;
    count = 0;
    first = '0;
    for (int p = expect_ptr[s][g]; p < expect_end[s][g]; p++) begin
      logic [127:0] e;
      e = expect_mem[p];
      if (entry_segment(e) < segment[s] || entry_flag(e, X_OPTIONAL) || entry_ident(e) <= last_ident[s][g]) continue;
      if (entry_flag(e, X_DROPPABLE)) continue;
      if (count == 0) first = e;
      count++;
    end
    return count;
  endfunction

  function automatic int unmatched_droppable(input int s, input int g, input bit optional);
    int count;
    count = 0;
    for (int p = expect_ptr[s][g]; p < expect_end[s][g]; p++) begin
      logic [127:0] e;
      e = expect_mem[p];
      if (entry_segment(e) < segment[s] || !entry_flag(e, X_DROPPABLE) || entry_flag(e, X_OPTIONAL) != optional
          || entry_ident(e) <= last_ident[s][g]) continue;
      count++;
    end
    return count;
  endfunction

  initial begin
    logic [127:0] first;
    longint       quiet_since;
    int           left;
    wait (loaded);
    wait (end_seen);
    wait (probe_done);
    quiet_since = longint'($time);
    forever begin
      @(posedge host_clk);
      if (failed) break;
      left = 0;
      for (int s = 0; s < 4; s++) begin
        for (int g = 0; g < 4; g++) left += unmatched(s, g, first);
      end
      if (left == 0 && !lossy && cfg_queue.size() == 0) break;
      if (longint'($time) - last_word_time > 3000 && cfg_queue.size() == 0 && rec_ready) break;
    end
    if (!failed) #1000;
    if (!failed) begin
      for (int s = 0; s < 4; s++) begin
        for (int g = 0; g < 4; g++) begin
          left = unmatched(s, g, first);
          if (left != 0 && !(lossy && g != G_MISC)) begin
            fail($sformatf("subchannel %0d: %0d expected records never arrived, first %s", s, left, entry_text(first)));
          end
          if (lossy && g != G_MISC) lost[s] += longint'(left);
          lost[s] += longint'(unmatched_droppable(s, g, 1'b0));
          maybe_lost[s] += longint'(unmatched_droppable(s, g, 1'b1));
          if (g == G_MISC) lost_config[s] += longint'(unmatched_droppable(s, g, 1'b0));
        end
        if (loss_due[s] != 0 && !failed) begin
          fail($sformatf("subchannel %0d: no loss record follows the flush record with drops behind it", s));
        end
        if (lossy && lost_config[s] != 0 && lost[s] != loss_counted[s] && !failed) begin
          fail({$sformatf("subchannel %0d: %0d records lost, %0d of them config records replaced before they were queued, ",
                          s, lost[s], lost_config[s]), $sformatf("but %0d counted", loss_counted[s])});
        end

        // Droppable records of a run without loss: each one missing is counted, and some more may be
        if (!lossy && !failed && (lost[s] != 0 || free_counted[s] != 0)) begin
          $display("subchannel %0d: %0d records dropped or expired, %0d more perhaps, %0d counted in loss records", s,
                   lost[s], maybe_lost[s], free_counted[s]);
          if (free_counted[s] < lost[s] || free_counted[s] > lost[s] + maybe_lost[s]) begin
            fail($sformatf("subchannel %0d: %0d records dropped or expired, %0d more perhaps, but %0d counted", s,
                           lost[s], maybe_lost[s], free_counted[s]));
          end
        end
        if (lossy && !failed) begin
          $display("subchannel %0d: %0d records lost, %0d counted in loss records", s, lost[s], loss_counted[s]);
          if (lost[s] != loss_counted[s]) fail($sformatf("subchannel %0d: %0d records lost but %0d counted", s,
                                                         lost[s], loss_counted[s]));
        end
        if (pending_count[s] != 0 && !failed) fail($sformatf("subchannel %0d: a record never completed", s));
      end
    end
    if (!failed && cuts < int'(params[P_CUTS])) fail("no reset cut a record in flight, so the case did not arise");
    if (!failed && held_resets < int'(params[P_HELD])) begin
      fail($sformatf("a word was offered as %0d merge resets began, not %0d, so the case did not arise", held_resets,
                     params[P_HELD]));
    end
    if (!failed && lossy && loss_total == 0) fail("the overload run dropped nothing");
    if (!failed) begin
      $display("records %0d, words %0d, packets %0d, cut records %0d, loss counted %0d", records_seen, words_taken,
               packets_taken, cuts, loss_total);
      $display("partial words %0d, least wait beyond the idle limit %0d cycles", partial_words, least_margin);
      if (figures) begin
        $display("FIGURE cmd_per_kcycle %0d", figure_commands * 1000 / params[P_FIGURE_CYCLES]);
        $display("FIGURE burst_per_kcycle %0d", figure_bursts * 1000 / params[P_FIGURE_CYCLES]);
        if (drain_figure < 0) fail("the drain phase never ended");
        $display("FIGURE drain_per_kcycle %0d", drain_figure);
        $display("FIGURE lost_records %0d", loss_total);
      end
    end
    if (misses != 0) begin
      keep_going = 1'b0;
      fail($sformatf("%0d misses in the trace run", misses));
    end
    if (!failed) begin
      finished = 1'b1;
      $display("BENCH PASS");
      $finish;
    end
  end

  // Progress
  initial begin
    wait (loaded);
    forever begin
      #5000;
      if (failed || finished) break;
      $display("%0d ns: %0d words, %0d records", $time, words_taken, records_seen);
    end
  end

endmodule
