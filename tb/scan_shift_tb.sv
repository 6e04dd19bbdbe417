// ============================================================================
// scan_shift_tb.sv
// Pseudo-random shift through every scan chain
// ============================================================================

module scan_shift_tb #(
  parameter int CHAINS = 8,
  parameter int CYCLES = 2048
);

  logic              scan_clk;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  logic [31:0]       expected [2*CHAINS];
  logic [31:0]       state    [CHAINS];
  logic [CHAINS-1:0] sent     [CYCLES];
  logic [CHAINS-1:0] seen     [CYCLES];

  scan_shift_dut u_dut (
    .scan_clk (scan_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  function automatic logic [31:0] xorshift(input logic [31:0] value);
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // True if the output of a chain repeats its input DELAY cycles later,
  // inverted when PARITY is set, in every cycle from DELAY on.
  function automatic bit fits(input int chain, input int delay, input bit parity);
    for (int cycle = delay; cycle < CYCLES; cycle++) begin
      if (seen[cycle][chain] !== (sent[cycle-delay][chain] ^ parity)) begin
        return 0;
      end
    end
    return 1;
  endfunction

  initial begin
    string chains_file;
    int    length;
    bit    parity;
    int    wrong;
    int    first;
    int    measured;
    bit    measured_parity;

    if (!$value$plusargs("chains=%s", chains_file)) begin
      $fatal(1, "no +chains= file");
    end
    $readmemh(chains_file, expected);

    // Shift
    // Each cycle samples scan_out before the rising edge, so that a chain of
    // length L returns in cycle c the bit sent in cycle c - L.
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h2545_f491 ^ (32'h9e37_79b9 * (chain + 1));
    end
    scan_clk = 1'b0;
    scan_in  = '0;
    #5;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      seen[cycle] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain]   = xorshift(state[chain]);
        scan_in[chain] = state[chain][0];
      end
      sent[cycle] = scan_in;
      #5 scan_clk = 1'b1;
      #5 scan_clk = 1'b0;
    end

    // Compare
    for (int chain = 0; chain < CHAINS; chain++) begin
      length = expected[2*chain];
      parity = expected[2*chain+1][0];
      wrong  = 0;
      first  = -1;
      for (int cycle = length; cycle < CYCLES; cycle++) begin
        if (seen[cycle][chain] !== (sent[cycle-length][chain] ^ parity)) begin
          wrong = wrong + 1;
          if (first < 0) begin
            first = cycle;
          end
        end
      end

      // Length and parity that the output shows, for the failure line
      measured        = -1;
      measured_parity = 1'b0;
      if (wrong != 0 || length == 0 || length >= CYCLES) begin
        for (int delay = 1; delay < CYCLES - 64 && measured < 0; delay++) begin
          for (int candidate = 0; candidate < 2 && measured < 0; candidate++) begin
            if (fits(chain, delay, candidate[0])) begin
              measured        = delay;
              measured_parity = candidate[0];
            end
          end
        end
      end

      if (measured < 0) begin
        $display("CHAIN %0d checked %0d wrong %0d first %0d measured none parity -", chain,
                 (length < CYCLES) ? CYCLES - length : 0, wrong, first);
      end else begin
        $display("CHAIN %0d checked %0d wrong %0d first %0d measured %0d parity %0d", chain,
                 (length < CYCLES) ? CYCLES - length : 0, wrong, first, measured, measured_parity);
      end
    end
    $display("SCAN SHIFT DONE");
    $finish;
  end

endmodule
