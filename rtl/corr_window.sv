// ============================================================================
// corr_window.sv  Lag window, pulse strobe and polarity prefetch
// ============================================================================

module corr_window #(
  parameter int NUM_TAPS = 48
) (
  input  logic                    clk,
  input  logic                    scan_en,
  input  logic                    rst_n,
  input  logic                    secure_clear_n,
  input  logic                    rx_arm,
  input  logic [2:0]              cfg_segments,    // 1 to 4, stable while rx_arm is high

  // aligned stream and FIFO events
  input  logic                    aligned_valid,
  input  logic [95:0]             aligned_data,
  input  logic                    aligned_end,
  input  logic                    overflow,

  // receive polarity read port
  input  logic [3:0]              rx_bank_filled,
  output logic                    pol_rd_en,
  output logic [1:0]              pol_rd_bank,
  output logic [7:0]              pol_rd_addr,
  input  logic [31:0]             pol_rd_data,     // usable two cycles after pol_rd_en

  // tap array control
  output logic                    rx_active,       // low clears the taps and the fold pipeline
  output logic [NUM_TAPS*12-1:0]  window,          // lag l in [12l+11:12l], I upper
  output logic                    strobe,          // accumulate the window in the next cycle
  output logic                    strobe_pol,      // 1 adds, 0 subtracts
  output logic [5:0]              strobe_index,    // pulse number mod 64
  output logic                    strobe_first,    // pulse number below 64
  output logic [1:0]              strobe_bank,     // segment
  output logic                    strobe_last,     // pulse 8191, flush follows
  input  logic                    flush_done,      // from corr_fold

  // round status
  output logic                    rx_done,
  output logic                    rx_error,
  output logic [3:0]              rx_error_code
);

  localparam int EXTRA        = (8 - (NUM_TAPS % 8)) % 8;
  localparam int WORDS        = (NUM_TAPS + EXTRA) / 8;
  localparam int SEGMENT_WORDS = 16512;
  localparam int PULSE_WORDS   = 16384;

  localparam logic [3:0] STATUS_SHORT_BURST = 4'd2;
  localparam logic [3:0] STATUS_LATE_BANK   = 4'd3;
  localparam logic [3:0] STATUS_OVERFLOW    = 4'd4;

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    FINISH,
    STOP
  } state_t;

  state_t      state;
  logic [3:0]  fill;
  logic        counting;
  logic [14:0] position;
  logic [1:0]  segment;
  logic [1:0]  last_segment;
  logic        slot;
  logic        late;
  logic        final_strobe;
  logic [12:0] pulse;

  // ==========================================================================
  // Lag window
  // ==========================================================================

  logic [95:0] window_word [WORDS];

  always_ff @(posedge clk) begin
    if (aligned_valid) begin
      for (int word = 0; word < WORDS - 1; word++) begin
        window_word[word] <= window_word[word + 1];
      end
      window_word[WORDS-1] <= aligned_data;
    end
  end

  always_comb begin
    for (int lag = 0; lag < NUM_TAPS; lag++) begin
      window[12*lag +: 12] = window_word[(EXTRA + lag) / 8][12*((EXTRA + lag) % 8) +: 12];
    end
  end

  // ==========================================================================
  // Pulse slots
  // ==========================================================================

  // position counts aligned words from the one that completes pulse 0 of
  // segment 0, over one segment of 8192 pulse slots and the 64-slot gap
  assign counting     = (fill == 4'(WORDS - 1));
  assign pulse        = position[13:1];
  assign slot         = counting && !position[0] && (position < 15'(PULSE_WORDS));
  assign last_segment = cfg_segments[1:0] - 2'd1;
  assign final_strobe = (position == 15'(PULSE_WORDS - 2)) && (segment == last_segment);

  // ==========================================================================
  // Polarity prefetch
  // ==========================================================================

  logic [31:0] pol_word;
  logic [31:0] pol_next;
  logic        next_valid;
  logic        read_stage1;
  logic        read_stage2;
  logic        read_busy;
  logic [2:0]  fetch_segment;
  logic [7:0]  fetch_word;
  logic        fetch;
  logic        group_start;

  assign read_busy   = pol_rd_en || read_stage1 || read_stage2;
  assign fetch       = (state == RUN) && !next_valid && !read_busy &&
                       (fetch_segment < cfg_segments) && rx_bank_filled[fetch_segment[1:0]];
  assign group_start = (pulse[4:0] == 5'd0);
  // Word 0 of a segment is read only from a filled bank, so a missing word
  // at pulse 0 means the bank was late.
  assign late        = (position == '0) && !next_valid;

  assign strobe       = aligned_valid && (state == RUN) && slot && !late;
  assign strobe_pol   = group_start ? pol_next[0] : pol_word[pulse[4:0]];
  assign strobe_index = pulse[5:0];
  assign strobe_first = (pulse[12:6] == '0);
  assign strobe_bank  = segment;
  assign strobe_last  = (position == 15'(PULSE_WORDS - 2));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pol_rd_en     <= 1'b0;
      pol_rd_bank   <= '0;
      pol_rd_addr   <= '0;
      read_stage1   <= 1'b0;
      read_stage2   <= 1'b0;
      next_valid    <= 1'b0;
      fetch_segment <= '0;
      fetch_word    <= '0;
    end else begin
      pol_rd_en   <= fetch;
      read_stage1 <= pol_rd_en && (state != IDLE);
      read_stage2 <= read_stage1 && (state != IDLE);

      if (fetch) begin
        pol_rd_bank <= fetch_segment[1:0];
        pol_rd_addr <= fetch_word;
        fetch_word  <= fetch_word + 8'd1;
        if (fetch_word == 8'd255) begin
          fetch_segment <= fetch_segment + 3'd1;
        end
      end

      if (state == IDLE) begin
        next_valid    <= 1'b0;
        fetch_segment <= '0;
        fetch_word    <= '0;
      end else if (read_stage2) begin
        next_valid <= 1'b1;
      end else if (strobe && group_start) begin
        next_valid <= 1'b0;
      end
    end
  end

  // polarity clock gate
  logic pol_enable;
  logic pol_clk;

  assign pol_enable = read_stage2 || (strobe && group_start);

  cg_icg u_cg_pol (
    .clk         (clk),
    .enable      (pol_enable),
    .test_enable (scan_en),
    .gclk        (pol_clk)
  );

  // loads only two cycles after a read or on the first pulse slot of a group
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) !rst_n || !pol_enable || $past(pol_rd_en, 2) ||
    (aligned_valid && state == RUN && position[5:0] == '0));
  /* verilator lint_on SYNCASYNCNET */

  always_ff @(posedge pol_clk or negedge secure_clear_n) begin
    if (!secure_clear_n) begin
      pol_next <= '0;
      pol_word <= '0;
    end else begin
      if (read_stage2) begin
        pol_next <= pol_rd_data;
      end
      if (strobe && group_start) begin
        pol_word <= pol_next;
      end
    end
  end

  // ==========================================================================
  // Round state
  // ==========================================================================

  assign rx_active = (state == RUN) || (state == FINISH);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= IDLE;
      fill          <= '0;
      position      <= '0;
      segment       <= '0;
      rx_done       <= 1'b0;
      rx_error      <= 1'b0;
      rx_error_code <= '0;
    end else begin
      rx_done  <= 1'b0;
      rx_error <= 1'b0;

      case (state)
        IDLE: begin
          fill     <= '0;
          position <= '0;
          segment  <= '0;
          if (rx_arm) begin
            state <= RUN;
          end
        end

        RUN: begin
          if (aligned_valid) begin
            if (!counting) begin
              fill <= fill + 4'd1;
            end else if (position == 15'(SEGMENT_WORDS - 1)) begin
              position <= '0;
              segment  <= segment + 2'd1;
            end else begin
              position <= position + 15'd1;
            end
          end

          if (overflow) begin
            state         <= STOP;
            rx_error      <= 1'b1;
            rx_error_code <= STATUS_OVERFLOW;
          end else if (aligned_end) begin
            state         <= STOP;
            rx_error      <= 1'b1;
            rx_error_code <= STATUS_SHORT_BURST;
          end else if (aligned_valid && slot && late) begin
            state         <= STOP;
            rx_error      <= 1'b1;
            rx_error_code <= STATUS_LATE_BANK;
          end else if (strobe && final_strobe) begin
            state <= FINISH;
          end
        end

        FINISH: begin
          if (overflow) begin
            state         <= STOP;
            rx_error      <= 1'b1;
            rx_error_code <= STATUS_OVERFLOW;
          end else if (flush_done) begin
            state   <= STOP;
            rx_done <= 1'b1;
          end
        end

        default: begin
        end
      endcase

      if (!rx_arm) begin
        state <= IDLE;
      end
    end
  end

  // Reset gates the checks because flops hold X before it. Verilator then
  // sees rst_n used both asynchronously and in a clocked expression.
  /* verilator lint_off SYNCASYNCNET */

  // A filled bank stays filled for the round, so only the first group of a
  // segment can find its polarity word missing.
  assert property (@(posedge clk) !rst_n ||
    !(aligned_valid && state == RUN && slot && group_start && position != '0 && !next_valid));
  /* verilator lint_on SYNCASYNCNET */

endmodule
