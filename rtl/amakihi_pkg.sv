// ============================================================================
// amakihi_pkg.sv
// Shared sizes and timing constants
// ============================================================================

package amakihi_pkg;

  // Engines per partition and partitions
  localparam int ENGINES     = 8;
  localparam int PARTITIONS  = 4;

  // Beat and block geometry
  localparam int SYMBOLS     = 32;
  localparam int SAMPLE_BITS = 6;
  localparam int BEAT_BITS   = SYMBOLS * SAMPLE_BITS;
  localparam int BLOCK_LEN   = 192;
  localparam int HEAD_LEN    = 16;
  localparam int PAYLOAD_ROWS = 5;

  // Input contract and link loss
  localparam int LINK_GAP    = 16;

  // Longest engine start wait under the input contract, LINK_GAP plus the
  // three missing rows a link loss may still owe the rate limit
  localparam int WAIT_LIMIT  = 64;

  // Cycles from the measurement clear to the first accepted beat
  localparam int PREAMBLE    = 24;

  // Fixed latency from the sample pin register to the output registers,
  // the worst case 243 + E, the start wait and 13 cycles of margin
  localparam int LATENCY     = 256 + WAIT_LIMIT + ENGINES;

endpackage
