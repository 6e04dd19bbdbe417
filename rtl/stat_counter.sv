// ============================================================================
// stat_counter.sv
// One live counter with its held copy
// ============================================================================

module stat_counter #(
  parameter int WIDTH = 48
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             restart,
  input  logic [6:0]       increment,
  output logic [WIDTH-1:0] live,
  output logic [WIDTH-1:0] held
);

  // A 12-bit add, then 6-bit blocks that carry when every block below them is
  // full. The full flags are registered with the count so the carry never
  // ripples through the whole width in one cycle.
  localparam int LOW    = 12;
  localparam int BLOCK  = 6;
  localparam int BLOCKS = (WIDTH - LOW + BLOCK - 1) / BLOCK;
  localparam int FULL   = LOW + BLOCK * BLOCKS;

  logic [FULL-1:0]   count;
  logic [FULL-1:0]   next;
  logic [BLOCKS-1:0] block_full;
  logic [BLOCKS-1:0] block_carry;
  logic [LOW:0]      low_sum;
  logic              carry;

  assign low_sum = {1'b0, restart ? '0 : count[LOW-1:0]} + (LOW + 1)'(increment);

  always_comb begin
    carry = low_sum[LOW] & ~restart;
    for (int j = 0; j < BLOCKS; j++) begin
      block_carry[j] = carry;
      carry          = carry & block_full[j];
    end
    next[LOW-1:0] = low_sum[LOW-1:0];
    for (int j = 0; j < BLOCKS; j++) begin
      next[LOW+BLOCK*j +: BLOCK] = (restart ? '0 : count[LOW+BLOCK*j +: BLOCK]) + BLOCK'(block_carry[j]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count      <= '0;
      block_full <= '0;
      held       <= '0;
    end else begin
      count <= next;
      for (int j = 0; j < BLOCKS; j++) begin
        block_full[j] <= &next[LOW+BLOCK*j +: BLOCK];
      end
      if (restart) begin
        held <= count[WIDTH-1:0];
      end
    end
  end

  assign live = count[WIDTH-1:0];

endmodule
