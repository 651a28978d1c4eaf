// ============================================================================
// nwl_crs_profile.sv    CRS tones, delay profile, peak and first path
// ============================================================================

module nwl_crs_profile
  import nwl_tables_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [8:0]  cell_id,
  input  logic        half_frame,
  input  logic        prepare,
  input  logic        fft_valid,
  input  logic [2:0]  fft_tag,
  input  logic [7:0]  fft_bin,
  input  logic        fft_last,
  input  logic [23:0] fft_re,
  input  logic [23:0] fft_im,
  input  logic        ifft_start,
  output logic        tone_valid,
  output logic        tone_first,
  output logic [2:0]  tone_tag,
  output logic [23:0] tone_re,
  output logic [23:0] tone_im,
  output logic        done,
  output logic [7:0]  peak_bin,
  output logic [7:0]  first_bin,
  output logic [31:0] peak_value
);

  localparam logic [2:0] TAG_SYMBOL_0 = 3'd3;
  localparam logic [2:0] TAG_SYMBOL_4 = 3'd4;
  localparam logic [2:0] TAG_PORT_0   = 3'd5;
  localparam logic [2:0] TAG_PORT_1   = 3'd6;
  localparam int         SEARCH_BINS  = 85;

  typedef enum logic [2:0] {
    IDLE,
    PEAK,
    PEAK_DRAIN,
    FIRST,
    FIRST_DRAIN,
    REPORT
  } state_t;

  state_t state_q;

  // --------------------------------------------------------------------------
  // Unit clock gate
  // --------------------------------------------------------------------------

  logic       port_take;
  logic       in_valid_q;
  logic [1:0] pilot_valid_q;
  logic [6:1] power_valid_q;
  logic       read_pending_q;
  logic       read_active_q;
  logic       read_valid_q;
  logic       unit_clk;

  assign port_take = fft_valid & ((fft_tag == TAG_SYMBOL_0) | (fft_tag == TAG_SYMBOL_4)
                                | (fft_tag == TAG_PORT_0) | (fft_tag == TAG_PORT_1));

  nwl_clock_gate u_gate_unit (
    .clk         (clk),
    .enable      (port_take | in_valid_q | ifft_start | (|pilot_valid_q) | (|power_valid_q)
                  | read_pending_q | read_active_q | read_valid_q | (state_q != IDLE) | rst),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------

  // The FFT outputs arrive over a long wire, so they are registered as they come.
  logic [2:0]         in_tag_q;
  logic [7:0]         in_bin_q;
  logic               in_last_q;
  logic signed [23:0] in_re_q;
  logic signed [23:0] in_im_q;
  logic               pilot_take;
  logic               power_take;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= port_take;
    end
  end

  always_ff @(posedge unit_clk) begin
    in_tag_q  <= fft_tag;
    in_bin_q  <= fft_bin;
    in_last_q <= fft_last;
    in_re_q   <= fft_re;
    in_im_q   <= fft_im;
  end

  assign pilot_take = in_valid_q & ((in_tag_q == TAG_SYMBOL_0) | (in_tag_q == TAG_SYMBOL_4))
                    & ((in_bin_q >= 8'd220) | ((in_bin_q >= 8'd1) & (in_bin_q <= 8'd36)));
  assign power_take = in_valid_q & ((in_tag_q == TAG_PORT_0) | (in_tag_q == TAG_PORT_1));

  // --------------------------------------------------------------------------
  // Scrambling bits
  // --------------------------------------------------------------------------

  // c_init = 2^10 (7 (ns + 1) + l + 1)(2 cell_id + 1) + 2 cell_id + 1 with
  // ns = 1 or 11, for symbols l = 0 and 4. The Gold generator state 1808 steps
  // on is a GF(2) product with the rows of the table package.
  logic [2:0]  prepare_q;
  logic        prepare_clk;
  logic [9:0]  odd_id_q;
  logic [6:0]  factor_0_q;
  logic [6:0]  factor_4_q;
  logic [2:0]  shift_q;
  logic [30:0] init_0_q;
  logic [30:0] init_4_q;
  logic [23:0] scramble_0_q;
  logic [23:0] scramble_4_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      prepare_q <= '0;
    end else begin
      prepare_q <= {prepare_q[1:0], prepare};
    end
  end

  nwl_clock_gate u_gate_prepare (
    .clk         (clk),
    .enable      (prepare | (|prepare_q) | rst),
    .test_enable (scan_en),
    .gated_clk   (prepare_clk)
  );

  function automatic logic [23:0] gold_bits(input logic [30:0] init);
    for (int i = 0; i < 24; i++) begin
      gold_bits[i] = GOLD_X1[i] ^ (^(GOLD_X2_ROWS[i] & init));
    end
  endfunction

  always_ff @(posedge prepare_clk) begin
    if (prepare) begin
      odd_id_q   <= {cell_id, 1'b1};
      factor_0_q <= half_frame ? 7'd85 : 7'd15;
      factor_4_q <= half_frame ? 7'd89 : 7'd19;
    end
    if (prepare_q[0]) begin
      shift_q  <= 3'(odd_id_q[9:1] % 9'd6);
      init_0_q <= {4'd0, 17'(factor_0_q * odd_id_q), odd_id_q};
      init_4_q <= {4'd0, 17'(factor_4_q * odd_id_q), odd_id_q};
    end
    if (prepare_q[1]) begin
      scramble_0_q <= gold_bits(init_0_q);
      scramble_4_q <= gold_bits(init_4_q);
    end
  end

  // Pilot offsets within six subcarriers: v = 0 and v = 3
  logic [2:0] offset_v0;
  logic [2:0] offset_v3;
  logic [1:0] offset_tone;

  assign offset_v0   = shift_q;
  assign offset_v3   = (shift_q >= 3'd3) ? shift_q - 3'd3 : shift_q + 3'd3;
  assign offset_tone = (shift_q >= 3'd3) ? 2'(shift_q - 3'd3) : 2'(shift_q);

  // --------------------------------------------------------------------------
  // Pilot descrambling into the tone buffers
  // --------------------------------------------------------------------------

  // Subcarrier k = 0 .. 71 lies in bin k - 36 for k < 36 and k - 35 otherwise,
  // and its tone address is (k - 36) mod 256.
  logic               pilot_symbol_4_q;
  logic [6:0]         pilot_k_q;
  logic signed [23:0] pilot_re_q;
  logic signed [23:0] pilot_im_q;

  always_ff @(posedge unit_clk) begin
    pilot_symbol_4_q <= in_tag_q == TAG_SYMBOL_4;
    pilot_k_q        <= (in_bin_q >= 8'd220) ? 7'(in_bin_q - 8'd220) : 7'(in_bin_q + 8'd35);
    pilot_re_q       <= in_re_q;
    pilot_im_q       <= in_im_q;
  end

  logic [2:0]         k_offset;
  logic [3:0]         k_pilot;
  logic               port_0_pilot;
  logic               port_1_pilot;
  logic [23:0]        scramble;
  logic               write_port_1_q;
  logic               negate_a_q;
  logic               negate_b_q;
  logic [7:0]         write_address_q;
  logic signed [23:0] descramble_re_q;
  logic signed [23:0] descramble_im_q;

  assign k_offset     = 3'(pilot_k_q % 7'd6);
  assign k_pilot      = 4'(pilot_k_q / 7'd6);
  assign port_0_pilot = k_offset == (pilot_symbol_4_q ? offset_v3 : offset_v0);
  assign port_1_pilot = k_offset == (pilot_symbol_4_q ? offset_v0 : offset_v3);
  assign scramble     = pilot_symbol_4_q ? scramble_4_q : scramble_0_q;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      pilot_valid_q <= '0;
    end else begin
      pilot_valid_q <= {pilot_valid_q[0] & (port_0_pilot | port_1_pilot), pilot_take};
    end
  end

  always_ff @(posedge unit_clk) begin
    write_port_1_q  <= port_1_pilot;
    negate_a_q      <= scramble[{k_pilot, 1'b0}];
    negate_b_q      <= scramble[{k_pilot, 1'b1}];
    write_address_q <= 8'(pilot_k_q) + 8'd220;
    descramble_re_q <= pilot_re_q;
    descramble_im_q <= pilot_im_q;
  end

  // Y conj(a + jb) = (a Y_re + b Y_im) + j (a Y_im - b Y_re), then sat24(value << 2)
  function automatic logic signed [23:0] sat24_from28(input logic signed [27:0] value);
    if (value > 28'sd8388607) begin
      sat24_from28 = 24'sh7fffff;
    end else if (value < -28'sd8388608) begin
      sat24_from28 = 24'sh800000;
    end else begin
      sat24_from28 = value[23:0];
    end
  endfunction

  logic signed [25:0] a_re;
  logic signed [25:0] a_im;
  logic signed [25:0] b_re;
  logic signed [25:0] b_im;
  logic signed [25:0] value_re;
  logic signed [25:0] value_im;

  assign a_re     = negate_a_q ? -26'(descramble_re_q) : 26'(descramble_re_q);
  assign a_im     = negate_a_q ? -26'(descramble_im_q) : 26'(descramble_im_q);
  assign b_re     = negate_b_q ? -26'(descramble_re_q) : 26'(descramble_re_q);
  assign b_im     = negate_b_q ? -26'(descramble_im_q) : 26'(descramble_im_q);
  assign value_re = a_re + b_im;
  assign value_im = a_im - b_re;

  logic        tone_write_0_q;
  logic        tone_write_1_q;
  logic [7:0]  tone_waddr_q;
  logic [47:0] tone_wdata_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      tone_write_0_q <= 1'b0;
      tone_write_1_q <= 1'b0;
    end else begin
      tone_write_0_q <= pilot_valid_q[1] & ~write_port_1_q;
      tone_write_1_q <= pilot_valid_q[1] & write_port_1_q;
    end
  end

  always_ff @(posedge unit_clk) begin
    tone_waddr_q <= write_address_q;
    tone_wdata_q <= {sat24_from28({value_im, 2'b00}), sat24_from28({value_re, 2'b00})};
  end

  // --------------------------------------------------------------------------
  // Tone readout to the FFT
  // --------------------------------------------------------------------------

  // Port 0 then port 1, 256 addresses each, zero where no pilot lies. The
  // start can come while the last pilots of symbol 4 are still on their way
  // into the single-port buffers, so the readout waits until no write is left.
  logic        write_idle;
  logic        start_request;
  logic        read_begin;
  logic [8:0]  read_count_q;
  logic        read_port_1_q;
  logic [7:0]  read_address_q;
  logic        read_pilot_q;
  // verilator lint_off UNUSEDSIGNAL
  logic [63:0] tone_0_rdata;
  logic [63:0] tone_1_rdata;
  // verilator lint_on UNUSEDSIGNAL
  logic [7:0]  read_k;
  logic        read_in_band;
  logic        read_pilot;

  assign write_idle    = ~pilot_take & ~(|pilot_valid_q) & ~tone_write_0_q & ~tone_write_1_q;
  assign start_request = ifft_start | read_pending_q;
  assign read_begin    = start_request & write_idle;

  assign read_k       = read_count_q[7:0] + 8'd36;
  assign read_in_band = read_k <= 8'd71;
  assign read_pilot   = read_in_band & (2'(read_k % 8'd3) == offset_tone);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending_q <= 1'b0;
      read_active_q  <= 1'b0;
      read_valid_q   <= 1'b0;
      read_count_q   <= 9'd0;
    end else begin
      read_pending_q <= start_request & ~write_idle;
      read_valid_q   <= read_active_q;
      if (read_begin) begin
        read_active_q <= 1'b1;
        read_count_q  <= 9'd0;
      end else if (read_active_q) begin
        read_active_q <= read_count_q != 9'd511;
        read_count_q  <= read_count_q + 9'd1;
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    read_port_1_q  <= read_count_q[8];
    read_address_q <= read_count_q[7:0];
    read_pilot_q   <= read_pilot;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tone_valid <= 1'b0;
    end else begin
      tone_valid <= read_valid_q;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      tone_first <= 1'b0;
      tone_tag   <= 3'd0;
      tone_re    <= 24'd0;
      tone_im    <= 24'd0;
    end else begin
      tone_first <= read_address_q == 8'd0;
      tone_tag   <= read_port_1_q ? TAG_PORT_1 : TAG_PORT_0;
      if (!read_pilot_q) begin
        tone_re <= 24'd0;
        tone_im <= 24'd0;
      end else if (read_port_1_q) begin
        tone_re <= tone_1_rdata[23:0];
        tone_im <= tone_1_rdata[47:24];
      end else begin
        tone_re <= tone_0_rdata[23:0];
        tone_im <= tone_0_rdata[47:24];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Tone buffers
  // --------------------------------------------------------------------------

  // Writes and the readout never overlap: the readout follows the flush of
  // the CRS symbols.
  logic       tone_0_ce;
  logic       tone_1_ce;
  logic [7:0] tone_addr;

  assign tone_0_ce = tone_write_0_q | (read_active_q & ~read_count_q[8]);
  assign tone_1_ce = tone_write_1_q | (read_active_q & read_count_q[8]);
  assign tone_addr = read_active_q ? read_count_q[7:0] : tone_waddr_q;

  nwl_sram_256x64 u_tone_0 (
    .clk   (clk),
    .ce    (tone_0_ce),
    .we    (tone_write_0_q),
    .addr  (tone_addr),
    .wdata ({16'd0, tone_wdata_q}),
    .rdata (tone_0_rdata)
  );

  nwl_sram_256x64 u_tone_1 (
    .clk   (clk),
    .ce    (tone_1_ce),
    .we    (tone_write_1_q),
    .addr  (tone_addr),
    .wdata ({16'd0, tone_wdata_q}),
    .rdata (tone_1_rdata)
  );

  // --------------------------------------------------------------------------
  // Bin power
  // --------------------------------------------------------------------------

  // Steps: 0 input register, 1 products of 8-bit digits, 2 sums by weight,
  // 3 upper and lower totals, 4 total, 5 power, 6 accumulated word to the profile.
  logic               power_port_1_q [1:6];
  logic [7:0]         power_bin_q    [1:6];
  logic [6:1]         power_last_q;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      power_valid_q <= '0;
      power_last_q  <= '0;
    end else begin
      power_valid_q <= {power_valid_q[5:1], power_take};
      power_last_q  <= {power_last_q[5:1], power_take & in_last_q & (in_tag_q == TAG_PORT_1)};
    end
  end

  always_ff @(posedge unit_clk) begin
    power_port_1_q[1] <= in_tag_q == TAG_PORT_1;
    power_bin_q[1]    <= in_bin_q;
    for (int k = 2; k < 7; k++) begin
      power_port_1_q[k] <= power_port_1_q[k-1];
      power_bin_q[k]    <= power_bin_q[k-1];
    end
  end

  // x = h 2^16 + m 2^8 + l with h signed and m, l unsigned, so
  // x^2 = h^2 2^32 + 2 h m 2^24 + (m^2 + 2 h l) 2^16 + 2 m l 2^8 + l^2
  logic signed [7:0]  re_high;
  logic signed [8:0]  re_middle;
  logic signed [7:0]  im_high;
  logic signed [8:0]  im_middle;
  logic signed [8:0]  re_low;
  logic signed [8:0]  im_low;
  logic signed [15:0] re_high_square_q;
  logic signed [16:0] re_high_middle_q;
  logic signed [16:0] re_high_low_q;
  logic [15:0]        re_middle_square_q;
  logic [15:0]        re_middle_low_q;
  logic [15:0]        re_low_square_q;
  logic signed [15:0] im_high_square_q;
  logic signed [16:0] im_high_middle_q;
  logic signed [16:0] im_high_low_q;
  logic [15:0]        im_middle_square_q;
  logic [15:0]        im_middle_low_q;
  logic [15:0]        im_low_square_q;

  assign re_high   = in_re_q[23:16];
  assign re_middle = $signed({1'b0, in_re_q[15:8]});
  assign re_low    = $signed({1'b0, in_re_q[7:0]});
  assign im_high   = in_im_q[23:16];
  assign im_middle = $signed({1'b0, in_im_q[15:8]});
  assign im_low    = $signed({1'b0, in_im_q[7:0]});

  always_ff @(posedge unit_clk) begin
    re_high_square_q   <= re_high * re_high;
    re_high_middle_q   <= re_high * re_middle;
    re_high_low_q      <= re_high * re_low;
    re_middle_square_q <= in_re_q[15:8] * in_re_q[15:8];
    re_middle_low_q    <= in_re_q[15:8] * in_re_q[7:0];
    re_low_square_q    <= in_re_q[7:0] * in_re_q[7:0];
    im_high_square_q   <= im_high * im_high;
    im_high_middle_q   <= im_high * im_middle;
    im_high_low_q      <= im_high * im_low;
    im_middle_square_q <= in_im_q[15:8] * in_im_q[15:8];
    im_middle_low_q    <= in_im_q[15:8] * in_im_q[7:0];
    im_low_square_q    <= in_im_q[7:0] * in_im_q[7:0];
  end

  // Sums by weight of both components
  logic signed [16:0] weight_32_q;
  logic signed [17:0] weight_24_q;
  logic signed [19:0] weight_16_q;
  logic [16:0]        weight_8_q;
  logic [16:0]        weight_0_q;

  always_ff @(posedge unit_clk) begin
    weight_32_q <= 17'(re_high_square_q) + 17'(im_high_square_q);
    weight_24_q <= 18'(re_high_middle_q) + 18'(im_high_middle_q);
    weight_16_q <= 20'($signed({1'b0, re_middle_square_q})) + 20'($signed({1'b0, im_middle_square_q}))
                 + (20'(re_high_low_q) <<< 1) + (20'(im_high_low_q) <<< 1);
    weight_8_q  <= 17'(re_middle_low_q) + 17'(im_middle_low_q);
    weight_0_q  <= 17'(re_low_square_q) + 17'(im_low_square_q);
  end

  // Upper part in units of 2^16, lower part in units of 1
  logic signed [32:0] upper_q;
  logic [26:0]        lower_q;

  always_ff @(posedge unit_clk) begin
    upper_q <= (33'(weight_32_q) <<< 16) + (33'(weight_24_q) <<< 9) + 33'(weight_16_q);
    lower_q <= (27'(weight_8_q) << 9) + 27'(weight_0_q);
  end

  // The total is kept from bit 8 up, which is all that the power uses
  // verilator lint_off UNUSEDSIGNAL
  logic [48:0] total;
  // verilator lint_on UNUSEDSIGNAL
  logic [40:0] total_q;

  assign total = 49'((50'(upper_q) <<< 16) + 50'(lower_q));

  always_ff @(posedge unit_clk) begin
    total_q <= total[48:8];
  end

  logic [31:0] power_q;

  always_ff @(posedge unit_clk) begin
    power_q <= (total_q[40:32] != 9'd0) ? 32'hffff_ffff : total_q[31:0];
  end

  // --------------------------------------------------------------------------
  // Delay profile
  // --------------------------------------------------------------------------

  // Word t holds bins t and t + 128. Port 1 reads the word once, with the bin
  // below 128, while that bin is in step 3; the partner bin follows it and
  // finds the same word still at the read port. The half of each bin is
  // registered at step 4, away from the macro output, and the word is written
  // back half by half at step 6, after its only read, so no cycle reads and
  // writes one address.
  logic        profile_ren;
  logic [6:0]  profile_raddr;
  logic [63:0] profile_rdata;
  logic        profile_wen_q;
  logic [6:0]  profile_waddr_q;
  logic [31:0] profile_wdata_q;
  logic        profile_high_q;
  logic [31:0] old_value_q;
  logic [32:0] accumulated;
  logic [6:0]  scan_bin_q;

  assign accumulated = 33'(old_value_q) + 33'(power_q);

  always_ff @(posedge unit_clk) begin
    if (power_bin_q[4][7]) begin
      old_value_q <= profile_rdata[63:32];
    end else begin
      old_value_q <= profile_rdata[31:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      profile_wen_q <= 1'b0;
    end else begin
      profile_wen_q <= power_valid_q[5];
    end
  end

  always_ff @(posedge unit_clk) begin
    profile_waddr_q <= power_bin_q[5][6:0];
    profile_high_q  <= power_bin_q[5][7];
    if (!power_port_1_q[5]) begin
      profile_wdata_q <= power_q;
    end else if (accumulated[32]) begin
      profile_wdata_q <= 32'hffff_ffff;
    end else begin
      profile_wdata_q <= accumulated[31:0];
    end
  end

  always_comb begin
    if ((state_q == PEAK) | (state_q == FIRST)) begin
      profile_ren   = 1'b1;
      profile_raddr = scan_bin_q;
    end else begin
      profile_ren   = power_valid_q[3] & power_port_1_q[3] & ~power_bin_q[3][7];
      profile_raddr = power_bin_q[3][6:0];
    end
  end

  nwl_rf_128x64 u_profile (
    .clk   (clk),
    .wen   (profile_wen_q),
    .waddr (profile_waddr_q),
    .wdata ({profile_wdata_q, profile_wdata_q}),
    .wmask ({{32{profile_high_q}}, {32{~profile_high_q}}}),
    .ren   (profile_ren),
    .raddr (profile_raddr),
    .rdata (profile_rdata)
  );

  // --------------------------------------------------------------------------
  // Peak and first path search
  // --------------------------------------------------------------------------

  // Two passes over bins 0 to 84: the largest value (first on a tie), then the
  // first bin whose value times 8 reaches it. The read data is registered
  // before the compares, and each value carries its pass, so every value of
  // the first pass is compared before any of the second.
  logic        search_start;
  logic        scan_valid_q;
  logic        scan_pass_q;
  logic [6:0]  scan_data_bin_q;
  logic        value_valid_q;
  logic        value_pass_q;
  logic [6:0]  value_bin_q;
  logic [31:0] value_q;
  logic        first_found_q;
  logic        scan_end;

  assign search_start = profile_wen_q & power_last_q[6];
  assign scan_end     = scan_bin_q == 7'(SEARCH_BINS - 1);

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      state_q       <= IDLE;
      scan_valid_q  <= 1'b0;
      value_valid_q <= 1'b0;
    end else begin
      scan_valid_q  <= (state_q == PEAK) | (state_q == FIRST);
      value_valid_q <= scan_valid_q;
      case (state_q)
        IDLE: begin
          if (search_start) begin
            state_q <= PEAK;
          end
        end
        PEAK: begin
          if (scan_end) begin
            state_q <= PEAK_DRAIN;
          end
        end
        PEAK_DRAIN: begin
          state_q <= FIRST;
        end
        FIRST: begin
          if (scan_end) begin
            state_q <= FIRST_DRAIN;
          end
        end
        FIRST_DRAIN: begin
          state_q <= REPORT;
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge unit_clk) begin
    scan_data_bin_q <= scan_bin_q;
    scan_pass_q     <= state_q == FIRST;
    value_bin_q     <= scan_data_bin_q;
    value_pass_q    <= scan_pass_q;
    value_q         <= profile_rdata[31:0];
    if ((state_q == PEAK) | (state_q == FIRST)) begin
      scan_bin_q <= scan_end ? 7'd0 : scan_bin_q + 7'd1;
    end else begin
      scan_bin_q <= 7'd0;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      peak_bin      <= 8'd0;
      first_bin     <= 8'd0;
      peak_value    <= 32'd0;
      first_found_q <= 1'b0;
    end else if (search_start & (state_q == IDLE)) begin
      peak_bin      <= 8'd0;
      first_bin     <= 8'd0;
      peak_value    <= 32'd0;
      first_found_q <= 1'b0;
    end else if (value_valid_q & ~value_pass_q) begin
      if ((value_q > peak_value) | (value_bin_q == 7'd0)) begin
        peak_value <= value_q;
        peak_bin   <= {1'b0, value_bin_q};
      end
    end else if (value_valid_q & ~first_found_q) begin
      if ({value_q, 3'b000} >= {3'b000, peak_value}) begin
        first_bin     <= {1'b0, value_bin_q};
        first_found_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      done <= 1'b0;
    end else begin
      done <= state_q == REPORT;
    end
  end

endmodule
