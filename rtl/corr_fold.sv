// ============================================================================
// corr_fold.sv  Read-modify-write of the CIR banks
// ============================================================================

module corr_fold #(
  parameter int NUM_TAPS = 48
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rx_active,

  // from corr_taps
  input  logic        fold_valid,
  input  logic [5:0]  fold_word,
  input  logic        fold_first,
  input  logic [1:0]  fold_bank,
  input  logic        fold_last,
  input  logic [12:0] fold_i,
  input  logic [12:0] fold_q,
  input  logic [12:0] fold_extra,

  // CIR port, outputs from flops
  output logic        cir_en,
  output logic        cir_we,
  output logic [1:0]  cir_bank,
  output logic [5:0]  cir_addr,
  output logic [63:0] cir_wdata,
  input  logic [63:0] cir_rdata,        // usable two cycles after the request

  output logic        flush_done        // pulse: last write of a segment flush presented
);

  // ==========================================================================
  // Request pipeline
  // ==========================================================================

  // Stage 3 lines up with the read data of the request (usable two cycles
  // after it was presented, three after the fold request). The data is
  // registered once more before the add, because it arrives from the bank
  // capture registers at the far side of the switched region.
  logic        stage_valid [1:4];
  logic        stage_first [1:3];
  logic        stage_last  [1:4];
  logic [5:0]  stage_word  [1:4];
  logic [1:0]  stage_bank  [1:4];
  logic [12:0] stage_i     [1:4];
  logic [12:0] stage_q     [1:4];
  logic [12:0] stage_extra [1:4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= 3; stage++) begin
        stage_first[stage] <= 1'b0;
      end
      for (int stage = 1; stage <= 4; stage++) begin
        stage_valid[stage] <= 1'b0;
        stage_last[stage]  <= 1'b0;
        stage_word[stage]  <= '0;
        stage_bank[stage]  <= '0;
      end
    end else begin
      stage_valid[1] <= fold_valid && rx_active;
      stage_first[1] <= fold_first;
      stage_last[1]  <= fold_last;
      stage_word[1]  <= fold_word;
      stage_bank[1]  <= fold_bank;
      for (int stage = 2; stage <= 3; stage++) begin
        stage_first[stage] <= stage_first[stage-1];
      end
      for (int stage = 2; stage <= 4; stage++) begin
        stage_valid[stage] <= stage_valid[stage-1] && rx_active;
        stage_last[stage]  <= stage_last[stage-1];
        stage_word[stage]  <= stage_word[stage-1];
        stage_bank[stage]  <= stage_bank[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_i[1]     <= fold_i;
    stage_q[1]     <= fold_q;
    stage_extra[1] <= fold_extra;
    for (int stage = 2; stage <= 4; stage++) begin
      stage_i[stage]     <= stage_i[stage-1];
      stage_q[stage]     <= stage_q[stage-1];
      stage_extra[stage] <= stage_extra[stage-1];
    end
  end

  // ==========================================================================
  // Field update
  // ==========================================================================

  logic [63:0] read_data;
  logic [19:0] sum_i;
  logic [19:0] sum_q;
  logic [19:0] sum_extra;
  logic [63:0] new_word;

  // the first fold of a word in a segment writes without reading
  always_ff @(posedge clk) begin
    if (stage_first[3]) begin
      read_data <= '0;
    end else begin
      read_data <= cir_rdata;
    end
  end

  assign sum_i     = read_data[39:20] + {{7{stage_i[4][12]}}, stage_i[4]};
  assign sum_q     = read_data[19:0]  + {{7{stage_q[4][12]}}, stage_q[4]};
  assign sum_extra = read_data[59:40] + {{7{stage_extra[4][12]}}, stage_extra[4]};
  // Bits [63:40] carry taps above 64 only, and are written as zero below
  localparam bit UPPER_FIELDS = NUM_TAPS > 64;
  assign new_word  = UPPER_FIELDS ? {read_data[63:60], sum_extra, sum_i, sum_q} : {24'h0, sum_i, sum_q};

  // ==========================================================================
  // Port schedule
  // ==========================================================================

  // A read is presented in the cycle after its request. A finished sum is
  // written in the next cycle without a read, or else one cycle later from
  // the hold register. With requests at least two cycles apart, the hold
  // register is always free when a sum arrives.
  logic        read_request;
  logic        hold_valid;
  logic        hold_last;
  logic [5:0]  hold_word;
  logic [1:0]  hold_bank;
  logic [63:0] hold_data;
  logic        write_hold;
  logic        write_sum;

  assign read_request = fold_valid && !fold_first && rx_active;
  assign write_hold   = hold_valid && !read_request && rx_active;
  assign write_sum    = stage_valid[4] && !read_request && !hold_valid && rx_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cir_en     <= 1'b0;
      cir_we     <= 1'b0;
      cir_bank   <= '0;
      cir_addr   <= '0;
      hold_valid <= 1'b0;
      hold_last  <= 1'b0;
      hold_word  <= '0;
      hold_bank  <= '0;
      flush_done <= 1'b0;
    end else begin
      cir_en     <= 1'b0;
      cir_we     <= 1'b0;
      flush_done <= 1'b0;

      if (read_request) begin
        cir_en   <= 1'b1;
        cir_bank <= fold_bank;
        cir_addr <= fold_word;
      end else if (write_hold) begin
        cir_en     <= 1'b1;
        cir_we     <= 1'b1;
        cir_bank   <= hold_bank;
        cir_addr   <= hold_word;
        flush_done <= hold_last;
      end else if (write_sum) begin
        cir_en     <= 1'b1;
        cir_we     <= 1'b1;
        cir_bank   <= stage_bank[4];
        cir_addr   <= stage_word[4];
        flush_done <= stage_last[4];
      end

      if (!rx_active) begin
        hold_valid <= 1'b0;
      end else if (stage_valid[4] && !write_sum) begin
        hold_valid <= 1'b1;
        hold_last  <= stage_last[4];
        hold_word  <= stage_word[4];
        hold_bank  <= stage_bank[4];
      end else if (write_hold) begin
        hold_valid <= 1'b0;
      end
    end
  end

  logic [63:0] write_word;

  always_ff @(posedge clk) begin
    if (write_hold) begin
      write_word <= hold_data;
    end else begin
      write_word <= new_word;
    end
    if (stage_valid[4] && !write_sum) begin
      hold_data <= new_word;
    end
  end

  assign cir_wdata = UPPER_FIELDS ? write_word : {24'h0, write_word[39:0]};

  // Reset gates the checks because flops hold X before it. Verilator then
  // sees rst_n used both asynchronously and in a clocked expression.
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) !rst_n || !(fold_valid && stage_valid[1]));
  assert property (@(posedge clk) !rst_n || !(stage_valid[4] && hold_valid && read_request));
  /* verilator lint_on SYNCASYNCNET */

endmodule
