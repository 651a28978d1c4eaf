// ============================================================================
// nwl_fft_twiddle.sv    Three-multiplier complex twiddle product, four stages
// ============================================================================

module nwl_fft_twiddle #(
  parameter int WIDTH = 24
) (
  input  logic                    clk,
  input  logic signed [WIDTH-1:0] in_re,
  input  logic signed [WIDTH-1:0] in_im,
  input  logic signed [15:0]      coef_re,
  input  logic signed [15:0]      coef_difference,
  input  logic signed [15:0]      coef_sum,
  output logic signed [23:0]      out_re,
  output logic signed [23:0]      out_im
);

  // (a + jb)(c + jd) = (k1 - k3) + j (k1 + k2) with k1 = c (a + b),
  // k2 = a (d - c) and k3 = b (c + d). The coefficient terms come with the
  // pre-added data, one cycle after the data input.
  localparam int PART = WIDTH + 10;
  localparam int FULL = WIDTH + 18;

  // --------------------------------------------------------------------------
  // Pre-add
  // --------------------------------------------------------------------------

  logic signed [WIDTH-1:0] a_q;
  logic signed [WIDTH-1:0] b_q;
  logic signed [WIDTH:0]   s_q;

  always_ff @(posedge clk) begin
    a_q <= in_re;
    b_q <= in_im;
    s_q <= (WIDTH+1)'(in_re) + (WIDTH+1)'(in_im);
  end

  // --------------------------------------------------------------------------
  // Partial products by coefficient digit
  // --------------------------------------------------------------------------

  // The coefficients are cut into four-bit digits, the low three unsigned and
  // the top one signed.
  localparam int DIGITS  = 4;
  localparam int PRODUCT = WIDTH + 6;

  logic signed [4:0]         c_digit          [DIGITS];
  logic signed [4:0]         difference_digit [DIGITS];
  logic signed [4:0]         sum_digit        [DIGITS];
  logic signed [PRODUCT-1:0] k1_q             [DIGITS];
  logic signed [PRODUCT-1:0] k2_q             [DIGITS];
  logic signed [PRODUCT-1:0] k3_q             [DIGITS];

  always_comb begin
    for (int k = 0; k < DIGITS - 1; k++) begin
      c_digit[k]          = $signed({1'b0, coef_re[4*k +: 4]});
      difference_digit[k] = $signed({1'b0, coef_difference[4*k +: 4]});
      sum_digit[k]        = $signed({1'b0, coef_sum[4*k +: 4]});
    end
    c_digit[DIGITS-1]          = 5'($signed(coef_re[15:12]));
    difference_digit[DIGITS-1] = 5'($signed(coef_difference[15:12]));
    sum_digit[DIGITS-1]        = 5'($signed(coef_sum[15:12]));
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < DIGITS; k++) begin
      k1_q[k] <= s_q * c_digit[k];
      k2_q[k] <= a_q * difference_digit[k];
      k3_q[k] <= b_q * sum_digit[k];
    end
  end

  // --------------------------------------------------------------------------
  // Byte sums, rounding constant in the low sum
  // --------------------------------------------------------------------------

  logic signed [PART:0] k1_low;
  logic signed [PART:0] k1_high;
  logic signed [PART:0] k2_low;
  logic signed [PART:0] k2_high;
  logic signed [PART:0] k3_low;
  logic signed [PART:0] k3_high;
  logic signed [PART:0] real_high_q;
  logic signed [PART:0] real_low_q;
  logic signed [PART:0] imag_high_q;
  logic signed [PART:0] imag_low_q;

  assign k1_low  = (PART+1)'(k1_q[0]) + ((PART+1)'(k1_q[1]) <<< 4);
  assign k1_high = (PART+1)'(k1_q[2]) + ((PART+1)'(k1_q[3]) <<< 4);
  assign k2_low  = (PART+1)'(k2_q[0]) + ((PART+1)'(k2_q[1]) <<< 4);
  assign k2_high = (PART+1)'(k2_q[2]) + ((PART+1)'(k2_q[3]) <<< 4);
  assign k3_low  = (PART+1)'(k3_q[0]) + ((PART+1)'(k3_q[1]) <<< 4);
  assign k3_high = (PART+1)'(k3_q[2]) + ((PART+1)'(k3_q[3]) <<< 4);

  always_ff @(posedge clk) begin
    real_high_q <= k1_high - k3_high;
    real_low_q  <= k1_low - k3_low + (PART+1)'(8192);
    imag_high_q <= k1_high + k2_high;
    imag_low_q  <= k1_low + k2_low + (PART+1)'(8192);
  end

  // --------------------------------------------------------------------------
  // Total, shift by 14 and wrap to 24 bits
  // --------------------------------------------------------------------------

  // verilator lint_off UNUSEDSIGNAL
  logic signed [FULL-1:0] real_full;
  logic signed [FULL-1:0] imag_full;
  // verilator lint_on UNUSEDSIGNAL

  assign real_full = (FULL'(real_high_q) <<< 8) + FULL'(real_low_q);
  assign imag_full = (FULL'(imag_high_q) <<< 8) + FULL'(imag_low_q);

  always_ff @(posedge clk) begin
    out_re <= real_full[37:14];
    out_im <= imag_full[37:14];
  end

endmodule
