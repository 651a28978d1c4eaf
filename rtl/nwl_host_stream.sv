// =============================================================================
// nwl_host_stream.sv: host load input and host output FIFO
// =============================================================================

module nwl_host_stream (
  input  logic        clk,
  input  logic        rst,
  input  logic        port_block,
  input  logic        scan_en,

  // host in, bits 63:39 ignored
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0] s_axis_host_tdata,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        s_axis_host_tlast,
  input  logic        s_axis_host_tvalid,
  output logic        s_axis_host_tready,

  // host out
  output logic [63:0] m_axis_host_tdata,
  output logic        m_axis_host_tlast,
  output logic        m_axis_host_tvalid,
  input  logic        m_axis_host_tready,

  // load
  input  logic        load_start,
  output logic        load_valid,
  output logic [14:0] load_word,
  output logic [38:0] load_data,
  output logic        load_done,

  // dump words from the replay path
  input  logic        dump_start,
  input  logic [14:0] dump_address,
  input  logic        dump_reserve,
  input  logic        replay_valid,
  input  logic [1:0]  replay_dest,
  input  logic        replay_last,
  input  logic [38:0] replay_raw,

  // result records
  input  logic        record_valid,
  input  logic [63:0] record_data,
  input  logic        record_last,
  output logic [4:0]  fifo_space
);

  localparam int WORDS      = 20480;
  localparam int DEPTH      = 16;
  localparam int ARRAY      = DEPTH - 1;
  localparam int DEST_DUMP  = 3;

  // ===========================================================================
  // Host in
  // ===========================================================================

  logic        load_active_q;
  logic        load_accept;
  logic [14:0] load_count_q;

  assign s_axis_host_tready = load_active_q & ~port_block;
  assign load_accept        = s_axis_host_tvalid & s_axis_host_tready;

  always_ff @(posedge clk) begin
    if (rst) begin
      load_active_q <= 1'b0;
      load_valid    <= 1'b0;
      load_done     <= 1'b0;
    end else begin
      if (load_start) begin
        load_active_q <= 1'b1;
      end else if (load_accept && s_axis_host_tlast) begin
        load_active_q <= 1'b0;
      end
      load_valid <= load_accept & (load_count_q < 15'(WORDS));
      load_done  <= load_accept & s_axis_host_tlast;
    end
  end

  // Beats past the last word are accepted and dropped, so the count stops at
  // the bank size.
  always_ff @(posedge clk) begin
    if (rst || load_start) begin
      load_count_q <= '0;
    end else if (load_accept && load_count_q < 15'(WORDS)) begin
      load_count_q <= load_count_q + 15'd1;
    end
  end

  always_ff @(posedge clk) begin
    load_word <= load_count_q;
    load_data <= s_axis_host_tdata[38:0];
  end

  // ===========================================================================
  // Host out
  // ===========================================================================

  // ---------------------------------------------------------------------------
  // Push source
  // ---------------------------------------------------------------------------

  logic        dump_push;
  logic        push;
  logic [64:0] push_word;
  logic [14:0] dump_address_q;

  assign dump_push = replay_valid & (replay_dest == 2'(DEST_DUMP));
  assign push      = record_valid | dump_push;
  assign push_word = record_valid ? {record_last, record_data}
                                  : {replay_last, 9'd0, dump_address_q, 1'b0, replay_raw};

  always_ff @(posedge clk) begin
    if (dump_start) begin
      dump_address_q <= dump_address;
    end else if (dump_push) begin
      dump_address_q <= (dump_address_q == 15'(WORDS - 1)) ? '0 : dump_address_q + 15'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Free space
  // ---------------------------------------------------------------------------

  // A dump read takes its place when it is issued, and a dump word arriving
  // uses that place, so only records, reservations and pops change the space.
  logic       pop;
  logic [4:0] space_kept;
  logic [4:0] space_q;

  assign space_kept = space_q - 5'(record_valid) - 5'(dump_reserve);

  always_ff @(posedge clk) begin
    if (rst) begin
      space_q <= 5'(DEPTH);
    end else begin
      space_q <= pop ? space_kept + 5'd1 : space_kept;
    end
  end

  assign fifo_space = space_q;

  // ---------------------------------------------------------------------------
  // Head register and array
  // ---------------------------------------------------------------------------

  // Only the head's refill depends on m_axis_host_tready, which arrives late.
  // A word pushed while the head leaves and the array is empty goes through
  // the array, at the cost of one idle cycle on the port.
  logic        head_valid_q;
  logic [64:0] head_q;
  logic [64:0] array_q [ARRAY];
  logic [3:0]  read_pointer_q;
  logic [3:0]  write_pointer_q;
  logic [3:0]  array_count_q;
  logic [3:0]  array_count_kept;
  logic        array_empty;
  logic        head_refill;
  logic        head_from_array;
  logic        head_from_push;
  logic        array_push;
  logic        head_clk;

  // The handshake closes one cycle before the logic's reset, so a ready in
  // that cycle pops nothing.
  logic out_ready;

  assign out_ready        = m_axis_host_tready & ~port_block;
  assign pop              = head_valid_q & out_ready;
  assign head_refill      = ~head_valid_q | out_ready;
  assign array_empty      = (array_count_q == '0);
  assign head_from_push   = push & ~head_valid_q & array_empty;
  assign head_from_array  = head_refill & ~array_empty;
  assign array_push       = push & ~head_from_push;
  assign array_count_kept = array_count_q + 4'(array_push);

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid_q    <= 1'b0;
      read_pointer_q  <= '0;
      write_pointer_q <= '0;
      array_count_q   <= '0;
    end else begin
      head_valid_q  <= head_from_array | head_from_push | (head_valid_q & ~out_ready);
      array_count_q <= head_from_array ? array_count_kept - 4'd1 : array_count_kept;
      if (head_from_array) begin
        read_pointer_q <= (read_pointer_q == 4'(ARRAY - 1)) ? '0 : read_pointer_q + 4'd1;
      end
      if (array_push) begin
        write_pointer_q <= (write_pointer_q == 4'(ARRAY - 1)) ? '0 : write_pointer_q + 4'd1;
      end
    end
  end

  nwl_clock_gate u_gate_head (
    .clk         (clk),
    .enable      (head_from_array | head_from_push | rst),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  logic [64:0] array_word;

  always_comb begin
    array_word = '0;
    for (int e = 0; e < ARRAY; e++) begin
      array_word = array_word | (array_q[e] & {65{read_pointer_q == 4'(e)}});
    end
  end

  // tlast is reset, so that it is known while tvalid is low; the data needs no reset
  always_ff @(posedge head_clk) begin
    if (rst) begin
      head_q[64] <= 1'b0;
    end else begin
      head_q[64] <= head_from_push ? push_word[64] : array_word[64];
    end
    head_q[63:0] <= head_from_push ? push_word[63:0] : array_word[63:0];
  end

  for (genvar e = 0; e < ARRAY; e++) begin : g_entry
    logic        entry_clk;
    logic [64:0] entry_q;

    nwl_clock_gate u_gate_entry (
      .clk         (clk),
      .enable      ((array_push & (write_pointer_q == 4'(e))) | rst),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= push_word;
    end

    assign array_q[e] = entry_q;
  end

  assign m_axis_host_tdata  = head_q[63:0];
  assign m_axis_host_tlast  = head_q[64];
  assign m_axis_host_tvalid = head_valid_q & ~port_block;

endmodule
