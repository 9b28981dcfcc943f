// Reset bypass for scan test
module tlu_reset_bypass (
  input  logic test_mode,
  input  logic pin_n,
  input  logic synchronized_n,
  output logic reset_n
);

  logic functional;

  // Select with kit cells, so that the pin has no path to the output while test_mode is 0
  // A synthesized multiplexer kept a redundant term through which timing and the crossing
  // search saw the raw reset pin reach every register in the functional mode.
  INVx1_ASAP7_75t_R u_select (
    .A (test_mode),
    .Y (functional)
  );

  AO22x1_ASAP7_75t_R u_cell (
    .A1 (test_mode),
    .A2 (pin_n),
    .B1 (functional),
    .B2 (synchronized_n),
    .Y  (reset_n)
  );

endmodule
