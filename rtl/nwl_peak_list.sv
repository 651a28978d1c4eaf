// =============================================================================
// nwl_peak_list.sv: sorted list of the 16 strongest PSS peaks
// =============================================================================

module nwl_peak_list (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        ahead_valid,
  input  logic [13:0] ahead_lag,
  input  logic        metric_valid,
  input  logic [23:0] metric,
  input  logic [13:0] metric_lag,
  input  logic [1:0]  metric_root,
  output logic [15:0] list_valid,
  output logic [23:0] list_metric [0:15],
  output logic [13:0] list_lag    [0:15],
  output logic [1:0]  list_root   [0:15],
  output logic [4:0]  list_count
);

  localparam int ENTRIES    = 16;
  localparam int HALF_FRAME = 9600;
  localparam int WINDOW     = 2;

  // --------------------------------------------------------------------------
  // Clock gates
  // --------------------------------------------------------------------------

  logic window_clk;
  logic list_clk;

  nwl_clock_gate u_gate_window (
    .clk         (clk),
    .enable      (ahead_valid | clear | rst),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  nwl_clock_gate u_gate_list (
    .clk         (clk),
    .enable      (metric_valid | clear | rst),
    .test_enable (scan_en),
    .gated_clk   (list_clk)
  );

  // --------------------------------------------------------------------------
  // Window of the next metric
  // --------------------------------------------------------------------------

  logic [13:0] next_lo;
  logic [13:0] next_hi;
  logic        next_wrap;
  logic        wrap_low;
  logic        wrap_high;

  assign wrap_low  = ahead_lag < 14'(WINDOW);
  assign wrap_high = ahead_lag >= 14'(HALF_FRAME - WINDOW);
  assign next_lo   = wrap_low  ? ahead_lag + 14'(HALF_FRAME - WINDOW) : ahead_lag - 14'(WINDOW);
  assign next_hi   = wrap_high ? ahead_lag - 14'(HALF_FRAME - WINDOW) : ahead_lag + 14'(WINDOW);
  assign next_wrap = wrap_low | wrap_high;

  // --------------------------------------------------------------------------
  // Entry state
  // --------------------------------------------------------------------------

  logic [ENTRIES-1:0] valid_q;
  logic [23:0]        metric_q [ENTRIES];
  logic [13:0]        lag_q    [ENTRIES];
  logic [1:0]         root_q   [ENTRIES];

  // --------------------------------------------------------------------------
  // Compares
  // --------------------------------------------------------------------------

  logic [ENTRIES-1:0] below;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_below
    assign below[i] = ~valid_q[i] | (metric > metric_q[i]);
  end

  // Each entry's window test for the next metric is made one cycle ahead, on
  // the entry as it stands and on the new metric's lag, and the one that the
  // update keeps in that place is registered. The update itself then reads
  // only registered match bits, which keeps the lag compares out of the loop.
  // The last entry is removed whether it matches or not, so it needs no test.
  logic [ENTRIES-2:0] stay_in_window;
  logic               new_in_window;
  logic [ENTRIES-2:0] match;

  nwl_peak_match u_match_new (
    .entry_valid (1'b1),
    .entry_lag   (metric_lag),
    .window_lo   (next_lo),
    .window_hi   (next_hi),
    .window_wrap (next_wrap),
    .in_window   (new_in_window)
  );

  nwl_peak_match u_match_0 (
    .entry_valid (valid_q[0]),
    .entry_lag   (lag_q[0]),
    .window_lo   (next_lo),
    .window_hi   (next_hi),
    .window_wrap (next_wrap),
    .in_window   (stay_in_window[0])
  );

  nwl_peak_match u_match_1 (
    .entry_valid (valid_q[1]),
    .entry_lag   (lag_q[1]),
    .window_lo   (next_lo),
    .window_hi   (next_hi),
    .window_wrap (next_wrap),
    .in_window   (stay_in_window[1])
  );

  nwl_peak_match u_match_2 (
    .entry_valid (valid_q[2]),
    .entry_lag   (lag_q[2]),
    .window_lo   (next_lo),
    .window_hi   (next_hi),
    .window_wrap (next_wrap),
    .in_window   (stay_in_window[2])
  );

  nwl_peak_match u_match_3 (
    .entry_valid (valid_q[3]),
    .entry_lag   (lag_q[3]),
    .window_lo   (next_lo),
    .window_hi   (next_hi),
    .window_wrap (next_wrap),
    .in_window   (stay_in_window[3])
  );

  nwl_peak_match u_match_4 (
    .entry_valid (valid_q[4]),
    .entry_lag   (lag_q[4]),
    .window_lo   (next_lo),
    .window_hi   (next_hi),
    .window_wrap (next_wrap),
    .in_window   (stay_in_window[4])
  );

  nwl_peak_match u_match_5 (
    .entry_valid (valid_q[5]),
    .entry_lag   (lag_q[5]),
    .window_lo   (next_lo),
    .window_hi   (next_hi),
    .window_wrap (next_wrap),
    .in_window   (stay_in_window[5])
  );

  nwl_peak_match u_match_6 (
    .entry_valid (valid_q[6]),
    .entry_lag   (lag_q[6]),
    .window_lo   (next_lo),
    .window_hi   (next_hi),
    .window_wrap (next_wrap),
    .in_window   (stay_in_window[6])
  );

  nwl_peak_match u_match_7 (
    .entry_valid (valid_q[7]),
    .entry_lag   (lag_q[7]),
    .window_lo   (next_lo),
    .window_hi   (next_hi),
    .window_wrap (next_wrap),
    .in_window   (stay_in_window[7])
  );

  nwl_peak_match u_match_8 (
    .entry_valid (valid_q[8]),
    .entry_lag   (lag_q[8]),
    .window_lo   (next_lo),
    .window_hi   (next_hi),
    .window_wrap (next_wrap),
    .in_window   (stay_in_window[8])
  );

  nwl_peak_match u_match_9 (
    .entry_valid (valid_q[9]),
    .entry_lag   (lag_q[9]),
    .window_lo   (next_lo),
    .window_hi   (next_hi),
    .window_wrap (next_wrap),
    .in_window   (stay_in_window[9])
  );

  nwl_peak_match u_match_10 (
    .entry_valid (valid_q[10]),
    .entry_lag   (lag_q[10]),
    .window_lo   (next_lo),
    .window_hi   (next_hi),
    .window_wrap (next_wrap),
    .in_window   (stay_in_window[10])
  );

  nwl_peak_match u_match_11 (
    .entry_valid (valid_q[11]),
    .entry_lag   (lag_q[11]),
    .window_lo   (next_lo),
    .window_hi   (next_hi),
    .window_wrap (next_wrap),
    .in_window   (stay_in_window[11])
  );

  nwl_peak_match u_match_12 (
    .entry_valid (valid_q[12]),
    .entry_lag   (lag_q[12]),
    .window_lo   (next_lo),
    .window_hi   (next_hi),
    .window_wrap (next_wrap),
    .in_window   (stay_in_window[12])
  );

  nwl_peak_match u_match_13 (
    .entry_valid (valid_q[13]),
    .entry_lag   (lag_q[13]),
    .window_lo   (next_lo),
    .window_hi   (next_hi),
    .window_wrap (next_wrap),
    .in_window   (stay_in_window[13])
  );

  nwl_peak_match u_match_14 (
    .entry_valid (valid_q[14]),
    .entry_lag   (lag_q[14]),
    .window_lo   (next_lo),
    .window_hi   (next_hi),
    .window_wrap (next_wrap),
    .in_window   (stay_in_window[14])
  );

  // --------------------------------------------------------------------------
  // Update selects
  // --------------------------------------------------------------------------

  // below is a thermometer code (ones from the insertion point on), and so is
  // no_prior_match (ones up to and including the first match, all ones when
  // nothing matches). Entries from the insertion point to the removed entry
  // change, which is empty when the candidate for removal is not below.
  logic [ENTRIES-1:0] no_prior_match;
  logic [ENTRIES-1:0] change;
  logic [ENTRIES-1:0] take_new;
  logic [ENTRIES-1:1] take_previous;

  assign no_prior_match[0] = 1'b1;
  for (genvar i = 1; i < ENTRIES; i++) begin : g_prior
    assign no_prior_match[i] = ~|match[i-1:0];
  end

  assign change        = {ENTRIES{metric_valid}} & below & no_prior_match;
  assign take_new      = change & ~{below[ENTRIES-2:0], 1'b0};
  assign take_previous = change[ENTRIES-1:1] & below[ENTRIES-2:0];

  // --------------------------------------------------------------------------
  // Match bits for the next metric
  // --------------------------------------------------------------------------

  logic [ENTRIES-2:0] match_q;

  always_ff @(posedge window_clk) begin
    if (rst || clear) begin
      match_q <= '0;
    end else begin
      match_q[0] <= take_new[0] ? new_in_window : stay_in_window[0];
      for (int i = 1; i < ENTRIES - 1; i++) begin
        if (take_new[i]) begin
          match_q[i] <= new_in_window;
        end else if (take_previous[i]) begin
          match_q[i] <= stay_in_window[i-1];
        end else begin
          match_q[i] <= stay_in_window[i];
        end
      end
    end
  end

  assign match = match_q;

  // --------------------------------------------------------------------------
  // Next state
  // --------------------------------------------------------------------------

  always_ff @(posedge list_clk) begin
    if (rst || clear) begin
      valid_q[0] <= 1'b0;
    end else if (take_new[0]) begin
      valid_q[0] <= 1'b1;
    end
  end

  always_ff @(posedge list_clk) begin
    if (take_new[0]) begin
      metric_q[0] <= metric;
      lag_q[0]    <= metric_lag;
      root_q[0]   <= metric_root;
    end
  end

  for (genvar i = 1; i < ENTRIES; i++) begin : g_entry
    always_ff @(posedge list_clk) begin
      if (rst || clear) begin
        valid_q[i] <= 1'b0;
      end else if (take_new[i]) begin
        valid_q[i] <= 1'b1;
      end else if (take_previous[i]) begin
        valid_q[i] <= valid_q[i-1];
      end
    end

    always_ff @(posedge list_clk) begin
      if (take_new[i]) begin
        metric_q[i] <= metric;
        lag_q[i]    <= metric_lag;
        root_q[i]   <= metric_root;
      end else if (take_previous[i]) begin
        metric_q[i] <= metric_q[i-1];
        lag_q[i]    <= lag_q[i-1];
        root_q[i]   <= root_q[i-1];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  assign list_valid  = valid_q;
  assign list_metric = metric_q;
  assign list_lag    = lag_q;
  assign list_root   = root_q;

  always_comb begin
    list_count = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      list_count = list_count + 5'(valid_q[i]);
    end
  end

endmodule
