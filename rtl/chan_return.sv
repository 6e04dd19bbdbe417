// ============================================================================
// chan_return.sv
// Decision return slot counter and output registers
// ============================================================================

module chan_return
  import amakihi_pkg::*;
(
  input  logic                     clk,
  input  logic                     clear,
  input  logic [ENGINES-1:0]       out_req,
  input  logic [ENGINES-1:0]       out_upper,
  input  logic [ENGINES-1:0][2:0]  out_word,
  input  logic [ENGINES-1:0][6:0]  out_block,
  input  logic [ENGINES-1:0][31:0] out_data,
  input  logic [ENGINES-1:0][5:0]  out_sample,
  input  logic [ENGINES-1:0]       out_fill,
  output logic [ENGINES-1:0]       out_grant,
  input  logic                     overrun,
  output logic                     dr_valid,
  output logic                     dr_upper,
  output logic [2:0]               dr_word,
  output logic [6:0]               dr_block,
  output logic [31:0]              dr_data,
  output logic [5:0]               dr_sample,
  output logic                     dr_fill,
  output logic                     dr_overrun
);

  localparam logic [3:0] LAST_SLOT = 4'(ENGINES - 1);

  // Fields of one half: upper, word, block, data, sample, fill
  localparam int HALF_BITS = 1 + 3 + 7 + 32 + 6 + 1;

  logic [3:0]                         c_loc;
  logic [ENGINES-1:0][HALF_BITS-1:0]  offered;
  logic [HALF_BITS-1:0]               chosen;
  logic                               granted;

  // ==========================================================================
  // Return slot
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (clear) begin
      c_loc <= '0;
    end else if (c_loc == LAST_SLOT) begin
      c_loc <= '0;
    end else begin
      c_loc <= c_loc + 4'd1;
    end
  end

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    assign out_grant[e] = out_req[e] && c_loc == 4'(e);
    assign offered[e]   = {out_upper[e], out_word[e], out_block[e], out_data[e], out_sample[e], out_fill[e]};
  end

  assign granted = |out_grant;
  assign chosen  = offered[c_loc];

  // ==========================================================================
  // Output registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (clear) begin
      dr_valid   <= 1'b0;
      dr_overrun <= 1'b0;
    end else begin
      dr_valid   <= granted;
      dr_overrun <= overrun;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      dr_upper  <= 1'b0;
      dr_word   <= '0;
      dr_block  <= '0;
      dr_data   <= '0;
      dr_sample <= '0;
      dr_fill   <= 1'b0;
    end else if (granted) begin
      {dr_upper, dr_word, dr_block, dr_data, dr_sample, dr_fill} <= chosen;
    end
  end

endmodule
