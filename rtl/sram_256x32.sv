// ============================================================================
// sram_256x32.sv   Polarity bank SRAM wrapper with read capture
// ============================================================================

module sram_256x32 (
  input  logic        clk,
  input  logic        men,
  input  logic        wen,
  input  logic [7:0]  addr,
  input  logic [31:0] din,
  output logic [31:0] dout
);

  logic [31:0] macro_dout;

  // Macro enables are active high. A_REN is held low on writes to avoid a
  // write-through toggling the output bus.
  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men),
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

  // Capture register
  always_ff @(posedge clk) begin
    dout <= macro_dout;
  end

endmodule
