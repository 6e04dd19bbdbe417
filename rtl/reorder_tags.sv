// ============================================================================
// reorder_tags.sv
// Written-word tags beside the reorder SRAMs
// ============================================================================

module reorder_tags
  import amakihi_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       clear,
  input  logic [PARTITIONS-1:0]      write_valid,
  input  logic [PARTITIONS-1:0][4:0] write_slot,
  input  logic [PARTITIONS-1:0][1:0] write_epoch,
  input  logic [PARTITIONS-1:0][2:0] write_count,
  input  logic [6:0]                 read_index,
  output logic [1:0]                 read_epoch,
  output logic [2:0]                 read_count
);

  // Entry 32p + s belongs to partition p and is written only by its bus
  logic [32*PARTITIONS-1:0][1:0] epoch;
  logic [32*PARTITIONS-1:0][2:0] count;

  // ==========================================================================
  // Tag writes
  // ==========================================================================

  // The epoch needs no reset because a zero count never reads as present.
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_bank
    for (genvar s = 0; s < 32; s++) begin : g_entry
      logic hit;

      assign hit = write_valid[p] && write_slot[p] == 5'(s);

      always_ff @(posedge clk) begin
        if (hit) begin
          epoch[32*p + s] <= write_epoch[p];
        end
        if (rst || clear) begin
          count[32*p + s] <= 3'd0;
        end else if (hit) begin
          count[32*p + s] <= write_count[p];
        end
      end
    end
  end

  // ==========================================================================
  // Tag read
  // ==========================================================================

  always_ff @(posedge clk) begin
    read_epoch <= epoch[read_index];
    read_count <= count[read_index];
  end

endmodule
