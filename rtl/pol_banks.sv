// ============================================================================
// pol_banks.sv   Eight polarity banks with fill flags
// ============================================================================

module pol_banks (
  input  logic        clk,
  input  logic        scan_en,
  // The reset also disables the assertion below, which lint counts as a
  // synchronous use.
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        macro_hold,
  input  logic        macro_release,
  input  logic        secure_clear_n,

  input  logic        round_start,
  input  logic        tx_clear,

  // DRBG write port
  input  logic        fill_begin,
  input  logic [2:0]  fill_begin_bank,
  input  logic        wr_en,
  input  logic [2:0]  wr_bank,
  input  logic [7:0]  wr_addr,
  input  logic [31:0] wr_data,

  // receive read port, banks 0 to 3
  input  logic        rx_rd_en,
  input  logic [1:0]  rx_rd_bank,
  input  logic [7:0]  rx_rd_addr,
  output logic [31:0] rx_rd_data,

  // transmit read port, banks 4 to 7
  input  logic        tx_rd_en,
  input  logic [1:0]  tx_rd_bank,
  input  logic [7:0]  tx_rd_addr,
  output logic [31:0] tx_rd_data,

  output logic [7:0]  bank_filled
);

  logic [7:0]        bank_men;
  logic [7:0]        bank_wen;
  logic [7:0]        bank_addr [8];
  logic [31:0]       bank_dout [8];
  logic [7:0]        bank_write;
  logic [7:0]        bank_read;

  // ==========================================================================
  // Request routing
  // ==========================================================================

  // Readers touch only filled banks and the DRBG refills a bank only after
  // its reader is done, so the write and read selects never meet.
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_write[b] = wr_en && (wr_bank == 3'(b));
      if (b < 4) begin
        bank_read[b] = rx_rd_en && (rx_rd_bank == 2'(b));
      end else begin
        bank_read[b] = tx_rd_en && (tx_rd_bank == 2'(b - 4));
      end
      bank_men[b] = bank_write[b] || bank_read[b];
      bank_wen[b] = bank_write[b];
      if (bank_write[b]) begin
        bank_addr[b] = wr_addr;
      end else if (b < 4) begin
        bank_addr[b] = rx_rd_addr;
      end else begin
        bank_addr[b] = tx_rd_addr;
      end
    end
  end

  sram_256x32 u_pol_bank0 (
    .clk      (clk),
    .scan_en  (scan_en),
    .rst_n    (rst_n),
    .hold     (macro_hold),
    .released (macro_release),
    .clear_n  (secure_clear_n),
    .men      (bank_men[0]),
    .wen      (bank_wen[0]),
    .addr     (bank_addr[0]),
    .din      (wr_data),
    .dout     (bank_dout[0])
  );

  sram_256x32 u_pol_bank1 (
    .clk      (clk),
    .scan_en  (scan_en),
    .rst_n    (rst_n),
    .hold     (macro_hold),
    .released (macro_release),
    .clear_n  (secure_clear_n),
    .men      (bank_men[1]),
    .wen      (bank_wen[1]),
    .addr     (bank_addr[1]),
    .din      (wr_data),
    .dout     (bank_dout[1])
  );

  sram_256x32 u_pol_bank2 (
    .clk      (clk),
    .scan_en  (scan_en),
    .rst_n    (rst_n),
    .hold     (macro_hold),
    .released (macro_release),
    .clear_n  (secure_clear_n),
    .men      (bank_men[2]),
    .wen      (bank_wen[2]),
    .addr     (bank_addr[2]),
    .din      (wr_data),
    .dout     (bank_dout[2])
  );

  sram_256x32 u_pol_bank3 (
    .clk      (clk),
    .scan_en  (scan_en),
    .rst_n    (rst_n),
    .hold     (macro_hold),
    .released (macro_release),
    .clear_n  (secure_clear_n),
    .men      (bank_men[3]),
    .wen      (bank_wen[3]),
    .addr     (bank_addr[3]),
    .din      (wr_data),
    .dout     (bank_dout[3])
  );

  sram_256x32 u_pol_bank4 (
    .clk      (clk),
    .scan_en  (scan_en),
    .rst_n    (rst_n),
    .hold     (macro_hold),
    .released (macro_release),
    .clear_n  (secure_clear_n),
    .men      (bank_men[4]),
    .wen      (bank_wen[4]),
    .addr     (bank_addr[4]),
    .din      (wr_data),
    .dout     (bank_dout[4])
  );

  sram_256x32 u_pol_bank5 (
    .clk      (clk),
    .scan_en  (scan_en),
    .rst_n    (rst_n),
    .hold     (macro_hold),
    .released (macro_release),
    .clear_n  (secure_clear_n),
    .men      (bank_men[5]),
    .wen      (bank_wen[5]),
    .addr     (bank_addr[5]),
    .din      (wr_data),
    .dout     (bank_dout[5])
  );

  sram_256x32 u_pol_bank6 (
    .clk      (clk),
    .scan_en  (scan_en),
    .rst_n    (rst_n),
    .hold     (macro_hold),
    .released (macro_release),
    .clear_n  (secure_clear_n),
    .men      (bank_men[6]),
    .wen      (bank_wen[6]),
    .addr     (bank_addr[6]),
    .din      (wr_data),
    .dout     (bank_dout[6])
  );

  sram_256x32 u_pol_bank7 (
    .clk      (clk),
    .scan_en  (scan_en),
    .rst_n    (rst_n),
    .hold     (macro_hold),
    .released (macro_release),
    .clear_n  (secure_clear_n),
    .men      (bank_men[7]),
    .wen      (bank_wen[7]),
    .addr     (bank_addr[7]),
    .din      (wr_data),
    .dout     (bank_dout[7])
  );

  // ==========================================================================
  // Read data return
  // ==========================================================================

  logic [3:0] rx_select_d1;
  logic [3:0] rx_select_d2;
  logic [3:0] tx_select_d1;
  logic [3:0] tx_select_d2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_select_d1 <= '0;
      rx_select_d2 <= '0;
      tx_select_d1 <= '0;
      tx_select_d2 <= '0;
    end else begin
      rx_select_d1 <= bank_read[3:0];
      rx_select_d2 <= rx_select_d1;
      tx_select_d1 <= bank_read[7:4];
      tx_select_d2 <= tx_select_d1;
    end
  end

  always_comb begin
    rx_rd_data = '0;
    tx_rd_data = '0;
    for (int b = 0; b < 4; b++) begin
      rx_rd_data = rx_rd_data | (bank_dout[b] & {32{rx_select_d2[b]}});
      tx_rd_data = tx_rd_data | (bank_dout[4 + b] & {32{tx_select_d2[b]}});
    end
  end

  // ==========================================================================
  // Filled flags
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_filled <= '0;
    end else begin
      for (int b = 0; b < 8; b++) begin
        if (bank_write[b] && wr_addr == 8'hff) begin
          bank_filled[b] <= 1'b1;
        end else if (fill_begin && fill_begin_bank == 3'(b)) begin
          bank_filled[b] <= 1'b0;
        end else if (b < 4 && round_start) begin
          bank_filled[b] <= 1'b0;
        end else if (b >= 4 && tx_clear) begin
          bank_filled[b] <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  assert property (@(posedge clk) disable iff (!rst_n) (bank_write & bank_read) == 8'h00);

endmodule
