// Kept buffer that anchors a mode signal at a fixed cell.
module ctrl_buf (
  input  logic a,
  output logic y
);

  sg13g2_buf_2 u_buf (
    .A (a),
    .X (y)
  );

endmodule
