// Sienna-MCC top level
module sienna_top (
  input  logic         ch_clk0,
  input  logic         ch_rst_n0,
  input  logic [127:0] phy0_dq,
  input  logic         phy0_dq_valid,
  input  logic [31:0]  phy0_ca,
  input  logic         ch_clk1,
  input  logic         ch_rst_n1,
  input  logic [127:0] phy1_dq,
  input  logic         phy1_dq_valid,
  input  logic [31:0]  phy1_ca,
  input  logic         ch_clk2,
  input  logic         ch_rst_n2,
  input  logic [127:0] phy2_dq,
  input  logic         phy2_dq_valid,
  input  logic [31:0]  phy2_ca,
  input  logic         ch_clk3,
  input  logic         ch_rst_n3,
  input  logic [127:0] phy3_dq,
  input  logic         phy3_dq_valid,
  input  logic [31:0]  phy3_ca,
  input  logic         mrg_clk,
  input  logic         mrg_rst_n,
  input  logic         host_clk,
  input  logic         host_rst_n,
  output logic [511:0] rec_data,
  output logic         rec_valid,
  input  logic         rec_ready,
  input  logic [63:0]  cfg_data,
  input  logic         cfg_valid,
  output logic         cfg_ready,
  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  logic                   top_mrg_clk;
  logic                   top_host_clk;
  logic                   restart;
  logic                   merge_flush;
  logic                   host_flush;
  logic                   host_reset;
  logic                   read_reset;
  logic                   read_flush;
  logic [31:0]            ts_gray;
  logic                   wrap;
  logic [7:0]             timestamp_high;
  logic [31:0]            timestamp_low;
  logic [3:0][127:0]      pcfg_data;
  logic [3:0][3:0]        pcfg_gen;
  logic [3:0]             enable;
  logic [7:0]             tctrl;
  logic [1:0]             tctrl_gen;
  logic [7:0]             idle_limit;
  logic [3:0]             enable_seen;
  logic [3:0][127:0]      strm_data;
  logic [3:0]             strm_valid;
  logic [3:0]             strm_ready;
  logic [3:0]             stat_live;
  logic [3:0]             stat_flushing;
  logic [3:0]             participate;
  logic [3:0]             participate_next;
  logic [3:0][2:0]        held;
  logic [3:0][2:0]        head;
  logic [3:0][2:0]        visible;
  logic [3:0][2:0][23:0]  entry_time;
  logic [3:0][23:0]       floor_time;
  logic [3:0]             arrival_word;
  logic [3:0]             arrival_any;
  logic [3:0][23:0]       arrival_time;
  logic [3:0][2:0]        arrival_entry;
  logic [3:0][2:0][127:0] entry_data;
  logic [3:0][2:0]        take;
  logic [3:0][2:0][1:0]   rank;
  logic [3:0]             eligible_count;
  logic                   wrap_clear;
  logic [3:0]             free_lanes;
  logic                   reset_epoch_next;
  logic                   wrap_epoch_next;
  logic                   write_enable;
  logic [511:0]           write_data;
  logic [7:0]             read_ptr_seen;
  logic                   fifo_valid;
  logic [511:0]           fifo_data;
  logic                   fifo_ready;

  // Select the test clock for the top's own sinks in scan mode
  sienna_clk_mux u_mrg_clk_mux (
    .clk_func (mrg_clk),
    .clk_test (scan_clk),
    .test_mode(scan_mode),
    .clk_out  (top_mrg_clk)
  );

  sienna_clk_mux u_host_clk_mux (
    .clk_func (host_clk),
    .clk_test (scan_clk),
    .test_mode(scan_mode),
    .clk_out  (top_host_clk)
  );

  // Synchronize the resets
  top_reset u_reset (
    .mrg_clk    (top_mrg_clk),
    .host_clk   (top_host_clk),
    .mrg_rst_n  (mrg_rst_n),
    .host_rst_n (host_rst_n),
    .scan_mode  (scan_mode),
    .restart    (restart),
    .merge_flush(merge_flush),
    .host_flush (host_flush),
    .host_reset (host_reset),
    .read_reset (read_reset)
  );

  // Count time
  top_ts_counter u_ts_counter (
    .clk           (top_mrg_clk),
    .restart       (restart),
    .ts_gray       (ts_gray),
    .wrap          (wrap),
    .timestamp_high(timestamp_high),
    .timestamp_low (timestamp_low)
  );

  // Decode configuration packets
  top_cfg u_cfg (
    .clk      (top_host_clk),
    .reset    (host_reset),
    .scan_en  (scan_en),
    .cfg_data (cfg_data),
    .cfg_valid(cfg_valid),
    .cfg_ready(cfg_ready),
    .pcfg_data(pcfg_data),
    .pcfg_gen (pcfg_gen),
    .enable   (enable),
    .tctrl    (tctrl),
    .tctrl_gen(tctrl_gen)
  );

  top_cfg_cross u_cfg_cross (
    .clk        (top_mrg_clk),
    .flush      (merge_flush),
    .tctrl      (tctrl),
    .tctrl_gen  (tctrl_gen),
    .enable     (enable),
    .idle_limit (idle_limit),
    .enable_seen(enable_seen)
  );

  // Connect subchannel 0 and its landing stage
  sienna_part u_part0 (
    .ch_clk       (ch_clk0),
    .ch_rst_n     (ch_rst_n0),
    .phy_dq       (phy0_dq),
    .phy_dq_valid (phy0_dq_valid),
    .phy_ca       (phy0_ca),
    .mrg_clk      (mrg_clk),
    .mrg_rst_n    (mrg_rst_n),
    .strm_data    (strm_data[0]),
    .strm_valid   (strm_valid[0]),
    .strm_ready   (strm_ready[0]),
    .ts_gray      (ts_gray),
    .pcfg_data    (pcfg_data[0]),
    .pcfg_gen     (pcfg_gen[0]),
    .host_flush   (host_flush),
    .stat_live    (stat_live[0]),
    .stat_flushing(stat_flushing[0]),
    .scan_clk     (scan_clk),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3:0]),
    .scan_out     (scan_out[3:0])
  );

  top_landing u_landing0 (
    .clk             (top_mrg_clk),
    .flush           (merge_flush),
    .restart         (restart),
    .scan_en         (scan_en),
    .strm_data       (strm_data[0]),
    .strm_valid      (strm_valid[0]),
    .strm_ready      (strm_ready[0]),
    .enable          (enable_seen[0]),
    .stat_live       (stat_live[0]),
    .stat_flushing   (stat_flushing[0]),
    .take            (take[0]),
    .participate     (participate[0]),
    .participate_next(participate_next[0]),
    .held            (held[0]),
    .head            (head[0]),
    .visible         (visible[0]),
    .entry_time      (entry_time[0]),
    .floor_time      (floor_time[0]),
    .arrival_word    (arrival_word[0]),
    .arrival_any     (arrival_any[0]),
    .arrival_time    (arrival_time[0]),
    .arrival_entry   (arrival_entry[0]),
    .entry_data      (entry_data[0])
  );

  // Connect subchannel 1 and its landing stage
  sienna_part u_part1 (
    .ch_clk       (ch_clk1),
    .ch_rst_n     (ch_rst_n1),
    .phy_dq       (phy1_dq),
    .phy_dq_valid (phy1_dq_valid),
    .phy_ca       (phy1_ca),
    .mrg_clk      (mrg_clk),
    .mrg_rst_n    (mrg_rst_n),
    .strm_data    (strm_data[1]),
    .strm_valid   (strm_valid[1]),
    .strm_ready   (strm_ready[1]),
    .ts_gray      (ts_gray),
    .pcfg_data    (pcfg_data[1]),
    .pcfg_gen     (pcfg_gen[1]),
    .host_flush   (host_flush),
    .stat_live    (stat_live[1]),
    .stat_flushing(stat_flushing[1]),
    .scan_clk     (scan_clk),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:4]),
    .scan_out     (scan_out[7:4])
  );

  top_landing u_landing1 (
    .clk             (top_mrg_clk),
    .flush           (merge_flush),
    .restart         (restart),
    .scan_en         (scan_en),
    .strm_data       (strm_data[1]),
    .strm_valid      (strm_valid[1]),
    .strm_ready      (strm_ready[1]),
    .enable          (enable_seen[1]),
    .stat_live       (stat_live[1]),
    .stat_flushing   (stat_flushing[1]),
    .take            (take[1]),
    .participate     (participate[1]),
    .participate_next(participate_next[1]),
    .held            (held[1]),
    .head            (head[1]),
    .visible         (visible[1]),
    .entry_time      (entry_time[1]),
    .floor_time      (floor_time[1]),
    .arrival_word    (arrival_word[1]),
    .arrival_any     (arrival_any[1]),
    .arrival_time    (arrival_time[1]),
    .arrival_entry   (arrival_entry[1]),
    .entry_data      (entry_data[1])
  );

  // Connect subchannel 2 and its landing stage
  sienna_part u_part2 (
    .ch_clk       (ch_clk2),
    .ch_rst_n     (ch_rst_n2),
    .phy_dq       (phy2_dq),
    .phy_dq_valid (phy2_dq_valid),
    .phy_ca       (phy2_ca),
    .mrg_clk      (mrg_clk),
    .mrg_rst_n    (mrg_rst_n),
    .strm_data    (strm_data[2]),
    .strm_valid   (strm_valid[2]),
    .strm_ready   (strm_ready[2]),
    .ts_gray      (ts_gray),
    .pcfg_data    (pcfg_data[2]),
    .pcfg_gen     (pcfg_gen[2]),
    .host_flush   (host_flush),
    .stat_live    (stat_live[2]),
    .stat_flushing(stat_flushing[2]),
    .scan_clk     (scan_clk),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[11:8]),
    .scan_out     (scan_out[11:8])
  );

  top_landing u_landing2 (
    .clk             (top_mrg_clk),
    .flush           (merge_flush),
    .restart         (restart),
    .scan_en         (scan_en),
    .strm_data       (strm_data[2]),
    .strm_valid      (strm_valid[2]),
    .strm_ready      (strm_ready[2]),
    .enable          (enable_seen[2]),
    .stat_live       (stat_live[2]),
    .stat_flushing   (stat_flushing[2]),
    .take            (take[2]),
    .participate     (participate[2]),
    .participate_next(participate_next[2]),
    .held            (held[2]),
    .head            (head[2]),
    .visible         (visible[2]),
    .entry_time      (entry_time[2]),
    .floor_time      (floor_time[2]),
    .arrival_word    (arrival_word[2]),
    .arrival_any     (arrival_any[2]),
    .arrival_time    (arrival_time[2]),
    .arrival_entry   (arrival_entry[2]),
    .entry_data      (entry_data[2])
  );

  // Connect subchannel 3 and its landing stage
  sienna_part u_part3 (
    .ch_clk       (ch_clk3),
    .ch_rst_n     (ch_rst_n3),
    .phy_dq       (phy3_dq),
    .phy_dq_valid (phy3_dq_valid),
    .phy_ca       (phy3_ca),
    .mrg_clk      (mrg_clk),
    .mrg_rst_n    (mrg_rst_n),
    .strm_data    (strm_data[3]),
    .strm_valid   (strm_valid[3]),
    .strm_ready   (strm_ready[3]),
    .ts_gray      (ts_gray),
    .pcfg_data    (pcfg_data[3]),
    .pcfg_gen     (pcfg_gen[3]),
    .host_flush   (host_flush),
    .stat_live    (stat_live[3]),
    .stat_flushing(stat_flushing[3]),
    .scan_clk     (scan_clk),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:12]),
    .scan_out     (scan_out[15:12])
  );

  top_landing u_landing3 (
    .clk             (top_mrg_clk),
    .flush           (merge_flush),
    .restart         (restart),
    .scan_en         (scan_en),
    .strm_data       (strm_data[3]),
    .strm_valid      (strm_valid[3]),
    .strm_ready      (strm_ready[3]),
    .enable          (enable_seen[3]),
    .stat_live       (stat_live[3]),
    .stat_flushing   (stat_flushing[3]),
    .take            (take[3]),
    .participate     (participate[3]),
    .participate_next(participate_next[3]),
    .held            (held[3]),
    .head            (head[3]),
    .visible         (visible[3]),
    .entry_time      (entry_time[3]),
    .floor_time      (floor_time[3]),
    .arrival_word    (arrival_word[3]),
    .arrival_any     (arrival_any[3]),
    .arrival_time    (arrival_time[3]),
    .arrival_entry   (arrival_entry[3]),
    .entry_data      (entry_data[3])
  );

  // Merge the four streams
  top_merger u_merger (
    .clk             (top_mrg_clk),
    .participate     (participate),
    .participate_next(participate_next),
    .held            (held),
    .head            (head),
    .visible         (visible),
    .entry_time      (entry_time),
    .floor_time      (floor_time),
    .arrival_word    (arrival_word),
    .arrival_any     (arrival_any),
    .arrival_time    (arrival_time),
    .arrival_entry   (arrival_entry),
    .free_lanes      (free_lanes),
    .reset_epoch_next(reset_epoch_next),
    .wrap_epoch_next (wrap_epoch_next),
    .take            (take),
    .rank            (rank),
    .eligible_count  (eligible_count),
    .wrap_clear      (wrap_clear)
  );

  top_assembler u_assembler (
    .clk             (top_mrg_clk),
    .flush           (merge_flush),
    .scan_en         (scan_en),
    .take            (take),
    .rank            (rank),
    .eligible_count  (eligible_count),
    .wrap_clear      (wrap_clear),
    .idle_limit      (idle_limit),
    .wrap            (wrap),
    .timestamp_high  (timestamp_high),
    .timestamp_low   (timestamp_low),
    .read_ptr        (read_ptr_seen),
    .entry_data      (entry_data),
    .free_lanes      (free_lanes),
    .reset_epoch_next(reset_epoch_next),
    .wrap_epoch_next (wrap_epoch_next),
    .write_enable    (write_enable),
    .write_data      (write_data)
  );

  // Cross to the fabric clock
  top_out_fifo u_out_fifo (
    .write_clk    (top_mrg_clk),
    .write_flush  (merge_flush),
    .write_enable (write_enable),
    .write_data   (write_data),
    .read_ptr_seen(read_ptr_seen),
    .read_clk     (top_host_clk),
    .read_reset   (read_reset),
    .read_flush   (read_flush),
    .out_valid    (fifo_valid),
    .out_data     (fifo_data),
    .out_ready    (fifo_ready)
  );

  top_fabric_port u_fabric_port (
    .clk      (top_host_clk),
    .reset    (host_reset),
    .flush    (read_flush),
    .scan_en  (scan_en),
    .in_valid (fifo_valid),
    .in_data  (fifo_data),
    .in_ready (fifo_ready),
    .rec_data (rec_data),
    .rec_valid(rec_valid),
    .rec_ready(rec_ready)
  );

  // Leave the top's own chains to the scan insertion
  assign scan_out[19:16] = 4'b0000;

endmodule
