// ============================================================================
// ingress.sv
// Sample pin registers, block tracking and link loss
// ============================================================================

module ingress
  import amakihi_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 clear,
  input  logic                 meas_run,
  input  logic                 smp_valid,
  input  logic [BEAT_BITS-1:0] smp_data,
  output logic [BEAT_BITS-1:0] beat_data,
  output logic                 accept,
  output logic [2:0]           payload_row,
  output logic                 payload_next,
  output logic                 head_write,
  output logic                 tail_write,
  output logic                 start,
  output logic [2:0]           start_real,
  output logic                 start_head_fill,
  output logic                 block_open,
  output logic [31:0]          beat_count,
  output logic [31:0]          missing_beat_count,
  output logic [31:0]          link_loss_count
);

  localparam int GAP_BITS = $clog2(LINK_GAP);

  logic                pin_valid;
  logic                run;
  logic [2:0]          rows;
  logic [GAP_BITS-1:0] gap;
  logic                head_fill;
  logic                waiting;
  logic                stop_close;
  logic                loss_close;
  logic [2:0]          missing_rows;
  logic [2:0][2:0]     count_step;
  logic [2:0][31:0]    count_total;

  // ==========================================================================
  // Pin registers
  // ==========================================================================

  // meas_run comes from cfg_clk over a timed 2:1 path and is registered once
  // here, so a stop takes effect one core cycle after the level changes.
  always_ff @(posedge clk) begin
    beat_data <= smp_data;
    if (rst) begin
      pin_valid <= 1'b0;
      run       <= 1'b0;
    end else begin
      pin_valid <= smp_valid;
      run       <= meas_run;
    end
  end

  // ==========================================================================
  // Block tracking
  // ==========================================================================

  // rows counts the payload beats of the open block (0 when idle, 5 when the
  // block waits for its tail). gap counts the empty cycles since the last beat.
  assign accept     = pin_valid && run && !rst && !clear;
  assign block_open = rows != 3'd0;
  assign waiting    = rows == 3'(PAYLOAD_ROWS);
  assign stop_close = block_open && !run && !rst && !clear;
  assign loss_close = block_open && run && !accept && !rst && !clear && gap == GAP_BITS'(LINK_GAP - 1);

  // Requests to the dealer
  assign payload_row     = (waiting || !block_open) ? 3'd1 : rows + 3'd1;
  assign payload_next    = accept && waiting;
  assign head_write      = accept && rows == 3'(PAYLOAD_ROWS - 1);
  assign tail_write      = accept && waiting;
  assign start           = (accept && waiting) || stop_close || loss_close;
  assign start_real      = accept ? 3'(PAYLOAD_ROWS + 1) : rows;
  assign start_head_fill = head_fill;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      rows      <= 3'd0;
      gap       <= '0;
      head_fill <= 1'b0;
    end else if (accept) begin
      rows      <= payload_row;
      gap       <= '0;
      head_fill <= !block_open || (!waiting && head_fill);
    end else if (stop_close || loss_close) begin
      rows <= 3'd0;
    end else if (block_open) begin
      gap <= gap + 1'b1;
    end
  end

  // ==========================================================================
  // Counters
  // ==========================================================================

  // A stop close is not a link loss and adds no missing beats.
  assign missing_rows  = 3'(PAYLOAD_ROWS) - rows;
  assign count_step[0] = 3'(accept);
  assign count_step[1] = loss_close ? missing_rows : 3'd0;
  assign count_step[2] = 3'(loss_close);

  // Each step is registered, and each count is kept as two 16-bit halves.
  // The upper half steps on a registered flag that the lower half is within
  // eight of wrapping, so no carry chain is longer than 16 bits.
  for (genvar i = 0; i < 3; i++) begin : g_count
    logic [2:0]  step;
    logic [15:0] low_sum;
    logic        near_wrap;
    logic        low_wraps;

    assign low_sum   = count_total[i][15:0] + 16'(step);
    assign low_wraps = near_wrap && 4'(count_total[i][2:0]) + 4'(step) > 4'd7;

    always_ff @(posedge clk) begin
      if (rst || clear) begin
        step           <= 3'd0;
        near_wrap      <= 1'b0;
        count_total[i] <= '0;
      end else begin
        step                 <= count_step[i];
        near_wrap            <= &low_sum[15:3];
        count_total[i][15:0] <= low_sum;
        if (low_wraps) begin
          count_total[i][31:16] <= count_total[i][31:16] + 16'd1;
        end
      end
    end
  end

  assign beat_count         = count_total[0];
  assign missing_beat_count = count_total[1];
  assign link_loss_count    = count_total[2];

endmodule
