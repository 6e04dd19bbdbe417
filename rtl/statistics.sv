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

  logic        beat_present;
  logic        entry_push;
  logic        entry_beat;
  logic [63:0] entry_tx;
  logic [63:0] entry_dec;
  logic [1:0]  entry_previous;
  logic        entry_carry;
  logic        entry_resync;
  logic [6:0]  entry_burst_length;
  logic        entry_gap_valid;
  logic [5:0]  entry_gap_length;
  logic [31:0] entry_places;
  logic        codeword_push;
  logic [5:0]  codeword_bin;
  logic        event_valid;
  logic        event_bank;
  logic        count_valid;
  logic        count_bank;
  logic        count_beat;
  logic [5:0]  count_symbol_errors;
  logic [6:0]  count_bit_errors;
  logic [6:0]  count_dropped;
  logic        queue_full;
  logic        codeword_full;
  logic        queue_empty;
  logic [1:0]  queue_holds;
  logic        flush_valid;
  logic        flush_bank;
  logic [7:0]  flush_addr;
  logic        flush_take;
  logic [1:0]  read_busy;
  logic        init_busy;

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
    .codeword_full       (codeword_full),
    .beat_present        (beat_present),
    .entry_push          (entry_push),
    .entry_beat          (entry_beat),
    .entry_tx            (entry_tx),
    .entry_dec           (entry_dec),
    .entry_previous      (entry_previous),
    .entry_carry         (entry_carry),
    .entry_resync        (entry_resync),
    .entry_burst_length  (entry_burst_length),
    .entry_gap_valid     (entry_gap_valid),
    .entry_gap_length    (entry_gap_length),
    .entry_places        (entry_places),
    .codeword_push       (codeword_push),
    .codeword_bin        (codeword_bin),
    .event_valid         (event_valid),
    .event_bank          (event_bank),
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

  stat_queue u_queue (
    .clk                (clk),
    .rst                (rst),
    .entry_push         (entry_push),
    .entry_bank         (beat_bank),
    .entry_beat         (entry_beat),
    .entry_tx           (entry_tx),
    .entry_dec          (entry_dec),
    .entry_previous     (entry_previous),
    .entry_carry        (entry_carry),
    .entry_resync       (entry_resync),
    .entry_burst_length (entry_burst_length),
    .entry_gap_valid    (entry_gap_valid),
    .entry_gap_length   (entry_gap_length),
    .entry_places       (entry_places),
    .codeword_push      (codeword_push),
    .codeword_bank      (beat_bank),
    .codeword_bin       (codeword_bin),
    .flush_take         (flush_take),
    .flush_valid        (flush_valid),
    .flush_bank         (flush_bank),
    .flush_addr         (flush_addr),
    .queue_full         (queue_full),
    .codeword_full      (codeword_full),
    .queue_empty        (queue_empty),
    .queue_holds        (queue_holds)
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
    .flush_valid         (flush_valid),
    .flush_bank          (flush_bank),
    .flush_addr          (flush_addr),
    .swap_take           (swap_take),
    .swap_bank           (~active_bank),
    .hist_rd_toggle      (hist_rd_toggle),
    .hist_rd_bank        (hist_rd_bank),
    .hist_rd_index       (hist_rd_index),
    .flush_take          (flush_take),
    .hist_rd_done_toggle (hist_rd_done_toggle),
    .hist_rd_data        (hist_rd_data),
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
