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
  // Kit muxes keep each bypass a single glitch-free cell, so synthesis cannot fold rst_n into the reset trees.
  sg13g2_mux2_2 u_clear_mux (
    .A0(arst_n),
    .A1(test_rst_n),
    .S(test_mode),
    .X(reset_n)
  );

  sync_cell u_sync (
    .clk   (clk),
    .rst_n (reset_n),
    .d     (1'b1),
    .q     (released)
  );

  sg13g2_mux2_2 u_out_mux (
    .A0(released),
    .A1(test_rst_n),
    .S(test_mode),
    .X(rst_n_out)
  );

endmodule
