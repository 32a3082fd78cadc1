// Internal scan enable, asserted only in test mode.
module scan_en_gate (
  input  logic scan_en,
  input  logic test_mode,
  output logic y
);

  sg13g2_and2_2 u_and (
    .A (scan_en),
    .B (test_mode),
    .X (y)
  );

endmodule
