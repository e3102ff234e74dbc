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
  input  logic         wr_full,
  input  logic [23:0]  port_loss_sum
);

  localparam int SLOTS = 48;
  localparam int COLUMNS = 8;
  localparam int ROWS = 6;
  localparam int SMALL = 7;
  localparam int SETTLE_CYCLES = 16;
  localparam int SWEEP_TAIL = 3;
  localparam int STOP_WINDOW = 64;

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

  // Count the periods of 16,384 cycles since a capture, from bits [15:14] of its time
  function automatic logic [1:0] periods(input logic [1:0] period_now, input logic [1:0] period_then);
    return period_now - period_then;
  endfunction

  // Subtract down to zero
  function automatic logic [5:0] less_count(input logic [5:0] count, input logic [5:0] fewer);
    return (count > fewer) ? count - fewer : 6'd0;
  endfunction

  // Add with saturation
  function automatic logic [6:0] add_lost(input logic [6:0] count, input logic [6:0] more);
    logic [7:0] sum;
    sum = {1'b0, count} + {1'b0, more};
    return sum[7] ? 7'd127 : sum[6:0];
  endfunction

  function automatic logic [15:0] add_loss(input logic [15:0] count, input logic [15:0] more);
    logic [16:0] sum;
    sum = {1'b0, count} + {1'b0, more};
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  // Tell a record captured up to STOP_WINDOW counts before the last time seen ahead of a stop
  function automatic logic before_stop(input logic [15:0] stop_ts16, input logic [15:0] ts16);
    logic [15:0] distance;
    distance = stop_ts16 - ts16;
    return distance < 16'(STOP_WINDOW);
  endfunction

  logic        recording;

  logic [15:0] time_last;
  logic [31:0] time_held;
  logic [15:0] time_step;
  logic        time_steady;
  logic [31:0] now;
  logic [16:0] time_moved;
  logic        time_far;
  logic [31:0] word_time;
  logic [1:0]  period_step;
  logic [4:0]  settle;
  logic        settling;
  logic [6:0]  settle_lost;
  logic [15:0] stop_time;
  logic        stop_queued;
  logic        arrival_before_stop;
  logic        command_before_stop;
  logic        missing_before_stop;
  logic        data_before_stop;
  logic        purge_banks;
  logic [1:0]  banked_taken;
  logic [1:0]  banked_taken_late;
  logic [1:0]  banked_started;
  logic [5:0]  banked_queued;
  logic [5:0]  banked_queued_now;
  logic        aging;
  logic [5:0]  live_new;
  logic [5:0]  live_old;
  logic        stale_taken;
  logic        purge;
  logic        purge_load;
  logic [5:0]  purge_slots;
  logic [5:0]  region;
  logic        purge_begun;
  logic        sweeping;
  logic [5:0]  sweep_bank;
  logic [1:0]  sweep_tail;
  logic        data_door;

  logic        flush_pending;
  logic [1:0]  flush_reason;
  logic        flush_queued;
  logic [15:0] loss_count;
  logic [15:0] loss_queued;
  logic        loss_held;
  logic [3:0]  lost_last;
  logic        loss_any;
  logic [16:0] loss_sum;
  logic [15:0] loss_value;
  logic [2:0]  loss_started;
  logic [2:0]  loss_sent;
  logic [15:0] loss_written_first;
  logic [15:0] loss_written_third;
  logic        loss_taken_late;
  logic [15:0] loss_taken_value;
  logic [15:0] loss_queued_now;
  logic [15:0] loss_extra;
  logic [5:0]  purged_late;
  logic        lost_deferred;
  logic        settle_release;
  logic [7:0]  lost_counted;
  logic [23:0] loss_written_sum;
  logic [23:0] port_sum_held;
  logic [23:0] loss_unread;
  logic [15:0] loss_unread_count;
  logic [15:0] loss_returned;
  logic        config_pending;
  logic [3:0]  config_gen;
  logic        config_after_reset;
  logic        config_replaced;
  logic        pick_flush;
  logic        pick_loss;
  logic        pick_second;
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
  logic        take_second;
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
  logic [3:0]  lost;
  logic [2:0]  taken_counted;
  logic [2:0]  taken_counted_late;
  logic [1:0]  sent_counted_late;
  logic [5:0]  queued_counted;
  logic [5:0]  queued_now;
  logic [1:0]  sent_counted;
  logic [1:0]  command_period;
  logic [1:0]  missing_period;
  logic [1:0]  data_period;
  logic [2:0]  taken_new;
  logic [1:0]  taken_old;
  logic [2:0]  taken_new_late;
  logic [1:0]  taken_old_late;
  logic [1:0]  sent_new_late;
  logic [1:0]  sent_old_late;
  logic [5:0]  live_new_now;
  logic [5:0]  live_old_now;
  logic        taken_stale;

  logic        place_control;
  logic        place_second;
  logic [2:0]  place_control_type;
  logic [15:0] place_control_value;
  logic [1:0]  place_reason;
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

  logic [31:0] small_slot [9];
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
  logic [1:0]  beyond_period;
  logic [31:0] word_slot [3];
  logic        word_start [3];
  logic        lane_start [3];
  logic        lane_dropped [3];
  logic        lane_sent [3];
  logic [1:0]  lane_period [3];
  logic [32:0] lane_entry [3];
  logic        word_any;
  logic [1:0]  dropped_starts;
  logic [1:0]  sent_new;
  logic [1:0]  sent_old;
  logic        sent_flush;
  logic [1:0]  first_start;
  logic        word_clk;

  // Record nothing while disabled or flushing
  assign recording = cfg_enable && !flush;

  // Follow the timestamp, holding a step of more than two counts until the next cycle confirms it.
  // A timestamp restart can show one value that is neither the old time nor the new.
  assign time_step = cap_ts[15:0] - time_last;
  assign time_steady = time_step <= 16'd2;
  assign now = time_steady ? cap_ts : time_held;
  assign time_moved = 17'((cap_ts - time_held) >> 15);
  assign time_far = time_steady && (time_moved != 17'd0);
  assign word_time = time_far ? time_held : now;
  assign period_step = time_steady ? cap_ts[15:14] - time_held[15:14] : 2'd0;

  always_ff @(posedge clk) begin
    time_last <= cap_ts[15:0];
    if (rst) begin
      time_held <= cap_ts;
    end else begin
      time_held <= now;
    end
  end

  // Hold the words for a few cycles after the time moves by 32,768 or more, a clock stop or a restart of the counter.
  // A word sent in the cycle of the move still carries the time before it.
  // A restart brings a flush within these cycles, which discards the queue and the drops counted meanwhile;
  // a counter held at zero in reset keeps the words held until then.
  assign settling = settle != 5'd0;
  assign aging = !flush && !settling && !time_far;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      settle <= 5'd0;
    end else if (time_far || (settling && (now[31:6] == 26'd0))) begin
      settle <= 5'(SETTLE_CYCLES);
    end else if (settling) begin
      settle <= settle - 5'd1;
    end
  end

  // Keep the last time before the move, to tell the records captured before it from those captured after.
  // It follows the time a cycle behind, so in the cycle of the move it still holds the time before it.
  // Purge the queue in the next cycle if it holds records from before the move, or one of them arrives with it.
  always_ff @(posedge clk) begin
    if (!time_far && !settling) begin
      stop_time <= now[15:0];
    end
    if (rst || flush) begin
      stop_queued <= 1'b0;
    end else begin
      stop_queued <= time_far && ((free != 6'(SLOTS)) || (recording && arrival_before_stop));
    end
  end

  // Drop the records that reach the packer while the words are held and were captured just before the move
  assign command_before_stop = settling && before_stop(stop_time, crec_ts16);
  assign missing_before_stop = settling && before_stop(stop_time, miss_ts16);
  assign data_before_stop = settling && before_stop(stop_time, drec_ts16);
  assign arrival_before_stop = (crec_valid && before_stop(stop_time, crec_ts16)) || (miss_valid && before_stop(stop_time, miss_ts16)) || (drec_valid && before_stop(stop_time, drec_ts16));

  // Drop every record that has not started once one of them is two periods old, or when it was queued before a move.
  // A purge after a move takes no record in its cycle, so what arrives then is dropped under the usual rules,
  // and it clears the valid and row-reported bits only if it discards a record with a bank.
  assign purge = (aging && (stale_taken || ((period_step == 2'd1) && (live_old_now != 6'd0)) || ((period_step == 2'd2) && ((live_new_now != 6'd0) || (live_old_now != 6'd0))))) || (stop_queued && !flush);
  assign purge_banks = purge && (!stop_queued || (banked_queued_now != 6'd0));

  // Choose the control records: flush first, then loss, then config.
  // A loss record goes behind the flush record in the same cycle, ahead of the other records.
  // A config record is written even while disabled, because it reports an image that was applied.
  assign pick_flush = cfg_enable && flush_pending;
  assign pick_loss = cfg_enable && !flush_pending && loss_any;
  assign pick_second = pick_flush && loss_any;
  assign pick_config = !pick_flush && !pick_loss && config_pending;
  assign control_wanted = pick_flush || pick_loss || pick_config;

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

  // Hold back delta-coded data while the valid bits are cleared after a purge
  assign data_door = !(sweeping || (sweep_tail != 2'd0)) || drec_whole || drec_kind[1];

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
  // The small records of one cycle fill at most seven slots, which the small writer places in one cycle.
  assign take_control = !flush && !stop_queued && control_wanted && free_fits[2];
  assign take_second = take_control && pick_second && free_fits[4];
  assign control_size = take_second ? 3'd4 : take_control ? 3'd2 : 3'd0;

  for (genvar size = 2; size <= 3; size++) begin : g_size
    logic       size_take_command;
    logic [2:0] size_before_missing;
    logic       size_take_missing;
    logic [2:0] size_before_data;
    logic       size_take_data;
    logic [5:0] size_free_next;

    assign size_take_command = recording && !stop_queued && crec_valid && !command_before_stop && (take_second ? free_fits[4 + size] : take_control ? free_fits[2 + size] : free_fits[size]);
    assign size_before_missing = control_size + (size_take_command ? 3'(size) : 3'd0);
    assign size_take_missing = recording && !stop_queued && miss_valid && !missing_before_stop && (size_before_missing <= 3'(SMALL - 2)) && free_fits[size_before_missing + 3'd2];
    assign size_before_data = size_before_missing + (size_take_missing ? 3'd2 : 3'd0);
    assign size_take_data = recording && !stop_queued && data_door && !data_before_stop && drec_valid && data_fits[size_before_data];
    assign size_free_next = size_take_data ? free_less_data[size_before_data] : free_less[size_before_data];
  end

  assign take_command = command_row ? g_size[3].size_take_command : g_size[2].size_take_command;
  assign before_missing = command_row ? g_size[3].size_before_missing : g_size[2].size_before_missing;
  assign take_missing = command_row ? g_size[3].size_take_missing : g_size[2].size_take_missing;
  assign before_data = command_row ? g_size[3].size_before_data : g_size[2].size_before_data;
  assign take_data = command_row ? g_size[3].size_take_data : g_size[2].size_take_data;
  assign free_next = command_row ? g_size[3].size_free_next : g_size[2].size_free_next;

  // Count what does not fit, and a config record that a newer one replaces before it is queued
  assign drop_command = recording && crec_valid && !take_command;
  assign drop_missing = recording && miss_valid && !take_missing;
  assign drop_data = recording && drec_valid && !take_data;
  assign config_replaced = recording && cfg_rec_req && config_pending && !(take_control && pick_config);
  assign lost = {3'd0, purge ? recording && crec_valid : drop_command} + {3'd0, purge ? recording && miss_valid : drop_missing} + {3'd0, purge ? recording && drec_valid : drop_data} + {3'd0, recording && cmd_drop} + {3'd0, recording && tag_drop} + {3'd0, config_replaced} + {3'd0, recording && purge && take_control && pick_config};

  // Count the queued records that a purge drops, all but loss records, whose count is taken back, and flush records, which are queued again.
  // Those offered in the cycle of the purge count with the drops of that cycle, and those accepted one cycle before are added a cycle late.
  assign taken_counted = {2'd0, take_command} + {2'd0, take_missing} + {2'd0, take_data} + {2'd0, take_control && pick_config};
  assign queued_now = less_count(queued_counted + {3'd0, taken_counted_late}, {4'd0, sent_counted_late});

  always_ff @(posedge clk) begin
    if (rst || flush || purge) begin
      queued_counted <= 6'd0;
      taken_counted_late <= 3'd0;
      sent_counted_late <= 2'd0;
    end else begin
      queued_counted <= queued_now;
      taken_counted_late <= taken_counted;
      sent_counted_late <= sent_counted;
    end
  end

  // Keep the sum of the counts of the queued loss records, taking the records accepted and written in a cycle into it a cycle late.
  // It wraps only when the queued counts pass 65,535, where a loss count has saturated anyway.
  assign loss_taken_value = loss_taken_late ? place_control_value : 16'd0;
  assign loss_written_first = loss_sent[0] ? wr_data[47:32] : loss_sent[1] ? wr_data[79:64] : 16'd0;
  assign loss_written_third = loss_sent[2] ? wr_data[111:96] : 16'd0;
  assign loss_queued_now = loss_queued + loss_taken_value - loss_written_first - loss_written_third;

  // Copy the port's loss sum on this clock while no flush lasts, and hold the copy through a flush. The read side
  // stops counting once a flush request holds it empty, at least two cycles before the synchronized request raises
  // flush, so the copy taken at that edge is whole, and the subtraction below stays on this clock.
  always_ff @(posedge clk) begin
    if (!flush) begin
      port_sum_held <= port_loss_sum;
    end
  end

  // Sum the loss counts written to the stream FIFO. A flush discards every word that the port has not handed over,
  // so it gives back the written sum less the port's sum.
  always_ff @(posedge clk) begin
    if (rst) begin
      loss_written_sum <= 24'd0;
    end else if (flush) begin
      loss_written_sum <= port_sum_held;
    end else begin
      loss_written_sum <= loss_written_sum + {8'd0, loss_written_first} + {8'd0, loss_written_third};
    end
  end

  // Give back at a flush the counts of the queued loss records, of one in the word that the flush keeps from being written,
  // and of those in the stream FIFO
  assign loss_unread = loss_written_sum - port_sum_held;
  assign loss_unread_count = (loss_unread[23:16] != 8'd0) ? 16'hFFFF : loss_unread[15:0];
  assign loss_returned = add_loss(loss_queued + loss_taken_value, loss_unread_count);

  // Add the previous cycle's drops and any count taken back to the loss count here, off the acceptance path.
  // Drops and purges while the writes are held after a move of the timestamp wait in settle_lost, because a flush may follow and discard them.
  assign settle_release = !settling && !lost_deferred;
  assign lost_counted = {4'd0, lost_deferred ? 4'd0 : lost_last} + {2'd0, lost_deferred ? 6'd0 : purged_late} + {1'b0, settle_release ? settle_lost : 7'd0};
  assign loss_sum = {1'b0, loss_count} + {1'b0, loss_extra} + {9'd0, lost_counted};
  assign loss_value = loss_sum[16] ? 16'hFFFF : loss_sum[15:0];
  assign loss_any = loss_held || ((lost_last != 4'd0) && !lost_deferred) || ((purged_late != 6'd0) && !lost_deferred) || (loss_extra != 16'd0) || (settle_release && (settle_lost != 7'd0));

  // Take the counts of the queued loss records back when a flush or a purge discards them, in the next cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      loss_count <= 16'd0;
      loss_queued <= 16'd0;
      loss_taken_late <= 1'b0;
      loss_sent <= 3'd0;
      loss_extra <= 16'd0;
      purged_late <= 6'd0;
      loss_held <= 1'b0;
      lost_last <= 4'd0;
      lost_deferred <= 1'b0;
      settle_lost <= 7'd0;
    end else begin
      if (flush || purge) begin
        loss_count <= loss_value;
        loss_held <= loss_value != 16'd0;
        loss_queued <= 16'd0;
        loss_taken_late <= 1'b0;
        loss_extra <= flush ? loss_returned : loss_queued_now;
      end else if (take_control && (pick_loss || take_second)) begin
        loss_count <= 16'd0;
        loss_held <= 1'b0;
        loss_queued <= loss_queued_now;
        loss_taken_late <= 1'b1;
        loss_extra <= 16'd0;
      end else begin
        loss_count <= loss_value;
        loss_held <= loss_value != 16'd0;
        loss_queued <= loss_queued_now;
        loss_taken_late <= 1'b0;
        loss_extra <= 16'd0;
      end
      purged_late <= (recording && purge) ? queued_now : 6'd0;
      loss_sent <= flush ? 3'd0 : loss_started;
      lost_last <= flush ? 4'd0 : lost;
      lost_deferred <= !flush && (settling || time_far);
      if (flush) begin
        settle_lost <= 7'd0;
      end else if (lost_deferred) begin
        settle_lost <= add_lost(settle_lost, {3'd0, lost_last} + {1'b0, purged_late});
      end else if (!settling) begin
        settle_lost <= 7'd0;
      end
    end
  end

  // Hold the flush record until it is queued, with cause 3 while disabled, and queue it again if a purge drops it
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
    end else if (purge && (flush_queued || (take_control && pick_flush))) begin
      flush_pending <= 1'b1;
    end else if (take_control && pick_flush) begin
      flush_pending <= 1'b0;
    end
  end

  // Remember a queued flush record until it starts in a word
  always_ff @(posedge clk) begin
    if (rst || flush || purge) begin
      flush_queued <= 1'b0;
    end else if (take_control && pick_flush) begin
      flush_queued <= 1'b1;
    end else if (sent_flush) begin
      flush_queued <= 1'b0;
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

  // Count the records that have not started by the period of their capture, the current one or the one before.
  // Control records carry the current time, and a record taken two periods late is purged in the next cycle.
  assign command_period = periods(now[15:14], crec_ts16[15:14]);
  assign missing_period = periods(now[15:14], miss_ts16[15:14]);
  assign data_period = periods(now[15:14], drec_ts16[15:14]);
  assign taken_new = {2'd0, take_control} + {2'd0, take_second} + {2'd0, take_command && (command_period == 2'd0)} + {2'd0, take_missing && (missing_period == 2'd0)} + {2'd0, take_data && (data_period == 2'd0)};
  assign taken_old = {1'd0, take_command && (command_period == 2'd1)} + {1'd0, take_missing && (missing_period == 2'd1)} + {1'd0, take_data && (data_period == 2'd1)};
  assign taken_stale = (take_command && command_period[1]) || (take_missing && missing_period[1]) || (take_data && data_period[1]);

  // Add the records of each cycle a cycle late, shifting them with the counts when a period begins
  assign live_new_now = less_count(live_new + {3'd0, taken_new_late}, {4'd0, sent_new_late});
  assign live_old_now = less_count(live_old + {4'd0, taken_old_late}, {4'd0, sent_old_late});

  always_ff @(posedge clk) begin
    if (rst || flush || purge) begin
      live_new <= 6'd0;
      live_old <= 6'd0;
      taken_new_late <= 3'd0;
      taken_old_late <= 2'd0;
      sent_new_late <= 2'd0;
      sent_old_late <= 2'd0;
    end else begin
      if (aging && (period_step != 2'd0)) begin
        live_new <= 6'd0;
        live_old <= live_new_now;
      end else begin
        live_new <= live_new_now;
        live_old <= live_old_now;
      end
      taken_new_late <= taken_new;
      taken_old_late <= taken_old;
      sent_new_late <= sent_new;
      sent_old_late <= sent_old;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stale_taken <= 1'b0;
    end else begin
      stale_taken <= aging && !purge && taken_stale;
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

  // Count the queued records that carry a bank, a cycle late as they are taken
  assign banked_taken = {1'b0, take_command && command_has_bank} + {1'b0, take_data && !drec_kind[1]};
  assign banked_queued_now = less_count(banked_queued + {4'd0, banked_taken_late}, {4'd0, banked_started});

  always_ff @(posedge clk) begin
    if (rst || flush || purge) begin
      banked_queued <= 6'd0;
      banked_taken_late <= 2'd0;
    end else begin
      banked_queued <= banked_queued_now;
      banked_taken_late <= banked_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || !recording || purge_banks) begin
      row_reported <= '0;
    end else if (take_command && ((crec_code == CODE_ACT) || command_row)) begin
      row_reported[crec_bank] <= 1'b1;
    end else if (drop_command && command_has_bank) begin
      row_reported <= row_reported & ~command_banks;
    end
  end

  // Return dropped tagged data records, so that the bank's next burst is sent whole.
  // After a purge the valid bit of every bank is cleared too, one bank a cycle, because purged data may be the base of later deltas.
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      drec_drop <= 1'b0;
      sweeping <= 1'b0;
      sweep_bank <= 6'd0;
      sweep_tail <= 2'd0;
    end else begin
      drec_drop <= (drop_data && !drec_kind[1]) || sweeping;
      if (purge_banks) begin
        sweeping <= 1'b1;
        sweep_bank <= 6'd0;
      end else if (sweeping && !(drop_data && !drec_kind[1])) begin
        sweeping <= sweep_bank != 6'd63;
        sweep_bank <= sweep_bank + 6'd1;
      end
      if (purge_banks) begin
        sweep_tail <= 2'd0;
      end else if (sweeping && (sweep_bank == 6'd63) && !(drop_data && !drec_kind[1])) begin
        sweep_tail <= 2'(SWEEP_TAIL);
      end else if (sweep_tail != 2'd0) begin
        sweep_tail <= sweep_tail - 2'd1;
      end
    end
    drec_drop_bank <= (drop_data && !drec_kind[1]) ? drec_bank : sweep_bank;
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
      place_second <= 1'b0;
      place_command <= 1'b0;
      place_missing <= 1'b0;
      place_data <= 1'b0;
      place_command_start <= 3'd0;
      place_missing_start <= 3'd0;
      place_small_count <= 3'd0;
    end else begin
      place_control <= take_control;
      place_second <= take_second;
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
    place_control_value <= take_second ? loss_value : control_value;
    place_reason <= flush_reason;
    place_control_ts <= now[15:0];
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
  assign small_slot[0] = {1'b0, place_control_type, 12'd0, place_second ? {14'd0, place_reason} : place_control_value};
  assign small_slot[1] = {place_control_ts, 16'd0};
  assign small_slot[2] = {1'b0, TYPE_LOSS, 12'd0, place_control_value};
  assign small_slot[3] = {place_control_ts, 16'd0};
  assign small_slot[4] = {place_command_row ? TYPE_COMMAND_ROW : TYPE_COMMAND, place_code, place_sample, place_bank, place_flags, place_arg};
  assign small_slot[5] = {place_ts16, place_arg2};
  assign small_slot[6] = {14'd0, place_row};
  assign small_slot[7] = {TYPE_MISSING, place_miss_kind, 1'b0, place_miss_bank, place_miss_col, 10'd0};
  assign small_slot[8] = {place_miss_ts16, 16'd0};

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
    logic [8:0]  small_pick;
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
    assign small_pick[2] = place_second && (small_index == 3'd2);
    assign small_pick[3] = place_second && (small_index == 3'd3);
    assign small_pick[4] = place_command && (small_index == place_command_start);
    assign small_pick[5] = place_command && (small_index == place_command_start + 3'd1);
    assign small_pick[6] = place_command && place_command_row && (small_index == place_command_start + 3'd2);
    assign small_pick[7] = place_missing && (small_index == place_missing_start);
    assign small_pick[8] = place_missing && (small_index == place_missing_start + 3'd1);
    assign small_hit = |small_pick;
    assign small_row = small_wraps ? next_row(tail[5:3]) : tail[5:3];

    always_comb begin
      small_value = {small_pick[0] || small_pick[2] || small_pick[4] || small_pick[7], 32'd0};
      for (int slot = 0; slot < 9; slot++) begin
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
  assign send_records = !wr_full && !settling && (enough || stale);
  assign send_mark = !wr_full && !settling && !send_records && (idle == 4'd15) && recording;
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

    always_comb begin
      picked = 33'd0;
      for (int column = 0; column < COLUMNS; column++) begin
        picked = picked | ({33{head[2:0] + 3'(lane) == 3'(column)}} & column_entry[column]);
      end
    end

    assign lane_entry[lane] = picked;
    assign lane_start[lane] = ({1'b0, taken} > 3'(lane)) && picked[32];
  end

  // A record that starts in the third lane has its ts16 in the slot after the word
  always_comb begin
    beyond_period = 2'd0;
    for (int column = 0; column < COLUMNS; column++) begin
      beyond_period = beyond_period | ({2{head[2:0] + 3'd3 == 3'(column)}} & column_entry[column][31:30]);
    end
  end

  assign lane_period[0] = periods(word_time[15:14], lane_entry[1][31:30]);
  assign lane_period[1] = periods(word_time[15:14], lane_entry[2][31:30]);
  assign lane_period[2] = periods(word_time[15:14], beyond_period);

  // Drop from the word the purged records: those of the purge region past any live remainder at its front,
  // and from the first record that starts on, those of a purge decided in this cycle
  for (genvar lane = 0; lane < 3; lane++) begin : g_drop
    logic used;
    logic started;
    logic in_region;

    assign used = {1'b0, taken} > 3'(lane);
    assign started = lane_start[0] || ((lane >= 1) && lane_start[1]) || ((lane >= 2) && lane_start[2]);
    assign in_region = 6'(lane) < region;
    assign lane_dropped[lane] = used && ((in_region && (purge_begun || started)) || (purge && started));
    assign lane_sent[lane] = used && !lane_dropped[lane];
    assign word_slot[lane] = lane_sent[lane] ? lane_entry[lane][31:0] : 32'd0;
    assign word_start[lane] = lane_sent[lane] && lane_start[lane];
  end

  assign word_any = lane_sent[0] || lane_sent[1] || lane_sent[2];
  assign first_start = word_start[0] ? 2'd0 : word_start[1] ? 2'd1 : word_start[2] ? 2'd2 : 2'd3;

  // Sort the records that start in the word: dropped, or sent by the period of their capture and by type
  always_comb begin
    dropped_starts = 2'd0;
    sent_counted = 2'd0;
    sent_new = 2'd0;
    sent_old = 2'd0;
    loss_started = 3'd0;
    sent_flush = 1'b0;
    banked_started = 2'd0;
    for (int lane = 0; lane < 3; lane++) begin
      if (lane_start[lane] && (((lane_entry[lane][31:28] == TYPE_DATA) && !lane_entry[lane][27]) || (((lane_entry[lane][31:28] == TYPE_COMMAND) || (lane_entry[lane][31:28] == TYPE_COMMAND_ROW)) && ((lane_entry[lane][27:24] == CODE_ACT) || (lane_entry[lane][27:24] == CODE_WR) || (lane_entry[lane][27:24] == CODE_RD) || (lane_entry[lane][27:24] == CODE_WRP) || (lane_entry[lane][27:24] == CODE_REF) || (lane_entry[lane][27:24] == CODE_PRE))))) begin
        banked_started = banked_started + 2'd1;
      end
      if (lane_dropped[lane] && lane_start[lane]) begin
        dropped_starts = dropped_starts + 2'd1;
      end
      if (word_start[lane]) begin
        if (lane_period[lane] == 2'd0) begin
          sent_new = sent_new + 2'd1;
        end
        if (lane_period[lane] == 2'd1) begin
          sent_old = sent_old + 2'd1;
        end
        if (lane_entry[lane][31:28] == {1'b0, TYPE_LOSS}) begin
          loss_started[lane] = 1'b1;
        end
        if (lane_entry[lane][31:28] == {1'b0, TYPE_FLUSH}) begin
          sent_flush = 1'b1;
        end
        if ((lane_entry[lane][31:28] != {1'b0, TYPE_LOSS}) && (lane_entry[lane][31:28] != {1'b0, TYPE_FLUSH})) begin
          sent_counted = sent_counted + 2'd1;
        end
      end
    end
  end

  // Follow the purge region as its slots are read.
  // In the cycle after a purge it is every unread slot, all that were accepted up to the purge.
  assign region = purge_load ? 6'(SLOTS) - free : purge_slots;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      purge_load <= 1'b0;
      purge_slots <= 6'd0;
      purge_begun <= 1'b0;
    end else begin
      purge_load <= purge;
      if (region > {4'd0, taken}) begin
        purge_slots <= region - {4'd0, taken};
        purge_begun <= purge_begun || (dropped_starts != 2'd0);
      end else begin
        purge_slots <= 6'd0;
        purge_begun <= purge && (dropped_starts != 2'd0);
      end
    end
  end

  // Register the word for the stream FIFO; a word of purged slots only is not written
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      wr_en <= 1'b0;
    end else begin
      wr_en <= (send_records && word_any) || send_mark;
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
      wr_data <= {64'd0, word_time, 2'd0, 2'd3, 2'd1, 2'd0, word_time[23:0]};
    end else begin
      wr_data <= {word_slot[2], word_slot[1], word_slot[0], 2'd0, first_start, 2'd0, 2'd0, word_time[23:0]};
    end
  end

endmodule
