// =============================================================================
// nwl_sequencer.sv: operations, search passes and candidate replay
// =============================================================================

module nwl_sequencer (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // configuration ring
  input  logic        command_valid,
  input  logic [41:0] command_word,
  output logic [61:0] status,

  // capture and load
  output logic        capture_active,
  input  logic        capture_done,
  input  logic [31:0] timestamp,
  output logic        load_start,
  input  logic        load_done,

  // bank reads
  output logic        rd_valid,
  output logic [14:0] rd_word,
  output logic [1:0]  rd_dest,
  output logic        rd_first,
  output logic        rd_last,

  // replay output
  input  logic        replay_valid,
  input  logic [1:0]  replay_dest,
  input  logic        replay_first,
  input  logic        replay_last,

  // correlator
  output logic [1:0]  root,
  input  logic        ahead_valid,
  input  logic [13:0] ahead_lag,
  input  logic        ahead_search,
  input  logic        metric_valid,

  // peak list
  output logic        list_clear,
  output logic        list_ahead_valid,
  output logic        list_metric_valid,
  input  logic [23:0] list_metric [0:15],
  input  logic [13:0] list_lag    [0:15],
  input  logic [1:0]  list_root   [0:15],
  input  logic [4:0]  list_count,

  // CFO estimator and derotator
  output logic        cfo_start,
  input  logic        cfo_done,
  input  logic [15:0] phi,
  output logic [2:0]  rotate_tag,
  output logic [11:0] rotate_offset,
  input  logic        rotate_valid,

  // FFT
  output logic        flush_valid,
  input  logic        fft_valid,
  input  logic [2:0]  fft_tag,
  input  logic        fft_last,

  // SSS detector
  output logic [1:0]  candidate_root,
  input  logic        sss_done,
  input  logic        sss_valid,
  input  logic        half_frame,
  input  logic [5:0]  sss_metric,
  input  logic [7:0]  n_id_1,
  input  logic [8:0]  cell_id,
  output logic [2:0]  trial,

  // CRS profile
  output logic        crs_prepare,
  output logic        ifft_start,
  input  logic        tone_valid,
  input  logic        crs_done,
  input  logic [7:0]  peak_bin,
  input  logic [7:0]  first_bin,
  input  logic [31:0] peak_value,

  // host out
  output logic        dump_start,
  output logic [14:0] dump_address,
  output logic        dump_reserve,
  input  logic [4:0]  fifo_space,
  output logic        record_valid,
  output logic [63:0] record_data,
  output logic        record_last
);

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------

  localparam int WORDS        = 20480;
  localparam int HALF_FRAME   = 9600;
  localparam int PASS_READS   = 9728;
  localparam int LAST_LAG     = 9599;
  localparam int CFO_LAG      = 2;
  localparam int WINDOW_WORDS = 128;
  localparam int CFO_WORDS    = 131;
  localparam int GROUP_OUTPUT = 512;
  localparam int FLUSH_LENGTH = 256;
  localparam int TRIALS       = 6;

  localparam logic [3:0] COMMAND_CAPTURE = 4'd1;
  localparam logic [3:0] COMMAND_LOAD    = 4'd2;
  localparam logic [3:0] COMMAND_SEARCH  = 4'd3;
  localparam logic [3:0] COMMAND_DUMP    = 4'd4;

  localparam logic [1:0] DEST_SEARCH = 2'd0;
  localparam logic [1:0] DEST_CFO    = 2'd1;
  localparam logic [1:0] DEST_FFT    = 2'd2;
  localparam logic [1:0] DEST_DUMP   = 2'd3;

  typedef enum logic [4:0] {
    S_IDLE,
    S_CAPTURE,
    S_LOAD,
    S_DUMP,
    S_DUMP_DRAIN,
    S_SEARCH,
    S_SEARCH_DRAIN,
    S_SEARCH_RECORD,
    S_CANDIDATE,
    S_SETUP,
    S_CFO_READ,
    S_CFO_WAIT,
    S_FFT_READ,
    S_ROTATE_WAIT,
    S_FLUSH,
    S_SSS_WAIT,
    S_PREPARE,
    S_TONE_WAIT,
    S_TONES,
    S_CRS_WAIT,
    S_RECORD_WAIT,
    S_RECORD,
    S_FINISH
  } state_t;

  state_t state_q;

  // ---------------------------------------------------------------------------
  // Configuration
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic [4:0]  candidate_count;
    logic        search_after;
    logic [14:0] dump_start;
    logic [15:0] dump_length;
  } config_t;

  localparam config_t CONFIG_DEFAULT = '{
    candidate_count: 5'd16,
    search_after:    1'b1,
    dump_start:      15'd0,
    dump_length:     16'd0
  };

  config_t    pending_q;
  config_t    active_q;
  config_t    written;
  config_t    pending_next;
  logic [3:0] command;
  logic       command_start;
  logic       command_drop;
  logic       search_begin;
  logic       dump_begin;
  logic       operation_begin;
  logic       config_clk;

  assign command = command_word[3:0];

  always_comb begin
    written.candidate_count = (command_word[9:5] > 5'd16) ? 5'd16 : command_word[9:5];
    written.search_after    = command_word[10];
    written.dump_start      = (command_word[25:11] >= 15'(WORDS)) ? '0 : command_word[25:11];
    written.dump_length     = (command_word[41:26] > 16'(WORDS)) ? 16'(WORDS) : command_word[41:26];
  end

  assign pending_next = (command_valid & command_word[4]) ? written : pending_q;

  // A command is taken only from idle. The end of a capture or load is never
  // idle, so a command in that cycle is dropped.
  assign command_start = command_valid & (state_q == S_IDLE) &
                         (command >= COMMAND_CAPTURE) & (command <= COMMAND_DUMP);
  assign command_drop  = command_valid & (state_q != S_IDLE) &
                         (command >= COMMAND_CAPTURE) & (command <= COMMAND_DUMP);

  assign search_begin = (command_start & (command == COMMAND_SEARCH)) |
                        (((state_q == S_CAPTURE) & capture_done) |
                         ((state_q == S_LOAD) & load_done)) & active_q.search_after;
  assign dump_begin   = command_start & (command == COMMAND_DUMP);

  assign operation_begin = command_start | search_begin;

  nwl_clock_gate u_gate_config (
    .clk         (clk),
    .enable      (command_valid | operation_begin | rst),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (rst) begin
      pending_q <= CONFIG_DEFAULT;
      active_q  <= CONFIG_DEFAULT;
    end else begin
      pending_q <= pending_next;
      if (operation_begin) begin
        active_q <= pending_next;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read engine
  // ---------------------------------------------------------------------------

  logic [14:0] start_word_q;
  logic [14:0] window_start_q;
  logic        window_mode_q;
  logic [14:0] next_word_q;
  logic [14:0] issue_word;
  logic [15:0] left_q;
  logic        left_one_q;
  logic        left_zero_q;
  logic        first_q;
  logic        toggle_q;
  logic [1:0]  pass_q;
  logic [2:0]  window_q;
  logic        issue;
  logic        issue_last;
  logic [1:0]  issue_dest;
  logic [14:0] window_start;
  logic [15:0] window_length;

  always_comb begin
    unique case (state_q)
      S_SEARCH:   issue = 1'b1;
      S_CFO_READ: issue = 1'b1;
      S_FFT_READ: issue = ~toggle_q;
      S_DUMP:     issue = ~dump_start & ~left_zero_q & (fifo_space != '0);
      default:    issue = 1'b0;
    endcase
  end

  always_comb begin
    unique case (state_q)
      S_SEARCH:   issue_dest = DEST_SEARCH;
      S_CFO_READ: issue_dest = DEST_CFO;
      S_FFT_READ: issue_dest = DEST_FFT;
      default:    issue_dest = DEST_DUMP;
    endcase
  end

  assign issue_word   = !first_q      ? next_word_q :
                        window_mode_q ? window_start_q : start_word_q;
  assign issue_last   = issue & left_one_q;
  assign dump_reserve = issue & (state_q == S_DUMP);

  // Window starts are relative to the candidate's lag in the first
  // half-frame, so each one adds the half-frame to the table's offset. The
  // start is registered from the window number every cycle and first used in
  // the cycle after the setup, which keeps the adder off the issue path.
  logic [13:0] candidate_lag_q;

  always_comb begin
    unique case (window_q)
      3'd0:    window_start = 15'(candidate_lag_q) + 15'(HALF_FRAME - 2);
      3'd1:    window_start = 15'(candidate_lag_q) + 15'(HALF_FRAME - 4);
      3'd2:    window_start = 15'(candidate_lag_q) + 15'(HALF_FRAME - 141);
      3'd3:    window_start = 15'(candidate_lag_q) + 15'(HALF_FRAME + 134);
      default: window_start = 15'(candidate_lag_q) + 15'(HALF_FRAME + 682);
    endcase
    window_length = (window_q == 3'd0) ? 16'(CFO_WORDS) : 16'(WINDOW_WORDS);
  end

  always_ff @(posedge clk) begin
    window_start_q <= window_start;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      rd_word  <= issue_word;
      rd_dest  <= issue_dest;
      rd_first <= first_q;
      rd_last  <= issue_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      start_word_q  <= '0;
      window_mode_q <= 1'b0;
      left_q        <= '0;
      left_one_q    <= 1'b0;
      left_zero_q   <= 1'b1;
      first_q       <= 1'b0;
      toggle_q      <= 1'b0;
      pass_q        <= '0;
    end else if (search_begin) begin
      start_word_q  <= '0;
      window_mode_q <= 1'b0;
      left_q        <= 16'(PASS_READS);
      left_one_q    <= 1'b0;
      left_zero_q   <= 1'b0;
      first_q       <= 1'b1;
      pass_q        <= '0;
    end else if (dump_start) begin
      start_word_q  <= active_q.dump_start;
      window_mode_q <= 1'b0;
      left_q        <= active_q.dump_length;
      left_one_q    <= (active_q.dump_length == 16'd1);
      left_zero_q   <= (active_q.dump_length == 16'd0);
      first_q       <= 1'b1;
    end else if (state_q == S_SETUP) begin
      window_mode_q <= 1'b1;
      left_q        <= window_length;
      left_one_q    <= 1'b0;
      left_zero_q   <= 1'b0;
      first_q       <= 1'b1;
      toggle_q      <= 1'b0;
    end else if (state_q == S_SEARCH && issue_last) begin
      left_q        <= 16'(PASS_READS);
      left_one_q    <= 1'b0;
      left_zero_q   <= 1'b0;
      first_q       <= 1'b1;
      pass_q        <= pass_q + 2'd1;
    end else begin
      if (issue) begin
        left_q      <= left_q - 16'd1;
        left_one_q  <= (left_q == 16'd2);
        left_zero_q <= left_one_q;
        first_q     <= 1'b0;
      end
      if (state_q == S_FFT_READ) begin
        toggle_q <= ~toggle_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      next_word_q <= (issue_word == 15'(WORDS - 1)) ? '0 : issue_word + 15'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Window parameters at the replay output
  // ---------------------------------------------------------------------------

  // The correlator takes the root with a window's first word, so it changes
  // with the read of that word. The derotator takes the tag with every word,
  // so tag and offset change when the first word of a window reaches it.
  logic [1:0]  window_root_q;
  logic [2:0]  window_tag_q;
  logic [11:0] window_offset_q;
  logic [2:0]  rotate_tag_q;
  logic [11:0] rotate_offset_q;
  logic        rotate_load;

  always_ff @(posedge clk) begin
    if (rst || search_begin) begin
      window_root_q <= 2'd0;
    end else if (state_q == S_SEARCH && issue_last) begin
      window_root_q <= pass_q + 2'd1;
    end else if (state_q == S_SETUP) begin
      window_root_q <= candidate_root;
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == S_SETUP) begin
      window_tag_q <= window_q;
      unique case (window_q)
        3'd2:    window_offset_q <= -12'sd274;
        3'd3:    window_offset_q <= 12'sd276;
        3'd4:    window_offset_q <= 12'sd1372;
        default: window_offset_q <= 12'sd0;
      endcase
    end
  end

  assign rotate_load   = replay_valid & replay_first & (replay_dest == DEST_FFT);
  assign root          = window_root_q;
  assign rotate_tag    = rotate_load ? window_tag_q : rotate_tag_q;
  assign rotate_offset = rotate_load ? window_offset_q : rotate_offset_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      rotate_tag_q    <= '0;
      rotate_offset_q <= '0;
    end else begin
      rotate_tag_q    <= rotate_tag;
      rotate_offset_q <= rotate_offset;
    end
  end

  // ---------------------------------------------------------------------------
  // Metric qualification
  // ---------------------------------------------------------------------------

  logic       search_metric_q;
  logic       last_metric_q;
  logic [1:0] ahead_pass_q;
  logic       ahead_last;

  assign list_ahead_valid  = ahead_valid & ahead_search;
  assign list_metric_valid = metric_valid & search_metric_q;
  assign ahead_last        = list_ahead_valid & (ahead_lag == 14'(LAST_LAG));

  always_ff @(posedge clk) begin
    if (rst) begin
      search_metric_q <= 1'b0;
      last_metric_q   <= 1'b0;
      ahead_pass_q    <= '0;
      cfo_start       <= 1'b0;
    end else begin
      search_metric_q <= list_ahead_valid;
      last_metric_q   <= ahead_last & (ahead_pass_q == 2'd2);
      cfo_start       <= ahead_valid & ~ahead_search & (ahead_lag == 14'(CFO_LAG));
      if (search_begin) begin
        ahead_pass_q <= '0;
      end else if (ahead_last) begin
        ahead_pass_q <= ahead_pass_q + 2'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Search cycle count
  // ---------------------------------------------------------------------------

  logic [15:0] cycles_q;

  // The count starts one below zero because the first read leaves the issue
  // register one cycle after the search state is entered.
  always_ff @(posedge clk) begin
    if (search_begin) begin
      cycles_q <= '1;
    end else if (state_q == S_SEARCH || state_q == S_SEARCH_DRAIN) begin
      cycles_q <= cycles_q + 16'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Candidate
  // ---------------------------------------------------------------------------

  logic [4:0]  candidates_q;
  logic [3:0]  candidate_q;
  logic [23:0] candidate_metric_q;
  logic        candidate_clk;
  logic        candidate_final;

  nwl_clock_gate u_gate_candidate (
    .clk         (clk),
    .enable      ((state_q == S_CANDIDATE) | rst),
    .test_enable (scan_en),
    .gated_clk   (candidate_clk)
  );

  always_ff @(posedge candidate_clk) begin
    candidate_lag_q    <= list_lag[candidate_q];
    candidate_root     <= list_root[candidate_q];
    candidate_metric_q <= list_metric[candidate_q];
  end

  assign candidate_final = ({1'b0, candidate_q} == candidates_q - 5'd1);

  // ---------------------------------------------------------------------------
  // Unit events
  // ---------------------------------------------------------------------------

  // Done pulses can come while a flush is still running, so each is kept
  // until the step that waits for it.
  logic       cfo_seen_q;
  logic       sss_seen_q;
  logic       tone_ready_q;
  logic       crs_seen_q;
  logic [9:0] samples_q;
  logic [8:0] flush_left_q;
  logic [1:0] group_q;

  // The SSS detector decides once in each of TRIALS trials, each a replay of
  // the PSS and SSS windows; the candidate goes on after the last.
  logic [2:0] trial_q;
  logic       trial_next;

  assign trial_next = (state_q == S_SSS_WAIT) & sss_seen_q & (trial_q != 3'(TRIALS - 1));
  assign trial      = trial_q;

  always_ff @(posedge clk) begin
    if (rst || state_q == S_CANDIDATE) begin
      cfo_seen_q   <= 1'b0;
      sss_seen_q   <= 1'b0;
      tone_ready_q <= 1'b0;
      crs_seen_q   <= 1'b0;
    end else begin
      cfo_seen_q   <= cfo_seen_q | cfo_done;
      sss_seen_q   <= ~trial_next & (sss_seen_q | sss_done);
      tone_ready_q <= tone_ready_q | (fft_valid & fft_last & (fft_tag == 3'd4));
      crs_seen_q   <= crs_seen_q | crs_done;
    end
  end

  always_ff @(posedge clk) begin
    if ((state_q == S_SETUP && (window_q == 3'd1 || window_q == 3'd3)) || ifft_start) begin
      samples_q <= '0;
    end else if (rotate_valid || tone_valid) begin
      samples_q <= samples_q + 10'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Operation state
  // ---------------------------------------------------------------------------

  logic [15:0] search_count_q;
  logic        dropped_q;
  logic [1:0]  record_index_q;
  logic        record_search_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q        <= S_IDLE;
      window_q       <= '0;
      group_q        <= '0;
      candidate_q    <= '0;
      candidates_q   <= '0;
      flush_left_q   <= '0;
      search_count_q <= '0;
      dropped_q      <= 1'b0;
      trial_q        <= '0;
    end else begin
      if (command_valid) begin
        dropped_q <= command_drop;
      end

      unique case (state_q)
        S_IDLE: begin
          if (command_start) begin
            unique case (command)
              COMMAND_CAPTURE: state_q <= S_CAPTURE;
              COMMAND_LOAD:    state_q <= S_LOAD;
              COMMAND_SEARCH:  state_q <= S_SEARCH;
              default:         state_q <= S_DUMP;
            endcase
          end
        end

        S_CAPTURE: begin
          if (capture_done) begin
            state_q <= active_q.search_after ? S_SEARCH : S_IDLE;
          end
        end

        S_LOAD: begin
          if (load_done) begin
            state_q <= active_q.search_after ? S_SEARCH : S_IDLE;
          end
        end

        S_DUMP: begin
          if (!dump_start && left_zero_q) begin
            state_q <= S_IDLE;
          end else if (issue_last) begin
            state_q <= S_DUMP_DRAIN;
          end
        end

        S_DUMP_DRAIN: begin
          if (replay_valid && replay_last && replay_dest == DEST_DUMP) begin
            state_q <= S_IDLE;
          end
        end

        S_SEARCH: begin
          if (issue_last && pass_q == 2'd2) begin
            state_q <= S_SEARCH_DRAIN;
          end
        end

        S_SEARCH_DRAIN: begin
          if (last_metric_q && list_metric_valid) begin
            state_q <= S_SEARCH_RECORD;
          end
        end

        S_SEARCH_RECORD: begin
          if (fifo_space != '0) begin
            candidates_q <= (list_count < active_q.candidate_count) ? list_count
                                                                     : active_q.candidate_count;
            candidate_q  <= '0;
            state_q      <= S_RECORD;
          end
        end

        S_CANDIDATE: begin
          window_q <= 3'd0;
          trial_q  <= '0;
          state_q  <= S_SETUP;
        end

        S_SETUP: begin
          state_q <= (window_q == 3'd0) ? S_CFO_READ : S_FFT_READ;
        end

        S_CFO_READ: begin
          if (issue_last) begin
            state_q <= S_CFO_WAIT;
          end
        end

        S_CFO_WAIT: begin
          if (cfo_seen_q) begin
            window_q <= 3'd1;
            group_q  <= 2'd0;
            state_q  <= S_SETUP;
          end
        end

        S_FFT_READ: begin
          if (issue_last) begin
            window_q <= window_q + 3'd1;
            state_q  <= (window_q == 3'd2 || window_q == 3'd4) ? S_ROTATE_WAIT : S_SETUP;
          end
        end

        S_ROTATE_WAIT: begin
          if (samples_q == 10'(GROUP_OUTPUT)) begin
            flush_left_q <= 9'(FLUSH_LENGTH);
            state_q      <= S_FLUSH;
          end
        end

        S_FLUSH: begin
          flush_left_q <= flush_left_q - 9'd1;
          if (flush_left_q == 9'd1) begin
            unique case (group_q)
              2'd0:    state_q <= S_SSS_WAIT;
              2'd1:    state_q <= S_TONE_WAIT;
              default: state_q <= S_CRS_WAIT;
            endcase
          end
        end

        S_SSS_WAIT: begin
          if (trial_next) begin
            window_q <= 3'd1;
            group_q  <= 2'd0;
            trial_q  <= trial_q + 3'd1;
            state_q  <= S_SETUP;
          end else if (sss_seen_q) begin
            state_q <= sss_valid ? S_PREPARE : S_RECORD_WAIT;
          end
        end

        S_PREPARE: begin
          window_q <= 3'd3;
          group_q  <= 2'd1;
          state_q  <= S_SETUP;
        end

        S_TONE_WAIT: begin
          if (tone_ready_q) begin
            group_q <= 2'd2;
            state_q <= S_TONES;
          end
        end

        S_TONES: begin
          if (!ifft_start && samples_q == 10'(GROUP_OUTPUT)) begin
            flush_left_q <= 9'(FLUSH_LENGTH);
            state_q      <= S_FLUSH;
          end
        end

        S_CRS_WAIT: begin
          if (crs_seen_q) begin
            state_q <= S_RECORD_WAIT;
          end
        end

        S_RECORD_WAIT: begin
          if (fifo_space >= 5'd4) begin
            state_q <= S_RECORD;
          end
        end

        S_RECORD: begin
          if (record_index_q == 2'd3 || record_search_q) begin
            if (record_search_q ? (candidates_q == '0) : candidate_final) begin
              state_q <= S_FINISH;
            end else begin
              if (!record_search_q) begin
                candidate_q <= candidate_q + 4'd1;
              end
              state_q <= S_CANDIDATE;
            end
          end
        end

        S_FINISH: begin
          search_count_q <= search_count_q + 16'd1;
          state_q        <= S_IDLE;
        end

        default: state_q <= S_IDLE;
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Unit strobes
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      list_clear  <= 1'b0;
      flush_valid <= 1'b0;
      crs_prepare <= 1'b0;
      ifft_start  <= 1'b0;
      dump_start  <= 1'b0;
    end else begin
      list_clear  <= search_begin;
      flush_valid <= (state_q == S_FLUSH);
      crs_prepare <= (state_q == S_SSS_WAIT) & sss_seen_q & ~trial_next & sss_valid;
      ifft_start  <= (state_q == S_TONE_WAIT) & tone_ready_q;
      dump_start  <= dump_begin;
    end
  end

  assign dump_address   = active_q.dump_start;
  assign capture_active = (state_q == S_CAPTURE);
  assign load_start     = command_start & (command == COMMAND_LOAD);

  // ---------------------------------------------------------------------------
  // Records
  // ---------------------------------------------------------------------------

  // The search record is written when the search ends and so leads the
  // candidate records; word 3 carries only its type without a valid SSS.
  logic        record_clk;
  logic        record_load;
  logic [63:0] record_word;
  logic        record_word_last;

  assign record_load = (state_q == S_RECORD);

  always_comb begin
    record_word = '0;
    if (record_search_q) begin
      record_word[63:56] = 8'h01;
      record_word[55:51] = candidates_q;
      record_word[47:32] = cycles_q;
      record_word[31:0]  = timestamp;
    end else begin
      unique case (record_index_q)
        2'd0: begin
          record_word[63:56] = 8'h10;
          record_word[55:52] = candidate_q;
          record_word[51:50] = candidate_root;
          record_word[45:32] = candidate_lag_q;
          record_word[23:0]  = candidate_metric_q;
        end
        2'd1: begin
          record_word[63:56] = 8'h11;
          record_word[55]    = sss_valid;
          record_word[54]    = half_frame;
          record_word[53:48] = sss_metric;
          record_word[40:32] = cell_id;
          record_word[23:16] = n_id_1;
        end
        2'd2: begin
          record_word[63:56] = 8'h12;
          record_word[15:0]  = phi;
        end
        default: begin
          record_word[63:56] = 8'h13;
          if (sss_valid) begin
            record_word[55:48] = first_bin;
            record_word[47:40] = peak_bin;
            record_word[31:0]  = peak_value;
          end
        end
      endcase
    end
  end

  assign record_word_last = record_search_q ? (candidates_q == '0)
                                            : (record_index_q == 2'd3) & candidate_final;

  always_ff @(posedge clk) begin
    if (rst) begin
      record_index_q  <= '0;
      record_search_q <= 1'b0;
      record_valid    <= 1'b0;
    end else begin
      record_valid <= record_load;
      if (state_q == S_SEARCH_RECORD) begin
        record_search_q <= 1'b1;
      end else if (record_load && record_search_q) begin
        record_search_q <= 1'b0;
      end
      if (record_load && !record_search_q) begin
        record_index_q <= record_index_q + 2'd1;
      end
    end
  end

  nwl_clock_gate u_gate_record (
    .clk         (clk),
    .enable      (record_load | rst),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    record_data <= record_word;
    record_last <= record_word_last;
  end

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------

  logic [2:0] state_code;

  always_comb begin
    unique case (state_q)
      S_IDLE:                       state_code = 3'd0;
      S_CAPTURE:                    state_code = 3'd1;
      S_LOAD:                       state_code = 3'd2;
      S_SEARCH, S_SEARCH_DRAIN:     state_code = 3'd3;
      S_DUMP, S_DUMP_DRAIN:         state_code = 3'd5;
      default:                      state_code = 3'd4;
    endcase
  end

  assign status = {timestamp, 5'd0, search_count_q, list_count, dropped_q, state_code};

endmodule
