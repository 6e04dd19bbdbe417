// ============================================================================
// chan_targets.sv
// Target pin registers and the 16-entry target file
// ============================================================================

module chan_targets (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        tgt_valid,
  input  logic [3:0]  tgt_index,
  input  logic [5:0]  tgt_value,
  output logic [95:0] targets
);

  logic             update_valid;
  logic [3:0]       update_index;
  logic [5:0]       update_value;
  logic [15:0][5:0] level;
  logic             file_clk;

  // Nothing here takes sw_clear. The targets survive a measurement start,
  // and an update that arrives beside the clear must not be dropped.

  // ==========================================================================
  // Pin registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    update_valid <= tgt_valid;
    update_index <= tgt_index;
    update_value <= tgt_value;
  end

  // ==========================================================================
  // Target file
  // ==========================================================================

  // Local gate of the file
  clock_gate u_local_gate_targets (
    .clk         (clk),
    .enable      (update_valid),
    .test_enable (test_enable),
    .gated_clk   (file_clk)
  );

  always_ff @(posedge file_clk) begin
    level[update_index] <= update_value;
  end

  assign targets = level;

endmodule
