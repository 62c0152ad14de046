// ============================================================================
// sram_256x32.sv   Polarity bank SRAM wrapper with read capture
// ============================================================================

module sram_256x32 (
  input  logic        clk,
  input  logic        scan_en,
  // The reset also disables the assertion below, which lint counts as a
  // synchronous use.
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        hold,
  input  logic        released,
  input  logic        clear_n,
  input  logic        men,
  input  logic        wen,
  input  logic [7:0]  addr,
  input  logic [31:0] din,
  output logic [31:0] dout
);

  logic [31:0] macro_dout;

  // Test hold
  // In test mode and until the core synchronizer releases, the macro is
  // never enabled, whatever the scan chains hold.
  logic macro_men;

  assign macro_men = men & ~hold & released;

  // Macro enables are active high. A_REN is held low on writes to avoid a
  // write-through toggling the output bus.
  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (macro_men),
    .A_WEN       (wen),
    .A_REN       (~wen),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'h00),
    .A_BIST_DIN  (32'h0),
    .A_BIST_BM   (32'h0)
  );

  // Read flag
  logic read_issued;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
    end else begin
      read_issued <= macro_men & ~wen;
    end
  end

  // Capture register
  logic capture_clk;

  cg_icg u_cg_capture (
    .clk         (clk),
    .enable      (read_issued),
    .test_enable (scan_en),
    .gclk        (capture_clk)
  );

  // Only a read opens the gate
  assert property (@(posedge clk) disable iff (!rst_n) read_issued |-> $past(men && !wen));

  // The macro output changes only on a read, so dout takes it in the cycle
  // after each read and holds it otherwise, as when it was loaded every cycle.
  // The capture holds polarity, so it belongs to the secure set.
  always_ff @(posedge capture_clk or negedge clear_n) begin
    if (!clear_n) begin
      dout <= '0;
    end else begin
      dout <= macro_dout;
    end
  end

endmodule
