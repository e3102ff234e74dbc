// Flush and activity control
module part_flush_ctl (
  input  logic       ch_clk,
  input  logic       ch_rst,
  output logic       flush,
  output logic [1:0] flush_cause,
  input  logic       mrg_clk,
  input  logic       mrg_rst,
  input  logic       ch_rst_seen,
  input  logic       host_flush,
  input  logic       rd_holding,
  output logic       rd_flush,
  output logic       stat_live,
  output logic       stat_flushing
);

  localparam logic [1:0] CAUSE_MRG = 2'd1;
  localparam logic [1:0] CAUSE_HOST = 2'd2;

  logic       pending;
  logic       request;
  logic       ack_seen;
  logic       flush_seen;
  logic       launch;
  logic       done;
  logic [1:0] next_cause;
  logic [1:0] request_cause;
  logic [1:0] reset_hold;
  logic       toggle_seen;
  logic       toggle_last;
  logic [3:0] quiet;

  logic       request_seen;
  logic [1:0] cause_seen;
  logic [2:0] flush_length;
  logic       ack;
  logic [1:0] activity;

  // Hold a flush request from mrg_rst or host_flush until the ch_clk side has flushed.
  // A new request waits until both flush and acknowledge are seen low, because mrg_rst can
  // withdraw a request mid-flush and only the ch_clk side knows when it has seen that.
  assign launch = pending && !request && !ack_seen && !flush_seen;
  assign done = request && ack_seen && !host_flush;

  always_ff @(posedge mrg_clk) begin
    if (mrg_rst) begin
      pending <= 1'b1;
      request <= 1'b0;
      next_cause <= CAUSE_MRG;
      request_cause <= CAUSE_MRG;
    end else begin
      if (host_flush) begin
        pending <= 1'b1;
      end else if (done) begin
        pending <= 1'b0;
      end
      if (launch) begin
        request <= 1'b1;
      end else if (done) begin
        request <= 1'b0;
      end
      if (host_flush && !pending) begin
        next_cause <= CAUSE_HOST;
      end
      if (launch) begin
        request_cause <= next_cause;
      end
    end
  end

  sienna_sync u_ack_sync (
    .clk(mrg_clk),
    .d  (ack),
    .q  (ack_seen)
  );

  sienna_sync u_flush_sync (
    .clk(mrg_clk),
    .d  (flush),
    .q  (flush_seen)
  );

  // Keep the read side empty two cycles past a ch_rst_n reset, until the cleared write pointer has crossed
  always_ff @(posedge mrg_clk) begin
    if (ch_rst_seen) begin
      reset_hold <= 2'b11;
    end else if (mrg_rst) begin
      reset_hold <= 2'b00;
    end else begin
      reset_hold <= {reset_hold[0], 1'b0};
    end
  end

  assign rd_flush = pending || ch_rst_seen || reset_hold[1];

  always_ff @(posedge mrg_clk) begin
    stat_flushing <= rd_flush || mrg_rst;
  end

  // Watch the ch_clk activity toggle
  sienna_sync u_activity_sync (
    .clk(mrg_clk),
    .d  (activity[1]),
    .q  (toggle_seen)
  );

  always_ff @(posedge mrg_clk) begin
    toggle_last <= toggle_seen;
    if (mrg_rst || (toggle_seen != toggle_last)) begin
      quiet <= 4'd0;
    end else if (quiet != 4'd8) begin
      quiet <= quiet + 4'd1;
    end
  end

  // Leave the merge in reset, or once a stopped partition has drained, and join on the next word
  always_ff @(posedge mrg_clk) begin
    if (mrg_rst || ch_rst_seen || reset_hold[1]) begin
      stat_live <= 1'b0;
    end else if (rd_holding) begin
      stat_live <= 1'b1;
    end else if (quiet == 4'd8) begin
      stat_live <= 1'b0;
    end
  end

  // Flush on ch_clk while the request stands, and acknowledge after eight cycles of it.
  // The minimum length clears every record stamped before a timestamp restart.
  // The acknowledge falls together with flush, so that it is never seen after flush.
  sienna_sync u_request_sync (
    .clk(ch_clk),
    .d  (request),
    .q  (request_seen)
  );

  sienna_sync #(.WIDTH(2)) u_cause_sync (
    .clk(ch_clk),
    .d  (request_cause),
    .q  (cause_seen)
  );

  always_ff @(posedge ch_clk) begin
    if (ch_rst) begin
      flush <= 1'b0;
      flush_cause <= 2'd0;
      flush_length <= 3'd0;
      ack <= 1'b0;
    end else begin
      flush <= request_seen;
      flush_cause <= cause_seen;
      if (!flush) begin
        flush_length <= 3'd0;
      end else if (flush_length != 3'd7) begin
        flush_length <= flush_length + 3'd1;
      end
      ack <= request_seen && flush && (flush_length == 3'd7);
    end
  end

  // Toggle every second ch_clk cycle, slow enough to be seen at every mrg_clk phase
  always_ff @(posedge ch_clk) begin
    if (ch_rst) begin
      activity <= 2'd0;
    end else begin
      activity <= activity + 2'd1;
    end
  end

endmodule
