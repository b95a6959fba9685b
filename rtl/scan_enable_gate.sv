// Scan enable gated with test mode on a kit AND cell.
module scan_enable_gate (
  input  logic scan_en,
  input  logic test_mode,
  output logic scan_en_gated
);

  sg13g2_and2_2 u_cell (
    .A (scan_en),
    .B (test_mode),
    .X (scan_en_gated)
  );

endmodule
