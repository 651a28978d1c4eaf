// ============================================================================
// nwl_fft.sv    256-point radix-2^2 SDF FFT and inverse FFT
// ============================================================================

module nwl_fft
  import nwl_tables_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        rot_valid,
  input  logic        rot_first,
  input  logic [2:0]  rot_tag,
  input  logic [15:0] rot_re,
  input  logic [15:0] rot_im,
  input  logic        tone_valid,
  input  logic        tone_first,
  input  logic [2:0]  tone_tag,
  input  logic [23:0] tone_re,
  input  logic [23:0] tone_im,
  input  logic        flush_valid,
  output logic        out_valid,
  output logic [2:0]  out_tag,
  output logic [7:0]  out_bin,
  output logic        out_last,
  output logic [23:0] out_re,
  output logic [23:0] out_im
);

  // Pipeline steps: input, then per stage butterfly I and II and four twiddle
  // steps, then output. Step k holds the slot that was in step 0 k cycles earlier.
  localparam int STEPS       = 22;
  localparam int STEP_INPUT  = 0;
  localparam int STEP_0A     = 1;
  localparam int STEP_0B     = 2;
  localparam int STEP_1A     = 7;
  localparam int STEP_1B     = 8;
  localparam int STEP_2A     = 13;
  localparam int STEP_2B     = 14;
  localparam int STEP_3A     = 19;
  localparam int STEP_3B     = 20;
  localparam int STEP_OUTPUT = 21;

  // --------------------------------------------------------------------------
  // Unit clock gate
  // --------------------------------------------------------------------------

  logic             in_valid;
  logic [STEPS-1:0] valid_q;
  logic             unit_clk;

  assign in_valid = rot_valid | tone_valid | flush_valid;

  nwl_clock_gate u_gate_unit (
    .clk         (clk),
    .enable      (in_valid | (|valid_q) | rst),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // --------------------------------------------------------------------------
  // Input selection
  // --------------------------------------------------------------------------

  // A tone enters as it comes and is conjugated in the first butterfly. The
  // stage 0 path carries 25 bits, because the conjugate of a tone with an
  // imaginary part of -2^23 is +2^23.
  logic               in_first;
  logic [2:0]         in_tag;
  logic               in_inverse;
  logic signed [24:0] in_re;
  logic signed [24:0] in_im;

  always_comb begin
    in_first   = 1'b0;
    in_tag     = 3'd0;
    in_inverse = 1'b0;
    in_re      = '0;
    in_im      = '0;
    if (rot_valid) begin
      in_first = rot_first;
      in_tag   = rot_tag;
      in_re    = {{3{rot_re[15]}}, rot_re, 6'd0};
      in_im    = {{3{rot_im[15]}}, rot_im, 6'd0};
    end else if (tone_valid) begin
      in_first   = tone_first;
      in_tag     = tone_tag;
      in_inverse = 1'b1;
      in_re      = {tone_re[23], tone_re};
      in_im      = {tone_im[23], tone_im};
    end
  end

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------

  // The inputs are registered right after the source selection, because they
  // arrive over long wires from the derotator and the CRS unit.
  logic               input_first_q;
  logic [2:0]         input_tag_q;
  logic               input_conjugate_q;
  logic signed [24:0] input_re_q;
  logic signed [24:0] input_im_q;

  always_ff @(posedge unit_clk) begin
    input_first_q     <= in_first;
    input_tag_q       <= in_tag;
    input_conjugate_q <= in_inverse;
    input_re_q        <= in_re;
    input_im_q        <= in_im;
  end

  // --------------------------------------------------------------------------
  // Sample position and symbol tags
  // --------------------------------------------------------------------------

  // The slot of sample p carries output p + 1 of the previous symbol, or, for
  // p = 255, output 0 of its own symbol.
  logic [7:0] count_q;
  logic [2:0] symbol_tag_q;
  logic [2:0] previous_tag_q;
  logic       symbol_inverse_q;
  logic       previous_inverse_q;
  logic [7:0] input_position;
  logic       input_start;
  logic [2:0] current_tag;
  logic [2:0] before_tag;
  logic       current_inverse;
  logic       before_inverse;
  logic [2:0] slot_tag;
  logic       slot_inverse;

  assign input_position  = input_first_q ? 8'd0 : count_q;
  assign input_start     = input_position == 8'd0;
  assign current_tag     = input_start ? input_tag_q : symbol_tag_q;
  assign before_tag      = input_start ? symbol_tag_q : previous_tag_q;
  assign current_inverse = input_start ? input_conjugate_q : symbol_inverse_q;
  assign before_inverse  = input_start ? symbol_inverse_q : previous_inverse_q;
  assign slot_tag        = (input_position == 8'd255) ? current_tag : before_tag;
  assign slot_inverse    = (input_position == 8'd255) ? current_inverse : before_inverse;

  always_ff @(posedge clk) begin
    if (rst) begin
      count_q            <= 8'd0;
      symbol_tag_q       <= 3'd0;
      previous_tag_q     <= 3'd0;
      symbol_inverse_q   <= 1'b0;
      previous_inverse_q <= 1'b0;
    end else if (valid_q[STEP_INPUT]) begin
      count_q            <= input_position + 8'd1;
      symbol_tag_q       <= current_tag;
      previous_tag_q     <= before_tag;
      symbol_inverse_q   <= current_inverse;
      previous_inverse_q <= before_inverse;
    end
  end

  // --------------------------------------------------------------------------
  // Step pipeline
  // --------------------------------------------------------------------------

  logic [7:0] position_q [STEP_0A:STEPS-2];
  logic [2:0] tag_q      [STEP_0A:STEPS-2];
  logic       inverse_q  [STEP_0A:STEPS-2];

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[STEPS-2:0], in_valid};
    end
  end

  always_ff @(posedge unit_clk) begin
    position_q[STEP_0A] <= input_position;
    tag_q[STEP_0A]      <= slot_tag;
    inverse_q[STEP_0A]  <= slot_inverse;
    for (int k = STEP_0A + 1; k < STEPS - 1; k++) begin
      position_q[k] <= position_q[k-1];
      tag_q[k]      <= tag_q[k-1];
      inverse_q[k]  <= inverse_q[k-1];
    end
  end

  // Element index at each butterfly: the sample position less the delays before it
  // verilator lint_off UNUSEDSIGNAL
  logic [7:0] element_0a;
  logic [7:0] element_0b;
  logic [7:0] element_1a;
  logic [7:0] element_1b;
  logic [7:0] element_2a;
  logic [7:0] element_2b;
  logic [7:0] element_3a;
  logic [7:0] element_3b;
  // verilator lint_on UNUSEDSIGNAL

  assign element_0a = input_position;
  assign element_0b = position_q[STEP_0B-1] - 8'd128;
  assign element_1a = position_q[STEP_1A-1] - 8'd192;
  assign element_1b = position_q[STEP_1B-1] - 8'd224;
  assign element_2a = position_q[STEP_2A-1] - 8'd240;
  assign element_2b = position_q[STEP_2B-1] - 8'd248;
  assign element_3a = position_q[STEP_3A-1] - 8'd252;
  assign element_3b = position_q[STEP_3B-1] - 8'd254;

  // --------------------------------------------------------------------------
  // Stage 0, butterfly I, delay 128 in a register file
  // --------------------------------------------------------------------------

  // The read of the next sample's address is issued with the current sample, so
  // the word is waiting at the read port when the next sample arrives, and the
  // write, one cycle later, never meets the read on one address.
  // verilator lint_off UNUSEDSIGNAL
  logic [63:0]        delay_128_rdata;
  // verilator lint_on UNUSEDSIGNAL
  logic [6:0]         delay_128_raddr;
  logic               delay_128_wen_q;
  logic [6:0]         delay_128_waddr_q;
  logic [49:0]        delay_128_wdata_q;
  logic signed [24:0] stage_0a_re;
  logic signed [24:0] stage_0a_im;
  logic signed [24:0] feed_128_re;
  logic signed [24:0] feed_128_im;
  logic signed [24:0] stage_0a_re_q;
  logic signed [24:0] stage_0a_im_q;

  assign delay_128_raddr = element_0a[6:0] + 7'd1;

  nwl_fft_butterfly #(
    .WIDTH (25)
  ) u_butterfly_0a (
    .second    (element_0a[7]),
    .rotate    (1'b0),
    .conjugate (input_conjugate_q),
    .u_re      (delay_128_rdata[24:0]),
    .u_im      (delay_128_rdata[49:25]),
    .v_re      (input_re_q),
    .v_im      (input_im_q),
    .out_re    (stage_0a_re),
    .out_im    (stage_0a_im),
    .feed_re   (feed_128_re),
    .feed_im   (feed_128_im)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      delay_128_wen_q <= 1'b0;
    end else begin
      delay_128_wen_q <= valid_q[STEP_0A-1];
    end
  end

  always_ff @(posedge unit_clk) begin
    delay_128_waddr_q <= element_0a[6:0];
    delay_128_wdata_q <= {feed_128_im, feed_128_re};
    stage_0a_re_q     <= stage_0a_re;
    stage_0a_im_q     <= stage_0a_im;
  end

  nwl_rf_128x64 u_delay_128 (
    .clk   (clk),
    .wen   (delay_128_wen_q),
    .waddr (delay_128_waddr_q),
    .wdata ({14'd0, delay_128_wdata_q}),
    .wmask ({64{1'b1}}),
    .ren   (valid_q[STEP_0A-1]),
    .raddr (delay_128_raddr),
    .rdata (delay_128_rdata)
  );

  // --------------------------------------------------------------------------
  // Stage 0, butterfly II, delay 64 in a register file
  // --------------------------------------------------------------------------

  // verilator lint_off UNUSEDSIGNAL
  logic [63:0]        delay_64_rdata;
  // verilator lint_on UNUSEDSIGNAL
  logic [5:0]         delay_64_raddr;
  logic               delay_64_wen_q;
  logic [5:0]         delay_64_waddr_q;
  logic [49:0]        delay_64_wdata_q;
  logic signed [24:0] stage_0b_re;
  logic signed [24:0] stage_0b_im;
  logic signed [24:0] feed_64_re;
  logic signed [24:0] feed_64_im;
  logic signed [24:0] stage_0b_re_q;
  logic signed [24:0] stage_0b_im_q;

  assign delay_64_raddr = element_0b[5:0] + 6'd1;

  nwl_fft_butterfly #(
    .WIDTH (25)
  ) u_butterfly_0b (
    .second    (element_0b[6]),
    .rotate    (element_0b[7]),
    .conjugate (1'b0),
    .u_re      (delay_64_rdata[24:0]),
    .u_im      (delay_64_rdata[49:25]),
    .v_re      (stage_0a_re_q),
    .v_im      (stage_0a_im_q),
    .out_re    (stage_0b_re),
    .out_im    (stage_0b_im),
    .feed_re   (feed_64_re),
    .feed_im   (feed_64_im)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      delay_64_wen_q <= 1'b0;
    end else begin
      delay_64_wen_q <= valid_q[STEP_0B-1];
    end
  end

  always_ff @(posedge unit_clk) begin
    delay_64_waddr_q <= element_0b[5:0];
    delay_64_wdata_q <= {feed_64_im, feed_64_re};
    stage_0b_re_q    <= stage_0b_re;
    stage_0b_im_q    <= stage_0b_im;
  end

  nwl_rf_64x64 u_delay_64 (
    .clk   (clk),
    .wen   (delay_64_wen_q),
    .waddr (delay_64_waddr_q),
    .wdata ({14'd0, delay_64_wdata_q}),
    .wmask ({64{1'b1}}),
    .ren   (valid_q[STEP_0B-1]),
    .raddr (delay_64_raddr),
    .rdata (delay_64_rdata)
  );

  // --------------------------------------------------------------------------
  // Twiddle coefficients
  // --------------------------------------------------------------------------

  // The exponent is R(q) k 4^s for quarter q and index k of the element within
  // its block, with R = (0, 2, 1, 3). It is registered with the butterfly II
  // result, and the table lookup with the twiddle pre-add a step later. The
  // table gives c, d - c and c + d of W = c + jd for the three-multiplier product.
  function automatic logic [7:0] twiddle_exponent(input logic [1:0] quarter, input logic [5:0] index);
    logic [7:0] single;
    single = {2'b00, index};
    case (quarter)
      2'd0:    twiddle_exponent = 8'd0;
      2'd1:    twiddle_exponent = single << 1;
      2'd2:    twiddle_exponent = single;
      default: twiddle_exponent = (single << 1) + single;
    endcase
  endfunction

  // verilator lint_off UNUSEDSIGNAL
  logic [7:0] twiddle_0_element;
  logic [7:0] twiddle_1_element;
  logic [7:0] twiddle_2_element;
  // verilator lint_on UNUSEDSIGNAL
  logic [7:0]         exponent_0_q;
  logic [7:0]         exponent_1_q;
  logic [7:0]         exponent_2_q;
  logic signed [15:0] coef_0_re_q;
  logic signed [15:0] coef_0_difference_q;
  logic signed [15:0] coef_0_sum_q;
  logic signed [15:0] coef_1_re_q;
  logic signed [15:0] coef_1_difference_q;
  logic signed [15:0] coef_1_sum_q;
  logic signed [15:0] coef_2_re_q;
  logic signed [15:0] coef_2_difference_q;
  logic signed [15:0] coef_2_sum_q;

  assign twiddle_0_element = position_q[STEP_0B-1] - 8'd192;
  assign twiddle_1_element = position_q[STEP_1B-1] - 8'd240;
  assign twiddle_2_element = position_q[STEP_2B-1] - 8'd252;

  always_ff @(posedge unit_clk) begin
    exponent_0_q        <= twiddle_exponent(twiddle_0_element[7:6], twiddle_0_element[5:0]);
    exponent_1_q        <= twiddle_exponent(twiddle_1_element[5:4], {2'b00, twiddle_1_element[3:0]}) << 2;
    exponent_2_q        <= twiddle_exponent(twiddle_2_element[3:2], {4'b0000, twiddle_2_element[1:0]}) << 4;
    coef_0_re_q         <= TWIDDLE_RE[exponent_0_q];
    coef_0_difference_q <= TWIDDLE_IM[exponent_0_q] - TWIDDLE_RE[exponent_0_q];
    coef_0_sum_q        <= TWIDDLE_RE[exponent_0_q] + TWIDDLE_IM[exponent_0_q];
    coef_1_re_q         <= TWIDDLE_RE[exponent_1_q];
    coef_1_difference_q <= TWIDDLE_IM[exponent_1_q] - TWIDDLE_RE[exponent_1_q];
    coef_1_sum_q        <= TWIDDLE_RE[exponent_1_q] + TWIDDLE_IM[exponent_1_q];
    coef_2_re_q         <= TWIDDLE_RE[exponent_2_q];
    coef_2_difference_q <= TWIDDLE_IM[exponent_2_q] - TWIDDLE_RE[exponent_2_q];
    coef_2_sum_q        <= TWIDDLE_RE[exponent_2_q] + TWIDDLE_IM[exponent_2_q];
  end

  // --------------------------------------------------------------------------
  // Stage 0 twiddle
  // --------------------------------------------------------------------------

  logic signed [23:0] twiddle_0_re;
  logic signed [23:0] twiddle_0_im;

  nwl_fft_twiddle #(
    .WIDTH (25)
  ) u_twiddle_0 (
    .clk             (unit_clk),
    .in_re           (stage_0b_re_q),
    .in_im           (stage_0b_im_q),
    .coef_re         (coef_0_re_q),
    .coef_difference (coef_0_difference_q),
    .coef_sum        (coef_0_sum_q),
    .out_re          (twiddle_0_re),
    .out_im          (twiddle_0_im)
  );

  // --------------------------------------------------------------------------
  // Stage 1, delays 32 and 16
  // --------------------------------------------------------------------------

  logic signed [23:0] line_32_re;
  logic signed [23:0] line_32_im;
  logic signed [23:0] feed_32_re;
  logic signed [23:0] feed_32_im;
  logic signed [23:0] stage_1a_re;
  logic signed [23:0] stage_1a_im;
  logic signed [23:0] stage_1a_re_q;
  logic signed [23:0] stage_1a_im_q;
  logic signed [23:0] line_16_re;
  logic signed [23:0] line_16_im;
  logic signed [23:0] feed_16_re;
  logic signed [23:0] feed_16_im;
  logic signed [23:0] stage_1b_re;
  logic signed [23:0] stage_1b_im;
  logic signed [23:0] stage_1b_re_q;
  logic signed [23:0] stage_1b_im_q;

  nwl_fft_butterfly u_butterfly_1a (
    .second    (element_1a[5]),
    .rotate    (1'b0),
    .conjugate (1'b0),
    .u_re      (line_32_re),
    .u_im      (line_32_im),
    .v_re      (twiddle_0_re),
    .v_im      (twiddle_0_im),
    .out_re    (stage_1a_re),
    .out_im    (stage_1a_im),
    .feed_re   (feed_32_re),
    .feed_im   (feed_32_im)
  );

  nwl_fft_delay_line #(
    .DEPTH (32)
  ) u_line_32 (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .shift   (valid_q[STEP_1A-1]),
    .in_re   (feed_32_re),
    .in_im   (feed_32_im),
    .out_re  (line_32_re),
    .out_im  (line_32_im)
  );

  nwl_fft_butterfly u_butterfly_1b (
    .second    (element_1b[4]),
    .rotate    (element_1b[5]),
    .conjugate (1'b0),
    .u_re      (line_16_re),
    .u_im      (line_16_im),
    .v_re      (stage_1a_re_q),
    .v_im      (stage_1a_im_q),
    .out_re    (stage_1b_re),
    .out_im    (stage_1b_im),
    .feed_re   (feed_16_re),
    .feed_im   (feed_16_im)
  );

  nwl_fft_delay_line #(
    .DEPTH (16)
  ) u_line_16 (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .shift   (valid_q[STEP_1B-1]),
    .in_re   (feed_16_re),
    .in_im   (feed_16_im),
    .out_re  (line_16_re),
    .out_im  (line_16_im)
  );

  always_ff @(posedge unit_clk) begin
    stage_1a_re_q <= stage_1a_re;
    stage_1a_im_q <= stage_1a_im;
    stage_1b_re_q <= stage_1b_re;
    stage_1b_im_q <= stage_1b_im;
  end

  logic signed [23:0] twiddle_1_re;
  logic signed [23:0] twiddle_1_im;

  nwl_fft_twiddle u_twiddle_1 (
    .clk             (unit_clk),
    .in_re           (stage_1b_re_q),
    .in_im           (stage_1b_im_q),
    .coef_re         (coef_1_re_q),
    .coef_difference (coef_1_difference_q),
    .coef_sum        (coef_1_sum_q),
    .out_re          (twiddle_1_re),
    .out_im          (twiddle_1_im)
  );

  // --------------------------------------------------------------------------
  // Stage 2, delays 8 and 4
  // --------------------------------------------------------------------------

  logic signed [23:0] line_8_re;
  logic signed [23:0] line_8_im;
  logic signed [23:0] feed_8_re;
  logic signed [23:0] feed_8_im;
  logic signed [23:0] stage_2a_re;
  logic signed [23:0] stage_2a_im;
  logic signed [23:0] stage_2a_re_q;
  logic signed [23:0] stage_2a_im_q;
  logic signed [23:0] line_4_re;
  logic signed [23:0] line_4_im;
  logic signed [23:0] feed_4_re;
  logic signed [23:0] feed_4_im;
  logic signed [23:0] stage_2b_re;
  logic signed [23:0] stage_2b_im;
  logic signed [23:0] stage_2b_re_q;
  logic signed [23:0] stage_2b_im_q;

  nwl_fft_butterfly u_butterfly_2a (
    .second    (element_2a[3]),
    .rotate    (1'b0),
    .conjugate (1'b0),
    .u_re      (line_8_re),
    .u_im      (line_8_im),
    .v_re      (twiddle_1_re),
    .v_im      (twiddle_1_im),
    .out_re    (stage_2a_re),
    .out_im    (stage_2a_im),
    .feed_re   (feed_8_re),
    .feed_im   (feed_8_im)
  );

  nwl_fft_delay_line #(
    .DEPTH (8)
  ) u_line_8 (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .shift   (valid_q[STEP_2A-1]),
    .in_re   (feed_8_re),
    .in_im   (feed_8_im),
    .out_re  (line_8_re),
    .out_im  (line_8_im)
  );

  nwl_fft_butterfly u_butterfly_2b (
    .second    (element_2b[2]),
    .rotate    (element_2b[3]),
    .conjugate (1'b0),
    .u_re      (line_4_re),
    .u_im      (line_4_im),
    .v_re      (stage_2a_re_q),
    .v_im      (stage_2a_im_q),
    .out_re    (stage_2b_re),
    .out_im    (stage_2b_im),
    .feed_re   (feed_4_re),
    .feed_im   (feed_4_im)
  );

  nwl_fft_delay_line #(
    .DEPTH (4)
  ) u_line_4 (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .shift   (valid_q[STEP_2B-1]),
    .in_re   (feed_4_re),
    .in_im   (feed_4_im),
    .out_re  (line_4_re),
    .out_im  (line_4_im)
  );

  always_ff @(posedge unit_clk) begin
    stage_2a_re_q <= stage_2a_re;
    stage_2a_im_q <= stage_2a_im;
    stage_2b_re_q <= stage_2b_re;
    stage_2b_im_q <= stage_2b_im;
  end

  logic signed [23:0] twiddle_2_re;
  logic signed [23:0] twiddle_2_im;

  nwl_fft_twiddle u_twiddle_2 (
    .clk             (unit_clk),
    .in_re           (stage_2b_re_q),
    .in_im           (stage_2b_im_q),
    .coef_re         (coef_2_re_q),
    .coef_difference (coef_2_difference_q),
    .coef_sum        (coef_2_sum_q),
    .out_re          (twiddle_2_re),
    .out_im          (twiddle_2_im)
  );

  // --------------------------------------------------------------------------
  // Stage 3, delays 2 and 1
  // --------------------------------------------------------------------------

  logic signed [23:0] line_2_re;
  logic signed [23:0] line_2_im;
  logic signed [23:0] feed_2_re;
  logic signed [23:0] feed_2_im;
  logic signed [23:0] stage_3a_re;
  logic signed [23:0] stage_3a_im;
  logic signed [23:0] stage_3a_re_q;
  logic signed [23:0] stage_3a_im_q;
  logic signed [23:0] line_1_re;
  logic signed [23:0] line_1_im;
  logic signed [23:0] feed_1_re;
  logic signed [23:0] feed_1_im;
  logic signed [23:0] stage_3b_re;
  logic signed [23:0] stage_3b_im;
  logic signed [23:0] stage_3b_re_q;
  logic signed [23:0] stage_3b_im_q;

  nwl_fft_butterfly u_butterfly_3a (
    .second    (element_3a[1]),
    .rotate    (1'b0),
    .conjugate (1'b0),
    .u_re      (line_2_re),
    .u_im      (line_2_im),
    .v_re      (twiddle_2_re),
    .v_im      (twiddle_2_im),
    .out_re    (stage_3a_re),
    .out_im    (stage_3a_im),
    .feed_re   (feed_2_re),
    .feed_im   (feed_2_im)
  );

  nwl_fft_delay_line #(
    .DEPTH (2)
  ) u_line_2 (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .shift   (valid_q[STEP_3A-1]),
    .in_re   (feed_2_re),
    .in_im   (feed_2_im),
    .out_re  (line_2_re),
    .out_im  (line_2_im)
  );

  nwl_fft_butterfly u_butterfly_3b (
    .second    (element_3b[0]),
    .rotate    (element_3b[1]),
    .conjugate (1'b0),
    .u_re      (line_1_re),
    .u_im      (line_1_im),
    .v_re      (stage_3a_re_q),
    .v_im      (stage_3a_im_q),
    .out_re    (stage_3b_re),
    .out_im    (stage_3b_im),
    .feed_re   (feed_1_re),
    .feed_im   (feed_1_im)
  );

  nwl_fft_delay_line #(
    .DEPTH (1)
  ) u_line_1 (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .shift   (valid_q[STEP_3B-1]),
    .in_re   (feed_1_re),
    .in_im   (feed_1_im),
    .out_re  (line_1_re),
    .out_im  (line_1_im)
  );

  always_ff @(posedge unit_clk) begin
    stage_3a_re_q <= stage_3a_re;
    stage_3a_im_q <= stage_3a_im;
    stage_3b_re_q <= stage_3b_re;
    stage_3b_im_q <= stage_3b_im;
  end

  // --------------------------------------------------------------------------
  // Output
  // --------------------------------------------------------------------------

  // The output conjugate wraps at 24 bits, so -2^23 stays -2^23. Only the power
  // of an inverse output is used, which does not change.
  logic [7:0] out_position;

  assign out_position = position_q[STEP_OUTPUT-1] + 8'd1;

  always_ff @(posedge unit_clk) begin
    out_re <= stage_3b_re_q;
    if (inverse_q[STEP_OUTPUT-1]) begin
      out_im <= -stage_3b_im_q;
    end else begin
      out_im <= stage_3b_im_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_tag  <= 3'd0;
      out_bin  <= 8'd0;
      out_last <= 1'b0;
    end else if (valid_q[STEP_OUTPUT-1]) begin
      out_tag  <= tag_q[STEP_OUTPUT-1];
      out_bin  <= {<<{out_position}};
      out_last <= out_position == 8'd255;
    end
  end

  assign out_valid = valid_q[STEP_OUTPUT];

endmodule
