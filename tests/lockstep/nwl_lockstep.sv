//------------------------------------------------------------------------------
// nwl_lockstep.sv : unchanged and mutated tops run side by side
//------------------------------------------------------------------------------

// The testbench instantiates this module as its nwl. Every port is driven by
// the unchanged top, so the bench judges the RTL as it stands, and each
// difference of the mutant is an $error that the log and summary count.
module nwl #(
  parameter int ROOT_LANES = 1
) (
  output logic [63:0] m_axis_host_tdata,
  output logic        m_axis_host_tlast,
  output logic        m_axis_host_tvalid,
  input  logic        m_axis_host_tready,
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] s_axis_host_tdata,
  input  logic        s_axis_host_tlast,
  input  logic        s_axis_host_tvalid,
  output logic        s_axis_host_tready,
  input  logic [23:0] s_axis_fe_tdata,
  input  logic        s_axis_fe_tvalid,
  output logic        s_axis_fe_tready,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_data_in,
  output logic        ring_data_out,
  input  logic        ring_shift,
  input  logic        ring_update,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [16:0] scan_in,
  output logic [16:0] scan_out
);

  // Positions in the sequencer's state enum
  localparam int S_IDLE       = 0;
  localparam int S_DUMP       = 3;
  localparam int S_DUMP_DRAIN = 4;
  localparam int S_CANDIDATE  = 8;
  localparam int S_CFO_WAIT   = 11;
  localparam int S_RECORD     = 21;

  // Only the first few differences of each kind are printed
  localparam int REPORTED = 10;

  // ---------------------------------------------------------------------------
  // Both tops
  // ---------------------------------------------------------------------------

  logic [63:0] mutant_host_tdata;
  logic        mutant_host_tlast;
  logic        mutant_host_tvalid;
  logic        mutant_host_tready;
  logic        mutant_fe_tready;
  logic        mutant_ring_data_out;
  logic [16:0] mutant_scan_out;

  nwl_original #(.ROOT_LANES(ROOT_LANES)) u_original (
    .m_axis_host_tdata  (m_axis_host_tdata),
    .m_axis_host_tlast  (m_axis_host_tlast),
    .m_axis_host_tvalid (m_axis_host_tvalid),
    .m_axis_host_tready (m_axis_host_tready),
    .clk                (clk),
    .rst_n              (rst_n),
    .s_axis_host_tdata  (s_axis_host_tdata),
    .s_axis_host_tlast  (s_axis_host_tlast),
    .s_axis_host_tvalid (s_axis_host_tvalid),
    .s_axis_host_tready (s_axis_host_tready),
    .s_axis_fe_tdata    (s_axis_fe_tdata),
    .s_axis_fe_tvalid   (s_axis_fe_tvalid),
    .s_axis_fe_tready   (s_axis_fe_tready),
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n),
    .ring_data_in       (ring_data_in),
    .ring_data_out      (ring_data_out),
    .ring_shift         (ring_shift),
    .ring_update        (ring_update),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  nwl_mutant #(.ROOT_LANES(ROOT_LANES)) u_mutant (
    .m_axis_host_tdata  (mutant_host_tdata),
    .m_axis_host_tlast  (mutant_host_tlast),
    .m_axis_host_tvalid (mutant_host_tvalid),
    .m_axis_host_tready (m_axis_host_tready),
    .clk                (clk),
    .rst_n              (rst_n),
    .s_axis_host_tdata  (s_axis_host_tdata),
    .s_axis_host_tlast  (s_axis_host_tlast),
    .s_axis_host_tvalid (s_axis_host_tvalid),
    .s_axis_host_tready (mutant_host_tready),
    .s_axis_fe_tdata    (s_axis_fe_tdata),
    .s_axis_fe_tvalid   (s_axis_fe_tvalid),
    .s_axis_fe_tready   (mutant_fe_tready),
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n),
    .ring_data_in       (ring_data_in),
    .ring_data_out      (mutant_ring_data_out),
    .ring_shift         (ring_shift),
    .ring_update        (ring_update),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .scan_in            (scan_in),
    .scan_out           (mutant_scan_out)
  );

  // ---------------------------------------------------------------------------
  // Ports, on every edge of either clock
  // ---------------------------------------------------------------------------

  longint cycle = 0;
  longint port_differences = 0;

  logic [85:0] original_ports;
  logic [85:0] mutant_ports;

  // m_axis_host_tdata is compared whether valid or not
  assign original_ports = {m_axis_host_tdata, m_axis_host_tlast, m_axis_host_tvalid, s_axis_host_tready,
                           s_axis_fe_tready, ring_data_out, scan_out};
  assign mutant_ports   = {mutant_host_tdata, mutant_host_tlast, mutant_host_tvalid, mutant_host_tready,
                           mutant_fe_tready, mutant_ring_data_out, mutant_scan_out};

  always @(posedge clk or negedge clk or posedge ring_clk or negedge ring_clk) begin
    if (original_ports !== mutant_ports) begin
      port_differences++;
      if (port_differences <= REPORTED) begin
        $error("LOCKSTEP port difference in cycle %0d: %022h unchanged, %022h mutant", cycle, original_ports,
               mutant_ports);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // State held equal in every cycle
  // ---------------------------------------------------------------------------

  // Sequencer state, peak list, derotator, FFT, SSS and CRS outputs and the
  // record word of one top, packed for comparison
  `define LOCKSTEP_SHARED_STATE(top) \
    {top.u_sequencer.state_q, top.u_sequencer.window_q, top.u_sequencer.candidate_q, \
     top.list_ahead_valid, top.list_metric_valid, top.list_valid, top.list_count, \
     top.rot_valid, top.rot_re, top.rot_im, top.rot_tag, \
     top.fft_valid, top.fft_re, top.fft_im, top.fft_tag, \
     top.sss_done, top.sss_valid, top.cell_id, \
     top.crs_done, top.peak_bin, top.first_bin, top.peak_value, \
     top.record_valid, top.record_data, top.tone_valid}

  logic [639:0] original_list;
  logic [639:0] mutant_list;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      original_list[40 * i +: 40] = {u_original.list_metric[i], u_original.list_lag[i], u_original.list_root[i]};
      mutant_list[40 * i +: 40]   = {u_mutant.list_metric[i], u_mutant.list_lag[i], u_mutant.list_root[i]};
    end
  end

  // ---------------------------------------------------------------------------
  // Reads of phi
  // ---------------------------------------------------------------------------

  int   state;
  logic phi_read;

  assign state = int'(u_original.u_sequencer.state_q);

  // Record word 2 carries phi, and the derotator takes it with a window's first word
  assign phi_read = (state == S_RECORD && u_original.u_sequencer.record_index_q == 2'd2) |
                    (u_original.u_derotator.in_valid & u_original.u_derotator.in_first);

  // ---------------------------------------------------------------------------
  // Comparison and activity of the mutant alone
  // ---------------------------------------------------------------------------

  longint state_differences = 0;
  longint phi_read_differences = 0;
  longint cfo_seen_differences = 0;
  longint halfband_beats [4] = '{default: 0};
  longint lags_in_dump = 0;
  longint lags_in_idle = 0;
  longint lags_elsewhere = 0;
  longint lags_missing = 0;
  longint estimate_starts = 0;
  longint estimate_starts_missing = 0;
  longint estimates_done = 0;
  longint phi_cycles = 0;
  longint candidates = 0;
  longint last_estimate = -1;
  longint shortest_gap = -1;

  logic [1:0] previous_dest = '0;

  always @(negedge clk) begin
    cycle++;

    if (`LOCKSTEP_SHARED_STATE(u_original) !== `LOCKSTEP_SHARED_STATE(u_mutant) || original_list !== mutant_list) begin
      state_differences++;
      if (state_differences <= REPORTED) begin
        $error("LOCKSTEP shared state difference in cycle %0d, sequencer state %0d", cycle, state);
      end
    end

    if (u_original.phi !== u_mutant.phi) begin
      phi_cycles++;
      if (phi_read) begin
        phi_read_differences++;
        if (phi_read_differences <= REPORTED) begin
          $error("LOCKSTEP phi read while it differs in cycle %0d", cycle);
        end
      end
    end

    if (state == S_CFO_WAIT && u_original.u_sequencer.cfo_seen_q !== u_mutant.u_sequencer.cfo_seen_q) begin
      cfo_seen_differences++;
      if (cfo_seen_differences <= REPORTED) begin
        $error("LOCKSTEP cfo_seen_q differs in S_CFO_WAIT in cycle %0d", cycle);
      end
    end

    // Halfband beats by the destination of the replay beat before them
    if (u_mutant.halfband_valid && !u_original.halfband_valid) begin
      halfband_beats[previous_dest]++;
    end
    previous_dest = u_mutant.replay_dest;

    if (u_mutant.u_correlator.produce && !u_original.u_correlator.produce) begin
      if (state == S_DUMP || state == S_DUMP_DRAIN) begin
        lags_in_dump++;
      end else if (state == S_IDLE) begin
        lags_in_idle++;
      end else begin
        lags_elsewhere++;
      end
    end
    if (u_original.u_correlator.produce && !u_mutant.u_correlator.produce) begin
      lags_missing++;
    end

    if (u_mutant.cfo_start && !u_original.cfo_start) begin
      estimate_starts++;
    end
    if (u_original.cfo_start && !u_mutant.cfo_start) begin
      estimate_starts_missing++;
    end
    if (u_mutant.cfo_done && !u_original.cfo_done) begin
      estimates_done++;
      last_estimate = cycle;
    end

    // Distance from an estimate of the mutant alone to the next candidate
    if (state == S_CANDIDATE) begin
      candidates++;
      if (last_estimate >= 0) begin
        if (shortest_gap < 0 || cycle - last_estimate < shortest_gap) begin
          shortest_gap = cycle - last_estimate;
        end
        last_estimate = -1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Summary
  // ---------------------------------------------------------------------------

  final begin
    $display("LOCKSTEP differences: ports %0d, shared state %0d, phi read %0d, cfo_seen_q %0d in %0d cycles",
             port_differences, state_differences, phi_read_differences, cfo_seen_differences, cycle);
    $display("LOCKSTEP mutant only: halfband beats after destination 0 %0d, 1 %0d, 2 %0d, 3 %0d",
             halfband_beats[0], halfband_beats[1], halfband_beats[2], halfband_beats[3]);
    $display("LOCKSTEP mutant only: lags in dumps %0d, in idle %0d, elsewhere %0d, missing %0d",
             lags_in_dump, lags_in_idle, lags_elsewhere, lags_missing);
    $display("LOCKSTEP mutant only: estimates started %0d, done %0d, missing %0d, phi different in %0d cycles",
             estimate_starts, estimates_done, estimate_starts_missing, phi_cycles);
    $display("LOCKSTEP candidates %0d, shortest gap from an estimate of the mutant alone to a candidate %0d cycles",
             candidates, shortest_gap);
  end

  `undef LOCKSTEP_SHARED_STATE

endmodule
