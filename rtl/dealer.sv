// ============================================================================
// dealer.sv
// Block placement and the sample write bus
// ============================================================================

module dealer
  import amakihi_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       clear,
  input  logic [BEAT_BITS-1:0]       beat_data,
  input  logic                       accept,
  input  logic [2:0]                 payload_row,
  input  logic                       payload_next,
  input  logic                       head_write,
  input  logic                       tail_write,
  input  logic                       start,
  input  logic [2:0]                 start_real,
  input  logic                       start_head_fill,
  output logic                       sw_clear,
  output logic [BEAT_BITS-1:0]       sw_data,
  output logic [PARTITIONS-1:0][3:0] sw_we,
  output logic [PARTITIONS-1:0][6:0] sw_addr,
  output logic [PARTITIONS-1:0]      sw_start,
  output logic [4:0]                 sw_slot,
  output logic [6:0]                 sw_block,
  output logic                       sw_head_fill,
  output logic [2:0]                 sw_real
);

  localparam int ENGINE_BITS = $clog2(ENGINES);
  localparam int SLOT_ROWS   = PAYLOAD_ROWS + 1;

  // Placement of the open block (or of the next block to open when idle)
  logic [1:0]             open_partition;
  logic [ENGINE_BITS-1:0] open_engine;
  logic                   open_buffer;
  logic [6:0]             open_tag;
  logic [6:0]             open_base;

  // Placement of the block after it
  logic [1:0]             next_partition;
  logic [ENGINE_BITS-1:0] next_engine;
  logic                   next_buffer;
  logic [6:0]             next_tag;
  logic [6:0]             next_base;

  // Placement of the block after that, loaded on every start
  logic                   round_end;
  logic                   engine_end;
  logic [1:0]             after_partition;
  logic [ENGINE_BITS-1:0] after_engine;
  logic                   after_buffer;
  logic [6:0]             after_tag;
  logic [6:0]             after_base;

  logic [3:0]             open_we;
  logic [2:0]             open_row;
  logic [3:0]             next_we;
  logic [2:0]             next_row;

  // ==========================================================================
  // Block placement
  // ==========================================================================

  assign round_end       = next_partition == 2'(PARTITIONS - 1);
  assign engine_end      = next_engine == ENGINE_BITS'(ENGINES - 1);
  assign after_partition = next_partition + 2'd1;
  assign after_engine    = !round_end ? next_engine : (engine_end ? '0 : next_engine + 1'b1);
  assign after_buffer    = next_buffer ^ (round_end && engine_end);
  assign after_tag       = next_tag + 7'(round_end);
  assign after_base      = 7'(SLOT_ROWS) * 7'({after_engine, after_buffer});

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      open_partition <= 2'd0;
      open_engine    <= '0;
      open_buffer    <= 1'b0;
      open_tag       <= 7'd0;
      open_base      <= 7'd0;
      next_partition <= 2'd1;
      next_engine    <= '0;
      next_buffer    <= 1'b0;
      next_tag       <= 7'd0;
      next_base      <= 7'd0;
    end else if (start) begin
      open_partition <= next_partition;
      open_engine    <= next_engine;
      open_buffer    <= next_buffer;
      open_tag       <= next_tag;
      open_base      <= next_base;
      next_partition <= after_partition;
      next_engine    <= after_engine;
      next_buffer    <= after_buffer;
      next_tag       <= after_tag;
      next_base      <= after_base;
    end
  end

  // ==========================================================================
  // Write lanes
  // ==========================================================================

  // A tail goes to SRAMs 0 and 1 of the open block and a head to SRAMs 2 and
  // 3 of the next one, both at row 0. The two blocks always sit in different
  // partitions, so each partition takes at most one address per cycle.
  always_comb begin
    open_we  = 4'b0000;
    open_row = payload_row;
    next_we  = 4'b0000;
    next_row = 3'd0;
    if (tail_write) begin
      open_we  = 4'b0011;
      open_row = 3'd0;
    end else if (accept) begin
      open_we = 4'b1111;
    end
    if (payload_next) begin
      next_we  = 4'b1111;
      next_row = payload_row;
    end else if (head_write) begin
      next_we = 4'b1100;
    end
  end

  // ==========================================================================
  // Bus registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    sw_data      <= beat_data;
    sw_slot      <= 5'({open_engine, open_buffer});
    sw_block     <= open_tag;
    sw_head_fill <= start_head_fill;
    sw_real      <= start_real;
    sw_clear     <= rst || clear;
  end

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_partition
    logic open_here;
    logic next_here;

    assign open_here = open_partition == 2'(p);
    assign next_here = next_partition == 2'(p);

    always_ff @(posedge clk) begin
      sw_addr[p] <= next_here ? next_base + 7'(next_row) : open_base + 7'(open_row);
      if (rst || clear) begin
        sw_we[p]    <= 4'b0000;
        sw_start[p] <= 1'b0;
      end else begin
        sw_we[p]    <= (open_here ? open_we : 4'b0000) | (next_here ? next_we : 4'b0000);
        sw_start[p] <= start && open_here;
      end
    end
  end

endmodule
