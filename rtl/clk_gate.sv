// Integrated clock gate built on the kit's latch-based gating cell.
module clk_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gclk
);

  sg13g2_slgcp_1 u_icg (
    .GATE (enable),
    .CLK  (clk),
    .SCE  (scan_en),
    .GCLK (gclk)
  );

endmodule
