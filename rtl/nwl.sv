// =============================================================================
// nwl.sv: network-listen cell search engine, top level
// =============================================================================

module nwl #(
  // verilator lint_off UNUSEDPARAM
  parameter int ROOT_LANES = 1
  // verilator lint_on UNUSEDPARAM
) (
  // host out
  output logic [63:0] m_axis_host_tdata,
  output logic        m_axis_host_tlast,
  output logic        m_axis_host_tvalid,
  input  logic        m_axis_host_tready,

  // core clock and reset
  input  logic        clk,
  input  logic        rst_n,

  // host in
  input  logic [63:0] s_axis_host_tdata,
  input  logic        s_axis_host_tlast,
  input  logic        s_axis_host_tvalid,
  output logic        s_axis_host_tready,

  // front end
  input  logic [23:0] s_axis_fe_tdata,
  input  logic        s_axis_fe_tvalid,
  output logic        s_axis_fe_tready,

  // configuration ring
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_data_in,
  output logic        ring_data_out,
  input  logic        ring_shift,
  input  logic        ring_update,

  // scan, stitched in the layout
  input  logic        scan_en,
  input  logic        scan_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [16:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [16:0] scan_out
);

  assign scan_out = '0;

  // Unit outputs left unused
  // verilator lint_off UNUSEDSIGNAL
  logic        metric_search;
  logic [15:0] list_valid;
  logic        cfo_busy;
  // verilator lint_on UNUSEDSIGNAL

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================

  logic rst;
  logic port_block;
  logic ring_reset_core;
  logic core_reset_ring;

  nwl_clock_reset u_clock_reset (
    .clk             (clk),
    .ring_clk        (ring_clk),
    .rst_n           (rst_n),
    .ring_rst_n      (ring_rst_n),
    .scan_mode       (scan_mode),
    .rst             (rst),
    .port_block      (port_block),
    .ring_reset_core (ring_reset_core),
    .core_reset_ring (core_reset_ring)
  );

  // ===========================================================================
  // Configuration ring
  // ===========================================================================

  logic [61:0] status;
  logic        command_valid;
  logic [41:0] command_word;

  nwl_ring u_ring (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_data_in    (ring_data_in),
    .ring_data_out   (ring_data_out),
    .ring_shift      (ring_shift),
    .ring_update     (ring_update),
    .core_reset_ring (core_reset_ring),
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .ring_reset_core (ring_reset_core),
    .status          (status),
    .command_valid   (command_valid),
    .command_word    (command_word)
  );

  // ===========================================================================
  // Capture and banks
  // ===========================================================================

  logic        capture_active;
  logic        capture_done;
  logic [31:0] timestamp;
  logic        load_start;
  logic        load_valid;
  logic [14:0] load_word;
  logic [38:0] load_data;
  logic        load_done;
  logic        rd_valid;
  logic [14:0] rd_word;
  logic [1:0]  rd_dest;
  logic        rd_first;
  logic        rd_last;
  logic [9:0]  bank_ce;
  logic [9:0]  bank_we;
  logic [10:0] bank_addr  [10];
  logic [38:0] bank_wdata [10];
  logic [38:0] bank_rdata [10];
  logic        tag_valid;
  logic [3:0]  tag_bank;
  logic [1:0]  tag_dest;
  logic        tag_first;
  logic        tag_last;

  nwl_capture u_capture (
    .clk              (clk),
    .rst              (rst),
    .port_block       (port_block),
    .scan_en          (scan_en),
    .s_axis_fe_tdata  (s_axis_fe_tdata),
    .s_axis_fe_tvalid (s_axis_fe_tvalid),
    .s_axis_fe_tready (s_axis_fe_tready),
    .capture_active   (capture_active),
    .capture_done     (capture_done),
    .timestamp        (timestamp),
    .load_valid       (load_valid),
    .load_word        (load_word),
    .load_data        (load_data),
    .rd_valid         (rd_valid),
    .rd_word          (rd_word),
    .rd_dest          (rd_dest),
    .rd_first         (rd_first),
    .rd_last          (rd_last),
    .bank_ce          (bank_ce),
    .bank_we          (bank_we),
    .bank_addr        (bank_addr),
    .bank_wdata       (bank_wdata),
    .tag_valid        (tag_valid),
    .tag_bank         (tag_bank),
    .tag_dest         (tag_dest),
    .tag_first        (tag_first),
    .tag_last         (tag_last)
  );

  nwl_sram_2048x39 u_bank_0 (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (bank_wdata[0]),
    .rdata (bank_rdata[0])
  );

  nwl_sram_2048x39 u_bank_1 (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (bank_wdata[1]),
    .rdata (bank_rdata[1])
  );

  nwl_sram_2048x39 u_bank_2 (
    .clk   (clk),
    .ce    (bank_ce[2]),
    .we    (bank_we[2]),
    .addr  (bank_addr[2]),
    .wdata (bank_wdata[2]),
    .rdata (bank_rdata[2])
  );

  nwl_sram_2048x39 u_bank_3 (
    .clk   (clk),
    .ce    (bank_ce[3]),
    .we    (bank_we[3]),
    .addr  (bank_addr[3]),
    .wdata (bank_wdata[3]),
    .rdata (bank_rdata[3])
  );

  nwl_sram_2048x39 u_bank_4 (
    .clk   (clk),
    .ce    (bank_ce[4]),
    .we    (bank_we[4]),
    .addr  (bank_addr[4]),
    .wdata (bank_wdata[4]),
    .rdata (bank_rdata[4])
  );

  nwl_sram_2048x39 u_bank_5 (
    .clk   (clk),
    .ce    (bank_ce[5]),
    .we    (bank_we[5]),
    .addr  (bank_addr[5]),
    .wdata (bank_wdata[5]),
    .rdata (bank_rdata[5])
  );

  nwl_sram_2048x39 u_bank_6 (
    .clk   (clk),
    .ce    (bank_ce[6]),
    .we    (bank_we[6]),
    .addr  (bank_addr[6]),
    .wdata (bank_wdata[6]),
    .rdata (bank_rdata[6])
  );

  nwl_sram_2048x39 u_bank_7 (
    .clk   (clk),
    .ce    (bank_ce[7]),
    .we    (bank_we[7]),
    .addr  (bank_addr[7]),
    .wdata (bank_wdata[7]),
    .rdata (bank_rdata[7])
  );

  nwl_sram_2048x39 u_bank_8 (
    .clk   (clk),
    .ce    (bank_ce[8]),
    .we    (bank_we[8]),
    .addr  (bank_addr[8]),
    .wdata (bank_wdata[8]),
    .rdata (bank_rdata[8])
  );

  nwl_sram_2048x39 u_bank_9 (
    .clk   (clk),
    .ce    (bank_ce[9]),
    .we    (bank_we[9]),
    .addr  (bank_addr[9]),
    .wdata (bank_wdata[9]),
    .rdata (bank_rdata[9])
  );

  // ===========================================================================
  // Replay path
  // ===========================================================================

  logic        replay_valid;
  logic [1:0]  replay_dest;
  logic        replay_first;
  logic        replay_last;
  logic [15:0] replay_sample0_re;
  logic [15:0] replay_sample0_im;
  logic [15:0] replay_sample1_re;
  logic [15:0] replay_sample1_im;
  logic [38:0] replay_raw;

  nwl_replay_mux u_replay (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .bank_rdata        (bank_rdata),
    .tag_valid         (tag_valid),
    .tag_bank          (tag_bank),
    .tag_dest          (tag_dest),
    .tag_first         (tag_first),
    .tag_last          (tag_last),
    .replay_valid      (replay_valid),
    .replay_dest       (replay_dest),
    .replay_first      (replay_first),
    .replay_last       (replay_last),
    .replay_sample0_re (replay_sample0_re),
    .replay_sample0_im (replay_sample0_im),
    .replay_sample1_re (replay_sample1_re),
    .replay_sample1_im (replay_sample1_im),
    .replay_raw        (replay_raw)
  );

  // ===========================================================================
  // Search path
  // ===========================================================================

  logic        halfband_valid;
  logic        halfband_first;
  logic        halfband_search;
  logic [15:0] y_re;
  logic [15:0] y_im;

  nwl_halfband u_halfband (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .in_valid      (replay_valid & (replay_dest == 2'd0 || replay_dest == 2'd1)),
    .in_first      (replay_first),
    .in_search     (replay_dest == 2'd0),
    .in_sample0_re (replay_sample0_re),
    .in_sample0_im (replay_sample0_im),
    .in_sample1_re (replay_sample1_re),
    .in_sample1_im (replay_sample1_im),
    .out_valid     (halfband_valid),
    .out_first     (halfband_first),
    .out_search    (halfband_search),
    .y_re          (y_re),
    .y_im          (y_im)
  );

  logic [1:0]  root;
  logic        metric_valid;
  logic [23:0] metric;
  logic [13:0] metric_lag;
  logic [1:0]  metric_root;
  logic [17:0] seg_re [0:3];
  logic [17:0] seg_im [0:3];
  logic        ahead_valid;
  logic [13:0] ahead_lag;
  logic        ahead_search;

  nwl_pss_correlator u_correlator (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .in_valid      (halfband_valid),
    .in_first      (halfband_first),
    .in_search     (halfband_search),
    .y_re          (y_re),
    .y_im          (y_im),
    .root          (root),
    .metric_valid  (metric_valid),
    .metric_search (metric_search),
    .metric        (metric),
    .metric_lag    (metric_lag),
    .metric_root   (metric_root),
    .seg_re        (seg_re),
    .seg_im        (seg_im),
    .ahead_valid   (ahead_valid),
    .ahead_lag     (ahead_lag),
    .ahead_search  (ahead_search)
  );

  logic        list_clear;
  logic        list_ahead_valid;
  logic        list_metric_valid;
  logic [23:0] list_metric [0:15];
  logic [13:0] list_lag    [0:15];
  logic [1:0]  list_root   [0:15];
  logic [4:0]  list_count;

  nwl_peak_list u_peak_list (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .clear        (list_clear),
    .ahead_valid  (list_ahead_valid),
    .ahead_lag    (ahead_lag),
    .metric_valid (list_metric_valid),
    .metric       (metric),
    .metric_lag   (metric_lag),
    .metric_root  (metric_root),
    .list_valid   (list_valid),
    .list_metric  (list_metric),
    .list_lag     (list_lag),
    .list_root    (list_root),
    .list_count   (list_count)
  );

  // ===========================================================================
  // Candidate path
  // ===========================================================================

  logic        cfo_start;
  logic        cfo_done;
  logic [15:0] phi;

  nwl_cfo_estimator u_cfo (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .start   (cfo_start),
    .seg_re  (seg_re),
    .seg_im  (seg_im),
    .busy    (cfo_busy),
    .done    (cfo_done),
    .phi     (phi)
  );

  logic [2:0]  rotate_tag;
  logic [11:0] rotate_offset;
  logic [15:0] phi_crs;
  logic [15:0] trial_phi;
  logic [2:0]  sss_trial;
  logic [15:0] rotate_phi;
  logic        rot_valid;
  logic        rot_first;
  logic [2:0]  rot_tag;
  logic [15:0] rot_re;
  logic [15:0] rot_im;

  // The PSS and SSS windows take the SSS trial's phi, and the CRS windows
  // (tags 3 and 4) phi less the last SSS decision's residual
  assign rotate_phi = ((rotate_tag == 3'd3) | (rotate_tag == 3'd4)) ? phi_crs : trial_phi;

  nwl_derotator u_derotator (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .in_valid      (replay_valid & (replay_dest == 2'd2)),
    .in_first      (replay_first),
    .in_sample0_re (replay_sample0_re),
    .in_sample0_im (replay_sample0_im),
    .in_sample1_re (replay_sample1_re),
    .in_sample1_im (replay_sample1_im),
    .in_tag        (rotate_tag),
    .phi           (rotate_phi),
    .offset        (rotate_offset),
    .out_valid     (rot_valid),
    .out_first     (rot_first),
    .out_tag       (rot_tag),
    .out_re        (rot_re),
    .out_im        (rot_im)
  );

  logic        tone_valid;
  logic        tone_first;
  logic [2:0]  tone_tag;
  logic [23:0] tone_re;
  logic [23:0] tone_im;
  logic        flush_valid;
  logic        fft_valid;
  logic [2:0]  fft_tag;
  logic [7:0]  fft_bin;
  logic        fft_last;
  logic [23:0] fft_re;
  logic [23:0] fft_im;

  nwl_fft u_fft (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .rot_valid   (rot_valid),
    .rot_first   (rot_first),
    .rot_tag     (rot_tag),
    .rot_re      (rot_re),
    .rot_im      (rot_im),
    .tone_valid  (tone_valid),
    .tone_first  (tone_first),
    .tone_tag    (tone_tag),
    .tone_re     (tone_re),
    .tone_im     (tone_im),
    .flush_valid (flush_valid),
    .out_valid   (fft_valid),
    .out_tag     (fft_tag),
    .out_bin     (fft_bin),
    .out_last    (fft_last),
    .out_re      (fft_re),
    .out_im      (fft_im)
  );

  logic [1:0]  candidate_root;
  logic        sss_done;
  logic        sss_valid;
  logic        half_frame;
  logic [5:0]  sss_metric;
  logic [7:0]  n_id_1;
  logic [8:0]  cell_id;

  nwl_sss_detector u_sss (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .root       (candidate_root),
    .fft_valid  (fft_valid),
    .fft_tag    (fft_tag),
    .fft_bin    (fft_bin),
    .fft_last   (fft_last),
    .fft_re     (fft_re),
    .fft_im     (fft_im),
    .phi        (phi),
    .trial      (sss_trial),
    .trial_phi  (trial_phi),
    .done       (sss_done),
    .sss_valid  (sss_valid),
    .half_frame (half_frame),
    .sss_metric (sss_metric),
    .n_id_1     (n_id_1),
    .cell_id    (cell_id),
    .phi_crs    (phi_crs)
  );

  logic        crs_prepare;
  logic        ifft_start;
  logic        crs_done;
  logic [7:0]  peak_bin;
  logic [7:0]  first_bin;
  logic [31:0] peak_value;

  nwl_crs_profile u_crs (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .cell_id    (cell_id),
    .half_frame (half_frame),
    .prepare    (crs_prepare),
    .fft_valid  (fft_valid),
    .fft_tag    (fft_tag),
    .fft_bin    (fft_bin),
    .fft_last   (fft_last),
    .fft_re     (fft_re),
    .fft_im     (fft_im),
    .ifft_start (ifft_start),
    .tone_valid (tone_valid),
    .tone_first (tone_first),
    .tone_tag   (tone_tag),
    .tone_re    (tone_re),
    .tone_im    (tone_im),
    .done       (crs_done),
    .peak_bin   (peak_bin),
    .first_bin  (first_bin),
    .peak_value (peak_value)
  );

  // ===========================================================================
  // Host streams
  // ===========================================================================

  logic        dump_start;
  logic [14:0] dump_address;
  logic        dump_reserve;
  logic        record_valid;
  logic [63:0] record_data;
  logic        record_last;
  logic [4:0]  fifo_space;

  nwl_host_stream u_host (
    .clk                (clk),
    .rst                (rst),
    .port_block         (port_block),
    .scan_en            (scan_en),
    .s_axis_host_tdata  (s_axis_host_tdata),
    .s_axis_host_tlast  (s_axis_host_tlast),
    .s_axis_host_tvalid (s_axis_host_tvalid),
    .s_axis_host_tready (s_axis_host_tready),
    .m_axis_host_tdata  (m_axis_host_tdata),
    .m_axis_host_tlast  (m_axis_host_tlast),
    .m_axis_host_tvalid (m_axis_host_tvalid),
    .m_axis_host_tready (m_axis_host_tready),
    .load_start         (load_start),
    .load_valid         (load_valid),
    .load_word          (load_word),
    .load_data          (load_data),
    .load_done          (load_done),
    .dump_start         (dump_start),
    .dump_address       (dump_address),
    .dump_reserve       (dump_reserve),
    .replay_valid       (replay_valid),
    .replay_dest        (replay_dest),
    .replay_last        (replay_last),
    .replay_raw         (replay_raw),
    .record_valid       (record_valid),
    .record_data        (record_data),
    .record_last        (record_last),
    .fifo_space         (fifo_space)
  );

  // ===========================================================================
  // Sequencer
  // ===========================================================================

  nwl_sequencer u_sequencer (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .command_valid     (command_valid),
    .command_word      (command_word),
    .status            (status),
    .capture_active    (capture_active),
    .capture_done      (capture_done),
    .timestamp         (timestamp),
    .load_start        (load_start),
    .load_done         (load_done),
    .rd_valid          (rd_valid),
    .rd_word           (rd_word),
    .rd_dest           (rd_dest),
    .rd_first          (rd_first),
    .rd_last           (rd_last),
    .replay_valid      (replay_valid),
    .replay_dest       (replay_dest),
    .replay_first      (replay_first),
    .replay_last       (replay_last),
    .root              (root),
    .ahead_valid       (ahead_valid),
    .ahead_lag         (ahead_lag),
    .ahead_search      (ahead_search),
    .metric_valid      (metric_valid),
    .list_clear        (list_clear),
    .list_ahead_valid  (list_ahead_valid),
    .list_metric_valid (list_metric_valid),
    .list_metric       (list_metric),
    .list_lag          (list_lag),
    .list_root         (list_root),
    .list_count        (list_count),
    .cfo_start         (cfo_start),
    .cfo_done          (cfo_done),
    .phi               (phi),
    .rotate_tag        (rotate_tag),
    .rotate_offset     (rotate_offset),
    .rotate_valid      (rot_valid),
    .flush_valid       (flush_valid),
    .fft_valid         (fft_valid),
    .fft_tag           (fft_tag),
    .fft_last          (fft_last),
    .candidate_root    (candidate_root),
    .sss_done          (sss_done),
    .sss_valid         (sss_valid),
    .half_frame        (half_frame),
    .sss_metric        (sss_metric),
    .n_id_1            (n_id_1),
    .cell_id           (cell_id),
    .trial             (sss_trial),
    .crs_prepare       (crs_prepare),
    .ifft_start        (ifft_start),
    .tone_valid        (tone_valid),
    .crs_done          (crs_done),
    .peak_bin          (peak_bin),
    .first_bin         (first_bin),
    .peak_value        (peak_value),
    .dump_start        (dump_start),
    .dump_address      (dump_address),
    .dump_reserve      (dump_reserve),
    .fifo_space        (fifo_space),
    .record_valid      (record_valid),
    .record_data       (record_data),
    .record_last       (record_last)
  );

endmodule
