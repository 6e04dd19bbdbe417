// ============================================================================
// prbs_reference.sv
// Free-running PRBS13Q and PRBS31Q reference bits
// ============================================================================

module prbs_reference (
  input  logic        clk,
  input  logic        rst,
  input  logic        pattern,
  input  logic        step,
  input  logic        seed,
  input  logic [30:0] history,
  output logic [63:0] expected
);

  // Bit n of a beat as a sum of the 31 bits before the beat (bit 30 is the
  // newest), packed 31 terms per bit. Expanding the recurrence here keeps
  // every output at a few XOR levels instead of a 64-deep chain.
  function automatic logic [64*31-1:0] expand(input logic long_pattern);
    logic [94:0][30:0] stream;
    for (int i = 0; i < 31; i++) begin
      stream[i] = 31'(1) << i;
    end
    for (int i = 31; i < 95; i++) begin
      if (long_pattern) begin
        stream[i] = stream[i - 28] ^ stream[i - 31];
      end else begin
        stream[i] = stream[i - 1] ^ stream[i - 2] ^ stream[i - 12] ^ stream[i - 13];
      end
    end
    for (int n = 0; n < 64; n++) begin
      expand[31*n +: 31] = stream[n + 31];
    end
  endfunction

  localparam logic [64*31-1:0] PRBS13_TERMS = expand(1'b0);
  localparam logic [64*31-1:0] PRBS31_TERMS = expand(1'b1);

  logic [30:0] state;
  logic [30:0] source;

  // The reference is reseeded from the received bits on the beat that
  // completes the search, and otherwise continues from its own last bits.
  assign source = seed ? history : state;

  for (genvar n = 0; n < 64; n++) begin : g_bit
    assign expected[n] = pattern ? ^(source & PRBS31_TERMS[31*n +: 31]) : ^(source & PRBS13_TERMS[31*n +: 31]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= '0;
    end else if (step) begin
      state <= expected[63:33];
    end else if (seed) begin
      state <= history;
    end
  end

endmodule
