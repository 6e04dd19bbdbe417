// ============================================================================
// clock_gate.sv
// Clock gate on the kit ICG cell
// ============================================================================

module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // The kit cell is instantiated by name so that synthesis keeps a real
  // latch-based gate in front of each gated tree.
  ICGx4_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
