// ============================================================================
// statistics.sv
// Error statistics with ping-pong histogram banks
// ============================================================================

module statistics (
  input  logic             clk,
  input  logic             rst,
  input  logic             clear,
  input  logic             st_valid,
  input  logic [63:0]      st_tx,
  input  logic [63:0]      st_dec,
  input  logic [63:0]      st_bit_err,
  input  logic             st_resync,
  input  logic             swap_toggle,
  input  logic             banks_final,
  input  logic             hist_rd_toggle,
  input  logic             hist_rd_bank,
  input  logic [7:0]       hist_rd_index,
  output logic             active_bank,
  output logic [1:0]       bank_ready,
  output logic             stat_drained,
  output logic             hist_rd_done_toggle,
  output logic [47:0]      hist_rd_data,
  output logic             live_bank,
  output logic [47:0]      live_symbols,
  output logic [47:0]      live_symbol_errors,
  output logic [47:0]      live_bit_errors,
  output logic [47:0]      live_dropped,
  output logic [47:0]      held_symbols,
  output logic [47:0]      held_symbol_errors,
  output logic [47:0]      held_bit_errors,
  output logic [47:0]      held_dropped
);

  // --------------------------------------------------------------------------
  // Swap requests
  // --------------------------------------------------------------------------

  logic swap_copy;
  logic clear_held;
  logic clear_last;
  logic draining;
  logic swap_seen;
  logic clear_first;
  logic swap_take;
  logic swap_held;
  logic beat_bank;
  logic drain_busy;
  logic drain_done;

  assign swap_seen   = swap_toggle ^ swap_copy;
  assign clear_first = clear_held & ~clear_last;
  assign swap_take   = clear_first | (swap_seen & ~banks_final & ~clear_held & ~draining);
  assign swap_held   = swap_seen & ~banks_final & ~clear_held & draining;
  assign beat_bank   = active_bank ^ swap_take;

  // --------------------------------------------------------------------------
  // Event pipeline
  // --------------------------------------------------------------------------

  logic       beat_present;
  logic       event_valid;
  logic       event_bank;
  logic       bundle_valid;
  logic       first_valid;
  logic       first_double;
  logic [5:0] first_bin;
  logic       last_valid;
  logic [5:0] last_bin;
  logic       burst_valid;
  logic [5:0] burst_bin;
  logic       gap_valid;
  logic [5:0] gap_bin;
  logic       codeword_valid;
  logic [5:0] codeword_bin;
  logic       count_valid;
  logic       count_bank;
  logic       count_beat;
  logic [5:0] count_symbol_errors;
  logic [6:0] count_bit_errors;
  logic [6:0] count_dropped;
  logic       queue_full;
  logic       queue_empty;
  logic [1:0] queue_holds;
  logic [1:0] read_busy;
  logic       init_busy;

  stat_events u_events (
    .clk                 (clk),
    .rst                 (rst),
    .clear               (clear_held),
    .st_valid            (st_valid),
    .st_tx               (st_tx),
    .st_dec              (st_dec),
    .st_bit_err          (st_bit_err),
    .st_resync           (st_resync),
    .beat_bank           (beat_bank),
    .queue_full          (queue_full),
    .beat_present        (beat_present),
    .event_valid         (event_valid),
    .event_bank          (event_bank),
    .bundle_valid        (bundle_valid),
    .first_valid         (first_valid),
    .first_double        (first_double),
    .first_bin           (first_bin),
    .last_valid          (last_valid),
    .last_bin            (last_bin),
    .burst_valid         (burst_valid),
    .burst_bin           (burst_bin),
    .gap_valid           (gap_valid),
    .gap_bin             (gap_bin),
    .codeword_valid      (codeword_valid),
    .codeword_bin        (codeword_bin),
    .count_valid         (count_valid),
    .count_bank          (count_bank),
    .count_beat          (count_beat),
    .count_symbol_errors (count_symbol_errors),
    .count_bit_errors    (count_bit_errors),
    .count_dropped       (count_dropped)
  );

  stat_counters u_counters (
    .clk                 (clk),
    .rst                 (rst),
    .swap_take           (swap_take),
    .count_valid         (count_valid),
    .count_beat          (count_beat),
    .count_symbol_errors (count_symbol_errors),
    .count_bit_errors    (count_bit_errors),
    .count_dropped       (count_dropped),
    .live_bank           (live_bank),
    .live_symbols        (live_symbols),
    .live_symbol_errors  (live_symbol_errors),
    .live_bit_errors     (live_bit_errors),
    .live_dropped        (live_dropped),
    .held_symbols        (held_symbols),
    .held_symbol_errors  (held_symbol_errors),
    .held_bit_errors     (held_bit_errors),
    .held_dropped        (held_dropped)
  );

  // --------------------------------------------------------------------------
  // Histogram banks
  // --------------------------------------------------------------------------

  logic [1:0]       ram_en;
  logic [1:0]       ram_we;
  logic [1:0][7:0]  ram_addr;
  logic [1:0][63:0] ram_wr_data;
  logic [1:0][63:0] ram_rd_data;

  stat_flush u_flush (
    .clk                 (clk),
    .rst                 (rst),
    .push                (bundle_valid & ~queue_full),
    .push_bank           (event_bank),
    .first_valid         (first_valid),
    .first_double        (first_double),
    .first_bin           (first_bin),
    .last_valid          (last_valid),
    .last_bin            (last_bin),
    .burst_valid         (burst_valid),
    .burst_bin           (burst_bin),
    .gap_valid           (gap_valid),
    .gap_bin             (gap_bin),
    .codeword_valid      (codeword_valid),
    .codeword_bin        (codeword_bin),
    .swap_take           (swap_take),
    .swap_bank           (~active_bank),
    .hist_rd_toggle      (hist_rd_toggle),
    .hist_rd_bank        (hist_rd_bank),
    .hist_rd_index       (hist_rd_index),
    .hist_rd_done_toggle (hist_rd_done_toggle),
    .hist_rd_data        (hist_rd_data),
    .queue_full          (queue_full),
    .queue_empty         (queue_empty),
    .queue_holds         (queue_holds),
    .read_busy           (read_busy),
    .init_busy           (init_busy),
    .ram_en              (ram_en),
    .ram_we              (ram_we),
    .ram_addr            (ram_addr),
    .ram_wr_data         (ram_wr_data),
    .ram_rd_data         (ram_rd_data)
  );

  for (genvar b = 0; b < 2; b++) begin : g_bank
    sram_256x64_1p u_ram (
      .clk     (clk),
      .en      (ram_en[b]),
      .we      (ram_we[b]),
      .addr    (ram_addr[b]),
      .wr_data (ram_wr_data[b]),
      .rd_data (ram_rd_data[b])
    );
  end

  // --------------------------------------------------------------------------
  // Drain and bank status
  // --------------------------------------------------------------------------

  // Everything of the old bank still in flight, in pipeline order
  assign drain_busy = (event_valid & (event_bank != active_bank))
                    | (count_valid & (count_bank != active_bank))
                    | queue_holds[~active_bank]
                    | read_busy[~active_bank];
  assign drain_done = draining & ~drain_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      swap_copy    <= swap_toggle;
      clear_held   <= 1'b0;
      clear_last   <= 1'b0;
      active_bank  <= 1'b0;
      draining     <= 1'b0;
      bank_ready   <= '0;
      stat_drained <= 1'b0;
    end else begin
      // The clear restarts the whole stream state, so it is registered like the beats
      clear_held <= clear;
      clear_last <= clear_held;
      if (swap_seen && (banks_final || clear_held || !draining)) begin
        swap_copy <= swap_toggle;
      end
      if (drain_done) begin
        draining                 <= 1'b0;
        bank_ready[~active_bank] <= 1'b1;
      end
      if (swap_take) begin
        active_bank              <= ~active_bank;
        draining                 <= 1'b1;
        bank_ready[~active_bank] <= 1'b0;
      end
      stat_drained <= ~init_busy
                    & ~draining
                    & ~swap_take
                    & ~swap_held
                    & ~beat_present
                    & ~event_valid
                    & ~count_valid
                    & queue_empty
                    & ~|read_busy;
    end
  end

endmodule
