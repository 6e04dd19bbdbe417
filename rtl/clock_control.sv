// ============================================================================
// clock_control.sv
// Measurement sequence and the six region enables
// ============================================================================

module clock_control
  import amakihi_pkg::*;
(
  input  logic       clk,
  input  logic       cfg_reset,
  input  logic       core_reset_sync,
  input  logic       start_request,
  input  logic       stop_request,
  input  logic       stat_open,
  input  logic       dist_idle,
  input  logic       stat_drained,
  input  logic       swap_busy,
  output logic [1:0] state,
  output logic       banks_final,
  output logic [5:0] region_enable,
  output logic       core_reset,
  output logic       stat_clocked,
  output logic       start_taken,
  output logic       measuring,
  output logic       meas_clear,
  output logic       meas_run
);

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam logic [1:0] IDLE     = 2'd0;
  localparam logic [1:0] STARTING = 2'd1;
  localparam logic [1:0] RUNNING  = 2'd2;
  localparam logic [1:0] STOPPING = 2'd3;

  localparam int STAT = 5;

  // PREAMBLE is given in core cycles, and this unit counts cfg cycles.
  localparam int PREAMBLE_CYCLES = (PREAMBLE + 1) / 2;

  // A stop lets the regions run for the latency N first, so every accepted
  // beat has reached the checker, and then waits for DIST idle and STAT
  // drained. These must hold for SETTLE_CYCLES cfg cycles in a row, to cover
  // the last beat's trip from the checker into the statistics pre-counters.
  localparam int FLUSH_CYCLES  = (LATENCY + 1) / 2;
  localparam int SETTLE_CYCLES = 4;
  localparam int CLOSE_COUNT   = FLUSH_CYCLES + SETTLE_CYCLES - 1;

  // The regions stay open for this many cfg cycles after the core reset ends,
  // so the partitions see their clear fall through the band pipelines.
  localparam int TAIL_CYCLES = 4;

  localparam int COUNT_BITS = $clog2(PREAMBLE_CYCLES + CLOSE_COUNT + 1);
  localparam int TAIL_BITS  = $clog2(TAIL_CYCLES + 1);

  logic                  reset_now;
  logic                  force_open;
  logic                  quiet;
  logic                  closing;
  logic [COUNT_BITS-1:0] count;
  logic [TAIL_BITS-1:0]  tail;
  logic                  stat_settling;
  logic                  start_held;
  logic                  stop_held;
  logic                  preamble_end;

  // ==========================================================================
  // Core reset
  // ==========================================================================

  // A cfg reset also resets the core, because the core cannot be left running
  // without its enables and sequence state.
  assign reset_now  = cfg_reset || core_reset_sync;
  assign force_open = reset_now || core_reset || tail != '0;

  always_ff @(posedge clk) begin
    core_reset <= reset_now;
  end

  always_ff @(posedge clk) begin
    if (reset_now) begin
      tail <= TAIL_BITS'(TAIL_CYCLES);
    end else if (tail != '0) begin
      tail <= tail - 1'b1;
    end
  end

  // STAT clears its histogram banks after a reset, so it stays open until it
  // reports drained.
  always_ff @(posedge clk) begin
    if (reset_now) begin
      stat_settling <= 1'b1;
    end else if (!core_reset && tail == '0 && stat_drained) begin
      stat_settling <= 1'b0;
    end
  end

  assign stat_clocked = region_enable[STAT] && !core_reset;

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // A START during a stop sequence is held until the sequence ends, and a
  // STOP during the preamble until the preamble ends, so no command is lost.
  assign start_taken  = (start_request || start_held) && state == IDLE && !reset_now && !core_reset;
  assign preamble_end = state == STARTING && count == COUNT_BITS'(PREAMBLE_CYCLES - 1);
  assign measuring    = state != IDLE;
  assign quiet        = dist_idle && stat_drained && !swap_busy;
  assign closing      = state == STOPPING && quiet && count == COUNT_BITS'(CLOSE_COUNT);

  always_ff @(posedge clk) begin
    if (reset_now) begin
      state       <= IDLE;
      banks_final <= 1'b0;
      meas_clear  <= 1'b0;
      meas_run    <= 1'b0;
      count       <= '0;
      start_held  <= 1'b0;
      stop_held   <= 1'b0;
    end else begin
      meas_clear <= 1'b0;
      case (state)
        IDLE: begin
          if (start_taken) begin
            state       <= STARTING;
            banks_final <= 1'b0;
            meas_clear  <= 1'b1;
            count       <= '0;
            start_held  <= 1'b0;
            stop_held   <= stop_request;
          end
        end
        STARTING: begin
          count <= count + 1'b1;
          if (stop_request) begin
            stop_held <= 1'b1;
          end
          if (preamble_end && (stop_request || stop_held)) begin
            state     <= STOPPING;
            count     <= '0;
            stop_held <= 1'b0;
          end else if (preamble_end) begin
            state    <= RUNNING;
            meas_run <= 1'b1;
          end
        end
        RUNNING: begin
          count <= '0;
          if (stop_request) begin
            state    <= STOPPING;
            meas_run <= 1'b0;
          end
        end
        default: begin
          if (start_request) begin
            start_held <= 1'b1;
          end
          if (count < COUNT_BITS'(FLUSH_CYCLES)) begin
            count <= count + 1'b1;
          end else if (!quiet) begin
            count <= COUNT_BITS'(FLUSH_CYCLES);
          end else if (count == COUNT_BITS'(CLOSE_COUNT)) begin
            state       <= IDLE;
            banks_final <= 1'b1;
            count       <= '0;
          end else begin
            count <= count + 1'b1;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Region enables
  // ==========================================================================

  // All six open together at a start and close together at the end of a stop.
  always_ff @(posedge clk) begin
    if (force_open) begin
      region_enable <= '1;
    end else if (start_taken) begin
      region_enable <= '1;
    end else if (state == IDLE) begin
      region_enable <= {stat_open || stat_settling, 5'b0};
    end else if (closing) begin
      region_enable <= {stat_open, 5'b0};
    end else begin
      region_enable <= '1;
    end
  end

endmodule
