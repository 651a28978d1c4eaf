// =============================================================================
// nwl_reset_bypass.sv: test-mode bypass of a synchronized reset
// =============================================================================

// The select is built from kit cells that synthesis keeps, so that scan_mode
// low cuts rst_n from the logic at one gate. Left to synthesis, the select
// merged into the reset logic of every register, and rst_n then reached the
// logic in functional mode through gates that a constant scan_mode does not
// cut on its own.
module nwl_reset_bypass (
  input  logic scan_mode,
  input  logic rst_n,
  input  logic run,
  output logic reset
);

  logic mode_n;
  logic test_reset;
  logic functional_reset;

  // scan_mode & ~rst_n
  INVx1_ASAP7_75t_L u_mode_inverter (
    .A (scan_mode),
    .Y (mode_n)
  );

  NOR2x1_ASAP7_75t_L u_test_term (
    .A (mode_n),
    .B (rst_n),
    .Y (test_reset)
  );

  // ~scan_mode & ~run
  NOR2x1_ASAP7_75t_L u_functional_term (
    .A (scan_mode),
    .B (run),
    .Y (functional_reset)
  );

  OR2x2_ASAP7_75t_L u_select (
    .A (test_reset),
    .B (functional_reset),
    .Y (reset)
  );

endmodule
