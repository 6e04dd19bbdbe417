// ============================================================================
// adaptation.sv
// Sign-sign LMS on the 16 target levels
// ============================================================================

module adaptation (
  input  logic             clk,
  input  logic             rst,
  input  logic             clear,
  input  logic [3:0]       dr_valid,
  input  logic [3:0]       dr_upper,
  input  logic [3:0]       dr_fill,
  input  logic [15:0]      dr_levels,
  input  logic [23:0]      dr_sample,
  input  logic             cfg_adapt_en,
  input  logic [2:0]       cfg_mu,
  input  logic             meas_run,
  input  logic             tgt_wr_toggle,
  input  logic [3:0]       tgt_wr_index,
  input  logic [5:0]       tgt_wr_value,
  output logic             tgt_valid,
  output logic [3:0]       tgt_index,
  output logic [5:0]       tgt_value,
  output logic [15:0][9:0] accumulators
);

  // Default target 32 + level + history term, index 4 * previous + current
  function automatic logic [5:0] default_target(input int index);
    int level [4];
    int history [4];
    level   = '{-21, -7, 7, 21};
    history = '{-10, -4, 4, 10};
    return 6'(32 + level[index % 4] + history[index / 4]);
  endfunction

  // --------------------------------------------------------------------------
  // Return selection and register
  // --------------------------------------------------------------------------

  logic [3:0] candidate;
  logic [3:0] levels;
  logic [5:0] sample;
  logic       update_valid;
  logic [3:0] lms_index;
  logic [5:0] lms_sample;

  assign candidate = dr_valid & dr_upper & ~dr_fill;

  // Lowest partition wins, the others are lost
  always_comb begin
    levels = dr_levels[15:12];
    sample = dr_sample[23:18];
    for (int p = 3; p >= 0; p--) begin
      if (candidate[p]) begin
        levels = dr_levels[4*p +: 4];
        sample = dr_sample[6*p +: 6];
      end
    end
  end

  // Symbol 30 of the beat selects the row, symbol 31 the column
  always_ff @(posedge clk) begin
    if (rst) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= |candidate;
    end
  end

  always_ff @(posedge clk) begin
    lms_index  <= {levels[1:0], levels[3:2]};
    lms_sample <= sample;
  end

  // --------------------------------------------------------------------------
  // Update selection
  // --------------------------------------------------------------------------

  logic       write_copy;
  logic       clear_last;
  logic [4:0] preamble_index;
  logic       host_write;
  logic       preamble_step;
  logic       lms_step;

  assign host_write    = tgt_wr_toggle ^ write_copy;
  assign preamble_step = ~host_write & ~preamble_index[4];
  assign lms_step      = ~host_write & ~preamble_step & update_valid & cfg_adapt_en & meas_run;

  // --------------------------------------------------------------------------
  // Sign-sign step with saturation
  // --------------------------------------------------------------------------

  logic [3:0]  read_index;
  logic [9:0]  current;
  logic [5:0]  target;
  logic [4:0]  step;
  logic [10:0] raised;
  logic [10:0] lowered;
  logic [9:0]  updated;

  // No LMS step is taken while the preamble runs, so the two share one read port.
  // The select skips the host write check to keep the toggle off the long path.
  assign read_index = preamble_index[4] ? lms_index : preamble_index[3:0];
  assign current    = accumulators[read_index];
  assign target     = current[9:4];
  assign step       = (cfg_mu >= 3'd4) ? 5'd1 : 5'd16 >> cfg_mu;
  assign raised     = {1'b0, current} + 11'(step);
  assign lowered    = {1'b0, current} - 11'(step);

  always_comb begin
    if (lms_sample > target) begin
      updated = raised[10] ? 10'd1023 : raised[9:0];
    end else if (lms_sample < target) begin
      updated = lowered[10] ? 10'd0 : lowered[9:0];
    end else begin
      updated = current;
    end
  end

  // --------------------------------------------------------------------------
  // Accumulators and broadcast
  // --------------------------------------------------------------------------

  logic       write_enable;
  logic [3:0] write_index;
  logic [9:0] write_value;

  assign write_enable = host_write | lms_step;
  assign write_index  = host_write ? tgt_wr_index : lms_index;
  assign write_value  = host_write ? {tgt_wr_value, 4'd0} : updated;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_copy     <= tgt_wr_toggle;
      clear_last     <= clear;
      preamble_index <= 5'd16;
      tgt_valid      <= 1'b0;
      tgt_index      <= '0;
      tgt_value      <= '0;
      for (int i = 0; i < 16; i++) begin
        accumulators[i] <= {default_target(i), 4'd0};
      end
    end else begin
      write_copy <= tgt_wr_toggle;
      clear_last <= clear;
      tgt_valid  <= write_enable | preamble_step;

      if (write_enable) begin
        accumulators[write_index] <= write_value;
      end
      if (write_enable || preamble_step) begin
        tgt_index <= preamble_step ? preamble_index[3:0] : write_index;
        tgt_value <= preamble_step ? target : write_value[9:4];
      end

      if (clear && !clear_last) begin
        preamble_index <= '0;
      end else if (preamble_step) begin
        preamble_index <= preamble_index + 5'd1;
      end
    end
  end

endmodule
