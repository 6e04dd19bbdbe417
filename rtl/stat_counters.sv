// ============================================================================
// stat_counters.sv
// Exact symbol, error and drop counters, live and held
// ============================================================================

module stat_counters (
  input  logic        clk,
  input  logic        rst,
  input  logic        swap_take,
  input  logic        count_valid,
  input  logic        count_beat,
  input  logic [5:0]  count_symbol_errors,
  input  logic [6:0]  count_bit_errors,
  input  logic [6:0]  count_dropped,
  output logic        live_bank,
  output logic [47:0] live_symbols,
  output logic [47:0] live_symbol_errors,
  output logic [47:0] live_bit_errors,
  output logic [47:0] live_dropped,
  output logic [47:0] held_symbols,
  output logic [47:0] held_symbol_errors,
  output logic [47:0] held_bit_errors,
  output logic [47:0] held_dropped
);

  // The last count of the old bank lands two cycles after the swap, so the
  // live set is copied to the held set and restarted in that cycle.
  logic [1:0]  swap_delay;
  logic        restart;
  logic [42:0] live_beats;
  logic [42:0] held_beats;

  assign restart = swap_delay[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      swap_delay <= '0;
      live_bank  <= 1'b0;
    end else begin
      swap_delay <= {swap_delay[0], swap_take};
      if (restart) begin
        live_bank <= ~live_bank;
      end
    end
  end

  stat_counter #(.WIDTH(43)) u_beats (
    .clk       (clk),
    .rst       (rst),
    .restart   (restart),
    .increment ({6'd0, count_valid & count_beat}),
    .live      (live_beats),
    .held      (held_beats)
  );

  stat_counter #(.WIDTH(48)) u_symbol_errors (
    .clk       (clk),
    .rst       (rst),
    .restart   (restart),
    .increment (count_valid ? {1'b0, count_symbol_errors} : 7'd0),
    .live      (live_symbol_errors),
    .held      (held_symbol_errors)
  );

  stat_counter #(.WIDTH(48)) u_bit_errors (
    .clk       (clk),
    .rst       (rst),
    .restart   (restart),
    .increment (count_valid ? count_bit_errors : 7'd0),
    .live      (live_bit_errors),
    .held      (held_bit_errors)
  );

  stat_counter #(.WIDTH(48)) u_dropped (
    .clk       (clk),
    .rst       (rst),
    .restart   (restart),
    .increment (count_valid ? count_dropped : 7'd0),
    .live      (live_dropped),
    .held      (held_dropped)
  );

  // Symbols move in steps of 32
  assign live_symbols = {live_beats, 5'd0};
  assign held_symbols = {held_beats, 5'd0};

endmodule
