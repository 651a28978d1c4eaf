// =============================================================================
// nwl_pss_correlator.sv: PSS partial matched filter, one lag per cycle
// =============================================================================

module nwl_pss_correlator
  import nwl_tables_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic        in_search,
  input  logic [15:0] y_re,
  input  logic [15:0] y_im,
  input  logic [1:0]  root,
  output logic        metric_valid,
  output logic        metric_search,
  output logic [23:0] metric,
  output logic [13:0] metric_lag,
  output logic [1:0]  metric_root,
  output logic [17:0] seg_re [0:3],
  output logic [17:0] seg_im [0:3],
  output logic        ahead_valid,
  output logic [13:0] ahead_lag,
  output logic        ahead_search
);

  localparam int TAPS         = 128;
  localparam int SEGMENTS     = 4;
  localparam int SEGMENT_TAPS = 32;
  localparam int GROUP_TAPS   = 8;
  localparam int GROUPS       = SEGMENT_TAPS / GROUP_TAPS;
  localparam int STAGES       = 8;

  function automatic logic [5:0] count_ones(logic [SEGMENT_TAPS-1:0] bits);
    logic [5:0] count;
    count = '0;
    for (int i = 0; i < SEGMENT_TAPS; i++) begin
      count = count + 6'(bits[i]);
    end
    return count;
  endfunction

  function automatic logic signed [11:0] saturate_input(logic [15:0] value);
    logic signed [12:0] scaled;
    scaled = 13'($signed(value) >>> 3);
    if (scaled > 13'sd2047) begin
      return 12'sd2047;
    end else if (scaled < -13'sd2048) begin
      return -12'sd2048;
    end
    return scaled[11:0];
  endfunction

  // --------------------------------------------------------------------------
  // Clock gates
  // --------------------------------------------------------------------------

  logic line_clk;
  logic pipe_clk;
  logic produce;
  logic [STAGES:1] valid_q;

  nwl_clock_gate u_gate_line (
    .clk         (clk),
    .enable      (in_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  nwl_clock_gate u_gate_pipe (
    .clk         (clk),
    .enable      (produce | (|valid_q[STAGES-1:1]) | rst),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  // --------------------------------------------------------------------------
  // Window fill and lag count
  // --------------------------------------------------------------------------

  logic [6:0]  fill_q;
  logic [13:0] lag_count_q;
  logic [1:0]  window_root_q;

  assign produce = in_valid & ~in_first & (fill_q == 7'd127);

  always_ff @(posedge line_clk) begin
    if (rst) begin
      fill_q      <= '0;
      lag_count_q <= '0;
    end else if (in_valid) begin
      if (in_first) begin
        fill_q      <= 7'd1;
        lag_count_q <= '0;
      end else begin
        if (fill_q != 7'd127) begin
          fill_q <= fill_q + 7'd1;
        end
        if (produce) begin
          lag_count_q <= lag_count_q + 14'd1;
        end
      end
    end
  end

  always_ff @(posedge line_clk) begin
    if (in_valid && in_first) begin
      window_root_q <= root;
    end
  end

  // --------------------------------------------------------------------------
  // Delay line
  // --------------------------------------------------------------------------

  // Each tap holds c_re + c_im and c_re - c_im, so that every product with a
  // QPSK reference is one of them, selected and negated. Odd taps hold the
  // complement, so that the shift needs no inverters between the library's
  // QN-only flops, and the negation of the term undoes it.
  logic signed [11:0] c_re;
  logic signed [11:0] c_im;
  logic signed [12:0] line_sum_q  [TAPS];
  logic signed [12:0] line_diff_q [TAPS];

  assign c_re = saturate_input(y_re);
  assign c_im = saturate_input(y_im);

  always_ff @(posedge line_clk) begin
    if (in_valid) begin
      line_sum_q[0]  <= 13'(c_re) + 13'(c_im);
      line_diff_q[0] <= 13'(c_re) - 13'(c_im);
      for (int j = 1; j < TAPS; j++) begin
        line_sum_q[j]  <= ~line_sum_q[j-1];
        line_diff_q[j] <= ~line_diff_q[j-1];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Lag tracking through the pipeline
  // --------------------------------------------------------------------------

  logic [13:0] lag_q    [STAGES:1];
  logic [1:0]  root_q   [STAGES:1];
  logic        search_q [STAGES:1];

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[STAGES-1:1], produce};
    end
  end

  always_ff @(posedge pipe_clk) begin
    lag_q[1]    <= lag_count_q;
    root_q[1]   <= window_root_q;
    search_q[1] <= in_search;
    for (int k = 2; k <= STAGES; k++) begin
      lag_q[k]    <= lag_q[k-1];
      root_q[k]   <= root_q[k-1];
      search_q[k] <= search_q[k-1];
    end
  end

  // --------------------------------------------------------------------------
  // Reference selection
  // --------------------------------------------------------------------------

  // Reference index n sits at tap 127 - n. The bits that differ between roots
  // are registered beside root_q[1], so that the term selects of stage 2 start
  // from local flops instead of a root decode that fans out to every tap.
  logic [TAPS-1:0] reference_re_q;
  logic [TAPS-1:0] reference_im_q;
  logic [TAPS-1:0] swap;
  logic [TAPS-1:0] negate_re;
  logic [TAPS-1:0] negate_im;

  for (genvar n = 0; n < TAPS; n++) begin : g_reference
    // Root 3 is never used and takes root 0
    localparam logic [3:0] RE_BY_ROOT = {PSS_QRE[0][n], PSS_QRE[2][n], PSS_QRE[1][n], PSS_QRE[0][n]};
    localparam logic [3:0] IM_BY_ROOT = {PSS_QIM[0][n], PSS_QIM[2][n], PSS_QIM[1][n], PSS_QIM[0][n]};

    if (RE_BY_ROOT == 4'b0000 || RE_BY_ROOT == 4'b1111) begin : g_re_fixed
      assign reference_re_q[n] = RE_BY_ROOT[0];
    end else begin : g_re_root
      always_ff @(posedge pipe_clk) begin
        reference_re_q[n] <= RE_BY_ROOT[window_root_q];
      end
    end

    if (IM_BY_ROOT == 4'b0000 || IM_BY_ROOT == 4'b1111) begin : g_im_fixed
      assign reference_im_q[n] = IM_BY_ROOT[0];
    end else begin : g_im_root
      always_ff @(posedge pipe_clk) begin
        reference_im_q[n] <= IM_BY_ROOT[window_root_q];
      end
    end
  end

  assign swap      = reference_re_q ^ reference_im_q;
  assign negate_re = reference_re_q;
  assign negate_im = ~reference_im_q;

  // --------------------------------------------------------------------------
  // Stage 2: groups of eight taps
  // --------------------------------------------------------------------------

  // A negated term is taken as its complement, and the missing ones are added
  // back as a constant per segment in stage 3.
  logic signed [12:0] term_re [TAPS];
  logic signed [12:0] term_im [TAPS];
  logic signed [15:0] group_re_q [SEGMENTS][GROUPS];
  logic signed [15:0] group_im_q [SEGMENTS][GROUPS];

  for (genvar n = 0; n < TAPS; n++) begin : g_term
    localparam logic COMPLEMENT = 1'((TAPS - 1 - n) % 2);

    assign term_re[n] = (swap[n] ? line_diff_q[TAPS-1-n] : line_sum_q[TAPS-1-n])
                        ^ {13{negate_re[n] ^ COMPLEMENT}};
    assign term_im[n] = (swap[n] ? line_sum_q[TAPS-1-n] : line_diff_q[TAPS-1-n])
                        ^ {13{negate_im[n] ^ COMPLEMENT}};
  end

  always_ff @(posedge pipe_clk) begin
    for (int k = 0; k < SEGMENTS; k++) begin
      for (int g = 0; g < GROUPS; g++) begin
        logic signed [15:0] sum_re;
        logic signed [15:0] sum_im;
        sum_re = '0;
        sum_im = '0;
        for (int i = 0; i < GROUP_TAPS; i++) begin
          sum_re = sum_re + 16'(term_re[k * SEGMENT_TAPS + g * GROUP_TAPS + i]);
          sum_im = sum_im + 16'(term_im[k * SEGMENT_TAPS + g * GROUP_TAPS + i]);
        end
        group_re_q[k][g] <= sum_re;
        group_im_q[k][g] <= sum_im;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage 3: segment sums
  // --------------------------------------------------------------------------

  logic [5:0] ones_re [SEGMENTS];
  logic [5:0] ones_im [SEGMENTS];
  logic signed [17:0] segment_re_q [SEGMENTS];
  logic signed [17:0] segment_im_q [SEGMENTS];

  for (genvar k = 0; k < SEGMENTS; k++) begin : g_ones
    localparam logic [5:0] ONES_RE_0 = count_ones(PSS_QRE[0][k*SEGMENT_TAPS +: SEGMENT_TAPS]);
    localparam logic [5:0] ONES_RE_1 = count_ones(PSS_QRE[1][k*SEGMENT_TAPS +: SEGMENT_TAPS]);
    localparam logic [5:0] ONES_RE_2 = count_ones(PSS_QRE[2][k*SEGMENT_TAPS +: SEGMENT_TAPS]);
    localparam logic [5:0] ONES_IM_0 = count_ones(~PSS_QIM[0][k*SEGMENT_TAPS +: SEGMENT_TAPS]);
    localparam logic [5:0] ONES_IM_1 = count_ones(~PSS_QIM[1][k*SEGMENT_TAPS +: SEGMENT_TAPS]);
    localparam logic [5:0] ONES_IM_2 = count_ones(~PSS_QIM[2][k*SEGMENT_TAPS +: SEGMENT_TAPS]);

    always_comb begin
      case (root_q[2])
        2'd1:    begin ones_re[k] = ONES_RE_1; ones_im[k] = ONES_IM_1; end
        2'd2:    begin ones_re[k] = ONES_RE_2; ones_im[k] = ONES_IM_2; end
        default: begin ones_re[k] = ONES_RE_0; ones_im[k] = ONES_IM_0; end
      endcase
    end
  end

  always_ff @(posedge pipe_clk) begin
    for (int k = 0; k < SEGMENTS; k++) begin
      logic signed [17:0] sum_re;
      logic signed [17:0] sum_im;
      sum_re = 18'(ones_re[k]);
      sum_im = 18'(ones_im[k]);
      for (int g = 0; g < GROUPS; g++) begin
        sum_re = sum_re + 18'(group_re_q[k][g]);
        sum_im = sum_im + 18'(group_im_q[k][g]);
      end
      segment_re_q[k] <= sum_re;
      segment_im_q[k] <= sum_im;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 4: square partial products
  // --------------------------------------------------------------------------

  // S^2 = H^2 2^18 + H L 2^10 + L^2 with H = S >>> 9 and L = S[8:0]
  localparam int COMPONENTS = 2 * SEGMENTS;

  logic signed [17:0] component [COMPONENTS];
  logic signed [17:0] high_high_q [COMPONENTS];
  logic signed [18:0] high_low_q  [COMPONENTS];
  logic        [17:0] low_low_q   [COMPONENTS];

  for (genvar k = 0; k < SEGMENTS; k++) begin : g_component
    assign component[2*k]     = segment_re_q[k];
    assign component[2*k + 1] = segment_im_q[k];
  end

  always_ff @(posedge pipe_clk) begin
    for (int c = 0; c < COMPONENTS; c++) begin
      logic signed [8:0] high;
      logic        [8:0] low;
      high = component[c][17:9];
      low  = component[c][8:0];
      high_high_q[c] <= 18'(high) * 18'(high);
      high_low_q[c]  <= 19'(high) * $signed({10'd0, low});
      low_low_q[c]   <= 18'(low) * 18'(low);
    end
  end

  // --------------------------------------------------------------------------
  // Stage 5: power of each segment
  // --------------------------------------------------------------------------

  logic [35:0] power_q [SEGMENTS];

  always_ff @(posedge pipe_clk) begin
    for (int k = 0; k < SEGMENTS; k++) begin
      logic signed [37:0] sum;
      sum = '0;
      for (int c = 2 * k; c < 2 * k + 2; c++) begin
        sum = sum + (38'(high_high_q[c]) <<< 18) + (38'(high_low_q[c]) <<< 10)
                  + 38'({1'b0, low_low_q[c]});
      end
      power_q[k] <= sum[35:0];
    end
  end

  // --------------------------------------------------------------------------
  // Stages 6 to 8: total, scaling and saturation
  // --------------------------------------------------------------------------

  logic [36:0] pair_q [2];
  logic [25:0] scaled_q;
  logic [23:0] metric_q;

  always_ff @(posedge pipe_clk) begin
    pair_q[0] <= 37'(power_q[0]) + 37'(power_q[1]);
    pair_q[1] <= 37'(power_q[2]) + 37'(power_q[3]);
    scaled_q  <= 26'((38'(pair_q[0]) + 38'(pair_q[1])) >> 12);
    metric_q  <= (|scaled_q[25:24]) ? 24'hFF_FFFF : scaled_q[23:0];
  end

  // --------------------------------------------------------------------------
  // Segment sums, aligned with the metric
  // --------------------------------------------------------------------------

  logic [17:0] delay_re_q [4:STAGES][SEGMENTS];
  logic [17:0] delay_im_q [4:STAGES][SEGMENTS];

  always_ff @(posedge pipe_clk) begin
    for (int k = 0; k < SEGMENTS; k++) begin
      delay_re_q[4][k] <= segment_re_q[k];
      delay_im_q[4][k] <= segment_im_q[k];
      for (int s = 5; s <= STAGES; s++) begin
        delay_re_q[s][k] <= delay_re_q[s-1][k];
        delay_im_q[s][k] <= delay_im_q[s-1][k];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  assign metric_valid  = valid_q[STAGES];
  assign metric_search = search_q[STAGES];
  assign metric        = metric_q;
  assign metric_lag    = lag_q[STAGES];
  assign metric_root   = root_q[STAGES];
  assign ahead_valid   = valid_q[STAGES-1];
  assign ahead_lag     = lag_q[STAGES-1];
  assign ahead_search  = search_q[STAGES-1];

  for (genvar k = 0; k < SEGMENTS; k++) begin : g_segment_out
    assign seg_re[k] = delay_re_q[STAGES][k];
    assign seg_im[k] = delay_im_q[STAGES][k];
  end

endmodule
