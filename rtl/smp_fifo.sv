// ============================================================================
// smp_fifo.sv  Sample FIFO from clk_smp to clk_core
// ============================================================================

module smp_fifo (
  // write side, clk_smp_sw
  input  logic        clk_smp,
  input  logic        rst_smp_n,
  input  logic        smp_valid,
  input  logic [95:0] smp_data,

  // read side, clk_core_sw
  input  logic        clk_core,
  input  logic        scan_en,
  input  logic        rst_core_n,
  output logic        word_valid,       // a word is at the head
  output logic [95:0] word_data,
  output logic        word_start,       // head word is the first of a burst
  input  logic        word_take,        // pop the head word
  output logic        burst_end,        // pulse: every word before a falling smp_valid popped
  output logic        overflow,         // pulse: a word found the FIFO full
  output logic        rx_take,          // pulse: a word was popped
  output logic        rx_stall          // pulse: a word was held and not popped
);

  localparam int DEPTH = 8;

  logic [96:0] entry_word [DEPTH];
  logic [3:0]  read_bin;
  logic [3:0]  read_gray;

  // ==========================================================================
  // Write side
  // ==========================================================================

  logic        valid_in;
  logic [95:0] data_in;
  logic        sampled;
  logic        valid_prev;
  logic        in_burst;
  logic        burst_start;
  logic        burst_fall;
  logic [3:0]  write_bin;
  logic [3:0]  write_gray;
  logic [3:0]  read_gray_smp;
  logic        full;
  logic        end_toggle;
  logic        overflow_toggle;
  logic [7:0]  entry_enable;

  sync_2ff #(.WIDTH(4)) u_sync_read_ptr (
    .clk   (clk_smp),
    .rst_n (rst_smp_n),
    .d     (read_gray),
    .q     (read_gray_smp)
  );

  // The sample port is registered at the pin, so that it drives one flop per
  // bit. valid_prev stays high until valid_in holds a real sample, so that a
  // burst already running at reset is not a start.
  assign burst_start = valid_in && !valid_prev;
  assign burst_fall  = !valid_in && valid_prev && in_burst;
  assign full        = (write_gray == {~read_gray_smp[3:2], read_gray_smp[1:0]});

  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      valid_in        <= 1'b0;
      sampled         <= 1'b0;
      valid_prev      <= 1'b1;
      in_burst        <= 1'b0;
      write_bin       <= '0;
      write_gray      <= '0;
      end_toggle      <= 1'b0;
      overflow_toggle <= 1'b0;
    end else begin
      valid_in   <= smp_valid;
      sampled    <= 1'b1;
      valid_prev <= valid_in || !sampled;

      // a start word lost to a full FIFO opens no burst, so starts and ends pair up
      if (burst_start && !full) begin
        in_burst <= 1'b1;
      end else if (burst_fall) begin
        in_burst   <= 1'b0;
        end_toggle <= ~end_toggle;
      end

      if (valid_in && !full) begin
        write_bin  <= write_bin + 4'd1;
        write_gray <= (write_bin + 4'd1) ^ ((write_bin + 4'd1) >> 1);
      end

      if (valid_in && full) begin
        overflow_toggle <= ~overflow_toggle;
      end
    end
  end

  // sample word
  always_ff @(posedge clk_smp) begin
    data_in <= smp_data;
  end

  // array, one clock gate an entry
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;

    assign entry_enable[i] = valid_in && !full && (write_bin[2:0] == 3'(i));

    cg_icg u_cg_entry (
      .clk         (clk_smp),
      .enable      (entry_enable[i]),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    // Loads only on an edge that moves the write pointer off the entry. The
    // enables are a module vector because Verilator takes the past value of a
    // signal declared in the loop from its first pass.
    /* verilator lint_off SYNCASYNCNET */
    assert property (@(posedge clk_smp) !rst_smp_n || !$past(entry_enable[i]) ||
      ($past(write_bin[2:0]) == 3'(i) && write_bin == $past(write_bin) + 4'd1));
    /* verilator lint_on SYNCASYNCNET */

    // Each entry is a register of its own, so that no array is written on
    // two clocks.
    logic [96:0] entry;

    always_ff @(posedge entry_clk) begin
      entry <= {burst_start, data_in};
    end

    assign entry_word[i] = entry;
  end

  // ==========================================================================
  // Read side
  // ==========================================================================

  logic [3:0] write_gray_core;
  logic       empty;
  logic       pop;
  logic       end_sync;
  logic       end_stage3;
  logic       end_prev;
  logic       end_event;
  logic [2:0] ends_seen;
  logic [2:0] ends_resolved;
  logic [2:0] starts_popped;
  logic       end_waiting;
  logic       overflow_sync;
  logic       overflow_prev;

  sync_2ff #(.WIDTH(4)) u_sync_write_ptr (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (write_gray),
    .q     (write_gray_core)
  );

  sync_2ff u_sync_end (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (end_toggle),
    .q     (end_sync)
  );

  sync_2ff u_sync_overflow (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (overflow_toggle),
    .q     (overflow_sync)
  );

  assign empty      = (read_gray == write_gray_core);
  assign pop        = word_take && !empty;
  assign word_valid = !empty;
  assign word_data  = entry_word[read_bin[2:0]][95:0];
  assign word_start = entry_word[read_bin[2:0]][96];

  // The end toggle leaves the write side one clk_smp cycle after the last
  // pointer step of the burst and passes one more stage than the pointers.
  // Even when the pointer synchronizer resolves late and the toggle early, the
  // last word is therefore visible before end_event, and the FIFO can only be
  // empty after end_event once that word has been popped.
  // The next burst can start one clk_smp cycle after the end, so its start
  // word may be popped before end_event. Bursts are therefore counted on both
  // sides, and an end is dropped when a later start has already been popped.
  assign end_event   = end_stage3 ^ end_prev;
  assign end_waiting = (ends_seen != ends_resolved);

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      read_bin      <= '0;
      read_gray     <= '0;
      end_stage3    <= 1'b0;
      end_prev      <= 1'b0;
      ends_seen     <= '0;
      ends_resolved <= '0;
      starts_popped <= '0;
      burst_end     <= 1'b0;
      overflow_prev <= 1'b0;
      overflow      <= 1'b0;
      rx_take       <= 1'b0;
      rx_stall      <= 1'b0;
    end else begin
      if (pop) begin
        read_bin  <= read_bin + 4'd1;
        read_gray <= (read_bin + 4'd1) ^ ((read_bin + 4'd1) >> 1);
      end

      // burst end after the last word left
      end_stage3 <= end_sync;
      end_prev   <= end_stage3;
      if (end_event) begin
        ends_seen <= ends_seen + 3'd1;
      end
      if (pop && word_start) begin
        starts_popped <= starts_popped + 3'd1;
      end
      burst_end <= end_waiting && empty && (starts_popped == ends_seen);
      if (end_waiting && empty) begin
        ends_resolved <= ends_seen;
      end

      overflow_prev <= overflow_sync;
      overflow      <= overflow_sync ^ overflow_prev;

      rx_take  <= pop;
      rx_stall <= !empty && !word_take;
    end
  end

endmodule
