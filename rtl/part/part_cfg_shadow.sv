// Configuration shadow
module part_cfg_shadow (
  input  logic         clk,
  input  logic         rst,
  input  logic         flush,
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

  sienna_sync #(.WIDTH(4)) u_gen_sync (
    .clk(clk),
    .d  (pcfg_gen),
    .q  (gen_seen)
  );

  // Pick the used fields of {TCOL, TROW, LAT, CTRL}
  assign image = {pcfg_data[125:96], pcfg_data[93:64], pcfg_data[47:32], pcfg_data[0]};

  // Copy the image when a new generation is seen, and again if it moves on while staged.
  // The image is asynchronous, and is taken only after its generation has crossed, while the top holds it still.
  assign copy = !flush && (staging ? (gen_seen != staged_gen) : (reapply || (gen_seen != applied_gen)));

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
      // Apply the image again once a flush ends, so that a config record follows its flush record
      if (flush) begin
        staging <= 1'b0;
        settled <= 1'b0;
        reapply <= 1'b1;
      end else if (copy) begin
        staging <= 1'b1;
        settled <= 1'b0;
        staged_gen <= gen_seen;
      end else if (staging && !settled) begin
        settled <= 1'b1;
      end else if (staging) begin
        staging <= 1'b0;
        settled <= 1'b0;
        reapply <= 1'b0;
        applied <= staged;
        applied_gen <= staged_gen;
        cfg_rec_req <= 1'b1;
        // Report the generation as a count, not in its Gray code
        cfg_rec_gen <= from_gray(staged_gen);
        cfg_rec_reset <= reapply;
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
