// ============================================================================
// kit_icg_model.sv
// Clock gate cell model for Icarus runs
// ============================================================================

// The kit ships no simulation view of the low-Vt clock gate, so the four-state
// reset run uses this one: a latch open while CLK is low, then an AND.
module ICGx4_ASAP7_75t_L (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latched;

  always_latch
    if (!CLK)
      enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;

endmodule
