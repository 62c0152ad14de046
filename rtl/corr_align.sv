// ============================================================================
// corr_align.sv  Burst word count and window start alignment
// ============================================================================

module corr_align #(
  parameter int NUM_TAPS = 48
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rx_arm,           // level, rising edge arms a round
  input  logic [19:0] cfg_window,       // stable while rx_arm is high

  // FIFO head
  input  logic        word_valid,
  input  logic [95:0] word_data,
  input  logic        word_start,
  output logic        word_take,
  input  logic        burst_end,        // from smp_fifo

  output logic        rx_burst_seen,    // pulse: first burst start of the round

  // aligned stream
  output logic        aligned_valid,
  output logic [95:0] aligned_data,
  output logic        aligned_end       // pulse after the last aligned word of the burst
);

  // Aligned words start EXTRA samples before the window start, so that the
  // last lag of every window is the last sample of an aligned word and a
  // strobe never waits for samples beyond its window.
  localparam int EXTRA = (8 - (NUM_TAPS % 8)) % 8;

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    BURST,
    ENDED
  } state_t;

  state_t      state;
  logic        in_valid;
  logic        in_start;
  logic        in_end;
  logic [95:0] in_data;
  logic [95:0] prev_data;
  logic [17:0] skip;
  logic        accept_start;
  logic        accept_word;
  logic        emit;

  // ==========================================================================
  // Alignment from the window start
  // ==========================================================================

  // Words to skip are ceil((W - EXTRA) / 8), and the first sample of an
  // aligned word sits window_phase + 1 samples into the previous word. Both
  // are registered, so cfg_window must be valid from the cycle rx_arm rises.
  logic [20:0] base_round;
  logic [17:0] window_skip;
  logic [2:0]  window_phase;

  assign base_round = {1'b0, cfg_window} + 21'(7 - EXTRA);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_skip  <= '0;
      window_phase <= '0;
    end else begin
      window_skip  <= base_round[20:3];
      window_phase <= base_round[2:0];
    end
  end

  // The correlator never stalls, so the head word is always taken.
  assign word_take = word_valid;

  // ==========================================================================
  // Input register
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_start <= 1'b0;
      in_end   <= 1'b0;
    end else begin
      in_valid <= word_valid;
      in_start <= word_valid && word_start;
      in_end   <= burst_end;
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      in_data <= word_data;
    end
    if (in_valid) begin
      prev_data <= in_data;
    end
  end

  // ==========================================================================
  // Burst state and word count
  // ==========================================================================

  assign accept_start = in_valid && in_start && (state == WAIT);
  assign accept_word  = in_valid && !in_start && !in_end && (state == BURST);
  assign emit         = (accept_start && window_skip == '0) || (accept_word && skip == '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= IDLE;
      skip          <= '0;
      rx_burst_seen <= 1'b0;
      aligned_valid <= 1'b0;
      aligned_end   <= 1'b0;
    end else begin
      rx_burst_seen <= 1'b0;
      aligned_valid <= emit && rx_arm;
      aligned_end   <= 1'b0;

      if (!rx_arm) begin
        state <= IDLE;
      end else begin
        case (state)
          IDLE: begin
            state <= WAIT;
          end
          WAIT: begin
            if (accept_start) begin
              state         <= BURST;
              rx_burst_seen <= 1'b1;
              if (window_skip == '0) begin
                skip <= '0;
              end else begin
                skip <= window_skip - 18'd1;
              end
            end
          end
          BURST: begin
            // a second start means the counted burst has ended
            if (in_end || (in_valid && in_start)) begin
              state       <= ENDED;
              aligned_end <= 1'b1;
            end
          end
          default: begin
          end
        endcase

        if (accept_word && skip != '0) begin
          skip <= skip - 18'd1;
        end
      end
    end
  end

  // ==========================================================================
  // Sample shift
  // ==========================================================================

  logic [191:0] pair;

  assign pair = {in_data, prev_data};

  always_ff @(posedge clk) begin
    if (in_valid) begin
      for (int sample = 0; sample < 8; sample++) begin
        aligned_data[12*sample +: 12] <= pair[12*(sample + 1 + 32'(window_phase)) +: 12];
      end
    end
  end

endmodule
