// ============================================================================
// mlse_engine.sv
// Four-state PAM4 Viterbi engine
// ============================================================================

module mlse_engine
  import amakihi_pkg::*;
(
  input  logic        clk,
  input  logic        test_enable,
  input  logic        clear,
  input  logic        start,
  input  logic [6:0]  start_block,
  input  logic        start_head_fill,
  input  logic [2:0]  start_real,
  input  logic [95:0] targets,
  input  logic        smp_valid,
  input  logic [7:0]  smp_index,
  input  logic [5:0]  smp_value,
  output logic        out_req,
  output logic        out_upper,
  output logic [2:0]  out_word,
  output logic [6:0]  out_block,
  output logic [31:0] out_data,
  output logic [5:0]  out_sample,
  output logic        out_fill,
  input  logic        out_grant
);

  logic             shadow_clk;
  logic             active_clk;
  logic             input_valid;
  logic [7:0]       input_index;
  logic [5:0]       input_value;
  logic             input_first;
  logic             input_last;
  logic             input_head_fill;
  logic             input_filled;
  logic [7:0]       payload_index;
  logic [6:0]       shadow_block;
  logic             shadow_head_fill;
  logic [2:0]       shadow_real;
  logic [6:0]       active_block;
  logic             active_head_fill;
  logic [2:0]       active_real;
  logic [3:0]       stage_valid;
  logic [3:0]       stage_first;
  logic             sample_filled;
  logic [5:0]       sample_value;
  logic [5:0]       beat_sample;
  logic [15:0][5:0] branch_metric;
  logic [1:0]       decision;

  // ==========================================================================
  // Input registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (clear) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= smp_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_index <= smp_index;
    input_value <= smp_value;
  end

  assign input_first = input_valid && input_index == 8'd0;

  // ==========================================================================
  // Shadow and active sets
  // ==========================================================================

  // Local gates, one a set
  clock_gate u_local_gate_shadow (
    .clk         (clk),
    .enable      (start),
    .test_enable (test_enable),
    .gated_clk   (shadow_clk)
  );

  clock_gate u_local_gate_active (
    .clk         (clk),
    .enable      (input_first),
    .test_enable (test_enable),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge shadow_clk) begin
    shadow_block     <= start_block;
    shadow_head_fill <= start_head_fill;
    shadow_real      <= start_real;
  end

  always_ff @(posedge active_clk) begin
    active_block     <= shadow_block;
    active_head_fill <= shadow_head_fill;
    active_real      <= shadow_real;
  end

  // ==========================================================================
  // Sample stage
  // ==========================================================================

  // Symbol 0 still sees the shadow fields, because the swap takes effect
  // at the end of its cycle.
  assign input_head_fill = input_index == 8'd0 ? shadow_head_fill : active_head_fill;
  assign payload_index   = input_index - 8'(HEAD_LEN);
  assign input_filled    = input_index < 8'(HEAD_LEN) ? input_head_fill : payload_index[7:5] >= active_real;
  assign input_last      = input_valid && input_index >= 8'(HEAD_LEN) && payload_index[4:0] == 5'd31;

  always_ff @(posedge clk) begin
    sample_filled <= input_filled;
    sample_value  <= input_value;
  end

  // Sample of beat symbol 31, sent with the upper half
  always_ff @(posedge clk) begin
    if (input_last) begin
      beat_sample <= input_value;
    end
  end

  // Stage flags: sample, branch metric, path metric, survivor
  always_ff @(posedge clk) begin
    if (clear) begin
      stage_valid <= '0;
      stage_first <= '0;
    end else begin
      stage_valid <= {stage_valid[2:0], input_valid};
      stage_first <= {stage_first[2:0], input_first};
    end
  end

  // ==========================================================================
  // Branch metrics
  // ==========================================================================

  engine_branch u_branch (
    .clk           (clk),
    .shadow_clk    (shadow_clk),
    .active_clk    (active_clk),
    .targets       (targets),
    .sample        (sample_value),
    .filled        (sample_filled),
    .branch_metric (branch_metric)
  );

  // ==========================================================================
  // Add-compare-select
  // ==========================================================================

  engine_acs u_acs (
    .clk           (clk),
    .restart       (stage_first[0]),
    .branch_metric (branch_metric),
    .decision      (decision)
  );

  // ==========================================================================
  // Packing and return
  // ==========================================================================

  engine_pack u_pack (
    .clk            (clk),
    .test_enable    (test_enable),
    .clear          (clear),
    .survivor_valid (stage_valid[3]),
    .survivor_first (stage_first[3]),
    .decision       (decision),
    .block          (active_block),
    .real_units     (active_real),
    .beat_sample    (beat_sample),
    .out_req        (out_req),
    .out_upper      (out_upper),
    .out_word       (out_word),
    .out_block      (out_block),
    .out_data       (out_data),
    .out_sample     (out_sample),
    .out_fill       (out_fill),
    .out_grant      (out_grant)
  );

endmodule
