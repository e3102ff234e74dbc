// Record packer
module part_packer (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         flush,
  input  logic [1:0]   flush_cause,
  input  logic         cfg_enable,
  input  logic [31:0]  cap_ts,
  input  logic         crec_valid,
  input  logic [3:0]   crec_code,
  input  logic         crec_sample,
  input  logic [5:0]   crec_bank,
  input  logic [5:0]   crec_flags,
  input  logic [10:0]  crec_arg,
  input  logic [15:0]  crec_arg2,
  input  logic [15:0]  crec_ts16,
  input  logic         crec_column,
  input  logic [17:0]  crec_row,
  input  logic         crec_allbank,
  input  logic         miss_valid,
  input  logic [1:0]   miss_kind,
  input  logic [5:0]   miss_bank,
  input  logic [8:0]   miss_col,
  input  logic [15:0]  miss_ts16,
  input  logic         drec_valid,
  input  logic [1:0]   drec_kind,
  input  logic         drec_whole,
  input  logic [5:0]   drec_bank,
  input  logic [8:0]   drec_col,
  input  logic [15:0]  drec_ts16,
  input  logic [15:0]  drec_mask,
  input  logic [4:0]   drec_count,
  input  logic [511:0] drec_words,
  output logic         drec_drop,
  output logic [5:0]   drec_drop_bank,
  input  logic         cmd_drop,
  input  logic         tag_drop,
  input  logic         cfg_rec_req,
  input  logic [3:0]   cfg_rec_gen,
  input  logic         cfg_rec_reset,
  output logic         wr_en,
  output logic [127:0] wr_data,
  input  logic         wr_full
);

  localparam int SLOTS = 48;
  localparam int COLUMNS = 8;
  localparam int ROWS = 6;

  localparam logic [3:0] TYPE_COMMAND = 4'd1;
  localparam logic [3:0] TYPE_COMMAND_ROW = 4'd2;
  localparam logic [3:0] TYPE_DATA = 4'd3;
  localparam logic [3:0] TYPE_MISSING = 4'd4;
  localparam logic [2:0] TYPE_LOSS = 3'd5;
  localparam logic [2:0] TYPE_CONFIG = 3'd6;
  localparam logic [2:0] TYPE_FLUSH = 3'd7;
  localparam logic [1:0] CAUSE_ENABLE = 2'd3;
  localparam logic [1:0] SCOPE_ALL = 2'd2;
  localparam logic [3:0] CODE_ACT = 4'd0;
  localparam logic [3:0] CODE_WR = 4'd1;
  localparam logic [3:0] CODE_RD = 4'd2;
  localparam logic [3:0] CODE_WRP = 4'd5;
  localparam logic [3:0] CODE_REF = 4'd6;
  localparam logic [3:0] CODE_PRE = 4'd8;
  localparam logic [3:0] CODE_SRE = 4'd10;

  // Step a slot position forward around the queue
  function automatic logic [5:0] advance(input logic [5:0] position, input logic [5:0] amount);
    logic [6:0] sum;
    sum = {1'b0, position} + {1'b0, amount};
    if (sum >= 7'(SLOTS)) begin
      sum = sum - 7'(SLOTS);
    end
    return sum[5:0];
  endfunction

  function automatic logic [2:0] next_row(input logic [2:0] row);
    return (row == 3'(ROWS - 1)) ? 3'd0 : row + 3'd1;
  endfunction

  logic        recording;

  logic        flush_pending;
  logic [1:0]  flush_reason;
  logic [15:0] loss_count;
  logic        loss_held;
  logic [2:0]  lost_last;
  logic        loss_any;
  logic [16:0] loss_sum;
  logic [15:0] loss_value;
  logic        config_pending;
  logic [3:0]  config_gen;
  logic        config_after_reset;
  logic        pick_flush;
  logic        pick_loss;
  logic        pick_config;
  logic        control_wanted;
  logic [2:0]  control_type;
  logic [15:0] control_value;

  logic [63:0] row_reported;
  logic        command_row;
  logic        command_has_bank;
  logic [63:0] command_banks;
  logic [4:0]  data_size;

  logic [5:0]  free;
  logic        take_control;
  logic        take_command;
  logic        take_missing;
  logic        take_data;
  logic [2:0]  control_size;
  logic [2:0]  before_missing;
  logic [2:0]  before_data;
  logic [6:0]  free_after_data;
  logic [7:0]  free_fits;
  logic [7:0]  data_fits;
  logic [5:0]  free_read;
  logic [5:0]  free_read_data;
  logic [5:0]  free_less [8];
  logic [5:0]  free_less_data [8];
  logic [5:0]  free_next;
  logic        drop_command;
  logic        drop_missing;
  logic        drop_data;
  logic [2:0]  lost;

  logic        place_control;
  logic [2:0]  place_control_type;
  logic [15:0] place_control_value;
  logic [15:0] place_control_ts;
  logic        place_command;
  logic        place_command_row;
  logic [3:0]  place_code;
  logic        place_sample;
  logic [5:0]  place_bank;
  logic [5:0]  place_flags;
  logic [10:0] place_arg;
  logic [15:0] place_arg2;
  logic [15:0] place_ts16;
  logic [17:0] place_row;
  logic        place_missing;
  logic [1:0]  place_miss_kind;
  logic [5:0]  place_miss_bank;
  logic [8:0]  place_miss_col;
  logic [15:0] place_miss_ts16;
  logic        place_data;
  logic [4:0]  place_data_size;

  logic [31:0] small_slot [7];
  logic [2:0]  place_command_start;
  logic [2:0]  place_missing_start;
  logic [2:0]  place_small_count;
  logic [3:0]  data_column;
  logic [2:0]  data_row;

  logic        copy_active;
  logic [5:0]  copy_base;
  logic [4:0]  copy_size;
  logic [1:0]  copy_chunk;
  logic [5:0]  copy_origin;
  logic [1:0]  copy_step;
  logic [4:0]  copy_total;
  logic        copy_now;
  logic        copy_last;
  logic [2:0]  copy_row_base;
  logic [31:0] chunk_slot [COLUMNS];
  logic [32:0] chunk_entry [COLUMNS];
  logic [5:0]  became;
  logic [5:0]  waiting;

  logic [5:0]  tail;
  logic [5:0]  head;
  logic [5:0]  ready;
  logic [32:0] entry_slot [ROWS][COLUMNS];

  logic [1:0]  age;
  logic [3:0]  idle;
  logic        draining;
  logic        boundary;
  logic        enough;
  logic        stale;
  logic        send_records;
  logic        send_mark;
  logic [1:0]  taken;
  logic [32:0] column_entry [COLUMNS];
  logic [31:0] word_slot [3];
  logic        word_start [3];
  logic [1:0]  first_start;
  logic        word_clk;

  // Record nothing while disabled or flushing
  assign recording = cfg_enable && !flush;

  // Choose the control record: flush first, then loss, then config.
  // A config record is written even while disabled, because it reports an image that was applied.
  assign loss_any = loss_held || (lost_last != 3'd0);
  assign pick_flush = cfg_enable && flush_pending;
  assign pick_loss = cfg_enable && !flush_pending && loss_any;
  assign pick_config = !pick_flush && !pick_loss && config_pending;
  assign control_wanted = pick_flush || pick_loss || pick_config;

  // Add the previous cycle's drops to the count here, off the acceptance path
  assign loss_sum = {1'b0, loss_count} + {14'd0, lost_last};
  assign loss_value = loss_sum[16] ? 16'hFFFF : loss_sum[15:0];

  always_comb begin
    if (pick_flush) begin
      control_type = TYPE_FLUSH;
      control_value = {14'd0, flush_reason};
    end else if (pick_loss) begin
      control_type = TYPE_LOSS;
      control_value = loss_value;
    end else begin
      control_type = TYPE_CONFIG;
      control_value = {11'd0, config_after_reset, config_gen};
    end
  end

  // Send the open row with a column command when the host lacks it
  assign command_row = crec_column && !row_reported[crec_bank];
  assign data_size = drec_count + 5'd2;

  // Compare the free slots with every size that can be asked, ahead of the acceptance chain
  assign free_after_data = {1'b0, free} - {2'd0, data_size};

  always_comb begin
    for (int size = 0; size < 8; size++) begin
      free_fits[size] = free >= 6'(size);
      data_fits[size] = !free_after_data[6] && (free_after_data[5:0] >= 6'(size));
    end
  end

  // Accept whole records while the queue has room, in the order control, command, missing, data.
  // Work out both command sizes in parallel, so that the row lookup only selects at the end.
  assign take_control = !flush && control_wanted && free_fits[2];
  assign control_size = take_control ? 3'd2 : 3'd0;

  for (genvar size = 2; size <= 3; size++) begin : g_size
    logic       size_take_command;
    logic [2:0] size_before_missing;
    logic       size_take_missing;
    logic [2:0] size_before_data;
    logic       size_take_data;
    logic [5:0] size_free_next;

    assign size_take_command = recording && crec_valid && free_fits[control_size + 3'(size)];
    assign size_before_missing = control_size + (size_take_command ? 3'(size) : 3'd0);
    assign size_take_missing = recording && miss_valid && free_fits[size_before_missing + 3'd2];
    assign size_before_data = size_before_missing + (size_take_missing ? 3'd2 : 3'd0);
    assign size_take_data = recording && drec_valid && data_fits[size_before_data];
    assign size_free_next = size_take_data ? free_less_data[size_before_data] : free_less[size_before_data];
  end

  assign take_command = command_row ? g_size[3].size_take_command : g_size[2].size_take_command;
  assign before_missing = command_row ? g_size[3].size_before_missing : g_size[2].size_before_missing;
  assign take_missing = command_row ? g_size[3].size_take_missing : g_size[2].size_take_missing;
  assign before_data = command_row ? g_size[3].size_before_data : g_size[2].size_before_data;
  assign take_data = command_row ? g_size[3].size_take_data : g_size[2].size_take_data;
  assign free_next = command_row ? g_size[3].size_free_next : g_size[2].size_free_next;

  // Count what does not fit
  assign drop_command = recording && crec_valid && !take_command;
  assign drop_missing = recording && miss_valid && !take_missing;
  assign drop_data = recording && drec_valid && !take_data;
  assign lost = {2'd0, drop_command} + {2'd0, drop_missing} + {2'd0, drop_data} + {2'd0, recording && cmd_drop} + {2'd0, recording && tag_drop};

  always_ff @(posedge clk) begin
    if (rst) begin
      loss_count <= 16'd0;
      loss_held <= 1'b0;
      lost_last <= 3'd0;
    end else begin
      if (take_control && pick_loss) begin
        loss_count <= 16'd0;
        loss_held <= 1'b0;
      end else begin
        loss_count <= loss_value;
        loss_held <= loss_any;
      end
      lost_last <= lost;
    end
  end

  // Hold the flush record until it is queued, with cause 3 while disabled
  always_ff @(posedge clk) begin
    if (rst) begin
      flush_pending <= 1'b1;
      flush_reason <= 2'd0;
    end else if (flush) begin
      flush_pending <= 1'b1;
      flush_reason <= flush_cause;
    end else if (!cfg_enable) begin
      flush_pending <= 1'b1;
      flush_reason <= CAUSE_ENABLE;
    end else if (take_control && pick_flush) begin
      flush_pending <= 1'b0;
    end
  end

  // Hold the latest config record until it is queued
  // A record still waiting at a flush is dropped, because the image is applied and reported again after the flush.
  always_ff @(posedge clk) begin
    if (rst) begin
      config_pending <= 1'b0;
      config_gen <= 4'd0;
      config_after_reset <= 1'b0;
    end else if (flush) begin
      config_pending <= 1'b0;
    end else if (cfg_rec_req) begin
      config_pending <= 1'b1;
      config_gen <= cfg_rec_gen;
      config_after_reset <= cfg_rec_reset;
    end else if (take_control && pick_config) begin
      config_pending <= 1'b0;
    end
  end

  // Mark the banks whose open row the host knows, from an accepted ACT or row record
  assign command_has_bank = (crec_code == CODE_ACT) || (crec_code == CODE_WR) || (crec_code == CODE_RD) || (crec_code == CODE_WRP) || (crec_code == CODE_REF) || (crec_code == CODE_PRE);

  always_comb begin
    for (int bank = 0; bank < 64; bank++) begin
      if (crec_allbank) begin
        command_banks[bank] = (1'(bank >> 5) == crec_bank[5]) && ((crec_arg[1:0] == SCOPE_ALL) || (2'(bank) == crec_bank[1:0]));
      end else begin
        command_banks[bank] = (6'(bank) == crec_bank);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || !recording) begin
      row_reported <= '0;
    end else if (take_command && ((crec_code == CODE_ACT) || command_row)) begin
      row_reported[crec_bank] <= 1'b1;
    end else if (drop_command && command_has_bank) begin
      row_reported <= row_reported & ~command_banks;
    end
  end

  // Return dropped tagged data records, so that the bank's next burst is sent whole
  always_ff @(posedge clk) begin
    if (rst) begin
      drec_drop <= 1'b0;
    end else begin
      drec_drop <= drop_data && !drec_kind[1];
    end
    drec_drop_bank <= drec_bank;
  end

  // Track the free slots, counting every accepted slot until it is read.
  // Subtract each possible small-record total ahead of time, so that only a select follows the acceptance chain.
  assign free_read = free + {4'd0, taken};
  assign free_read_data = free_read - {1'b0, data_size};

  always_comb begin
    for (int size = 0; size < 8; size++) begin
      free_less[size] = free_read - 6'(size);
      free_less_data[size] = free_read_data - 6'(size);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      free <= 6'(SLOTS);
    end else begin
      free <= free_next;
    end
  end

  // Hold the accepted records for writing in the next cycle
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      place_control <= 1'b0;
      place_command <= 1'b0;
      place_missing <= 1'b0;
      place_data <= 1'b0;
      place_command_start <= 3'd0;
      place_missing_start <= 3'd0;
      place_small_count <= 3'd0;
    end else begin
      place_control <= take_control;
      place_command <= take_command;
      place_missing <= take_missing;
      place_data <= take_data;
      place_command_start <= control_size;
      place_missing_start <= before_missing;
      place_small_count <= before_data;
    end
  end

  always_ff @(posedge clk) begin
    place_control_type <= control_type;
    place_control_value <= control_value;
    place_control_ts <= cap_ts[15:0];
    place_command_row <= command_row;
    place_code <= crec_code;
    place_sample <= crec_sample;
    place_bank <= crec_bank;
    place_flags <= crec_flags;
    place_arg <= crec_arg;
    place_arg2 <= crec_arg2;
    place_ts16 <= crec_ts16;
    place_row <= crec_row;
    place_miss_kind <= miss_kind;
    place_miss_bank <= miss_bank;
    place_miss_col <= miss_col;
    place_miss_ts16 <= miss_ts16;
    place_data_size <= data_size;
  end

  // Lay out the control, command and missing records one after another
  assign small_slot[0] = {1'b0, place_control_type, 12'd0, place_control_value};
  assign small_slot[1] = {place_control_ts, 16'd0};
  assign small_slot[2] = {place_command_row ? TYPE_COMMAND_ROW : TYPE_COMMAND, place_code, place_sample, place_bank, place_flags, place_arg};
  assign small_slot[3] = {place_ts16, place_arg2};
  assign small_slot[4] = {14'd0, place_row};
  assign small_slot[5] = {TYPE_MISSING, place_miss_kind, 1'b0, place_miss_bank, place_miss_col, 10'd0};
  assign small_slot[6] = {place_miss_ts16, 16'd0};

  // Copy the data record behind them in chunks of eight slots, one chunk a cycle.
  // The delta coder presents the beats from the cycle after the offer and holds them for three cycles.
  assign copy_now = place_data || copy_active;
  assign data_column = {1'b0, tail[2:0]} + {1'b0, place_small_count};
  assign data_row = data_column[3] ? next_row(tail[5:3]) : tail[5:3];
  assign copy_origin = place_data ? {data_row, data_column[2:0]} : copy_base;
  assign copy_step = place_data ? 2'd0 : copy_chunk;
  assign copy_total = place_data ? place_data_size : copy_size;
  assign copy_last = (copy_step == 2'd2) || ({copy_step + 2'd1, 3'd0} >= copy_total);

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      copy_active <= 1'b0;
      copy_base <= 6'd0;
      copy_size <= 5'd0;
      copy_chunk <= 2'd0;
    end else if (copy_now) begin
      copy_active <= !copy_last;
      copy_base <= copy_origin;
      copy_size <= copy_total;
      copy_chunk <= copy_step + 2'd1;
    end
  end

  always_comb begin
    for (int lane = 0; lane < COLUMNS; lane++) begin
      chunk_slot[lane] = 32'd0;
    end
    case (copy_step)
      2'd0: begin
        chunk_slot[0] = {TYPE_DATA, drec_kind, drec_whole, drec_bank, drec_col, 10'd0};
        chunk_slot[1] = {drec_ts16, drec_mask};
        for (int lane = 2; lane < COLUMNS; lane++) begin
          chunk_slot[lane] = drec_words[32*(lane-2) +: 32];
        end
      end
      2'd1: begin
        for (int lane = 0; lane < COLUMNS; lane++) begin
          chunk_slot[lane] = drec_words[32*(lane+6) +: 32];
        end
      end
      default: begin
        chunk_slot[0] = drec_words[32*14 +: 32];
        chunk_slot[1] = drec_words[32*15 +: 32];
      end
    endcase
  end

  for (genvar lane = 0; lane < COLUMNS; lane++) begin : g_chunk
    assign chunk_entry[lane] = {(copy_step == 2'd0) && (lane == 0), chunk_slot[lane]};
  end

  assign copy_row_base = (copy_origin[5:3] + {1'b0, copy_step} >= 3'(ROWS)) ? copy_origin[5:3] + {1'b0, copy_step} - 3'(ROWS) : copy_origin[5:3] + {1'b0, copy_step};

  // Rotate the chunk onto the columns of its first slot
  for (genvar level = 0; level <= 3; level++) begin : g_rotate
    logic [32:0] copy_column [COLUMNS];

    for (genvar column = 0; column < COLUMNS; column++) begin : g_column
      if (level == 0) begin : g_load
        assign copy_column[column] = chunk_entry[column];
      end else begin : g_shift
        localparam int FROM = (column - (1 << (level - 1)) + COLUMNS) % COLUMNS;

        assign copy_column[column] = copy_origin[level-1] ? g_rotate[level-1].copy_column[FROM] : g_rotate[level-1].copy_column[column];
      end
    end
  end

  // Store each slot behind its own clock gate
  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
    logic [2:0]  small_index;
    logic        small_wraps;
    logic [6:0]  small_pick;
    logic        small_hit;
    logic [2:0]  small_row;
    logic [32:0] small_value;
    logic [2:0]  copy_index;
    logic        copy_wraps;
    logic        copy_hit;
    logic [2:0]  copy_row;

    // Pick the small-record slot that lands on this column
    assign small_index = 3'(column) - tail[2:0];
    assign small_wraps = 4'(tail[2:0]) + 4'(small_index) >= 4'd8;
    assign small_pick[0] = place_control && (small_index == 3'd0);
    assign small_pick[1] = place_control && (small_index == 3'd1);
    assign small_pick[2] = place_command && (small_index == place_command_start);
    assign small_pick[3] = place_command && (small_index == place_command_start + 3'd1);
    assign small_pick[4] = place_command && place_command_row && (small_index == place_command_start + 3'd2);
    assign small_pick[5] = place_missing && (small_index == place_missing_start);
    assign small_pick[6] = place_missing && (small_index == place_missing_start + 3'd1);
    assign small_hit = |small_pick;
    assign small_row = small_wraps ? next_row(tail[5:3]) : tail[5:3];

    always_comb begin
      small_value = {small_pick[0] || small_pick[2] || small_pick[5], 32'd0};
      for (int slot = 0; slot < 7; slot++) begin
        small_value[31:0] = small_value[31:0] | ({32{small_pick[slot]}} & small_slot[slot]);
      end
    end

    // Find the row that this column takes from the data copy
    assign copy_index = 3'(column) - copy_origin[2:0];
    assign copy_wraps = 4'(copy_origin[2:0]) + 4'(copy_index) >= 4'd8;
    assign copy_hit = copy_now && ({copy_step, copy_index} < copy_total);
    assign copy_row = copy_wraps ? next_row(copy_row_base) : copy_row_base;

    for (genvar row = 0; row < ROWS; row++) begin : g_row
      logic        write_small;
      logic        write_copy;
      logic        entry_clk;
      logic [32:0] stored;

      // The two writers never address one slot in the same cycle
      assign write_small = small_hit && (small_row == 3'(row));
      assign write_copy = copy_hit && (copy_row == 3'(row));

      sienna_clk_gate u_gate (
        .clk    (clk),
        .en     (write_small || write_copy),
        .test_en(scan_en),
        .gclk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        stored <= write_copy ? g_rotate[3].copy_column[column] : small_value;
      end

      assign entry_slot[row][column] = stored;
    end
  end

  // Count the slots that become readable: a data record still being copied holds back the records behind it
  always_comb begin
    became = {3'd0, place_small_count};
    if (place_data) begin
      became = {3'd0, place_small_count} + (copy_last ? {1'b0, place_data_size} : 6'd8);
    end else if (copy_active && !copy_last) begin
      became = 6'd8;
    end else if (copy_active) begin
      became = {1'b0, copy_size} - {1'b0, copy_chunk, 3'd0} + waiting + {3'd0, place_small_count};
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      waiting <= 6'd0;
    end else if (copy_active && !copy_last) begin
      waiting <= waiting + {3'd0, place_small_count};
    end else if (copy_active) begin
      waiting <= 6'd0;
    end
  end

  // Advance the queue pointers
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      tail <= 6'd0;
      head <= 6'd0;
      ready <= 6'd0;
    end else begin
      tail <= advance(tail, {3'd0, place_small_count} + (place_data ? {1'b0, place_data_size} : 6'd0));
      head <= advance(head, {4'd0, taken});
      ready <= ready + became - {4'd0, taken};
    end
  end

  // Drain the queue after self-refresh entry
  // The DRAM may stop ch_clk soon after an SRE, so partial words go out at once until every queued slot is read.
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      draining <= 1'b0;
    end else if (take_command && (crec_code == CODE_SRE)) begin
      draining <= 1'b1;
    end else if (free == 6'(SLOTS)) begin
      draining <= 1'b0;
    end
  end

  // Write a full word, or a padded one at a record boundary after four cycles of waiting or while draining
  assign boundary = !copy_active;
  assign enough = ready >= 6'd3;
  assign stale = (ready != 6'd0) && ((age == 2'd3) || draining) && boundary;
  assign send_records = !wr_full && (enough || stale);
  assign send_mark = !wr_full && !send_records && (idle == 4'd15) && recording;
  assign taken = send_records ? (enough ? 2'd3 : ready[1:0]) : 2'd0;

  always_ff @(posedge clk) begin
    if (rst || flush || send_records || (ready == 6'd0)) begin
      age <= 2'd0;
    end else if (age != 2'd3) begin
      age <= age + 2'd1;
    end
  end

  // Count idle cycles for the time mark
  always_ff @(posedge clk) begin
    if (rst || flush || send_records || send_mark) begin
      idle <= 4'd0;
    end else if (idle != 4'd15) begin
      idle <= idle + 4'd1;
    end
  end

  // Read three slots from the head, taking the next row in the columns past the row end
  for (genvar column = 0; column < COLUMNS; column++) begin : g_read
    logic [2:0] read_lane;
    logic       read_wraps;
    logic [2:0] read_row;

    assign read_lane = 3'(column) - head[2:0];
    assign read_wraps = 4'(head[2:0]) + 4'(read_lane) >= 4'd8;
    assign read_row = read_wraps ? next_row(head[5:3]) : head[5:3];

    always_comb begin
      column_entry[column] = 33'd0;
      for (int row = 0; row < ROWS; row++) begin
        column_entry[column] = column_entry[column] | ({33{read_row == 3'(row)}} & entry_slot[row][column]);
      end
    end
  end

  for (genvar lane = 0; lane < 3; lane++) begin : g_word
    logic [32:0] picked;
    logic        used;

    always_comb begin
      picked = 33'd0;
      for (int column = 0; column < COLUMNS; column++) begin
        picked = picked | ({33{head[2:0] + 3'(lane) == 3'(column)}} & column_entry[column]);
      end
    end

    assign used = {1'b0, taken} > 3'(lane);
    assign word_slot[lane] = used ? picked[31:0] : 32'd0;
    assign word_start[lane] = used && picked[32];
  end

  assign first_start = word_start[0] ? 2'd0 : word_start[1] ? 2'd1 : word_start[2] ? 2'd2 : 2'd3;

  // Register the word for the stream FIFO
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      wr_en <= 1'b0;
    end else begin
      wr_en <= send_records || send_mark;
    end
  end

  sienna_clk_gate u_word_gate (
    .clk    (clk),
    .en     (send_records || send_mark),
    .test_en(scan_en),
    .gclk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (send_mark) begin
      wr_data <= {64'd0, cap_ts, 2'd0, 2'd3, 2'd1, 2'd0, cap_ts[23:0]};
    end else begin
      wr_data <= {word_slot[2], word_slot[1], word_slot[0], 2'd0, first_start, 2'd0, 2'd0, cap_ts[23:0]};
    end
  end

endmodule
