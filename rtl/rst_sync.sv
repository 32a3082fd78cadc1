// Reset synchronizer that asserts at once and releases on the second clock edge.
module rst_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  input  logic test_rst_n,
  output logic rst_n_out
);

  logic reset_n;
  logic released;

  // Scan needs every internal reset under pad control, so test mode bypasses the synchronizer.
  assign reset_n = test_mode ? test_rst_n : arst_n;

  sync_cell u_sync (
    .clk   (clk),
    .rst_n (reset_n),
    .d     (1'b1),
    .q     (released)
  );

  assign rst_n_out = test_mode ? test_rst_n : released;

endmodule
