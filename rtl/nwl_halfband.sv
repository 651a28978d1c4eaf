// =============================================================================
// nwl_halfband.sv: halfband decimator, 3.84 to 1.92 Msps
// =============================================================================

module nwl_halfband (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic        in_search,
  input  logic [15:0] in_sample0_re,
  input  logic [15:0] in_sample0_im,
  input  logic [15:0] in_sample1_re,
  input  logic [15:0] in_sample1_im,
  output logic        out_valid,
  output logic        out_first,
  output logic        out_search,
  output logic [15:0] y_re,
  output logic [15:0] y_im
);

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------

  logic data_clk;

  nwl_clock_gate u_gate_data (
    .clk         (clk),
    .enable      (in_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------

  logic first_pending_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid       <= 1'b0;
      out_first       <= 1'b0;
      first_pending_q <= 1'b0;
    end else begin
      out_valid <= in_valid & ~in_first;
      out_first <= in_valid & ~in_first & first_pending_q;
      if (in_valid) begin
        first_pending_q <= in_first;
      end
    end
  end

  always_ff @(posedge data_clk) begin
    if (in_valid) begin
      out_search <= in_search;
    end
  end

  // --------------------------------------------------------------------------
  // Filter, one component
  // --------------------------------------------------------------------------

  // y[w] = (-x[2w-3] + 9 x[2w-1] + 16 x[2w] + 9 x[2w+1] - x[2w+3]) >>> 5. The
  // older taps are summed ahead: 9 x[2w-1] - x[2w-3] when word w - 1 arrives,
  // the rest but the last tap when word w arrives, and the cycle of word w + 1
  // only subtracts its odd sample and saturates.
  function automatic logic [15:0] saturate_output(logic signed [21:0] sum);
    logic signed [16:0] scaled;
    scaled = 17'(sum >>> 5);
    if (scaled > 17'sd32767) begin
      return 16'h7FFF;
    end else if (scaled < -17'sd32768) begin
      return 16'h8000;
    end
    return scaled[15:0];
  endfunction

  logic [15:0] even_in [2];
  logic [15:0] odd_in  [2];
  logic [15:0] y_out   [2];

  assign even_in[0] = in_sample0_re;
  assign even_in[1] = in_sample0_im;
  assign odd_in[0]  = in_sample1_re;
  assign odd_in[1]  = in_sample1_im;

  for (genvar c = 0; c < 2; c++) begin : g_component
    logic signed [15:0] odd_q;
    logic signed [20:0] history_q;
    logic signed [21:0] partial_q;
    logic signed [15:0] odd_previous;
    logic signed [20:0] history;
    logic signed [20:0] history_next;
    logic signed [21:0] partial;

    // Samples before the first word of a window count as zero
    assign odd_previous = in_first ? '0 : odd_q;
    assign history      = in_first ? '0 : history_q;

    assign history_next = (21'($signed(odd_in[c])) <<< 3) + 21'($signed(odd_in[c]))
                        - 21'(odd_previous);
    assign partial      = 22'(history) + (22'($signed(even_in[c])) <<< 4)
                        + (22'($signed(odd_in[c])) <<< 3) + 22'($signed(odd_in[c]));

    always_ff @(posedge data_clk) begin
      if (in_valid) begin
        odd_q     <= $signed(odd_in[c]);
        history_q <= history_next;
        partial_q <= partial;
        y_out[c]  <= saturate_output(partial_q - 22'($signed(odd_in[c])));
      end
    end
  end

  assign y_re = y_out[0];
  assign y_im = y_out[1];

endmodule
