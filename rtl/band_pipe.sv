// ============================================================================
// band_pipe.sv
// One register stage on a long band wire
// ============================================================================

module band_pipe #(
  parameter int VALID_WIDTH = 1,
  parameter int DATA_WIDTH  = 1
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   clear,
  input  logic [VALID_WIDTH-1:0] valid_in,
  input  logic [DATA_WIDTH-1:0]  data_in,
  output logic [VALID_WIDTH-1:0] valid_out,
  output logic [DATA_WIDTH-1:0]  data_out
);

  // Only the valid bits are cleared, the data bits carry no reset.
  always_ff @(posedge clk) begin
    data_out <= data_in;
    if (rst || clear) begin
      valid_out <= '0;
    end else begin
      valid_out <= valid_in;
    end
  end

endmodule
