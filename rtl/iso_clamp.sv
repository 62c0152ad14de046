// ============================================================================
// iso_clamp.sv   Clamp-to-zero isolation for switched outputs
// ============================================================================

module iso_clamp #(
  parameter int WIDTH = 1
) (
  input  logic             iso_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    sg13g2_and2_1 u_and (
      .A (d[i]),
      .B (iso_n),
      .X (q[i])
    );
  end

endmodule
