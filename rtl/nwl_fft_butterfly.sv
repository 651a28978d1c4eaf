// ============================================================================
// nwl_fft_butterfly.sv    Radix-2 SDF butterfly with halving and -j
// ============================================================================

module nwl_fft_butterfly #(
  parameter int WIDTH = 24
) (
  input  logic                    second,
  input  logic                    rotate,
  input  logic                    conjugate,
  input  logic signed [WIDTH-1:0] u_re,
  input  logic signed [WIDTH-1:0] u_im,
  input  logic signed [WIDTH-1:0] v_re,
  input  logic signed [WIDTH-1:0] v_im,
  output logic signed [WIDTH-1:0] out_re,
  output logic signed [WIDTH-1:0] out_im,
  output logic signed [WIDTH-1:0] feed_re,
  output logic signed [WIDTH-1:0] feed_im
);

  // -j v is (v_im, -v_re) and conj(v) is (v_re, -v_im); they are never asked
  // for together. The sign of the imaginary term is folded into the adders as
  // an inverted operand and a carry in, so no negation sits before them.
  logic signed [WIDTH:0] cross_re;
  logic signed [WIDTH:0] cross_im;
  logic                  flip;
  logic signed [WIDTH:0] add_im;
  logic signed [WIDTH:0] subtract_im;
  logic                  add_carry;
  logic                  subtract_carry;

  assign cross_re       = rotate ? (WIDTH+1)'(v_im) : (WIDTH+1)'(v_re);
  assign cross_im       = rotate ? (WIDTH+1)'(v_re) : (WIDTH+1)'(v_im);
  assign flip           = rotate | conjugate;
  assign add_im         = flip ? ~cross_im : cross_im;
  assign subtract_im    = flip ? cross_im : ~cross_im;
  assign add_carry      = flip;
  assign subtract_carry = ~flip;

  // Halved sum and difference, bit 0 dropped
  // verilator lint_off UNUSEDSIGNAL
  logic signed [WIDTH:0] sum_re;
  logic signed [WIDTH:0] sum_im;
  logic signed [WIDTH:0] difference_re;
  logic signed [WIDTH:0] difference_im;
  // verilator lint_on UNUSEDSIGNAL

  assign sum_re        = (WIDTH+1)'(u_re) + cross_re;
  assign difference_re = (WIDTH+1)'(u_re) - cross_re;
  assign sum_im        = (WIDTH+1)'(u_im) + add_im + (WIDTH+1)'(add_carry);
  assign difference_im = (WIDTH+1)'(u_im) + subtract_im + (WIDTH+1)'(subtract_carry);

  // First half: pass the delayed sample, store the input
  always_comb begin
    if (second) begin
      out_re  = sum_re[WIDTH:1];
      out_im  = sum_im[WIDTH:1];
      feed_re = difference_re[WIDTH:1];
      feed_im = difference_im[WIDTH:1];
    end else begin
      out_re  = u_re;
      out_im  = u_im;
      feed_re = v_re;
      feed_im = conjugate ? -v_im : v_im;
    end
  end

endmodule
