// ============================================================================
// fp_check.sv   First-path and attack checker over the CIR
// ============================================================================

module fp_check #(
  parameter int NUM_TAPS = 48
) (
  input  logic              clk,
  input  logic              scan_en,
  input  logic              rst_n,

  input  logic              start,
  input  logic              stop,
  input  logic [2:0]        segments,
  input  logic [31:0]       thresholds,

  // CIR read port. Bits [63:60] of a CIR word hold no tap.
  output logic              cir_en,
  output logic [1:0]        cir_bank,
  output logic [5:0]        cir_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]       cir_rdata,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic              done,

  // verdict
  output logic [7:0]        first_path,
  output logic [7:0]        spread,
  output logic [2:0]        flags,
  output logic [3:0][7:0]   seg_first_path,
  output logic [3:0][7:0]   seg_peak_index,
  output logic [3:0]        seg_early,
  output logic [3:0][19:0]  seg_peak,
  output logic [3:0][19:0]  seg_noise,
  output logic [3:0][19:0]  seg_sidelobe
);

  // Taps 0 to 63 sit in bits [39:0] of their own word. Each tap above 63
  // takes two reads, its I from word 2k and its Q from word 2k+1, both in
  // bits [59:40].
  localparam int LOW_TAPS   = (NUM_TAPS < 64) ? NUM_TAPS : 64;
  localparam int EXTRA_TAPS = NUM_TAPS - LOW_TAPS;
  localparam int STEPS      = LOW_TAPS + 2 * EXTRA_TAPS;
  localparam int NOISE_TAP  = NUM_TAPS - 16;

  typedef enum logic [2:0] {
    IDLE,
    PASS_PEAK,
    THRESHOLD,
    PASS_FIRST,
    STORE,
    VERDICT
  } state_t;

  state_t      state;
  logic [1:0]  segment;
  logic [1:0]  last_segment;
  logic        issue;
  logic [7:0]  step;
  logic [7:0]  last_step;
  logic        pass_first;
  logic        drained;

  logic [7:0]  fp_ratio;
  logic [7:0]  noise_mult;
  logic [7:0]  early_mult;
  logic [7:0]  spread_limit;

  assign fp_ratio     = thresholds[7:0];
  assign noise_mult   = thresholds[15:8];
  assign early_mult   = thresholds[23:16];
  assign spread_limit = thresholds[31:24];

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  // A stop closes the datapath and statistics gate at once. Reads still in
  // flight then leave the datapath as it is, and the statistics clear in the
  // start cycle of the next check instead, before any output depends on them.
  logic datapath_clk;
  logic check_active;
  logic result_clk;
  logic result_store;

  assign check_active = start || state != IDLE;
  assign result_store = !stop && state == PASS_FIRST && drained;

  cg_icg u_cg_datapath (
    .clk         (clk),
    .enable      (check_active),
    .test_enable (scan_en),
    .gclk        (datapath_clk)
  );

  cg_icg u_cg_results (
    .clk         (clk),
    .enable      (result_store),
    .test_enable (scan_en),
    .gclk        (result_clk)
  );

  // Reset gates the checks because flops hold X before it. Verilator then
  // sees rst_n used both asynchronously and in a clocked expression.
  /* verilator lint_off SYNCASYNCNET */

  // Quiet between checks
  assert property (@(posedge clk) !rst_n || !(state == IDLE && !start && check_active));

  // Results of a segment store only on the way into STORE
  assert property (@(posedge clk) !rst_n || !(!(state == PASS_FIRST && pass_first) && result_store));
  /* verilator lint_on SYNCASYNCNET */

  // ==========================================================================
  // Step decode
  // ==========================================================================

  function automatic logic [5:0] step_word(input logic [7:0] index);
    return (index < 8'(LOW_TAPS)) ? index[5:0] : 6'(index - 8'(LOW_TAPS));
  endfunction

  function automatic logic [7:0] step_tap(input logic [7:0] index);
    return (index < 8'(LOW_TAPS)) ? index : 8'(LOW_TAPS) + 8'((index - 8'(LOW_TAPS)) >> 1);
  endfunction

  function automatic logic [7:0] tap_step(input logic [7:0] tap);
    return (tap < 8'(LOW_TAPS)) ? tap : 8'(LOW_TAPS) + 8'((tap - 8'(LOW_TAPS)) << 1) + 8'd1;
  endfunction

  // ==========================================================================
  // Read pipeline
  // ==========================================================================

  logic        read_d1;
  logic        read_d2;
  logic [7:0]  cir_step;
  logic [7:0]  step_d1;
  logic [7:0]  step_d2;
  logic        upper_d2;
  logic        complete_d2;
  logic [19:0] held_i;
  logic [19:0] sample_i;
  logic [19:0] sample_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cir_en   <= 1'b0;
      cir_bank <= '0;
      cir_addr <= '0;
      cir_step <= '0;
      read_d1  <= 1'b0;
      read_d2  <= 1'b0;
      step_d1  <= '0;
      step_d2  <= '0;
    end else begin
      cir_en   <= issue;
      cir_bank <= segment;
      cir_addr <= step_word(step);
      cir_step <= step;
      read_d1  <= cir_en;
      read_d2  <= read_d1;
      step_d1  <= cir_step;
      step_d2  <= step_d1;
    end
  end

  // An upper step with an even offset carries the I half of its tap, which
  // waits in held_i for the Q half one step later.
  assign upper_d2    = (EXTRA_TAPS > 0) && (step_d2 >= 8'(LOW_TAPS));
  assign complete_d2 = !upper_d2 || step_d2[0];

  always_ff @(posedge datapath_clk) begin
    if (read_d2 && upper_d2 && !step_d2[0]) begin
      held_i <= cir_rdata[59:40];
    end
  end

  assign sample_i = upper_d2 ? held_i : cir_rdata[39:20];
  assign sample_q = upper_d2 ? cir_rdata[59:40] : cir_rdata[19:0];

  // ==========================================================================
  // Tap magnitude
  // ==========================================================================

  logic        abs_valid;
  logic [7:0]  abs_tap;
  logic [19:0] abs_i;
  logic [19:0] abs_q;
  logic        order_valid;
  logic [7:0]  order_tap;
  logic [19:0] larger;
  logic [19:0] smaller;
  logic        mag_valid;
  logic [7:0]  mag_tap;
  logic [19:0] magnitude;

  logic        field_valid;
  logic [7:0]  field_tap;
  logic [19:0] field_i;
  logic [19:0] field_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      field_valid <= 1'b0;
      abs_valid   <= 1'b0;
      order_valid <= 1'b0;
      mag_valid   <= 1'b0;
    end else begin
      field_valid <= read_d2 && complete_d2;
      abs_valid   <= field_valid;
      order_valid <= abs_valid;
      mag_valid   <= order_valid;
    end
  end

  // The stages load only with valid data, so they stay quiet while corr_fold
  // uses the CIR banks during reception.
  always_ff @(posedge datapath_clk) begin
    if (read_d2) begin
      field_tap <= step_tap(step_d2);
      field_i   <= sample_i;
      field_q   <= sample_q;
    end
    if (field_valid) begin
      abs_tap <= field_tap;
      abs_i   <= field_i[19] ? 20'(-field_i) : field_i;
      abs_q   <= field_q[19] ? 20'(-field_q) : field_q;
    end
    if (abs_valid) begin
      order_tap <= abs_tap;
      larger    <= (abs_i > abs_q) ? abs_i : abs_q;
      smaller   <= (abs_i > abs_q) ? abs_q : abs_i;
    end
    if (order_valid) begin
      mag_tap   <= order_tap;
      magnitude <= larger + (smaller >> 1);
    end
  end

  // ==========================================================================
  // Statistics
  // ==========================================================================

  logic [19:0] peak;
  logic [7:0]  peak_index;
  logic [11:0] noise_low;
  logic [11:0] noise_high;
  logic [7:0]  noise_upper;
  logic        noise_carry;
  logic        noise_add;
  logic        noise_pending;
  logic [19:0] noise;
  logic [25:0] threshold;
  logic [25:0] early_threshold;
  logic        found;
  logic [7:0]  found_tap;
  logic [19:0] sidelobe;

  assign noise     = {noise_high, noise_low[11:4]};
  assign noise_add = mag_valid && !pass_first && (mag_tap >= 8'(NOISE_TAP));

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      peak       <= '0;
      peak_index <= '0;
      found      <= 1'b0;
      found_tap  <= '0;
      sidelobe   <= '0;
    end else if (state == IDLE || state == STORE) begin
      peak       <= '0;
      peak_index <= '0;
      found      <= 1'b0;
      found_tap  <= '0;
      sidelobe   <= '0;
    end else if (mag_valid && !pass_first) begin
      if (magnitude > peak) begin
        peak       <= magnitude;
        peak_index <= mag_tap;
      end
    end else if (mag_valid && pass_first && !found) begin
      if (26'(magnitude) >= threshold) begin
        found     <= 1'b1;
        found_tap <= mag_tap;
      end else if (mag_tap < peak_index && magnitude > sidelobe) begin
        sidelobe <= magnitude;
      end
    end
  end

  // The noise sum adds its upper half one cycle after the lower half, with
  // the carry registered between them, to keep each carry chain at 12 bits.
  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      noise_low   <= '0;
      noise_high  <= '0;
      noise_upper <= '0;
      noise_carry <= 1'b0;
    end else if (state == IDLE || state == STORE) begin
      noise_low   <= '0;
      noise_high  <= '0;
      noise_upper <= '0;
      noise_carry <= 1'b0;
    end else begin
      noise_high <= noise_high + 12'(noise_upper) + 12'(noise_carry);
      if (noise_add) begin
        {noise_carry, noise_low} <= 13'(noise_low) + 13'(magnitude[11:0]);
        noise_upper              <= magnitude[19:12];
      end else begin
        noise_carry <= 1'b0;
        noise_upper <= '0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      noise_pending <= 1'b0;
    end else if (state == IDLE || state == STORE) begin
      noise_pending <= 1'b0;
    end else begin
      noise_pending <= noise_add;
    end
  end

  // ==========================================================================
  // Thresholds
  // ==========================================================================

  // One shift-and-add multiplier forms the three products in turn. Each
  // takes a load cycle and 20 add cycles, one per bit of the statistic, LSB
  // first, so the adder spans only the 8 bits of the threshold factor.
  logic [1:0]  product_index;
  logic [4:0]  product_count;
  logic [27:0] product;
  logic [8:0]  partial_sum;
  logic [19:0] operand;
  logic [7:0]  factor;
  logic        product_load;
  logic        product_last;
  logic        result_valid;
  logic [1:0]  result_index;

  assign product_load = (state == THRESHOLD) && (product_count == 5'd20);
  assign product_last = (state == THRESHOLD) && (product_count == 5'd0);
  assign partial_sum  = 9'(product[27:20]) + (operand[0] ? 9'(factor) : 9'd0);

  always_ff @(posedge datapath_clk) begin
    if (product_load) begin
      product <= '0;
      operand <= (product_index == 2'd0) ? peak : noise;
      case (product_index)
        2'd0:    factor <= fp_ratio;
        2'd1:    factor <= noise_mult;
        default: factor <= early_mult;
      endcase
    end else if (state == THRESHOLD) begin
      product <= {partial_sum, product[19:1]};
      operand <= operand >> 1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_index <= '0;
    end else begin
      result_valid <= product_last;
      result_index <= product_index;
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (result_valid) begin
      case (result_index)
        2'd0:    threshold <= 26'(product >> 8);
        2'd1:    threshold <= (26'(product >> 2) > threshold) ? 26'(product >> 2) : threshold;
        default: early_threshold <= 26'(product >> 2);
      endcase
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  logic [7:0] fp_value;
  logic [7:0] min_fp;
  logic [7:0] max_fp;
  logic       early_any;
  logic       early_now;

  assign fp_value  = found ? found_tap : peak_index;
  assign early_now = 26'(sidelobe) > early_threshold;
  assign drained   = !issue && !cir_en && !read_d1 && !read_d2 && !field_valid && !abs_valid
                  && !order_valid
                  && !mag_valid && !noise_pending && !result_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= IDLE;
      segment        <= '0;
      last_segment   <= '0;
      issue          <= 1'b0;
      step           <= '0;
      last_step      <= '0;
      pass_first     <= 1'b0;
      product_index  <= '0;
      product_count  <= '0;
      done           <= 1'b0;
      first_path     <= '0;
      spread         <= '0;
      flags          <= '0;
      min_fp         <= '0;
      max_fp         <= '0;
      early_any      <= 1'b0;
    end else begin
      done <= 1'b0;

      if (issue) begin
        step <= step + 8'd1;
        if (step == last_step) begin
          issue <= 1'b0;
        end
      end

      if (stop) begin
        state <= IDLE;
        issue <= 1'b0;
      end else case (state)
        IDLE: begin
          if (start) begin
            state        <= PASS_PEAK;
            segment      <= '0;
            last_segment <= 2'(segments - 3'd1);
            issue        <= 1'b1;
            step         <= '0;
            last_step    <= 8'(STEPS - 1);
            pass_first   <= 1'b0;
            min_fp       <= 8'hff;
            max_fp       <= '0;
            early_any    <= 1'b0;
          end
        end

        PASS_PEAK: begin
          if (drained) begin
            state         <= THRESHOLD;
            product_index <= '0;
            product_count <= 5'd20;
          end
        end

        THRESHOLD: begin
          product_count <= product_count - 5'd1;
          if (product_last) begin
            product_count <= 5'd20;
            product_index <= product_index + 2'd1;
            if (product_index == 2'd2) begin
              state      <= PASS_FIRST;
              pass_first <= 1'b1;
              issue      <= 1'b1;
              step       <= '0;
              last_step  <= tap_step(peak_index);
            end
          end
        end

        PASS_FIRST: begin
          if (drained) begin
            state     <= STORE;
            early_any <= early_any || early_now;
            if (fp_value < min_fp) begin
              min_fp <= fp_value;
            end
            if (fp_value > max_fp) begin
              max_fp <= fp_value;
            end
          end
        end

        STORE: begin
          pass_first <= 1'b0;
          if (segment == last_segment) begin
            state <= VERDICT;
          end else begin
            state     <= PASS_PEAK;
            segment   <= segment + 2'd1;
            issue     <= 1'b1;
            step      <= '0;
            last_step <= 8'(STEPS - 1);
          end
        end

        VERDICT: begin
          state      <= IDLE;
          done       <= 1'b1;
          first_path <= min_fp;
          spread     <= max_fp - min_fp;
          flags[1]   <= (last_segment != 2'd0) && ((max_fp - min_fp) > spread_limit);
          flags[2]   <= early_any;
          flags[0]   <= early_any || ((last_segment != 2'd0) && ((max_fp - min_fp) > spread_limit));
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Segment results
  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      seg_first_path <= '0;
      seg_peak_index <= '0;
      seg_early      <= '0;
      seg_peak       <= '0;
      seg_noise      <= '0;
      seg_sidelobe   <= '0;
    end else begin
      seg_first_path[segment] <= fp_value;
      seg_peak_index[segment] <= peak_index;
      seg_early[segment]      <= early_now;
      seg_peak[segment]       <= peak;
      seg_noise[segment]      <= noise;
      seg_sidelobe[segment]   <= sidelobe;
    end
  end

endmodule
