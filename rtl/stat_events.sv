// ============================================================================
// stat_events.sv
// Beat stream state, queue entries and popcounts
// ============================================================================

module stat_events (
  input  logic        clk,
  input  logic        rst,
  input  logic        clear,
  input  logic        st_valid,
  input  logic [63:0] st_tx,
  input  logic [63:0] st_dec,
  input  logic [63:0] st_bit_err,
  input  logic        st_resync,
  input  logic        beat_bank,
  input  logic        queue_full,
  input  logic        codeword_full,
  output logic        beat_present,
  output logic        entry_push,
  output logic        entry_beat,
  output logic [63:0] entry_tx,
  output logic [63:0] entry_dec,
  output logic [1:0]  entry_previous,
  output logic        entry_carry,
  output logic        entry_resync,
  output logic [6:0]  entry_burst_length,
  output logic        entry_gap_valid,
  output logic [5:0]  entry_gap_length,
  output logic [31:0] entry_places,
  output logic        codeword_push,
  output logic [5:0]  codeword_bin,
  output logic        event_valid,
  output logic        event_bank,
  output logic        count_valid,
  output logic        count_bank,
  output logic        count_beat,
  output logic [5:0]  count_symbol_errors,
  output logic [6:0]  count_bit_errors,
  output logic [6:0]  count_dropped
);

  localparam logic [47:0] GAP_FULL = '1;

  // --------------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------------

  // One-hot of the lowest set bit, in four groups of eight
  function automatic logic [31:0] lowest_one(input logic [31:0] value);
    logic [3:0]  group_any;
    logic [3:0]  group_before;
    logic        seen;
    logic [31:0] result;
    for (int g = 0; g < 4; g++) begin
      group_any[g] = |value[8*g +: 8];
    end
    group_before[0] = 1'b0;
    for (int g = 1; g < 4; g++) begin
      group_before[g] = group_before[g-1] | group_any[g-1];
    end
    for (int g = 0; g < 4; g++) begin
      seen = group_before[g];
      for (int j = 0; j < 8; j++) begin
        result[8*g+j] = value[8*g+j] & ~seen;
        seen = seen | value[8*g+j];
      end
    end
    return result;
  endfunction

  function automatic logic [31:0] reverse(input logic [31:0] value);
    logic [31:0] result;
    for (int s = 0; s < 32; s++) begin
      result[s] = value[31-s];
    end
    return result;
  endfunction

  function automatic logic [4:0] encode(input logic [31:0] one_hot);
    logic [4:0] result;
    result = '0;
    for (int s = 0; s < 32; s++) begin
      result = result | ({5{one_hot[s]}} & s[4:0]);
    end
    return result;
  endfunction

  // Position of the highest set bit plus one, 0 for zero, in groups of six
  function automatic logic [5:0] bit_length(input logic [42:0] value);
    logic [47:0]     padded;
    logic [7:0]      group_any;
    logic [7:0]      group_top;
    logic [7:0][5:0] group_length;
    logic            above;
    logic [5:0]      result;
    padded = {5'd0, value};
    for (int g = 0; g < 8; g++) begin
      group_any[g]    = |padded[6*g +: 6];
      group_length[g] = '0;
      for (int i = 0; i < 6; i++) begin
        if (padded[6*g+i]) begin
          group_length[g] = 6'(6 * g + i + 1);
        end
      end
    end
    above = 1'b0;
    for (int g = 7; g >= 0; g--) begin
      group_top[g] = group_any[g] & ~above;
      above        = above | group_any[g];
    end
    result = '0;
    for (int g = 0; g < 8; g++) begin
      result = result | ({6{group_top[g]}} & group_length[g]);
    end
    return result;
  endfunction

  function automatic logic [2:0] short_length(input logic [4:0] value);
    logic [2:0] result;
    result = '0;
    for (int i = 0; i < 5; i++) begin
      if (value[i]) begin
        result = 3'(i + 1);
      end
    end
    return result;
  endfunction

  // Ones in 16 bits as a tree of pairwise sums
  function automatic logic [4:0] count16(input logic [15:0] bits);
    logic [7:0][1:0] pairs;
    logic [3:0][2:0] quads;
    logic [1:0][3:0] octets;
    for (int i = 0; i < 8; i++) begin
      pairs[i] = 2'(bits[2*i]) + 2'(bits[2*i+1]);
    end
    for (int i = 0; i < 4; i++) begin
      quads[i] = 3'(pairs[2*i]) + 3'(pairs[2*i+1]);
    end
    for (int i = 0; i < 2; i++) begin
      octets[i] = 4'(quads[2*i]) + 4'(quads[2*i+1]);
    end
    return 5'(octets[0]) + 5'(octets[1]);
  endfunction

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------

  logic        beat_valid;
  logic        beat_resync;
  logic [63:0] beat_tx;
  logic [63:0] beat_dec;
  logic [63:0] beat_bit_err;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid  <= 1'b0;
      beat_resync <= 1'b0;
    end else begin
      beat_valid  <= st_valid;
      beat_resync <= st_resync;
    end
  end

  always_ff @(posedge clk) begin
    beat_tx      <= st_tx;
    beat_dec     <= st_dec;
    beat_bit_err <= st_bit_err;
  end

  assign beat_present = beat_valid | beat_resync;

  // --------------------------------------------------------------------------
  // Stream state after a restart
  // --------------------------------------------------------------------------

  logic [1:0]  previous_tx;
  logic        last_error;
  logic [6:0]  run_length;
  logic [47:0] gap_count;
  logic [5:0]  gap_full;
  logic        gap_seen;
  logic [6:0]  codeword_beat;
  logic [2:0]  codeword_phase;
  logic [5:0]  codeword_count;
  logic        codeword_flag;

  logic        restart;
  logic        resync_burst;
  logic [1:0]  tx_in;
  logic        error_in;
  logic        gap_seen_in;
  logic [6:0]  beat_in;
  logic [2:0]  phase_in;
  logic [5:0]  count_in;
  logic        flag_in;

  assign restart      = beat_resync | clear;
  assign resync_burst = beat_resync & ~clear & last_error;
  assign tx_in        = restart ? 2'd0 : previous_tx;
  assign error_in     = restart ? 1'b0 : last_error;
  assign gap_seen_in  = restart ? 1'b0 : gap_seen;
  assign beat_in      = restart ? 7'd0 : codeword_beat;
  assign phase_in     = restart ? 3'd0 : codeword_phase;
  assign count_in     = restart ? 6'd0 : codeword_count;
  assign flag_in      = restart ? 1'b0 : codeword_flag;

  // --------------------------------------------------------------------------
  // Symbol errors and their edges
  // --------------------------------------------------------------------------

  logic [31:0] error;
  logic [31:0] both_bits;
  logic [31:0] error_before;
  logic [31:0] rise;
  logic [31:0] fall;
  logic [31:0] edges;

  always_comb begin
    for (int s = 0; s < 32; s++) begin
      error[s]     = beat_valid & (beat_bit_err[2*s+1] | beat_bit_err[2*s]);
      both_bits[s] = beat_valid & beat_bit_err[2*s+1] & beat_bit_err[2*s];
    end
  end

  assign error_before = {error[30:0], error_in & beat_valid};
  assign rise         = error & ~error_before;
  assign fall         = ~error & error_before;
  assign edges        = error ^ error_before;

  logic [31:0] rise_one_hot;
  logic [31:0] fall_one_hot;
  logic [31:0] last_one_hot;
  logic [31:0] top_clean_one_hot;
  logic [4:0]  rise_first;
  logic [4:0]  fall_first;
  logic [4:0]  error_last;
  logic [4:0]  clean_last;
  logic        rise_any;
  logic        fall_any;
  logic        error_any;
  logic        error_all;

  assign rise_one_hot      = lowest_one(rise);
  assign fall_one_hot      = lowest_one(fall);
  assign last_one_hot      = reverse(lowest_one(reverse(error)));
  assign top_clean_one_hot = reverse(lowest_one(reverse(~error)));
  assign rise_first        = encode(rise_one_hot);
  assign fall_first        = encode(fall_one_hot);
  assign error_last        = encode(last_one_hot);
  assign clean_last        = encode(top_clean_one_hot);
  assign rise_any          = |rise;
  assign fall_any          = |fall;
  assign error_any         = |error;
  assign error_all         = &error;

  // --------------------------------------------------------------------------
  // Burst and gap lengths
  // --------------------------------------------------------------------------

  logic [6:0]  burst_length_beat;
  logic        gap_beat;
  logic [5:0]  gap_low_sum;
  logic        gap_carry;
  logic [42:0] gap_high;
  logic        gap_high_mask;
  logic [5:0]  gap_high_length;
  logic [5:0]  gap_length_carried;
  logic [4:0]  gap_inside;
  logic [5:0]  gap_length_beat;

  // A resync closes the running burst ahead of the beat, as its first burst event
  always_comb begin
    if (resync_burst) begin
      burst_length_beat = run_length;
    end else if (error_in) begin
      burst_length_beat = run_length + 7'(fall_first);
    end else begin
      burst_length_beat = 7'(fall_first) - 7'(rise_first);
    end
  end

  assign gap_beat = rise_any & gap_seen_in;

  // Gap of the first rise: G + r1 after a clean end, else r1 - f1 inside the beat
  assign gap_low_sum     = 6'(gap_count[4:0]) + 6'(rise_first);
  assign gap_carry       = gap_low_sum[5];
  assign gap_high        = gap_count[47:5];
  assign gap_high_mask   = &(~gap_high[42:1] | gap_high[41:0]);
  assign gap_high_length = bit_length(gap_high);
  assign gap_inside      = rise_first - fall_first;

  always_comb begin
    if (gap_high != '0 || gap_carry) begin
      gap_length_carried = 6'd5 + gap_high_length + 6'(gap_carry & gap_high_mask);
    end else begin
      gap_length_carried = 6'(short_length(gap_low_sum[4:0]));
    end
  end

  assign gap_length_beat = error_in ? 6'(short_length(gap_inside)) : gap_length_carried;

  // --------------------------------------------------------------------------
  // Ten-bit symbols of the codeword
  // --------------------------------------------------------------------------

  logic [4:0][7:0] group_error;
  logic [4:0][7:0] group_complete;
  logic [4:0]      group_tail;
  logic [7:0]      groups_done;
  logic            flag_next;
  logic [2:0]      groups_errored;
  logic [6:0]      codeword_sum;
  logic [5:0]      codeword_total;
  logic            codeword_end;

  // Symbols of ten-bit group g when the beat starts at a given phase
  function automatic logic [31:0] group_mask(input int phase, input int group);
    logic [31:0] result;
    for (int s = 0; s < 32; s++) begin
      result[s] = ((s + phase) / 5 == group);
    end
    return result;
  endfunction

  for (genvar phase = 0; phase < 5; phase++) begin : g_phase
    for (genvar g = 0; g < 8; g++) begin : g_group
      if (g == 0 && phase != 0) begin : g_head
        assign group_error[phase][g] = |(error & group_mask(phase, g)) | flag_in;
      end else begin : g_body
        assign group_error[phase][g] = |(error & group_mask(phase, g));
      end
      assign group_complete[phase][g] = (g < (32 + phase) / 5);
    end
    if ((32 + phase) % 5 != 0) begin : g_tail
      assign group_tail[phase] = group_error[phase][(32 + phase) / 5];
    end else begin : g_no_tail
      assign group_tail[phase] = 1'b0;
    end
  end

  always_comb begin
    groups_done = '0;
    flag_next   = 1'b0;
    for (int phase = 0; phase < 5; phase++) begin
      if (phase_in == 3'(phase)) begin
        groups_done = group_error[phase] & group_complete[phase];
        flag_next   = group_tail[phase];
      end
    end
    groups_errored = '0;
    for (int g = 0; g < 8; g++) begin
      groups_errored = groups_errored + 3'(groups_done[g]);
    end
  end

  assign codeword_sum   = 7'(count_in) + 7'(groups_errored);
  assign codeword_total = codeword_sum[6] ? 6'd63 : codeword_sum[5:0];
  assign codeword_end   = beat_valid & (beat_in == 7'd84);

  // --------------------------------------------------------------------------
  // Stream state update
  // --------------------------------------------------------------------------

  logic [6:0]  run_through;
  logic [7:0]  gap_low_step;
  logic [5:0]  gap_carry_in;
  logic        gap_step_carry;
  logic [42:0] gap_high_step;
  logic        gap_saturated;
  logic [47:0] gap_next;

  assign run_through = (error_in ? run_length : 7'd0) + 7'd32;

  // Clean beats add 32 to the gap, in the block form of the counters
  assign gap_low_step  = {1'b0, gap_high[6:0]} + 8'd1;
  assign gap_saturated = (&gap_high[6:0]) & (&gap_full);

  always_comb begin
    gap_step_carry = gap_low_step[7];
    for (int j = 0; j < 6; j++) begin
      gap_carry_in[j] = gap_step_carry;
      gap_step_carry  = gap_step_carry & gap_full[j];
    end
    gap_high_step[6:0] = gap_low_step[6:0];
    for (int j = 0; j < 6; j++) begin
      gap_high_step[7+6*j +: 6] = gap_high[7+6*j +: 6] + 6'(gap_carry_in[j]);
    end
  end

  always_comb begin
    if (!beat_valid) begin
      gap_next = restart ? 48'd0 : gap_count;
    end else if (error_any) begin
      gap_next = {43'd0, ~error_last};
    end else if (restart) begin
      gap_next = 48'd32;
    end else if (gap_saturated) begin
      gap_next = GAP_FULL;
    end else begin
      gap_next = {gap_high_step, gap_count[4:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      gap_count <= '0;
      gap_full  <= '0;
    end else begin
      gap_count <= gap_next;
      for (int j = 0; j < 6; j++) begin
        gap_full[j] <= &gap_next[12+6*j +: 6];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      previous_tx    <= '0;
      last_error     <= 1'b0;
      run_length     <= '0;
      gap_seen       <= 1'b0;
      codeword_beat  <= '0;
      codeword_phase <= '0;
      codeword_count <= '0;
      codeword_flag  <= 1'b0;
    end else if (beat_valid) begin
      previous_tx <= beat_tx[63:62];
      last_error  <= error[31];
      gap_seen    <= gap_seen_in | error_any;

      if (error_all) begin
        run_length <= (run_through > 7'd64) ? 7'd64 : run_through;
      end else if (error[31]) begin
        run_length <= {2'd0, ~clean_last};
      end else begin
        run_length <= '0;
      end

      if (codeword_end) begin
        codeword_beat  <= '0;
        codeword_phase <= '0;
        codeword_count <= '0;
        codeword_flag  <= 1'b0;
      end else begin
        codeword_beat  <= beat_in + 7'd1;
        codeword_phase <= (phase_in >= 3'd3) ? phase_in - 3'd3 : phase_in + 3'd2;
        codeword_count <= codeword_total;
        codeword_flag  <= flag_next;
      end
    end else if (restart) begin
      previous_tx    <= '0;
      last_error     <= 1'b0;
      run_length     <= '0;
      gap_seen       <= 1'b0;
      codeword_beat  <= '0;
      codeword_phase <= '0;
      codeword_count <= '0;
      codeword_flag  <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Queue entry and codeword event
  // --------------------------------------------------------------------------

  // The walk rebuilds every event of the beat from its levels, so only the
  // lengths carried from earlier beats travel with it
  logic beat_events;
  logic refused;
  logic codeword_refused;

  assign beat_events        = error_any | fall_any | resync_burst;
  assign entry_push         = beat_events & ~queue_full;
  assign refused            = beat_events & queue_full;
  assign entry_beat         = beat_valid;
  assign entry_tx           = beat_tx;
  assign entry_dec          = beat_dec;
  assign entry_previous     = tx_in;
  assign entry_carry        = error_before[0];
  assign entry_resync       = resync_burst;
  assign entry_burst_length = burst_length_beat;
  assign entry_gap_valid    = gap_beat;
  assign entry_gap_length   = gap_length_beat;
  assign entry_places       = error | fall;

  assign codeword_push    = codeword_end & ~codeword_full;
  assign codeword_refused = codeword_end & codeword_full;
  assign codeword_bin     = codeword_total;

  // --------------------------------------------------------------------------
  // Event register
  // --------------------------------------------------------------------------

  logic            refused_q;
  logic            uncounted_q;
  logic            resync_burst_q;
  logic            codeword_refused_q;
  logic            beat_q;
  logic [1:0][4:0] both_part_q;
  logic [1:0][4:0] error_part_q;
  logic [1:0][4:0] edge_part_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      event_valid <= 1'b0;
    end else begin
      event_valid <= beat_present;
    end
  end

  always_ff @(posedge clk) begin
    event_bank         <= beat_bank;
    beat_q             <= beat_valid;
    refused_q          <= refused;
    uncounted_q        <= rise_any & ~gap_seen_in;
    resync_burst_q     <= resync_burst;
    codeword_refused_q <= codeword_refused;
    for (int i = 0; i < 2; i++) begin
      both_part_q[i]  <= count16(both_bits[16*i +: 16]);
      error_part_q[i] <= count16(error[16*i +: 16]);
      edge_part_q[i]  <= count16(edges[16*i +: 16]);
    end
  end

  // --------------------------------------------------------------------------
  // Counts and drops
  // --------------------------------------------------------------------------

  logic [5:0] symbol_errors;
  logic [6:0] bit_errors;
  logic [6:0] beat_total;
  logic [6:0] dropped;

  // A refused beat loses every event: each error, rise and fall, less a first
  // rise that has no gap, plus a resync burst. A symbol with both bits wrong
  // adds a second bit error. Each sum is one expression so that it maps to a
  // carry-save tree.
  assign symbol_errors = 6'(error_part_q[0]) + 6'(error_part_q[1]);
  assign bit_errors    = 7'(error_part_q[0]) + 7'(error_part_q[1]) + 7'(both_part_q[0]) + 7'(both_part_q[1]);
  assign beat_total    = 7'(error_part_q[0]) + 7'(error_part_q[1]) + 7'(edge_part_q[0]) + 7'(edge_part_q[1])
                       + 7'(resync_burst_q) - 7'(uncounted_q);
  assign dropped       = (refused_q ? beat_total : 7'd0) + 7'(codeword_refused_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      count_valid <= 1'b0;
    end else begin
      count_valid <= event_valid;
    end
  end

  always_ff @(posedge clk) begin
    count_bank          <= event_bank;
    count_beat          <= beat_q;
    count_symbol_errors <= symbol_errors;
    count_bit_errors    <= bit_errors;
    count_dropped       <= dropped;
  end

endmodule
