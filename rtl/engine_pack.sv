// ============================================================================
// engine_pack.sv
// Decision packing and half-word holding register
// ============================================================================

module engine_pack
  import amakihi_pkg::*;
(
  input  logic        clk,
  input  logic        test_enable,
  input  logic        clear,
  input  logic        survivor_valid,
  input  logic        survivor_first,
  input  logic [1:0]  decision,
  input  logic [6:0]  block,
  input  logic [2:0]  real_units,
  input  logic [5:0]  beat_sample,
  output logic        out_req,
  output logic        out_upper,
  output logic [2:0]  out_word,
  output logic [6:0]  out_block,
  output logic [31:0] out_data,
  output logic [5:0]  out_sample,
  output logic        out_fill,
  input  logic        out_grant
);

  // The decision for block symbol i arrives with step i + 15, so the first
  // payload symbol is decided at step 31.
  localparam int         SURVIVOR_DEPTH = 16;
  localparam logic [7:0] PAYLOAD_STEP   = 8'(HEAD_LEN + SURVIVOR_DEPTH - 1);
  localparam logic [7:0] PAYLOAD_LEN    = 8'(PAYLOAD_ROWS * SYMBOLS);

  logic        decision_valid;
  logic [7:0]  step;
  logic [6:0]  word_block;
  logic [2:0]  word_real;
  logic [29:0] history;
  logic [7:0]  payload_step;
  logic [3:0]  half_index;
  logic        half_done;
  logic        half_filled;
  logic        holding_clk;

  // ==========================================================================
  // Step count
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (clear) begin
      decision_valid <= 1'b0;
      step           <= '0;
    end else begin
      decision_valid <= survivor_valid;
      if (survivor_valid) begin
        step <= survivor_first ? 8'd0 : step + 8'd1;
      end
    end
  end

  // Block fields, taken when symbol 0 reaches the decision stage
  always_ff @(posedge clk) begin
    if (survivor_first) begin
      word_block <= block;
      word_real  <= real_units;
    end
  end

  // ==========================================================================
  // Packing
  // ==========================================================================

  // Decisions within a block come every cycle, so the history shifts
  // without an enable and the 15 entries before a half are always its own.
  always_ff @(posedge clk) begin
    history <= {decision, history[29:2]};
  end

  assign payload_step = step - PAYLOAD_STEP;
  assign half_index   = payload_step[7:4];
  assign half_done    = decision_valid && payload_step[3:0] == 4'd15 && payload_step < PAYLOAD_LEN;
  assign half_filled  = half_index[3:1] >= word_real;

  // ==========================================================================
  // Holding register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (clear) begin
      out_req <= 1'b0;
    end else if (half_done) begin
      out_req <= 1'b1;
    end else if (out_grant) begin
      out_req <= 1'b0;
    end
  end

  // Local gate of the holding register
  clock_gate u_local_gate_holding (
    .clk         (clk),
    .enable      (half_done),
    .test_enable (test_enable),
    .gated_clk   (holding_clk)
  );

  // A filled word returns sample 0, because its sample position was never
  // written and would carry an unknown value to the return bus.
  always_ff @(posedge holding_clk) begin
    out_upper  <= half_index[0];
    out_word   <= half_index[3:1];
    out_block  <= word_block;
    out_data   <= {decision, history};
    out_sample <= half_index[0] && !half_filled ? beat_sample : 6'd0;
    out_fill   <= half_filled;
  end

endmodule
