// =============================================================================
// nwl_capture.sv: front-end capture and bank port drivers
// =============================================================================

module nwl_capture (
  input  logic        clk,
  input  logic        rst,
  input  logic        port_block,
  input  logic        scan_en,

  // front-end stream, bits 23:21 ignored
  // verilator lint_off UNUSEDSIGNAL
  input  logic [23:0] s_axis_fe_tdata,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        s_axis_fe_tvalid,
  output logic        s_axis_fe_tready,

  // capture operation
  input  logic        capture_active,
  output logic        capture_done,
  output logic [31:0] timestamp,

  // host load writes
  input  logic        load_valid,
  input  logic [14:0] load_word,
  input  logic [38:0] load_data,

  // read requests
  input  logic        rd_valid,
  input  logic [14:0] rd_word,
  input  logic [1:0]  rd_dest,
  input  logic        rd_first,
  input  logic        rd_last,

  // bank ports
  output logic [9:0]  bank_ce,
  output logic [9:0]  bank_we,
  output logic [10:0] bank_addr  [10],
  output logic [38:0] bank_wdata [10],

  // read tags, one cycle after the request
  output logic        tag_valid,
  output logic [3:0]  tag_bank,
  output logic [1:0]  tag_dest,
  output logic        tag_first,
  output logic        tag_last
);

  localparam int BANKS     = 10;
  localparam int LAST_WORD = 20479;

  // ---------------------------------------------------------------------------
  // Front-end port register
  // ---------------------------------------------------------------------------

  logic        fe_valid_q;
  logic [20:0] fe_data_q;

  assign s_axis_fe_tready = ~port_block;

  always_ff @(posedge clk) begin
    if (rst) begin
      fe_valid_q <= 1'b0;
    end else begin
      fe_valid_q <= s_axis_fe_tvalid & s_axis_fe_tready;
    end
  end

  always_ff @(posedge clk) begin
    fe_data_q <= s_axis_fe_tdata[20:0];
  end

  // ---------------------------------------------------------------------------
  // Sample counter and timestamp
  // ---------------------------------------------------------------------------

  logic        count_clk;
  logic        stamp_clk;
  logic [31:0] sample_count_q;
  logic [31:0] timestamp_q;
  logic        odd_q;
  logic [14:0] word_q;
  logic        capture_sample;
  logic        capture_first;

  assign capture_sample = capture_active & fe_valid_q;
  assign capture_first  = capture_sample & ~odd_q & (word_q == '0);

  nwl_clock_gate u_gate_count (
    .clk         (clk),
    .enable      (fe_valid_q | rst),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  nwl_clock_gate u_gate_stamp (
    .clk         (clk),
    .enable      (capture_first | rst),
    .test_enable (scan_en),
    .gated_clk   (stamp_clk)
  );

  always_ff @(posedge count_clk) begin
    if (rst) begin
      sample_count_q <= '0;
    end else begin
      sample_count_q <= sample_count_q + 32'd1;
    end
  end

  always_ff @(posedge stamp_clk) begin
    if (rst) begin
      timestamp_q <= '0;
    end else begin
      timestamp_q <= sample_count_q;
    end
  end

  assign timestamp = timestamp_q;

  // ---------------------------------------------------------------------------
  // Pair packing
  // ---------------------------------------------------------------------------

  logic        pair_clk;
  logic [20:0] pair_q;
  logic        capture_write;
  logic [38:0] capture_data;

  nwl_clock_gate u_gate_pair (
    .clk         (clk),
    .enable      ((capture_sample & ~odd_q) | rst),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair_q <= fe_data_q;
  end

  always_ff @(posedge clk) begin
    if (rst || !capture_active) begin
      odd_q  <= 1'b0;
      word_q <= '0;
    end else if (capture_sample) begin
      odd_q <= ~odd_q;
      if (odd_q) begin
        word_q <= word_q + 15'd1;
      end
    end
  end

  assign capture_write = capture_sample & odd_q;
  assign capture_data  = {pair_q[20:18], fe_data_q[17:0], pair_q[17:0]};
  assign capture_done  = capture_write & (word_q == 15'(LAST_WORD));

  // ---------------------------------------------------------------------------
  // Bank request
  // ---------------------------------------------------------------------------

  // A write is registered before it travels to the bank channels, in one
  // copy for each group of five banks, so that each copy is placed between
  // the central column and its group. One operation runs at a time, and the
  // first read of the next one leaves the sequencer two cycles after the
  // last write, so a write and a read never meet at the channel registers.
  localparam int GROUPS = 2;

  logic              write_valid;
  logic [14:0]       write_word;
  logic [38:0]       write_data;
  logic              write_clk;
  logic [GROUPS-1:0] write_valid_q;
  logic [14:0]       write_word_q [GROUPS];
  logic [38:0]       write_data_q [GROUPS];

  assign write_valid = capture_write | load_valid;
  assign write_word  = capture_write ? word_q : load_word;
  assign write_data  = capture_write ? capture_data : load_data;

  nwl_clock_gate u_gate_write (
    .clk         (clk),
    .enable      (write_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    always_ff @(posedge clk) begin
      if (rst) begin
        write_valid_q[g] <= 1'b0;
      end else begin
        write_valid_q[g] <= write_valid;
      end
    end

    always_ff @(posedge write_clk) begin
      write_word_q[g] <= write_word;
      write_data_q[g] <= write_data;
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    localparam int GROUP = b / 5;

    logic [14:0] request_word;
    logic        select;
    logic        write_select;
    logic        address_clk;
    logic        data_clk;
    logic        ce_q;
    logic        we_q;
    logic [10:0] address_q;
    logic [38:0] data_q;

    assign request_word = write_valid_q[GROUP] ? write_word_q[GROUP] : rd_word;
    assign select       = (write_valid_q[GROUP] | rd_valid) & (request_word[14:11] == 4'(b));
    assign write_select = write_valid_q[GROUP] & (write_word_q[GROUP][14:11] == 4'(b));

    nwl_clock_gate u_gate_address (
      .clk         (clk),
      .enable      (select | rst),
      .test_enable (scan_en),
      .gated_clk   (address_clk)
    );

    nwl_clock_gate u_gate_data (
      .clk         (clk),
      .enable      (write_select | rst),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge clk) begin
      if (rst) begin
        ce_q <= 1'b0;
        we_q <= 1'b0;
      end else begin
        ce_q <= select;
        we_q <= write_select;
      end
    end

    always_ff @(posedge address_clk) begin
      address_q <= request_word[10:0];
    end

    always_ff @(posedge data_clk) begin
      data_q <= write_data_q[GROUP];
    end

    assign bank_ce[b]    = ce_q;
    assign bank_we[b]    = we_q;
    assign bank_addr[b]  = address_q;
    assign bank_wdata[b] = data_q;
  end

  // ---------------------------------------------------------------------------
  // Read tag
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid <= 1'b0;
    end else begin
      tag_valid <= rd_valid & ~write_valid_q[0];
    end
  end

  always_ff @(posedge clk) begin
    tag_bank  <= rd_word[14:11];
    tag_dest  <= rd_dest;
    tag_first <= rd_first;
    tag_last  <= rd_last;
  end

endmodule
