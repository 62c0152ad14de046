// ============================================================================
// rst_sync.sv  Reset synchronizer with scan bypass
// ============================================================================

module rst_sync (
  input  logic clk,
  input  logic rst_n_in,                // asynchronous assert, synchronous release
  input  logic scan_mode,               // 1: rst_n_out follows rst_n_in
  input  logic hold,                    // test flag, holds both stages in reset
  output logic rst_n_out,
  output logic sync_rst_n               // stage2, without the bypass
);

  // The stages stay in reset while the test flag is set. When scan_mode
  // falls, the flag clears and the output turns to stage2, which is still
  // low, so the domain leaves reset only through the two stages.
  logic stage_rst_n;

  assign stage_rst_n = rst_n_in & ~hold;

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge stage_rst_n) begin
    if (!stage_rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  assign rst_n_out  = scan_mode ? rst_n_in : stage2;
  assign sync_rst_n = stage2;

endmodule
