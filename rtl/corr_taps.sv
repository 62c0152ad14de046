// ============================================================================
// corr_taps.sv  Tap accumulators with staggered fold and flush
// ============================================================================

module corr_taps #(
  parameter int NUM_TAPS = 48
) (
  input  logic                    clk,
  input  logic                    scan_en,
  input  logic                    rst_n,
  input  logic                    secure_clear_n,
  input  logic                    rx_active,

  // from corr_window
  input  logic [NUM_TAPS*12-1:0]  window,
  input  logic                    strobe,
  input  logic                    strobe_pol,
  input  logic [5:0]              strobe_index,
  input  logic                    strobe_first,
  input  logic [1:0]              strobe_bank,
  input  logic                    strobe_last,

  // fold requests to corr_fold, at least two cycles apart
  output logic                    fold_valid,
  output logic [5:0]              fold_word,
  output logic                    fold_first,      // first fold of the word in the segment
  output logic [1:0]              fold_bank,
  output logic                    fold_last,       // last word of the segment flush
  output logic [12:0]             fold_i,          // partial of tap fold_word
  output logic [12:0]             fold_q,
  output logic [12:0]             fold_extra       // partial for bits [59:40]
);

  localparam int BASE_TAPS  = (NUM_TAPS < 64) ? NUM_TAPS : 64;
  localparam int EXTRA_TAPS = (NUM_TAPS > 64) ? NUM_TAPS - 64 : 0;

  logic        active;
  logic        last_strobe;
  logic        hand_valid;
  logic [5:0]  hand_word;
  logic        hand_first;
  logic [1:0]  hand_bank;
  logic        hand_last;
  logic        base_fold;

  // ==========================================================================
  // Flush sequencer
  // ==========================================================================

  logic        flush_run;
  logic        flush_gap;
  logic [5:0]  flush_word;
  logic [1:0]  flush_bank;
  logic        flush_step;

  // One word every second cycle, starting two cycles after the last pulse,
  // so that fold requests stay at least two cycles apart.
  assign flush_step = flush_run && !flush_gap;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active      <= 1'b0;
      last_strobe <= 1'b0;
      flush_run   <= 1'b0;
      flush_gap   <= 1'b0;
      flush_word  <= '0;
      flush_bank  <= '0;
    end else begin
      active      <= rx_active;
      last_strobe <= strobe && strobe_last && active;

      if (strobe && strobe_last) begin
        flush_bank <= strobe_bank;
      end

      if (!active) begin
        flush_run <= 1'b0;
      end else if (last_strobe) begin
        flush_run  <= 1'b1;
        flush_gap  <= 1'b0;
        flush_word <= '0;
      end else if (flush_run) begin
        flush_gap <= !flush_gap;
        if (flush_step) begin
          flush_word <= flush_word + 6'd1;
          if (flush_word == 6'(BASE_TAPS - 1)) begin
            flush_run <= 1'b0;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Fold select
  // ==========================================================================

  assign base_fold = strobe && active && ({1'b0, strobe_index} < 7'(BASE_TAPS));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hand_valid <= 1'b0;
      hand_word  <= '0;
      hand_first <= 1'b0;
      hand_bank  <= '0;
      hand_last  <= 1'b0;
    end else begin
      hand_valid <= base_fold || flush_step;
      hand_word  <= flush_step ? flush_word : strobe_index;
      hand_first <= !flush_step && strobe_first;
      hand_bank  <= flush_step ? flush_bank : strobe_bank;
      hand_last  <= flush_step && (flush_word == 6'(BASE_TAPS - 1));
    end
  end

  // ==========================================================================
  // Tap array
  // ==========================================================================

  // Strobe, polarity and fold select are registered once per tap next to its
  // adders. A single polarity flop would drive 26 adder bits per tap.
  logic        tap_strobe [BASE_TAPS];
  logic        tap_pol    [BASE_TAPS];
  logic        tap_hand   [BASE_TAPS];
  logic [12:0] tap_sum_i  [BASE_TAPS];
  logic [12:0] tap_sum_q  [BASE_TAPS];
  logic [12:0] hand_i;
  logic [12:0] hand_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int tap = 0; tap < BASE_TAPS; tap++) begin
        tap_strobe[tap] <= 1'b0;
        tap_hand[tap]   <= 1'b0;
      end
    end else begin
      for (int tap = 0; tap < BASE_TAPS; tap++) begin
        tap_strobe[tap] <= strobe && active;
        tap_hand[tap]   <= (base_fold && (strobe_index == 6'(tap))) ||
                           (flush_step && (flush_word == 6'(tap)));
      end
    end
  end

  always_ff @(posedge clk or negedge secure_clear_n) begin
    if (!secure_clear_n) begin
      tap_pol <= '{default: 1'b0};
    end else begin
      for (int tap = 0; tap < BASE_TAPS; tap++) begin
        tap_pol[tap] <= strobe_pol;
      end
    end
  end

  // sign select, add, enable
  for (genvar k = 0; k < BASE_TAPS / 8; k++) begin : g_group
    logic acc_enable;
    logic acc_clk;

    always_comb begin
      acc_enable = !active;
      for (int tap = 8*k; tap < 8*k + 8; tap++) begin
        acc_enable = acc_enable | tap_strobe[tap] | tap_hand[tap];
      end
    end

    cg_icg u_cg_acc (
      .clk         (clk),
      .enable      (acc_enable),
      .test_enable (scan_en),
      .gclk        (acc_clk)
    );

    // loads only while idle, after a pulse or at a hand-over of its taps
    /* verilator lint_off SYNCASYNCNET */
    assert property (@(posedge clk) !rst_n || !acc_enable || !active || $past(strobe) ||
      (hand_valid && hand_word[5:3] == 3'(k)));
    /* verilator lint_on SYNCASYNCNET */

    // Each tap keeps its registers inside the group, so that no array is
    // written on two clocks. A flush hands over one tap of the group at a
    // time, so the others keep their hold while the gate is open.
    for (genvar slot = 0; slot < 8; slot++) begin : g_tap
      localparam int TAP = 8*k + slot;

      logic [12:0] acc_i;
      logic [12:0] acc_q;
      logic [12:0] sample_i;
      logic [12:0] sample_q;
      logic [12:0] held_i;
      logic [12:0] held_q;

      assign sample_i = {{7{window[12*TAP+11]}}, window[12*TAP+6 +: 6]};
      assign sample_q = {{7{window[12*TAP+5]}}, window[12*TAP +: 6]};
      assign held_i   = tap_hand[TAP] ? 13'd0 : acc_i;
      assign held_q   = tap_hand[TAP] ? 13'd0 : acc_q;

      always_ff @(posedge acc_clk) begin
        if (!active) begin
          acc_i <= '0;
          acc_q <= '0;
        end else if (tap_strobe[TAP]) begin
          acc_i <= tap_pol[TAP] ? held_i + sample_i : held_i - sample_i;
          acc_q <= tap_pol[TAP] ? held_q + sample_q : held_q - sample_q;
        end else if (tap_hand[TAP]) begin
          acc_i <= '0;
          acc_q <= '0;
        end
      end

      assign tap_sum_i[TAP] = acc_i;
      assign tap_sum_q[TAP] = acc_q;
    end
  end

  always_comb begin
    hand_i = '0;
    hand_q = '0;
    for (int tap = 0; tap < BASE_TAPS; tap++) begin
      hand_i = hand_i | (tap_sum_i[tap] & {13{tap_hand[tap]}});
      hand_q = hand_q | (tap_sum_q[tap] & {13{tap_hand[tap]}});
    end
  end

  // ==========================================================================
  // Taps above 64
  // ==========================================================================

  logic [12:0] hand_extra;

  if (EXTRA_TAPS > 0) begin : g_extra
    // Tap 64+k folds its I with word 2k and its Q with word 2k+1.
    logic        extra_strobe [EXTRA_TAPS];
    logic        extra_pol    [EXTRA_TAPS];
    logic        hand_i_sel   [EXTRA_TAPS];
    logic        hand_q_sel   [EXTRA_TAPS];
    logic [12:0] extra_acc_i  [EXTRA_TAPS];
    logic [12:0] extra_acc_q  [EXTRA_TAPS];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int tap = 0; tap < EXTRA_TAPS; tap++) begin
          extra_strobe[tap] <= 1'b0;
          hand_i_sel[tap] <= 1'b0;
          hand_q_sel[tap] <= 1'b0;
        end
      end else begin
        for (int tap = 0; tap < EXTRA_TAPS; tap++) begin
          extra_strobe[tap] <= strobe && active;
          hand_i_sel[tap] <= (base_fold && (strobe_index == 6'(2*tap))) ||
                             (flush_step && (flush_word == 6'(2*tap)));
          hand_q_sel[tap] <= (base_fold && (strobe_index == 6'(2*tap + 1))) ||
                             (flush_step && (flush_word == 6'(2*tap + 1)));
        end
      end
    end

    always_ff @(posedge clk or negedge secure_clear_n) begin
      if (!secure_clear_n) begin
        extra_pol <= '{default: 1'b0};
      end else begin
        for (int tap = 0; tap < EXTRA_TAPS; tap++) begin
          extra_pol[tap] <= strobe_pol;
        end
      end
    end

    // One gate covers the extra taps, which are eight at most
    logic extra_enable;
    logic extra_clk;

    always_comb begin
      extra_enable = !active;
      for (int tap = 0; tap < EXTRA_TAPS; tap++) begin
        extra_enable = extra_enable | extra_strobe[tap] | hand_i_sel[tap] | hand_q_sel[tap];
      end
    end

    cg_icg u_cg_extra (
      .clk         (clk),
      .enable      (extra_enable),
      .test_enable (scan_en),
      .gclk        (extra_clk)
    );

    // loads only while idle, after a pulse or at a hand-over of their words
    /* verilator lint_off SYNCASYNCNET */
    assert property (@(posedge clk) !rst_n || !extra_enable || !active || $past(strobe) ||
      (hand_valid && hand_word < 6'(2*EXTRA_TAPS)));
    /* verilator lint_on SYNCASYNCNET */

    always_ff @(posedge extra_clk) begin
      for (int tap = 0; tap < EXTRA_TAPS; tap++) begin
        logic [12:0] sample_i;
        logic [12:0] sample_q;
        logic [12:0] held_i;
        logic [12:0] held_q;
        sample_i = {{7{window[12*(64+tap)+11]}}, window[12*(64+tap)+6 +: 6]};
        sample_q = {{7{window[12*(64+tap)+5]}}, window[12*(64+tap) +: 6]};
        held_i   = hand_i_sel[tap] ? 13'd0 : extra_acc_i[tap];
        held_q   = hand_q_sel[tap] ? 13'd0 : extra_acc_q[tap];
        if (!active) begin
          extra_acc_i[tap] <= '0;
          extra_acc_q[tap] <= '0;
        end else begin
          if (extra_strobe[tap]) begin
            extra_acc_i[tap] <= extra_pol[tap] ? held_i + sample_i : held_i - sample_i;
            extra_acc_q[tap] <= extra_pol[tap] ? held_q + sample_q : held_q - sample_q;
          end else begin
            extra_acc_i[tap] <= held_i;
            extra_acc_q[tap] <= held_q;
          end
        end
      end
    end

    always_comb begin
      hand_extra = '0;
      for (int tap = 0; tap < EXTRA_TAPS; tap++) begin
        hand_extra = hand_extra | (extra_acc_i[tap] & {13{hand_i_sel[tap]}})
                                | (extra_acc_q[tap] & {13{hand_q_sel[tap]}});
      end
    end
  end else begin : g_no_extra
    assign hand_extra = '0;
  end

  // ==========================================================================
  // Fold request
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fold_valid <= 1'b0;
      fold_word  <= '0;
      fold_first <= 1'b0;
      fold_bank  <= '0;
      fold_last  <= 1'b0;
    end else begin
      fold_valid <= hand_valid && active;
      fold_word  <= hand_word;
      fold_first <= hand_first;
      fold_bank  <= hand_bank;
      fold_last  <= hand_last;
    end
  end

  always_ff @(posedge clk) begin
    fold_i     <= hand_i;
    fold_q     <= hand_q;
    fold_extra <= hand_extra;
  end

  // Reset gates the checks because flops hold X before it. Verilator then
  // sees rst_n used both asynchronously and in a clocked expression.
  /* verilator lint_off SYNCASYNCNET */

  // The flush must hand over every tap before the next segment's first pulse.
  assert property (@(posedge clk) !rst_n || !(strobe && flush_run));
  /* verilator lint_on SYNCASYNCNET */

endmodule
