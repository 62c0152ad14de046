// ============================================================================
// test_ctrl.sv   Test entry flag, secure clear and shift enable
// ============================================================================

module test_ctrl (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  input  logic scan_en,
  output logic scan_shift,
  output logic test_flag,
  output logic secure_clear_n,
  output logic macro_hold
);

  // Entry request
  logic entry;

  sg13g2_and2_1 u_entry_gate (
    .A (scan_en),
    .B (scan_mode),
    .X (entry)
  );

  // Test flag
  // The flag sets on the second clk_core edge with scan_en high, so the
  // clear has held the secure set for a whole cycle before any flop shifts.
  // Both flops leave reset only with scan_mode high, and the fall of
  // scan_mode resets them with every synchronizer that the flag holds.
  logic flag_rst_n;
  logic armed;

  assign flag_rst_n = rst_n & scan_mode;

  always_ff @(posedge clk or negedge flag_rst_n) begin
    if (!flag_rst_n) begin
      armed     <= 1'b0;
      test_flag <= 1'b0;
    end else begin
      armed <= scan_en;
      if (armed && scan_en) begin
        test_flag <= 1'b1;
      end
    end
  end

  // Shift enable
  sg13g2_and3_1 u_shift_gate (
    .A (scan_en),
    .B (scan_mode),
    .C (test_flag),
    .X (scan_shift)
  );

  // Secure clear
  // Low from the entry request until the flag sets, and in every capture
  // cycle after it. Kept cells, so that each change of scan_en or of the
  // flag moves the output once.
  logic clear_select;

  sg13g2_xor2_1 u_clear_select (
    .A (scan_en),
    .B (test_flag),
    .X (clear_select)
  );

  sg13g2_nand2_1 u_clear_gate (
    .A (clear_select),
    .B (scan_mode),
    .Y (secure_clear_n)
  );

  // Macro hold
  sg13g2_or2_1 u_hold_gate (
    .A (entry),
    .B (test_flag),
    .X (macro_hold)
  );

endmodule
