// ============================================================================
// host_regs.sv
// Register map, events and histogram reads
// ============================================================================

module host_regs
  import amakihi_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic             request_valid,
  input  logic             request_write,
  input  logic [15:0]      request_address,
  input  logic [31:0]      request_wdata,
  input  logic [3:0]       request_wstrb,
  output logic             response_valid,
  output logic             response_error,
  output logic [31:0]      response_rdata,
  output logic             start_request,
  output logic             stop_request,
  input  logic [1:0]       state,
  input  logic             banks_final,
  input  logic             core_reset,
  input  logic             stat_clocked,
  output logic             cfg_pattern,
  output logic             cfg_adapt_en,
  output logic [2:0]       cfg_mu,
  output logic             stat_open,
  input  logic [31:0]      interval,
  input  logic [47:0]      interval_time,
  input  logic [1:0][31:0] bank_interval,
  input  logic [1:0][47:0] bank_time,
  input  logic             swap_late,
  input  logic             lock,
  input  logic             lock_lost_toggle,
  input  logic [31:0]      beat_count,
  input  logic [31:0]      missing_beat_count,
  input  logic [31:0]      link_loss_count,
  input  logic [31:0]      missing_word_count,
  input  logic [31:0]      overrun_count,
  input  logic             active_bank,
  input  logic [1:0]       bank_ready,
  input  logic             live_bank,
  input  logic [47:0]      live_symbols,
  input  logic [47:0]      live_symbol_errors,
  input  logic [47:0]      live_bit_errors,
  input  logic [47:0]      live_dropped,
  input  logic [47:0]      held_symbols,
  input  logic [47:0]      held_symbol_errors,
  input  logic [47:0]      held_bit_errors,
  input  logic [47:0]      held_dropped,
  input  logic [15:0][9:0] target_accumulators,
  output logic             tgt_wr_toggle,
  output logic [3:0]       tgt_wr_index,
  output logic [5:0]       tgt_wr_value,
  output logic             hist_rd_toggle,
  output logic             hist_rd_bank,
  output logic [7:0]       hist_rd_index,
  input  logic             hist_rd_done_toggle,
  input  logic [47:0]      hist_rd_data,
  output logic             irq
);

  // ==========================================================================
  // Addresses
  // ==========================================================================

  localparam logic [15:0] ID_ADDR          = 16'h0000;
  localparam logic [15:0] PARAMS_ADDR      = 16'h0004;
  localparam logic [15:0] CTRL_ADDR        = 16'h0008;
  localparam logic [15:0] CONFIG_ADDR      = 16'h000C;
  localparam logic [15:0] STATUS_ADDR      = 16'h0010;
  localparam logic [15:0] EVENTS_ADDR      = 16'h0014;
  localparam logic [15:0] IRQ_ENABLE_ADDR  = 16'h0018;
  localparam logic [15:0] INTERVAL_ADDR    = 16'h0020;
  localparam logic [15:0] TIME_LO_ADDR     = 16'h0024;
  localparam logic [15:0] TIME_HI_ADDR     = 16'h0028;
  localparam logic [15:0] BANK0_ADDR       = 16'h0030;
  localparam logic [15:0] BANK1_ADDR       = 16'h0040;
  localparam logic [15:0] COUNTERS0_ADDR   = 16'h0050;
  localparam logic [15:0] COUNTERS1_ADDR   = 16'h0070;
  localparam logic [15:0] BEATS_ADDR       = 16'h0090;
  localparam logic [15:0] MISSING_ADDR     = 16'h0094;
  localparam logic [15:0] LINK_LOSSES_ADDR = 16'h0098;
  localparam logic [15:0] WORDS_ADDR       = 16'h009C;
  localparam logic [15:0] OVERRUNS_ADDR    = 16'h00A0;

  localparam logic [31:0] ID_VALUE = 32'h414D_4B42;

  localparam int EVENT_BITS = 6;

  logic [15:0] word_address;
  logic        write;
  logic        read;
  logic        is_target;
  logic        is_hist;
  logic        hist_lo;

  assign word_address = {request_address[15:2], 2'b00};
  assign write        = request_valid && request_write;
  assign read         = request_valid && !request_write;
  assign is_target    = word_address[15:6] == 10'h003;
  assign is_hist      = word_address[15:12] == 4'h1;
  assign hist_lo      = is_hist && !word_address[2];

  // ==========================================================================
  // Control and configuration
  // ==========================================================================

  logic [2:0] mu;

  assign start_request = write && word_address == CTRL_ADDR && request_wstrb[0] && request_wdata[0];
  assign stop_request  = write && word_address == CTRL_ADDR && request_wstrb[0] && request_wdata[1];

  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_pattern  <= 1'b0;
      cfg_adapt_en <= 1'b0;
      mu           <= 3'd2;
      stat_open    <= 1'b0;
    end else if (write && word_address == CONFIG_ADDR) begin
      if (request_wstrb[0]) begin
        cfg_pattern  <= request_wdata[0];
        cfg_adapt_en <= request_wdata[1];
        mu           <= request_wdata[6:4];
      end
      if (request_wstrb[1]) begin
        stat_open <= request_wdata[8];
      end
    end
  end

  // Step sizes above 4 read back as written but act as 4
  assign cfg_mu = (mu > 3'd4) ? 3'd4 : mu;

  // ==========================================================================
  // Events and interrupt
  // ==========================================================================

  logic [EVENT_BITS-1:0] events;
  logic [EVENT_BITS-1:0] irq_enable;
  logic [EVENT_BITS-1:0] event_set;
  logic [EVENT_BITS-1:0] event_clear;
  logic                  measuring;
  logic [31:0]           overrun_last;
  logic [31:0]           missing_word_last;
  logic [31:0]           link_loss_last;
  logic                  lock_lost_last;
  logic [1:0]            ready_last;
  logic [1:0]            ready;

  // STAT raises a bank's ready only after a swap. Once a stop has drained,
  // the active bank holds final results too, so it is reported ready as well.
  assign ready = bank_ready | ({active_bank, !active_bank} & {2{banks_final}});

  // Core counters and toggles are compared with their value one cfg cycle
  // earlier, so an event is seen even when a counter steps twice in between.
  always_ff @(posedge clk) begin
    overrun_last      <= overrun_count;
    missing_word_last <= missing_word_count;
    link_loss_last    <= link_loss_count;
    lock_lost_last    <= lock_lost_toggle;
    ready_last   <= ready;
  end

  assign measuring = state[1];

  assign event_set[0] = measuring && overrun_count != overrun_last;
  assign event_set[1] = measuring && missing_word_count != missing_word_last;
  assign event_set[2] = measuring && link_loss_count != link_loss_last;
  assign event_set[3] = measuring && lock_lost_toggle != lock_lost_last;
  assign event_set[4] = !core_reset && (ready & ~ready_last) != 2'b00;
  assign event_set[5] = swap_late;

  assign event_clear = (write && word_address == EVENTS_ADDR && request_wstrb[0]) ? request_wdata[EVENT_BITS-1:0] : '0;

  // A new event wins over a clear of the same bit in the same cycle.
  always_ff @(posedge clk) begin
    if (reset) begin
      events     <= '0;
      irq_enable <= '0;
      irq        <= 1'b0;
    end else begin
      events <= (events & ~event_clear) | event_set;
      if (write && word_address == IRQ_ENABLE_ADDR && request_wstrb[0]) begin
        irq_enable <= request_wdata[EVENT_BITS-1:0];
      end
      irq <= (events & irq_enable) != '0;
    end
  end

  // ==========================================================================
  // Target writes
  // ==========================================================================

  logic target_refused;

  assign target_refused = write && is_target && !stat_clocked;

  // The toggle restarts at 0 with the core, so no request outlives a core reset.
  always_ff @(posedge clk) begin
    if (reset || core_reset) begin
      tgt_wr_toggle <= 1'b0;
    end else if (write && is_target && stat_clocked && request_wstrb[0]) begin
      tgt_wr_toggle <= !tgt_wr_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tgt_wr_index <= '0;
      tgt_wr_value <= '0;
    end else if (write && is_target && stat_clocked && request_wstrb[0]) begin
      tgt_wr_index <= word_address[5:2];
      tgt_wr_value <= request_wdata[5:0];
    end
  end

  // ==========================================================================
  // Read multiplexer
  // ==========================================================================

  logic [31:0] read_data;
  logic        read_latches;
  logic [15:0] read_high;
  logic        bank;
  logic        label_bank;
  logic [15:0] hi_latch;

  logic [31:0] label_interval;
  logic [47:0] label_time;
  logic [47:0] symbols;
  logic [47:0] symbol_errors;
  logic [47:0] bit_errors;
  logic [47:0] dropped;

  // The bank 0 counters straddle address bit 5, so their bank is found by range.
  assign bank       = word_address[7:0] >= COUNTERS1_ADDR[7:0];
  assign label_bank = word_address[6];

  assign label_interval = label_bank ? bank_interval[1] : bank_interval[0];
  assign label_time     = label_bank ? bank_time[1] : bank_time[0];

  // STAT keeps the counters of one bank live and those of the other held.
  assign symbols        = (bank == live_bank) ? live_symbols : held_symbols;
  assign symbol_errors  = (bank == live_bank) ? live_symbol_errors : held_symbol_errors;
  assign bit_errors     = (bank == live_bank) ? live_bit_errors : held_bit_errors;
  assign dropped        = (bank == live_bank) ? live_dropped : held_dropped;

  always_comb begin
    read_data    = '0;
    read_latches = 1'b0;
    read_high    = '0;
    case (word_address)
      ID_ADDR: begin
        read_data = ID_VALUE;
      end
      PARAMS_ADDR: begin
        read_data[7:0]   = 8'(ENGINES);
        read_data[24:16] = 9'(LATENCY);
      end
      CONFIG_ADDR: begin
        read_data[0]   = cfg_pattern;
        read_data[1]   = cfg_adapt_en;
        read_data[6:4] = mu;
        read_data[8]   = stat_open;
      end
      STATUS_ADDR: begin
        read_data[1:0] = state;
        read_data[2]   = banks_final;
        read_data[3]   = lock;
        read_data[4]   = active_bank;
        read_data[6:5] = ready;
        read_data[7]   = stat_clocked;
      end
      EVENTS_ADDR: begin
        read_data[EVENT_BITS-1:0] = events;
      end
      IRQ_ENABLE_ADDR: begin
        read_data[EVENT_BITS-1:0] = irq_enable;
      end
      INTERVAL_ADDR: begin
        read_data = interval;
      end
      TIME_LO_ADDR: begin
        read_data    = interval_time[31:0];
        read_latches = 1'b1;
        read_high    = interval_time[47:32];
      end
      BANK0_ADDR, BANK1_ADDR: begin
        read_data = label_interval;
      end
      BANK0_ADDR + 16'h4, BANK1_ADDR + 16'h4: begin
        read_data    = label_time[31:0];
        read_latches = 1'b1;
        read_high    = label_time[47:32];
      end
      COUNTERS0_ADDR, COUNTERS1_ADDR: begin
        read_data    = symbols[31:0];
        read_latches = 1'b1;
        read_high    = symbols[47:32];
      end
      COUNTERS0_ADDR + 16'h8, COUNTERS1_ADDR + 16'h8: begin
        read_data    = symbol_errors[31:0];
        read_latches = 1'b1;
        read_high    = symbol_errors[47:32];
      end
      COUNTERS0_ADDR + 16'h10, COUNTERS1_ADDR + 16'h10: begin
        read_data    = bit_errors[31:0];
        read_latches = 1'b1;
        read_high    = bit_errors[47:32];
      end
      COUNTERS0_ADDR + 16'h18, COUNTERS1_ADDR + 16'h18: begin
        read_data    = dropped[31:0];
        read_latches = 1'b1;
        read_high    = dropped[47:32];
      end
      TIME_HI_ADDR, BANK0_ADDR + 16'h8, BANK1_ADDR + 16'h8,
      COUNTERS0_ADDR + 16'h4, COUNTERS0_ADDR + 16'hC, COUNTERS0_ADDR + 16'h14, COUNTERS0_ADDR + 16'h1C,
      COUNTERS1_ADDR + 16'h4, COUNTERS1_ADDR + 16'hC, COUNTERS1_ADDR + 16'h14, COUNTERS1_ADDR + 16'h1C: begin
        read_data[15:0] = hi_latch;
      end
      BEATS_ADDR: begin
        read_data = beat_count;
      end
      MISSING_ADDR: begin
        read_data = missing_beat_count;
      end
      LINK_LOSSES_ADDR: begin
        read_data = link_loss_count;
      end
      WORDS_ADDR: begin
        read_data = missing_word_count;
      end
      OVERRUNS_ADDR: begin
        read_data = overrun_count;
      end
      default: begin
        if (is_target) begin
          read_data[9:0] = target_accumulators[word_address[5:2]];
        end else if (is_hist && word_address[2]) begin
          read_data[15:0] = hi_latch;
        end
      end
    endcase
  end

  // ==========================================================================
  // Histogram reads
  // ==========================================================================

  typedef enum logic [1:0] {
    READY,
    HIST_STALE,
    HIST_WAIT
  } hist_state_t;

  hist_state_t hist_state;
  logic        hist_start;
  logic        hist_issue;
  logic        hist_answered;
  logic        hist_stale;
  logic        hist_done;
  logic        hist_abort;

  // A request abandoned when STAT stopped is still answered once STAT runs
  // again. The next request waits for that answer, so the two never mix.
  assign hist_start    = read && hist_lo && hist_state == READY;
  assign hist_stale    = hist_rd_toggle != hist_rd_done_toggle;
  assign hist_answered = hist_rd_toggle == hist_rd_done_toggle;
  assign hist_issue    = stat_clocked && ((hist_start && !hist_stale) || (hist_state == HIST_STALE && hist_answered));
  assign hist_done     = hist_state == HIST_WAIT && hist_answered;
  assign hist_abort    = !stat_clocked && (hist_start || (hist_state != READY && !hist_done));

  always_ff @(posedge clk) begin
    if (reset) begin
      hist_state <= READY;
    end else if (hist_done || hist_abort) begin
      hist_state <= READY;
    end else if (hist_issue) begin
      hist_state <= HIST_WAIT;
    end else if (hist_start) begin
      hist_state <= HIST_STALE;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || core_reset) begin
      hist_rd_toggle <= 1'b0;
    end else if (hist_issue) begin
      hist_rd_toggle <= !hist_rd_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      hist_rd_bank  <= 1'b0;
      hist_rd_index <= '0;
    end else if (hist_start) begin
      hist_rd_bank  <= word_address[11];
      hist_rd_index <= word_address[10:3];
    end
  end

  // ==========================================================================
  // Response
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      response_valid <= 1'b0;
      response_error <= 1'b0;
      response_rdata <= '0;
      hi_latch       <= '0;
    end else begin
      response_valid <= 1'b0;
      if (write) begin
        response_valid <= 1'b1;
        response_error <= target_refused;
        response_rdata <= '0;
      end else if (read && !hist_lo) begin
        response_valid <= 1'b1;
        response_error <= 1'b0;
        response_rdata <= read_data;
        if (read_latches) begin
          hi_latch <= read_high;
        end
      end else if (hist_done) begin
        response_valid <= 1'b1;
        response_error <= 1'b0;
        response_rdata <= hist_rd_data[31:0];
        hi_latch       <= hist_rd_data[47:32];
      end else if (hist_abort) begin
        response_valid <= 1'b1;
        response_error <= 1'b1;
        response_rdata <= '0;
      end
    end
  end

endmodule
