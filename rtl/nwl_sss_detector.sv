// ============================================================================
// nwl_sss_detector.sv    SSS descrambling and cell identity decision
// ============================================================================

module nwl_sss_detector
  import nwl_tables_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [1:0]  root,
  input  logic        fft_valid,
  input  logic [2:0]  fft_tag,
  input  logic [7:0]  fft_bin,
  input  logic        fft_last,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [23:0] fft_re,
  input  logic [23:0] fft_im,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [15:0] phi,
  input  logic [2:0]  trial,
  output logic [15:0] trial_phi,
  output logic        done,
  output logic        sss_valid,
  output logic        half_frame,
  output logic [5:0]  sss_metric,
  output logic [7:0]  n_id_1,
  output logic [8:0]  cell_id,
  output logic [15:0] phi_crs
);

  localparam logic [2:0] TAG_PSS          = 3'd1;
  localparam logic [2:0] TAG_SSS          = 3'd2;
  localparam int         ELEMENTS         = 62;
  localparam int         SHIFTS           = 31;
  localparam int         METRIC_THRESHOLD = 50;
  localparam int         SUM_WIDTH        = 40;
  localparam int         TURN_WIDTH       = 20;
  localparam int         CORDIC_WIDTH     = 22;
  localparam int         CORDIC_STEPS     = 12;
  localparam int         PHASE_GAIN       = 15308;
  // phi of SSS trials 1 to 4 against the CFO estimate: +-5.6 and +-11.2 kHz
  localparam logic [15:0] TRIAL_STEP      = 16'd6144;
  localparam logic [2:0]  LAST_TRIAL      = 3'd5;

  typedef enum logic [2:0] {
    IDLE,
    EVEN,
    ODD,
    DECIDE,
    LOOKUP,
    REPORT
  } state_t;

  state_t state_q;

  // --------------------------------------------------------------------------
  // Unit clock gate
  // --------------------------------------------------------------------------

  logic       port_take;
  logic       in_valid_q;
  logic [4:1] bin_valid_q;
  logic [5:1] finish_q;
  logic       unit_clk;

  assign port_take = fft_valid & ((fft_tag == TAG_PSS) | (fft_tag == TAG_SSS));

  nwl_clock_gate u_gate_unit (
    .clk         (clk),
    .enable      (port_take | in_valid_q | (|bin_valid_q) | (|finish_q) | (state_q != IDLE) | rst),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // --------------------------------------------------------------------------
  // Step 0: input register
  // --------------------------------------------------------------------------

  // The FFT outputs arrive over a long wire, so they are registered as they come.
  logic               in_sss_q;
  logic [7:0]         in_bin_q;
  logic               in_last_q;
  logic signed [19:0] input_re_q;
  logic signed [19:0] input_im_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= port_take;
    end
  end

  always_ff @(posedge unit_clk) begin
    in_sss_q   <= fft_tag == TAG_SSS;
    in_bin_q   <= fft_bin;
    in_last_q  <= fft_last;
    input_re_q <= fft_re[23:4];
    input_im_q <= fft_im[23:4];
  end

  // --------------------------------------------------------------------------
  // Bin pipeline control
  // --------------------------------------------------------------------------

  // Step 0 holds the bin, step 1 scales it and selects the coefficient, steps 2
  // to 4 multiply, and the result enters the estimate line or the bit register
  // at the end of step 4.
  logic       take;
  logic       finish;
  logic [5:0] in_element;
  logic       sss_q     [1:4];
  logic [5:0] element_q [1:4];

  assign take       = in_valid_q & (((in_bin_q >= 8'd1) & (in_bin_q <= 8'd31)) | (in_bin_q >= 8'd225));
  assign finish     = in_valid_q & in_sss_q & in_last_q;
  assign in_element = (in_bin_q >= 8'd225) ? 6'(in_bin_q - 8'd225) : 6'(in_bin_q + 8'd30);

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      bin_valid_q <= '0;
      finish_q    <= '0;
    end else begin
      bin_valid_q <= {bin_valid_q[3:1], take};
      finish_q    <= {finish_q[4:1], finish};
    end
  end

  always_ff @(posedge unit_clk) begin
    sss_q[1]     <= in_sss_q;
    element_q[1] <= in_element;
    for (int k = 2; k < 5; k++) begin
      sss_q[k]     <= sss_q[k-1];
      element_q[k] <= element_q[k-1];
    end
  end

  // --------------------------------------------------------------------------
  // Step 1: scaling and coefficient
  // --------------------------------------------------------------------------

  function automatic logic signed [15:0] sat16_from20(input logic signed [19:0] value);
    if (value > 20'sd32767) begin
      sat16_from20 = 16'sh7fff;
    end else if (value < -20'sd32768) begin
      sat16_from20 = 16'sh8000;
    end else begin
      sat16_from20 = value[15:0];
    end
  endfunction

  // The estimate line holds P for every PSS bin in arrival order. The SSS bins
  // arrive in the same order, so the head of the line always belongs to the
  // SSS bin at step 0.
  logic [31:0]        estimate_q [ELEMENTS];
  logic signed [15:0] head_re;
  logic signed [15:0] head_im;
  logic signed [15:0] scaled_re_q;
  logic signed [15:0] scaled_im_q;
  logic signed [15:0] coef_a_q;
  logic signed [15:0] coef_b_q;

  assign head_re = estimate_q[0][15:0];
  assign head_im = estimate_q[0][31:16];

  always_ff @(posedge unit_clk) begin
    scaled_re_q <= sat16_from20(input_re_q);
    scaled_im_q <= sat16_from20(input_im_q);
    if (in_sss_q) begin
      coef_a_q <= head_re;
      coef_b_q <= head_im;
    end else begin
      coef_a_q <= 16'(ZC_RE[root][in_element]);
      coef_b_q <= 16'(ZC_IM[root][in_element]);
    end
  end

  // --------------------------------------------------------------------------
  // Step 2: partial products by coefficient digit
  // --------------------------------------------------------------------------

  // PSS: (A + B, C - D) is Y' conj(d). SSS: A + B is Re(Y' conj(P)). The
  // coefficients are cut into four-bit digits, the low three unsigned and the
  // top one signed.
  localparam int DIGITS = 4;

  logic signed [4:0]  coef_a_digit [DIGITS];
  logic signed [4:0]  coef_b_digit [DIGITS];
  logic signed [20:0] a_q          [DIGITS];
  logic signed [20:0] b_q          [DIGITS];
  logic signed [20:0] c_q          [DIGITS];
  logic signed [20:0] d_q          [DIGITS];

  always_comb begin
    for (int k = 0; k < DIGITS - 1; k++) begin
      coef_a_digit[k] = $signed({1'b0, coef_a_q[4*k +: 4]});
      coef_b_digit[k] = $signed({1'b0, coef_b_q[4*k +: 4]});
    end
    coef_a_digit[DIGITS-1] = 5'($signed(coef_a_q[15:12]));
    coef_b_digit[DIGITS-1] = 5'($signed(coef_b_q[15:12]));
  end

  always_ff @(posedge unit_clk) begin
    for (int k = 0; k < DIGITS; k++) begin
      a_q[k] <= scaled_re_q * coef_a_digit[k];
      b_q[k] <= scaled_im_q * coef_b_digit[k];
      c_q[k] <= scaled_im_q * coef_a_digit[k];
      d_q[k] <= scaled_re_q * coef_b_digit[k];
    end
  end

  // --------------------------------------------------------------------------
  // Step 3: byte sums
  // --------------------------------------------------------------------------

  logic signed [25:0] real_low_q;
  logic signed [25:0] real_high_q;
  logic signed [25:0] imag_low_q;
  logic signed [25:0] imag_high_q;

  always_ff @(posedge unit_clk) begin
    real_low_q  <= 26'(a_q[0]) + (26'(a_q[1]) <<< 4) + 26'(b_q[0]) + (26'(b_q[1]) <<< 4);
    real_high_q <= 26'(a_q[2]) + (26'(a_q[3]) <<< 4) + 26'(b_q[2]) + (26'(b_q[3]) <<< 4);
    imag_low_q  <= 26'(c_q[0]) + (26'(c_q[1]) <<< 4) - 26'(d_q[0]) - (26'(d_q[1]) <<< 4);
    imag_high_q <= 26'(c_q[2]) + (26'(c_q[3]) <<< 4) - 26'(d_q[2]) - (26'(d_q[3]) <<< 4);
  end

  // --------------------------------------------------------------------------
  // Step 4: total
  // --------------------------------------------------------------------------

  // The product is kept whole: the estimate takes bits 33:11, the SSS bits the
  // sign, and the lane sums every bit.
  logic signed [33:0] real_q;
  logic signed [33:0] imag_q;

  always_ff @(posedge unit_clk) begin
    real_q <= (34'(real_high_q) <<< 8) + 34'(real_low_q);
    imag_q <= (34'(imag_high_q) <<< 8) + 34'(imag_low_q);
  end

  // --------------------------------------------------------------------------
  // Channel estimate line and SSS bits
  // --------------------------------------------------------------------------

  function automatic logic signed [15:0] sat16_from23(input logic signed [22:0] value);
    if (value > 23'sd32767) begin
      sat16_from23 = 16'sh7fff;
    end else if (value < -23'sd32768) begin
      sat16_from23 = 16'sh8000;
    end else begin
      sat16_from23 = value[15:0];
    end
  endfunction

  logic               estimate_load;
  logic               estimate_shift;
  logic signed [15:0] estimate_re;
  logic signed [15:0] estimate_im;
  logic               estimate_clk;

  assign estimate_load  = bin_valid_q[4] & ~sss_q[4];
  assign estimate_shift = estimate_load | (take & in_sss_q);
  assign estimate_re    = sat16_from23(real_q[33:11]);
  assign estimate_im    = sat16_from23(imag_q[33:11]);

  nwl_clock_gate u_gate_estimate (
    .clk         (clk),
    .enable      (estimate_shift | rst),
    .test_enable (scan_en),
    .gated_clk   (estimate_clk)
  );

  always_ff @(posedge estimate_clk) begin
    for (int i = 0; i < ELEMENTS - 1; i++) begin
      estimate_q[i] <= estimate_q[i+1];
    end
    estimate_q[ELEMENTS-1] <= {estimate_im, estimate_re};
  end

  // Hard decisions of lane 0 (b = 1 where Re(Y' conj(P)) < 0) and of lane
  // +90 (Im < 0), stored by element index; lanes 180 and -90 take their complements
  logic [ELEMENTS-1:0] bits_q;
  logic [ELEMENTS-1:0] bits_90_q;

  always_ff @(posedge unit_clk) begin
    if (bin_valid_q[4] & sss_q[4]) begin
      bits_q[element_q[4]]    <= real_q[33];
      bits_90_q[element_q[4]] <= imag_q[33];
    end
  end

  // --------------------------------------------------------------------------
  // Decision-directed lane sums
  // --------------------------------------------------------------------------

  // Each lane sums (1 - 2b) Y' conj(P) over the SSS elements at full precision,
  // so its angle is the turn of the SSS symbol against the PSS at every level
  // when the lane's bits are right
  logic signed [SUM_WIDTH-1:0] sum_0_re_q;
  logic signed [SUM_WIDTH-1:0] sum_0_im_q;
  logic signed [SUM_WIDTH-1:0] sum_90_re_q;
  logic signed [SUM_WIDTH-1:0] sum_90_im_q;
  logic signed [SUM_WIDTH-1:0] lane_re;
  logic signed [SUM_WIDTH-1:0] lane_im;

  assign lane_re = SUM_WIDTH'(real_q);
  assign lane_im = SUM_WIDTH'(imag_q);

  always_ff @(posedge unit_clk) begin
    if (bin_valid_q[4] & ~sss_q[4]) begin
      sum_0_re_q  <= '0;
      sum_0_im_q  <= '0;
      sum_90_re_q <= '0;
      sum_90_im_q <= '0;
    end else if (bin_valid_q[4]) begin
      sum_0_re_q  <= real_q[33] ? sum_0_re_q - lane_re : sum_0_re_q + lane_re;
      sum_0_im_q  <= real_q[33] ? sum_0_im_q - lane_im : sum_0_im_q + lane_im;
      sum_90_re_q <= imag_q[33] ? sum_90_re_q - lane_re : sum_90_re_q + lane_re;
      sum_90_im_q <= imag_q[33] ? sum_90_im_q - lane_im : sum_90_im_q + lane_im;
    end
  end

  // --------------------------------------------------------------------------
  // Descrambling
  // --------------------------------------------------------------------------

  function automatic logic [30:0] rotate31(input logic [30:0] value, input logic [4:0] amount);
    logic [61:0] doubled;
    doubled  = {value, value};
    rotate31 = doubled[6'(amount) +: 31];
  endfunction

  logic [30:0] even_bits;
  logic [30:0] even_90_bits;
  logic [30:0] odd_bits;
  logic [30:0] odd_0_bits;
  logic [30:0] odd_90_bits;
  logic [30:0] c0_bits;
  logic [30:0] c1_bits;
  logic [30:0] z1_bits;
  logic [1:0]  lane;
  logic [4:0]  lane_shift;
  logic [4:0]  lane_count;

  assign c0_bits = rotate31(SSS_C, 5'(root));
  assign c1_bits = rotate31(SSS_C, 5'(root) + 5'd3);
  assign z1_bits = rotate31(SSS_Z, {2'b00, lane_shift[2:0]});

  always_comb begin
    for (int n = 0; n < SHIFTS; n++) begin
      even_bits[n]    = bits_q[2*n];
      even_90_bits[n] = bits_90_q[2*n];
      odd_0_bits[n]   = bits_q[2*n+1];
      odd_90_bits[n]  = bits_90_q[2*n+1];
    end
    even_bits    = even_bits ^ c0_bits;
    even_90_bits = even_90_bits ^ c0_bits;
    unique case (lane)
      2'd0:    odd_bits = odd_0_bits;
      2'd1:    odd_bits = odd_90_bits;
      2'd2:    odd_bits = ~odd_90_bits;
      default: odd_bits = ~odd_0_bits;
    endcase
    odd_bits = odd_bits ^ c1_bits ^ z1_bits;
  end

  // --------------------------------------------------------------------------
  // Shift correlation
  // --------------------------------------------------------------------------

  // One cyclic shift of s per cycle. The mismatch count of shift e is
  // registered, then compared, so a phase takes 33 cycles.
  logic [30:0] target_q;
  logic [30:0] pattern_q;
  logic [5:0]  shift_q;
  logic [30:0] mismatch_bits;
  logic [4:0]  mismatch_count;
  logic [4:0]  count_q;
  logic [4:0]  count_shift_q;
  logic        count_valid_q;
  logic [5:0]  best_q;
  logic [4:0]  best_shift_q;
  logic [5:0]  worst_q;
  logic [4:0]  worst_shift_q;
  logic        phase_end;
  logic [30:0] mismatch_90_bits;
  logic [4:0]  mismatch_90_count;
  logic [4:0]  count_90_q;
  logic [5:0]  best_90_q;
  logic [4:0]  best_90_shift_q;
  logic [5:0]  worst_90_q;
  logic [4:0]  worst_90_shift_q;

  assign mismatch_bits    = target_q ^ pattern_q;
  assign mismatch_90_bits = even_90_bits ^ pattern_q;
  assign phase_end        = shift_q == 6'(SHIFTS + 1);

  always_comb begin
    mismatch_count    = 5'd0;
    mismatch_90_count = 5'd0;
    for (int n = 0; n < SHIFTS; n++) begin
      mismatch_count    = mismatch_count + 5'(mismatch_bits[n]);
      mismatch_90_count = mismatch_90_count + 5'(mismatch_90_bits[n]);
    end
  end

  // Lane of the even half: the most agreements, the first lane on a tie
  logic [1:0] lane_q;
  logic [4:0] even_shift_q;
  logic [4:0] even_count_q;
  logic [4:0] count_0;
  logic [4:0] count_90;
  logic [4:0] count_minus_90;
  logic [4:0] count_180;

  assign count_0        = 5'(SHIFTS) - best_q[4:0];
  assign count_90       = 5'(SHIFTS) - best_90_q[4:0];
  assign count_minus_90 = worst_90_q[4:0];
  assign count_180      = worst_q[4:0];

  always_comb begin
    if (state_q != EVEN) begin
      lane       = lane_q;
      lane_shift = even_shift_q;
      lane_count = even_count_q;
    end else if ((count_180 > count_0) & (count_180 > count_90) & (count_180 > count_minus_90)) begin
      lane       = 2'd3;
      lane_shift = worst_shift_q;
      lane_count = count_180;
    end else if ((count_minus_90 > count_0) & (count_minus_90 > count_90)) begin
      lane       = 2'd2;
      lane_shift = worst_90_shift_q;
      lane_count = count_minus_90;
    end else if (count_90 > count_0) begin
      lane       = 2'd1;
      lane_shift = best_90_shift_q;
      lane_count = count_90;
    end else begin
      lane       = 2'd0;
      lane_shift = best_shift_q;
      lane_count = count_0;
    end
  end

  logic       start;
  logic [4:0] odd_shift_q;
  logic [4:0] odd_count_q;

  // The last SSS bit is written as the finish flag leaves step 4, so the
  // correlation starts one cycle later.
  assign start = finish_q[5];

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      state_q       <= IDLE;
      count_valid_q <= 1'b0;
    end else begin
      count_valid_q <= ((state_q == EVEN) | (state_q == ODD)) & (shift_q < 6'(SHIFTS));
      case (state_q)
        IDLE: begin
          if (start) begin
            state_q <= EVEN;
          end
        end
        EVEN: begin
          if (phase_end) begin
            state_q <= ODD;
          end
        end
        ODD: begin
          if (phase_end) begin
            state_q <= DECIDE;
          end
        end
        DECIDE: begin
          state_q <= LOOKUP;
        end
        LOOKUP: begin
          state_q <= REPORT;
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge unit_clk) begin
    if ((state_q == IDLE) | phase_end) begin
      shift_q   <= 6'd0;
      pattern_q  <= SSS_S;
      best_q     <= 6'd63;
      best_90_q  <= 6'd63;
      worst_q    <= 6'd0;
      worst_90_q <= 6'd0;
      target_q   <= (state_q == IDLE) ? even_bits : odd_bits;
    end else begin
      shift_q   <= shift_q + 6'd1;
      pattern_q <= rotate31(pattern_q, 5'd1);
      if (count_valid_q & (6'(count_q) < best_q)) begin
        best_q       <= 6'(count_q);
        best_shift_q <= count_shift_q;
      end
      if (count_valid_q & (state_q == EVEN) & (6'(count_q) > worst_q)) begin
        worst_q       <= 6'(count_q);
        worst_shift_q <= count_shift_q;
      end
      if (count_valid_q & (state_q == EVEN) & (6'(count_90_q) < best_90_q)) begin
        best_90_q       <= 6'(count_90_q);
        best_90_shift_q <= count_shift_q;
      end
      if (count_valid_q & (state_q == EVEN) & (6'(count_90_q) > worst_90_q)) begin
        worst_90_q       <= 6'(count_90_q);
        worst_90_shift_q <= count_shift_q;
      end
    end
    count_q       <= mismatch_count;
    count_90_q    <= mismatch_90_count;
    count_shift_q <= shift_q[4:0];
    if ((state_q == EVEN) & phase_end) begin
      lane_q       <= lane;
      even_shift_q <= lane_shift;
      even_count_q <= lane_count;
    end
    if ((state_q == ODD) & phase_end) begin
      odd_shift_q <= best_shift_q;
      odd_count_q <= 5'(SHIFTS) - best_q[4:0];
    end
  end

  // --------------------------------------------------------------------------
  // Decision
  // --------------------------------------------------------------------------

  logic       half_frame_q;
  logic [4:0] m0_q;
  logic [4:0] m1_q;
  logic [5:0] metric_q;
  logic [7:0] table_q;
  logic       in_table;
  logic [8:0] cell_sum;

  assign in_table = table_q != 8'hff;
  assign cell_sum = 9'(table_q) + 9'(table_q) + 9'(table_q) + 9'(root);

  always_ff @(posedge unit_clk) begin
    if (state_q == DECIDE) begin
      half_frame_q <= ~(even_shift_q < odd_shift_q);
      m0_q         <= (even_shift_q < odd_shift_q) ? even_shift_q : odd_shift_q;
      m1_q         <= (even_shift_q < odd_shift_q) ? odd_shift_q : even_shift_q;
      metric_q     <= 6'(even_count_q) + 6'(odd_count_q);
    end
    if (state_q == LOOKUP) begin
      table_q <= SSS_NID1[m0_q][m1_q];
    end
  end

  // --------------------------------------------------------------------------
  // Residual turn of the chosen lane
  // --------------------------------------------------------------------------

  // Lanes 180 and -90 take the angle of the lane 0 or +90 sum, turned by 180
  // degrees. The sum is taken at the end of the even half, brought into 20 bits
  // by one shift, and turned by a vectoring CORDIC, one iteration a cycle, so
  // the angle is ready long before the odd half ends.
  logic signed [SUM_WIDTH-1:0]    turn_re_q;
  logic signed [SUM_WIDTH-1:0]    turn_im_q;
  logic                           turn_negated_q;
  logic                           turn_take_q;
  logic                           turn_scale_q;
  logic [SUM_WIDTH-2:0]           turn_magnitude;
  logic [5:0]                     turn_length;
  logic [4:0]                     turn_shift;
  logic [4:0]                     turn_shift_q;
  // verilator lint_off UNUSEDSIGNAL
  logic signed [SUM_WIDTH-1:0]    turn_re_shifted;
  logic signed [SUM_WIDTH-1:0]    turn_im_shifted;
  // verilator lint_on UNUSEDSIGNAL
  logic signed [TURN_WIDTH-1:0]   turn_re;
  logic signed [TURN_WIDTH-1:0]   turn_im;
  logic                           cordic_load;
  logic signed [CORDIC_WIDTH-1:0] cordic_x_q;
  logic signed [CORDIC_WIDTH-1:0] cordic_y_q;
  logic signed [15:0]             angle_q;
  logic [3:0]                     cordic_step_q;
  logic signed [CORDIC_WIDTH-1:0] cordic_x_shifted;
  logic signed [CORDIC_WIDTH-1:0] cordic_y_shifted;

  always_ff @(posedge unit_clk) begin
    if ((state_q == EVEN) & phase_end) begin
      turn_negated_q <= lane[1];
      if ((lane == 2'd1) | (lane == 2'd2)) begin
        turn_re_q <= sum_90_re_q;
        turn_im_q <= sum_90_im_q;
      end else begin
        turn_re_q <= sum_0_re_q;
        turn_im_q <= sum_0_im_q;
      end
    end
  end

  // Shift from the larger magnitude of the two components
  assign turn_magnitude = (SUM_WIDTH-1)'(turn_re_q ^ {SUM_WIDTH{turn_re_q[SUM_WIDTH-1]}})
                        | (SUM_WIDTH-1)'(turn_im_q ^ {SUM_WIDTH{turn_im_q[SUM_WIDTH-1]}});

  always_comb begin
    turn_length = '0;
    for (int i = 0; i < SUM_WIDTH - 1; i++) begin
      if (turn_magnitude[i]) begin
        turn_length = 6'(i + 1);
      end
    end
    turn_shift = (turn_length > 6'(TURN_WIDTH - 1)) ? 5'(turn_length - 6'(TURN_WIDTH - 1)) : 5'd0;
  end

  assign turn_re_shifted = turn_re_q >>> turn_shift_q;
  assign turn_im_shifted = turn_im_q >>> turn_shift_q;
  assign turn_re         = turn_re_shifted[TURN_WIDTH-1:0];
  assign turn_im         = turn_im_shifted[TURN_WIDTH-1:0];

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      turn_take_q  <= 1'b0;
      turn_scale_q <= 1'b0;
    end else begin
      turn_take_q  <= (state_q == EVEN) & phase_end;
      turn_scale_q <= turn_take_q;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (turn_take_q) begin
      turn_shift_q <= turn_shift;
    end
  end

  assign cordic_load      = turn_scale_q;
  assign cordic_x_shifted = cordic_x_q >>> cordic_step_q;
  assign cordic_y_shifted = cordic_y_q >>> cordic_step_q;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      cordic_step_q <= 4'(CORDIC_STEPS);
    end else if (cordic_load) begin
      cordic_step_q <= '0;
    end else if (cordic_step_q != 4'(CORDIC_STEPS)) begin
      cordic_step_q <= cordic_step_q + 4'd1;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (cordic_load) begin
      if (turn_re < 0) begin
        cordic_x_q <= -CORDIC_WIDTH'(turn_re);
        cordic_y_q <= -CORDIC_WIDTH'(turn_im);
        angle_q    <= {~turn_negated_q, 15'd0};
      end else begin
        cordic_x_q <= CORDIC_WIDTH'(turn_re);
        cordic_y_q <= CORDIC_WIDTH'(turn_im);
        angle_q    <= {turn_negated_q, 15'd0};
      end
    end else if (cordic_step_q != 4'(CORDIC_STEPS)) begin
      if (cordic_y_q >= 0) begin
        cordic_x_q <= cordic_x_q + cordic_y_shifted;
        cordic_y_q <= cordic_y_q - cordic_x_shifted;
        angle_q    <= angle_q + CORDIC_ATAN[cordic_step_q];
      end else begin
        cordic_x_q <= cordic_x_q - cordic_y_shifted;
        cordic_y_q <= cordic_y_q + cordic_x_shifted;
        angle_q    <= angle_q - CORDIC_ATAN[cordic_step_q];
      end
    end
  end

  // phi step of the turn over the 274 samples from the SSS to the PSS,
  // 64 / 274 in 2^-16 units, rounded
  // verilator lint_off UNUSEDSIGNAL
  logic signed [31:0] step_product;
  // verilator lint_on UNUSEDSIGNAL
  logic signed [13:0] step_q;
  logic signed [16:0] phi_difference;

  assign step_product   = 32'(angle_q) * 32'(PHASE_GAIN) + 32'sd32768;
  assign phi_difference = 17'($signed(trial_phi)) - 17'(step_q);

  always_ff @(posedge unit_clk) begin
    if (state_q == DECIDE) begin
      step_q <= step_product[29:16];
    end
  end

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      phi_crs <= '0;
    end else if (state_q == LOOKUP) begin
      if (phi_difference > 17'sd32767) begin
        phi_crs <= 16'h7fff;
      end else if (phi_difference < -17'sd32768) begin
        phi_crs <= 16'h8000;
      end else begin
        phi_crs <= phi_difference[15:0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // SSS trials
  // --------------------------------------------------------------------------

  // The PSS and SSS windows of a candidate are derotated with trial_phi. Trials
  // 0 to 4 take phi, phi + 6144, phi - 6144, phi + 12288 and phi - 12288 (a
  // whole turn wraps), and trial 5 takes the phi_crs of the first of them with
  // the highest metric. The sequencer moves trial only between trials, and
  // trial_phi follows it in the next cycle, long before the first window word
  // reaches the derotator.
  logic [5:0]  best_metric_q;
  logic [15:0] best_phi_q;

  always_ff @(posedge clk) begin
    unique case (trial)
      3'd0:    trial_phi <= phi;
      3'd1:    trial_phi <= phi + TRIAL_STEP;
      3'd2:    trial_phi <= phi - TRIAL_STEP;
      3'd3:    trial_phi <= phi + (TRIAL_STEP << 1);
      3'd4:    trial_phi <= phi - (TRIAL_STEP << 1);
      default: trial_phi <= best_phi_q;
    endcase
  end

  always_ff @(posedge unit_clk) begin
    if ((state_q == REPORT) & (trial < LAST_TRIAL) & ((trial == 3'd0) | (metric_q > best_metric_q))) begin
      best_metric_q <= metric_q;
      best_phi_q    <= phi_crs;
    end
  end

  // done is on the free clock, because the unit gate closes behind REPORT
  always_ff @(posedge clk) begin
    if (rst) begin
      done <= 1'b0;
    end else begin
      done <= state_q == REPORT;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      sss_valid  <= 1'b0;
      half_frame <= 1'b0;
      sss_metric <= 6'd0;
      n_id_1     <= 8'd0;
      cell_id    <= 9'd0;
    end else begin
      if (state_q == REPORT) begin
        sss_valid  <= in_table & (metric_q >= 6'(METRIC_THRESHOLD));
        half_frame <= half_frame_q;
        sss_metric <= metric_q;
        n_id_1     <= table_q;
        cell_id    <= in_table ? cell_sum : 9'h1ff;
      end
    end
  end

endmodule
