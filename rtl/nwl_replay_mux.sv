// =============================================================================
// nwl_replay_mux.sv: bank read path and gain normalization
// =============================================================================

module nwl_replay_mux (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // bank read data
  input  logic [38:0] bank_rdata [10],

  // read tags, one cycle after the request
  input  logic        tag_valid,
  input  logic [3:0]  tag_bank,
  input  logic [1:0]  tag_dest,
  input  logic        tag_first,
  input  logic        tag_last,

  // replay output, six cycles after the request
  output logic        replay_valid,
  output logic [1:0]  replay_dest,
  output logic        replay_first,
  output logic        replay_last,
  output logic [15:0] replay_sample0_re,
  output logic [15:0] replay_sample0_im,
  output logic [15:0] replay_sample1_re,
  output logic [15:0] replay_sample1_im,
  output logic [38:0] replay_raw
);

  localparam int BANKS = 10;
  localparam int GROUP = 5;

  // ---------------------------------------------------------------------------
  // Tag pipeline
  // ---------------------------------------------------------------------------

  // Stage 0 is the macro read cycle. Stages 1 to 3 hold the bank read
  // registers, the group OR and the final OR, and the output register follows.
  logic [3:0] valid_q;
  logic [1:0] dest_q  [4];
  logic [3:0] first_q;
  logic [3:0] last_q;
  logic [9:0] select_q [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[2:0], tag_valid};
    end
  end

  always_ff @(posedge clk) begin
    dest_q[0] <= tag_dest;
    first_q   <= {first_q[2:0], tag_first};
    last_q    <= {last_q[2:0], tag_last};
    for (int s = 1; s < 4; s++) begin
      dest_q[s] <= dest_q[s-1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      select_q[0] <= '0;
      select_q[1] <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        select_q[0][b] <= tag_valid & (tag_bank == 4'(b));
      end
      select_q[1] <= select_q[0];
    end
  end

  // ---------------------------------------------------------------------------
  // Bank read registers
  // ---------------------------------------------------------------------------

  logic [38:0] read_q [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic        read_clk;
    logic [38:0] data_q;

    nwl_clock_gate u_gate_read (
      .clk         (clk),
      .enable      (select_q[0][b] | rst),
      .test_enable (scan_en),
      .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
      data_q <= bank_rdata[b];
    end

    assign read_q[b] = data_q;
  end

  // ---------------------------------------------------------------------------
  // OR stages
  // ---------------------------------------------------------------------------

  // A bank read register keeps its last word, so each one is masked by its
  // delayed select before the OR.
  logic        group_clk;
  logic        word_clk;
  logic        output_clk;
  logic [38:0] group_d [2];
  logic [38:0] group_q [2];
  logic [38:0] word_q;

  nwl_clock_gate u_gate_group (
    .clk         (clk),
    .enable      (valid_q[1] | rst),
    .test_enable (scan_en),
    .gated_clk   (group_clk)
  );

  nwl_clock_gate u_gate_word (
    .clk         (clk),
    .enable      (valid_q[2] | rst),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  nwl_clock_gate u_gate_output (
    .clk         (clk),
    .enable      (valid_q[3] | rst),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_comb begin
    for (int g = 0; g < 2; g++) begin
      group_d[g] = '0;
      for (int b = g * GROUP; b < (g + 1) * GROUP; b++) begin
        group_d[g] = group_d[g] | (read_q[b] & {39{select_q[1][b]}});
      end
    end
  end

  always_ff @(posedge group_clk) begin
    group_q <= group_d;
  end

  always_ff @(posedge word_clk) begin
    word_q <= group_q[0] | group_q[1];
  end

  // ---------------------------------------------------------------------------
  // Gain normalization
  // ---------------------------------------------------------------------------

  logic [2:0]  gain;
  logic [15:0] sample0_re;
  logic [15:0] sample0_im;
  logic [15:0] sample1_re;
  logic [15:0] sample1_im;

  assign gain       = word_q[38:36];
  assign sample0_re = 16'($signed(word_q[8:0])) << gain;
  assign sample0_im = 16'($signed(word_q[17:9])) << gain;
  assign sample1_re = 16'($signed(word_q[26:18])) << gain;
  assign sample1_im = 16'($signed(word_q[35:27])) << gain;

  always_ff @(posedge output_clk) begin
    replay_sample0_re <= sample0_re;
    replay_sample0_im <= sample0_im;
    replay_sample1_re <= sample1_re;
    replay_sample1_im <= sample1_im;
    replay_raw        <= word_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      replay_valid <= 1'b0;
    end else begin
      replay_valid <= valid_q[3];
    end
  end

  always_ff @(posedge clk) begin
    replay_dest  <= dest_q[3];
    replay_first <= first_q[3];
    replay_last  <= last_q[3];
  end

endmodule
