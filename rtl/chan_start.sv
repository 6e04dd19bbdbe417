// ============================================================================
// chan_start.sv
// Block start pin registers, engine wait and overrun
// ============================================================================

module chan_start
  import amakihi_pkg::*;
(
  input  logic                    clk,
  input  logic                    clear,
  input  logic                    sw_clear,
  input  logic                    sw_start,
  input  logic [4:0]              sw_slot,
  input  logic [6:0]              sw_block,
  input  logic                    sw_head_fill,
  input  logic [2:0]              sw_real,
  output logic [ENGINES-1:0]      engine_start,
  output logic [ENGINES-1:0][6:0] engine_block,
  output logic [ENGINES-1:0]      engine_head_fill,
  output logic [ENGINES-1:0][2:0] engine_real,
  output logic [ENGINES-1:0]      engine_buffer,
  output logic                    overrun
);

  // Cycles left before a new start is allowed
  localparam logic [7:0] BUSY_CYCLES = 8'(BLOCK_LEN);
  localparam logic [7:0] LATE_LIMIT  = 8'(WAIT_LIMIT + 1);

  logic               command_valid;
  logic [4:0]         command_slot;
  logic [6:0]         command_block;
  logic               command_head_fill;
  logic [2:0]         command_real;
  logic [ENGINES-1:0] late_command;

  // ==========================================================================
  // Pin registers
  // ==========================================================================

  // The pin clear gates the command, so a start in the first cycle after
  // sw_clear falls is taken.
  always_ff @(posedge clk) begin
    if (sw_clear) begin
      command_valid <= 1'b0;
    end else begin
      command_valid <= sw_start;
    end
  end

  always_ff @(posedge clk) begin
    command_slot      <= sw_slot;
    command_block     <= sw_block;
    command_head_fill <= sw_head_fill;
    command_real      <= sw_real;
  end

  // ==========================================================================
  // Engine start and wait
  // ==========================================================================

  // A command that finds a start pending replaces it. The pending block is
  // lost and reported as an overrun.
  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    logic [7:0] busy_count;
    logic       pending;
    logic       command_hit;
    logic       launch;
    logic       starting;
    logic [6:0] block;
    logic       head_fill;
    logic [2:0] real_units;
    logic       buffer;

    assign command_hit     = command_valid && command_slot[4:1] == 4'(e);
    assign launch          = busy_count <= 8'd1 && (pending || command_hit);
    assign late_command[e] = command_hit && (pending || busy_count > LATE_LIMIT);

    always_ff @(posedge clk) begin
      if (clear) begin
        starting   <= 1'b0;
        pending    <= 1'b0;
        busy_count <= '0;
      end else begin
        starting <= launch;

        if (command_hit) begin
          pending <= !launch;
        end else if (launch) begin
          pending <= 1'b0;
        end

        if (launch) begin
          busy_count <= BUSY_CYCLES;
        end else if (busy_count != 8'd0) begin
          busy_count <= busy_count - 8'd1;
        end
      end
    end

    // Block fields stay in place for the engine and the feed to take at start
    always_ff @(posedge clk) begin
      if (command_hit) begin
        block      <= command_block;
        head_fill  <= command_head_fill;
        real_units <= command_real;
        buffer     <= command_slot[0];
      end
    end

    assign engine_start[e]     = starting;
    assign engine_block[e]     = block;
    assign engine_head_fill[e] = head_fill;
    assign engine_real[e]      = real_units;
    assign engine_buffer[e]    = buffer;
  end

  assign overrun = |late_command;

endmodule
