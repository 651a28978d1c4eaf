// =============================================================================
// nwl_derotator.sv: CFO derotation of replayed samples
// =============================================================================

module nwl_derotator
  import nwl_tables_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic [15:0] in_sample0_re,
  input  logic [15:0] in_sample0_im,
  input  logic [15:0] in_sample1_re,
  input  logic [15:0] in_sample1_im,
  input  logic [2:0]  in_tag,
  input  logic [15:0] phi,
  input  logic [11:0] offset,
  output logic        out_valid,
  output logic        out_first,
  output logic [2:0]  out_tag,
  output logic [15:0] out_re,
  output logic [15:0] out_im
);

  localparam int STAGES = 7;

  // --------------------------------------------------------------------------
  // Valid and sample pipeline control
  // --------------------------------------------------------------------------

  // Stage 1 holds sample 0 of a word, then sample 1 in the next cycle. Words
  // must therefore come at most every second cycle.
  logic              pending_q;
  logic [STAGES:1]   valid_q;
  logic [STAGES:1]   first_q;
  logic [2:0]        tag_q [STAGES:1];

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_q <= 1'b0;
      valid_q   <= '0;
    end else begin
      pending_q <= in_valid;
      valid_q   <= {valid_q[STAGES-1:1], in_valid | pending_q};
    end
  end

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------

  logic data_clk;

  nwl_clock_gate u_gate_data (
    .clk         (clk),
    .enable      (in_valid | pending_q | (|valid_q[STAGES-1:1]) | rst),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  // --------------------------------------------------------------------------
  // Stage 1: serializer and window parameters
  // --------------------------------------------------------------------------

  // Later stages follow stage 1 in the same block

  logic signed [15:0] sample_re_q [4:1];
  logic signed [15:0] sample_im_q [4:1];
  logic signed [15:0] held_re_q;
  logic signed [15:0] held_im_q;
  logic signed [21:0] start_low_q;
  logic signed [21:0] start_high_q;
  logic        [21:0] step_q;

  always_ff @(posedge data_clk) begin
    if (in_valid) begin
      sample_re_q[1] <= $signed(in_sample0_re);
      sample_im_q[1] <= $signed(in_sample0_im);
      held_re_q      <= $signed(in_sample1_re);
      held_im_q      <= $signed(in_sample1_im);
      first_q[1]     <= in_first;
      tag_q[1]       <= in_tag;
    end else begin
      sample_re_q[1] <= held_re_q;
      sample_im_q[1] <= held_im_q;
      first_q[1]     <= 1'b0;
    end

    for (int s = 2; s <= 4; s++) begin
      sample_re_q[s] <= sample_re_q[s-1];
      sample_im_q[s] <= sample_im_q[s-1];
    end
    for (int s = 2; s <= STAGES; s++) begin
      first_q[s] <= first_q[s-1];
      tag_q[s]   <= tag_q[s-1];
    end
  end

  // phi and offset are registered with the first word, because they come
  // from other units across the block
  logic signed [15:0] phi_q;
  logic        [11:0] offset_q;

  always_ff @(posedge data_clk) begin
    if (in_valid && in_first) begin
      phi_q    <= $signed(phi);
      offset_q <= offset;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2: start phase products
  // --------------------------------------------------------------------------

  // theta0 = -phi * offset, from two partial products with the low and high
  // halves of the offset. The step changes here too, after the last sample of
  // the previous window has taken its phase.
  always_ff @(posedge data_clk) begin
    if (valid_q[1] && first_q[1]) begin
      start_low_q  <= 22'(phi_q) * $signed({16'd0, offset_q[5:0]});
      start_high_q <= 22'(phi_q) * 22'($signed(offset_q[11:6]));
      step_q       <= 22'(-$signed({phi_q[15], phi_q}));
    end
  end

  // --------------------------------------------------------------------------
  // Stage 3: NCO phase of the sample
  // --------------------------------------------------------------------------

  logic [21:0] phase_q;

  always_ff @(posedge data_clk) begin
    if (valid_q[2]) begin
      if (first_q[2]) begin
        phase_q <= 22'(0) - 22'(start_high_q <<< 6) - 22'(start_low_q);
      end else begin
        phase_q <= phase_q + step_q;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage 4: quarter-wave table
  // --------------------------------------------------------------------------

  // COS and SIN over the first quadrant give the others:
  // quadrant 1 (-S, C), 2 (-C, -S), 3 (S, -C). The factors are swapped and
  // the signs decoded here, so that the multipliers start from their own
  // registers.
  logic [10:0] table_cos;
  logic [10:0] table_sin;
  logic [1:0]  quadrant;
  logic [10:0] factor_a_q;
  logic [10:0] factor_b_q;
  logic        table_negate_cos_q;
  logic        table_negate_sin_q;

  assign table_cos = COS_TABLE[{2'b00, phase_q[19:12]}][10:0];
  assign table_sin = SIN_TABLE[{2'b00, phase_q[19:12]}][10:0];
  assign quadrant  = phase_q[21:20];

  always_ff @(posedge data_clk) begin
    factor_a_q         <= quadrant[0] ? table_sin : table_cos;
    factor_b_q         <= quadrant[0] ? table_cos : table_sin;
    table_negate_cos_q <= quadrant[1] ^ quadrant[0];
    table_negate_sin_q <= quadrant[1];
  end

  // --------------------------------------------------------------------------
  // Stage 5: products
  // --------------------------------------------------------------------------

  logic signed [27:0] product_q [4];
  logic               negate_cos_q;
  logic               negate_sin_q;

  always_ff @(posedge data_clk) begin
    product_q[0] <= sample_re_q[4] * $signed({17'd0, factor_a_q});
    product_q[1] <= sample_im_q[4] * $signed({17'd0, factor_b_q});
    product_q[2] <= sample_re_q[4] * $signed({17'd0, factor_b_q});
    product_q[3] <= sample_im_q[4] * $signed({17'd0, factor_a_q});
    negate_cos_q <= table_negate_cos_q;
    negate_sin_q <= table_negate_sin_q;
  end

  // --------------------------------------------------------------------------
  // Stage 6: sums
  // --------------------------------------------------------------------------

  // re = x_re C - x_im S and im = x_re S + x_im C, with C and S taken as
  // signed copies of the first-quadrant factors a and b
  function automatic logic signed [28:0] signed_sum(
    logic signed [27:0] first,
    logic               negate_first,
    logic signed [27:0] second,
    logic               negate_second
  );
    return (29'(first) ^ {29{negate_first}}) + (29'(second) ^ {29{negate_second}})
         + 29'(negate_first) + 29'(negate_second);
  endfunction

  logic signed [28:0] sum_re_q;
  logic signed [28:0] sum_im_q;

  always_ff @(posedge data_clk) begin
    sum_re_q <= signed_sum(product_q[0], negate_cos_q, product_q[1], ~negate_sin_q);
    sum_im_q <= signed_sum(product_q[2], negate_sin_q, product_q[3], negate_cos_q);
  end

  // --------------------------------------------------------------------------
  // Stage 7: scaling and saturation
  // --------------------------------------------------------------------------

  function automatic logic [15:0] saturate_output(logic signed [28:0] sum);
    logic signed [17:0] scaled;
    scaled = 18'(sum >>> 11);
    if (scaled > 18'sd32767) begin
      return 16'h7FFF;
    end else if (scaled < -18'sd32768) begin
      return 16'h8000;
    end
    return scaled[15:0];
  endfunction

  always_ff @(posedge data_clk) begin
    out_re <= saturate_output(sum_re_q);
    out_im <= saturate_output(sum_im_q);
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  assign out_valid = valid_q[STAGES];
  assign out_first = first_q[STAGES];
  assign out_tag   = tag_q[STAGES];

endmodule
