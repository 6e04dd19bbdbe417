// ============================================================================
// overrun_count.sv
// Count of engine overrun pulses from the partitions
// ============================================================================

module overrun_count
  import amakihi_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  clear,
  input  logic [PARTITIONS-1:0] dr_overrun,
  output logic [31:0]           overruns
);

  logic [PARTITIONS-1:0] overrun;
  logic [2:0]            pulses;
  logic [15:0]           low_sum;
  logic                  near_wrap;
  logic                  low_wraps;

  // The inputs and their count are registered on their own. The upper half
  // of the count steps on a registered flag that the lower half is within
  // eight of wrapping, so no carry chain is longer than 16 bits.
  assign low_sum   = overruns[15:0] + 16'(pulses);
  assign low_wraps = near_wrap && 4'(overruns[2:0]) + 4'(pulses) > 4'd7;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      overrun   <= '0;
      pulses    <= 3'd0;
      near_wrap <= 1'b0;
      overruns  <= '0;
    end else begin
      overrun        <= dr_overrun;
      pulses         <= 3'($countones(overrun));
      near_wrap      <= &low_sum[15:3];
      overruns[15:0] <= low_sum;
      if (low_wraps) begin
        overruns[31:16] <= overruns[31:16] + 16'd1;
      end
    end
  end

endmodule
