// ============================================================================
// engine_branch.sv
// Engine target sets and registered branch metrics
// ============================================================================

module engine_branch (
  input  logic             clk,
  input  logic             shadow_clk,
  input  logic             active_clk,
  input  logic [95:0]      targets,
  input  logic [5:0]       sample,
  input  logic             filled,
  output logic [15:0][5:0] branch_metric
);

  logic [95:0]      shadow_targets;
  logic [95:0]      active_targets;
  logic [15:0][5:0] metric;

  // ==========================================================================
  // Target sets
  // ==========================================================================

  // The shadow set is taken when the block starts, and symbol 0 of that block
  // moves it into the active set while the previous tail is still decoded.
  // The two clocks come from the engine's local gates, which open on the
  // block start and on symbol 0.
  always_ff @(posedge shadow_clk) begin
    shadow_targets <= targets;
  end

  always_ff @(posedge active_clk) begin
    active_targets <= shadow_targets;
  end

  // ==========================================================================
  // Branch metrics
  // ==========================================================================

  // Filled symbols carry no metric
  for (genvar t = 0; t < 16; t++) begin : g_metric
    logic [5:0] target;
    logic [6:0] above;
    logic [5:0] below;

    assign target    = active_targets[6*t +: 6];
    assign above     = {1'b0, sample} - {1'b0, target};
    assign below     = target - sample;
    assign metric[t] = filled ? 6'd0 : above[6] ? below : above[5:0];
  end

  always_ff @(posedge clk) begin
    branch_metric <= metric;
  end

endmodule
