// ============================================================================
// nwl_fft_butterfly.sv    Radix-2 SDF butterfly with halving and -j
// ============================================================================

module nwl_fft_butterfly #(
  parameter int WIDTH = 24
) (
  input  logic                    second,
  input  logic                    rotate,
  input  logic signed [WIDTH-1:0] u_re,
  input  logic signed [WIDTH-1:0] u_im,
  input  logic signed [WIDTH-1:0] v_re,
  input  logic signed [WIDTH-1:0] v_im,
  output logic signed [WIDTH-1:0] out_re,
  output logic signed [WIDTH-1:0] out_im,
  output logic signed [WIDTH-1:0] feed_re,
  output logic signed [WIDTH-1:0] feed_im
);

  // Multiply by -j
  // The negated real part needs one bit more, because -(-2^(WIDTH-1)) is a legal operand.
  logic signed [WIDTH:0] turned_re;
  logic signed [WIDTH:0] turned_im;

  always_comb begin
    if (rotate) begin
      turned_re = (WIDTH+1)'(v_im);
      turned_im = -(WIDTH+1)'(v_re);
    end else begin
      turned_re = (WIDTH+1)'(v_re);
      turned_im = (WIDTH+1)'(v_im);
    end
  end

  // Halved sum and difference, bit 0 dropped
  // verilator lint_off UNUSEDSIGNAL
  logic signed [WIDTH:0] sum_re;
  logic signed [WIDTH:0] sum_im;
  logic signed [WIDTH:0] difference_re;
  logic signed [WIDTH:0] difference_im;
  // verilator lint_on UNUSEDSIGNAL

  assign sum_re        = (WIDTH+1)'(u_re) + turned_re;
  assign sum_im        = (WIDTH+1)'(u_im) + turned_im;
  assign difference_re = (WIDTH+1)'(u_re) - turned_re;
  assign difference_im = (WIDTH+1)'(u_im) - turned_im;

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
      feed_im = v_im;
    end
  end

endmodule
