// ============================================================================
// pattern_checker.sv
// Gray decode, PRBS search and lock, output registers
// ============================================================================

module pattern_checker (
  input  logic        clk,
  input  logic        rst,
  input  logic        clear,
  input  logic        cfg_pattern,
  input  logic        word_valid,
  input  logic [63:0] word_levels,
  input  logic        word_missing,
  input  logic        word_resync,
  output logic        dec_valid,
  output logic [63:0] dec_data,
  output logic [31:0] dec_err,
  output logic        dec_lock,
  output logic        st_valid,
  output logic [63:0] st_tx,
  output logic [63:0] st_dec,
  output logic [63:0] st_bit_err,
  output logic        st_resync,
  output logic        lock,
  output logic        lock_lost_toggle
);

  localparam int LOCK_BEATS = 4;
  localparam int LOSS_BEATS = 4;
  localparam int BAD_LIMIT  = 16;

  logic              pattern;
  logic [63:0]       bits;
  logic [93:0]       stream;
  logic [63:0]       recurrence;
  logic [30:0]       history;
  logic              history_valid;
  logic              clean;
  logic [63:0]       expected;
  logic              seed;

  logic              check_valid;
  logic              check_missing;
  logic              check_resync;
  logic              check_clean;
  logic [63:0]       check_bits;
  logic [63:0]       check_error;
  logic [15:0][2:0]  check_weight;
  logic [6:0]        error_total;

  logic              locked;
  logic [1:0]        clean_count;
  logic [1:0]        bad_count;
  logic              in_lock;
  logic              bad;
  logic              was_locked;
  logic              lock_lost;

  // ==========================================================================
  // Gray decode and search
  // ==========================================================================

  // Bits are numbered in time order within the beat, the MSB of symbol s
  // first at 2s. The stream vector puts the 31 earlier bits below them.
  always_ff @(posedge clk) begin
    pattern <= cfg_pattern;
  end

  for (genvar s = 0; s < 32; s++) begin : g_decode
    assign bits[2*s]     = word_levels[2*s + 1];
    assign bits[2*s + 1] = word_levels[2*s + 1] ^ word_levels[2*s];
  end

  assign stream = {bits[62:0], history};

  for (genvar n = 0; n < 64; n++) begin : g_recurrence
    assign recurrence[n] = pattern ? stream[n + 3] ^ stream[n]
                                   : stream[n + 30] ^ stream[n + 29] ^ stream[n + 19] ^ stream[n + 18];
  end

  assign clean = history_valid && !word_resync && !word_missing && bits == recurrence;

  always_ff @(posedge clk) begin
    if (word_valid) begin
      history <= bits[63:33];
    end
    if (rst || clear) begin
      history_valid <= 1'b0;
    end else if (word_valid) begin
      history_valid <= !word_missing;
    end
  end

  // ==========================================================================
  // Reference and compare
  // ==========================================================================

  prbs_reference u_reference (
    .clk      (clk),
    .rst      (rst),
    .pattern  (pattern),
    .step     (word_valid),
    .seed     (seed),
    .history  (history),
    .expected (expected)
  );

  // The error count is split over the two stages, with the count of each
  // 4-bit group registered here and their sum taken in the lock stage.
  always_ff @(posedge clk) begin
    check_missing <= word_missing;
    check_resync  <= word_resync;
    check_clean   <= clean;
    check_bits    <= bits;
    check_error   <= bits ^ expected;
    for (int g = 0; g < 16; g++) begin
      check_weight[g] <= 3'($countones(bits[4*g +: 4] ^ expected[4*g +: 4]));
    end
    if (rst || clear) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= word_valid;
    end
  end

  // ==========================================================================
  // Lock state
  // ==========================================================================

  // Error count of the beat
  always_comb begin
    error_total = 7'd0;
    for (int g = 0; g < 16; g++) begin
      error_total = error_total + 7'(check_weight[g]);
    end
  end

  // A beat completing the search seeds the reference while the next beat is
  // being compared, so that beat is already checked against the seed.
  assign in_lock   = check_valid && locked && !check_resync && !check_missing;
  assign bad       = error_total > 7'(BAD_LIMIT);
  assign seed      = check_valid && !in_lock && check_clean && clean_count == 2'(LOCK_BEATS - 1);
  assign lock_lost = check_valid && !in_lock && was_locked;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      locked      <= 1'b0;
      clean_count <= 2'd0;
      bad_count   <= 2'd0;
      was_locked  <= 1'b0;
    end else if (check_valid) begin
      was_locked <= in_lock;
      if (in_lock) begin
        if (!bad) begin
          bad_count <= 2'd0;
        end else if (bad_count == 2'(LOSS_BEATS - 1)) begin
          locked    <= 1'b0;
          bad_count <= 2'd0;
        end else begin
          bad_count <= bad_count + 2'd1;
        end
      end else begin
        locked      <= seed;
        bad_count   <= 2'd0;
        clean_count <= (check_clean && !seed) ? clean_count + 2'd1 : 2'd0;
      end
    end
  end

  assign lock = locked;

  // ==========================================================================
  // Output registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      dec_valid        <= 1'b0;
      dec_data         <= '0;
      dec_err          <= '0;
      dec_lock         <= 1'b0;
      st_valid         <= 1'b0;
      st_resync        <= 1'b0;
      lock_lost_toggle <= 1'b0;
    end else begin
      dec_valid        <= check_valid;
      st_valid         <= in_lock;
      st_resync        <= lock_lost;
      lock_lost_toggle <= lock_lost_toggle ^ lock_lost;
      if (check_valid) begin
        dec_lock <= in_lock;
        for (int s = 0; s < 32; s++) begin
          dec_data[2*s + 1] <= !check_missing && check_bits[2*s];
          dec_data[2*s]     <= !check_missing && check_bits[2*s + 1];
          dec_err[s]        <= in_lock && (check_error[2*s] || check_error[2*s + 1]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      st_bit_err <= '0;
    end else if (check_valid) begin
      for (int s = 0; s < 32; s++) begin
        st_bit_err[2*s + 1] <= check_error[2*s];
        st_bit_err[2*s]     <= check_error[2*s + 1];
      end
    end
  end

  // Levels for the statistics come straight from the output registers.
  for (genvar s = 0; s < 32; s++) begin : g_level
    logic [1:0] sent;

    assign sent                = dec_data[2*s + 1:2*s] ^ st_bit_err[2*s + 1:2*s];
    assign st_dec[2*s + 1:2*s] = {dec_data[2*s + 1], dec_data[2*s + 1] ^ dec_data[2*s]};
    assign st_tx[2*s + 1:2*s]  = {sent[1], sent[1] ^ sent[0]};
  end

endmodule
