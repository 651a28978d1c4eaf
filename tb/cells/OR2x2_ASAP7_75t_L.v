// =============================================================================
// OR2x2_ASAP7_75t_L.v: behavioural kit cell for simulation
// =============================================================================

module OR2x2_ASAP7_75t_L (
  input  wire A,
  input  wire B,
  output wire Y
);

  assign Y = A | B;

endmodule
