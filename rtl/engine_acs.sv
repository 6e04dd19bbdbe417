// ============================================================================
// engine_acs.sv
// Add-compare-select, survivors and best-state decision
// ============================================================================

module engine_acs (
  input  logic             clk,
  input  logic             restart,
  input  logic [15:0][5:0] branch_metric,
  output logic [1:0]       decision
);

  // Compare pairs (a, b), pair 0 on the right, each asking if a is below b
  localparam logic [11:0] PAIR_A = {2'd3, 2'd3, 2'd2, 2'd2, 2'd3, 2'd1};
  localparam logic [11:0] PAIR_B = {2'd1, 2'd0, 2'd1, 2'd0, 2'd2, 2'd0};

  logic [3:0][7:0]  path_metric;
  logic [3:0][7:0]  next_metric;
  logic [3:0][3:0]  metric_select;
  logic [3:0][3:0]  survivor_select;
  logic [3:0][31:0] survivor;
  logic [3:0][31:0] next_survivor;
  logic [5:0]       best_less;
  logic [3:0]       best_select;
  logic [3:0]       best_state;

  // One-hot winner of 0 against 1, 2 against 3, then the two winners, with
  // ties to the lower state. All six compares arrive together, so the final
  // round is a 4:1 pick.
  function automatic logic [3:0] tournament(input logic [5:0] less);
    logic upper;
    upper         = less[1] ? (less[0] ? less[5] : less[4]) : (less[0] ? less[3] : less[2]);
    tournament[0] = ~upper & ~less[0];
    tournament[1] = ~upper & less[0];
    tournament[2] = upper & ~less[1];
    tournament[3] = upper & less[1];
  endfunction

  // ==========================================================================
  // Add-compare-select
  // ==========================================================================

  for (genvar c = 0; c < 4; c++) begin : g_state
    logic [3:0][7:0] candidate;
    logic [5:0]      less;
    logic [3:0]      select;
    logic [3:0]      keep;

    for (genvar p = 0; p < 4; p++) begin : g_candidate
      assign candidate[p] = path_metric[p] + {2'b00, branch_metric[4*p + c]};
    end

    // Each compare is the sign of PM[a] - PM[b] + BM[a] - BM[b] modulo 256.
    // The branch difference is formed while the path metrics fan out, so the
    // three terms meet in one carry-save row and one carry chain gives the
    // sign. The free carry-in completes the negation of PM[b].
    for (genvar k = 0; k < 6; k++) begin : g_compare
      logic [7:0] metric_a;
      logic [7:0] metric_b;
      logic [7:0] delta;
      logic [7:0] partial;
      logic [6:0] carry;
      logic [7:0] total;

      assign metric_a = path_metric[PAIR_A[2*k +: 2]];
      assign metric_b = ~path_metric[PAIR_B[2*k +: 2]];
      assign delta    = {2'b00, branch_metric[4*PAIR_A[2*k +: 2] + c]} - {2'b00, branch_metric[4*PAIR_B[2*k +: 2] + c]};
      assign partial  = metric_a ^ metric_b ^ delta;
      assign carry    = (metric_a[6:0] & metric_b[6:0]) | (metric_a[6:0] & delta[6:0]) | (metric_b[6:0] & delta[6:0]);
      assign total    = partial + {carry, 1'b1};
      assign less[k]  = total[7];
    end

    assign select           = tournament(less);
    assign metric_select[c] = select;

    // The metrics are cleared at the register input one step ahead of symbol
    // 0, which keeps the block restart out of the compare path.
    assign keep = select & {4{~restart}};

    assign next_metric[c] = ({8{keep[0]}} & candidate[0])
                          | ({8{keep[1]}} & candidate[1])
                          | ({8{keep[2]}} & candidate[2])
                          | ({8{keep[3]}} & candidate[3]);
  end

  always_ff @(posedge clk) begin
    path_metric     <= next_metric;
    survivor_select <= metric_select;
  end

  // ==========================================================================
  // Survivors
  // ==========================================================================

  // The exchange runs one cycle behind the metrics on registered selects, so
  // the select nets in the loop drive only the eight metric bits.
  for (genvar c = 0; c < 4; c++) begin : g_survivor
    assign next_survivor[c][31:2] = ({30{survivor_select[c][0]}} & survivor[0][29:0])
                                  | ({30{survivor_select[c][1]}} & survivor[1][29:0])
                                  | ({30{survivor_select[c][2]}} & survivor[2][29:0])
                                  | ({30{survivor_select[c][3]}} & survivor[3][29:0]);
    assign next_survivor[c][1:0]  = 2'(c);
  end

  always_ff @(posedge clk) begin
    survivor <= next_survivor;
  end

  // ==========================================================================
  // Best state and decision
  // ==========================================================================

  for (genvar k = 0; k < 6; k++) begin : g_best
    logic [7:0] gap;

    assign gap          = path_metric[PAIR_A[2*k +: 2]] - path_metric[PAIR_B[2*k +: 2]];
    assign best_less[k] = gap[7];
  end

  assign best_select = tournament(best_less);

  always_ff @(posedge clk) begin
    best_state <= best_select;
    decision   <= ({2{best_state[0]}} & survivor[0][31:30])
                | ({2{best_state[1]}} & survivor[1][31:30])
                | ({2{best_state[2]}} & survivor[2][31:30])
                | ({2{best_state[3]}} & survivor[3][31:30]);
  end

endmodule
