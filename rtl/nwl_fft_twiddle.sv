// ============================================================================
// nwl_fft_twiddle.sv    Three-multiplier complex twiddle product, three stages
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
  // Partial products by coefficient byte
  // --------------------------------------------------------------------------

  // The low byte is taken unsigned, the high byte signed.
  logic signed [8:0]     c_low;
  logic signed [7:0]     c_high;
  logic signed [8:0]     difference_low;
  logic signed [7:0]     difference_high;
  logic signed [8:0]     sum_low;
  logic signed [7:0]     sum_high;
  logic signed [PART-1:0] k1_low_q;
  logic signed [PART-1:0] k1_high_q;
  logic signed [PART-1:0] k2_low_q;
  logic signed [PART-1:0] k2_high_q;
  logic signed [PART-1:0] k3_low_q;
  logic signed [PART-1:0] k3_high_q;

  assign c_low           = $signed({1'b0, coef_re[7:0]});
  assign c_high          = coef_re[15:8];
  assign difference_low  = $signed({1'b0, coef_difference[7:0]});
  assign difference_high = coef_difference[15:8];
  assign sum_low         = $signed({1'b0, coef_sum[7:0]});
  assign sum_high        = coef_sum[15:8];

  always_ff @(posedge clk) begin
    k1_low_q  <= s_q * c_low;
    k1_high_q <= s_q * c_high;
    k2_low_q  <= a_q * difference_low;
    k2_high_q <= a_q * difference_high;
    k3_low_q  <= b_q * sum_low;
    k3_high_q <= b_q * sum_high;
  end

  // --------------------------------------------------------------------------
  // Sums, rounding, shift by 14 and wrap to 24 bits
  // --------------------------------------------------------------------------

  // verilator lint_off UNUSEDSIGNAL
  logic signed [FULL-1:0] real_full;
  logic signed [FULL-1:0] imag_full;
  // verilator lint_on UNUSEDSIGNAL

  assign real_full = ((FULL'(k1_high_q) - FULL'(k3_high_q)) <<< 8)
                   + FULL'(k1_low_q) - FULL'(k3_low_q) + FULL'(8192);
  assign imag_full = ((FULL'(k1_high_q) + FULL'(k2_high_q)) <<< 8)
                   + FULL'(k1_low_q) + FULL'(k2_low_q) + FULL'(8192);

  always_ff @(posedge clk) begin
    out_re <= real_full[37:14];
    out_im <= imag_full[37:14];
  end

endmodule
