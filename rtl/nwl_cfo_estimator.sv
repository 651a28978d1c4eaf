// =============================================================================
// nwl_cfo_estimator.sv: CFO phase from the PSS segment sums
// =============================================================================

module nwl_cfo_estimator
  import nwl_tables_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        start,
  input  logic [17:0] seg_re [0:3],
  input  logic [17:0] seg_im [0:3],
  output logic        busy,
  output logic        done,
  output logic [15:0] phi
);

  localparam int SEGMENTS   = 4;
  localparam int PRODUCTS   = 6;
  localparam int DIGITS     = 9;
  localparam int ITERATIONS = 16;
  localparam int WIDTH      = 42;

  typedef enum logic [1:0] {
    IDLE,
    MULTIPLY,
    ROTATE,
    VECTOR
  } state_t;

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------

  state_t     state_q;
  logic [2:0] product_q;
  logic [3:0] step_q;
  logic       add_phase_q;
  logic       load;
  logic       last_digit;
  logic       last_iteration;

  assign last_digit     = state_q == MULTIPLY && step_q == 4'(DIGITS - 1);
  assign last_iteration = state_q == VECTOR && step_q == 4'(ITERATIONS - 1) && add_phase_q;
  assign load           = start | (last_digit && product_q != 3'(PRODUCTS - 1));

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q     <= IDLE;
      product_q   <= '0;
      step_q      <= '0;
      add_phase_q <= 1'b0;
      done        <= 1'b0;
    end else begin
      done <= last_iteration;
      if (start) begin
        state_q     <= MULTIPLY;
        product_q   <= '0;
        step_q      <= '0;
        add_phase_q <= 1'b0;
      end else begin
        case (state_q)
          MULTIPLY: begin
            if (last_digit) begin
              step_q    <= '0;
              product_q <= product_q + 3'd1;
              if (product_q == 3'(PRODUCTS - 1)) begin
                state_q <= ROTATE;
              end
            end else begin
              step_q <= step_q + 4'd1;
            end
          end
          ROTATE: begin
            state_q <= VECTOR;
          end
          VECTOR: begin
            add_phase_q <= ~add_phase_q;
            if (add_phase_q) begin
              step_q <= step_q + 4'd1;
            end
            if (last_iteration) begin
              state_q <= IDLE;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  assign busy = state_q != IDLE;

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------

  logic data_clk;

  nwl_clock_gate u_gate_data (
    .clk         (clk),
    .enable      (start | busy | rst),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  // --------------------------------------------------------------------------
  // Segment sums
  // --------------------------------------------------------------------------

  logic signed [17:0] segment_re_q [SEGMENTS];
  logic signed [17:0] segment_im_q [SEGMENTS];

  always_ff @(posedge data_clk) begin
    if (start) begin
      for (int k = 0; k < SEGMENTS; k++) begin
        segment_re_q[k] <= $signed(seg_re[k]);
        segment_im_q[k] <= $signed(seg_im[k]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Operands
  // --------------------------------------------------------------------------

  // P = sum of S(k+1) conj(S(k)). Product p takes k = p / 2; even products
  // give Re(S(k+1)) Re(S(k)) and Im(S(k+1)) Re(S(k)), odd ones give
  // Im(S(k+1)) Im(S(k)) and -Re(S(k+1)) Im(S(k)), so both share one
  // multiplier operand.
  logic [2:0]         next_product;
  logic [1:0]         next_segment;
  logic signed [17:0] multiplier;
  logic signed [17:0] multiplicand_re;
  logic signed [17:0] multiplicand_im;

  assign next_product = start ? 3'd0 : product_q + 3'd1;
  assign next_segment = next_product[2:1];

  // Segment sums are taken from the inputs in the cycle of start
  logic signed [17:0] source_re [SEGMENTS];
  logic signed [17:0] source_im [SEGMENTS];

  for (genvar k = 0; k < SEGMENTS; k++) begin : g_source
    assign source_re[k] = start ? $signed(seg_re[k]) : segment_re_q[k];
    assign source_im[k] = start ? $signed(seg_im[k]) : segment_im_q[k];
  end

  always_comb begin
    if (next_product[0]) begin
      multiplier      = source_im[next_segment];
      multiplicand_re = source_im[next_segment + 2'd1];
      multiplicand_im = source_re[next_segment + 2'd1];
    end else begin
      multiplier      = source_re[next_segment];
      multiplicand_re = source_re[next_segment + 2'd1];
      multiplicand_im = source_im[next_segment + 2'd1];
    end
  end

  // --------------------------------------------------------------------------
  // Radix-4 Booth multiply and accumulate, one digit per cycle
  // --------------------------------------------------------------------------

  // The digit is decoded from the bits that reach the bottom of the
  // multiplier with the next shift, so that the partial product selects
  // start from flops.
  function automatic logic booth_one(logic [1:0] bits);
    return bits[1] ^ bits[0];
  endfunction

  function automatic logic booth_two(logic [2:0] bits);
    return (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
  endfunction

  logic signed [17:0]      multiplier_q;
  logic                    subtract_q;
  logic signed [WIDTH-1:0] multiplicand_re_q;
  logic signed [WIDTH-1:0] multiplicand_im_q;
  logic                    digit_one_q;
  logic                    digit_two_q;
  logic                    negate_re_q;
  logic                    negate_im_q;

  always_ff @(posedge data_clk) begin
    if (load) begin
      multiplier_q      <= multiplier;
      subtract_q        <= next_product[0];
      multiplicand_re_q <= WIDTH'(multiplicand_re);
      multiplicand_im_q <= WIDTH'(multiplicand_im);
      digit_one_q       <= booth_one({multiplier[0], 1'b0});
      digit_two_q       <= booth_two({multiplier[1:0], 1'b0});
      negate_re_q       <= multiplier[1];
      negate_im_q       <= multiplier[1] ^ next_product[0];
    end else if (state_q == MULTIPLY) begin
      multiplier_q      <= multiplier_q >>> 2;
      multiplicand_re_q <= multiplicand_re_q <<< 2;
      multiplicand_im_q <= multiplicand_im_q <<< 2;
      digit_one_q       <= booth_one(multiplier_q[2:1]);
      digit_two_q       <= booth_two(multiplier_q[3:1]);
      negate_re_q       <= multiplier_q[3];
      negate_im_q       <= multiplier_q[3] ^ subtract_q;
    end
  end

  function automatic logic signed [WIDTH-1:0] partial_product(
    logic signed [WIDTH-1:0] multiplicand,
    logic                    one,
    logic                    two
  );
    if (two) begin
      return multiplicand <<< 1;
    end else if (one) begin
      return multiplicand;
    end
    return '0;
  endfunction

  // --------------------------------------------------------------------------
  // Vectoring CORDIC on the accumulators
  // --------------------------------------------------------------------------

  // Each iteration takes two cycles: the first shifts the accumulators and
  // applies the direction, the second adds, so that the barrel shifter and
  // the 42-bit adders are not in one path.
  logic signed [WIDTH-1:0] x_q;
  logic signed [WIDTH-1:0] y_q;
  logic signed [15:0]      angle_q;
  logic signed [15:0]      angle_next;
  logic signed [WIDTH-1:0] x_shifted;
  logic signed [WIDTH-1:0] y_shifted;
  logic                    positive;
  logic                    positive_q;
  logic signed [WIDTH-1:0] x_term_q;
  logic signed [WIDTH-1:0] y_term_q;
  logic signed [WIDTH-1:0] product_re;
  logic signed [WIDTH-1:0] product_im;
  logic                    x_carry;
  logic                    y_carry;

  assign x_shifted  = x_q >>> step_q;
  assign y_shifted  = y_q >>> step_q;
  assign positive   = y_q >= 0;
  assign angle_next = positive_q ? angle_q + CORDIC_ATAN[step_q] : angle_q - CORDIC_ATAN[step_q];

  // Shift cycle
  always_ff @(posedge data_clk) begin
    positive_q <= positive;
    x_term_q   <= y_shifted ^ {WIDTH{~positive}};
    y_term_q   <= x_shifted ^ {WIDTH{positive}};
  end

  assign product_re = partial_product(multiplicand_re_q, digit_one_q, digit_two_q);
  assign product_im = partial_product(multiplicand_im_q, digit_one_q, digit_two_q);
  assign x_carry    = ~positive_q;
  assign y_carry    = positive_q;

  always_ff @(posedge data_clk) begin
    if (start) begin
      x_q <= '0;
      y_q <= '0;
    end else begin
      case (state_q)
        MULTIPLY: begin
          x_q <= x_q + (product_re ^ {WIDTH{negate_re_q}}) + WIDTH'(negate_re_q);
          y_q <= y_q + (product_im ^ {WIDTH{negate_im_q}}) + WIDTH'(negate_im_q);
        end
        ROTATE: begin
          if (x_q < 0) begin
            x_q     <= -x_q;
            y_q     <= -y_q;
            angle_q <= 16'sh8000;
          end else begin
            angle_q <= '0;
          end
        end
        VECTOR: begin
          if (add_phase_q) begin
            angle_q <= angle_next;
            x_q     <= x_q + x_term_q + WIDTH'(x_carry);
            y_q     <= y_q + y_term_q + WIDTH'(y_carry);
          end
        end
        default: begin
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Result
  // --------------------------------------------------------------------------

  logic [15:0] phi_q;

  always_ff @(posedge data_clk) begin
    if (rst) begin
      phi_q <= '0;
    end else if (last_iteration) begin
      phi_q <= angle_next;
    end
  end

  assign phi = phi_q;

endmodule
