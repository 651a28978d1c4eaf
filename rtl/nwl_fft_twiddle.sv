// ============================================================================
// nwl_fft_twiddle.sv    Pipelined complex twiddle multiplier, three stages
// ============================================================================

module nwl_fft_twiddle #(
  parameter int WIDTH = 24
) (
  input  logic                    clk,
  input  logic signed [WIDTH-1:0] in_re,
  input  logic signed [WIDTH-1:0] in_im,
  input  logic signed [15:0]      coef_re,
  input  logic signed [15:0]      coef_im,
  output logic signed [23:0]      out_re,
  output logic signed [23:0]      out_im
);

  localparam int PART = WIDTH + 9;
  localparam int FULL = WIDTH + 17;

  // --------------------------------------------------------------------------
  // Partial products by coefficient byte
  // --------------------------------------------------------------------------

  // The low byte is taken unsigned, the high byte signed.
  logic signed [8:0] coef_re_low;
  logic signed [8:0] coef_im_low;
  logic signed [7:0] coef_re_high;
  logic signed [7:0] coef_im_high;

  assign coef_re_low  = $signed({1'b0, coef_re[7:0]});
  assign coef_im_low  = $signed({1'b0, coef_im[7:0]});
  assign coef_re_high = coef_re[15:8];
  assign coef_im_high = coef_im[15:8];

  logic signed [PART-1:0] re_re_low_q;
  logic signed [PART-1:0] re_re_high_q;
  logic signed [PART-1:0] re_im_low_q;
  logic signed [PART-1:0] re_im_high_q;
  logic signed [PART-1:0] im_re_low_q;
  logic signed [PART-1:0] im_re_high_q;
  logic signed [PART-1:0] im_im_low_q;
  logic signed [PART-1:0] im_im_high_q;

  always_ff @(posedge clk) begin
    re_re_low_q  <= in_re * coef_re_low;
    re_re_high_q <= in_re * coef_re_high;
    re_im_low_q  <= in_re * coef_im_low;
    re_im_high_q <= in_re * coef_im_high;
    im_re_low_q  <= in_im * coef_re_low;
    im_re_high_q <= in_im * coef_re_high;
    im_im_low_q  <= in_im * coef_im_low;
    im_im_high_q <= in_im * coef_im_high;
  end

  // --------------------------------------------------------------------------
  // Real and imaginary parts by byte, rounding constant added
  // --------------------------------------------------------------------------

  logic signed [PART:0] real_low_q;
  logic signed [PART:0] real_high_q;
  logic signed [PART:0] imag_low_q;
  logic signed [PART:0] imag_high_q;

  always_ff @(posedge clk) begin
    real_low_q  <= (PART+1)'(re_re_low_q) - (PART+1)'(im_im_low_q) + (PART+1)'(8192);
    real_high_q <= (PART+1)'(re_re_high_q) - (PART+1)'(im_im_high_q);
    imag_low_q  <= (PART+1)'(re_im_low_q) + (PART+1)'(im_re_low_q) + (PART+1)'(8192);
    imag_high_q <= (PART+1)'(re_im_high_q) + (PART+1)'(im_re_high_q);
  end

  // --------------------------------------------------------------------------
  // Recombine, shift by 14 and wrap to 24 bits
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
