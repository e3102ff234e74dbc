// Reset control
module top_reset (
  input  logic mrg_clk,
  input  logic host_clk,
  input  logic mrg_rst_n,
  input  logic host_rst_n,
  input  logic scan_mode,
  output logic restart,
  output logic merge_flush,
  output logic host_flush,
  output logic host_reset,
  output logic read_reset
);

  logic mrg_released;
  logic host_released_on_mrg;
  logic host_released;
  logic mrg_released_on_host;

  // Synchronize each reset into each domain that it clears
  sienna_rst_sync u_mrg_sync (
    .clk      (mrg_clk),
    .rst_n_in (mrg_rst_n),
    .test_mode(scan_mode),
    .rst_n_out(mrg_released)
  );

  sienna_rst_sync u_host_on_mrg_sync (
    .clk      (mrg_clk),
    .rst_n_in (host_rst_n),
    .test_mode(scan_mode),
    .rst_n_out(host_released_on_mrg)
  );

  sienna_rst_sync u_host_sync (
    .clk      (host_clk),
    .rst_n_in (host_rst_n),
    .test_mode(scan_mode),
    .rst_n_out(host_released)
  );

  sienna_rst_sync u_mrg_on_host_sync (
    .clk      (host_clk),
    .rst_n_in (mrg_rst_n),
    .test_mode(scan_mode),
    .rst_n_out(mrg_released_on_host)
  );

  // Flush the merge path for either reset
  assign restart = ~mrg_released;
  assign merge_flush = ~mrg_released | ~host_released_on_mrg;

  // Request a partition flush for as long as the host reset is seen on the merge clock
  always_ff @(posedge mrg_clk) begin
    host_flush <= ~host_released_on_mrg;
  end

  // Clear the fabric side for either reset
  assign host_reset = ~host_released;
  assign read_reset = ~host_released | ~mrg_released_on_host;

endmodule
