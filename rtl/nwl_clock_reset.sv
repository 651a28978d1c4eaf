// =============================================================================
// nwl_clock_reset.sv: reset synchronizers and scan bypass
// =============================================================================

module nwl_clock_reset (
  input  logic clk,
  input  logic ring_clk,
  input  logic rst_n,
  input  logic ring_rst_n,
  input  logic scan_mode,
  output logic rst,
  output logic port_block,
  output logic ring_reset_core,
  output logic core_reset_ring
);

  // ---------------------------------------------------------------------------
  // Core reset
  // ---------------------------------------------------------------------------

  // Assertion and release both pass the synchronizer, so the core and the
  // forcing of its stream handshakes change only on clk. A third register
  // drives the reset tree, so the synchronizer's output reaches the port
  // handshakes through a few gates only. The handshakes close one cycle ahead
  // of the logic's reset and reopen with its release.
  logic core_run;
  logic core_run_q;

  nwl_sync u_sync_core (
    .clk (clk),
    .d   (rst_n),
    .q   (core_run)
  );

  always_ff @(posedge clk) begin
    core_run_q <= core_run;
  end

  logic port_run;

  assign port_run = core_run & core_run_q;

  // With scan_mode high the tester drives the reset directly
  nwl_reset_bypass u_logic_bypass (
    .scan_mode (scan_mode),
    .rst_n     (rst_n),
    .run       (core_run_q),
    .reset     (rst)
  );

  nwl_reset_bypass u_port_bypass (
    .scan_mode (scan_mode),
    .rst_n     (rst_n),
    .run       (port_run),
    .reset     (port_block)
  );

  // ---------------------------------------------------------------------------
  // Core reset seen by the ring
  // ---------------------------------------------------------------------------

  logic core_run_ring;

  nwl_sync u_sync_core_to_ring (
    .clk (ring_clk),
    .d   (core_run),
    .q   (core_run_ring)
  );

  assign core_reset_ring = ~core_run_ring;

  // ---------------------------------------------------------------------------
  // Ring reset seen by the core
  // ---------------------------------------------------------------------------

  // ring_rst_n is a port timed to ring_clk, so it is registered once in its own
  // domain before it crosses.
  logic ring_reset_q;

  always_ff @(posedge ring_clk) begin
    ring_reset_q <= ~ring_rst_n;
  end

  nwl_sync u_sync_ring_to_core (
    .clk (clk),
    .d   (ring_reset_q),
    .q   (ring_reset_core)
  );

endmodule
