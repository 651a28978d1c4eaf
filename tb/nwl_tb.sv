// =============================================================================
// nwl_tb.sv: self-checking top-level testbench of nwl
// =============================================================================

`timescale 1ns/1ps

module nwl_tb;

  // ===========================================================================
  // Constants
  // ===========================================================================

  localparam int WORDS          = 20480;
  localparam int LAGS           = 9600;
  localparam int SEARCH_CYCLES  = 29199;
  localparam int SEARCH_LIMIT   = 30000;
  localparam int MAX_RESULTS    = 1 + 16 * 4;
  localparam int EXPECTED_LINES = 128;

  // Record timing (interface section 5.3): replay cycles R of a candidate by
  // its SSS decision and root, and the host out FIFO's words
  localparam int FIFO_WORDS     = 16;
  localparam int RECORD_WORDS   = 4;
  localparam int REPLAY_INVALID = 5538;
  localparam int REPLAY_VALID   = 7323;
  localparam int REPLAY_ROOT_2  = 2;

  localparam logic [3:0] CMD_NONE    = 4'd0;
  localparam logic [3:0] CMD_CAPTURE = 4'd1;
  localparam logic [3:0] CMD_LOAD    = 4'd2;
  localparam logic [3:0] CMD_SEARCH  = 4'd3;
  localparam logic [3:0] CMD_DUMP    = 4'd4;

  localparam int STATE_IDLE    = 0;
  localparam int STATE_CAPTURE = 1;
  localparam int STATE_LOAD    = 2;
  localparam int STATE_SEARCH  = 3;
  localparam int STATE_REPLAY  = 4;
  localparam int STATE_DUMP    = 5;

  // The two-flop reset synchronizer closes the stream handshakes from the
  // third clk edge after rst_n falls; the logic leaves reset, and the
  // handshakes reopen, from the fourth edge after rst_n rises.
  localparam int RESET_EDGES   = 3;
  localparam int RELEASE_EDGES = 4;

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
  logic        m_axis_host_tready = 1'b0;

  logic [63:0] s_axis_host_tdata = '0;
  logic        s_axis_host_tlast = 1'b0;
  logic        s_axis_host_tvalid = 1'b0;
  logic        s_axis_host_tready;

  logic [23:0] s_axis_fe_tdata = '0;
  logic        s_axis_fe_tvalid = 1'b0;
  logic        s_axis_fe_tready;

  logic        ring_data_in = 1'b0;
  logic        ring_data_out;
  logic        ring_shift = 1'b0;
  logic        ring_update = 1'b0;

  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [16:0] scan_in = '0;
  logic [16:0] scan_out;

  nwl dut (
    .m_axis_host_tdata  (m_axis_host_tdata),
    .m_axis_host_tlast  (m_axis_host_tlast),
    .m_axis_host_tvalid (m_axis_host_tvalid),
    .m_axis_host_tready (m_axis_host_tready),
    .clk                (clk),
    .rst_n              (rst_n),
    .s_axis_host_tdata  (s_axis_host_tdata),
    .s_axis_host_tlast  (s_axis_host_tlast),
    .s_axis_host_tvalid (s_axis_host_tvalid),
    .s_axis_host_tready (s_axis_host_tready),
    .s_axis_fe_tdata    (s_axis_fe_tdata),
    .s_axis_fe_tvalid   (s_axis_fe_tvalid),
    .s_axis_fe_tready   (s_axis_fe_tready),
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n),
    .ring_data_in       (ring_data_in),
    .ring_data_out      (ring_data_out),
    .ring_shift         (ring_shift),
    .ring_update        (ring_update),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // ===========================================================================
  // Run control
  // ===========================================================================

  string       test_name = "workload";
  string       case_name = "";
  int unsigned seed = 1;
  real         clk_period_ns = 1.0;
  real         ring_period_ns = 20.0;
  real         ring_phase_ns = 0.0;
  longint      max_cycles = 400000;
  int          max_errors = 1;
  int          candidate_override = -1;
  bit          trace_out = 1'b0;

  longint      cycle = 0;
  int          errors = 0;

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL: %s (cycle %0d, %0t)", message, cycle, $realtime);
    if (errors >= max_errors) begin
      $fatal(1, "stopped after %0d failures", errors);
    end
  endfunction

  function automatic void note(input string message);
    $display("[cycle %0d] %s", cycle, message);
  endfunction

  // Watchdog
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == max_cycles) begin
      fail($sformatf("watchdog: the run passed %0d cycles (host in words %0d, host out words %0d)",
                     max_cycles, host_sent, out_words.size()));
      $fatal(1, "watchdog");
    end
  end

  // ===========================================================================
  // Random sources
  // ===========================================================================

  // One xorshift state for each stream keeps every stream repeatable on any
  // simulator, whatever order the processes wake in.
  int unsigned fe_random;
  int unsigned host_random;
  int unsigned ready_random;

  function automatic int unsigned next_random(inout int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int unsigned mix(input int unsigned value);
    int unsigned result;
    result = value * 32'h9E3779B1;
    result ^= result >> 15;
    result *= 32'h85EBCA77;
    result ^= result >> 13;
    return result;
  endfunction

  function automatic bit chance(inout int unsigned state, input int percent);
    return (next_random(state) % 100) < percent;
  endfunction

  // ===========================================================================
  // Configuration and status words
  // ===========================================================================

  function automatic logic [63:0] config_word(input logic [3:0] command, input bit write,
                                               input int count, input bit search_after,
                                               input int dump_start, input int dump_length);
    logic [63:0] word;
    word        = '0;
    word[3:0]   = command;
    word[4]     = write;
    word[9:5]   = count[4:0];
    word[10]    = search_after;
    word[25:11] = dump_start[14:0];
    word[41:26] = dump_length[15:0];
    return word;
  endfunction

  function automatic logic [63:0] command_word(input logic [3:0] command);
    return {60'd0, command};
  endfunction

  function automatic string status_text(input logic [63:0] status);
    return $sformatf("taken %0d in_reset %0d state %0d dropped %0d list %0d searches %0d timestamp %0d",
                     status[0], status[1], status[4:2], status[5], status[10:6], status[26:11],
                     status[63:32]);
  endfunction

  // ===========================================================================
  // Core reset monitor
  // ===========================================================================

  int reset_edges = 0;
  bit reset_level = 1'b0;
  bit reset_done = 1'b0;
  bit reset_quiet = 1'b0;

  always @(posedge clk) begin
    if (rst_n !== reset_level) begin
      reset_level = rst_n;
      reset_edges = 1;
    end else if (reset_edges < 1000) begin
      reset_edges++;
    end

    if (!reset_level && reset_edges >= RESET_EDGES) begin
      reset_done = 1'b1;
      if (s_axis_fe_tready !== 1'b0) fail("s_axis_fe_tready high during core reset");
      if (s_axis_host_tready !== 1'b0) fail("s_axis_host_tready high during core reset");
      if (m_axis_host_tvalid !== 1'b0) fail("m_axis_host_tvalid high during core reset");
    end

    if (reset_done && reset_level && reset_edges < RELEASE_EDGES && !scan_mode) begin
      if (s_axis_fe_tready !== 1'b0) fail("s_axis_fe_tready high before the core left reset");
      if (s_axis_host_tready !== 1'b0) fail("s_axis_host_tready high before the core left reset");
      if (m_axis_host_tvalid !== 1'b0) fail("m_axis_host_tvalid high before the core left reset");
    end

    if (reset_done && reset_level && reset_edges >= RELEASE_EDGES) begin
      if (s_axis_fe_tready !== 1'b1) fail("s_axis_fe_tready low out of reset");
      if ($isunknown(s_axis_host_tready)) fail("s_axis_host_tready unknown out of reset");
      if ($isunknown(m_axis_host_tvalid)) fail("m_axis_host_tvalid unknown out of reset");
    end

    reset_quiet = reset_level && reset_edges > RELEASE_EDGES + 2;
  end

  // Handshakes on the two edges after rst_n falls: the core is still live
  // there, so the front end is accepted, a stalled host out beat is held and a
  // running load keeps tready high. This block keeps its own edge count, to
  // avoid a race with the monitor above on the same edge.
  int          entry_edges = 0;
  int          entry_high_edges = 0;
  bit          entry_level = 1'b0;
  bit          entry_live = 1'b0;
  bit          entry_stalled = 1'b0;
  bit          entry_loading = 1'b0;
  logic [64:0] entry_beat;

  always @(posedge clk) begin
    if (rst_n !== entry_level) begin
      entry_live       = !rst_n && entry_high_edges > RELEASE_EDGES && !scan_mode;
      entry_level      = rst_n;
      entry_edges      = 1;
      entry_high_edges = 0;
    end else if (entry_edges < 1000) begin
      entry_edges++;
    end
    if (entry_level && entry_high_edges < 1000) entry_high_edges++;

    if (!entry_level && entry_live && entry_edges < RESET_EDGES) begin
      if (s_axis_fe_tready !== 1'b1) begin
        fail($sformatf("s_axis_fe_tready low on edge %0d after rst_n fell", entry_edges));
      end
      if (entry_stalled && (m_axis_host_tvalid !== 1'b1 ||
                            {m_axis_host_tlast, m_axis_host_tdata} !== entry_beat)) begin
        fail($sformatf("stalled host out beat dropped on edge %0d after rst_n fell", entry_edges));
      end
      if (entry_loading && s_axis_host_tready !== 1'b1) begin
        fail($sformatf("s_axis_host_tready fell on edge %0d after rst_n fell, in a load", entry_edges));
      end
    end

    entry_stalled = m_axis_host_tvalid === 1'b1 && m_axis_host_tready === 1'b0;
    entry_beat    = {m_axis_host_tlast, m_axis_host_tdata};
    entry_loading = s_axis_host_tready === 1'b1 && !(s_axis_host_tvalid && s_axis_host_tlast);
  end

  // rst_n moves in mid-cycle, clear of every clk edge
  task automatic core_reset_assert();
    @(posedge clk);
    #(clk_period_ns * 0.3);
    rst_n = 1'b0;
  endtask

  task automatic core_reset_release();
    @(posedge clk);
    #(clk_period_ns * 0.3);
    rst_n = 1'b1;
  endtask

  task automatic core_reset_pulse(input int low_cycles);
    core_reset_assert();
    repeat (low_cycles) @(posedge clk);
    core_reset_release();
    repeat (RELEASE_EDGES + 1) @(posedge clk);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Inputs move a fifth of a period after the edge that decided them, since
  // a write made at the edge itself can reach the design in that edge.
  task automatic drive_point();
    #(clk_period_ns * 0.2);
  endtask

  // ===========================================================================
  // Front-end source
  // ===========================================================================

  // Beat k after a core reset carries k in I and Q and a gain index derived
  // from k, so that a dumped word tells which beats it holds. Beats are
  // offered without gaps around each reset edge.
  bit          fe_enable = 1'b1;
  int          fe_idle_pct = 25;
  int unsigned fe_count = 0;

  function automatic logic [20:0] fe_sample(input int unsigned index);
    logic [2:0] gain;
    gain = 3'(index ^ (index >> 3) ^ (index >> 7));
    return {gain, index[17:0]};
  endfunction

  function automatic logic [38:0] fe_word(input int unsigned first);
    logic [20:0] even;
    logic [20:0] odd;
    even = fe_sample(first);
    odd  = fe_sample(first + 1);
    return {even[20:18], odd[17:0], even[17:0]};
  endfunction

  always @(posedge clk) begin
    bit accepted;
    bit offer;
    accepted = s_axis_fe_tvalid && s_axis_fe_tready === 1'b1;
    if (!rst_n) begin
      fe_count = 0;
    end else if (accepted) begin
      fe_count++;
    end

    if (!(s_axis_fe_tvalid && !accepted && reset_quiet)) begin
      offer = fe_enable && !(reset_quiet && chance(fe_random, fe_idle_pct));
      drive_point();
      s_axis_fe_tvalid = offer;
      s_axis_fe_tdata  = {3'(mix(fe_count)), fe_sample(fe_count)};
    end
  end

  // ===========================================================================
  // Host in driver
  // ===========================================================================

  logic [38:0] host_words [0:WORDS-1];
  int          host_idle_pct = 20;
  int          host_sent = 0;
  bit          host_abort = 1'b0;

  task automatic host_offer(input int index, input int count);
    bit gap;
    gap = index >= count || (reset_quiet && chance(host_random, host_idle_pct));
    drive_point();
    if (gap) begin
      s_axis_host_tvalid = 1'b0;
      s_axis_host_tlast  = 1'b0;
    end else begin
      s_axis_host_tvalid = 1'b1;
      s_axis_host_tdata  = {25'(mix(index + 11)), host_words[index]};
      s_axis_host_tlast  = index == count - 1;
    end
  endtask

  // Sends host_words[0 .. count-1], the last one with tlast
  task automatic host_send(input int count);
    int index;
    index = 0;
    host_sent = 0;
    host_offer(index, count);
    while (index < count && !host_abort) begin
      @(posedge clk);
      if (s_axis_host_tvalid && s_axis_host_tready === 1'b1) begin
        index++;
        host_sent = index;
        host_offer(index, count);
      end else if (!s_axis_host_tvalid) begin
        host_offer(index, count);
      end
    end
    drive_point();
    s_axis_host_tvalid = 1'b0;
    s_axis_host_tlast  = 1'b0;
  endtask

  // ===========================================================================
  // Host out monitor
  // ===========================================================================

  int          ready_pct = 100;
  bit          ready_hold = 1'b0;
  logic [64:0] out_words [$];
  longint      out_last_cycle = 0;
  bit          out_stalled = 1'b0;
  logic [64:0] out_stalled_word;

  always @(posedge clk) begin
    bit ready;
    if (out_stalled && reset_level && reset_edges > 1) begin
      if (m_axis_host_tvalid !== 1'b1 || {m_axis_host_tlast, m_axis_host_tdata} !== out_stalled_word) begin
        fail("host out beat changed while stalled");
      end
    end

    if (reset_done && m_axis_host_tvalid === 1'b1) begin
      if ($isunknown({m_axis_host_tlast, m_axis_host_tdata})) fail("host out beat holds unknown bits");
      if (m_axis_host_tready) begin
        if (trace_out) note($sformatf("host out %017h", {m_axis_host_tlast, m_axis_host_tdata}));
        out_words.push_back({m_axis_host_tlast, m_axis_host_tdata});
        out_last_cycle = cycle;
      end
    end

    out_stalled      = m_axis_host_tvalid === 1'b1 && !m_axis_host_tready;
    out_stalled_word = {m_axis_host_tlast, m_axis_host_tdata};
    ready = reset_done && !ready_hold && (ready_pct >= 100 || chance(ready_random, ready_pct));
    drive_point();
    m_axis_host_tready = ready;
  end

  // Log of host out for the record timing check: tready in every cycle, and
  // for each word the cycle in which it was first offered and the cycle in
  // which it left (-1 while it has not, or when a core reset dropped it)
  bit          ready_log [$];
  longint      log_offer [$];
  longint      log_leave [$];
  logic [64:0] log_word [$];
  bit          log_held = 1'b0;
  longint      log_reset_cycle = -1;

  always @(posedge clk) begin
    if (ready_log.size() != cycle) fail("bench: host out log out of step with the cycle count");
    ready_log.push_back(m_axis_host_tready === 1'b1);
    if (rst_n !== 1'b1) log_reset_cycle = cycle;
    if (m_axis_host_tvalid === 1'b1) begin
      if (!log_held) begin
        log_offer.push_back(cycle);
        log_leave.push_back(-1);
        log_word.push_back({m_axis_host_tlast, m_axis_host_tdata});
      end
      log_held = m_axis_host_tready !== 1'b1;
      if (!log_held) log_leave[log_leave.size() - 1] = cycle;
    end else begin
      log_held = 1'b0;
    end
  end

  logic [64:0] received [$];

  // Collects count words from host out into received
  task automatic collect(input int count, input int timeout, input string label);
    int waited;
    waited = 0;
    received.delete();
    while (received.size() < count) begin
      if (out_words.size() > 0) begin
        received.push_back(out_words.pop_front());
      end else begin
        @(posedge clk);
        waited++;
        if (waited > timeout) begin
          fail($sformatf("%s: %0d of %0d host out words after %0d cycles", label,
                         received.size(), count, timeout));
          return;
        end
      end
    end
  endtask

  task automatic expect_silence(input int cycles, input string label);
    repeat (cycles) begin
      @(posedge clk);
      if (out_words.size() > 0) begin
        fail($sformatf("%s: unexpected host out word %017h", label, out_words[0]));
        return;
      end
    end
  endtask

  // ===========================================================================
  // Ring master
  // ===========================================================================

  int ring_updates = 0;
  bit dropped_seen = 1'b0;

  // Shifts a word in bit 0 first and returns the bits shifted out. With now
  // set, the first bit is driven at once, for a shift on the next edge; with
  // update set, ring_update is high in every shift cycle.
  task automatic ring_shift_word(input logic [63:0] word, output logic [63:0] seen, input bit now,
                                 input bit update = 1'b0);
    for (int i = 0; i < 64; i++) begin
      if (i > 0 || !now) @(negedge ring_clk);
      seen[i]      = ring_data_out;
      ring_shift   <= 1'b1;
      ring_update  <= update;
      ring_data_in <= word[i];
    end
    @(negedge ring_clk);
    ring_shift   <= 1'b0;
    ring_update  <= 1'b0;
    ring_data_in <= 1'b0;
  endtask

  task automatic ring_pulse_update();
    ring_update <= 1'b1;
    @(negedge ring_clk);
    ring_update <= 1'b0;
    ring_updates++;
  endtask

  task automatic ring_readout(output logic [63:0] status);
    ring_shift_word('0, status, 1'b0);
    if ($isunknown(status)) fail("ring_data_out unknown during a status read");
    dropped_seen |= status[5];
  endtask

  // Shift, update, and read back the status loaded at the update
  task automatic ring_write(input logic [63:0] word, output logic [63:0] status);
    logic [63:0] seen;
    ring_shift_word(word, seen, 1'b0);
    ring_pulse_update();
    ring_readout(status);
    if (status[0] !== 1'b1) fail($sformatf("ring update of %016h not taken (%s)", word, status_text(status)));
  endtask

  // The second update returns the snapshot taken at the first one's acknowledge
  task automatic read_status(output logic [63:0] status);
    logic [63:0] first;
    ring_write(command_word(CMD_NONE), first);
    ring_write(command_word(CMD_NONE), status);
    note($sformatf("status: %s", status_text(status)));
  endtask

  task automatic wait_idle(input int timeout, input string label);
    logic [63:0] status;
    longint start;
    start = cycle;
    forever begin
      read_status(status);
      if (int'(status[4:2]) == STATE_IDLE) break;
      if (cycle - start > longint'(timeout)) begin
        fail($sformatf("%s: not idle after %0d cycles (%s)", label, timeout, status_text(status)));
        break;
      end
    end
  endtask

  task automatic check_status(input logic [63:0] status, input int state, input int list,
                              input int searches, input string label);
    if (status[4:2] != 3'(state)) fail($sformatf("%s: state %0d, expected %0d", label, status[4:2], state));
    if (list >= 0 && status[10:6] != 5'(list)) begin
      fail($sformatf("%s: list_valid %0d, expected %0d", label, status[10:6], list));
    end
    if (searches >= 0 && status[26:11] != 16'(searches)) begin
      fail($sformatf("%s: search_count %0d, expected %0d", label, status[26:11], searches));
    end
    if (status[31:27] != 0) fail($sformatf("%s: reserved status bits set", label));
  endtask

  // Ring reset with shifts and an update driven into it, released so that
  // the next ring_clk edge shifts the first bit of word
  task automatic ring_reset_and_shift(input int cycles, input logic [63:0] word, output logic [63:0] seen);
    @(negedge ring_clk);
    ring_rst_n   <= 1'b0;
    ring_shift   <= 1'b1;
    ring_data_in <= 1'b1;
    for (int i = 1; i < cycles; i++) begin
      @(negedge ring_clk);
      ring_shift  <= i != 2;
      ring_update <= i == 2;
    end
    @(negedge ring_clk);
    ring_rst_n  <= 1'b1;
    ring_update <= 1'b0;
    ring_updates = 0;
    ring_shift_word(word, seen, 1'b1);
  endtask

  // ===========================================================================
  // Bank image and expected words
  // ===========================================================================

  logic [38:0] bank_image [0:WORDS-1];
  bit          bank_known [0:WORDS-1];

  function automatic logic [38:0] pattern_word(input int index, input int salt);
    logic [63:0] value;
    value = {mix(index * 2 + salt), mix(index * 2 + 1 + salt)};
    return value[38:0];
  endfunction

  function automatic logic [64:0] dump_beat(input int address, input logic [38:0] word, input bit last);
    return {last, 9'd0, 15'(address), 1'b0, word};
  endfunction

  // Checks received against a dump of length words from start; words not in
  // the bank image are checked for their address only
  function automatic void check_dump(input int start, input int length, input string label);
    int address;
    logic [64:0] expected;
    if (received.size() != length) begin
      fail($sformatf("%s: %0d dump words, expected %0d", label, received.size(), length));
      return;
    end
    for (int i = 0; i < length; i++) begin
      address  = (start + i) % WORDS;
      expected = dump_beat(address, bank_image[address], i == length - 1);
      if (!bank_known[address]) begin
        expected[38:0] = received[i][38:0];
      end
      if (received[i] !== expected) begin
        fail($sformatf("%s: dump word %0d (address %0d) is %017h, expected %017h", label, i,
                       address, received[i], expected));
        return;
      end
    end
  endfunction

  task automatic dump_and_check(input int start, input int length, input string label);
    logic [63:0] status;
    int first;
    int count;
    ring_write(config_word(CMD_DUMP, 1'b1, 16, 1'b0, start, length), status);
    first = start >= WORDS ? 0 : start;
    count = length > WORDS ? WORDS : length;
    collect(count, 20 * count + 20000, label);
    check_dump(first, count, label);
    note($sformatf("%s: %0d words from %0d match", label, count, first));
  endtask

  // ===========================================================================
  // Result records
  // ===========================================================================

  // Checks the fields that hold in every search's results
  function automatic void check_record_fields(input string label, input int words);
    logic [63:0] word;
    int count;
    count = int'(received[0][55:51]);
    word  = received[0][63:0];
    if (word[63:56] != 8'h01 || word[50:48] != 0) fail($sformatf("%s: bad search record %016h", label, word));
    if (count > 16) fail($sformatf("%s: %0d candidates in the search record", label, count));
    if (int'(word[47:32]) != SEARCH_CYCLES) begin
      fail($sformatf("%s: search cycle count %0d, expected %0d", label, word[47:32], SEARCH_CYCLES));
    end
    for (int i = 0; i < words; i++) begin
      if (received[i][64] !== (i == 4 * count)) fail($sformatf("%s: tlast wrong on result word %0d", label, i));
    end
    for (int c = 0; c < count && 4 * c + 4 < words; c++) begin
      logic [63:0] position;
      logic [63:0] identity;
      logic [63:0] phase;
      logic [63:0] profile;
      position = received[4 * c + 1][63:0];
      identity = received[4 * c + 2][63:0];
      phase    = received[4 * c + 3][63:0];
      profile  = received[4 * c + 4][63:0];
      if (position[63:56] != 8'h10 || position[55:52] != 4'(c) || position[49:46] != 0 ||
          int'(position[45:32]) >= LAGS || position[31:24] != 0) begin
        fail($sformatf("%s: candidate %0d word 0 is %016h", label, c, position));
      end
      if (c > 0 && position[23:0] > received[4 * c - 3][23:0]) begin
        fail($sformatf("%s: candidate %0d has a larger metric than the one before it", label, c));
      end
      if (identity[63:56] != 8'h11 || identity[47:41] != 0 || identity[31:24] != 0 || identity[15:0] != 0) begin
        fail($sformatf("%s: candidate %0d word 1 is %016h", label, c, identity));
      end
      if (identity[23:16] == 8'hFF ? identity[40:32] != 9'd511 || identity[55]
                                   : identity[40:32] != 9'(3 * identity[23:16] + position[51:50]) ||
                                     identity[23:16] > 167 || (identity[55] && identity[53:48] < 50)) begin
        fail($sformatf("%s: candidate %0d cell identity fields disagree (%016h)", label, c, identity));
      end
      if (phase[63:56] != 8'h12 || phase[55:16] != 0) begin
        fail($sformatf("%s: candidate %0d word 2 is %016h", label, c, phase));
      end
      if (profile[63:56] != 8'h13 || profile[39:32] != 0) begin
        fail($sformatf("%s: candidate %0d word 3 is %016h", label, c, profile));
      end
      if (!identity[55] && profile[55:0] != 0) begin
        fail($sformatf("%s: candidate %0d has a profile without an SSS decision", label, c));
      end
      if (identity[55] && (profile[55:48] > profile[47:40] || profile[47:40] > 84)) begin
        fail($sformatf("%s: candidate %0d first path %0d, peak %0d", label, c, profile[55:48],
                       profile[47:40]));
      end
    end
  endfunction

  function automatic void compare_results(input logic [64:0] expected [$], input string label);
    if (received.size() != expected.size()) begin
      fail($sformatf("%s: %0d result words, expected %0d", label, received.size(), expected.size()));
      return;
    end
    for (int i = 0; i < expected.size(); i++) begin
      if (received[i] !== expected[i]) begin
        fail($sformatf("%s: result word %0d is %017h, expected %017h", label, i, received[i], expected[i]));
        return;
      end
    end
    note($sformatf("%s: %0d result words match", label, expected.size()));
  endfunction

  // ===========================================================================
  // Test cases
  // ===========================================================================

  logic [39:0] case_capture [0:WORDS-1];
  logic [64:0] case_config [0:3];
  logic [67:0] case_expected [0:EXPECTED_LINES-1];
  logic [32:0] case_leave [0:EXPECTED_LINES-1];
  bit          case_timed = 1'b0;
  logic [63:0] case_word;
  int          case_words;
  int          case_cycles;
  bit          case_loaded = 1'b0;

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  // A sentinel in the unused top bits shows which lines a file filled
  task automatic read_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    foreach (case_capture[i]) case_capture[i] = 40'h80_0000_0000;
    foreach (case_config[i]) case_config[i] = {1'b1, 64'd0};
    foreach (case_expected[i]) case_expected[i] = 68'hF_0000_0000_0000_0000;
    if (!file_exists({folder, "capture.hex"}) || !file_exists({folder, "config.hex"}) ||
        !file_exists({folder, "expected.hex"})) begin
      fail($sformatf("case %s: capture.hex, config.hex or expected.hex missing", name));
      return;
    end
    $readmemh({folder, "capture.hex"}, case_capture);
    $readmemh({folder, "config.hex"}, case_config);
    $readmemh({folder, "expected.hex"}, case_expected);

    foreach (case_capture[i]) begin
      if (case_capture[i][39] !== 1'b0) begin
        fail($sformatf("case %s: capture.hex line %0d missing or too wide", name, i));
        return;
      end
    end
    for (int i = 0; i < 3; i++) begin
      if (case_config[i][64] !== 1'b0) begin
        fail($sformatf("case %s: config.hex line %0d missing", name, i));
        return;
      end
    end
    case_word   = case_config[0][63:0];
    case_words  = int'(case_config[1][31:0]);
    case_cycles = int'(case_config[2][31:0]);
    if (case_words < 1 || case_words > MAX_RESULTS) begin
      fail($sformatf("case %s: %0d expected words", name, case_words));
      return;
    end
    for (int i = 0; i < EXPECTED_LINES; i++) begin
      if ((case_expected[i][67:65] === 3'd0) != (i < case_words)) begin
        fail($sformatf("case %s: expected.hex has not %0d lines", name, case_words));
        return;
      end
    end
    // Cycles in which the model's results leave host out with tready high
    case_timed = file_exists({folder, "cycles.hex"});
    if (case_timed) begin
      foreach (case_leave[i]) case_leave[i] = {1'b1, 32'd0};
      $readmemh({folder, "cycles.hex"}, case_leave);
      for (int i = 0; i < EXPECTED_LINES; i++) begin
        if ((case_leave[i][32] === 1'b0) != (i < case_words)) begin
          fail($sformatf("case %s: cycles.hex has not %0d lines", name, case_words));
          return;
        end
      end
      if (case_leave[0][31:0] != 0) fail($sformatf("case %s: cycles.hex does not start at 0", name));
    end
    for (int i = 0; i < WORDS; i++) begin
      host_words[i] = case_capture[i][38:0];
    end
    case_loaded = 1'b1;
    note($sformatf("case %s: configuration %016h, %0d result words, %0d search cycles", name,
                   case_word, case_words, case_cycles));
  endtask

  // Expected results of the case cut to count candidates: the records do not
  // depend on the count, so the first ones stand, with the count and tlast
  // changed
  function automatic void case_results(input int count, output logic [64:0] expected [$]);
    int available;
    int taken;
    logic [64:0] word;
    expected.delete();
    available = int'(case_expected[0][55:51]);
    taken     = count < 0 || count > available ? available : count;
    word         = case_expected[0][64:0];
    word[55:51]  = 5'(taken);
    word[64]     = taken == 0;
    expected.push_back(word);
    for (int i = 1; i <= 4 * taken; i++) begin
      word     = case_expected[i][64:0];
      word[64] = i == 4 * taken;
      expected.push_back(word);
    end
  endfunction

  function automatic int config_count(input logic [63:0] word);
    return word[9:5] > 16 ? 16 : int'(word[9:5]);
  endfunction

  // Capture data for the run: the case named by +case=, else a pattern
  task automatic prepare_data(input int salt);
    if (case_name != "") begin
      read_case(case_name);
    end else begin
      for (int i = 0; i < WORDS; i++) host_words[i] = pattern_word(i, salt);
    end
  endtask

  // With check set, the status is read while the load runs
  task automatic load_banks(input logic [63:0] word, input bit check);
    logic [63:0] status;
    ring_write(word, status);
    host_sent = 0;
    fork
      host_send(WORDS);
    join_none
    if (check) begin
      read_status(status);
      check_status(status, STATE_LOAD, -1, -1, "during a load");
    end
    while (host_sent < WORDS) @(posedge clk);
    for (int i = 0; i < WORDS; i++) begin
      bank_image[i] = host_words[i];
      bank_known[i] = 1'b1;
    end
    note("load sent");
  endtask

  // ===========================================================================
  // Record timing
  // ===========================================================================

  // Replay cycles R of a candidate by the interface's table, from the fields
  // of its record, whose word 0 is host out word first of the log
  function automatic int table_replay(input int first);
    if (!log_word[first + 1][55]) return REPLAY_INVALID;
    return REPLAY_VALID + (log_word[first][51:50] == 2'd2 ? REPLAY_ROOT_2 : 0);
  endfunction

  // Replay cycles R of candidate c from the model's cycles.hex: with tready
  // high, word 0 of candidate 0 leaves R cycles after the search record, and
  // word 0 of candidate c R + 3 cycles after word 0 of candidate c - 1
  function automatic int model_replay(input int c);
    if (c == 0) return int'(case_leave[1][31:0]);
    return int'(case_leave[4 * c + 1][31:0]) - int'(case_leave[4 * c - 3][31:0]) - 3;
  endfunction

  // Words of the FIFO held in cycle e: written before e and not left before e
  function automatic int held_words(input longint write [$], input int base, input longint e);
    int held;
    held = 0;
    for (int k = 0; k < write.size(); k++) begin
      if (write[k] < e && (log_leave[base + k] < 0 || e <= log_leave[base + k])) held++;
    end
    return held;
  endfunction

  // Checks the cycle in which each word of the last search's results was
  // offered and left host out against interface section 5.3. The search
  // record, written to an empty FIFO, is offered from the cycle after its
  // write. Each candidate's record is written R cycles after the previous
  // record's last word, or, if fewer than four FIFO words are free two cycles
  // before that, two cycles after the first cycle in which four are. A word is
  // offered from the cycle after its write, two cycles after it when the word
  // ahead leaves in the cycle of its write, or from the cycle after the word
  // ahead leaves, and leaves in the first cycle from then on with tready high.
  // Only records whose four words have left are checked.
  function automatic void check_record_timing(input string label);
    int     s;
    int     count;
    int     checked;
    int     replay;
    longint waited;
    longint write [$];
    longint e;
    longint offer;
    longint leave;
    longint ahead;

    s = -1;
    for (int i = log_word.size() - 1; i >= 0 && s < 0; i--) begin
      if (log_word[i][63:56] == 8'h01) s = i;
    end
    if (s < 0 || log_leave[s] < 0) begin
      fail($sformatf("%s: record timing: no search record left host out", label));
      return;
    end
    for (int i = 0; i < s; i++) begin
      if (log_leave[i] >= log_offer[s] - 2 ||
          (log_leave[i] < 0 && !(log_reset_cycle > log_offer[i] && log_reset_cycle < log_offer[s]))) begin
        fail($sformatf("%s: record timing: host out word %0d of an earlier operation still held", label, i));
        return;
      end
    end

    // Writes: the search record, then the records in order
    count  = int'(log_word[s][55:51]);
    waited = 0;
    write.push_back(log_offer[s] - 1);
    for (int c = 0; c < count; c++) begin
      int first;
      first = s + 1 + RECORD_WORDS * c;
      if (first + RECORD_WORDS > log_word.size() || log_leave[first + RECORD_WORDS - 1] < 0) break;
      replay = table_replay(first);
      if (case_timed && 4 * c + 1 < case_words) begin
        if (model_replay(c) != replay) begin
          fail($sformatf("%s: record timing: candidate %0d replays in %0d cycles in the model, %0d by the table for its record (%016h %016h)",
                         label, c, model_replay(c), replay, log_word[first][63:0], log_word[first + 1][63:0]));
          return;
        end
      end
      e = write[write.size() - 1] + replay - 2;
      while (FIFO_WORDS - held_words(write, s, e) < RECORD_WORDS) begin
        e++;
        waited++;
        if (e > cycle) begin
          fail($sformatf("%s: record timing: candidate %0d never finds four free FIFO words", label, c));
          return;
        end
      end
      for (int k = 0; k < RECORD_WORDS; k++) write.push_back(e + 2 + k);
    end

    // Passage through the FIFO, word by word
    for (int k = 0; k < write.size(); k++) begin
      if (k == 0) begin
        offer = write[k] + 1;
      end else begin
        ahead = log_leave[s + k - 1];
        offer = ahead < write[k] ? write[k] + 1 : ahead == write[k] ? write[k] + 2 : ahead + 1;
      end
      leave = offer;
      while (leave < ready_log.size() && !ready_log[leave]) leave++;
      if (log_offer[s + k] != offer || log_leave[s + k] != leave) begin
        fail($sformatf("%s: record timing: result word %0d (%s) offered in cycle %0d and left in cycle %0d, interface 5.3 gives %0d and %0d (search record written in cycle %0d)",
                       label, k, k == 0 ? "search record" : $sformatf("candidate %0d word %0d", (k - 1) / RECORD_WORDS,
                       (k - 1) % RECORD_WORDS), log_offer[s + k], log_leave[s + k], offer, leave, write[0]));
        return;
      end
    end
    checked = (write.size() - 1) / RECORD_WORDS;
    note($sformatf("%s: record timing of %0d candidates as interface 5.3 gives (%0s, %0d cycles waited for FIFO space)",
                   label, checked, case_timed ? "replay cycles from the model" : "replay cycles from the table", waited));
  endfunction

  // ===========================================================================
  // Runs
  // ===========================================================================

  task automatic startup();
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    repeat (3) @(negedge ring_clk);
    ring_rst_n <= 1'b1;
    core_reset_release();
    repeat (RELEASE_EDGES + 1) @(posedge clk);
  endtask

  // Search of a case, against its expected results
  task automatic run_case(input bit workload);
    logic [63:0] status;
    logic [63:0] word;
    logic [64:0] expected [$];
    longint search_start;
    int count;

    prepare_data(0);
    if (!case_loaded) fail("a case is needed: +case=NAME");
    count = candidate_override >= 0 ? candidate_override : config_count(case_word);
    word = case_word;
    word[4] = 1'b1;
    if (candidate_override >= 0) word[9:5] = 5'(candidate_override);

    if (workload) begin
      host_idle_pct = 10;
      ready_pct = 90;
      word[3:0] = CMD_LOAD;
      word[10] = 1'b1;
      // A count above 16 stands for 16
      if (word[9:5] == 5'd16) word[9:5] = 5'd31;
      load_banks(word, 1'b0);
      search_start = cycle;
    end else begin
      host_idle_pct = 10;
      word[3:0] = CMD_LOAD;
      word[10] = 1'b0;
      load_banks(word, 1'b0);
      wait_idle(20000, "load");
      word[3:0] = CMD_SEARCH;
      ring_write(word, status);
      search_start = cycle;
    end

    case_results(count, expected);
    collect(expected.size(), 40000 + 8000 * 17, "results");
    $display("FIGURE search_cycles %0d", received[0][47:32]);
    if (workload) begin
      $display("FIGURE search_start_ns %0d", longint'(search_start * clk_period_ns));
      $display("FIGURE search_end_ns %0d", longint'(out_last_cycle * clk_period_ns));
    end
    if (int'(received[0][47:32]) != case_cycles) begin
      fail($sformatf("search cycle count %0d, the case expects %0d", received[0][47:32], case_cycles));
    end
    if (int'(received[0][47:32]) > SEARCH_LIMIT) fail("search cycle count over the limit");
    check_record_fields("results", expected.size());
    compare_results(expected, "results");
    check_record_timing("results");

    expect_silence(500, "after the results");
    read_status(status);
    check_status(status, STATE_IDLE, 16, 1, "after the search");
  endtask

  // Front-end capture after a core reset in mid-traffic, then dumps
  task automatic run_capture();
    logic [63:0] status;
    int unsigned timestamp;
    longint start;

    fe_idle_pct = 25;
    wait_cycles(300);
    core_reset_pulse(6);
    note("core reset in front-end traffic done");

    // A search with no candidates follows the capture by itself
    ring_write(config_word(CMD_CAPTURE, 1'b1, 0, 1'b1, 0, 0), status);
    read_status(status);
    check_status(status, STATE_CAPTURE, 0, 0, "during the capture");

    // Requests that meet a running capture
    dropped_seen = 1'b0;
    ring_write(command_word(CMD_LOAD), status);
    ring_write(config_word(CMD_NONE, 1'b1, 0, 1'b1, 20400, 200), status);
    host_words[0] = 39'h12_3456_789A;
    host_sent = 0;
    fork
      host_send(1);
    join_none
    wait_cycles(500);
    if (host_sent != 0) fail("host in beat accepted during a capture");
    host_abort = 1'b1;
    wait_cycles(2);
    host_abort = 1'b0;

    start = cycle;
    do begin
      read_status(status);
      if (cycle - start > 120000) begin
        fail("capture did not end");
        break;
      end
    end while (int'(status[4:2]) == STATE_CAPTURE);
    collect(1, 40000, "search record after the capture");
    wait_idle(20000, "search after the capture");
    if (!dropped_seen) fail("command_dropped not seen after a load during the capture");
    read_status(status);
    check_status(status, STATE_IDLE, 16, 1, "after the capture and its search");
    if (status[5]) fail("command_dropped still set after a later snapshot");
    timestamp = status[63:32];
    note($sformatf("capture timestamp %0d", timestamp));
    if (received[0] !== {1'b1, 8'h01, 5'd0, 3'd0, 16'(SEARCH_CYCLES), timestamp}) begin
      fail($sformatf("search record after the capture is %017h", received[0]));
    end

    for (int i = 0; i < WORDS; i++) begin
      bank_image[i] = fe_word(timestamp + 2 * i);
      bank_known[i] = 1'b1;
    end

    // Dump with the configuration held as pending during the capture
    ring_write(command_word(CMD_DUMP), status);
    collect(200, 20000, "pending dump");
    check_dump(20400, 200, "pending dump");
    note("dump across the wrap matches the front-end beats");

    dump_and_check(2040, 16, "bank boundary dump");
    dump_and_check(30000, 40000, "dump with start and length past the end");
    ring_write(config_word(CMD_DUMP, 1'b1, 16, 1'b0, 100, 0), status);
    expect_silence(3000, "empty dump");
    read_status(status);
    check_status(status, STATE_IDLE, 16, 1, "after the dumps");
    if (status[63:32] != timestamp) fail("timestamp changed without a capture");
  endtask

  // Core reset alone: during a search, during replay, during a load
  task automatic run_core_reset();
    logic [63:0] status;
    logic [63:0] seen;
    longint release_cycle;
    int sent_before;
    int sent_in_reset;

    prepare_data(1);
    host_idle_pct = 20;
    load_banks(config_word(CMD_LOAD, 1'b1, 2, 1'b0, 5, 3), 1'b0);
    wait_idle(20000, "load");
    ring_write(command_word(CMD_SEARCH), status);
    wait_cycles(4000);
    read_status(status);
    check_status(status, STATE_SEARCH, -1, 0, "during the search");

    // Search command held in the ring through a core reset
    ring_shift_word(command_word(CMD_SEARCH), seen, 1'b0);
    core_reset_assert();
    repeat (4) @(negedge ring_clk);
    ring_pulse_update();
    ring_readout(status);
    if (status[0] !== 1'b1 || status[1] !== 1'b1) begin
      fail($sformatf("update during a core reset: %s", status_text(status)));
    end
    ring_shift_word(config_word(CMD_DUMP, 1'b1, 16, 1'b1, 100, 5), seen, 1'b0);
    ring_pulse_update();
    ring_readout(status);
    if (status[0] !== 1'b0) fail("second update taken while the first was pending");
    core_reset_release();
    release_cycle = cycle;
    note("core reset during a search released");

    // The held search runs with the default configuration
    ready_pct = 60;
    collect(1, 60000, "search record after the reset");
    if (cycle - release_cycle < longint'(SEARCH_CYCLES)) fail("search record of the aborted search appeared");
    if (received[0][55:51] != 16) fail($sformatf("%0d candidates after a reset, default is 16", received[0][55:51]));
    if (received[0][31:0] != 0) fail("capture timestamp not cleared by the core reset");
    check_record_fields("search record", 1);
    read_status(status);
    check_status(status, STATE_REPLAY, 16, -1, "during replay");
    collect(4, 20000, "first candidate record");
    check_record_timing("first candidate record");

    // Core reset while host out holds a word
    ready_hold = 1'b1;
    while (m_axis_host_tvalid !== 1'b1) @(posedge clk);
    wait_cycles(3);
    core_reset_assert();
    wait_cycles(8);
    out_words.delete();
    core_reset_release();
    ready_hold = 1'b0;
    ready_pct = 100;
    wait_cycles(RELEASE_EDGES + 1);
    expect_silence(6000, "after a core reset in replay");
    read_status(status);
    check_status(status, STATE_IDLE, 0, 0, "after a core reset in replay");
    if (status[5] || status[63:32] != 0) fail($sformatf("status not cleared: %s", status_text(status)));

    // Banks keep their words
    dump_and_check(20470, 20, "dump after core resets");

    // Core reset during a load
    for (int i = 0; i < 400; i++) host_words[i] = pattern_word(i, 77);
    ring_write(config_word(CMD_LOAD, 1'b1, 16, 1'b1, 0, 0), status);
    host_sent = 0;
    fork
      host_send(400);
    join_none
    while (host_sent < 200) @(posedge clk);
    sent_before = host_sent;
    core_reset_assert();
    wait_cycles(RESET_EDGES);
    sent_in_reset = host_sent;
    wait_cycles(5);
    core_reset_release();
    wait_cycles(400);
    if (host_sent != sent_in_reset) fail("host in beat accepted after a core reset ended the load");
    host_abort = 1'b1;
    wait_cycles(2);
    host_abort = 1'b0;
    note($sformatf("load cut by a core reset after %0d words", sent_in_reset));

    // A write in flight at the reset may be lost: the last four words before it are not checked
    for (int i = 0; i < 400; i++) begin
      if (i < sent_before - 4) begin
        bank_image[i] = host_words[i];
      end else if (i < sent_in_reset) begin
        bank_known[i] = 1'b0;
      end
    end

    // search_after is 1 again after the reset
    ring_write(command_word(CMD_LOAD), status);
    host_send(1);
    read_status(status);
    check_status(status, STATE_SEARCH, -1, 0, "after a load with the default configuration");
    core_reset_pulse(4);
    dump_and_check(0, 400, "dump after a core reset in a load");

    // With scan_mode high, rst_n reaches the core without the synchronizer
    scan_mode = 1'b1;
    core_reset_assert();
    repeat (2) @(posedge clk);
    if (s_axis_fe_tready !== 1'b0) fail("reset in scan mode not seen within two edges");
    core_reset_release();
    repeat (2) @(posedge clk);
    if (s_axis_fe_tready !== 1'b1) fail("release in scan mode not seen within two edges");
    wait_cycles(2);
    scan_mode = 1'b0;
    wait_cycles(4);
    read_status(status);
    check_status(status, STATE_IDLE, 0, 0, "after a reset in scan mode");
  endtask


  // Core reset after the core has taken an update and before the ring has seen its
  // acknowledge: the ring completes the handshake on that acknowledge, so the next
  // update returns the snapshot taken at it (specification 16.3, interface 4.3)
  task automatic run_snapshot_race();
    logic [63:0] status;
    logic [63:0] seen;

    prepare_data(1);
    host_idle_pct = 20;
    load_banks(config_word(CMD_LOAD, 1'b1, 2, 1'b0, 5, 3), 1'b0);
    wait_idle(20000, "load");
    ring_write(command_word(CMD_SEARCH), status);
    wait_cycles(2000);
    read_status(status);
    check_status(status, STATE_SEARCH, -1, 0, "during the search");

    // The core takes the update within a few cycles, and the ring sees the acknowledge
    // two to three ring cycles after the update; the reset starts in between and lasts
    // long enough for the request to fall before the release, so the word is taken once
    ring_shift_word(command_word(CMD_NONE), seen, 1'b0);
    ring_update <= 1'b1;
    @(posedge ring_clk);
    #(ring_period_ns * 1.9);
    core_reset_assert();
    @(negedge ring_clk);
    ring_update <= 1'b0;
    ring_updates++;
    wait_cycles(100);
    core_reset_release();
    wait_cycles(RELEASE_EDGES + 1);
    ring_write(command_word(CMD_NONE), status);
    note($sformatf("status after the race: %s", status_text(status)));
    check_status(status, STATE_SEARCH, -1, 0, "snapshot of an update whose handshake a core reset raced");

    read_status(status);
    check_status(status, STATE_IDLE, 0, 0, "after the core reset");
  endtask

  // Ring reset alone during searches, after even and odd update counts
  task automatic run_ring_reset();
    logic [63:0] status;
    logic [63:0] seen;
    logic [63:0] word;
    logic [64:0] expected [$];
    logic [64:0] reference [$];
    int count;

    count = candidate_override >= 0 ? candidate_override : 2;
    prepare_data(2);
    host_idle_pct = 10;
    load_banks(config_word(CMD_LOAD, 1'b1, count, 1'b0, 0, 0), 1'b0);
    wait_idle(20000, "load");
    ring_write(command_word(CMD_SEARCH), status);
    if (ring_updates % 2 != 0) fail("bench: update count before the first ring reset is not even");
    wait_cycles(5000);

    // Reset with traffic in it, then shifts from the first edge after release
    ring_shift_word(64'hA5C3_0F69_9D2B_E817, seen, 1'b0);
    word = config_word(CMD_NONE, 1'b1, 5, 1'b1, 777, 9);
    ring_reset_and_shift(6, word, seen);
    if (seen !== 0) fail($sformatf("ring shift register after a ring reset is %016h", seen));
    ring_shift_word(command_word(CMD_SEARCH), seen, 1'b0);
    if (seen !== word) fail($sformatf("ring read back %016h after the first shifts, expected %016h", seen, word));
    dropped_seen = 1'b0;
    ring_pulse_update();
    ring_readout(status);
    if (status[0] !== 1'b1 || status[1] !== 1'b0 || status[63:2] !== 0) begin
      fail($sformatf("first status after a ring reset: %s", status_text(status)));
    end
    note("ring reset during a search (even update count) done");

    collect(1 + 4 * count, 40000 + 8000 * count, "results after a ring reset");
    check_record_fields("results after a ring reset", 1 + 4 * count);
    if (case_loaded) begin
      case_results(count, expected);
      compare_results(expected, "results after a ring reset");
    end
    check_record_timing("results after a ring reset");
    reference = received;
    read_status(status);
    check_status(status, STATE_IDLE, 16, 1, "after the first search");
    if (!dropped_seen) fail("command_dropped not seen for a search during a search");

    // Odd count, then a ring reset with a quiet ring
    if (ring_updates % 2 == 1) begin
      ring_write(command_word(CMD_NONE), status);
    end
    ring_write(command_word(CMD_SEARCH), status);
    if (ring_updates % 2 != 1) fail("bench: update count before the second ring reset is not odd");
    wait_cycles(8000);
    @(negedge ring_clk);
    ring_rst_n <= 1'b0;
    repeat (3) @(negedge ring_clk);
    ring_rst_n <= 1'b1;
    ring_updates = 0;
    ring_write(command_word(CMD_NONE), status);
    if (status[63:2] !== 0) fail($sformatf("status after a ring reset: %s", status_text(status)));
    note("ring reset during a search (odd update count) done");

    collect(1 + 4 * count, 40000 + 8000 * count, "results after the second ring reset");
    compare_results(reference, "results after the second ring reset");
    check_record_timing("results after the second ring reset");
    read_status(status);
    check_status(status, STATE_IDLE, 16, 2, "after the second search");

    // Shift and update together act as a shift alone
    word = config_word(CMD_DUMP, 1'b1, count, 1'b0, 300, 3);
    ring_shift_word(word, seen, 1'b0, 1'b1);
    ring_shift_word(command_word(CMD_NONE), seen, 1'b0, 1'b1);
    if (seen !== word) fail($sformatf("ring read back %016h after shifts with update, expected %016h", seen, word));
    expect_silence(2000, "after shifts with update");
  endtask

  // Stream handshakes edge by edge through a core reset: with a dump beat
  // stalled at host out, then in a load with a beat offered in every cycle.
  // Each edge is judged at the falling clk edge before it, where the outputs
  // that the rising edge samples are settled.
  task automatic expect_handshakes(input bit fe, input bit host_in, input bit host_out,
                                   input string label);
    if (s_axis_fe_tready !== fe) fail($sformatf("%s: s_axis_fe_tready is %b", label, s_axis_fe_tready));
    if (s_axis_host_tready !== host_in) fail($sformatf("%s: s_axis_host_tready is %b", label, s_axis_host_tready));
    if (m_axis_host_tvalid !== host_out) fail($sformatf("%s: m_axis_host_tvalid is %b", label, m_axis_host_tvalid));
  endtask

  task automatic run_reset_edges();
    logic [63:0] status;
    logic [64:0] beat;
    bit open;

    // Words for the dump, and its start and length as the pending configuration
    for (int i = 0; i < 64; i++) host_words[i] = pattern_word(i, 5);
    ring_write(config_word(CMD_LOAD, 1'b1, 16, 1'b0, 0, 64), status);
    host_send(64);
    wait_idle(20000, "load");

    // Reset entry with a dump beat stalled at host out
    ready_hold = 1'b1;
    ring_write(command_word(CMD_DUMP), status);
    while (m_axis_host_tvalid !== 1'b1) @(posedge clk);
    wait_cycles(20);
    @(negedge clk);
    beat = {m_axis_host_tlast, m_axis_host_tdata};
    if (beat !== dump_beat(0, host_words[0], 1'b0)) fail($sformatf("stalled dump beat is %017h", beat));
    core_reset_assert();
    for (int k = 1; k <= RESET_EDGES + 1; k++) begin
      @(negedge clk);
      open = k < RESET_EDGES;
      expect_handshakes(open, 1'b0, open, $sformatf("edge %0d after rst_n fell, in a dump", k));
      if (open && {m_axis_host_tlast, m_axis_host_tdata} !== beat) begin
        fail($sformatf("edge %0d after rst_n fell: stalled beat changed", k));
      end
    end
    note("dump beat held for two edges after rst_n fell");

    // Release: closed for three edges, open on the fourth
    wait_cycles(3);
    out_words.delete();
    ready_hold = 1'b0;
    core_reset_release();
    for (int k = 1; k <= RELEASE_EDGES + 1; k++) begin
      @(negedge clk);
      open = k >= RELEASE_EDGES;
      expect_handshakes(open, 1'b0, 1'b0, $sformatf("edge %0d after rst_n rose", k));
      if (open && s_axis_fe_tvalid !== 1'b1) fail("bench: no front-end beat offered after the release");
    end
    note("handshakes open from the fourth edge after rst_n rose");

    // Reset entry in a load
    host_idle_pct = 0;
    for (int i = 0; i < 400; i++) host_words[i] = pattern_word(i, 9);
    ring_write(config_word(CMD_LOAD, 1'b1, 16, 1'b0, 0, 64), status);
    host_sent = 0;
    fork
      host_send(400);
    join_none
    while (host_sent < 100) @(posedge clk);
    core_reset_assert();
    for (int k = 1; k <= RESET_EDGES + 1; k++) begin
      @(negedge clk);
      open = k < RESET_EDGES;
      expect_handshakes(open, open, 1'b0, $sformatf("edge %0d after rst_n fell, in a load", k));
    end
    note($sformatf("load open for two edges after rst_n fell, %0d words sent", host_sent));
    wait_cycles(3);
    core_reset_release();
    wait_cycles(RELEASE_EDGES + 20);
    if (s_axis_host_tready !== 1'b0) fail("load resumed after the core reset");
    host_abort = 1'b1;
    wait_cycles(2);
    host_abort = 1'b0;

    expect_silence(200, "after the resets");
    read_status(status);
    check_status(status, STATE_IDLE, 0, 0, "after the resets");
  endtask

  // Host out back-pressure on a dump and on results
  task automatic run_backpressure();
    logic [63:0] status;
    logic [64:0] expected [$];
    int count;

    count = candidate_override >= 0 ? candidate_override : 4;
    prepare_data(3);
    host_idle_pct = 30;
    load_banks(config_word(CMD_LOAD, 1'b1, count, 1'b0, 0, 0), 1'b1);
    wait_idle(20000, "load");

    // Dump into a stalled host, then random ready
    ready_pct = 40;
    ready_hold = 1'b1;
    ring_write(config_word(CMD_DUMP, 1'b1, count, 1'b0, 18000, 4000), status);
    read_status(status);
    check_status(status, STATE_DUMP, -1, -1, "during a stalled dump");
    ready_hold = 1'b0;
    collect(4000, 100000, "dump under back-pressure");
    check_dump(18000, 4000, "dump under back-pressure");
    note("dump under back-pressure matches");

    // Results with random ready, after a stall from the search command on that
    // fills the FIFO, so a candidate record waits for space
    ready_pct = 50;
    ready_hold = 1'b1;
    ring_write(config_word(CMD_SEARCH, 1'b1, count, 1'b0, 0, 0), status);
    wait_cycles(SEARCH_CYCLES + 4 * REPLAY_VALID + 10000);
    if (out_words.size() != 0) fail("host out word taken while tready was low");
    ready_hold = 1'b0;
    collect(1 + 4 * count, 40000 + 8000 * count, "results under back-pressure");
    check_record_fields("results under back-pressure", 1 + 4 * count);
    if (case_loaded) begin
      case_results(count, expected);
      compare_results(expected, "results under back-pressure");
    end
    check_record_timing("results under back-pressure");
    ready_pct = 100;
    expect_silence(500, "after the results");
    read_status(status);
    check_status(status, STATE_IDLE, 16, 1, "after the search");
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($value$plusargs("candidates=%d", candidate_override));
    trace_out = $test$plusargs("trace_out");

    fe_random     = mix(seed ^ 32'h1111) | 1;
    host_random   = mix(seed ^ 32'h2222) | 1;
    ready_random  = mix(seed ^ 32'h3333) | 1;
    ring_phase_ns = 0.37 + (mix(seed) % 1000) * ring_period_ns / 1000.0;
    foreach (bank_known[i]) bank_known[i] = 1'b0;
    note($sformatf("test %s, case '%s', seed %0d, clk period %0.3f ns", test_name, case_name, seed,
                   clk_period_ns));

    fork
      forever #(clk_period_ns / 2.0) clk = ~clk;
      begin
        #(ring_phase_ns);
        forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
      end
    join_none

    startup();
    // Any other test name is the name of a case folder
    case (test_name)
      "fe_capture":        run_capture();
      "core_reset":        run_core_reset();
      "ring_reset":        run_ring_reset();
      "dump_backpressure": run_backpressure();
      "reset_edges":       run_reset_edges();
      "snapshot_race":     run_snapshot_race();
      default: begin
        if (case_name == "") case_name = test_name;
        run_case(test_name == "workload");
      end
    endcase

    wait_cycles(10);
    if (errors == 0) begin
      $display("test %s passed after %0d cycles", test_name, cycle);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failures", errors);
    end
    $finish;
  end

endmodule
