// =============================================================================
// INVx1_ASAP7_75t_L.v: behavioural kit cell for simulation
// =============================================================================

module INVx1_ASAP7_75t_L (
  input  wire A,
  output wire Y
);

  assign Y = ~A;

endmodule
