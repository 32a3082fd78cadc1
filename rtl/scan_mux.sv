// Test-mode select of a scan chain's output onto its RMII transmit pin.
module scan_mux (
  input  logic func_in,
  input  logic scan_in,   // end of a scan chain, joined by the scan stitch
  input  logic test_mode,
  output logic y
);

  sg13g2_mux2_2 u_mux (
    .A0(func_in),
    .A1(scan_in),
    .S(test_mode),
    .X(y)
  );

endmodule
