// ============================================================================
// drbg_aes.sv   AES-128 counter-mode polarity generator
// ============================================================================

module drbg_aes (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         rst_n,
  input  logic         secure_clear_n,

  input  logic         round_start,
  input  logic         tx_discard,
  input  logic [127:0] key,
  input  logic [127:0] counter,
  input  logic [2:0]   segments,
  input  logic         tx_busy,

  output logic         fill_begin,
  output logic [2:0]   fill_begin_bank,
  output logic         tx_seq_start,
  output logic [2:0]   tx_seq_segments,

  output logic         wr_en,
  output logic [2:0]   wr_bank,
  output logic [7:0]   wr_addr,
  output logic [31:0]  wr_data
);

  // ==========================================================================
  // Field arithmetic
  // ==========================================================================

  // The S-box inverts in GF((2^4)^2), with GF(2^4) on x^4 + x + 1 and the
  // extension on y^2 + y + 8. TO_TOWER maps the AES byte into that field and
  // FROM_TOWER maps back with the affine matrix folded in. Row i holds the
  // input bits that sum to output bit i.
  localparam logic [7:0] TO_TOWER   [8] = '{8'ha1, 8'h04, 8'hfc, 8'h18,
                                            8'h70, 8'hd2, 8'hac, 8'ha0};
  localparam logic [7:0] FROM_TOWER [8] = '{8'h45, 8'h3f, 8'h69, 8'h25,
                                            8'h3b, 8'hee, 8'hd0, 8'h06};

  function automatic logic [7:0] bit_matrix(input logic [7:0] rows [8],
                                            input logic [7:0] value);
    logic [7:0] result;
    for (int i = 0; i < 8; i++) begin
      result[i] = ^(rows[i] & value);
    end
    return result;
  endfunction

  function automatic logic [3:0] gf16_mul(input logic [3:0] a, input logic [3:0] b);
    logic [6:0] product;
    product = '0;
    for (int i = 0; i < 4; i++) begin
      if (b[i]) begin
        product = product ^ (7'(a) << i);
      end
    end
    for (int i = 6; i >= 4; i--) begin
      if (product[i]) begin
        product = product ^ (7'b0010011 << (i - 4));
      end
    end
    return product[3:0];
  endfunction

  function automatic logic [3:0] gf16_inv(input logic [3:0] a);
    logic [3:0] result;
    case (a)
      4'h0:    result = 4'h0;
      4'h1:    result = 4'h1;
      4'h2:    result = 4'h9;
      4'h3:    result = 4'he;
      4'h4:    result = 4'hd;
      4'h5:    result = 4'hb;
      4'h6:    result = 4'h7;
      4'h7:    result = 4'h6;
      4'h8:    result = 4'hf;
      4'h9:    result = 4'h2;
      4'ha:    result = 4'hc;
      4'hb:    result = 4'h5;
      4'hc:    result = 4'ha;
      4'hd:    result = 4'h4;
      4'he:    result = 4'h3;
      default: result = 4'h8;
    endcase
    return result;
  endfunction

  // The S-box is split at the register after SubBytes. The first half maps
  // into the tower field and inverts there, the second half maps back with
  // the affine step, so each half of the round takes about half the depth.
  function automatic logic [7:0] tower_inverse(input logic [7:0] value);
    logic [7:0] tower;
    logic [3:0] high;
    logic [3:0] low;
    logic [3:0] norm;
    logic [3:0] norm_inv;
    tower    = bit_matrix(TO_TOWER, value);
    high     = tower[7:4];
    low      = tower[3:0];
    norm     = gf16_mul(gf16_mul(high, high), 4'h8) ^ gf16_mul(high, low) ^ gf16_mul(low, low);
    norm_inv = gf16_inv(norm);
    return {gf16_mul(high, norm_inv), gf16_mul(high ^ low, norm_inv)};
  endfunction

  function automatic logic [7:0] sbox_output(input logic [7:0] inverse);
    return bit_matrix(FROM_TOWER, inverse) ^ 8'h63;
  endfunction

  function automatic logic [127:0] sbox_output_all(input logic [127:0] inverse);
    logic [127:0] result;
    for (int b = 0; b < 16; b++) begin
      result[8 * b +: 8] = sbox_output(inverse[8 * b +: 8]);
    end
    return result;
  endfunction

  function automatic logic [7:0] xtime(input logic [7:0] value);
    return {value[6:0], 1'b0} ^ (value[7] ? 8'h1b : 8'h00);
  endfunction

  function automatic logic [31:0] mix_column(input logic [31:0] column);
    logic [7:0] a0;
    logic [7:0] a1;
    logic [7:0] a2;
    logic [7:0] a3;
    a0 = column[31:24];
    a1 = column[23:16];
    a2 = column[15:8];
    a3 = column[7:0];
    return {xtime(a0) ^ xtime(a1) ^ a1 ^ a2 ^ a3,
            a0 ^ xtime(a1) ^ xtime(a2) ^ a2 ^ a3,
            a0 ^ a1 ^ xtime(a2) ^ xtime(a3) ^ a3,
            xtime(a0) ^ a0 ^ a1 ^ a2 ^ xtime(a3)};
  endfunction

  // Byte 0 of the state is bits [127:120]; column c holds bytes 4c to 4c+3.
  function automatic logic [127:0] shift_rows(input logic [127:0] state);
    logic [127:0] result;
    for (int c = 0; c < 4; c++) begin
      for (int r = 0; r < 4; r++) begin
        result[127 - 8 * (4 * c + r) -: 8] = state[127 - 8 * (4 * ((c + r) % 4) + r) -: 8];
      end
    end
    return result;
  endfunction

  function automatic logic [7:0] round_constant(input logic [3:0] round);
    logic [7:0] result;
    case (round)
      4'd1:    result = 8'h01;
      4'd2:    result = 8'h02;
      4'd3:    result = 8'h04;
      4'd4:    result = 8'h08;
      4'd5:    result = 8'h10;
      4'd6:    result = 8'h20;
      4'd7:    result = 8'h40;
      4'd8:    result = 8'h80;
      4'd9:    result = 8'h1b;
      default: result = 8'h36;
    endcase
    return result;
  endfunction

  // ==========================================================================
  // Fill sequencing
  // ==========================================================================

  typedef enum logic [1:0] {
    MODE_IDLE,
    MODE_RX,
    MODE_TX_WAIT,
    MODE_TX
  } mode_t;

  // Every fill starts with one spare phase, in which the round key register
  // loads the key of the new fill.
  localparam logic [4:0] PHASE_SPARE = 5'd31;

  mode_t        mode;
  logic         running;
  logic [4:0]   phase;
  logic [7:0]   pair;
  logic         tx_due;
  logic         tx_paused;
  logic [7:0]   resume_pair;
  logic [1:0]   rx_last_bank;
  logic [1:0]   tx_last_bank;
  logic [127:0] tx_key;
  logic [127:0] tx_counter;
  logic [127:0] fill_key;
  logic [127:0] fill_counter;
  logic         pair_end;
  logic         last_rx_pair;
  logic         last_tx_pair;
  logic         tx_start;
  logic         tx_stop;

  assign rx_last_bank = 2'(segments - 3'd1);
  assign pair_end     = running && (phase == 5'd21);
  assign last_rx_pair = (mode == MODE_RX) && (pair[6:5] == rx_last_bank) && (pair[4:0] == 5'd31);
  assign last_tx_pair = (mode == MODE_TX) && (pair[6:5] == tx_last_bank) && (pair[4:0] == 5'd31);
  assign tx_start     = (mode == MODE_TX_WAIT) && !tx_busy && !round_start && !tx_discard;
  assign tx_stop      = tx_discard && (mode == MODE_TX || mode == MODE_TX_WAIT);
  assign fill_key     = (mode == MODE_TX) ? tx_key : key;
  assign fill_counter = (mode == MODE_TX) ? tx_counter : counter;

  // A round start takes the DRBG at once for the receive banks. A transmit
  // fill in progress is paused at its current pair and resumed with its own
  // key and counter after the receive fill, so that its sequence continues
  // unchanged. The new round's transmit fill then waits until the
  // transmitter is idle. A discard cancels every transmit fill of the rounds
  // before it, whether running, paused, waiting for the transmitter or due
  // after a receive fill, so no stale sequence reaches the banks afterwards.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode    <= MODE_IDLE;
      running <= 1'b0;
      phase   <= '0;
      pair    <= '0;
    end else if (round_start) begin
      mode    <= MODE_RX;
      running <= 1'b1;
      phase   <= PHASE_SPARE;
      pair    <= '0;
    end else if (tx_stop) begin
      mode    <= MODE_IDLE;
      running <= 1'b0;
      phase   <= '0;
    end else if (tx_start) begin
      mode    <= MODE_TX;
      running <= 1'b1;
      phase   <= PHASE_SPARE;
      pair    <= 8'h80;
    end else if (pair_end) begin
      phase <= '0;
      if (last_rx_pair && tx_paused && !tx_discard) begin
        mode  <= MODE_TX;
        phase <= PHASE_SPARE;
        pair  <= resume_pair;
      end else if (last_rx_pair) begin
        mode    <= (tx_due && !tx_discard) ? MODE_TX_WAIT : MODE_IDLE;
        running <= 1'b0;
      end else if (last_tx_pair) begin
        mode    <= tx_due ? MODE_TX_WAIT : MODE_IDLE;
        running <= 1'b0;
      end else begin
        pair <= pair + 8'd1;
      end
    end else if (running) begin
      phase <= phase + 5'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_due       <= 1'b0;
      tx_paused    <= 1'b0;
      resume_pair  <= '0;
      tx_last_bank <= '0;
    end else begin
      if (round_start) begin
        tx_due <= 1'b1;
      end else if (tx_start) begin
        tx_due       <= 1'b0;
        tx_last_bank <= rx_last_bank;
      end else if (tx_discard) begin
        tx_due <= 1'b0;
      end

      if (round_start && mode == MODE_TX) begin
        tx_paused   <= 1'b1;
        resume_pair <= pair;
      end else if (tx_discard || (pair_end && last_rx_pair && !round_start)) begin
        tx_paused <= 1'b0;
      end
    end
  end

  // Transmit key and counter copy
  logic tx_copy_clk;
  logic tx_copy_load;

  assign tx_copy_load = tx_start;

  cg_icg u_cg_tx_copy (
    .clk         (clk),
    .enable      (tx_copy_load),
    .test_enable (scan_en),
    .gclk        (tx_copy_clk)
  );

  // Reset gates the checks because flops hold X before it. Verilator then
  // sees rst_n used both asynchronously and in a clocked expression.
  /* verilator lint_off SYNCASYNCNET */

  // A running or paused transmit fill still reads the copy.
  assert property (@(posedge clk) !rst_n || !((mode == MODE_TX || tx_paused) && tx_copy_load));
  /* verilator lint_on SYNCASYNCNET */

  always_ff @(posedge tx_copy_clk or negedge secure_clear_n) begin
    if (!secure_clear_n) begin
      tx_key <= '0;
    end else begin
      tx_key <= key;
    end
  end

  always_ff @(posedge tx_copy_clk) begin
    tx_counter <= counter;
  end

  assign tx_seq_segments = 3'(tx_last_bank) + 3'd1;

  // Bank events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_begin      <= 1'b0;
      fill_begin_bank <= '0;
      tx_seq_start    <= 1'b0;
    end else begin
      fill_begin   <= 1'b0;
      tx_seq_start <= 1'b0;
      if (round_start) begin
        fill_begin      <= 1'b1;
        fill_begin_bank <= 3'd0;
      end else if (tx_start) begin
        fill_begin      <= 1'b1;
        fill_begin_bank <= 3'd4;
        tx_seq_start    <= 1'b1;
      end else if (pair_end && !tx_stop && pair[4:0] == 5'd31 && !last_rx_pair && !last_tx_pair) begin
        fill_begin      <= 1'b1;
        fill_begin_bank <= {pair[7], 2'(pair[6:5] + 2'd1)};
      end
    end
  end

  // ==========================================================================
  // Round pipeline
  // ==========================================================================

  // Two counter blocks share the pipeline. The key register holds round key
  // r in phases 2r and 2r+1, block X loads in phase 0 and block Y in phase 1,
  // and each block alternates between the SubBytes register and the state.
  logic [127:0] state;
  logic [127:0] sub_bytes;
  logic [127:0] round_key;
  logic [31:0]  key_sub_word;
  logic [31:0]  key_sub_out;
  logic [127:0] plain_text;
  logic [9:0]   block_low;
  logic [118:0] block_high;
  logic [127:0] shifted;
  logic [127:0] mixed;
  logic [127:0] round_out;
  logic [3:0]   key_round;
  logic [31:0]  next_w0;
  logic [31:0]  next_w1;
  logic [31:0]  next_w2;
  logic [31:0]  next_w3;

  // The block index has nine bits, so only their carry reaches the upper
  // counter bits, whose increment does not wait for the index.
  assign block_low  = {1'b0, fill_counter[8:0]} + {1'b0, pair, phase[0]};
  assign block_high = fill_counter[127:9] + 119'd1;
  assign plain_text = {block_low[9] ? block_high : fill_counter[127:9], block_low[8:0]};
  assign key_round  = phase[4:1];
  assign shifted    = shift_rows(sbox_output_all(sub_bytes));

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      mixed[127 - 32 * c -: 32] = mix_column(shifted[127 - 32 * c -: 32]);
    end
  end

  always_comb begin
    if (phase <= 5'd1) begin
      round_out = plain_text ^ round_key;
    end else if (key_round == 4'd10) begin
      round_out = shifted ^ round_key;
    end else begin
      round_out = mixed ^ round_key;
    end
  end

  // Cipher state and SubBytes
  logic cipher_clk;
  logic cipher_load;

  assign cipher_load = running;

  cg_icg u_cg_cipher (
    .clk         (clk),
    .enable      (cipher_load),
    .test_enable (scan_en),
    .gclk        (cipher_clk)
  );

  // No fill, no cipher step
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) !rst_n || !((mode == MODE_IDLE || mode == MODE_TX_WAIT) && cipher_load));
  /* verilator lint_on SYNCASYNCNET */

  always_ff @(posedge cipher_clk or negedge secure_clear_n) begin
    if (!secure_clear_n) begin
      state     <= '0;
      sub_bytes <= '0;
    end else begin
      state <= round_out;
      for (int b = 0; b < 16; b++) begin
        sub_bytes[8 * b +: 8] <= tower_inverse(state[8 * b +: 8]);
      end
    end
  end

  // Key expansion
  assign key_sub_out = {sbox_output(key_sub_word[31:24]), sbox_output(key_sub_word[23:16]),
                        sbox_output(key_sub_word[15:8]),  sbox_output(key_sub_word[7:0])};
  assign next_w0     = round_key[127:96] ^ key_sub_out ^ {round_constant(4'(key_round + 4'd1)), 24'h0};
  assign next_w1     = round_key[95:64] ^ next_w0;
  assign next_w2     = round_key[63:32] ^ next_w1;
  assign next_w3     = round_key[31:0] ^ next_w2;

  // Round key
  logic round_key_clk;
  logic round_key_load;

  assign round_key_load = !running || phase == 5'd21 || phase == PHASE_SPARE || phase[0];

  cg_icg u_cg_round_key (
    .clk         (clk),
    .enable      (round_key_load),
    .test_enable (scan_en),
    .gclk        (round_key_clk)
  );

  // Block X adds the round key in the even phase of each round.
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) !rst_n || !(running && !phase[0] && round_key_load));
  /* verilator lint_on SYNCASYNCNET */

  always_ff @(posedge round_key_clk or negedge secure_clear_n) begin
    if (!secure_clear_n) begin
      round_key <= '0;
    end else if (!running || phase == 5'd21 || phase == PHASE_SPARE) begin
      round_key <= fill_key;
    end else begin
      round_key <= {next_w0, next_w1, next_w2, next_w3};
    end
  end

  // The S-box word stays on the free clock. It must load in the even phase
  // after each round key load, in which the round key gate is closed.
  always_ff @(posedge clk or negedge secure_clear_n) begin
    if (!secure_clear_n) begin
      key_sub_word <= '0;
    end else begin
      key_sub_word <= {tower_inverse(round_key[23:16]), tower_inverse(round_key[15:8]),
                       tower_inverse(round_key[7:0]),   tower_inverse(round_key[31:24])};
    end
  end

  // ==========================================================================
  // Bank writes
  // ==========================================================================

  logic [255:0] out_blocks;
  logic [7:0]   out_pair;
  logic         out_active;
  logic [2:0]   out_word;
  logic         out_cancel;

  // Transmit writes still drain after a round start, because the paused
  // fill resumes after the pair already written.
  assign out_cancel = out_pair[7] ? tx_discard : round_start;

  // Output blocks
  logic out_blocks_clk;
  logic out_blocks_load;

  assign out_blocks_load = pair_end;

  cg_icg u_cg_out_blocks (
    .clk         (clk),
    .enable      (out_blocks_load),
    .test_enable (scan_en),
    .gclk        (out_blocks_clk)
  );

  // The blocks must hold until all eight words of the last pair are written.
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) !rst_n || !(out_active && out_blocks_load));
  /* verilator lint_on SYNCASYNCNET */

  always_ff @(posedge out_blocks_clk or negedge secure_clear_n) begin
    if (!secure_clear_n) begin
      out_blocks <= '0;
    end else begin
      out_blocks <= {round_out, state};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_pair <= '0;
    end else if (pair_end) begin
      out_pair <= pair;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_active <= 1'b0;
      out_word   <= '0;
    end else if (pair_end && !round_start && !tx_stop) begin
      out_active <= 1'b1;
      out_word   <= '0;
    end else if (out_cancel) begin
      out_active <= 1'b0;
    end else if (out_active) begin
      out_word <= out_word + 3'd1;
      if (out_word == 3'd7) begin
        out_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en <= 1'b0;
    end else begin
      wr_en <= out_active && !out_cancel;
    end
  end

  always_ff @(posedge clk) begin
    if (out_active) begin
      wr_bank <= {out_pair[7], out_pair[6:5]};
      wr_addr <= {out_pair[4:0], out_word};
    end
  end

  always_ff @(posedge clk or negedge secure_clear_n) begin
    if (!secure_clear_n) begin
      wr_data <= '0;
    end else if (out_active) begin
      wr_data <= out_blocks[32 * out_word +: 32];
    end
  end

endmodule
