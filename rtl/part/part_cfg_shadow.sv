// Configuration shadow
module part_cfg_shadow (
  input  logic         clk,
  input  logic         rst,
  input  logic         flush,
  input  logic         mrg_clk,
  input  logic         ch_rst_seen,
  input  logic [127:0] pcfg_data,
  input  logic [3:0]   pcfg_gen,
  output logic         cfg_enable,
  output logic [7:0]   cfg_rl,
  output logic [7:0]   cfg_wl,
  output logic [9:0]   cfg_trcd,
  output logic [9:0]   cfg_trp,
  output logic [9:0]   cfg_tras,
  output logic [9:0]   cfg_trtp,
  output logic [9:0]   cfg_twr,
  output logic [9:0]   cfg_trfc,
  output logic         cfg_rec_req,
  output logic [3:0]   cfg_rec_gen,
  output logic         cfg_rec_reset
);

  // Image fields {tRFC, tWR, tRTP, tRAS, tRP, tRCD, WL, RL, enable}
  localparam int IMAGE_BITS = 77;
  localparam logic [IMAGE_BITS-1:0] DEFAULT_IMAGE = {10'd590, 10'd98, 10'd15, 10'd64, 10'd32, 10'd32, 8'd38, 8'd40, 1'b1};

  function automatic logic [3:0] from_gray(input logic [3:0] value);
    return {value[3], ^value[3:2], ^value[3:1], ^value[3:0]};
  endfunction

  logic [3:0]            gen_seen;
  logic [IMAGE_BITS-1:0] image;
  logic [IMAGE_BITS-1:0] staged;
  logic [IMAGE_BITS-1:0] applied;
  logic [3:0]            staged_gen;
  logic [3:0]            applied_gen;
  logic                  staging;
  logic                  settled;
  logic                  reapply;
  logic                  copy;

  logic [3:0]            gen_watched;
  logic                  parity_watched;
  logic                  step;
  logic [1:0]            copies;
  logic [1:0]            copies_watched;
  logic [1:0]            copies_last;
  logic                  copy_seen;
  logic [1:0]            unseen;
  logic [1:0]            unseen_now;
  logic                  pending;
  logic                  launch;
  logic                  request;
  logic [3:0]            request_count;
  logic                  request_many;
  logic                  acknowledge_seen;
  logic                  acknowledge_late;

  logic                  request_seen;
  logic                  acknowledge;
  logic                  judge;
  logic [3:0]            taken_count;
  logic                  taken_many;
  logic                  copied;
  logic                  taken_copied;
  logic [3:0]            lag;
  logic                  catch_up;

  sienna_sync #(.WIDTH(4)) u_gen_sync (
    .clk(clk),
    .d  (pcfg_gen),
    .q  (gen_seen)
  );

  // Watch every step on mrg_clk, which keeps running while ch_clk is stopped.
  // A Gray step flips the parity of the code, so the parity alone shows each step.
  sienna_sync #(.WIDTH(4)) u_watch_sync (
    .clk(mrg_clk),
    .d  (pcfg_gen),
    .q  (gen_watched)
  );

  always_ff @(posedge mrg_clk) begin
    parity_watched <= ^gen_watched;
  end

  assign step = (^gen_watched) != parity_watched;

  // Count the steps seen since the ch_clk side last copied, from its Gray count of copies
  sienna_sync #(.WIDTH(2)) u_copies_sync (
    .clk(mrg_clk),
    .d  (copies),
    .q  (copies_watched)
  );

  assign copy_seen = copies_watched != copies_last;

  always_comb begin
    if (copy_seen) begin
      unseen_now = {1'b0, step};
    end else if (step && (unseen != 2'd3)) begin
      unseen_now = unseen + 2'd1;
    end else begin
      unseen_now = unseen;
    end
  end

  // Keep one request standing, and raise the next once it is acknowledged if steps came meanwhile.
  // The request carries the count it was raised at, and whether three or more steps stand behind the last copy.
  // It waits one cycle past the acknowledge, so that every copy made before the acknowledge has been seen.
  assign launch = (request == acknowledge_late) && (step || pending);

  always_ff @(posedge mrg_clk) begin
    copies_last <= copies_watched;
    acknowledge_late <= acknowledge_seen;
    // A request toggle made by this reset is flagged, so that the copy after the reset answers it
    if (ch_rst_seen) begin
      unseen <= 2'd0;
      pending <= 1'b0;
      request <= 1'b0;
      request_count <= 4'd0;
      request_many <= 1'b1;
    end else begin
      unseen <= unseen_now;
      if (launch) begin
        pending <= 1'b0;
        request <= !request;
        request_count <= from_gray(gen_watched);
        request_many <= unseen_now == 2'd3;
      end else if (step) begin
        pending <= 1'b1;
      end
    end
  end

  sienna_sync u_acknowledge_sync (
    .clk(mrg_clk),
    .d  (acknowledge),
    .q  (acknowledge_seen)
  );

  // Acknowledge each request as soon as it is seen, also in reset, where the image applied after the reset answers it
  sienna_sync u_request_sync (
    .clk(clk),
    .d  (request),
    .q  (request_seen)
  );

  always_ff @(posedge clk) begin
    acknowledge <= request_seen;
    judge <= !rst && (request_seen != acknowledge);
  end

  // Note whether anything was copied since the previous request was seen
  always_ff @(posedge clk) begin
    if (request_seen != acknowledge) begin
      taken_count <= request_count;
      taken_many <= request_many;
      taken_copied <= copied || copy;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || copy) begin
      copied <= 1'b1;
    end else if (request_seen != acknowledge) begin
      copied <= 1'b0;
    end
  end

  // Count copies in Gray code for the watcher
  always_ff @(posedge clk) begin
    if (rst) begin
      copies <= 2'd0;
    end else if (copy) begin
      copies <= {copies[0], !copies[1]};
    end
  end

  // Copy again if the latest copy is older than the request.
  // Behind a request of three or more steps the count may have wrapped, so a copy since the previous request answers it instead.
  assign lag = from_gray(staging ? staged_gen : applied_gen) - taken_count;
  assign catch_up = judge && (taken_many ? !taken_copied : lag[3]);

  // Pick the used fields of {TCOL, TROW, LAT, CTRL}
  assign image = {pcfg_data[125:96], pcfg_data[93:64], pcfg_data[47:32], pcfg_data[0]};

  // Copy the image when a new generation is seen, again if it moves on while staged, after a reset or flush, and when a request finds the copy old.
  // The image is asynchronous, and is taken only after its generation has crossed, while the top holds it still.
  assign copy = catch_up || (staging ? (gen_seen != staged_gen) : ((reapply && !flush) || (gen_seen != applied_gen)));

  always_ff @(posedge clk) begin
    if (copy) begin
      staged <= image;
    end
  end

  // Apply the staged image once the generation has held for two more cycles
  always_ff @(posedge clk) begin
    if (rst) begin
      staging <= 1'b0;
      settled <= 1'b0;
      reapply <= 1'b1;
      staged_gen <= 4'd0;
      applied_gen <= 4'd0;
      applied <= DEFAULT_IMAGE;
      cfg_rec_req <= 1'b0;
      cfg_rec_gen <= 4'd0;
      cfg_rec_reset <= 1'b0;
    end else begin
      cfg_rec_req <= 1'b0;
      if (copy) begin
        staging <= 1'b1;
        settled <= 1'b0;
        staged_gen <= gen_seen;
      end else if (staging && !settled) begin
        settled <= 1'b1;
      end else if (staging) begin
        staging <= 1'b0;
        settled <= 1'b0;
        applied <= staged;
        applied_gen <= staged_gen;
        // Report outside a flush only, and the generation as a count, not in its Gray code
        if (!flush) begin
          reapply <= 1'b0;
          cfg_rec_req <= 1'b1;
          cfg_rec_gen <= from_gray(staged_gen);
          cfg_rec_reset <= reapply;
        end
      end
      // Apply and report the image again once a flush ends, so that a config record follows its flush record
      if (flush) begin
        reapply <= 1'b1;
      end
    end
  end

  assign cfg_enable = applied[0];
  assign cfg_rl = applied[8:1];
  assign cfg_wl = applied[16:9];
  assign cfg_trcd = applied[26:17];
  assign cfg_trp = applied[36:27];
  assign cfg_tras = applied[46:37];
  assign cfg_trtp = applied[56:47];
  assign cfg_twr = applied[66:57];
  assign cfg_trfc = applied[76:67];

endmodule
