// ============================================================================
// timebase.sv
// Interval strobe capture, numbering and swap requests
// ============================================================================

module timebase (
  input  logic             tb_clk,
  input  logic             tb_reset,
  input  logic             tb_strobe,
  input  logic [47:0]      tb_time,
  input  logic             clk,
  input  logic             cfg_reset,
  input  logic             core_reset,
  input  logic             measuring,
  input  logic             start_taken,
  input  logic             stat_clocked,
  input  logic             active_bank,
  output logic [31:0]      interval,
  output logic [47:0]      interval_time,
  output logic [1:0][31:0] bank_interval,
  output logic [1:0][47:0] bank_time,
  output logic             swap_toggle,
  output logic             swap_busy,
  output logic             swap_late
);

  // ==========================================================================
  // Timebase clock side
  // ==========================================================================

  logic        strobe_pin;
  logic [47:0] time_pin;
  logic        strobe_seen;
  logic        strobe_rise;
  logic        strobe_toggle;
  logic [47:0] strobe_time;
  logic        clear_request;
  logic        clear_ack;
  logic        clear_ack_tb;
  logic        capture_on;
  logic        sample_request;
  logic        sample_request_tb;
  logic        sample_ack;
  logic [47:0] sample_time;

  always_ff @(posedge tb_clk) begin
    strobe_pin <= tb_strobe;
    time_pin   <= tb_time;
  end

  // Toggle clear handshake
  sync_cell #(.WIDTH(2)) u_request_sync (
    .clk (tb_clk),
    .d   ({sample_request, clear_ack}),
    .q   ({sample_request_tb, clear_ack_tb})
  );

  // A tb reset asks the cfg_clk side to hold its edge detector. The toggle
  // returns to 0 only once the hold is acknowledged, and capture resumes only
  // after the hold is released, so neither change of the toggle can be taken
  // as a strobe, whatever the delays of the synchronizers.
  always_ff @(posedge tb_clk) begin
    if (tb_reset) begin
      clear_request <= 1'b1;
    end else if (clear_ack_tb && !strobe_toggle) begin
      clear_request <= 1'b0;
    end
  end

  assign capture_on  = !tb_reset && !clear_request && !clear_ack_tb;
  assign strobe_rise = strobe_pin && !strobe_seen && capture_on;

  // A strobe that is high when capture resumes is taken as already seen.
  always_ff @(posedge tb_clk) begin
    if (!capture_on) begin
      strobe_seen <= 1'b1;
    end else begin
      strobe_seen <= strobe_pin;
    end
  end

  always_ff @(posedge tb_clk) begin
    if (clear_request && clear_ack_tb) begin
      strobe_toggle <= 1'b0;
    end else if (strobe_rise) begin
      strobe_toggle <= !strobe_toggle;
    end
  end

  always_ff @(posedge tb_clk) begin
    if (strobe_rise) begin
      strobe_time <= time_pin;
    end
  end

  // Start time sample, four-phase request and acknowledge
  always_ff @(posedge tb_clk) begin
    if (tb_reset) begin
      sample_ack <= 1'b0;
    end else if (sample_request_tb && !sample_ack) begin
      sample_ack <= 1'b1;
    end else if (!sample_request_tb) begin
      sample_ack <= 1'b0;
    end
  end

  always_ff @(posedge tb_clk) begin
    if (!tb_reset && sample_request_tb && !sample_ack) begin
      sample_time <= time_pin;
    end
  end

  // ==========================================================================
  // Crossing into cfg_clk
  // ==========================================================================

  logic clear_request_cfg;
  logic strobe_toggle_cfg;
  logic strobe_toggle_last;
  logic strobe_event;
  logic sample_ack_cfg;

  sync_cell #(.WIDTH(3)) u_timebase_sync (
    .clk (clk),
    .d   ({clear_request, strobe_toggle, sample_ack}),
    .q   ({clear_request_cfg, strobe_toggle_cfg, sample_ack_cfg})
  );

  // The hold is released once the request has gone and the toggle is seen at
  // 0. It has no cfg reset, so a cfg reset cannot release it while the toggle
  // change is still in a synchronizer. The tb reset that every power-up
  // needs gives it a value.
  always_ff @(posedge clk) begin
    if (clear_request_cfg) begin
      clear_ack <= 1'b1;
    end else if (!strobe_toggle_cfg) begin
      clear_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    strobe_toggle_last <= strobe_toggle_cfg;
  end

  assign strobe_event = strobe_toggle_cfg != strobe_toggle_last && !clear_ack && !cfg_reset && measuring;

  // ==========================================================================
  // Start time request
  // ==========================================================================

  // A request completed while a newer START still waits to raise its own is
  // stale and is dropped. A strobe before the sample takes INTERVAL_TIME over,
  // but the sample still labels the START's bank. A core reset abandons the
  // START, so its sample is dropped too, but a request already raised runs
  // through all four phases to keep the handshake in step.
  logic sample_wanted;
  logic sample_owed;
  logic time_due;
  logic sample_done;
  logic sample_take;
  logic sample_raise;

  // A cfg reset withdraws a raised request, and the tb_clk side lowers its
  // acknowledge when it sees that. A request raised just before the reset
  // may still reach the tb_clk side and be acknowledged after it, later than
  // a new request could rise, so no request is raised for START_QUIET cycles
  // after the internal cfg reset (specification 8.5): by then the tb_clk
  // side has seen the request low, and an acknowledge of the withdrawn
  // request has fallen and crossed back.
  localparam int START_QUIET = 20;

  logic [4:0] sample_quiet;

  always_ff @(posedge clk) begin
    if (cfg_reset) begin
      sample_quiet <= 5'(START_QUIET);
    end else if (sample_quiet != '0) begin
      sample_quiet <= sample_quiet - 1'b1;
    end
  end

  assign sample_done  = sample_request && sample_ack_cfg;
  assign sample_take  = sample_done && sample_owed && !sample_wanted && !core_reset;
  assign sample_raise = sample_wanted && !sample_request && !sample_ack_cfg && sample_quiet == '0;

  always_ff @(posedge clk) begin
    if (cfg_reset) begin
      sample_request <= 1'b0;
      sample_wanted  <= 1'b0;
      sample_owed    <= 1'b0;
      time_due       <= 1'b0;
    end else begin
      if (sample_done) begin
        sample_request <= 1'b0;
      end else if (sample_raise) begin
        sample_request <= 1'b1;
        sample_wanted  <= 1'b0;
      end
      if (core_reset) begin
        sample_wanted <= 1'b0;
      end
      if (sample_take || core_reset) begin
        sample_owed <= 1'b0;
      end
      if (sample_take || strobe_event || core_reset) begin
        time_due <= 1'b0;
      end
      if (start_taken) begin
        sample_wanted <= 1'b1;
        sample_owed   <= 1'b1;
        time_due      <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Interval number and start time
  // ==========================================================================

  logic [47:0] time_next;

  always_comb begin
    time_next = interval_time;
    if (strobe_event) begin
      time_next = strobe_time;
    end else if (sample_take && time_due) begin
      time_next = sample_time;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_reset) begin
      interval      <= '0;
      interval_time <= '0;
    end else begin
      interval_time <= time_next;
      if (strobe_event || start_taken) begin
        interval <= interval + 1'b1;
      end
    end
  end

  // ==========================================================================
  // Swap requests
  // ==========================================================================

  logic swap_pending;
  logic swap_outstanding;
  logic swap_waiting;
  logic swap_taken;
  logic swap_open;
  logic swap_bank;
  logic swap_send;

  // A strobe seen in the cycle that would close a stop also keeps it open,
  // so its swap is made before the banks are final.
  assign swap_waiting = swap_pending || swap_outstanding;
  assign swap_busy    = swap_waiting || strobe_event;
  assign swap_send    = swap_pending && !swap_outstanding && stat_clocked;

  // A strobe while a swap is open is late and shares that swap. One counted
  // at the edge that sees the swap taken comes after it and gets its own,
  // since that edge labels the new bank with the number before the strobe.
  assign swap_taken = swap_outstanding && active_bank == swap_bank;
  assign swap_open  = swap_pending || (swap_outstanding && !swap_taken);

  // The toggle restarts at 0 with the core, so no request outlives a core reset.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      swap_toggle      <= 1'b0;
      swap_pending     <= 1'b0;
      swap_outstanding <= 1'b0;
      swap_bank        <= 1'b0;
      swap_late        <= 1'b0;
    end else begin
      swap_late <= strobe_event && swap_open;
      if (swap_send) begin
        swap_toggle      <= !swap_toggle;
        swap_outstanding <= 1'b1;
        swap_bank        <= !active_bank;
      end else if (swap_taken) begin
        swap_outstanding <= 1'b0;
      end
      if (strobe_event && !swap_open) begin
        swap_pending <= 1'b1;
      end else if (swap_send) begin
        swap_pending <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Bank labels
  // ==========================================================================

  // A bank takes the current interval when it becomes the active bank. The
  // START labels the bank that its clear will make active one cycle later,
  // because a strobe may be counted before STAT swaps. That bank takes its
  // time from the sample, which always comes before a second strobe could
  // swap back to it.
  logic active_bank_last;
  logic label_event;
  logic start_write;
  logic start_label;
  logic label_due;
  logic label_bank;

  assign label_event = active_bank != active_bank_last;

  always_ff @(posedge clk) begin
    active_bank_last <= active_bank;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      bank_interval <= '0;
      bank_time     <= '0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        if ((start_write && label_bank == 1'(bank)) || (label_event && active_bank == 1'(bank) && !start_label)) begin
          bank_interval[bank] <= interval;
          bank_time[bank]     <= interval_time;
        end else if (sample_take && label_due && label_bank == 1'(bank)) begin
          bank_time[bank] <= sample_time;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      start_write <= 1'b0;
      start_label <= 1'b0;
      label_due   <= 1'b0;
    end else begin
      start_write <= start_taken;
      if (start_taken) begin
        start_label <= 1'b1;
      end else if (label_event) begin
        start_label <= 1'b0;
      end
      if (start_taken) begin
        label_due <= 1'b1;
      end else if (sample_take) begin
        label_due <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_taken) begin
      label_bank <= !active_bank;
    end
  end

endmodule
