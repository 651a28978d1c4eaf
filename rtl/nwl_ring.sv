// =============================================================================
// nwl_ring.sv: configuration ring and handshake to the core
// =============================================================================

module nwl_ring (
  // ring domain
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_data_in,
  output logic        ring_data_out,
  input  logic        ring_shift,
  input  logic        ring_update,
  input  logic        core_reset_ring,

  // core domain
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        ring_reset_core,
  input  logic [61:0] status,
  output logic        command_valid,
  output logic [41:0] command_word
);

  // ===========================================================================
  // Ring domain
  // ===========================================================================

  logic [63:0] shift_q;
  logic [41:0] held_q;
  logic [61:0] status_q;
  logic        pending_q;
  logic        request_q;
  logic        acknowledge_ring;
  logic        acknowledge_q;
  logic [61:0] snapshot_q;

  // ---------------------------------------------------------------------------
  // Handshake, ring side
  // ---------------------------------------------------------------------------

  nwl_sync u_sync_acknowledge (
    .clk (ring_clk),
    .d   (acknowledge_q),
    .q   (acknowledge_ring)
  );

  // The acknowledge is ignored while the core is in reset, so a request that
  // the core took just before its reset stays up and is taken again.
  logic complete;
  logic update;
  logic taken;

  assign complete = request_q & acknowledge_ring & ~core_reset_ring;
  assign update   = ring_update & ~ring_shift;
  assign taken    = update & (~pending_q | complete);

  // A new request is raised only once the previous acknowledge has been seen
  // low, so a late acknowledge can never complete it.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      pending_q <= 1'b0;
      request_q <= 1'b0;
    end else if (taken) begin
      pending_q <= 1'b1;
      request_q <= ~acknowledge_ring;
    end else if (complete) begin
      pending_q <= 1'b0;
      request_q <= 1'b0;
    end else if (pending_q && !acknowledge_ring) begin
      request_q <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Shift register, held word and status copy
  // ---------------------------------------------------------------------------

  logic shift_clk;
  logic held_clk;
  logic status_clk;

  nwl_clock_gate u_gate_shift (
    .clk         (ring_clk),
    .enable      (ring_shift | ring_update | ~ring_rst_n),
    .test_enable (scan_en),
    .gated_clk   (shift_clk)
  );

  nwl_clock_gate u_gate_held (
    .clk         (ring_clk),
    .enable      (taken),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  nwl_clock_gate u_gate_status (
    .clk         (ring_clk),
    .enable      (complete | ~ring_rst_n),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  // The snapshot is stable while the acknowledge is high, so it is read
  // directly in the cycle that completes the handshake.
  logic [61:0] status_word;

  assign status_word = complete ? snapshot_q : status_q;

  always_ff @(posedge shift_clk) begin
    if (!ring_rst_n) begin
      shift_q <= '0;
    end else if (ring_shift) begin
      shift_q <= {ring_data_in, shift_q[63:1]};
    end else if (update) begin
      shift_q <= {status_word, core_reset_ring, taken};
    end
  end

  // The held word has no reset: a ring reset withdraws the request while the
  // core may still be taking the word, so the word must not change under it.
  always_ff @(posedge held_clk) begin
    held_q <= shift_q[41:0];
  end

  always_ff @(posedge status_clk) begin
    if (!ring_rst_n) begin
      status_q <= '0;
    end else begin
      status_q <= snapshot_q;
    end
  end

  assign ring_data_out = shift_q[0];

  // ===========================================================================
  // Core domain
  // ===========================================================================

  logic request_core;
  logic take;

  nwl_sync u_sync_request (
    .clk (clk),
    .d   (request_q),
    .q   (request_core)
  );

  // ---------------------------------------------------------------------------
  // Handshake, core side
  // ---------------------------------------------------------------------------

  assign take = request_core & ~acknowledge_q & ~ring_reset_core;

  always_ff @(posedge clk) begin
    if (rst) begin
      acknowledge_q <= 1'b0;
      command_valid <= 1'b0;
    end else begin
      command_valid <= take;
      if (take) begin
        acknowledge_q <= 1'b1;
      end else if (!request_core) begin
        acknowledge_q <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Command word and status snapshot
  // ---------------------------------------------------------------------------

  // Neither register is reset, and the gate stays shut through a core reset:
  // the ring may still complete on the acknowledge seen before the reset and
  // read the snapshot, which must hold the status of that take.
  logic take_clk;

  nwl_clock_gate u_gate_take (
    .clk         (clk),
    .enable      (take & ~rst),
    .test_enable (scan_en),
    .gated_clk   (take_clk)
  );

  always_ff @(posedge take_clk) begin
    command_word <= held_q;
    snapshot_q   <= status;
  end

endmodule
