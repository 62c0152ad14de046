// ============================================================================
// sts_sw.sv   Switched domain: DRBG, correlator, checker, readout
// ============================================================================

module sts_sw #(
  parameter int NUM_TAPS = 48
) (
  input  logic         clk_core_sw,
  input  logic         clk_smp_sw,
  input  logic         sw_rst_n,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic         test_flag,
  input  logic         secure_clear_n,
  input  logic         macro_hold,
  // Chains are stitched after placement, so scan_in has no load in RTL.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:1]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:1]   scan_out,

  input  logic         smp_valid,
  input  logic [95:0]  smp_data,

  output logic         tx_valid,
  output logic [15:0]  tx_data,
  input  logic         tx_ready,

  input  logic [127:0] cfg_key,
  input  logic [127:0] cfg_counter,
  input  logic [2:0]   cfg_segments,
  input  logic [19:0]  cfg_window,
  input  logic [31:0]  cfg_thresholds,
  input  logic [23:0]  cfg_timeout,
  input  logic         cmd_round_start,
  input  logic         cmd_abort,
  input  logic         cmd_discard,

  output logic         rd_valid,
  output logic [31:0]  rd_data,
  output logic         rd_last,
  input  logic         rd_ready,

  output logic         st_tx_pending,
  output logic [3:0]   st_last_status,
  output logic [7:0]   st_bank_filled,
  output logic         st_rx_take,
  output logic         st_rx_stall
);

  // ==========================================================================
  // Resets and scan
  // ==========================================================================

  // rst_core_n also disables assertions, which lint counts as a synchronous
  // use.
  /* verilator lint_off SYNCASYNCNET */
  logic rst_core_n;
  /* verilator lint_on SYNCASYNCNET */
  logic rst_smp_n;

  // The macros run only once the core synchronizer itself has released, so
  // neither the bypass nor a loaded request reaches them at the end of test
  // mode.
  logic core_release_n;

  rst_sync u_rst_sync_core (
    .clk        (clk_core_sw),
    .rst_n_in   (sw_rst_n),
    .scan_mode  (scan_mode),
    .hold       (test_flag),
    .rst_n_out  (rst_core_n),
    .sync_rst_n (core_release_n)
  );

  rst_sync u_rst_sync_smp (
    .clk        (clk_smp_sw),
    .rst_n_in   (sw_rst_n),
    .scan_mode  (scan_mode),
    .hold       (test_flag),
    .rst_n_out  (rst_smp_n),
    .sync_rst_n ()
  );

  assign scan_out = '0;

  // ==========================================================================
  // Round control
  // ==========================================================================

  logic [127:0] round_key;
  logic [127:0] round_counter;
  logic [2:0]   round_segments;
  logic [2:0]   rx_segments;
  logic [19:0]  rx_window;
  logic [31:0]  round_thresholds;
  logic         round_start;
  logic         rx_arm;
  logic         rx_burst_seen;
  logic         rx_done;
  logic         rx_error;
  logic [3:0]   rx_error_code;
  logic         check_start;
  logic         check_stop;
  logic         check_done;
  logic         readout_start;
  logic [3:0]   readout_status;
  logic         readout_done;

  round_ctrl u_round_ctrl (
    .clk             (clk_core_sw),
    .scan_en         (scan_en),
    .rst_n           (rst_core_n),
    .secure_clear_n  (secure_clear_n),
    .cmd_round_start (cmd_round_start),
    .cmd_abort       (cmd_abort),
    .cfg_key         (cfg_key),
    .cfg_counter     (cfg_counter),
    .cfg_segments    (cfg_segments),
    .cfg_window      (cfg_window),
    .cfg_thresholds  (cfg_thresholds),
    .cfg_timeout     (cfg_timeout),
    .key             (round_key),
    .counter         (round_counter),
    .segments        (round_segments),
    .thresholds      (round_thresholds),
    .round_start     (round_start),
    .rx_arm          (rx_arm),
    .rx_segments     (rx_segments),
    .rx_window       (rx_window),
    .rx_burst_seen   (rx_burst_seen),
    .rx_done         (rx_done),
    .rx_error        (rx_error),
    .rx_error_code   (rx_error_code),
    .check_start     (check_start),
    .check_stop      (check_stop),
    .check_done      (check_done),
    .readout_start   (readout_start),
    .readout_status  (readout_status),
    .readout_done    (readout_done),
    .st_last_status  (st_last_status)
  );

  // ==========================================================================
  // Polarity generation and banks
  // ==========================================================================

  logic        fill_begin;
  logic [2:0]  fill_begin_bank;
  logic        tx_seq_start;
  logic [2:0]  tx_seq_segments;
  logic        fill_wr_en;
  logic [2:0]  fill_wr_bank;
  logic [7:0]  fill_wr_addr;
  logic [31:0] fill_wr_data;
  logic        pol_rd_en;
  logic [1:0]  pol_rd_bank;
  logic [7:0]  pol_rd_addr;
  logic [31:0] pol_rd_data;
  logic        tx_rd_en;
  logic [1:0]  tx_rd_bank;
  logic [7:0]  tx_rd_addr;
  logic [31:0] tx_rd_data;
  logic        tx_busy;

  drbg_aes u_drbg_aes (
    .clk             (clk_core_sw),
    .scan_en         (scan_en),
    .rst_n           (rst_core_n),
    .secure_clear_n  (secure_clear_n),
    .round_start     (round_start),
    .tx_discard      (cmd_discard),
    .key             (round_key),
    .counter         (round_counter),
    .segments        (round_segments),
    .tx_busy         (tx_busy),
    .fill_begin      (fill_begin),
    .fill_begin_bank (fill_begin_bank),
    .tx_seq_start    (tx_seq_start),
    .tx_seq_segments (tx_seq_segments),
    .wr_en           (fill_wr_en),
    .wr_bank         (fill_wr_bank),
    .wr_addr         (fill_wr_addr),
    .wr_data         (fill_wr_data)
  );

  pol_banks u_pol_banks (
    .clk             (clk_core_sw),
    .scan_en         (scan_en),
    .rst_n           (rst_core_n),
    .macro_hold      (macro_hold),
    .macro_release   (core_release_n),
    .secure_clear_n  (secure_clear_n),
    .round_start     (round_start),
    .tx_clear        (cmd_discard),
    .fill_begin      (fill_begin),
    .fill_begin_bank (fill_begin_bank),
    .wr_en           (fill_wr_en),
    .wr_bank         (fill_wr_bank),
    .wr_addr         (fill_wr_addr),
    .wr_data         (fill_wr_data),
    .rx_rd_en        (pol_rd_en),
    .rx_rd_bank      (pol_rd_bank),
    .rx_rd_addr      (pol_rd_addr),
    .rx_rd_data      (pol_rd_data),
    .tx_rd_en        (tx_rd_en),
    .tx_rd_bank      (tx_rd_bank),
    .tx_rd_addr      (tx_rd_addr),
    .tx_rd_data      (tx_rd_data),
    .bank_filled     (st_bank_filled)
  );

  tx_stream u_tx_stream (
    .clk          (clk_core_sw),
    .scan_en      (scan_en),
    .rst_n        (rst_core_n),
    .secure_clear_n (secure_clear_n),
    .seq_start    (tx_seq_start),
    .seq_segments (tx_seq_segments),
    .seq_clear    (cmd_discard),
    .bank_filled  (st_bank_filled[7:4]),
    .rd_en        (tx_rd_en),
    .rd_bank      (tx_rd_bank),
    .rd_addr      (tx_rd_addr),
    .rd_data      (tx_rd_data),
    .tx_valid     (tx_valid),
    .tx_data      (tx_data),
    .tx_ready     (tx_ready),
    .busy         (tx_busy)
  );

  assign st_tx_pending = tx_busy;

  // ==========================================================================
  // Receive path
  // ==========================================================================

  logic                   word_valid;
  logic [95:0]            word_data;
  logic                   word_start;
  logic                   word_take;
  logic                   burst_end;
  logic                   overflow;
  logic                   aligned_valid;
  logic [95:0]            aligned_data;
  logic                   aligned_end;
  logic                   rx_active;
  logic [NUM_TAPS*12-1:0] window;
  logic                   strobe;
  logic                   strobe_pol;
  logic [5:0]             strobe_index;
  logic                   strobe_first;
  logic [1:0]             strobe_bank;
  logic                   strobe_last;
  logic                   flush_done;
  logic                   fold_valid;
  logic [5:0]             fold_word;
  logic                   fold_first;
  logic [1:0]             fold_bank;
  logic                   fold_last;
  logic [12:0]            fold_i;
  logic [12:0]            fold_q;
  logic [12:0]            fold_extra;
  logic                   fold_cir_en;
  logic                   fold_cir_we;
  logic [1:0]             fold_cir_bank;
  logic [5:0]             fold_cir_addr;
  logic [63:0]            fold_cir_wdata;
  logic [63:0]            cir_rdata;

  smp_fifo u_smp_fifo (
    .clk_smp    (clk_smp_sw),
    .rst_smp_n  (rst_smp_n),
    .smp_valid  (smp_valid),
    .smp_data   (smp_data),
    .clk_core   (clk_core_sw),
    .scan_en    (scan_en),
    .rst_core_n (rst_core_n),
    .word_valid (word_valid),
    .word_data  (word_data),
    .word_start (word_start),
    .word_take  (word_take),
    .burst_end  (burst_end),
    .overflow   (overflow),
    .rx_take    (st_rx_take),
    .rx_stall   (st_rx_stall)
  );

  corr_align #(
    .NUM_TAPS (NUM_TAPS)
  ) u_corr_align (
    .clk           (clk_core_sw),
    .rst_n         (rst_core_n),
    .rx_arm        (rx_arm),
    .cfg_window    (rx_window),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .word_start    (word_start),
    .word_take     (word_take),
    .burst_end     (burst_end),
    .rx_burst_seen (rx_burst_seen),
    .aligned_valid (aligned_valid),
    .aligned_data  (aligned_data),
    .aligned_end   (aligned_end)
  );

  corr_window #(
    .NUM_TAPS (NUM_TAPS)
  ) u_corr_window (
    .clk            (clk_core_sw),
    .scan_en        (scan_en),
    .rst_n          (rst_core_n),
    .secure_clear_n (secure_clear_n),
    .rx_arm         (rx_arm),
    .cfg_segments   (rx_segments),
    .aligned_valid  (aligned_valid),
    .aligned_data   (aligned_data),
    .aligned_end    (aligned_end),
    .overflow       (overflow),
    .rx_bank_filled (st_bank_filled[3:0]),
    .pol_rd_en      (pol_rd_en),
    .pol_rd_bank    (pol_rd_bank),
    .pol_rd_addr    (pol_rd_addr),
    .pol_rd_data    (pol_rd_data),
    .rx_active      (rx_active),
    .window         (window),
    .strobe         (strobe),
    .strobe_pol     (strobe_pol),
    .strobe_index   (strobe_index),
    .strobe_first   (strobe_first),
    .strobe_bank    (strobe_bank),
    .strobe_last    (strobe_last),
    .flush_done     (flush_done),
    .rx_done        (rx_done),
    .rx_error       (rx_error),
    .rx_error_code  (rx_error_code)
  );

  corr_taps #(
    .NUM_TAPS (NUM_TAPS)
  ) u_corr_taps (
    .clk          (clk_core_sw),
    .scan_en      (scan_en),
    .rst_n        (rst_core_n),
    .secure_clear_n (secure_clear_n),
    .rx_active    (rx_active),
    .window       (window),
    .strobe       (strobe),
    .strobe_pol   (strobe_pol),
    .strobe_index (strobe_index),
    .strobe_first (strobe_first),
    .strobe_bank  (strobe_bank),
    .strobe_last  (strobe_last),
    .fold_valid   (fold_valid),
    .fold_word    (fold_word),
    .fold_first   (fold_first),
    .fold_bank    (fold_bank),
    .fold_last    (fold_last),
    .fold_i       (fold_i),
    .fold_q       (fold_q),
    .fold_extra   (fold_extra)
  );

  corr_fold #(
    .NUM_TAPS (NUM_TAPS)
  ) u_corr_fold (
    .clk        (clk_core_sw),
    .rst_n      (rst_core_n),
    .rx_active  (rx_active),
    .fold_valid (fold_valid),
    .fold_word  (fold_word),
    .fold_first (fold_first),
    .fold_bank  (fold_bank),
    .fold_last  (fold_last),
    .fold_i     (fold_i),
    .fold_q     (fold_q),
    .fold_extra (fold_extra),
    .cir_en     (fold_cir_en),
    .cir_we     (fold_cir_we),
    .cir_bank   (fold_cir_bank),
    .cir_addr   (fold_cir_addr),
    .cir_wdata  (fold_cir_wdata),
    .cir_rdata  (cir_rdata),
    .flush_done (flush_done)
  );

  // ==========================================================================
  // First path and readout
  // ==========================================================================

  logic              check_cir_en;
  logic [1:0]        check_cir_bank;
  logic [5:0]        check_cir_addr;
  logic              readout_cir_en;
  logic [1:0]        readout_cir_bank;
  logic [5:0]        readout_cir_addr;
  logic [7:0]        first_path;
  logic [7:0]        spread;
  logic [2:0]        verdict_flags;
  logic [3:0][7:0]   seg_first_path;
  logic [3:0][7:0]   seg_peak_index;
  logic [3:0]        seg_early;
  logic [3:0][19:0]  seg_peak;
  logic [3:0][19:0]  seg_noise;
  logic [3:0][19:0]  seg_sidelobe;

  fp_check #(
    .NUM_TAPS (NUM_TAPS)
  ) u_fp_check (
    .clk            (clk_core_sw),
    .scan_en        (scan_en),
    .rst_n          (rst_core_n),
    .start          (check_start),
    .stop           (check_stop),
    .segments       (round_segments),
    .thresholds     (round_thresholds),
    .cir_en         (check_cir_en),
    .cir_bank       (check_cir_bank),
    .cir_addr       (check_cir_addr),
    .cir_rdata      (cir_rdata),
    .done           (check_done),
    .first_path     (first_path),
    .spread         (spread),
    .flags          (verdict_flags),
    .seg_first_path (seg_first_path),
    .seg_peak_index (seg_peak_index),
    .seg_early      (seg_early),
    .seg_peak       (seg_peak),
    .seg_noise      (seg_noise),
    .seg_sidelobe   (seg_sidelobe)
  );

  cir_readout #(
    .NUM_TAPS (NUM_TAPS)
  ) u_cir_readout (
    .clk            (clk_core_sw),
    .scan_en        (scan_en),
    .rst_n          (rst_core_n),
    .start          (readout_start),
    .status         (readout_status),
    .segments       (round_segments),
    .first_path     (first_path),
    .spread         (spread),
    .flags          (verdict_flags),
    .seg_first_path (seg_first_path),
    .seg_peak_index (seg_peak_index),
    .seg_early      (seg_early),
    .seg_peak       (seg_peak),
    .seg_noise      (seg_noise),
    .seg_sidelobe   (seg_sidelobe),
    .cir_en         (readout_cir_en),
    .cir_bank       (readout_cir_bank),
    .cir_addr       (readout_cir_addr),
    .cir_rdata      (cir_rdata),
    .rd_valid       (rd_valid),
    .rd_data        (rd_data),
    .rd_last        (rd_last),
    .rd_ready       (rd_ready),
    .done           (readout_done)
  );

  // ==========================================================================
  // CIR banks
  // ==========================================================================

  // corr_fold owns the banks from the first strobe to rx_done, fp_check and
  // the readout after it, so the three requests never overlap.
  logic       cir_en;
  logic       cir_we;
  logic [1:0] cir_bank;
  logic [5:0] cir_addr;
  logic [3:0] cir_select_d1;
  logic [3:0] cir_select_d2;
  logic [3:0] cir_men;
  logic [63:0] cir_dout [4];

  always_comb begin
    if (fold_cir_en) begin
      cir_en   = 1'b1;
      cir_we   = fold_cir_we;
      cir_bank = fold_cir_bank;
      cir_addr = fold_cir_addr;
    end else if (check_cir_en) begin
      cir_en   = 1'b1;
      cir_we   = 1'b0;
      cir_bank = check_cir_bank;
      cir_addr = check_cir_addr;
    end else begin
      cir_en   = readout_cir_en;
      cir_we   = 1'b0;
      cir_bank = readout_cir_bank;
      cir_addr = readout_cir_addr;
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      cir_men[b] = cir_en && (cir_bank == 2'(b));
    end
  end

  sram_64x64 u_cir_bank0 (
    .clk      (clk_core_sw),
    .scan_en  (scan_en),
    .rst_n    (rst_core_n),
    .hold     (macro_hold),
    .released (core_release_n),
    .men      (cir_men[0]),
    .wen      (cir_we),
    .addr     (cir_addr),
    .din      (fold_cir_wdata),
    .dout     (cir_dout[0])
  );

  sram_64x64 u_cir_bank1 (
    .clk      (clk_core_sw),
    .scan_en  (scan_en),
    .rst_n    (rst_core_n),
    .hold     (macro_hold),
    .released (core_release_n),
    .men      (cir_men[1]),
    .wen      (cir_we),
    .addr     (cir_addr),
    .din      (fold_cir_wdata),
    .dout     (cir_dout[1])
  );

  sram_64x64 u_cir_bank2 (
    .clk      (clk_core_sw),
    .scan_en  (scan_en),
    .rst_n    (rst_core_n),
    .hold     (macro_hold),
    .released (core_release_n),
    .men      (cir_men[2]),
    .wen      (cir_we),
    .addr     (cir_addr),
    .din      (fold_cir_wdata),
    .dout     (cir_dout[2])
  );

  sram_64x64 u_cir_bank3 (
    .clk      (clk_core_sw),
    .scan_en  (scan_en),
    .rst_n    (rst_core_n),
    .hold     (macro_hold),
    .released (core_release_n),
    .men      (cir_men[3]),
    .wen      (cir_we),
    .addr     (cir_addr),
    .din      (fold_cir_wdata),
    .dout     (cir_dout[3])
  );

  // The read select is kept one-hot so that the return mux is a single
  // AND-OR level in front of the fold adder.
  always_ff @(posedge clk_core_sw or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cir_select_d1 <= '0;
      cir_select_d2 <= '0;
    end else begin
      cir_select_d1 <= cir_men & {4{!cir_we}};
      cir_select_d2 <= cir_select_d1;
    end
  end

  always_comb begin
    cir_rdata = '0;
    for (int b = 0; b < 4; b++) begin
      cir_rdata = cir_rdata | (cir_dout[b] & {64{cir_select_d2[b]}});
    end
  end

  assert property (@(posedge clk_core_sw) disable iff (!rst_core_n)
    32'(fold_cir_en) + 32'(check_cir_en) + 32'(readout_cir_en) <= 1);

endmodule
