// ============================================================================
// nwl_fft_delay_line.sv    Register delay line of one FFT butterfly
// ============================================================================

module nwl_fft_delay_line #(
  parameter int DEPTH = 32,
  parameter int WIDTH = 24
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic                    shift,
  input  logic signed [WIDTH-1:0] in_re,
  input  logic signed [WIDTH-1:0] in_im,
  output logic signed [WIDTH-1:0] out_re,
  output logic signed [WIDTH-1:0] out_im
);

  logic line_clk;

  nwl_clock_gate u_gate_line (
    .clk         (clk),
    .enable      (shift | rst),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  logic [2*WIDTH-1:0] line_q [DEPTH];

  always_ff @(posedge line_clk) begin
    line_q[0] <= {in_im, in_re};
    for (int i = 1; i < DEPTH; i++) begin
      line_q[i] <= line_q[i-1];
    end
  end

  assign out_re = line_q[DEPTH-1][WIDTH-1:0];
  assign out_im = line_q[DEPTH-1][2*WIDTH-1:WIDTH];

endmodule
