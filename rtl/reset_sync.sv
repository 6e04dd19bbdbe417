// ============================================================================
// reset_sync.sv
// Reset synchronizer for one clock domain
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic reset
);

  // The pin is inverted ahead of the first stage so that the domain's reset
  // comes straight from a flip-flop.
  sync_cell #(.WIDTH(1)) u_sync (
    .clk (clk),
    .d   (!reset_n),
    .q   (reset)
  );

endmodule
