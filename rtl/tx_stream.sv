// ============================================================================
// tx_stream.sv   Transmit polarity streamer, 16 pulses per transfer
// ============================================================================

module tx_stream (
  input  logic        clk,
  input  logic        scan_en,
  // The reset also disables the assertion at the end, which lint counts as
  // a synchronous use.
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        secure_clear_n,

  input  logic        seq_start,
  input  logic [2:0]  seq_segments,
  input  logic        seq_clear,
  input  logic [3:0]  bank_filled,

  // transmit read port, banks 4 to 7
  output logic        rd_en,
  output logic [1:0]  rd_bank,
  output logic [7:0]  rd_addr,
  input  logic [31:0] rd_data,

  output logic        tx_valid,
  output logic [15:0] tx_data,
  input  logic        tx_ready,

  output logic        busy
);

  localparam int DEPTH = 4;

  logic [1:0]  last_bank;
  logic        fetch_done;
  logic        read_d1;
  logic        read_d2;
  logic [2:0]  queued;
  logic [1:0]  head;
  logic [1:0]  tail;
  logic [31:0] queue [DEPTH];
  logic        half;
  logic [10:0] remaining;
  logic        take;
  logic        load;
  logic        pop;
  logic        push;
  logic        can_fetch;
  logic [2:0]  in_flight;
  logic [1:0]  next_bank;
  logic [7:0]  next_addr;

  assign take      = tx_valid && tx_ready;
  assign load      = (!tx_valid || tx_ready) && (queued != 3'd0) && busy;
  assign pop       = load && half;
  assign push      = read_d2;
  assign in_flight = 3'(rd_en) + 3'(read_d1) + 3'(read_d2);
  assign can_fetch = busy && !fetch_done && bank_filled[next_bank]
                  && (queued + in_flight < 3'(DEPTH));

  // ==========================================================================
  // Sequence state
  // ==========================================================================

  // A sequence counts down every transfer of its banks, 512 per segment, and
  // ends when the last one is taken.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy      <= 1'b0;
      last_bank <= '0;
      remaining <= '0;
    end else if (seq_clear) begin
      busy <= 1'b0;
    end else if (seq_start) begin
      busy      <= 1'b1;
      last_bank <= 2'(seq_segments - 3'd1);
      remaining <= 11'({seq_segments, 9'h000} - 12'd1);
    end else if (take) begin
      remaining <= remaining - 11'd1;
      if (remaining == '0) begin
        busy <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Bank reads
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_en      <= 1'b0;
      rd_bank    <= '0;
      rd_addr    <= '0;
      next_bank  <= '0;
      next_addr  <= '0;
      fetch_done <= 1'b0;
      read_d1    <= 1'b0;
      read_d2    <= 1'b0;
    end else if (seq_clear || seq_start) begin
      rd_en      <= 1'b0;
      rd_bank    <= '0;
      rd_addr    <= '0;
      next_bank  <= '0;
      next_addr  <= '0;
      fetch_done <= 1'b0;
      read_d1    <= 1'b0;
      read_d2    <= 1'b0;
    end else begin
      read_d1 <= rd_en;
      read_d2 <= read_d1;
      rd_en   <= can_fetch;
      if (can_fetch) begin
        rd_bank <= next_bank;
        rd_addr <= next_addr;
        next_addr <= next_addr + 8'd1;
        if (next_addr == 8'hff) begin
          next_bank <= next_bank + 2'd1;
        end
        if (next_addr == 8'hff && next_bank == last_bank) begin
          fetch_done <= 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Word queue
  // ==========================================================================

  logic queue_clk;

  cg_icg u_cg_queue (
    .clk         (clk),
    .enable      (push),
    .test_enable (scan_en),
    .gclk        (queue_clk)
  );

  // Only the data of a bank read two cycles earlier enters the queue
  assert property (@(posedge clk) disable iff (!rst_n) push |-> $past(rd_en, 2));

  always_ff @(posedge queue_clk or negedge secure_clear_n) begin
    if (!secure_clear_n) begin
      queue <= '{default: '0};
    end else begin
      queue[tail] <= rd_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head   <= '0;
      tail   <= '0;
      queued <= '0;
    end else if (seq_clear || seq_start) begin
      head   <= '0;
      tail   <= '0;
      queued <= '0;
    end else begin
      if (push) begin
        tail <= tail + 2'd1;
      end
      if (pop) begin
        head <= head + 2'd1;
      end
      queued <= queued + 3'(push) - 3'(pop);
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_valid <= 1'b0;
      half     <= 1'b0;
    end else if (seq_clear || seq_start) begin
      tx_valid <= 1'b0;
      half     <= 1'b0;
    end else if (load) begin
      tx_valid <= 1'b1;
      half     <= !half;
    end else if (take) begin
      tx_valid <= 1'b0;
    end
  end

  // The transmit word carries polarity, so it also takes the secure clear.
  logic data_rst_n;

  assign data_rst_n = rst_n & secure_clear_n;

  always_ff @(posedge clk or negedge data_rst_n) begin
    if (!data_rst_n) begin
      tx_data <= '0;
    end else if (load && !seq_clear && !seq_start) begin
      tx_data <= half ? queue[head][31:16] : queue[head][15:0];
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) !(seq_start && busy));

endmodule
