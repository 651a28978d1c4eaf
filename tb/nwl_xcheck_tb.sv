// =============================================================================
// nwl_xcheck_tb.sv: no unknown control output after reset
// =============================================================================

`timescale 1ns/1ps

module nwl_xcheck_tb;

  // ===========================================================================
  // Constants
  // ===========================================================================

  localparam real CLK_NS      = 1.0;
  localparam real RING_CLK_NS = 20.0;
  localparam int  RESET_LOW   = 16;
  localparam int  IDLE_CYCLES = 3000;
  localparam int  TAIL_CYCLES = 1000;

  // The synchronizer closes the handshakes from the third clk edge after
  // rst_n falls, and the third stage resets the logic one edge later
  localparam int  HANDSHAKE_EDGES = 3;
  localparam int  LOGIC_EDGES     = 5;

  localparam logic [3:0] CMD_NONE = 4'd0;
  localparam logic [3:0] CMD_DUMP = 4'd4;
  localparam int  DUMP_WORDS      = 4;

  // ===========================================================================
  // Device under test
  // ===========================================================================

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b0;

  logic [63:0] m_axis_host_tdata;
  logic        m_axis_host_tlast;
  logic        m_axis_host_tvalid;
  logic        m_axis_host_tready = 1'b1;
  logic        s_axis_host_tready;
  logic        s_axis_fe_tready;
  logic        ring_data_in = 1'b0;
  logic        ring_data_out;
  logic        ring_shift = 1'b0;
  logic        ring_update = 1'b0;
  logic [16:0] scan_out;

  always #(CLK_NS / 2) clk = ~clk;
  always #(RING_CLK_NS / 2) ring_clk = ~ring_clk;

  nwl dut (
    .m_axis_host_tdata  (m_axis_host_tdata),
    .m_axis_host_tlast  (m_axis_host_tlast),
    .m_axis_host_tvalid (m_axis_host_tvalid),
    .m_axis_host_tready (m_axis_host_tready),
    .clk                (clk),
    .rst_n              (rst_n),
    .s_axis_host_tdata  (64'd0),
    .s_axis_host_tlast  (1'b0),
    .s_axis_host_tvalid (1'b0),
    .s_axis_host_tready (s_axis_host_tready),
    .s_axis_fe_tdata    (24'd0),
    .s_axis_fe_tvalid   (1'b0),
    .s_axis_fe_tready   (s_axis_fe_tready),
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n),
    .ring_data_in       (ring_data_in),
    .ring_data_out      (ring_data_out),
    .ring_shift         (ring_shift),
    .ring_update        (ring_update),
    .scan_en            (1'b0),
    .scan_mode          (1'b0),
    .scan_in            (17'd0),
    .scan_out           (scan_out)
  );

  // ===========================================================================
  // Checks
  // ===========================================================================

  // scan_out carries each chain's last flop and is defined only in test
  // (interface section 1), so it is not among the control outputs here
  localparam int SIGNALS = 5;
  string names [SIGNALS] = '{"s_axis_fe_tready", "s_axis_host_tready", "m_axis_host_tvalid",
                             "m_axis_host_tlast", "ring_data_out"};
  int    checked [SIGNALS];
  int    unknown [SIGNALS];
  real   first_unknown [SIGNALS];

  int          last_unknown_valid = 0;

  int    core_edges = 0;
  bit    ring_reset_seen = 1'b0;

  task automatic sample(input int index, input logic value_unknown);
    checked[index]++;
    if (value_unknown) begin
      if (unknown[index] == 0) first_unknown[index] = $realtime;
      unknown[index]++;
    end
  endtask

  // Core outputs are read just before each clk edge, once the reset has acted
  always @(posedge clk) begin
    if (!rst_n || core_edges > 0) core_edges++;
  end

  always @(negedge clk) begin
    if (core_edges >= HANDSHAKE_EDGES) begin
      sample(0, $isunknown(s_axis_fe_tready));
      sample(1, $isunknown(s_axis_host_tready));
      sample(2, $isunknown(m_axis_host_tvalid));
    end
    if (core_edges >= LOGIC_EDGES) begin
      sample(3, $isunknown(m_axis_host_tlast));
      if (m_axis_host_tvalid === 1'b1 && $isunknown(m_axis_host_tlast)) last_unknown_valid++;
    end
  end

  // The ring output is read before each ring_clk edge, from the first edge in reset
  always @(posedge ring_clk) begin
    if (!ring_rst_n) ring_reset_seen <= 1'b1;
  end

  always @(negedge ring_clk) begin
    if (ring_reset_seen) sample(4, $isunknown(ring_data_out));
  end

  // ===========================================================================
  // Ring master
  // ===========================================================================

  function automatic logic [63:0] config_word(input logic [3:0] command, input int dump_length);
    logic [63:0] word = '0;
    word[3:0]   = command;
    word[4]     = 1'b1;
    word[9:5]   = 5'd16;
    word[10]    = 1'b0;
    word[25:11] = '0;
    word[41:26] = 16'(dump_length);
    return word;
  endfunction

  task automatic ring_shift_word(input logic [63:0] word);
    for (int i = 0; i < 64; i++) begin
      @(negedge ring_clk);
      ring_shift   <= 1'b1;
      ring_data_in <= word[i];
    end
    @(negedge ring_clk);
    ring_shift   <= 1'b0;
    ring_data_in <= 1'b0;
  endtask

  task automatic ring_write(input logic [63:0] word);
    ring_shift_word(word);
    ring_update <= 1'b1;
    @(negedge ring_clk);
    ring_update <= 1'b0;
    ring_shift_word('0);
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  int words_seen = 0;
  int lasts_seen = 0;

  always @(posedge clk) begin
    if (m_axis_host_tvalid === 1'b1 && m_axis_host_tready) begin
      words_seen++;
      if (m_axis_host_tlast === 1'b1) lasts_seen++;
    end
  end

  initial begin
    static int passed = 0;
    static int failed = 0;

    // Both resets from time zero, every register unknown
    repeat (2) @(posedge ring_clk);
    #(RING_CLK_NS * 0.3);
    ring_rst_n = 1'b1;
    wait (core_edges >= RESET_LOW);
    #(CLK_NS * 0.3);
    rst_n = 1'b1;

    // Idle, then a configuration word, a dump and idle again
    repeat (IDLE_CYCLES) @(posedge clk);
    ring_write(config_word(CMD_NONE, 0));
    ring_write(config_word(CMD_DUMP, DUMP_WORDS));
    repeat (TAIL_CYCLES) @(posedge clk);

    for (int i = 0; i < SIGNALS; i++) begin
      if (checked[i] > 0 && unknown[i] == 0) begin
        passed++;
        $display("pass  %-20s %6d cycles known", names[i], checked[i]);
      end else begin
        failed++;
        $display("FAIL  %-20s %6d of %6d cycles unknown, first at %0.1f ns", names[i], unknown[i], checked[i],
                 first_unknown[i]);
      end
    end
    if (unknown[3] > 0) $display("      m_axis_host_tlast unknown with tvalid high in %0d cycles", last_unknown_valid);
    if (words_seen != DUMP_WORDS || lasts_seen != 1) begin
      failed++;
      $display("FAIL  dump gave %0d words and %0d tlast (%0d and 1 expected)", words_seen, lasts_seen, DUMP_WORDS);
    end else begin
      passed++;
      $display("pass  dump gave %0d words, tlast on the last", words_seen);
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) $error("unknown control outputs after reset");
    $finish;
  end

endmodule
