// Subchannel partition
module sienna_part #(
  parameter int BANKS = 32
) (
  input  logic         ch_clk,
  input  logic         ch_rst_n,
  input  logic [127:0] phy_dq,
  input  logic         phy_dq_valid,
  input  logic [31:0]  phy_ca,
  input  logic         mrg_clk,
  input  logic         mrg_rst_n,
  output logic [127:0] strm_data,
  output logic         strm_valid,
  input  logic         strm_ready,
  input  logic [31:0]  ts_gray,
  input  logic [127:0] pcfg_data,
  input  logic [3:0]   pcfg_gen,
  input  logic         host_flush,
  output logic         stat_live,
  output logic         stat_flushing,
  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  logic         ch_clk_muxed;
  logic         mrg_clk_muxed;
  logic         ch_rst_n_synced;
  logic         mrg_rst_n_synced;
  logic         ch_rst_n_on_mrg;
  logic         ch_rst;
  logic         mrg_rst;
  logic         ch_rst_seen;

  logic [127:0] cap_dq;
  logic         cap_dq_valid;
  logic [31:0]  cap_ca;
  logic [31:0]  cap_ts;
  logic [10:0]  cap_cycle;

  logic         cmd_valid;
  logic [3:0]   cmd_code;
  logic         cmd_rank;
  logic [2:0]   cmd_bg;
  logic [1:0]   cmd_ba;
  logic [1:0]   cmd_scope;
  logic [17:0]  cmd_row;
  logic [8:0]   cmd_col;
  logic         cmd_ap;
  logic [10:0]  cmd_arg;
  logic [15:0]  cmd_arg2;
  logic         cmd_cs_both;
  logic         cmd_sample;
  logic [11:0]  cmd_time;
  logic [15:0]  cmd_ts16;
  logic         cmd_drop;
  logic         tag_push;
  logic [1:0]   tag_kind;
  logic [5:0]   tag_bank;
  logic [8:0]   tag_col;
  logic [10:0]  tag_due;
  logic [10:0]  tag_first;

  logic         crec_valid;
  logic [3:0]   crec_code;
  logic         crec_sample;
  logic [5:0]   crec_bank;
  logic [5:0]   crec_flags;
  logic [10:0]  crec_arg;
  logic [15:0]  crec_arg2;
  logic [15:0]  crec_ts16;
  logic         crec_column;
  logic [17:0]  crec_row;
  logic         crec_allbank;

  logic         lv_rd;
  logic [5:0]   lv_bank;
  logic         brst_valid;
  logic [1:0]   brst_kind;
  logic [5:0]   brst_bank;
  logic [8:0]   brst_col;
  logic [15:0]  brst_ts16;
  logic [511:0] brst_data;
  logic         miss_valid;
  logic [1:0]   miss_kind;
  logic [5:0]   miss_bank;
  logic [8:0]   miss_col;
  logic [15:0]  miss_ts16;
  logic         tag_drop;

  logic         drec_valid;
  logic [1:0]   drec_kind;
  logic         drec_whole;
  logic [5:0]   drec_bank;
  logic [8:0]   drec_col;
  logic [15:0]  drec_ts16;
  logic [15:0]  drec_mask;
  logic [4:0]   drec_count;
  logic [511:0] drec_words;
  logic         drec_drop;
  logic [5:0]   drec_drop_bank;

  logic         cfg_enable;
  logic [7:0]   cfg_rl;
  logic [7:0]   cfg_wl;
  logic [9:0]   cfg_trcd;
  logic [9:0]   cfg_trp;
  logic [9:0]   cfg_tras;
  logic [9:0]   cfg_trtp;
  logic [9:0]   cfg_twr;
  logic [9:0]   cfg_trfc;
  logic         cfg_rec_req;
  logic [3:0]   cfg_rec_gen;
  logic         cfg_rec_reset;

  logic         flush;
  logic [1:0]   flush_cause;
  logic         rd_flush;
  logic         rd_holding;
  logic         wr_en;
  logic [127:0] wr_data;
  logic         wr_full;
  logic [23:0]  strm_loss_sum;

  // Select scan_clk at both clock roots in test mode
  sienna_clk_mux u_ch_clk_mux (
    .clk_func (ch_clk),
    .clk_test (scan_clk),
    .test_mode(scan_mode),
    .clk_out  (ch_clk_muxed)
  );

  sienna_clk_mux u_mrg_clk_mux (
    .clk_func (mrg_clk),
    .clk_test (scan_clk),
    .test_mode(scan_mode),
    .clk_out  (mrg_clk_muxed)
  );

  // Synchronize the reset of each domain, and the ch_clk reset once more on mrg_clk for the FIFO read side
  sienna_rst_sync u_ch_rst_sync (
    .clk      (ch_clk_muxed),
    .rst_n_in (ch_rst_n),
    .test_mode(scan_mode),
    .rst_n_out(ch_rst_n_synced)
  );

  sienna_rst_sync u_mrg_rst_sync (
    .clk      (mrg_clk_muxed),
    .rst_n_in (mrg_rst_n),
    .test_mode(scan_mode),
    .rst_n_out(mrg_rst_n_synced)
  );

  sienna_rst_sync u_ch_rst_mrg_sync (
    .clk      (mrg_clk_muxed),
    .rst_n_in (ch_rst_n),
    .test_mode(scan_mode),
    .rst_n_out(ch_rst_n_on_mrg)
  );

  assign ch_rst = !ch_rst_n_synced;
  assign mrg_rst = !mrg_rst_n_synced;
  assign ch_rst_seen = !ch_rst_n_on_mrg;

  // Capture the PHY bus and stamp each cycle
  part_capture u_capture (
    .clk         (ch_clk_muxed),
    .rst         (ch_rst),
    .phy_dq      (phy_dq),
    .phy_dq_valid(phy_dq_valid),
    .phy_ca      (phy_ca),
    .ts_gray     (ts_gray),
    .cap_dq      (cap_dq),
    .cap_dq_valid(cap_dq_valid),
    .cap_ca      (cap_ca),
    .cap_ts      (cap_ts),
    .cap_cycle   (cap_cycle)
  );

  // Decode commands and push burst tags
  part_cmd_decode u_cmd_decode (
    .clk        (ch_clk_muxed),
    .rst        (ch_rst),
    .cap_ca     (cap_ca),
    .cap_cycle  (cap_cycle),
    .cap_ts     (cap_ts),
    .cfg_rl     (cfg_rl),
    .cfg_wl     (cfg_wl),
    .cmd_valid  (cmd_valid),
    .cmd_code   (cmd_code),
    .cmd_rank   (cmd_rank),
    .cmd_bg     (cmd_bg),
    .cmd_ba     (cmd_ba),
    .cmd_scope  (cmd_scope),
    .cmd_row    (cmd_row),
    .cmd_col    (cmd_col),
    .cmd_ap     (cmd_ap),
    .cmd_arg    (cmd_arg),
    .cmd_arg2   (cmd_arg2),
    .cmd_cs_both(cmd_cs_both),
    .cmd_sample (cmd_sample),
    .cmd_time   (cmd_time),
    .cmd_ts16   (cmd_ts16),
    .cmd_drop   (cmd_drop),
    .tag_push   (tag_push),
    .tag_kind   (tag_kind),
    .tag_bank   (tag_bank),
    .tag_col    (tag_col),
    .tag_due    (tag_due),
    .tag_first  (tag_first)
  );

  // Track the state of every bank
  part_tracker #(
    .BANKS(BANKS)
  ) u_tracker (
    .clk         (ch_clk_muxed),
    .rst         (ch_rst),
    .scan_en     (scan_en),
    .cmd_valid   (cmd_valid),
    .cmd_code    (cmd_code),
    .cmd_rank    (cmd_rank),
    .cmd_bg      (cmd_bg),
    .cmd_ba      (cmd_ba),
    .cmd_scope   (cmd_scope),
    .cmd_row     (cmd_row),
    .cmd_col     (cmd_col),
    .cmd_ap      (cmd_ap),
    .cmd_arg     (cmd_arg),
    .cmd_arg2    (cmd_arg2),
    .cmd_cs_both (cmd_cs_both),
    .cmd_sample  (cmd_sample),
    .cmd_time    (cmd_time),
    .cmd_ts16    (cmd_ts16),
    .cap_cycle   (cap_cycle),
    .cfg_trcd    (cfg_trcd),
    .cfg_trp     (cfg_trp),
    .cfg_tras    (cfg_tras),
    .cfg_trtp    (cfg_trtp),
    .cfg_twr     (cfg_twr),
    .cfg_trfc    (cfg_trfc),
    .crec_valid  (crec_valid),
    .crec_code   (crec_code),
    .crec_sample (crec_sample),
    .crec_bank   (crec_bank),
    .crec_flags  (crec_flags),
    .crec_arg    (crec_arg),
    .crec_arg2   (crec_arg2),
    .crec_ts16   (crec_ts16),
    .crec_column (crec_column),
    .crec_row    (crec_row),
    .crec_allbank(crec_allbank)
  );

  // Stage bursts and match them to tags
  part_burst u_burst (
    .clk         (ch_clk_muxed),
    .rst         (ch_rst),
    .cap_dq      (cap_dq),
    .cap_dq_valid(cap_dq_valid),
    .cap_cycle   (cap_cycle),
    .cap_ts      (cap_ts),
    .tag_push    (tag_push),
    .tag_kind    (tag_kind),
    .tag_bank    (tag_bank),
    .tag_col     (tag_col),
    .tag_due     (tag_due),
    .tag_first   (tag_first),
    .lv_rd       (lv_rd),
    .lv_bank     (lv_bank),
    .brst_valid  (brst_valid),
    .brst_kind   (brst_kind),
    .brst_bank   (brst_bank),
    .brst_col    (brst_col),
    .brst_ts16   (brst_ts16),
    .brst_data   (brst_data),
    .miss_valid  (miss_valid),
    .miss_kind   (miss_kind),
    .miss_bank   (miss_bank),
    .miss_col    (miss_col),
    .miss_ts16   (miss_ts16),
    .tag_drop    (tag_drop)
  );

  // Code each burst against its bank's previous one
  part_delta u_delta (
    .clk           (ch_clk_muxed),
    .rst           (ch_rst),
    .scan_en       (scan_en),
    .lv_rd         (lv_rd),
    .lv_bank       (lv_bank),
    .brst_valid    (brst_valid),
    .brst_kind     (brst_kind),
    .brst_bank     (brst_bank),
    .brst_col      (brst_col),
    .brst_ts16     (brst_ts16),
    .brst_data     (brst_data),
    .flush         (flush),
    .cfg_enable    (cfg_enable),
    .drec_drop     (drec_drop),
    .drec_drop_bank(drec_drop_bank),
    .drec_valid    (drec_valid),
    .drec_kind     (drec_kind),
    .drec_whole    (drec_whole),
    .drec_bank     (drec_bank),
    .drec_col      (drec_col),
    .drec_ts16     (drec_ts16),
    .drec_mask     (drec_mask),
    .drec_count    (drec_count),
    .drec_words    (drec_words)
  );

  // Pack records into stream words
  part_packer u_packer (
    .clk           (ch_clk_muxed),
    .rst           (ch_rst),
    .scan_en       (scan_en),
    .flush         (flush),
    .flush_cause   (flush_cause),
    .cfg_enable    (cfg_enable),
    .cap_ts        (cap_ts),
    .crec_valid    (crec_valid),
    .crec_code     (crec_code),
    .crec_sample   (crec_sample),
    .crec_bank     (crec_bank),
    .crec_flags    (crec_flags),
    .crec_arg      (crec_arg),
    .crec_arg2     (crec_arg2),
    .crec_ts16     (crec_ts16),
    .crec_column   (crec_column),
    .crec_row      (crec_row),
    .crec_allbank  (crec_allbank),
    .miss_valid    (miss_valid),
    .miss_kind     (miss_kind),
    .miss_bank     (miss_bank),
    .miss_col      (miss_col),
    .miss_ts16     (miss_ts16),
    .drec_valid    (drec_valid),
    .drec_kind     (drec_kind),
    .drec_whole    (drec_whole),
    .drec_bank     (drec_bank),
    .drec_col      (drec_col),
    .drec_ts16     (drec_ts16),
    .drec_mask     (drec_mask),
    .drec_count    (drec_count),
    .drec_words    (drec_words),
    .drec_drop     (drec_drop),
    .drec_drop_bank(drec_drop_bank),
    .cmd_drop      (cmd_drop),
    .tag_drop      (tag_drop),
    .cfg_rec_req   (cfg_rec_req),
    .cfg_rec_gen   (cfg_rec_gen),
    .cfg_rec_reset (cfg_rec_reset),
    .wr_en         (wr_en),
    .wr_data       (wr_data),
    .wr_full       (wr_full),
    .port_loss_sum (strm_loss_sum)
  );

  // Carry the words to mrg_clk
  part_strm_fifo u_strm_fifo (
    .scan_en   (scan_en),
    .wr_clk    (ch_clk_muxed),
    .wr_rst    (ch_rst),
    .wr_flush  (flush),
    .wr_en     (wr_en),
    .wr_data   (wr_data),
    .wr_full   (wr_full),
    .rd_clk    (mrg_clk_muxed),
    .rd_rst    (mrg_rst),
    .rd_flush  (rd_flush),
    .rd_ch_rst (ch_rst_seen),
    .strm_ready(strm_ready),
    .strm_data (strm_data),
    .strm_valid(strm_valid),
    .rd_loss_sum(strm_loss_sum),
    .rd_holding(rd_holding)
  );

  // Handle flushes, clock activity and status
  part_flush_ctl u_flush_ctl (
    .ch_clk       (ch_clk_muxed),
    .ch_rst       (ch_rst),
    .flush        (flush),
    .flush_cause  (flush_cause),
    .mrg_clk      (mrg_clk_muxed),
    .mrg_rst      (mrg_rst),
    .ch_rst_seen  (ch_rst_seen),
    .host_flush   (host_flush),
    .rd_holding   (rd_holding),
    .rd_flush     (rd_flush),
    .stat_live    (stat_live),
    .stat_flushing(stat_flushing)
  );

  // Apply the configuration image
  part_cfg_shadow u_cfg_shadow (
    .clk          (ch_clk_muxed),
    .rst          (ch_rst),
    .flush        (flush),
    .mrg_clk      (mrg_clk_muxed),
    .ch_rst_seen  (ch_rst_seen),
    .pcfg_data    (pcfg_data),
    .pcfg_gen     (pcfg_gen),
    .cfg_enable   (cfg_enable),
    .cfg_rl       (cfg_rl),
    .cfg_wl       (cfg_wl),
    .cfg_trcd     (cfg_trcd),
    .cfg_trp      (cfg_trp),
    .cfg_tras     (cfg_tras),
    .cfg_trtp     (cfg_trtp),
    .cfg_twr      (cfg_twr),
    .cfg_trfc     (cfg_trfc),
    .cfg_rec_req  (cfg_rec_req),
    .cfg_rec_gen  (cfg_rec_gen),
    .cfg_rec_reset(cfg_rec_reset)
  );

  // Leave the scan chains to the flow, which stitches them after synthesis
  assign scan_out = 4'b0000;

endmodule
