// ============================================================================
// valid_delay.sv
// Accepted-beat delay line with block and resync marks
// ============================================================================

module valid_delay
  import amakihi_pkg::*;
#(
  // The reorder read and the checker add five register stages after the tap
  parameter int DELAY = LATENCY - 5
) (
  input  logic clk,
  input  logic rst,
  input  logic clear,
  input  logic accept,
  input  logic block_open,
  input  logic dec_valid,
  output logic beat_valid,
  output logic beat_first,
  output logic beat_resync,
  output logic dist_idle
);

  localparam int FLUSH_BITS  = $clog2(DELAY);
  localparam int QUIET_BITS  = $clog2(LINK_GAP + 1);
  localparam int FLIGHT_BITS = $clog2(LATENCY + 2);

  logic [DELAY-2:0]       line;
  logic [FLUSH_BITS-1:0]  flush;
  logic                   emerging;
  logic [QUIET_BITS-1:0]  quiet;
  logic [2:0]             row;
  logic                   resync_now;
  logic                   first_now;
  logic [FLIGHT_BITS-1:0] in_flight;

  // ==========================================================================
  // Delay line
  // ==========================================================================

  // The line carries no reset, so after a reset or clear its output is
  // masked until every stage that held an older beat has shifted out.
  always_ff @(posedge clk) begin
    line <= {line[DELAY-3:0], accept};
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      flush <= FLUSH_BITS'(DELAY - 1);
    end else if (flush != '0) begin
      flush <= flush - 1'b1;
    end
  end

  assign emerging = line[DELAY-2] && flush == '0;

  // ==========================================================================
  // Block and resync marks
  // ==========================================================================

  // The ingress closes a block after LINK_GAP empty cycles and starts a block
  // every PAYLOAD_ROWS beats, so both marks follow from the delayed pattern.
  assign resync_now = emerging && quiet == QUIET_BITS'(LINK_GAP);
  assign first_now  = emerging && (resync_now || row == 3'(PAYLOAD_ROWS));

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      quiet <= QUIET_BITS'(LINK_GAP);
      row   <= 3'd0;
    end else if (emerging) begin
      quiet <= '0;
      row   <= first_now ? 3'd1 : row + 3'd1;
    end else if (quiet != QUIET_BITS'(LINK_GAP)) begin
      quiet <= quiet + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      beat_valid  <= 1'b0;
      beat_first  <= 1'b0;
      beat_resync <= 1'b0;
    end else begin
      beat_valid  <= emerging;
      beat_first  <= first_now;
      beat_resync <= resync_now;
    end
  end

  // ==========================================================================
  // Idle status
  // ==========================================================================

  // A beat counts as in flight from its acceptance until dec_valid shows it.
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      in_flight <= '0;
      dist_idle <= 1'b1;
    end else begin
      if (accept && !dec_valid) begin
        in_flight <= in_flight + 1'b1;
      end else if (dec_valid && !accept) begin
        in_flight <= in_flight - 1'b1;
      end
      dist_idle <= !accept && !block_open && in_flight == '0 && !dec_valid;
    end
  end

endmodule
