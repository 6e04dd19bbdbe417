// ============================================================================
// amakihi_tb.sv
// Self-checking top-level testbench
// ============================================================================

`timescale 1ns / 1ps

module amakihi_tb;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [15:0] ADDR_ID               = 16'h0000;
  localparam logic [15:0] ADDR_PARAMS           = 16'h0004;
  localparam logic [15:0] ADDR_CTRL             = 16'h0008;
  localparam logic [15:0] ADDR_CONFIG           = 16'h000C;
  localparam logic [15:0] ADDR_STATUS           = 16'h0010;
  localparam logic [15:0] ADDR_EVENTS           = 16'h0014;
  localparam logic [15:0] ADDR_IRQ_ENABLE       = 16'h0018;
  localparam logic [15:0] ADDR_INTERVAL         = 16'h0020;
  localparam logic [15:0] ADDR_INTERVAL_TIME_LO = 16'h0024;
  localparam logic [15:0] ADDR_INTERVAL_TIME_HI = 16'h0028;
  localparam logic [15:0] ADDR_BANK_INTERVAL    = 16'h0030;
  localparam logic [15:0] ADDR_BANK_TIME_LO     = 16'h0034;
  localparam logic [15:0] ADDR_SYMBOLS          = 16'h0050;
  localparam logic [15:0] ADDR_SYMBOL_ERRORS    = 16'h0058;
  localparam logic [15:0] ADDR_BIT_ERRORS       = 16'h0060;
  localparam logic [15:0] ADDR_DROPPED          = 16'h0068;
  localparam logic [15:0] ADDR_BEATS            = 16'h0090;
  localparam logic [15:0] ADDR_MISSING_BEATS    = 16'h0094;
  localparam logic [15:0] ADDR_LINK_LOSSES      = 16'h0098;
  localparam logic [15:0] ADDR_MISSING_WORDS    = 16'h009C;
  localparam logic [15:0] ADDR_OVERRUNS         = 16'h00A0;
  localparam logic [15:0] ADDR_TARGET           = 16'h00C0;
  localparam logic [15:0] ADDR_HIST             = 16'h1000;

  localparam logic [31:0] ID_VALUE      = 32'h414D_4B42;
  localparam logic [31:0] CONFIG_RESET  = 32'h0000_0020;
  localparam logic [31:0] STAT_OPEN     = 32'h0000_0100;

  localparam int STATE_RUNNING  = 2;
  localparam int STATE_STOPPING = 3;

  localparam int STATUS_ACTIVE_BANK  = 4;
  localparam int STATUS_BANK0_READY  = 5;

  localparam int EVENT_LOCK_LOST  = 3;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // Bench-only code for a transfer dropped by a host reset
  localparam logic [1:0] RESP_DROPPED = 2'b01;

  // ==========================================================================
  // Bench sizes
  // ==========================================================================

  localparam int RING      = 1024;
  localparam int MAX_BEATS = 32768;
  localparam int MAX_REGS  = 2048;
  localparam int CFG_WORDS = 64;

  // Minimum reset lengths at the pins, in cfg_clk cycles for the core and
  // cfg resets and in tb_clk cycles for the timebase reset
  localparam int CORE_RESET_MIN = 4;
  localparam int CFG_RESET_MIN  = 4;
  localparam int TB_RESET_MIN   = 2;

  localparam logic [47:0] TB_TIME_BASE = 48'h00A5_FFFF_FE00;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic    core_clk = 1'b0;
  logic    cfg_clk  = 1'b0;
  logic    tb_clk   = 1'b0;
  real     period_ns = 1.0;
  realtime core_drive  = 0.1;
  realtime core_sample = 0.3;
  realtime cfg_drive   = 0.2;
  longint  cycle = 0;
  realtime core_rise_time = 0;

  // The clocks can be held low, or replaced by the 100 MHz scan clock on all
  // three pins, to enter and leave scan shift.
  typedef enum int {
    CLOCKS_FUNCTIONAL,
    CLOCKS_HELD,
    CLOCKS_SCAN
  } clock_mode_t;

  localparam realtime SCAN_PERIOD_NS = 10.0;

  clock_mode_t clock_mode = CLOCKS_FUNCTIONAL;

  // One longer low phase of tb_clk, which moves every later edge
  realtime tb_stretch = 0;

  // cfg_clk toggles on every core_clk rising edge, so the two rise together.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    core_drive  = period_ns * 0.1;
    core_sample = period_ns * 0.3;
    cfg_drive   = period_ns * 0.2;
    host.set_period(2.0 * period_ns);
    #(period_ns);
    forever begin
      case (clock_mode)
        CLOCKS_FUNCTIONAL: begin
          core_clk       = 1'b1;
          cfg_clk        = ~cfg_clk;
          core_rise_time = $realtime;
          #(period_ns / 2.0);
          core_clk = 1'b0;
          #(period_ns / 2.0);
        end
        CLOCKS_SCAN: begin
          core_clk       = 1'b1;
          cfg_clk        = 1'b1;
          tb_clk         = 1'b1;
          core_rise_time = $realtime;
          #(SCAN_PERIOD_NS / 2.0);
          core_clk = 1'b0;
          cfg_clk  = 1'b0;
          tb_clk   = 1'b0;
          #(SCAN_PERIOD_NS / 2.0);
        end
        default: begin
          cfg_clk = 1'b0;
          #(period_ns);
        end
      endcase
    end
  end

  always @(posedge core_clk)
    cycle = cycle + 1;

  initial begin
    #0.37;
    forever begin
      if (clock_mode != CLOCKS_FUNCTIONAL) begin
        wait (clock_mode == CLOCKS_FUNCTIONAL);
        #0.37;
      end
      tb_clk = 1'b1;
      #3.2;
      tb_clk = 1'b0;
      #3.2;
      if (tb_stretch > 0) begin
        #(tb_stretch);
        tb_stretch = 0;
      end
    end
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic          core_rst_n = 1'b0;
  logic          cfg_rst_n  = 1'b0;
  logic          tb_rst_n   = 1'b0;

  logic          smp_valid = 1'b0;
  logic [191:0]  smp_data  = '0;
  logic          dec_valid;
  logic [63:0]   dec_data;
  logic [31:0]   dec_err;
  logic          dec_lock;

  logic [15:0]   s_axi_awaddr;
  logic [2:0]    s_axi_awprot;
  logic          s_axi_awvalid;
  logic          s_axi_awready;
  logic [31:0]   s_axi_wdata;
  logic [3:0]    s_axi_wstrb;
  logic          s_axi_wvalid;
  logic          s_axi_wready;
  logic [1:0]    s_axi_bresp;
  logic          s_axi_bvalid;
  logic          s_axi_bready;
  logic [15:0]   s_axi_araddr;
  logic [2:0]    s_axi_arprot;
  logic          s_axi_arvalid;
  logic          s_axi_arready;
  logic [31:0]   s_axi_rdata;
  logic [1:0]    s_axi_rresp;
  logic          s_axi_rvalid;
  logic          s_axi_rready;
  logic          irq;

  logic          tb_strobe = 1'b0;
  logic [47:0]   tb_time   = TB_TIME_BASE;

  logic          scan_en  = 1'b0;
  logic [39:0]   scan_in  = '0;
  logic [39:0]   scan_out;

  amakihi_top dut (.*);

  axi_lite_master host (
    .clk        (cfg_clk),
    .core_cycle (cycle),
    .awaddr     (s_axi_awaddr),
    .awprot     (s_axi_awprot),
    .awvalid    (s_axi_awvalid),
    .awready    (s_axi_awready),
    .wdata      (s_axi_wdata),
    .wstrb      (s_axi_wstrb),
    .wvalid     (s_axi_wvalid),
    .wready     (s_axi_wready),
    .bresp      (s_axi_bresp),
    .bvalid     (s_axi_bvalid),
    .bready     (s_axi_bready),
    .araddr     (s_axi_araddr),
    .arprot     (s_axi_arprot),
    .arvalid    (s_axi_arvalid),
    .arready    (s_axi_arready),
    .rdata      (s_axi_rdata),
    .rresp      (s_axi_rresp),
    .rvalid     (s_axi_rvalid),
    .rready     (s_axi_rready)
  );

  // ==========================================================================
  // Failure reporting
  // ==========================================================================

  int    failures = 0;
  string test_name = "workload";

  function automatic void fail(input string message);
    failures++;
    if (failures <= 40)
      $display("CHECK FAILED at %0t (cycle %0d): %s", $realtime, cycle, message);
  endfunction

  task automatic core_slot();
    @(posedge core_clk);
    #(core_drive);
  endtask

  task automatic cfg_slot();
    @(posedge cfg_clk);
    #(cfg_drive);
  endtask

  task automatic wait_core(input longint cycles);
    repeat (cycles)
      core_slot();
  endtask

  task automatic wait_until_cycle(input longint target);
    while (cycle < target)
      core_slot();
  endtask

  // ==========================================================================
  // Timebase
  // ==========================================================================

  // Strobes are two tb_clk cycles long and spaced by at least 20 cycles,
  // unless a test sets the minimum of one cycle high and 16 apart.
  // tb_time counts every tb_clk cycle, and the time that labels a strobe is
  // the one presented with its first high cycle.
  int          strobe_requests = 0;
  int          strobes_sent    = 0;
  int          strobe_width    = 2;
  int          strobe_spacing  = 20;
  logic [47:0] strobe_time     = '0;
  longint      tb_count        = 0;
  longint      last_strobe_tb  = -100;
  int          strobe_high     = 0;
  longint      tb_offset       = 0;
  bit          tb_jump         = 1'b0;
  event        strobe_raised;

  always @(posedge tb_clk) begin
    #1.0;
    tb_count++;
    tb_time = TB_TIME_BASE + 48'(tb_count + tb_offset);
    if (tb_jump) begin
      tb_offset = tb_offset + longint'({tb_time[47:32], 32'hFFFF_FFFF}) + 1 - 40 - longint'(tb_time);
      tb_jump   = 1'b0;
    end
    if (strobe_high > 0) begin
      strobe_high--;
      if (strobe_high == 0)
        tb_strobe = 1'b0;
    end else if (strobe_requests > strobes_sent && tb_count - last_strobe_tb >= strobe_spacing) begin
      tb_strobe      = 1'b1;
      strobe_high    = strobe_width;
      strobe_time    = tb_time;
      last_strobe_tb = tb_count;
      strobes_sent++;
      -> strobe_raised;
    end
  end

  task automatic send_strobe_body(output logic [47:0] time_label);
    int target;
    strobe_requests++;
    target = strobe_requests;
    while (strobes_sent < target)
      cfg_slot();
    time_label = strobe_time;
  endtask

  // ==========================================================================
  // Test cases
  // ==========================================================================

  logic [199:0] in_mem  [MAX_BEATS];
  logic [99:0]  out_mem [MAX_BEATS];
  logic [79:0]  reg_mem [MAX_REGS];
  logic [31:0]  cfg_mem [CFG_WORDS];
  string        case_dir   = "tests/cases/";
  string        case_name  = "";
  int           case_beats = 0;
  int           case_outs  = 0;
  int           case_regs  = 0;
  logic [31:0]  case_flags = '0;
  bit           case_ok    = 1'b0;

  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic load_case_body(input string name);
    string stem;
    stem      = {case_dir, name};
    case_name = name;
    case_ok   = 1'b0;
    if (!file_exists({stem, ".cfg.hex"}) || !file_exists({stem, ".in.hex"}) ||
        !file_exists({stem, ".out.hex"}) || !file_exists({stem, ".reg.hex"})) begin
      fail($sformatf("case %s: files missing under %s", name, case_dir));
      return;
    end
    for (int i = 0; i < CFG_WORDS; i++)
      cfg_mem[i] = '0;
    $readmemh({stem, ".cfg.hex"}, cfg_mem);
    case_beats = int'(cfg_mem[1]);
    case_regs  = int'(cfg_mem[2]);
    case_flags = cfg_mem[3];
    case_outs  = (cfg_mem[40] != 0) ? int'(cfg_mem[40]) : case_beats;
    if (case_beats <= 0 || case_beats > MAX_BEATS || case_regs > MAX_REGS || case_outs > case_beats) begin
      fail($sformatf("case %s: bad header (beats %0d, regs %0d)", name, case_beats, case_regs));
      return;
    end
    $readmemh({stem, ".in.hex"}, in_mem, 0, case_beats - 1);
    $readmemh({stem, ".out.hex"}, out_mem, 0, case_outs - 1);
    if (case_regs > 0)
      $readmemh({stem, ".reg.hex"}, reg_mem, 0, case_regs - 1);
    case_ok = 1'b1;
    $display("case %s: %0d beats, %0d registers, flags %0h", name, case_beats, case_regs, case_flags);
  endtask

  // ==========================================================================
  // Output monitor
  // ==========================================================================

  // Every expected output sits in a ring indexed by the cycle in which it
  // must be in the output registers. A beat marked optional may be refused
  // or flushed by a stop or reset, but the beats that do come out must be a
  // contiguous prefix of those sent.
  bit          ring_valid    [RING];
  int          ring_beat     [RING];
  bit          ring_optional [RING];
  bit          ring_compare  [RING];
  longint      ring_accept   [RING];

  int          latency      = 0;
  int          engines      = 0;
  bit          monitor_on   = 1'b0;
  bit          probe_mode   = 1'b0;
  bit          optional_now = 1'b0;
  bit          compare_now  = 1'b1;
  bit          optional_lost = 1'b0;

  longint      probe_first  = -1;
  longint      probe_last   = -1;
  int          probe_count  = 0;

  int          beats_sent      = 0;
  int          beats_seen      = 0;
  int          beats_lost      = 0;
  longint      first_out_cycle = -1;
  longint      last_out_cycle  = -1;
  realtime     first_out_time  = 0;
  realtime     last_out_time   = 0;
  int          mismatch_prints = 0;

  logic [63:0] last_dec_data = '0;
  logic [31:0] last_dec_err  = '0;
  logic        last_dec_lock = 1'b0;
  bit          hold_check    = 1'b0;
  bit          hold_suspended = 1'b0;

  initial begin
    for (int i = 0; i < RING; i++) begin
      ring_valid[i]    = 1'b0;
      ring_beat[i]     = 0;
      ring_optional[i] = 1'b0;
      ring_compare[i]  = 1'b0;
      ring_accept[i]   = 0;
    end
  end

  function automatic void expect_beat(input longint accept, input int beat);
    int index;
    index = int'((accept + latency) % RING);
    if (ring_valid[index])
      fail("monitor ring overflow");
    ring_valid[index]    = 1'b1;
    ring_beat[index]     = beat;
    ring_optional[index] = optional_now;
    ring_compare[index]  = compare_now;
    ring_accept[index]   = accept;
    beats_sent++;
  endfunction

  // Beats accepted from cycle 'from' on may be lost. With 'keep_compare'
  // clear, their data is not compared either.
  function automatic void make_optional(input longint from, input bit keep_compare);
    for (int i = 0; i < RING; i++) begin
      if (ring_valid[i] && ring_accept[i] >= from) begin
        ring_optional[i] = 1'b1;
        if (!keep_compare)
          ring_compare[i] = 1'b0;
      end
    end
  endfunction

  function automatic void clear_ring();
    for (int i = 0; i < RING; i++)
      ring_valid[i] = 1'b0;
  endfunction

  function automatic int gray_level(input logic [1:0] bits);
    case (bits)
      2'b00:   return 0;
      2'b01:   return 1;
      2'b11:   return 2;
      default: return 3;
    endcase
  endfunction

  always @(posedge core_clk) begin
    #(core_sample);
    monitor_step();
  end

  task automatic monitor_step();
    int   index;
    bit   expected;
    int   beat;
    index    = int'(cycle % RING);
    expected = ring_valid[index];
    beat     = ring_beat[index];
    ring_valid[index] = 1'b0;

    if (!monitor_on)
      return;

    if ($isunknown({dec_valid, dec_lock, irq})) begin
      fail("X or Z on dec_valid, dec_lock or irq");
      return;
    end

    if (probe_mode) begin
      if (dec_valid) begin
        if (probe_first < 0)
          probe_first = cycle;
        probe_last = cycle;
        probe_count++;
      end
      return;
    end

    if (!dec_valid) begin
      if (hold_check && !hold_suspended && (dec_data !== last_dec_data || dec_err !== last_dec_err || dec_lock !== last_dec_lock))
        fail("dec_data, dec_err or dec_lock changed in a cycle without dec_valid");
      if (expected) begin
        if (ring_optional[index]) begin
          optional_lost = 1'b1;
          beats_lost++;
        end else begin
          fail($sformatf("beat %0d of %s: no dec_valid at accept + N (accepted at %0d)",
                         beat, case_name, ring_accept[index]));
        end
      end
      return;
    end

    if (!expected) begin
      fail("dec_valid without an accepted beat N cycles earlier");
      return;
    end
    if (ring_optional[index] && optional_lost)
      fail($sformatf("beat %0d came out after an earlier beat was lost", beat));

    last_dec_data = dec_data;
    last_dec_err  = dec_err;
    last_dec_lock = dec_lock;
    hold_check    = 1'b1;
    beats_seen++;
    if (first_out_cycle < 0) begin
      first_out_cycle = cycle;
      first_out_time  = $realtime;
    end
    last_out_cycle = cycle;
    last_out_time  = $realtime;

    if (ring_compare[index] && case_ok && beat < case_outs)
      compare_beat(beat);
    else if (ring_compare[index] && case_ok && case_flags[4])
      compare_repeat(beat);
    else if (case_ok && case_flags[1] && beat < case_outs)
      compare_missing(beat);
    shadow_beat(dec_data, dec_err, dec_lock);
  endtask

  task automatic compare_beat(input int beat);
    logic [99:0] want;
    want = out_mem[beat];
    if (dec_data !== want[63:0] || dec_err !== want[95:64] || dec_lock !== want[96]) begin
      fail($sformatf("%s beat %0d: output differs from the model", case_name, beat));
      if (mismatch_prints < 6) begin
        mismatch_prints++;
        $display("    want lock %b err %08h data %016h%s", want[96], want[95:64], want[63:0],
                 want[97] ? " (missing word)" : "");
        $display("    got  lock %b err %08h data %016h", dec_lock, dec_err, dec_data);
      end
    end
  endtask

  // A timing-only case predicts which words are missing but not the
  // decisions, so only the missing beats are compared, and they are all 0.
  task automatic compare_missing(input int beat);
    logic [99:0] want;
    want = out_mem[beat];
    if (want[97] && (dec_data !== '0 || dec_err !== '0 || dec_lock !== 1'b0)) begin
      fail($sformatf("%s beat %0d: a missing word came out with decisions", case_name, beat));
      if (mismatch_prints < 6) begin
        mismatch_prints++;
        $display("    got  lock %b err %08h data %016h", dec_lock, dec_err, dec_data);
      end
    end
  endtask

  // A looped case is sent again after its last beat. Every repeated beat
  // carries the decisions of its first pass, locked and without error.
  task automatic compare_repeat(input int beat);
    logic [99:0] want;
    want = out_mem[beat % case_beats];
    if (dec_data !== want[63:0] || dec_err !== '0 || dec_lock !== 1'b1) begin
      fail($sformatf("%s beat %0d (repeat of %0d): output differs", case_name, beat, beat % case_beats));
      if (mismatch_prints < 6) begin
        mismatch_prints++;
        $display("    want lock 1 err 00000000 data %016h", want[63:0]);
        $display("    got  lock %b err %08h data %016h", dec_lock, dec_err, dec_data);
      end
    end
  endtask

  // ==========================================================================
  // Region clocks
  // ==========================================================================

  // Each SRAM model counts the edges at its clock pin, which shows the gated
  // clock of every region at the ports of the macros: the sample stores of
  // each partition, the reorder SRAMs of DIST and the histogram banks of
  // STAT. From the first reset on, every region edge must fall on a core_clk
  // edge, one at most in a cycle. With the rules on, CH0 to CH3 and DIST are
  // clocked together or not at all, DIST never without STAT, and dec_valid
  // is 0 in every cycle in which DIST gets no edge. A scan shift leaves the
  // design unknown until its resets, so it turns the rules off.
  localparam int         REGIONS      = macro_hooks::REGIONS;
  localparam int         REGION_DIST  = 4;
  localparam int         REGION_STAT  = 5;
  localparam logic [5:0] ALL_REGIONS  = 6'h3F;
  localparam logic [5:0] MAIN_REGIONS = 6'h1F;
  localparam logic [5:0] STAT_REGION  = 6'h20;

  string  region_name     [REGIONS] = '{"CH0", "CH1", "CH2", "CH3", "DIST", "STAT"};
  int     region_count    [REGIONS] = '{default: 0};
  int     region_mark     [REGIONS] = '{default: 0};
  longint region_first    [REGIONS] = '{default: -1};
  longint region_last     [REGIONS] = '{default: -1};
  int     region_gaps     [REGIONS] = '{default: 0};
  longint region_gap_from [REGIONS] = '{default: -1};
  longint region_gap_to   [REGIONS] = '{default: -1};
  bit     region_pulsed   [REGIONS] = '{default: 1'b0};
  bit     region_split    [REGIONS] = '{default: 1'b0};
  longint region_cycle = 0;
  longint mark_cycle   = 0;
  bit     region_watch = 1'b0;
  bit     region_rules = 1'b0;

  always @(posedge core_clk) begin
    #(core_sample);
    region_step();
  end

  function automatic void region_step();
    int count;
    bit apart;
    region_cycle = cycle;
    for (int r = 0; r < REGIONS; r++) begin
      count = macro_hooks::region_edges[r][0];
      for (int m = 1; m < macro_hooks::region_members[r]; m++) begin
        if (macro_hooks::region_edges[r][m] != count && !region_split[r]) begin
          region_split[r] = 1'b1;
          fail($sformatf("%s: SRAM %0d counts %0d clock edges, SRAM 0 counts %0d", region_name[r], m,
                         macro_hooks::region_edges[r][m], count));
        end
      end
      region_pulsed[r] = count != region_count[r];
      if (region_watch && count - region_count[r] > 1)
        fail($sformatf("%s got %0d clock edges in one core_clk cycle", region_name[r], count - region_count[r]));
      if (region_watch && region_pulsed[r] && macro_hooks::region_time[r] != core_rise_time)
        fail($sformatf("%s clock edge at %0t, away from the core_clk edge at %0t", region_name[r],
                       macro_hooks::region_time[r], core_rise_time));
      if (region_pulsed[r]) begin
        if (region_last[r] >= 0 && region_last[r] < cycle - 1) begin
          region_gaps[r]++;
          region_gap_from[r] = region_last[r];
          region_gap_to[r]   = cycle;
        end
        if (region_first[r] < 0)
          region_first[r] = cycle;
        region_last[r] = cycle;
      end
      region_count[r] = count;
    end
    if (!region_rules)
      return;

    apart = 1'b0;
    for (int r = 1; r <= REGION_DIST; r++)
      if (region_pulsed[r] != region_pulsed[0])
        apart = 1'b1;
    if (apart)
      fail($sformatf("CH0 to CH3 and DIST clocked apart (edges of STAT to CH0: %b%b%b%b%b%b)",
                     region_pulsed[5], region_pulsed[4], region_pulsed[3], region_pulsed[2],
                     region_pulsed[1], region_pulsed[0]));
    if (region_pulsed[REGION_DIST] && !region_pulsed[REGION_STAT])
      fail("DIST clocked while STAT is stopped");
    if (!region_pulsed[REGION_DIST] && dec_valid !== 1'b0)
      fail($sformatf("dec_valid is %b while DIST is stopped", dec_valid));
  endfunction

  // Counts from here on are taken against this mark
  function automatic void mark_regions();
    mark_cycle = region_cycle;
    for (int r = 0; r < REGIONS; r++) begin
      region_mark[r]  = region_count[r];
      region_first[r] = -1;
      region_last[r]  = -1;
      region_gaps[r]  = 0;
    end
  endfunction

  function automatic int edges_since_mark(input int r);
    return region_count[r] - region_mark[r];
  endfunction

  function automatic void check_stopped(input logic [5:0] regions, input string what);
    for (int r = 0; r < REGIONS; r++)
      if (regions[r] && edges_since_mark(r) != 0)
        fail($sformatf("%s: %s got %0d clock edges while stopped, the first in cycle %0d",
                       what, region_name[r], edges_since_mark(r), region_first[r]));
  endfunction

  // With the clocks held, no region may get an edge after the last one
  // that the monitor took at a core_clk edge
  function automatic void check_held(input string what);
    for (int r = 0; r < REGIONS; r++)
      if (macro_hooks::region_edges[r][0] != region_count[r])
        fail($sformatf("%s: %s got %0d clock edges", what, region_name[r],
                       macro_hooks::region_edges[r][0] - region_count[r]));
  endfunction

  // Since the mark, every region of the set was clocked in each cycle of one
  // span, the same for all, which opened and closed within the given cycles.
  // The first edge is printed from 'open_at' and the last from 'close_at'.
  function automatic void check_span(input logic [5:0] regions, input longint open_min, input longint open_max,
                                     input longint close_min, input longint close_max, input longint open_at,
                                     input longint close_at, input string what);
    int lead;
    lead = -1;
    for (int r = 0; r < REGIONS; r++) begin
      if (!regions[r])
        continue;
      if (lead < 0)
        lead = r;
      if (region_first[r] < 0) begin
        fail($sformatf("%s: %s got no clock edge", what, region_name[r]));
        continue;
      end
      if (region_first[r] != region_first[lead] || region_last[r] != region_last[lead])
        fail($sformatf("%s: %s clocked from %0d to %0d, %s from %0d to %0d", what,
                       region_name[r], region_first[r] - open_at, region_last[r] - close_at,
                       region_name[lead], region_first[lead] - open_at, region_last[lead] - close_at));
      if (edges_since_mark(r) != region_last[r] - region_first[r] + 1)
        fail($sformatf("%s: %s got %0d edges from %0d to %0d, not one in every cycle", what, region_name[r],
                       edges_since_mark(r), region_first[r] - open_at, region_last[r] - close_at));
    end
    if (lead < 0 || region_first[lead] < 0)
      return;
    if (region_first[lead] < open_min || region_first[lead] > open_max)
      fail($sformatf("%s: %s opened at %0d, expected %0d to %0d", what, region_name[lead],
                     region_first[lead] - open_at, open_min - open_at, open_max - open_at));
    if (region_last[lead] < close_min || region_last[lead] > close_max)
      fail($sformatf("%s: %s closed at %0d, expected %0d to %0d", what, region_name[lead],
                     region_last[lead] - close_at, close_min - close_at, close_max - close_at));
  endfunction

  // ==========================================================================
  // Statistics shadow
  // ==========================================================================

  // Rebuilt from the output ports alone. A run of consecutive locked beats is
  // one segment, and bursts, gaps and codewords restart with each segment. A
  // burst still open when its segment ends is counted then, but one still
  // open at the end of a measurement is never counted.
  longint shadow_locked;
  longint shadow_errors;
  longint shadow_level_errors [4];
  longint shadow_burst [64];
  longint shadow_gap   [64];
  longint shadow_word  [64];
  longint shadow_lock_losses;
  bit     shadow_segment;
  int     shadow_burst_length;
  bit     shadow_gap_armed;
  longint shadow_gap_length;
  int     shadow_word_beats;
  int     shadow_word_count;
  int     shadow_group_symbols;
  bit     shadow_group_error;

  function automatic void shadow_reset();
    shadow_locked        = 0;
    shadow_errors        = 0;
    shadow_lock_losses   = 0;
    shadow_segment       = 1'b0;
    shadow_burst_length  = 0;
    shadow_gap_armed     = 1'b0;
    shadow_gap_length    = 0;
    shadow_word_beats    = 0;
    shadow_word_count    = 0;
    shadow_group_symbols = 0;
    shadow_group_error   = 1'b0;
    for (int i = 0; i < 4; i++)
      shadow_level_errors[i] = 0;
    for (int i = 0; i < 64; i++) begin
      shadow_burst[i] = 0;
      shadow_gap[i]   = 0;
      shadow_word[i]  = 0;
    end
  endfunction

  function automatic int bit_length(input longint value);
    int length;
    length = 0;
    while (value != 0) begin
      length++;
      value = value >> 1;
    end
    return length;
  endfunction

  function automatic void shadow_end_segment();
    if (shadow_segment && shadow_burst_length > 0)
      shadow_burst[(shadow_burst_length > 64 ? 64 : shadow_burst_length) - 1]++;
    shadow_segment      = 1'b0;
    shadow_burst_length = 0;
  endfunction

  function automatic void shadow_beat(input logic [63:0] data, input logic [31:0] errors, input logic lock);
    int length;
    if (!lock) begin
      if (shadow_segment)
        shadow_lock_losses++;
      shadow_end_segment();
      return;
    end
    if (!shadow_segment) begin
      shadow_segment       = 1'b1;
      shadow_burst_length  = 0;
      shadow_gap_armed     = 1'b0;
      shadow_gap_length    = 0;
      shadow_word_beats    = 0;
      shadow_word_count    = 0;
      shadow_group_symbols = 0;
      shadow_group_error   = 1'b0;
    end
    shadow_locked++;
    for (int s = 0; s < 32; s++) begin
      if (errors[s]) begin
        shadow_errors++;
        shadow_level_errors[gray_level(data[2*s +: 2])]++;
        if (shadow_gap_armed && shadow_gap_length > 0) begin
          length = bit_length(shadow_gap_length);
          shadow_gap[(length > 64 ? 64 : length) - 1]++;
        end
        shadow_gap_armed  = 1'b1;
        shadow_gap_length = 0;
        shadow_burst_length++;
      end else begin
        if (shadow_burst_length > 0)
          shadow_burst[(shadow_burst_length > 64 ? 64 : shadow_burst_length) - 1]++;
        shadow_burst_length = 0;
        if (shadow_gap_armed)
          shadow_gap_length++;
      end
      shadow_group_error = shadow_group_error | errors[s];
      shadow_group_symbols++;
      if (shadow_group_symbols == 5) begin
        if (shadow_group_error)
          shadow_word_count++;
        shadow_group_symbols = 0;
        shadow_group_error   = 1'b0;
      end
    end
    shadow_word_beats++;
    if (shadow_word_beats == 85) begin
      shadow_word[shadow_word_count > 63 ? 63 : shadow_word_count]++;
      shadow_word_beats = 0;
      shadow_word_count = 0;
    end
  endfunction

  function automatic longint shadow_events();
    longint total;
    total = shadow_errors;
    for (int i = 0; i < 64; i++)
      total += shadow_burst[i] + shadow_gap[i] + shadow_word[i];
    return total;
  endfunction

  // ==========================================================================
  // Register access
  // ==========================================================================

  task automatic read_response(input logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp);
    bit timed_out;
    host.read(addr, data, resp, timed_out);
    if (timed_out)
      fail($sformatf("read of %04h never completed", addr));
    if (host.abandoned)
      resp = RESP_DROPPED;
  endtask

  task automatic write_response(input logic [15:0] addr, input logic [31:0] data, output logic [1:0] resp);
    bit timed_out;
    host.write(addr, data, 4'hF, resp, timed_out);
    if (timed_out)
      fail($sformatf("write of %04h never completed", addr));
    if (host.abandoned)
      resp = RESP_DROPPED;
  endtask

  task automatic read_register_body(input logic [15:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    read_response(addr, data, resp);
    if (resp !== RESP_OKAY)
      fail($sformatf("read of %04h answered %b, not OKAY", addr, resp));
  endtask

  task automatic write_register_body(input logic [15:0] addr, input logic [31:0] data);
    logic [1:0] resp;
    write_response(addr, data, resp);
    if (resp !== RESP_OKAY)
      fail($sformatf("write of %04h answered %b, not OKAY", addr, resp));
  endtask

  task automatic check_register_body(input logic [15:0] addr, input logic [31:0] want,
                                input logic [31:0] mask, input string what);
    logic [31:0] data;
    read_register(addr, data);
    if ((data & mask) !== (want & mask))
      fail($sformatf("%s (%04h) reads %08h, expected %08h under mask %08h", what, addr, data, want, mask));
  endtask

  task automatic read_wide_body(input logic [15:0] addr, output logic [47:0] value);
    logic [31:0] low;
    logic [31:0] high;
    read_register(addr, low);
    read_register(addr + 16'h4, high);
    value = {high[15:0], low};
    if (high[31:16] !== 16'h0)
      fail($sformatf("upper half at %04h has bits above 47 set", addr + 16'h4));
  endtask

  task automatic read_status(output logic [31:0] status);
    read_register(ADDR_STATUS, status);
  endtask

  task automatic wait_status_body(input logic [31:0] mask, input logic [31:0] value,
                             input int limit, input string what);
    logic [31:0] status;
    int tries;
    tries = 0;
    read_status(status);
    while ((status & mask) !== value && tries < limit) begin
      read_status(status);
      tries++;
    end
    if ((status & mask) !== value)
      fail($sformatf("STATUS never reached %s (last %08h)", what, status));
  endtask

  // ==========================================================================
  // Measurement control
  // ==========================================================================

  longint accept_offset = -1;
  longint stop_offset   = -1;
  longint stop_issue    = -1;
  longint stop_parity   = 0;
  int     active_bank   = 0;

  task automatic stop_and_wait_body();
    write_register(ADDR_CTRL, 32'h2);
    wait_status(32'h7, 32'h4, 2000, "IDLE with BANKS_FINAL");
  endtask

  // The first START of a run is a probe: beats are offered in every cycle,
  // and the first and last outputs give the cycles, counted from the START
  // and STOP handshakes, in which the ingress opens and closes.
  task automatic measure_offsets();
    longint start_handshake;
    longint stop_handshake;
    longint stop_call;
    int     writes;
    probe_mode  = 1'b1;
    probe_first = -1;
    probe_last  = -1;
    probe_count = 0;
    write_register(ADDR_EVENTS, 32'h3F);
    writes = host.write_count;
    fork
      write_register(ADDR_CTRL, 32'h1);
      begin
        while (host.write_count == writes)
          @(host.write_accepted);
        start_handshake = host.write_cycle;
        while (cycle < start_handshake + 80) begin
          core_slot();
          smp_valid = 1'b1;
          smp_data  = {6{$urandom}};
        end
      end
    join
    wait_until_cycle(start_handshake + 80);
    while (cycle % 2 != start_handshake % 2)
      core_slot();
    stop_call   = cycle;
    stop_parity = cycle % 2;
    writes      = host.write_count;
    fork
      write_register(ADDR_CTRL, 32'h2);
      begin
        while (host.write_count == writes)
          @(host.write_accepted);
        stop_handshake = host.write_cycle;
        while (cycle < stop_handshake + 60) begin
          core_slot();
          smp_valid = 1'b1;
          smp_data  = {6{$urandom}};
        end
        core_slot();
        smp_valid = 1'b0;
      end
    join
    wait_until_cycle(stop_handshake + 60 + latency + 40);
    wait_status(32'h7, 32'h4, 2000, "IDLE with BANKS_FINAL after the probe");
    probe_mode = 1'b0;

    if (probe_first < 0) begin
      fail("probe: no beat was accepted after START");
      accept_offset = 40;
      stop_offset   = 8;
      stop_issue    = 4;
      return;
    end
    accept_offset = probe_first - latency - start_handshake;
    stop_offset   = probe_last + 1 - latency - stop_handshake;
    stop_issue    = stop_handshake - stop_call;
    if (probe_count != probe_last - probe_first + 1)
      fail($sformatf("probe: %0d outputs between cycles %0d and %0d, not one per cycle",
                     probe_count, probe_first, probe_last));
    $display("probe: ingress opens %0d cycles after the START handshake, closes %0d cycles after STOP",
             accept_offset, stop_offset);
  endtask

  bit     streaming    = 1'b0;
  bit     stream_abort = 1'b0;
  longint stream_open  = 0;
  longint last_accept  = 0;

  task automatic stream_beats_body(input longint open_cycle, input int first, input int count);
    longint due;
    int     beat;
    beat = first;
    due  = open_cycle + longint'(in_mem[beat % case_beats][199:192]);
    if (due - 1 <= cycle)
      fail($sformatf("stream of %s starts too late (due %0d, now %0d)", case_name, due, cycle));
    streaming   = 1'b1;
    stream_open = open_cycle;
    while (beat < first + count && !stream_abort) begin
      core_slot();
      if (cycle + 1 >= due) begin
        smp_valid   = 1'b1;
        smp_data    = in_mem[beat % case_beats][191:0];
        last_accept = cycle + 1;
        expect_beat(cycle + 1, beat);
        beat++;
        if (beat < first + count)
          due = due + 1 + longint'(in_mem[beat % case_beats][199:192]);
      end else begin
        smp_valid = 1'b0;
        smp_data  = {6{$urandom}};
      end
    end
    core_slot();
    smp_valid = 1'b0;
    streaming = 1'b0;
  endtask

  function automatic void measurement_reset();
    shadow_reset();
    beats_sent      = 0;
    beats_seen      = 0;
    beats_lost      = 0;
    first_out_cycle = -1;
    last_out_cycle  = -1;
    optional_now    = 1'b0;
    compare_now     = 1'b1;
    optional_lost   = 1'b0;
    mismatch_prints = 0;
    hold_check      = 1'b0;
    hold_suspended  = 1'b0;
    stream_abort    = 1'b0;
  endfunction

  // START the loaded case and stream its first 'count' beats in step with
  // the measured opening of the ingress.
  bit data_checks = 1'b1;

  task automatic start_case_body(input int count, input logic [31:0] config_bits, input bit write_targets);
    int writes;
    longint open_cycle;
    measurement_reset();
    compare_now = !case_flags[1] && data_checks;
    write_register(ADDR_CONFIG, config_bits);
    if (write_targets && case_flags[0]) begin
      wait_status(32'h80, 32'h80, 200, "STAT_CLOCKED before target writes");
      for (int i = 0; i < 16; i++) begin
        write_register(ADDR_TARGET + 16'(4 * i), cfg_mem[4 + i]);
        check_register(ADDR_TARGET + 16'(4 * i), {cfg_mem[4 + i][5:0], 4'h0}, 32'h3FF, "TARGET after write");
      end
    end
    write_register(ADDR_EVENTS, 32'h3F);
    writes = host.write_count;
    fork
      write_register(ADDR_CTRL, 32'h1);
      begin
        while (host.write_count == writes)
          @(host.write_accepted);
        open_cycle = host.write_cycle + accept_offset;
        stream_beats(open_cycle, 0, count);
      end
    join
  endtask

  task automatic finish_case_outputs_body();
    wait_until_cycle(last_accept + latency + 100);
    if (beats_seen + beats_lost != beats_sent)
      fail($sformatf("%s: %0d beats sent, %0d came out, %0d lost", case_name, beats_sent, beats_seen, beats_lost));
  endtask

  // ==========================================================================
  // Bank checks
  // ==========================================================================

  logic [47:0] bank_hist [256];
  logic [47:0] bank_symbols;
  logic [47:0] bank_symbol_errors;
  logic [47:0] bank_bit_errors;
  logic [47:0] bank_dropped;

  function automatic logic [15:0] bank_address(input logic [15:0] addr, input int bank);
    if (bank == 0)
      return addr;
    if (addr >= 16'h0030 && addr <= 16'h003C)
      return addr + 16'h0010;
    if (addr >= 16'h0040 && addr <= 16'h004C)
      return addr - 16'h0010;
    if (addr >= 16'h0050 && addr <= 16'h006C)
      return addr + 16'h0020;
    if (addr >= 16'h0070 && addr <= 16'h008C)
      return addr - 16'h0020;
    if (addr >= 16'h1000 && addr <= 16'h17FC)
      return addr + 16'h0800;
    if (addr >= 16'h1800 && addr <= 16'h1FFC)
      return addr - 16'h0800;
    return addr;
  endfunction

  task automatic read_bank_counters_body(input int bank);
    logic [15:0] offset;
    offset = 16'(32 * bank);
    read_wide(ADDR_SYMBOLS + offset, bank_symbols);
    read_wide(ADDR_SYMBOL_ERRORS + offset, bank_symbol_errors);
    read_wide(ADDR_BIT_ERRORS + offset, bank_bit_errors);
    read_wide(ADDR_DROPPED + offset, bank_dropped);
  endtask

  task automatic read_bank_hist_body(input int bank, input int first, input int last, input bit with_high);
    logic [15:0] addr;
    logic [31:0] low;
    logic [31:0] high;
    logic [1:0]  resp;
    host.backpressure = 1'b0;
    for (int j = first; j <= last; j++) begin
      addr = ADDR_HIST + 16'(2048 * bank) + 16'(8 * j);
      read_response(addr, low, resp);
      if (resp !== RESP_OKAY) begin
        fail($sformatf("HIST read of %04h answered %b with STAT clocked", addr, resp));
      end
      high = '0;
      if (with_high)
        read_register(addr + 16'h4, high);
      bank_hist[j] = {high[15:0], low};
    end
    host.backpressure = 1'b1;
  endtask

  function automatic longint hist_sum(input int first, input int last);
    longint total;
    total = 0;
    for (int j = first; j <= last; j++)
      total += longint'(bank_hist[j]);
    return total;
  endfunction

  // Checks that hold for one interval on its own
  function automatic void check_interval_sums(input string what);
    longint error_bins;
    error_bins = hist_sum(0, 63);
    if (bank_dropped == 0 && error_bins != longint'(bank_symbol_errors))
      fail($sformatf("%s: error bins sum to %0d, SYMBOL_ERRORS is %0d", what, error_bins, bank_symbol_errors));
    if (error_bins > longint'(bank_symbol_errors) ||
        longint'(bank_symbol_errors) - error_bins > longint'(bank_dropped))
      fail($sformatf("%s: error bins %0d against SYMBOL_ERRORS %0d and DROPPED %0d",
                     what, error_bins, bank_symbol_errors, bank_dropped));
    if (bank_bit_errors < bank_symbol_errors || bank_bit_errors > 2 * bank_symbol_errors)
      fail($sformatf("%s: BIT_ERRORS %0d outside 1..2 per symbol error (%0d)", what, bank_bit_errors, bank_symbol_errors));
    if (bank_symbols % 32 != 0)
      fail($sformatf("%s: SYMBOLS %0d is not whole beats", what, bank_symbols));
  endfunction

  // Checks of a whole measurement held in one bank against the shadow
  function automatic void check_bank_against_shadow(input string what);
    longint read_events;
    longint level_bins;
    if (bank_symbols != 48'(32 * shadow_locked))
      fail($sformatf("%s: SYMBOLS %0d, outputs show %0d locked beats", what, bank_symbols, shadow_locked));
    if (bank_symbol_errors != 48'(shadow_errors))
      fail($sformatf("%s: SYMBOL_ERRORS %0d, outputs flag %0d", what, bank_symbol_errors, shadow_errors));
    check_interval_sums(what);
    read_events = hist_sum(0, 255);
    if (bank_dropped == 0) begin
      for (int d = 0; d < 4; d++) begin
        level_bins = 0;
        for (int p = 0; p < 4; p++)
          for (int t = 0; t < 4; t++)
            level_bins += longint'(bank_hist[16 * p + 4 * t + d]);
        if (level_bins != shadow_level_errors[d])
          fail($sformatf("%s: error bins with decided level %0d sum to %0d, outputs show %0d",
                         what, d, level_bins, shadow_level_errors[d]));
      end
      for (int i = 0; i < 64; i++) begin
        if (longint'(bank_hist[64 + i]) != shadow_burst[i])
          fail($sformatf("%s: burst bin %0d is %0d, outputs give %0d", what, i, bank_hist[64 + i], shadow_burst[i]));
        if (longint'(bank_hist[128 + i]) != shadow_gap[i])
          fail($sformatf("%s: gap bin %0d is %0d, outputs give %0d", what, i, bank_hist[128 + i], shadow_gap[i]));
        if (longint'(bank_hist[192 + i]) != shadow_word[i])
          fail($sformatf("%s: codeword bin %0d is %0d, outputs give %0d", what, i, bank_hist[192 + i], shadow_word[i]));
      end
    end else if (read_events + longint'(bank_dropped) != shadow_events()) begin
      fail($sformatf("%s: %0d events counted plus %0d dropped, outputs give %0d",
                     what, read_events, bank_dropped, shadow_events()));
    end
  endfunction

  // Register list of the case, bank-relative, with the bank image read once
  task automatic check_case_registers_body(input int bank);
    logic [15:0] addr;
    logic [31:0] want;
    logic [31:0] mask;
    logic [31:0] data;
    logic [15:0] real_addr;
    int          j;
    for (int r = 0; r < case_regs; r++) begin
      addr      = reg_mem[r][79:64];
      want      = reg_mem[r][63:32];
      mask      = reg_mem[r][31:0];
      real_addr = bank_address(addr, bank);
      if (addr >= 16'h1000 && addr <= 16'h17FC && quick_end)
        continue;
      if (addr >= 16'h1000 && addr <= 16'h17FC) begin
        j    = int'((addr - 16'h1000) >> 3);
        data = addr[2] ? {16'h0, bank_hist[j][47:32]} : bank_hist[j][31:0];
      end else if (addr >= 16'h0050 && addr <= 16'h006C) begin
        case (addr & 16'hFFF8)
          16'h0050: data = addr[2] ? {16'h0, bank_symbols[47:32]} : bank_symbols[31:0];
          16'h0058: data = addr[2] ? {16'h0, bank_symbol_errors[47:32]} : bank_symbol_errors[31:0];
          16'h0060: data = addr[2] ? {16'h0, bank_bit_errors[47:32]} : bank_bit_errors[31:0];
          default:  data = addr[2] ? {16'h0, bank_dropped[47:32]} : bank_dropped[31:0];
        endcase
      end else begin
        read_register(real_addr, data);
      end
      if ((data & mask) !== (want & mask))
        fail($sformatf("%s register %04h (read at %04h) is %08h, model %08h, mask %08h",
                       case_name, addr, real_addr, data, want, mask));
    end
  endtask

  // After a STOP: open STAT, read the result bank whole and check it. A quick
  // end leaves the histogram out, for the short runs that follow resets.
  bit quick_end = 1'b0;

  task automatic check_case_end_body(input bit use_model, input bit other_bank);
    logic [31:0] status;
    logic [31:0] data;
    logic [31:0] config_now;
    read_register(ADDR_CONFIG, config_now);
    write_register(ADDR_CONFIG, config_now | STAT_OPEN);
    wait_status(32'h80, 32'h80, 200, "STAT_CLOCKED with STAT_OPEN");
    read_status(status);
    active_bank = int'(status[STATUS_ACTIVE_BANK]) ^ int'(other_bank);
    if (!status[STATUS_BANK0_READY + active_bank])
      fail("result bank is not marked ready after the stop");
    read_register(ADDR_BEATS, data);
    if (data != 32'(beats_seen))
      fail($sformatf("%s: BEATS is %0d, %0d beats came out", case_name, data, beats_seen));
    read_bank_counters(active_bank);
    if (quick_end) begin
      if (bank_symbols != 48'(32 * shadow_locked) || bank_symbol_errors != 48'(shadow_errors))
        fail($sformatf("%s: bank counters %0d/%0d, outputs show %0d/%0d", case_name,
                       bank_symbols, bank_symbol_errors, 32 * shadow_locked, shadow_errors));
    end else begin
      read_bank_hist(active_bank, 0, 255, 1'b1);
      check_bank_against_shadow({case_name, " result bank"});
    end
    if (use_model && case_ok) begin
      check_case_registers(active_bank);
      if (cfg_mem[36] != 0 || cfg_mem[38] != 0) begin
        if (bank_symbol_errors != 48'(cfg_mem[36]) || bank_bit_errors != 48'(cfg_mem[37]) ||
            bank_symbols != 48'(cfg_mem[38]))
          fail($sformatf("%s: bank totals %0d/%0d/%0d, model %0d/%0d/%0d", case_name,
                         bank_symbol_errors, bank_bit_errors, bank_symbols,
                         cfg_mem[36], cfg_mem[37], cfg_mem[38]));
      end
    end
  endtask

  // A whole case: START, stream, link-loss close, STOP and every check
  task automatic run_case_body(input string name);
    load_case(name);
    if (!case_ok)
      return;
    start_case(case_beats, cfg_mem[0] | STAT_OPEN, 1'b1);
    finish_case_outputs();
    check_register(ADDR_STATUS, 32'(STATE_RUNNING), 32'h3, "STATE while running");
    stop_and_wait();
    check_case_end(1'b1, 1'b0);
  endtask

  // ==========================================================================
  // Reset and power-on checks
  // ==========================================================================

  function automatic logic [9:0] default_target(input int index);
    int level [4];
    int half  [4];
    level = '{-21, -7, 7, 21};
    half  = '{-10, -4, 4, 10};
    return 10'((32 + level[index % 4] + half[index / 4]) * 16);
  endfunction

  task automatic check_reset_values_body(input bit cfg_domain, input bit core_domain);
    logic [31:0] data;
    check_register(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    read_register(ADDR_PARAMS, data);
    if (int'(data[24:16]) != latency || int'(data[7:0]) != engines)
      fail($sformatf("PARAMS changed to %08h", data));
    if (cfg_domain) begin
      check_register(ADDR_CONFIG, CONFIG_RESET, 32'hFFFF_FFFF, "CONFIG after reset");
      check_register(ADDR_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE after reset");
      check_register(ADDR_STATUS, 32'h0, 32'h7, "STATUS after reset");
      check_register(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL reads zero");
      if (irq !== 1'b0)
        fail("irq is set after reset");
    end
    if (cfg_domain) begin
      check_register(ADDR_EVENTS, 32'h0, 32'hFFFF_FFFF, "EVENTS after reset");
      check_register(ADDR_INTERVAL, 32'h0, 32'hFFFF_FFFF, "INTERVAL after reset");
      check_register(ADDR_INTERVAL_TIME_LO, 32'h0, 32'hFFFF_FFFF, "INTERVAL_TIME_LO after reset");
      check_register(ADDR_INTERVAL_TIME_HI, 32'h0, 32'hFFFF, "INTERVAL_TIME_HI after reset");
    end
    if (core_domain) begin
      check_register(ADDR_STATUS, 32'h0, 32'h77, "STATUS after a core reset");
      for (int i = 0; i < 16; i++)
        check_register(ADDR_TARGET + 16'(4 * i), 32'(default_target(i)), 32'h3FF, "TARGET after reset");
      for (int bank = 0; bank < 2; bank++) begin
        check_register(ADDR_BANK_INTERVAL + 16'(16 * bank), 32'h0, 32'hFFFF_FFFF, "bank interval after reset");
        check_register(ADDR_BANK_TIME_LO + 16'(16 * bank), 32'h0, 32'hFFFF_FFFF, "bank time after reset");
        for (int k = 0; k < 4; k++)
          check_register(ADDR_SYMBOLS + 16'(32 * bank + 8 * k), 32'h0, 32'hFFFF_FFFF, "bank counter after reset");
      end
      check_register(ADDR_BEATS, 32'h0, 32'hFFFF_FFFF, "BEATS after reset");
      check_register(ADDR_MISSING_BEATS, 32'h0, 32'hFFFF_FFFF, "MISSING_BEATS after reset");
      check_register(ADDR_LINK_LOSSES, 32'h0, 32'hFFFF_FFFF, "LINK_LOSSES after reset");
      check_register(ADDR_MISSING_WORDS, 32'h0, 32'hFFFF_FFFF, "MISSING_WORDS after reset");
      check_register(ADDR_OVERRUNS, 32'h0, 32'hFFFF_FFFF, "OVERRUNS after reset");
      if (dec_valid !== 1'b0 || dec_data !== '0 || dec_err !== '0 || dec_lock !== 1'b0)
        fail("decision outputs are not zero after a core reset");
    end
  endtask

  // At power-up all three resets are held together for the longest minimum
  // length, which is the timebase reset's. The resets run holds them for
  // exactly that, and the other runs add margin.
  task automatic power_on(input bit shortest);
    realtime length;
    length     = real'(TB_RESET_MIN) * 6.4 + (shortest ? 0.0 : 20.0);
    core_rst_n = 1'b0;
    cfg_rst_n  = 1'b0;
    tb_rst_n   = 1'b0;
    #(length);
    cfg_slot();
    core_rst_n = 1'b1;
    cfg_rst_n  = 1'b1;
    tb_rst_n   = 1'b1;
    repeat (8)
      cfg_slot();
    host.checks_on = 1'b1;
    monitor_on     = 1'b1;
    region_watch   = 1'b1;
    region_rules   = 1'b1;
  endtask

  // Holds each chosen reset for its minimum length and returns in the cfg_clk
  // slot in which the last one is released.
  task automatic pulse_resets_body(input bit core, input bit cfg, input bit tb);
    realtime began;
    realtime core_length;
    realtime cfg_length;
    realtime tb_length;
    core_length = real'(CORE_RESET_MIN) * 2.0 * period_ns;
    cfg_length  = real'(CFG_RESET_MIN) * 2.0 * period_ns;
    tb_length   = real'(TB_RESET_MIN) * 6.4;
    began       = $realtime;
    if (core || cfg)
      hold_suspended = 1'b1;
    if (core)
      core_rst_n = 1'b0;
    if (cfg) begin
      cfg_rst_n  = 1'b0;
      host.abort = 1'b1;
    end
    if (tb)
      tb_rst_n = 1'b0;
    while (!core_rst_n || !cfg_rst_n || !tb_rst_n) begin
      cfg_slot();
      if (!core_rst_n && $realtime - began >= core_length)
        core_rst_n = 1'b1;
      if (!cfg_rst_n && $realtime - began >= cfg_length) begin
        cfg_rst_n  = 1'b1;
        host.abort = 1'b0;
      end
      if (!tb_rst_n && $realtime - began >= tb_length)
        tb_rst_n = 1'b1;
    end
  endtask

  task automatic read_parameters();
    logic [31:0] data;
    check_register(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    read_register(ADDR_PARAMS, data);
    latency = int'(data[24:16]);
    engines = int'(data[7:0]);
    $display("PARAMS: E = %0d, N = %0d", engines, latency);
    if (engines < 6 || engines > 10)
      fail($sformatf("PARAMS gives E = %0d, outside 6 to 10", engines));
    if (latency < 1 || latency > 400)
      fail($sformatf("PARAMS gives N = %0d, outside 1 to 400", latency));
    if (latency < 1)
      latency = 1;
  endtask

  // ==========================================================================
  // Routine calls
  // ==========================================================================

  // The simulator compiles a copy of a task into every place that calls it,
  // and these routines are called from many places. Each call therefore runs
  // as a process started by one dispatcher, and the callers use short
  // wrappers, which keeps the compiled bench small.
  typedef enum int {
    CALL_READ,
    CALL_WRITE,
    CALL_CHECK,
    CALL_READ_WIDE,
    CALL_WAIT_STATUS,
    CALL_STOP,
    CALL_PULSE_RESETS,
    CALL_LOAD_CASE,
    CALL_START_CASE,
    CALL_FINISH_OUTPUTS,
    CALL_CASE_END,
    CALL_RUN_CASE,
    CALL_RESET_VALUES,
    CALL_BANK_COUNTERS,
    CALL_BANK_HIST,
    CALL_CASE_REGISTERS,
    CALL_COLLECT,
    CALL_LABELS,
    CALL_STROBE,
    CALL_WAIT_SWAP,
    CALL_RESTORE_TARGETS,
    CALL_RANDOM_ACTIVITY,
    CALL_DRIVE_JUNK,
    CALL_RANDOM_RESET,
    CALL_STREAM_BEATS,
    CALL_STOP_IN_TRAFFIC
  } routine_t;

  typedef struct {
    routine_t    routine;
    logic [63:0] arg0;
    logic [63:0] arg1;
    logic [63:0] arg2;
    logic [63:0] arg3;
    string       text;
    int          ticket;
  } call_t;

  call_t       call_queue  [$];
  int          calls_posted  = 0;
  int          calls_started = 0;
  bit          call_done   [int];
  logic [63:0] call_result [int];
  event        call_posted;
  event        call_finished;

  task automatic call(input routine_t routine, input logic [63:0] arg0, input logic [63:0] arg1,
                      input logic [63:0] arg2, input logic [63:0] arg3, input string text,
                      output logic [63:0] result);
    call_t request;
    int    ticket;
    request.routine = routine;
    request.arg0    = arg0;
    request.arg1    = arg1;
    request.arg2    = arg2;
    request.arg3    = arg3;
    request.text    = text;
    ticket          = calls_posted;
    request.ticket  = ticket;
    calls_posted++;
    call_queue.push_back(request);
    -> call_posted;
    while (!call_done.exists(ticket))
      @(call_finished);
    result = call_result[ticket];
    call_done.delete(ticket);
    call_result.delete(ticket);
  endtask

  // Each started process takes the oldest request itself, because the
  // arguments of a forked call are not evaluated until the process runs.
  task automatic execute();
    call_t       request;
    logic [31:0] word;
    logic [47:0] wide;
    logic [63:0] result;
    request = call_queue.pop_front();
    result  = '0;
    case (request.routine)
      CALL_READ: begin
        read_register_body(request.arg0[15:0], word);
        result = 64'(word);
      end
      CALL_WRITE:
        write_register_body(request.arg0[15:0], request.arg1[31:0]);
      CALL_CHECK:
        check_register_body(request.arg0[15:0], request.arg1[31:0], request.arg2[31:0], request.text);
      CALL_READ_WIDE: begin
        read_wide_body(request.arg0[15:0], wide);
        result = 64'(wide);
      end
      CALL_WAIT_STATUS:
        wait_status_body(request.arg0[31:0], request.arg1[31:0], int'(request.arg2), request.text);
      CALL_STOP:
        stop_and_wait_body();
      CALL_PULSE_RESETS:
        pulse_resets_body(request.arg0[0], request.arg1[0], request.arg2[0]);
      CALL_LOAD_CASE:
        load_case_body(request.text);
      CALL_START_CASE:
        start_case_body(int'(request.arg0), request.arg1[31:0], request.arg2[0]);
      CALL_FINISH_OUTPUTS:
        finish_case_outputs_body();
      CALL_CASE_END:
        check_case_end_body(request.arg0[0], request.arg1[0]);
      CALL_RUN_CASE:
        run_case_body(request.text);
      CALL_RESET_VALUES:
        check_reset_values_body(request.arg0[0], request.arg1[0]);
      CALL_BANK_COUNTERS:
        read_bank_counters_body(int'(request.arg0));
      CALL_BANK_HIST:
        read_bank_hist_body(int'(request.arg0), int'(request.arg1), int'(request.arg2), request.arg3[0]);
      CALL_CASE_REGISTERS:
        check_case_registers_body(int'(request.arg0));
      CALL_COLLECT:
        collect_interval_body(int'(request.arg0), request.arg1[31:0], request.text);
      CALL_LABELS:
        check_labels_body(int'(request.arg0), request.arg1[31:0], request.arg2[47:0], request.text);
      CALL_STROBE: begin
        send_strobe_body(wide);
        result = 64'(wide);
      end
      CALL_WAIT_SWAP:
        wait_swap_body(int'(request.arg0));
      CALL_RESTORE_TARGETS:
        restore_targets_body();
      CALL_RANDOM_ACTIVITY:
        random_activity_body(longint'(request.arg0));
      CALL_DRIVE_JUNK:
        drive_junk_body(longint'(request.arg0));
      CALL_RANDOM_RESET:
        reset_from_random_state_body(request.arg0[0], request.arg1[0], request.arg2[0], request.text);
      CALL_STREAM_BEATS:
        stream_beats_body(longint'(request.arg0), int'(request.arg1), int'(request.arg2));
      CALL_STOP_IN_TRAFFIC:
        stop_in_traffic_body(longint'(request.arg0));
    endcase
    call_result[request.ticket] = result;
    call_done[request.ticket]   = 1'b1;
    -> call_finished;
  endtask

  initial begin
    forever begin
      while (calls_started < calls_posted) begin
        fork
          execute();
        join_none
        calls_started++;
      end
      @(call_posted);
    end
  end

  task automatic read_register(input logic [15:0] addr, output logic [31:0] data);
    logic [63:0] result;
    call(CALL_READ, 64'(addr), 64'h0, 64'h0, 64'h0, "", result);
    data = result[31:0];
  endtask

  task automatic write_register(input logic [15:0] addr, input logic [31:0] data);
    logic [63:0] result;
    call(CALL_WRITE, 64'(addr), 64'(data), 64'h0, 64'h0, "", result);
  endtask

  task automatic check_register(input logic [15:0] addr, input logic [31:0] want,
                              input logic [31:0] mask, input string what);
    logic [63:0] result;
    call(CALL_CHECK, 64'(addr), 64'(want), 64'(mask), 64'h0, what, result);
  endtask

  task automatic read_wide(input logic [15:0] addr, output logic [47:0] value);
    logic [63:0] result;
    call(CALL_READ_WIDE, 64'(addr), 64'h0, 64'h0, 64'h0, "", result);
    value = result[47:0];
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value,
                           input int limit, input string what);
    logic [63:0] result;
    call(CALL_WAIT_STATUS, 64'(mask), 64'(value), 64'(limit), 64'h0, what, result);
  endtask

  task automatic stop_and_wait();
    logic [63:0] result;
    call(CALL_STOP, 64'h0, 64'h0, 64'h0, 64'h0, "", result);
  endtask

  task automatic pulse_resets(input bit core, input bit cfg, input bit tb);
    logic [63:0] result;
    call(CALL_PULSE_RESETS, 64'(core), 64'(cfg), 64'(tb), 64'h0, "", result);
  endtask

  task automatic load_case(input string name);
    logic [63:0] result;
    call(CALL_LOAD_CASE, 64'h0, 64'h0, 64'h0, 64'h0, name, result);
  endtask

  task automatic start_case(input int count, input logic [31:0] config_bits, input bit write_targets);
    logic [63:0] result;
    call(CALL_START_CASE, 64'(count), 64'(config_bits), 64'(write_targets), 64'h0, "", result);
  endtask

  task automatic finish_case_outputs();
    logic [63:0] result;
    call(CALL_FINISH_OUTPUTS, 64'h0, 64'h0, 64'h0, 64'h0, "", result);
  endtask

  task automatic check_case_end(input bit use_model, input bit other_bank);
    logic [63:0] result;
    call(CALL_CASE_END, 64'(use_model), 64'(other_bank), 64'h0, 64'h0, "", result);
  endtask

  task automatic run_case(input string name);
    logic [63:0] result;
    call(CALL_RUN_CASE, 64'h0, 64'h0, 64'h0, 64'h0, name, result);
  endtask

  task automatic check_reset_values(input bit cfg_domain, input bit core_domain);
    logic [63:0] result;
    call(CALL_RESET_VALUES, 64'(cfg_domain), 64'(core_domain), 64'h0, 64'h0, "", result);
  endtask

  task automatic read_bank_counters(input int bank);
    logic [63:0] result;
    call(CALL_BANK_COUNTERS, 64'(bank), 64'h0, 64'h0, 64'h0, "", result);
  endtask

  task automatic read_bank_hist(input int bank, input int first, input int last, input bit with_high);
    logic [63:0] result;
    call(CALL_BANK_HIST, 64'(bank), 64'(first), 64'(last), 64'(with_high), "", result);
  endtask

  task automatic check_case_registers(input int bank);
    logic [63:0] result;
    call(CALL_CASE_REGISTERS, 64'(bank), 64'h0, 64'h0, 64'h0, "", result);
  endtask

  task automatic collect_interval(input int bank, input logic [31:0] interval, input string what);
    logic [63:0] result;
    call(CALL_COLLECT, 64'(bank), 64'(interval), 64'h0, 64'h0, what, result);
  endtask

  task automatic check_labels(input int bank, input logic [31:0] interval, input logic [47:0] label,
                              input string what);
    logic [63:0] result;
    call(CALL_LABELS, 64'(bank), 64'(interval), 64'(label), 64'h0, what, result);
  endtask

  task automatic send_strobe(output logic [47:0] time_label);
    logic [63:0] result;
    call(CALL_STROBE, 64'h0, 64'h0, 64'h0, 64'h0, "", result);
    time_label = result[47:0];
  endtask

  task automatic wait_swap(input int old_bank);
    logic [63:0] result;
    call(CALL_WAIT_SWAP, 64'(old_bank), 64'h0, 64'h0, 64'h0, "", result);
  endtask

  task automatic restore_targets();
    logic [63:0] result;
    call(CALL_RESTORE_TARGETS, 64'h0, 64'h0, 64'h0, 64'h0, "", result);
  endtask

  task automatic random_activity(input longint cycles);
    logic [63:0] result;
    call(CALL_RANDOM_ACTIVITY, 64'(cycles), 64'h0, 64'h0, 64'h0, "", result);
  endtask

  task automatic drive_junk(input longint cycles);
    logic [63:0] result;
    call(CALL_DRIVE_JUNK, 64'(cycles), 64'h0, 64'h0, 64'h0, "", result);
  endtask

  task automatic reset_from_random_state(input bit core, input bit cfg, input bit tb, input string what);
    logic [63:0] result;
    call(CALL_RANDOM_RESET, 64'(core), 64'(cfg), 64'(tb), 64'h0, what, result);
  endtask

  task automatic stream_beats(input longint open_cycle, input int first, input int count);
    logic [63:0] result;
    call(CALL_STREAM_BEATS, 64'(open_cycle), 64'(first), 64'(count), 64'h0, "", result);
  endtask

  task automatic stop_in_traffic(input longint after);
    logic [63:0] result;
    call(CALL_STOP_IN_TRAFFIC, 64'(after), 64'h0, 64'h0, 64'h0, "", result);
  endtask

  // ==========================================================================
  // Tests: data path
  // ==========================================================================

  task automatic test_workload();
    real rate_out;
    real rate_in;
    run_case("workload");
    if (beats_seen < 2) begin
      fail("workload: too few outputs for a throughput figure");
      return;
    end
    rate_out = 32.0 * real'(beats_seen) / real'(last_out_cycle - first_out_cycle + 1);
    rate_in  = 32.0 * real'(beats_sent) / real'(last_accept - (first_out_cycle - latency) + 1);
    $display("workload: %0d beats in, %0d out, input %0.3f and output %0.3f symbols per cycle",
             beats_sent, beats_seen, rate_in, rate_out);
    $display("FIGURE symbols_per_cycle %0.3f", rate_out);
    $display("FIGURE workload_start_ns %0.1f", first_out_time);
    $display("FIGURE workload_end_ns %0.1f", last_out_time);
    if (rate_out < 26.6)
      fail($sformatf("workload carries %0.3f symbols per cycle, below 26.6", rate_out));
  endtask

  task automatic test_nominal();
    run_case("nominal");
  endtask

  function automatic int distance(input int first, input int second);
    return first > second ? first - second : second - first;
  endfunction

  task automatic test_adapt();
    logic [31:0] data;
    int          level;
    int          start_worst;
    int          end_worst;
    run_case("adapt");
    if (!case_ok || !case_flags[2])
      return;
    start_worst = 0;
    end_worst   = 0;
    for (int i = 0; i < 16; i++) begin
      read_register(ADDR_TARGET + 16'(4 * i), data);
      level = int'(cfg_mem[20 + i][5:0]);
      if (distance(int'(cfg_mem[4 + i][5:0]), level) > start_worst)
        start_worst = distance(int'(cfg_mem[4 + i][5:0]), level);
      if (distance(int'(data[9:4]), level) > end_worst)
        end_worst = distance(int'(data[9:4]), level);
    end
    $display("adapt: largest distance from a channel level %0d at the start, %0d at the end",
             start_worst, end_worst);
    if (end_worst > 2 || end_worst >= start_worst)
      fail($sformatf("adaptation did not converge (largest distance %0d, from %0d)", end_worst, start_worst));
    test_fills();
  endtask

  // Link losses close blocks on every engine, head-filled and part-filled,
  // while the targets adapt on a noisy channel
  // The ingress counters are also read while the beats stream in. They
  // must never step back or pass their final values.
  function automatic logic [31:0] case_register(input logic [15:0] addr);
    for (int r = 0; r < case_regs; r++)
      if (reg_mem[r][79:64] == addr)
        return reg_mem[r][63:32];
    return '1;
  endfunction

  task automatic poll_counters();
    logic [15:0] addr [3];
    logic [31:0] last [3];
    logic [31:0] data;
    int          reads;
    addr  = '{ADDR_BEATS, ADDR_MISSING_BEATS, ADDR_LINK_LOSSES};
    last  = '{0, 0, 0};
    reads = 0;
    wait (streaming);
    while (streaming) begin
      for (int i = 0; i < 3; i++) begin
        read_register(addr[i], data);
        if (data < last[i] || data > case_register(addr[i]))
          fail($sformatf("%s: counter %04h reads %0d after %0d, final value %0d",
                         case_name, addr[i], data, last[i], case_register(addr[i])));
        last[i] = data;
      end
      reads++;
    end
    $display("%s: ingress counters read %0d times while running", case_name, reads);
  endtask

  task automatic test_fills();
    logic [31:0] data;
    fork
      run_case("fills");
      poll_counters();
    join
    read_register(ADDR_LINK_LOSSES, data);
    if (case_ok && data < 32)
      fail($sformatf("fills: only %0d link losses", data));
  endtask

  task automatic test_prbs();
    logic [31:0] data;
    run_case("prbs13_lock");
    read_register(ADDR_EVENTS, data);
    if (shadow_lock_losses == 0)
      fail("prbs13_lock: the outputs never show a loss of lock");
    if (!data[EVENT_LOCK_LOST])
      fail("prbs13_lock: EVENTS.LOCK_LOST is clear after a loss of lock");
    run_case("prbs31_lock");
    read_register(ADDR_EVENTS, data);
    if (shadow_lock_losses == 0)
      fail("prbs31_lock: the outputs never show a loss of lock");
    if (!data[EVENT_LOCK_LOST])
      fail("prbs31_lock: EVENTS.LOCK_LOST is clear after a loss of lock");
    run_case("drops");
    if (case_ok && bank_dropped == 0)
      fail("drops: no event was dropped");

    // Three whole beats in error keep the lock. Bursts of 64 symbols and
    // more share the last burst bin.
    run_case("full_bursts");
    if (case_ok && shadow_lock_losses != 0)
      fail("full_bursts: lock was lost in a run of three bad beats");
    if (case_ok && bank_hist[127] < 2)
      fail($sformatf("full_bursts: burst bin 127 is %0d, two bursts reach 64 symbols", bank_hist[127]));

    // The bench allows twelve runs, so the error-rate cases run here too
    test_drop_rates();
  endtask

  // ==========================================================================
  // Tests: dropped events against the symbol error rate
  // ==========================================================================

  // Each case injects errors at a set rate, isolated or in 1+aD bursts. The
  // model's DROPPED is checked with the other registers; at 1e-3 the bench
  // also requires that nothing was dropped.
  task automatic check_drop_rate(input string name, input bit none_dropped);
    longint offered;
    run_case(name);
    if (!case_ok)
      return;
    offered = hist_sum(0, 255) + longint'(bank_dropped);
    $display("%s: %0d symbol errors, %0d events, %0d dropped, fraction %0.4f", name,
             bank_symbol_errors, offered, bank_dropped, real'(bank_dropped) / real'(offered));
    if (none_dropped && bank_dropped != 0)
      fail($sformatf("%s: %0d events dropped at a symbol error rate of 1e-3", name, bank_dropped));
  endtask

  task automatic test_drop_rates();
    check_drop_rate("ser1e3_isolated", 1'b1);
    check_drop_rate("ser1e3_bursts", 1'b1);
    check_drop_rate("ser1e2_isolated", 1'b0);
    check_drop_rate("ser1e2_bursts", 1'b0);

    // Lock is lost with a burst open, and the resync's burst event is walked
    check_drop_rate("resync_burst", 1'b1);
    if (case_ok && shadow_lock_losses != 1)
      fail($sformatf("resync_burst: %0d losses of lock, one expected", shadow_lock_losses));
    if (case_ok && bank_hist[64 + 16] != 4)
      fail($sformatf("resync_burst: burst bin 80 is %0d, four bursts of 17", bank_hist[64 + 16]));
  endtask

  // ==========================================================================
  // Tests: counter carries
  // ==========================================================================

  // The looped case is one PRBS13Q period, sent again and again without a
  // seam until BEATS has passed 2^16 and its upper half has stepped. The
  // statistics' beat count of the interval passes 196,608 (0x30000), the
  // first count that takes bits 16 and 17 of its second carry block.
  localparam int LOOP_TOTAL = 200000;
  localparam int WRAP_BEATS = 65536;

  // BEATS read across the carry must never step back or run ahead of the pins
  task automatic watch_beat_count();
    logic [31:0] data;
    logic [31:0] last;
    int          sent;
    int          reads;
    last  = '0;
    reads = 0;
    while (beats_sent < WRAP_BEATS - 200)
      cfg_slot();
    while (beats_sent < WRAP_BEATS + 200) begin
      sent = beats_sent;
      read_register(ADDR_BEATS, data);
      if (data < last || data > 32'(beats_sent) || data + 8 < 32'(sent))
        fail($sformatf("BEATS reads %0d after %0d, with %0d beats sent before the read and %0d after",
                       data, last, sent, beats_sent));
      last = data;
      reads++;
    end
    $display("looped: BEATS read %0d times across the carry into bit 16", reads);
  endtask

  task automatic test_counters();
    int unlocked;
    load_case("looped");
    if (!case_ok)
      return;
    if (!case_flags[4]) begin
      fail("looped: the case is not marked as a loop");
      return;
    end
    unlocked = 0;
    for (int b = 0; b < case_beats; b++)
      if (!out_mem[b][96])
        unlocked++;

    fork
      start_case(LOOP_TOTAL, cfg_mem[0] | STAT_OPEN, 1'b1);
      watch_beat_count();
    join
    finish_case_outputs();
    check_register(ADDR_STATUS, 32'h8 | 32'(STATE_RUNNING), 32'hB, "LOCK and STATE after the loop");
    stop_and_wait();
    check_case_end(1'b0, 1'b0);

    // Every beat after the first pass's search is checked without error
    check_register(ADDR_BEATS, 32'(LOOP_TOTAL), 32'hFFFF_FFFF, "BEATS after the loop");
    check_register(ADDR_MISSING_BEATS, 32'h0, 32'hFFFF_FFFF, "MISSING_BEATS after the loop");
    check_register(ADDR_LINK_LOSSES, 32'h1, 32'hFFFF_FFFF, "LINK_LOSSES after the loop");
    check_register(ADDR_MISSING_WORDS, 32'h0, 32'hFFFF_FFFF, "MISSING_WORDS after the loop");
    check_register(ADDR_OVERRUNS, 32'h0, 32'hFFFF_FFFF, "OVERRUNS after the loop");
    check_register(ADDR_EVENTS, 32'h4, 32'hF, "EVENTS after the loop");
    if (bank_symbols != 48'(32 * (LOOP_TOTAL - unlocked)) || bank_symbol_errors != 0 || bank_dropped != 0)
      fail($sformatf("looped: bank counts %0d symbols, %0d errors, %0d dropped, expected %0d symbols and none",
                     bank_symbols, bank_symbol_errors, bank_dropped, 32 * (LOOP_TOTAL - unlocked)));
    if (shadow_lock_losses != 0)
      fail("looped: lock was lost");
  endtask

  // Link losses close together after dense runs make blocks wait for their
  // engines, within the contract
  task automatic test_link_losses();
    run_case("link_losses");
    check_register(ADDR_OVERRUNS, 32'h0, 32'hFFFF_FFFF, "OVERRUNS with link losses close together");
    check_register(ADDR_EVENTS, 32'h0, 32'h1, "EVENTS.OVERRUN with link losses close together");
    check_register(ADDR_MISSING_WORDS, 32'h0, 32'hFFFF_FFFF, "MISSING_WORDS with link losses close together");
  endtask

  task automatic test_contract();
    logic [31:0] data;
    write_register(ADDR_IRQ_ENABLE, 32'h1);
    run_case("contract_limit");
    check_register(ADDR_OVERRUNS, 32'h0, 32'hFFFF_FFFF, "OVERRUNS at the contract's limit");
    check_register(ADDR_EVENTS, 32'h0, 32'h1, "EVENTS.OVERRUN at the contract's limit");
    if (irq !== 1'b0)
      fail("irq set at the contract's limit");

    test_link_losses();
    if (irq !== 1'b0)
      fail("irq set with link losses close together");

    run_case("contract_broken");
    read_register(ADDR_OVERRUNS, data);
    if (data == 0)
      fail("OVERRUNS is zero with the contract broken");
    check_register(ADDR_EVENTS, 32'h1, 32'h1, "EVENTS.OVERRUN with the contract broken");
    if (irq !== 1'b1)
      fail("irq clear with OVERRUN pending and enabled");
    write_register(ADDR_EVENTS, 32'h0);
    check_register(ADDR_EVENTS, 32'h1, 32'h1, "EVENTS.OVERRUN after writing 0");
    write_register(ADDR_EVENTS, 32'h1);
    check_register(ADDR_EVENTS, 32'h0, 32'h1, "EVENTS.OVERRUN after writing 1");
    cfg_slot();
    if (irq !== 1'b0)
      fail("irq still set after OVERRUN was cleared");
    write_register(ADDR_IRQ_ENABLE, 32'h0);
  endtask

  // ==========================================================================
  // Tests: interval swaps
  // ==========================================================================

  longint swap_symbols;
  longint swap_errors;
  longint swap_bits;
  longint swap_dropped;

  task automatic wait_swap_body(input int old_bank);
    logic [31:0] mask;
    logic [31:0] value;
    mask  = 32'h10 | (32'h20 << old_bank);
    value = (old_bank == 0 ? 32'h10 : 32'h0) | (32'h20 << old_bank);
    wait_status(mask, value, 4000, $sformatf("swap away from bank %0d with the bank ready", old_bank));
  endtask

  task automatic check_labels_body(input int bank, input logic [31:0] interval, input logic [47:0] label,
                              input string what);
    logic [47:0] value;
    check_register(ADDR_BANK_INTERVAL + 16'(16 * bank), interval, 32'hFFFF_FFFF, {what, ": bank interval"});
    read_wide(ADDR_BANK_TIME_LO + 16'(16 * bank), value);
    if (value !== label)
      fail($sformatf("%s: bank %0d start time %012h, strobe was at %012h", what, bank, value, label));
  endtask

  task automatic collect_interval_body(input int bank, input logic [31:0] interval, input string what);
    check_register(ADDR_BANK_INTERVAL + 16'(16 * bank), interval, 32'hFFFF_FFFF, {what, ": bank interval"});
    read_bank_counters(bank);
    read_bank_hist(bank, 0, 63, 1'b0);
    check_interval_sums(what);
    swap_symbols += longint'(bank_symbols);
    swap_errors  += longint'(bank_symbol_errors);
    swap_bits    += longint'(bank_bit_errors);
    swap_dropped += longint'(bank_dropped);
    $display("%s: bank %0d, %0d symbols, %0d symbol errors, %0d dropped",
             what, bank, bank_symbols, bank_symbol_errors, bank_dropped);
  endtask

  // Moves tb_time so that its upper half steps about 40 tb_clk cycles later
  task automatic step_time_soon(output logic [15:0] upper_before);
    tb_jump = 1'b1;
    while (tb_jump)
      cfg_slot();
    upper_before = tb_time[47:32];
  endtask

  task automatic test_swaps();
    logic [31:0] status;
    logic [31:0] first_interval;
    logic [31:0] data;
    logic [31:0] low;
    logic [47:0] label [5];
    logic [47:0] value;
    logic [15:0] upper_before;
    logic [31:0] old_bins    [64];
    logic [31:0] during_bins [64];
    bit          during_seen [64];
    int          bank0;
    int          reads;
    bit          swapped;
    swap_symbols = 0;
    swap_errors  = 0;
    swap_bits    = 0;
    swap_dropped = 0;
    load_case("errors_high");
    if (!case_ok)
      return;

    fork
      start_case(case_beats, cfg_mem[0] | STAT_OPEN, 1'b1);
      begin
        wait (streaming);
        wait_core(100);
        read_status(status);
        bank0 = int'(status[STATUS_ACTIVE_BANK]);
        read_register(ADDR_INTERVAL, first_interval);

        // Plain swap
        wait_core(200);
        send_strobe(label[1]);
        wait_swap(bank0);
        check_register(ADDR_INTERVAL, first_interval + 1, 32'hFFFF_FFFF, "INTERVAL after a strobe");
        read_wide(ADDR_INTERVAL_TIME_LO, value);
        if (value !== label[1])
          fail($sformatf("INTERVAL_TIME %012h, strobe was at %012h", value, label[1]));
        check_labels(1 - bank0, first_interval + 1, label[1], "after strobe 1");
        collect_interval(bank0, first_interval, "interval 0");

        // Swap between the halves of a 48-bit read. The time's upper half
        // steps between the two strobes, so a late latch would show.
        step_time_soon(upper_before);
        read_register(ADDR_INTERVAL_TIME_LO, low);
        while (tb_time[47:32] == upper_before)
          cfg_slot();
        send_strobe(label[2]);
        wait_swap(1 - bank0);
        read_register(ADDR_INTERVAL_TIME_HI, data);
        if (low !== label[1][31:0] || data[15:0] !== label[1][47:32])
          fail($sformatf("INTERVAL_TIME read across a swap gives %04h_%08h, expected %012h",
                         data[15:0], low, label[1]));
        read_wide(ADDR_INTERVAL_TIME_LO, value);
        if (value !== label[2])
          fail($sformatf("INTERVAL_TIME %012h after strobe 2, strobe was at %012h", value, label[2]));
        check_labels(bank0, first_interval + 2, label[2], "after strobe 2");
        collect_interval(1 - bank0, first_interval + 1, "interval 1");

        // Swap between the halves of a counter read
        read_register(ADDR_SYMBOLS + 16'(32 * bank0), low);
        send_strobe(label[3]);
        wait_swap(bank0);
        read_register(ADDR_SYMBOLS + 16'(32 * bank0) + 16'h4, data);
        if (data !== 32'h0)
          fail($sformatf("SYMBOLS upper half read across a swap is %08h", data));
        check_labels(1 - bank0, first_interval + 3, label[3], "after strobe 3");
        collect_interval(bank0, first_interval + 2, "interval 2");
        if (longint'(low) > longint'(bank_symbols))
          fail($sformatf("SYMBOLS read before the swap (%0d) exceeds the final count %0d", low, bank_symbols));
        for (int j = 0; j < 64; j++) begin
          old_bins[j]    = bank_hist[j][31:0];
          during_seen[j] = 1'b0;
        end

        // Swap during a histogram read of the other bank
        swapped = 1'b0;
        reads   = 0;
        fork
          begin
            send_strobe(label[4]);
            wait_swap(1 - bank0);
            swapped = 1'b1;
          end
          begin
            while (!swapped || reads < 64) begin
              read_register(ADDR_HIST + 16'(2048 * bank0) + 16'(8 * (reads % 64)), data);
              if (data !== old_bins[reads % 64]) begin
                during_bins[reads % 64] = data;
                during_seen[reads % 64] = 1'b1;
              end
              reads++;
            end
          end
        join
        check_labels(bank0, first_interval + 4, label[4], "after strobe 4");
        collect_interval(1 - bank0, first_interval + 3, "interval 3");
      end
    join

    finish_case_outputs();
    stop_and_wait();
    write_register(ADDR_CONFIG, cfg_mem[0] | STAT_OPEN);
    wait_status(32'h80, 32'h80, 200, "STAT_CLOCKED");
    collect_interval(bank0, first_interval + 4, "interval 4");
    for (int j = 0; j < 64; j++)
      if (during_seen[j] && during_bins[j] > bank_hist[j][31:0])
        fail($sformatf("error bin %0d read %0d during the swap, neither the old %0d nor within the new interval's %0d",
                       j, during_bins[j], old_bins[j], bank_hist[j][31:0]));
    check_register(ADDR_EVENTS, 32'h10, 32'h30, "EVENTS: BANK_READY set, SWAP_LATE clear");

    if (swap_symbols != 32 * shadow_locked || swap_errors != shadow_errors)
      fail($sformatf("intervals hold %0d symbols and %0d errors, outputs show %0d and %0d",
                     swap_symbols, swap_errors, 32 * shadow_locked, shadow_errors));
    if (swap_symbols != longint'(cfg_mem[38]) || swap_errors != longint'(cfg_mem[36]) ||
        swap_bits != longint'(cfg_mem[37]) || swap_dropped != longint'(cfg_mem[41]))
      fail($sformatf("interval totals %0d/%0d/%0d/%0d, model %0d/%0d/%0d/%0d",
                     swap_symbols, swap_errors, swap_bits, swap_dropped,
                     cfg_mem[38], cfg_mem[36], cfg_mem[37], cfg_mem[41]));
    test_busy_swaps();
  endtask

  // Reads of a bank that reads ready must not change later
  task automatic check_ready_bank(input int bank, input string what);
    logic [31:0] early [4];
    logic [31:0] data;
    int          watched [4];
    watched = '{64, 65, 0, 131};
    for (int i = 0; i < 4; i++)
      read_register(ADDR_HIST + 16'(2048 * bank) + 16'(8 * watched[i]), early[i]);
    wait_core(300);
    for (int i = 0; i < 4; i++) begin
      read_register(ADDR_HIST + 16'(2048 * bank) + 16'(8 * watched[i]), data);
      if (data !== early[i])
        fail($sformatf("%s: bin %0d of ready bank %0d read %0d, later %0d", what, watched[i], bank, early[i], data));
    end
  endtask

  // A swap in an error burst, while the event queue is full, then strobes
  // with the link down
  task automatic test_busy_swaps();
    logic [31:0] status;
    logic [31:0] interval;
    logic [31:0] first_interval;
    logic [47:0] label;
    longint      strobe_cycle;
    int          bank;
    swap_symbols = 0;
    swap_errors  = 0;
    swap_bits    = 0;
    swap_dropped = 0;
    load_case("drops");
    if (!case_ok)
      return;
    fork
      start_case(case_beats, cfg_mem[0] | STAT_OPEN, 1'b1);
      begin
        wait (streaming);
        read_register(ADDR_INTERVAL, first_interval);
        read_status(status);
        bank = int'(status[STATUS_ACTIVE_BANK]);
        wait_until_cycle(stream_open + 1500);
        send_strobe(label);
        wait_swap(bank);
        check_ready_bank(bank, "swap in a burst");
        collect_interval(bank, first_interval, "burst interval 0");
        bank = 1 - bank;
      end
    join
    finish_case_outputs();

    // Link down, measurement running
    for (int i = 1; i <= 3; i++) begin
      read_register(ADDR_INTERVAL, interval);
      write_register(ADDR_EVENTS, 32'h30);
      send_strobe(label);
      strobe_cycle = cycle;
      wait_swap(bank);
      if (cycle - strobe_cycle > 200)
        fail($sformatf("link down: bank %0d ready %0d cycles after the strobe", bank, cycle - strobe_cycle));
      check_register(ADDR_INTERVAL, interval + 1, 32'hFFFF_FFFF, "INTERVAL after a strobe with the link down");
      check_register(ADDR_EVENTS, 32'h10, 32'h30, "EVENTS after a strobe with the link down");
      collect_interval(bank, first_interval + i, $sformatf("link-down interval %0d", i));
      bank = 1 - bank;
    end
    check_register(ADDR_STATUS, 32'(STATE_RUNNING), 32'h3, "STATE with the link down");
    stop_and_wait();
    write_register(ADDR_CONFIG, cfg_mem[0] | STAT_OPEN);
    wait_status(32'h80, 32'h80, 200, "STAT_CLOCKED");
    collect_interval(bank, first_interval + 4, "last burst interval");
    if (swap_symbols != 32 * shadow_locked || swap_errors != shadow_errors)
      fail($sformatf("burst intervals hold %0d symbols and %0d errors, outputs show %0d and %0d",
                     swap_symbols, swap_errors, 32 * shadow_locked, shadow_errors));
    if (swap_symbols != longint'(cfg_mem[38]) || swap_errors != longint'(cfg_mem[36]) ||
        swap_bits != longint'(cfg_mem[37]))
      fail($sformatf("burst interval totals %0d/%0d/%0d, model %0d/%0d/%0d",
                     swap_symbols, swap_errors, swap_bits, cfg_mem[38], cfg_mem[36], cfg_mem[37]));
  endtask

  // ==========================================================================
  // Tests: stop and start
  // ==========================================================================

  task automatic stop_in_traffic_body(input longint after);
    wait (streaming);
    wait_core(after);
    optional_now = 1'b1;
    compare_now  = 1'b0;
    make_optional(cycle - 8, 1'b0);
    write_register(ADDR_CTRL, 32'h2);
  endtask

  task automatic test_stopstart();
    logic [31:0] status;
    logic [31:0] data;
    logic [47:0] first_errors;
    int          first_bank;
    longint      refuse;
    longint      stop_call;

    // Stop in mid-traffic, after which refused beats never come out
    load_case("errors_high");
    if (!case_ok)
      return;
    fork
      start_case(case_beats < 1500 ? case_beats : 1500, cfg_mem[0] | STAT_OPEN, 1'b1);
      stop_in_traffic(900);
    join
    wait_until_cycle(last_accept + latency + 40);
    wait_status(32'h7, 32'h4, 2000, "IDLE with BANKS_FINAL after a stop in traffic");
    if (beats_lost == 0)
      fail("stop in traffic: every beat was accepted");
    $display("stop in traffic: %0d beats accepted, %0d refused", beats_seen, beats_lost);

    // Only STAT open, then read the stopped measurement
    write_register(ADDR_CONFIG, cfg_mem[0] | STAT_OPEN);
    wait_status(32'h83, 32'h80, 200, "IDLE with only STAT clocked");
    check_case_end(1'b0, 1'b0);
    first_bank   = active_bank;
    first_errors = bank_symbol_errors;
    if (first_errors == 0)
      fail("stop in traffic: the first measurement saw no errors");

    // Second measurement counts no error
    run_case("clean");
    if (active_bank == first_bank)
      fail("the second measurement used the first one's bank");
    if (bank_symbol_errors != 0 || shadow_errors != 0)
      fail($sformatf("second measurement counted %0d errors", bank_symbol_errors));
    read_wide(ADDR_SYMBOL_ERRORS + 16'(32 * first_bank), bank_symbol_errors);
    if (bank_symbol_errors != first_errors)
      fail("the first measurement's bank changed during the second");

    // Stop in the gap after the last beat, before the link-loss close
    load_case("stopstart");
    if (!case_ok)
      return;
    fork
      start_case(case_beats, cfg_mem[0] | STAT_OPEN, 1'b1);
      begin
        wait (streaming);
        refuse = stream_open + longint'(cfg_mem[39]) + 9;
        stop_call = refuse - stop_offset - stop_issue;
        if (stop_call <= cycle)
          fail("stopstart: the STOP cannot be placed in the gap");
        wait_until_cycle(stop_call);
        while (cycle % 2 != stop_parity)
          core_slot();
        write_register(ADDR_CTRL, 32'h2);
        if (host.write_cycle + stop_offset < stream_open + longint'(cfg_mem[39]) + 2 ||
            host.write_cycle + stop_offset > stream_open + longint'(cfg_mem[39]) + 16)
          fail("stopstart: the STOP missed the gap");
      end
    join
    wait_until_cycle(last_accept + latency + 40);
    wait_status(32'h7, 32'h4, 2000, "IDLE with BANKS_FINAL");
    check_case_end(1'b1, 1'b0);
  endtask

  // ==========================================================================
  // Tests: STAT stopped
  // ==========================================================================

  task automatic test_stat_stopped();
    logic [31:0] data;
    logic [31:0] interval_running;
    logic [31:0] bank_interval [2];
    logic [31:0] held_value;
    logic [47:0] label;
    logic [1:0]  resp;
    logic [15:0] addr;
    int          refused;

    // Histogram and target access with STAT stopped
    write_register(ADDR_CONFIG, CONFIG_RESET);
    wait_status(32'h83, 32'h0, 200, "IDLE with STAT stopped");
    read_response(ADDR_HIST + 16'h28, data, resp);
    if (resp !== RESP_SLVERR)
      fail($sformatf("HIST read with STAT stopped answered %b, not SLVERR", resp));
    read_response(ADDR_HIST + 16'h0800 + 16'h640, data, resp);
    if (resp !== RESP_SLVERR)
      fail($sformatf("HIST read of bank 1 with STAT stopped answered %b, not SLVERR", resp));
    write_response(ADDR_TARGET + 16'h8, 32'h15, resp);
    if (resp !== RESP_SLVERR)
      fail($sformatf("TARGET write with STAT stopped answered %b, not SLVERR", resp));
    check_register(ADDR_TARGET + 16'h8, 32'(default_target(2)), 32'h3FF, "TARGET after a refused write");

    // Interval edges while stopping and while stopped
    load_case("clean");
    if (!case_ok)
      return;
    start_case(case_beats, cfg_mem[0], 1'b0);
    finish_case_outputs();
    read_register(ADDR_INTERVAL, interval_running);
    read_register(ADDR_BANK_INTERVAL, bank_interval[0]);
    read_register(ADDR_BANK_INTERVAL + 16'h10, bank_interval[1]);
    fork
      write_register(ADDR_CTRL, 32'h2);
      send_strobe(label);
    join
    check_register(ADDR_STATUS, 32'(STATE_STOPPING), 32'h3, "STATE just after the strobe that follows STOP");
    wait_status(32'h7, 32'h4, 2000, "IDLE with BANKS_FINAL");
    send_strobe(label);
    repeat (40)
      cfg_slot();

    // The strobe during the stop opens an interval in the other bank, which
    // stays empty, and the one after the stop is ignored.
    for (int bank = 0; bank < 2; bank++)
      if (bank_interval[bank] != interval_running)
        bank_interval[bank] = interval_running + 1;
    check_register(ADDR_INTERVAL, interval_running + 1, 32'hFFFF_FFFF, "INTERVAL after strobes during and after a stop");
    check_register(ADDR_BANK_INTERVAL, bank_interval[0], 32'hFFFF_FFFF, "BANK0_INTERVAL after strobes during and after a stop");
    check_register(ADDR_BANK_INTERVAL + 16'h10, bank_interval[1], 32'hFFFF_FFFF, "BANK1_INTERVAL after strobes during and after a stop");
    check_register(ADDR_EVENTS, 32'h0, 32'h20, "EVENTS.SWAP_LATE after strobes during and after a stop");
    read_response(ADDR_HIST + 16'h600, data, resp);
    if (resp !== RESP_SLVERR)
      fail($sformatf("HIST read after a stop with STAT stopped answered %b, not SLVERR", resp));
    check_case_end(1'b1, 1'b1);

    // Core reset during a histogram read
    addr    = ADDR_HIST + 16'(2048 * active_bank) + 16'(8 * 192);
    held_value  = bank_hist[192][31:0];
    refused = 0;
    for (int delay = 0; delay < 12; delay++) begin
      fork
        read_response(addr, data, resp);
        begin
          repeat (delay)
            cfg_slot();
          pulse_resets(1'b1, 1'b0, 1'b0);
        end
      join
      if (resp === RESP_SLVERR)
        refused++;
      else if (resp !== RESP_OKAY)
        fail($sformatf("HIST read across a core reset answered %b", resp));
      else if (data !== held_value && data !== 32'h0)
        fail($sformatf("HIST read across a core reset returned %08h, neither %08h nor 0", data, held_value));
      wait_core(400);
      read_response(addr, data, resp);
      if (resp !== RESP_OKAY || data !== 32'h0)
        fail($sformatf("HIST read after a core reset answered %b with %08h, expected OKAY with 0", resp, data));
      held_value = 32'h0;
    end
    $display("core reset during a histogram read: %0d of 12 reads answered SLVERR", refused);
    if (refused == 0)
      fail("no histogram read was in flight when the core reset came");
    check_reset_values(1'b0, 1'b1);
    test_abandoned_reads();
    run_case("clean");
  endtask

  // Histogram reads run into the closing of STAT at the end of a stop, and
  // the next read follows the START at once, while STAT may still owe the
  // answer to the abandoned one.
  task automatic test_abandoned_reads();
    logic [31:0] data;
    logic [1:0]  resp;
    int          writes;
    int          tries;
    for (int delay = 0; delay < 8; delay++) begin
      write_register(ADDR_CONFIG, CONFIG_RESET);
      write_register(ADDR_CTRL, 32'h1);
      wait_status(32'h3, 32'(STATE_RUNNING), 200, "RUNNING");
      write_register(ADDR_CTRL, 32'h2);
      repeat (120 + delay)
        cfg_slot();
      tries = 0;
      resp  = RESP_OKAY;
      while (resp === RESP_OKAY && tries < 100) begin
        read_response(ADDR_HIST + 16'(8 * tries), data, resp);
        tries++;
      end
      if (resp !== RESP_SLVERR)
        fail($sformatf("HIST reads across the close of STAT answered %b", resp));
      wait_status(32'h7, 32'h4, 2000, "IDLE with BANKS_FINAL after an abandoned read");
      writes = host.write_count;
      fork
        write_register(ADDR_CTRL, 32'h1);
        begin
          while (host.write_count == writes)
            @(host.write_accepted);
          read_response(ADDR_HIST + 16'h0808, data, resp);
          if (resp !== RESP_OKAY)
            fail($sformatf("HIST read just after a START answered %b", resp));
        end
      join
      wait_status(32'h3, 32'(STATE_RUNNING), 200, "RUNNING after an abandoned read");
      stop_and_wait();
    end
  endtask

  // ==========================================================================
  // Tests: host bus
  // ==========================================================================

  task automatic write_strobes(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strobes);
    logic [1:0] resp;
    bit         timed_out;
    host.write(addr, data, strobes, resp, timed_out);
    if (timed_out || resp !== RESP_OKAY)
      fail($sformatf("write of %04h with strobes %b answered %b", addr, strobes, resp));
  endtask

  task automatic check_strobes();
    write_register(ADDR_CONFIG, CONFIG_RESET);
    wait_status(32'h83, 32'h0, 400, "IDLE with STAT stopped");

    // CONFIG byte 0 holds PATTERN, ADAPT_EN and MU, byte 1 STAT_OPEN
    write_strobes(ADDR_CONFIG, 32'h0000_0173, 4'b0001);
    check_register(ADDR_CONFIG, 32'h73, 32'hFFFF_FFFF, "CONFIG after a write of byte 0");
    repeat (4)
      cfg_slot();
    check_register(ADDR_STATUS, 32'h0, 32'h80, "STAT_CLOCKED after a write of byte 0");
    write_strobes(ADDR_CONFIG, 32'h0000_0100, 4'b0010);
    check_register(ADDR_CONFIG, 32'h173, 32'hFFFF_FFFF, "CONFIG after a write of byte 1");
    wait_status(32'h80, 32'h80, 20, "STAT_CLOCKED after a write of byte 1");
    write_strobes(ADDR_CONFIG, 32'h0, 4'b1100);
    check_register(ADDR_CONFIG, 32'h173, 32'hFFFF_FFFF, "CONFIG after a write of bytes 2 and 3");
    write_strobes(ADDR_CONFIG, CONFIG_RESET, 4'b0001);
    check_register(ADDR_CONFIG, CONFIG_RESET | STAT_OPEN, 32'hFFFF_FFFF, "CONFIG after restoring byte 0");

    // IRQ_ENABLE and TARGET take byte 0 only
    write_strobes(ADDR_IRQ_ENABLE, 32'h3F, 4'b1110);
    check_register(ADDR_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE after a write without byte 0");
    write_strobes(ADDR_IRQ_ENABLE, 32'h15, 4'b0001);
    check_register(ADDR_IRQ_ENABLE, 32'h15, 32'hFFFF_FFFF, "IRQ_ENABLE after a write of byte 0");
    write_register(ADDR_IRQ_ENABLE, 32'h0);
    write_strobes(ADDR_TARGET + 16'h1C, 32'h3F, 4'b1110);
    check_register(ADDR_TARGET + 16'h1C, 32'(default_target(7)), 32'h3FF, "TARGET after a write without byte 0");
    write_strobes(ADDR_TARGET + 16'h1C, 32'h3F, 4'b0001);
    check_register(ADDR_TARGET + 16'h1C, 32'h3F0, 32'h3FF, "TARGET after a write of byte 0");
    write_register(ADDR_TARGET + 16'h1C, 32'(default_target(7) >> 4));

    // CTRL acts only with byte 0
    write_strobes(ADDR_CTRL, 32'h1, 4'b1110);
    repeat (40)
      cfg_slot();
    check_register(ADDR_STATUS, 32'h4, 32'h7, "STATUS after a START without byte 0");
    write_strobes(ADDR_CTRL, 32'h1, 4'b0001);
    wait_status(32'h3, 32'(STATE_RUNNING), 200, "RUNNING after a START of byte 0");
    write_strobes(ADDR_CTRL, 32'h2, 4'b1110);
    repeat (200)
      cfg_slot();
    check_register(ADDR_STATUS, 32'(STATE_RUNNING), 32'h3, "STATE after a STOP without byte 0");
    write_strobes(ADDR_CTRL, 32'h2, 4'b0001);
    wait_status(32'h7, 32'h4, 2000, "IDLE with BANKS_FINAL after a STOP of byte 0");

    // EVENTS bits clear only with byte 0
    check_register(ADDR_EVENTS, 32'h10, 32'h10, "EVENTS.BANK_READY after a measurement");
    write_strobes(ADDR_EVENTS, 32'h3F, 4'b1110);
    check_register(ADDR_EVENTS, 32'h10, 32'h10, "EVENTS after a clear without byte 0");
    write_strobes(ADDR_EVENTS, 32'h3F, 4'b0001);
    check_register(ADDR_EVENTS, 32'h0, 32'h3F, "EVENTS after a clear of byte 0");
  endtask

  // Responses held by the master for a few cycles must stay put until taken
  task automatic check_slow_responses(input int bank, input logic [31:0] value);
    logic [31:0] data;
    logic [1:0]  resp;
    write_register(ADDR_CONFIG, CONFIG_RESET | STAT_OPEN);
    wait_status(32'h80, 32'h80, 20, "STAT_CLOCKED for reads with a slow master");
    for (int delay = 1; delay <= 4; delay++) begin
      host.ready_delay = delay;
      write_register(ADDR_IRQ_ENABLE, 32'(delay));
      check_register(ADDR_IRQ_ENABLE, 32'(delay), 32'hFFFF_FFFF, "IRQ_ENABLE with a slow master");
      check_register(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID with a slow master");
      read_response(ADDR_HIST + 16'(2048 * bank) + 16'(8 * 192), data, resp);
      if (resp !== RESP_OKAY || data !== value)
        fail($sformatf("HIST read with a slow master answered %b with %0d, expected %0d", resp, data, value));
      write_response(ADDR_TARGET + 16'h1C, 32'(default_target(7) >> 4), resp);
      if (resp !== RESP_OKAY)
        fail($sformatf("TARGET write with a slow master answered %b", resp));
    end
    host.ready_delay = 0;
    write_register(ADDR_IRQ_ENABLE, 32'h0);
  endtask

  // A histogram read abandoned when STAT closes at the end of a stop, then
  // STAT opened by STAT_OPEN and read at once. The answer must be the word
  // of the new read, not the abandoned one's.
  task automatic check_reopened_reads();
    logic [31:0] data;
    logic [31:0] status;
    logic [31:0] codewords;
    logic [1:0]  resp;
    int          bank;
    int          tries;
    load_case("clean");
    if (!case_ok)
      return;
    codewords = case_register(ADDR_HIST + 16'(8 * 192));
    if (codewords == 0 || codewords == '1) begin
      fail("clean: the model gives no codeword count to read back");
      return;
    end
    for (int delay = 0; delay < 4; delay++) begin
      start_case(case_beats, cfg_mem[0], 1'b0);
      finish_case_outputs();
      read_status(status);
      bank = int'(status[STATUS_ACTIVE_BANK]);
      write_register(ADDR_CTRL, 32'h2);
      repeat (120 + 2 * delay)
        cfg_slot();
      tries = 0;
      resp  = RESP_OKAY;
      while (resp === RESP_OKAY && tries < 100) begin
        read_response(ADDR_HIST + 16'(2048 * bank), data, resp);
        tries++;
      end
      if (resp !== RESP_SLVERR)
        fail($sformatf("HIST reads across the close of STAT answered %b", resp));
      wait_status(32'h7, 32'h4, 2000, "IDLE with BANKS_FINAL after an abandoned read");
      host.backpressure = 1'b0;
      write_register(ADDR_CONFIG, cfg_mem[0] | STAT_OPEN);
      read_response(ADDR_HIST + 16'(2048 * bank) + 16'(8 * 192), data, resp);
      host.backpressure = 1'b1;
      if (resp !== RESP_OKAY || data !== codewords)
        fail($sformatf("HIST read after reopening STAT answered %b with %0d, expected %0d codewords",
                       resp, data, codewords));
      write_register(ADDR_CONFIG, cfg_mem[0]);
    end
    check_slow_responses(bank, codewords);
  endtask

  task automatic test_host();
    check_strobes();
    check_reopened_reads();
    restore_targets();
    run_case("clean");
  endtask

  // ==========================================================================
  // Tests: access after each reset
  // ==========================================================================

  task automatic test_reset_access();
    logic [31:0] data;
    logic [31:0] interval;
    logic [31:0] status;
    logic [47:0] label;
    logic [47:0] value;
    logic [1:0]  resp;

    // Host reset, then a read and a write in the first cycle after
    pulse_resets(1'b0, 1'b1, 1'b0);
    check_register(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID read in the first cycle after a cfg reset");
    check_reset_values(1'b1, 1'b1);
    pulse_resets(1'b0, 1'b1, 1'b0);
    write_register(ADDR_IRQ_ENABLE, 32'h2A);
    check_register(ADDR_IRQ_ENABLE, 32'h2A, 32'h3F, "IRQ_ENABLE written in the first cycle after a cfg reset");
    write_register(ADDR_IRQ_ENABLE, 32'h0);

    // Core reset, then core-side accesses in the first cycle after
    write_register(ADDR_CONFIG, CONFIG_RESET | STAT_OPEN);
    pulse_resets(1'b1, 1'b0, 1'b0);
    check_register(ADDR_TARGET + 16'h14, 32'(default_target(5)), 32'h3FF, "TARGET read in the first cycle after a core reset");
    pulse_resets(1'b1, 1'b0, 1'b0);
    write_response(ADDR_TARGET + 16'hC, 32'h2A, resp);
    if (resp === RESP_OKAY)
      check_register(ADDR_TARGET + 16'hC, 32'h2A0, 32'h3FF, "TARGET written in the first cycle after a core reset");
    else if (resp === RESP_SLVERR)
      check_register(ADDR_TARGET + 16'hC, 32'(default_target(3)), 32'h3FF, "TARGET refused in the first cycle after a core reset");
    else
      fail($sformatf("TARGET write after a core reset answered %b", resp));
    pulse_resets(1'b1, 1'b0, 1'b0);
    read_response(ADDR_HIST + 16'h38, data, resp);
    if (!(resp === RESP_SLVERR || (resp === RESP_OKAY && data === 32'h0)))
      fail($sformatf("HIST read in the first cycle after a core reset answered %b with %08h", resp, data));
    check_reset_values(1'b0, 1'b1);

    // Timebase reset in traffic, a read in the first cycle after it, and a
    // strobe right after the next one
    load_case("clean");
    if (!case_ok)
      return;
    fork
      start_case(case_beats, cfg_mem[0] | STAT_OPEN, 1'b1);
      begin
        wait (streaming);
        wait_core(150);
        pulse_resets(1'b0, 1'b0, 1'b1);
        read_register(ADDR_INTERVAL_TIME_LO, data);
      end
    join
    finish_case_outputs();
    read_register(ADDR_INTERVAL, interval);
    read_status(status);

    // A strobe raised in the first tb_clk cycle after the pin is released
    // is still high when the internal reset ends, so it must be ignored.
    pulse_resets(1'b0, 1'b0, 1'b1);
    send_strobe(label);
    repeat (60)
      cfg_slot();
    check_register(ADDR_INTERVAL, interval, 32'hFFFF_FFFF, "INTERVAL after a strobe inside the tb reset tail");
    check_register(ADDR_STATUS, status, 32'h10, "ACTIVE_BANK after a strobe inside the tb reset tail");
    send_strobe(label);
    wait_swap(int'(status[STATUS_ACTIVE_BANK]));
    check_register(ADDR_INTERVAL, interval + 1, 32'hFFFF_FFFF, "INTERVAL after a strobe that follows a tb reset");
    read_wide(ADDR_INTERVAL_TIME_LO, value);
    if (value !== label)
      fail($sformatf("INTERVAL_TIME %012h after a tb reset, strobe was at %012h", value, label));
    stop_and_wait();
    check_case_end(1'b1, 1'b1);

    // Link lost in mid-block
    run_case("link_loss");
    if (case_ok && cfg_mem[36] == 0 && shadow_errors != 0)
      fail("link loss: errors were flagged on a clean stream");
  endtask

  // ==========================================================================
  // Tests: resets
  // ==========================================================================

  // Register traffic, strobes and histogram reads in random order
  task automatic random_activity_body(input longint cycles);
    logic [31:0] data;
    logic [1:0]  resp;
    longint      stop_at;
    stop_at = cycle + cycles;
    while (cycle < stop_at) begin
      case ($urandom % 6)
        0:       write_response(ADDR_CONFIG, $urandom & 32'h173, resp);
        1:       write_response(ADDR_IRQ_ENABLE, $urandom & 32'h3F, resp);
        2:       write_response(ADDR_TARGET + 16'(4 * ($urandom % 16)), $urandom & 32'h3F, resp);
        3:       strobe_requests = strobes_sent + 1;
        4:       read_response(ADDR_HIST + 16'($urandom & 32'h0FF8), data, resp);
        default: read_response(ADDR_STATUS, data, resp);
      endcase
    end
    while (strobes_sent < strobe_requests)
      cfg_slot();
    repeat (40)
      cfg_slot();
  endtask

  task automatic drive_junk_body(input longint cycles);
    repeat (cycles) begin
      core_slot();
      smp_valid = 1'($urandom);
      smp_data  = {6{$urandom}};
    end
    core_slot();
    smp_valid = 1'b0;
  endtask

  task automatic restore_targets_body();
    write_register(ADDR_CONFIG, CONFIG_RESET | STAT_OPEN);
    wait_status(32'h80, 32'h80, 400, "STAT_CLOCKED");
    for (int i = 0; i < 16; i++)
      write_register(ADDR_TARGET + 16'(4 * i), 32'(default_target(i) >> 4));
    write_register(ADDR_IRQ_ENABLE, 32'h0);
  endtask

  // Random state with traffic, then the chosen resets at their minimum length
  task automatic reset_from_random_state_body(input bit core, input bit cfg, input bit tb, input string what);
    logic [31:0] interval;
    logic [31:0] config_value;
    logic [31:0] events;
    logic [31:0] data;
    logic [47:0] label;
    load_case("clean");
    if (!case_ok)
      return;
    data_checks = 1'b0;
    fork
      start_case(case_beats, cfg_mem[0] | STAT_OPEN, 1'b0);
      begin
        wait (streaming);
        random_activity(100 + longint'($urandom % 200));
        read_register(ADDR_INTERVAL, interval);
        read_register(ADDR_CONFIG, config_value);
        read_register(ADDR_EVENTS, events);
        if (core || cfg) begin
          stream_abort = 1'b1;
          optional_now = 1'b1;
          make_optional(cycle - latency - 8, 1'b1);
        end
        fork
          pulse_resets(core, cfg, tb);
          if (core || cfg)
            drive_junk(40);
        join
      end
    join
    data_checks = 1'b1;
    wait_core(latency + 20);
    $display("%s: resets released", what);

    if (core || cfg) begin
      check_reset_values(cfg, 1'b1);
      if (!cfg) begin
        check_register(ADDR_INTERVAL, interval, 32'hFFFF_FFFF, {what, ": INTERVAL kept"});
        check_register(ADDR_CONFIG, config_value, 32'hFFFF_FFFF, {what, ": CONFIG kept"});
        check_register(ADDR_EVENTS, events, events, {what, ": EVENTS kept"});
      end
    end else begin
      check_register(ADDR_STATUS, 32'(STATE_RUNNING), 32'h3, {what, ": STATE"});
      check_register(ADDR_INTERVAL, interval, 32'hFFFF_FFFF, {what, ": INTERVAL after a tb reset"});
      send_strobe(label);
      repeat (60)
        cfg_slot();
      check_register(ADDR_INTERVAL, interval + 1, 32'hFFFF_FFFF, {what, ": INTERVAL after the next strobe"});
      check_register(ADDR_INTERVAL_TIME_LO, label[31:0], 32'hFFFF_FFFF, {what, ": INTERVAL_TIME after the next strobe"});
      finish_case_outputs();
      stop_and_wait();
    end

    restore_targets();
    quick_end = 1'b1;
    run_case("clean");
    quick_end = 1'b0;
  endtask

  task automatic test_resets();
    logic [31:0] data;
    logic [31:0] interval;
    logic [47:0] label;
    logic [1:0]  resp;
    int          writes;
    int          sent;

    // Each reset alone and all together from a random state in traffic
    reset_from_random_state(1'b1, 1'b0, 1'b0, "core reset");
    reset_from_random_state(1'b0, 1'b1, 1'b0, "cfg reset");
    reset_from_random_state(1'b0, 1'b0, 1'b1, "tb reset");
    reset_from_random_state(1'b1, 1'b1, 1'b1, "all resets");

    // Core reset in each cycle of a target write
    write_register(ADDR_CONFIG, CONFIG_RESET | STAT_OPEN);
    for (int delay = 0; delay < 8; delay++) begin
      fork
        write_response(ADDR_TARGET + 16'h18, 32'h33, resp);
        begin
          repeat (delay)
            cfg_slot();
          pulse_resets(1'b1, 1'b0, 1'b0);
        end
      join
      read_register(ADDR_TARGET + 16'h18, data);
      if (!(resp === RESP_SLVERR || resp === RESP_OKAY))
        fail($sformatf("TARGET write across a core reset answered %b", resp));
      else if (data[9:0] !== default_target(6) && !(resp === RESP_OKAY && data[9:0] === 10'h330))
        fail($sformatf("TARGET after a write across a core reset is %03h (response %b)", data[9:0], resp));
      wait_core(20);
    end

    // Core reset in each cycle of a START
    for (int delay = 0; delay < 10; delay++) begin
      writes = host.write_count;
      fork
        write_register(ADDR_CTRL, 32'h1);
        begin
          while (host.write_count == writes)
          @(host.write_accepted);
          repeat (delay)
            core_slot();
          pulse_resets(1'b1, 1'b0, 1'b0);
        end
      join
      wait_core(40);
      check_register(ADDR_STATUS, 32'h0, 32'h7, "STATUS after a core reset across a START");
    end

    // Host reset in each cycle of a histogram read
    for (int delay = 0; delay < 10; delay++) begin
      write_register(ADDR_CONFIG, CONFIG_RESET | STAT_OPEN);
      wait_core(600);
      fork
        read_response(ADDR_HIST + 16'h0808, data, resp);
        begin
          repeat (delay)
            cfg_slot();
          pulse_resets(1'b0, 1'b1, 1'b0);
        end
      join
      if (!(resp === RESP_DROPPED || resp === RESP_SLVERR || (resp === RESP_OKAY && data === 32'h0)))
        fail($sformatf("HIST read across a cfg reset answered %b with %08h", resp, data));
      check_register(ADDR_CONFIG, CONFIG_RESET, 32'hFFFF_FFFF, "CONFIG after a cfg reset across a read");
    end

    // Timebase reset in each cycle of a strobe's crossing
    write_register(ADDR_CTRL, 32'h1);
    wait_status(32'h3, 32'(STATE_RUNNING), 200, "RUNNING");
    for (int delay = 0; delay < 8; delay++) begin
      read_register(ADDR_INTERVAL, interval);
      sent = strobes_sent;
      fork
        send_strobe(label);
        begin
          while (strobes_sent == sent)
            @(strobe_raised);
          #(real'(delay) * 6.4);
          pulse_resets(1'b0, 1'b0, 1'b1);
        end
      join
      repeat (40)
        cfg_slot();
      read_register(ADDR_INTERVAL, data);
      if (data != interval && data != interval + 1)
        fail($sformatf("INTERVAL moved from %0d to %0d over a tb reset", interval, data));
      send_strobe(label);
      repeat (40)
        cfg_slot();
      check_register(ADDR_INTERVAL, data + 1, 32'hFFFF_FFFF, "INTERVAL after a strobe that follows a tb reset");
      check_register(ADDR_INTERVAL_TIME_LO, label[31:0], 32'hFFFF_FFFF, "INTERVAL_TIME after a tb reset");
    end

    // Core reset in each cycle of a swap request
    for (int delay = 0; delay < 8; delay++) begin
      wait_status(32'h3, 32'(STATE_RUNNING), 200, "RUNNING");
      read_register(ADDR_INTERVAL, interval);
      sent = strobes_sent;
      fork
        send_strobe(label);
        begin
          while (strobes_sent == sent)
            @(strobe_raised);
          repeat (2 + delay)
            cfg_slot();
          pulse_resets(1'b1, 1'b0, 1'b0);
        end
      join
      wait_core(40);
      check_register(ADDR_STATUS, 32'h0, 32'h77, "STATUS after a core reset across a swap");
      check_register(ADDR_BANK_INTERVAL, 32'h0, 32'hFFFF_FFFF, "BANK0_INTERVAL after a core reset across a swap");
      check_register(ADDR_BANK_INTERVAL + 16'h10, 32'h0, 32'hFFFF_FFFF, "BANK1_INTERVAL after a core reset across a swap");
      read_register(ADDR_INTERVAL, data);
      if (data != interval && data != interval + 1)
        fail($sformatf("INTERVAL moved from %0d to %0d over a swap and a core reset", interval, data));
      write_register(ADDR_CTRL, 32'h1);
    end
    wait_status(32'h3, 32'(STATE_RUNNING), 200, "RUNNING");
    stop_and_wait();

    restore_targets();
    run_case("clean");
  endtask

  // ==========================================================================
  // Tests: commands during the start and stop sequences
  // ==========================================================================

  bit offering = 1'b0;

  // Beats in every cycle, whose outputs are counted but not compared
  task automatic offer_beats();
    while (offering) begin
      core_slot();
      smp_valid = 1'b1;
      smp_data  = {6{$urandom}};
    end
    core_slot();
    smp_valid = 1'b0;
  endtask

  // Brings a measurement that a check left running back to IDLE
  task automatic settle_idle(input string what);
    logic [31:0] status;
    read_status(status);
    if (status[1:0] == 2'(STATE_RUNNING))
      write_register(ADDR_CTRL, 32'h2);
    wait_status(32'h3, 32'h0, 200, {what, ": IDLE"});
  endtask

  // A STOP in each cfg_clk cycle of the preamble and just after it, a START
  // and STOP in one write, and a START during a stop sequence. Beats are
  // offered in every cycle, so BEATS shows whether the ingress opened.
  task automatic test_preamble_stop();
    logic [31:0] data;
    logic [31:0] status;
    longint      start_cycle;
    longint      stop_cycle;
    int          writes;
    int          held;
    int          running;
    host.backpressure = 1'b0;
    probe_mode        = 1'b1;
    offering          = 1'b1;
    held              = 0;
    running           = 0;
    fork
      offer_beats();
    join_none

    for (int delay = 0; delay < 16; delay++) begin
      writes = host.write_count;
      fork
        write_register(ADDR_CTRL, 32'h1);
        begin
          while (host.write_count == writes)
            @(host.write_accepted);
          start_cycle = host.write_cycle;
          repeat (delay)
            cfg_slot();
          write_register(ADDR_CTRL, 32'h2);
          stop_cycle = host.write_cycle;
        end
      join
      wait_status(32'h7, 32'h4, 100, $sformatf("IDLE with BANKS_FINAL after a STOP %0d cycles after START",
                                               stop_cycle - start_cycle));
      read_register(ADDR_BEATS, data);
      if (stop_cycle + 2 < start_cycle + accept_offset) begin
        held++;
        if (data != 0)
          fail($sformatf("STOP %0d cycles after START, in the preamble: %0d beats accepted",
                         stop_cycle - start_cycle, data));
      end else begin
        running++;
      end
      $display("preamble stop: STOP %0d cycles after START, %0d beats accepted", stop_cycle - start_cycle, data);
      settle_idle("STOP near the preamble");
    end
    if (held == 0 || running == 0)
      fail($sformatf("STOPs in the preamble %0d, after it %0d: the sweep missed the boundary", held, running));

    // START and STOP in one write
    write_register(ADDR_CTRL, 32'h3);
    wait_status(32'h7, 32'h4, 100, "IDLE with BANKS_FINAL after START and STOP in one write");
    check_register(ADDR_BEATS, 32'h0, 32'hFFFF_FFFF, "BEATS after START and STOP in one write");
    settle_idle("START and STOP in one write");

    // START during a stop sequence
    write_register(ADDR_CTRL, 32'h1);
    wait_status(32'h3, 32'(STATE_RUNNING), 100, "RUNNING");
    write_register(ADDR_CTRL, 32'h2);
    write_register(ADDR_CTRL, 32'h1);
    read_status(status);
    if (status[1:0] != 2'(STATE_STOPPING))
      fail($sformatf("STATE %0d just after a START written during a stop", status[1:0]));
    wait_status(32'h3, 32'(STATE_RUNNING), 100, "RUNNING after a START written during a stop");
    settle_idle("START during a stop");

    offering = 1'b0;
    repeat (latency + 20)
      core_slot();
    probe_mode        = 1'b0;
    host.backpressure = 1'b1;
    measurement_reset();
  endtask

  // ==========================================================================
  // Tests: strobes at both ends of a measurement
  // ==========================================================================

  realtime strobe_rise_time = 0;

  // Raises a strobe at the first tb_clk edge after time 'when'
  task automatic strobe_at(input realtime when, output logic [47:0] time_label);
    int sent;
    while ($realtime < when)
      core_slot();
    sent = strobes_sent;
    strobe_requests++;
    while (strobes_sent == sent)
      @(strobe_raised);
    strobe_rise_time = $realtime;
    time_label       = strobe_time;
  endtask

  // START with a strobe placed relative to its handshake, and a few beats.
  // The handshake follows the write by a fixed time while the master applies
  // no backpressure, so the strobe is placed from the time of the last one.
  realtime start_lead = 20.0;

  task automatic start_with_strobe(input realtime offset, input int count, output longint start_cycle,
                                   output logic [47:0] start_time, output logic [47:0] label);
    int      writes;
    realtime posted;
    measurement_reset();
    compare_now = 1'b1;
    write_register(ADDR_EVENTS, 32'h3F);
    host.backpressure = 1'b0;
    writes = host.write_count;
    posted = $realtime + 40.0;
    fork
      begin
        while ($realtime < posted)
          core_slot();
        posted = $realtime;
        write_register(ADDR_CTRL, 32'h1);
      end
      strobe_at(posted + start_lead + offset, label);
      begin
        while (host.write_count == writes)
          @(host.write_accepted);
        start_cycle = host.write_cycle;
        start_time  = tb_time;
        start_lead  = real'(start_cycle) * period_ns - posted;
        stream_beats(start_cycle + accept_offset, 0, count);
      end
    join
    host.backpressure = 1'b1;
  endtask

  // Interval checks common to both ends
  task automatic check_interval_state(input string what);
    logic [31:0] status;
    logic [31:0] interval;
    logic [31:0] label_interval;
    read_status(status);
    read_register(ADDR_INTERVAL, interval);
    read_register(ADDR_BANK_INTERVAL + 16'(16 * int'(status[STATUS_ACTIVE_BANK])), label_interval);
    if (label_interval != interval)
      fail($sformatf("%s: INTERVAL %0d, the active bank is labelled %0d", what, interval, label_interval));
    if (status[6:5] != 2'b11 || status[2:0] != 3'h4)
      fail($sformatf("%s: STATUS %08h, expected IDLE, BANKS_FINAL and both banks ready", what, status));
    check_register(ADDR_EVENTS, 32'h0, 32'h20, {what, ": SWAP_LATE"});
  endtask

  task automatic test_edge_strobes();
    logic [31:0] status;
    logic [31:0] interval_before;
    logic [31:0] data;
    logic [47:0] label;
    logic [47:0] start_time;
    logic [47:0] value;
    longint      start_cycle;
    longint      stop_cycle;
    realtime     offset;
    realtime     close_ns;
    int          bank;
    int          count_bank;
    int          counted;
    int          missed;
    int          writes;
    bit          taken;
    load_case("clean");
    if (!case_ok)
      return;
    write_register(ADDR_CONFIG, cfg_mem[0] | STAT_OPEN);
    wait_status(32'h80, 32'h80, 200, "STAT_CLOCKED");

    // Start end: a strobe raised from 30 ns before the START handshake to
    // 42 ns after it. One seen by the cfg_clk side from h+4 on opens a new
    // interval with its own swap, so the START's interval stays empty.
    counted = 0;
    missed  = 0;
    for (int step = 0; step < 19; step++) begin
      offset = -30.0 + 4.0 * real'(step);
      read_register(ADDR_INTERVAL, interval_before);
      read_status(status);
      bank = int'(status[STATUS_ACTIVE_BANK]);
      start_with_strobe(offset, 40, start_cycle, start_time, label);
      finish_case_outputs();
      stop_and_wait();
      read_register(ADDR_INTERVAL, data);
      taken = data == interval_before + 2;
      if (taken)
        counted++;
      else
        missed++;
      $display("start strobe: raised %0.1f ns from the START handshake, INTERVAL %0d to %0d",
               strobe_rise_time - real'(start_cycle) * period_ns, interval_before, data);
      if (data != interval_before + 1 && data != interval_before + 2)
        fail($sformatf("start strobe: INTERVAL %0d after %0d", data, interval_before));
      if (!taken && strobe_rise_time >= real'(start_cycle) * period_ns - 8.0)
        fail($sformatf("start strobe raised %0.1f ns after the START handshake opened no interval",
                       strobe_rise_time - real'(start_cycle) * period_ns));
      if (taken && strobe_rise_time <= real'(start_cycle) * period_ns - 20.0)
        fail($sformatf("start strobe raised %0.1f ns before the START handshake opened an interval",
                       real'(start_cycle) * period_ns - strobe_rise_time));
      check_interval_state("start strobe");

      // The START's interval is labelled with the start sample in both cases
      check_register(ADDR_BANK_INTERVAL + 16'(16 * (1 - bank)), interval_before + 1, 32'hFFFF_FFFF, "START bank interval");
      read_wide(ADDR_BANK_TIME_LO + 16'(16 * (1 - bank)), value);
      if (value < start_time || value > start_time + 8)
        fail($sformatf("start strobe: START bank time %012h, tb_time at the handshake %012h", value, start_time));
      if (taken) begin
        check_labels(bank, interval_before + 2, label, "start strobe");
        read_wide(ADDR_INTERVAL_TIME_LO, value);
        if (value !== label)
          fail($sformatf("start strobe: INTERVAL_TIME %012h, strobe at %012h", value, label));
      end
      count_bank = taken ? bank : 1 - bank;
      read_bank_counters(count_bank);
      if (bank_symbols != 48'(32 * shadow_locked))
        fail($sformatf("start strobe: bank %0d holds %0d symbols, outputs show %0d", count_bank, bank_symbols,
                       32 * shadow_locked));
      if (taken) begin
        read_bank_counters(1 - bank);
        if (bank_symbols != 0)
          fail($sformatf("start strobe: the START's empty interval holds %0d symbols", bank_symbols));
      end
    end
    if (counted == 0 || missed == 0)
      fail($sformatf("start strobes: %0d counted, %0d not, the sweep missed the START", counted, missed));

    // Stop end: a strobe raised from N - 64 to N + 36 core cycles after the
    // STOP handshake, across the close of the gates, then near the close
    // with the STOP moved against tb_clk in steps of one core cycle. One seen
    // before the close swaps and the close waits for it; one seen after is
    // ignored.
    counted = 0;
    missed  = 0;
    close_ns = real'(latency) * period_ns;
    for (int step = 0; step < 42; step++) begin
      offset = close_ns + (step < 26 ? -64.0 + 4.0 * real'(step) : (step < 34 ? -14.0 : -8.0));
      start_case(40, cfg_mem[0] | STAT_OPEN, 1'b0);
      finish_case_outputs();
      read_register(ADDR_INTERVAL, interval_before);
      read_status(status);
      bank = int'(status[STATUS_ACTIVE_BANK]);
      if (step >= 26) begin
        @(posedge tb_clk);
        repeat ((step - 26) % 8)
          core_slot();
      end
      writes = host.write_count;
      fork
        write_register(ADDR_CTRL, 32'h2);
        begin
          while (host.write_count == writes)
            @(host.write_accepted);
          stop_cycle = host.write_cycle;
          strobe_at(real'(stop_cycle) * period_ns + offset, label);
        end
      join
      wait_status(32'h7, 32'h4, 2000, "IDLE with BANKS_FINAL after a stop strobe");
      repeat (40)
        cfg_slot();
      read_register(ADDR_INTERVAL, data);
      taken = data == interval_before + 1;
      if (taken)
        counted++;
      else
        missed++;
      $display("stop strobe: raised %0.1f ns after the STOP handshake, INTERVAL %0d to %0d",
               strobe_rise_time - real'(stop_cycle) * period_ns, interval_before, data);
      if (data != interval_before && data != interval_before + 1)
        fail($sformatf("stop strobe: INTERVAL %0d after %0d", data, interval_before));
      if (!taken && strobe_rise_time <= real'(stop_cycle) * period_ns + close_ns - 14.0)
        fail($sformatf("stop strobe raised %0.1f ns after the STOP handshake, before the close, made no swap",
                       strobe_rise_time - real'(stop_cycle) * period_ns));
      check_interval_state("stop strobe");
      if (taken) begin
        check_labels(1 - bank, interval_before + 1, label, "stop strobe");
        read_bank_counters(bank);
        if (bank_symbols != 48'(32 * shadow_locked))
          fail($sformatf("stop strobe: bank %0d holds %0d symbols, outputs show %0d", bank, bank_symbols,
                         32 * shadow_locked));
      end
    end
    if (counted == 0 || missed == 0)
      fail($sformatf("stop strobes: %0d counted, %0d not, the sweep missed the close", counted, missed));
  endtask

  // ==========================================================================
  // Tests: timebase reset against the synchronizer delays
  // ==========================================================================

  // Short tb_rst_n pulses at five phases against tb_clk, each after one
  // strobe, so the strobe toggle is 1 when the reset clears it. A pulse of
  // one to two tb_clk cycles gives an internal reset of one or two cycles,
  // as a two-cycle pulse does in silicon when the synchronizer resolves its
  // first or last sample either way. The release also falls at every phase of
  // cfg_clk over the run. No reset may make an interval edge, and the strobe
  // after each reset must be counted with its own time.
  task automatic test_tb_reset_phase();
    logic [31:0] interval;
    logic [31:0] data;
    logic [47:0] label;
    logic [47:0] value;
    realtime     lengths [4];
    realtime     released;
    int          phases_seen [5];
    lengths = '{7.0, 9.6, 12.8, 25.6};
    for (int i = 0; i < 5; i++)
      phases_seen[i] = 0;
    measurement_reset();
    write_register(ADDR_CTRL, 32'h1);
    wait_status(32'h3, 32'(STATE_RUNNING), 200, "RUNNING");
    for (int length = 0; length < 4; length++) begin
      for (int phase = 0; phase < 5; phase++) begin
        read_register(ADDR_INTERVAL, interval);
        send_strobe(label);
        repeat (40)
          cfg_slot();
        check_register(ADDR_INTERVAL, interval + 1, 32'hFFFF_FFFF, "INTERVAL after the strobe ahead of a tb reset");
        read_wide(ADDR_INTERVAL_TIME_LO, value);
        if (value !== label)
          fail($sformatf("INTERVAL_TIME %012h ahead of a tb reset, strobe at %012h", value, label));

        @(posedge tb_clk);
        #(0.5 + 1.2 * real'(phase));
        tb_rst_n = 1'b0;
        #(lengths[length]);
        tb_rst_n = 1'b1;
        released = $realtime;
        phases_seen[int'(released / 0.4) % 5]++;
        repeat (60)
          cfg_slot();
        read_register(ADDR_INTERVAL, data);
        if (data != interval + 1)
          fail($sformatf("tb reset of %0.1f ns at phase %0.1f ns made INTERVAL %0d from %0d",
                         lengths[length], 0.5 + 1.2 * real'(phase), data, interval + 1));
      end
    end
    read_register(ADDR_INTERVAL, interval);
    send_strobe(label);
    repeat (40)
      cfg_slot();
    check_register(ADDR_INTERVAL, interval + 1, 32'hFFFF_FFFF, "INTERVAL after the last tb reset and a strobe");
    $display("tb reset phase: releases at cfg_clk phases (0.4 ns steps) %0d %0d %0d %0d %0d",
             phases_seen[0], phases_seen[1], phases_seen[2], phases_seen[3], phases_seen[4]);
    stop_and_wait();
  endtask

  // ==========================================================================
  // Tests: core reset against the start-time sample
  // ==========================================================================

  // A core reset pulse of minimum length that leaves a held timebase reset
  task automatic core_reset_alone();
    hold_suspended = 1'b1;
    core_rst_n     = 1'b0;
    repeat (CORE_RESET_MIN)
      cfg_slot();
    core_rst_n = 1'b1;
  endtask

  // The START's time sample is held in flight by a timebase reset while a
  // core reset abandons the measurement, and then a START follows the core
  // reset while the first sample still waits. Last, a core reset falls in
  // each cycle of an unhindered sample. No sample may load INTERVAL_TIME or a
  // label after the core reset that abandoned its START.
  task automatic test_start_sample_reset();
    logic [47:0] kept;
    logic [47:0] value;
    logic [47:0] later;
    logic [47:0] start_time;
    logic [47:0] release_time;
    int          writes;
    int          loaded;
    measurement_reset();
    write_register(ADDR_CONFIG, CONFIG_RESET | STAT_OPEN);

    // Sample abandoned by a core reset
    read_wide(ADDR_INTERVAL_TIME_LO, kept);
    tb_rst_n = 1'b0;
    repeat (4)
      cfg_slot();
    write_register(ADDR_CTRL, 32'h1);
    wait_status(32'h3, 32'(STATE_RUNNING), 200, "RUNNING with the timebase in reset");
    core_reset_alone();
    wait_core(20);
    tb_rst_n = 1'b1;
    repeat (80)
      cfg_slot();
    read_wide(ADDR_INTERVAL_TIME_LO, value);
    if (value !== kept)
      fail($sformatf("INTERVAL_TIME %012h after a core reset abandoned its START, was %012h", value, kept));
    for (int bank = 0; bank < 2; bank++)
      check_register(ADDR_BANK_TIME_LO + 16'(16 * bank), 32'h0, 32'hFFFF_FFFF, "bank time after an abandoned sample");

    // A new START while the abandoned sample still waits
    tb_rst_n = 1'b1;
    tb_rst_n = 1'b0;
    repeat (4)
      cfg_slot();
    write_register(ADDR_CTRL, 32'h1);
    wait_status(32'h3, 32'(STATE_RUNNING), 200, "RUNNING with the timebase in reset");
    core_reset_alone();
    wait_core(20);
    writes = host.write_count;
    write_register(ADDR_CTRL, 32'h1);
    wait_status(32'h3, 32'(STATE_RUNNING), 200, "RUNNING after the core reset");
    repeat (20)
      cfg_slot();
    release_time = tb_time;
    tb_rst_n     = 1'b1;
    repeat (80)
      cfg_slot();
    read_wide(ADDR_INTERVAL_TIME_LO, value);
    if (value < release_time || value > release_time + 20)
      fail($sformatf("INTERVAL_TIME %012h for the START after a core reset, timebase released at %012h",
                     value, release_time));
    stop_and_wait();

    // Core reset in each cycle of the sample
    loaded = 0;
    for (int delay = 0; delay < 16; delay++) begin
      read_wide(ADDR_INTERVAL_TIME_LO, kept);
      writes = host.write_count;
      fork
        write_register(ADDR_CTRL, 32'h1);
        begin
          while (host.write_count == writes)
            @(host.write_accepted);
          start_time = tb_time;
          repeat (delay)
            cfg_slot();
          pulse_resets(1'b1, 1'b0, 1'b0);
        end
      join
      read_wide(ADDR_INTERVAL_TIME_LO, value);
      repeat (60)
        cfg_slot();
      read_wide(ADDR_INTERVAL_TIME_LO, later);
      if (later !== value)
        fail($sformatf("INTERVAL_TIME moved from %012h to %012h after a core reset %0d cycles into a START",
                       value, later, delay));
      if (value !== kept && (value < start_time || value > start_time + 8))
        fail($sformatf("INTERVAL_TIME %012h after a core reset in a START at %012h", value, start_time));
      if (value !== kept)
        loaded++;
      check_register(ADDR_STATUS, 32'h0, 32'h3, "STATE after a core reset in a START");
    end
    $display("start sample reset: %0d of 16 samples arrived before the core reset", loaded);
    if (loaded == 0 || loaded == 16)
      fail("the core resets missed the sample's arrival");
  endtask

  // ==========================================================================
  // Tests: cfg reset against the start-time handshake
  // ==========================================================================

  // A START in IDLE raises its start-time request at h+4, and a cfg reset of
  // the minimum length follows its acceptance by 0 to 23 cfg_clk cycles, so
  // that the reset falls in every phase of the four-phase handshake: request
  // raised, acknowledge seen, request dropped and acknowledge dropped. The
  // START's cycle moves against tb_clk by one to three cfg_clk cycles (2 ns
  // steps of the 6.4 ns tb_clk), and random trials take any delay and phase.
  // A second START is written 0, 1 or 2 cycles after the cfg reset's release.
  // Written in the release cycle, it meets the slave still in reset, so its
  // handshake falls in the first cycle in which a START is accepted.
  // Its INTERVAL_TIME and its bank's label must be a time count of its own
  // sample (specification 8.4 and 8.5): registered at a tb_clk edge after its
  // own request, so later than the count at its acceptance, and no later than
  // 19.2 ns after the latest cycle at which the request may be raised, which
  // after a cfg reset is the end of the request's quiet time.
  localparam int START_QUIET = 20;

  int cfg_reset_trials   = 0;
  int cfg_reset_accepted = 0;
  int cfg_reset_phases [16];
  int cfg_reset_offsets [3];

  task automatic cfg_reset_start_trial(input int delay, input int phase, input int offset);
    logic [47:0] value;
    logic [47:0] label;
    logic [47:0] start_time;
    logic [47:0] latest_time;
    logic [31:0] status;
    logic [31:0] interval;
    realtime     released;
    realtime     accepted;
    realtime     latest;
    logic [1:0]  resp;
    int          writes;
    int          bank;
    bit          taken;
    repeat (phase)
      cfg_slot();
    // The reset may fall on the START's response, which the slave then
    // drops (section 8.5), so that response is not judged.
    writes = host.write_count;
    fork
      write_response(ADDR_CTRL, 32'h1, resp);
      begin
        while (host.write_count == writes)
          @(host.write_accepted);
        repeat (delay)
          cfg_slot();
        pulse_resets(1'b0, 1'b1, 1'b0);
      end
    join
    released = $realtime;
    repeat (offset)
      cfg_slot();
    writes = host.write_count;
    fork
      write_register(ADDR_CTRL, 32'h1);
      begin
        while (host.write_count == writes)
          @(host.write_accepted);
        accepted   = $realtime;
        start_time = tb_time;
      end
    join
    // The request rises at h+4, or after a cfg reset at the end of its quiet
    // time: START_QUIET cycles after the internal reset, which falls up to
    // three cycles after the pin. The sample is registered at a tb_clk edge
    // at most 19.2 ns after the request.
    latest = accepted + 8.0 * period_ns;
    if (released + real'(2 * (3 + START_QUIET + 1)) * period_ns > latest)
      latest = released + real'(2 * (3 + START_QUIET + 1)) * period_ns;
    latest = latest + 19.2;
    while ($realtime < latest)
      cfg_slot();
    latest_time = tb_time;
    repeat (20)
      cfg_slot();
    read_status(status);
    read_wide(ADDR_INTERVAL_TIME_LO, value);
    cfg_reset_trials++;
    taken = status[1:0] == 2'(STATE_RUNNING);
    if (!taken) begin
      if (value !== 48'h0)
        fail($sformatf("INTERVAL_TIME %012h after a cfg reset %0d cycles into a START and a START ignored",
                       value, delay));
    end else begin
      cfg_reset_accepted++;
      cfg_reset_offsets[offset]++;
      cfg_reset_phases[int'((accepted - 0.37) / 0.4) % 16]++;
      bank = int'(status[4]);
      check_register(ADDR_INTERVAL, 32'h1, 32'hFFFF_FFFF, "INTERVAL after a cfg reset and a START");
      read_wide(ADDR_BANK_TIME_LO + 16'(16 * bank), label);
      read_register(ADDR_BANK_INTERVAL + 16'(16 * bank), interval);
      if (value <= start_time || value > latest_time)
        fail($sformatf("INTERVAL_TIME %012h for a START after a cfg reset %0d cycles into a START, sample due after %012h and by %012h",
                       value, delay, start_time, latest_time));
      if (label !== value || interval !== 32'h1)
        fail($sformatf("bank %0d label %0d at %012h for a START after a cfg reset, INTERVAL_TIME %012h",
                       bank, interval, label, value));
    end
    // The measurement ends with the next trial's cfg reset, and the last
    // one with a cfg reset here.
    pulse_resets(1'b0, 1'b1, 1'b0);
    repeat (4)
      cfg_slot();
  endtask

  task automatic test_cfg_reset_start();
    int delay;
    int phase;
    for (int i = 0; i < 16; i++)
      cfg_reset_phases[i] = 0;
    for (int i = 0; i < 3; i++)
      cfg_reset_offsets[i] = 0;
    measurement_reset();
    pulse_resets(1'b0, 1'b1, 1'b0);
    repeat (4)
      cfg_slot();
    for (delay = 0; delay < 24; delay++)
      for (phase = 0; phase < 3; phase++)
        cfg_reset_start_trial(delay, phase, (delay + phase) % 3);
    for (int trial = 0; trial < 16; trial++)
      cfg_reset_start_trial(int'($urandom_range(23, 0)), int'($urandom_range(7, 0)), int'($urandom_range(2, 0)));
    $display("cfg reset start: %0d of %0d STARTs taken, by offset %0d %0d %0d", cfg_reset_accepted,
             cfg_reset_trials, cfg_reset_offsets[0], cfg_reset_offsets[1], cfg_reset_offsets[2]);
    $display("cfg reset start: tb_clk phases of the taken STARTs (0.4 ns steps) %p", cfg_reset_phases);
    // A START written in the release cycle meets the slave still in reset,
    // so its handshake is the first one after the reset.
    if (cfg_reset_offsets[0] == 0 || cfg_reset_accepted != cfg_reset_trials)
      fail("a START written as the cfg reset ends was not taken");
    foreach (cfg_reset_phases[i])
      if (cfg_reset_phases[i] == 0)
        fail($sformatf("no START after a cfg reset at tb_clk phase %0d", i));
    measurement_reset();
  endtask

  // Tests: over-contract bursts and target tables
  // ==========================================================================

  // Engines fall so far behind that whole blocks are late, then so far that
  // start commands meet blocks just begun, and in the third case so far that
  // eight pending blocks are replaced. The last two are checked on timing
  // counts and missing beats alone (FLAG_UNCHECKED).
  task automatic test_overruns();
    run_case("overrun_late");
    if (case_ok && case_register(ADDR_MISSING_WORDS) < 5)
      fail("overrun_late: the model gives no whole block missing");
    run_case("overrun_rewrite");
    run_case("overrun_drop");
    if (case_ok && case_register(ADDR_MISSING_WORDS) < 40)
      fail("overrun_drop: the model gives fewer than eight whole blocks missing");
  endtask

  // A target table with no order among its levels on a noisy channel, so
  // that every compare of the add-compare-select decides some steps
  task automatic test_scrambled();
    run_case("scrambled");
    restore_targets();
  endtask

  // ==========================================================================
  // Tests: bank ready after the drain
  // ==========================================================================

  // Bins 64 (a burst of one) and 131 (a gap of 15) take an event from every
  // beat of the dense case. The first swap comes 236 cycles after the first
  // output beat.
  localparam int DENSE_FIRST_SWAP = 236;

  task automatic test_ready_drain();
    logic [31:0] status;
    logic [31:0] early [2];
    logic [31:0] data;
    logic [47:0] label;
    int          watched [2];
    int          bank;
    watched = '{64, 131};
    load_case("dense_errors");
    if (!case_ok)
      return;
    write_register(ADDR_IRQ_ENABLE, 32'h10);
    fork
      start_case(case_beats, cfg_mem[0] | STAT_OPEN, 1'b1);
      begin
        wait (streaming);
        wait_until_cycle(stream_open + latency + DENSE_FIRST_SWAP);
        for (int swap = 0; swap < 3; swap++) begin
          read_status(status);
          bank = int'(status[STATUS_ACTIVE_BANK]);
          write_register(ADDR_EVENTS, 32'h10);
          repeat (2)
            cfg_slot();
          if (irq !== 1'b0)
            fail("irq still set after BANK_READY was cleared");

          // Read the old bank as soon as irq shows it ready
          host.backpressure = 1'b0;
          fork
            send_strobe(label);
            begin
              while (irq !== 1'b1)
                cfg_slot();
              for (int i = 0; i < 2; i++)
                read_register(ADDR_HIST + 16'(2048 * bank) + 16'(8 * watched[i]), early[i]);
            end
          join
          host.backpressure = 1'b1;
          if (early[0] == 0 || early[1] == 0)
            fail($sformatf("dense_errors: bins 64 and 131 of bank %0d read %0d and %0d at the swap",
                           bank, early[0], early[1]));
          wait_core(400);
          for (int i = 0; i < 2; i++) begin
            read_register(ADDR_HIST + 16'(2048 * bank) + 16'(8 * watched[i]), data);
            if (data !== early[i])
              fail($sformatf("bin %0d of bank %0d read %0d when irq showed it ready, %0d later",
                             watched[i], bank, early[i], data));
          end
        end
      end
    join
    finish_case_outputs();
    stop_and_wait();
    write_register(ADDR_IRQ_ENABLE, 32'h0);
  endtask

  // ==========================================================================
  // Tests: strobes while a swap is outstanding
  // ==========================================================================

  // The looped case with every odd symbol from beat 64 on moved to the
  // neighbouring level of one Gray bit. Each beat then carries 16 one-bit
  // errors, which keeps lock (a beat is bad above 16), and about 48 events,
  // so the flush is saturated and a bank drains for hundreds of cycles.
  localparam int DENSE_FROM     = 64;
  localparam int LATE_BEATS     = 3200;
  localparam int LATE_FIRST     = 2000;
  localparam int LATE_WATCH_END = 3400;
  localparam int SWEEP_BEATS    = 1000;
  localparam int SWEEP_FIRST    = 110;
  localparam int SWEEP_SHIFTS   = 32;

  // Core cycles from a strobe raised on tb_strobe to its count in cfg_clk,
  // two tb_clk edges and three cfg_clk edges at most
  localparam int STROBE_TO_COUNT = 17;

  task automatic make_dense_stream(input int count);
    int          previous;
    int          level;
    logic [5:0]  sample;
    logic [63:0] levels;
    previous = gray_level(out_mem[case_beats - 1][63:62]);
    for (int b = 0; b < count; b++) begin
      levels = out_mem[b][63:0];
      for (int s = 0; s < 32; s++) begin
        level = gray_level(levels[2*s +: 2]);
        if (b >= DENSE_FROM && s % 2 == 1)
          level = level ^ 1;
        sample = 6'(default_target(4 * previous + level) >> 4);
        if (b < DENSE_FROM && sample !== in_mem[b][6*s +: 6])
          fail($sformatf("looped beat %0d symbol %0d: sample %0d, the default channel gives %0d",
                         b, s, in_mem[b][6*s +: 6], sample));
        in_mem[b][6*s +: 6] = sample;
        previous = level;
      end
    end
  endtask

  // Every counted beat of the dense stream has 16 symbol errors of one bit
  task automatic check_dense_bank(input int bank, input string what);
    read_bank_counters(bank);
    if (bank_symbols == 0 || bank_symbol_errors != bank_symbols / 2 || bank_bit_errors != bank_symbol_errors)
      fail($sformatf("%s: bank %0d counts %0d symbols, %0d symbol errors, %0d bit errors", what, bank,
                     bank_symbols, bank_symbol_errors, bank_bit_errors));
    if (bank_dropped == 0)
      fail($sformatf("%s: bank %0d dropped no events, the flush was not saturated", what, bank));
  endtask

  task automatic test_late_strobes();
    logic [31:0] status;
    logic [31:0] first_interval;
    logic [47:0] label [3];
    longint      strobe_cycle [3];
    longint      swap_cycle [4];
    longint      start_cycle;
    longint      ready_cycle;
    logic [47:0] kept [8];
    int          bank;
    int          other;
    int          last_bank;
    int          swaps;
    int          base;
    load_case("looped");
    if (!case_ok)
      return;
    restore_targets();
    make_dense_stream(LATE_BEATS);
    data_checks    = 1'b0;
    strobe_width   = 1;
    strobe_spacing = 16;
    swaps          = 0;
    ready_cycle    = -1;

    // Three strobes at the minimum spacing, the third while swap 2 waits
    // for the first bank's drain
    fork
      start_case(LATE_BEATS, cfg_mem[0] | STAT_OPEN, 1'b0);
      begin
        wait (streaming);
        start_cycle = stream_open - accept_offset;
        read_register(ADDR_INTERVAL, first_interval);
        read_status(status);
        bank      = int'(status[STATUS_ACTIVE_BANK]);
        other     = 1 - bank;
        last_bank = bank;
        wait_until_cycle(start_cycle + LATE_FIRST);
        base = strobes_sent;
        fork
          begin
            strobe_requests += 3;
            for (int i = 0; i < 3; i++) begin
              @(strobe_raised);
              strobe_cycle[i] = cycle;
              label[i]        = strobe_time;
            end
          end
          begin
            wait (strobes_sent >= base + 2);
            wait_core(40);
            check_register(ADDR_EVENTS, 32'h0, 32'h20, "SWAP_LATE after the second strobe");
          end
          while (cycle < start_cycle + LATE_WATCH_END) begin
            read_status(status);
            if (int'(status[STATUS_ACTIVE_BANK]) != last_bank) begin
              if (swaps < 4)
                swap_cycle[swaps] = cycle;
              swaps++;
              last_bank = int'(status[STATUS_ACTIVE_BANK]);
            end

            // Read the finished interval as soon as it reads ready
            if (ready_cycle < 0 && swaps == 2 && last_bank == bank && status[STATUS_BANK0_READY + other]) begin
              ready_cycle = cycle;
              check_labels(other, first_interval + 1, label[0], "late strobes, finished interval");
              check_dense_bank(other, "late strobes, finished interval");
              kept[0] = bank_symbols;
              kept[1] = bank_symbol_errors;
              kept[2] = bank_bit_errors;
              kept[3] = bank_dropped;
              read_bank_hist(other, 0, 64, 1'b0);
              check_interval_sums("late strobes, finished interval");
              kept[4] = 48'(hist_sum(0, 63));
              kept[5] = bank_hist[64];
            end
          end
        join
        $display("late strobes: START at %0d, strobes at +%0d +%0d +%0d, %0d swaps", start_cycle,
                 strobe_cycle[0] - start_cycle, strobe_cycle[1] - start_cycle, strobe_cycle[2] - start_cycle, swaps);
        if (ready_cycle >= 0)
          $display("late strobes: finished interval read ready at +%0d", ready_cycle - start_cycle);
        for (int i = 0; i < swaps && i < 4; i++)
          $display("late strobes: ACTIVE_BANK change %0d seen at +%0d", i + 1, swap_cycle[i] - start_cycle);

        // Swap 1 at once, swap 2 after the drain and after strobe 3
        if (swaps != 2)
          fail($sformatf("late strobes: %0d swaps for three strobes, one of them late, expected 2", swaps));
        if (swaps >= 2 && swap_cycle[1] < strobe_cycle[2] + 3 * STROBE_TO_COUNT)
          fail("late strobes: swap 2 was taken before strobe 3 was counted, so the case did not arise");
        if (swaps >= 1 && swap_cycle[0] > strobe_cycle[1])
          fail("late strobes: swap 1 was not taken before strobe 2");
        if (ready_cycle < 0)
          fail($sformatf("late strobes: bank %0d never read ready with bank %0d active", other, bank));
        check_register(ADDR_INTERVAL, first_interval + 3, 32'hFFFF_FFFF, "INTERVAL after three strobes");
        check_register(ADDR_EVENTS, 32'h20, 32'h20, "EVENTS.SWAP_LATE after the late strobe");
        check_labels(bank, first_interval + 3, label[2], "late strobes, shared swap");
        check_labels(other, first_interval + 1, label[0], "late strobes, finished interval later");
        check_register(ADDR_STATUS, 32'h10 * bank | 32'h20 << other, 32'h10 | 32'h20 << other,
                       "ACTIVE_BANK and the finished bank ready");

        // The finished interval must not have changed
        check_dense_bank(other, "late strobes, finished interval later");
        read_bank_hist(other, 0, 64, 1'b0);
        if (bank_symbols != kept[0] || bank_symbol_errors != kept[1] || bank_bit_errors != kept[2] ||
            bank_dropped != kept[3] || 48'(hist_sum(0, 63)) != kept[4] || bank_hist[64] != kept[5])
          fail($sformatf("late strobes: bank %0d changed after it read ready (symbols %0d to %0d, bin 64 %0d to %0d)",
                         other, kept[0], bank_symbols, kept[5], bank_hist[64]));
      end
    join
    finish_case_outputs();
    stop_and_wait();

    // Intervals 3 and 4 end in one bank under the later number
    check_register(ADDR_INTERVAL, first_interval + 3, 32'hFFFF_FFFF, "INTERVAL after the stop");
    check_labels(bank, first_interval + 3, label[2], "late strobes after the stop");
    check_labels(other, first_interval + 1, label[0], "finished interval after the stop");
    check_dense_bank(bank, "late strobes, shared bank after the stop");
    if (bank_symbols + kept[0] >= 48'(32 * shadow_locked))
      fail($sformatf("late strobes: banks hold %0d and %0d symbols of %0d locked, interval 1 was not replaced",
                     bank_symbols, kept[0], 32 * shadow_locked));
    data_checks    = 1'b1;
    strobe_width   = 2;
    strobe_spacing = 20;

    taken_edge_sweep();
  endtask

  // One measurement of the dense stream with strobes placed on tb_clk edges
  // counted from a reference edge of fixed phase against cfg_clk, so that
  // swap 2 is taken in the same cycle every time. Strobe 3 comes 'gap'
  // tb_clk cycles after strobe 2, and 'shift' cfg_clk cycles later again by
  // a longer low phase of tb_clk, which is asynchronous and may take any
  // phase. With no strobe 3 the cycle at which swap 2 is seen is measured.
  realtime sweep_phase = -1.0;
  realtime sweep_start = 0;
  longint  sweep_second = 0;
  longint  sweep_before = -1;
  longint  sweep_seen   = -1;

  task automatic sweep_trial(input int gap, input int shift, output int outcome);
    logic [31:0] status;
    logic [31:0] first_interval;
    logic [31:0] interval;
    logic [31:0] events;
    logic [31:0] labels [2];
    realtime     phase;
    realtime     reference;
    longint      start_cycle;
    longint      second_cycle;
    int          bank;
    int          final_bank;
    int          writes;
    measurement_reset();
    compare_now = 1'b0;
    write_register(ADDR_CONFIG, cfg_mem[0] | STAT_OPEN);
    write_register(ADDR_EVENTS, 32'h3F);

    // Reference tb_clk edge
    do begin
      @(posedge tb_clk);
      phase = $realtime - core_rise_time + (cfg_clk ? 0.0 : period_ns);
    end while (sweep_phase >= 0 && (phase < sweep_phase - 0.05 || phase > sweep_phase + 0.05));
    if (sweep_phase < 0)
      sweep_phase = phase;
    reference = $realtime;

    writes = host.write_count;
    fork
      begin
        cfg_slot();
        write_register(ADDR_CTRL, 32'h1);
      end
      begin
        while (host.write_count == writes)
          @(host.write_accepted);
        start_cycle = host.write_cycle;
        stream_beats(start_cycle + accept_offset, 0, SWEEP_BEATS);
      end
      begin
        repeat (SWEEP_FIRST)
          @(posedge tb_clk);
        #0.5;
        strobe_requests++;
        repeat (16)
          @(posedge tb_clk);
        #0.5;
        strobe_requests++;
        second_cycle = cycle;
        repeat (4)
          @(posedge tb_clk);
        tb_stretch = 2.0 * period_ns * real'(shift);
        if (gap > 0) begin
          repeat (gap - 4)
            @(posedge tb_clk);
          #0.5;
          strobe_requests++;
        end
      end
      begin
        wait (streaming);
        read_register(ADDR_INTERVAL, first_interval);
        read_status(status);
        bank = int'(status[STATUS_ACTIVE_BANK]);
        if (gap == 0) begin
          wait (second_cycle > start_cycle);
          sweep_before = -1;
          sweep_seen   = -1;
          while (sweep_seen < 0 && cycle < second_cycle + 2000) begin
            read_status(status);
            if (int'(status[STATUS_ACTIVE_BANK]) == bank)
              sweep_seen = cycle - start_cycle;
            else
              sweep_before = cycle - start_cycle;
          end
        end
      end
    join
    finish_case_outputs();
    stop_and_wait();

    // Every trial must repeat the first one up to strobe 3
    if (sweep_start == 0) begin
      sweep_start  = real'(start_cycle) * period_ns - reference;
      sweep_second = second_cycle - start_cycle;
    end else if (real'(start_cycle) * period_ns - reference - sweep_start > 0.01 ||
                 sweep_start - (real'(start_cycle) * period_ns - reference) > 0.01 ||
                 second_cycle - start_cycle != sweep_second) begin
      fail($sformatf("sweep: START %0.2f ns after the reference edge and strobe 2 at +%0d, first trial %0.2f ns and +%0d",
                     real'(start_cycle) * period_ns - reference, second_cycle - start_cycle, sweep_start,
                     sweep_second));
    end

    read_status(status);
    read_register(ADDR_INTERVAL, interval);
    read_register(ADDR_EVENTS, events);
    read_register(ADDR_BANK_INTERVAL, labels[0]);
    read_register(ADDR_BANK_INTERVAL + 16'h10, labels[1]);
    final_bank = int'(status[STATUS_ACTIVE_BANK]);

    // Shared swap: the bank of swap 2 holds intervals 3 and 4 under 4.
    // Own swap: swap 2's bank is labelled 3 and strobe 3 makes the other
    // bank active under 4.
    outcome = -1;
    if (gap == 0 && !events[5] && final_bank == bank && interval == first_interval + 2 &&
        labels[bank] == first_interval + 2 && labels[1 - bank] == first_interval + 1)
      outcome = 0;
    if (gap > 0 && events[5] && final_bank == bank && interval == first_interval + 3 &&
        labels[bank] == first_interval + 3 && labels[1 - bank] == first_interval + 1)
      outcome = 0;
    if (gap > 0 && !events[5] && final_bank == 1 - bank && interval == first_interval + 3 &&
        labels[bank] == first_interval + 2 && labels[1 - bank] == first_interval + 3)
      outcome = 1;
    if (outcome < 0)
      fail({$sformatf("sweep, strobe 3 %0d tb_clk and %0d cfg_clk cycles after strobe 2: ", gap, shift),
            $sformatf("SWAP_LATE %0d, ACTIVE_BANK %0d from %0d, INTERVAL +%0d, labels +%0d and +%0d", events[5],
                      final_bank, bank, interval - first_interval, labels[bank] - first_interval,
                      labels[1 - bank] - first_interval)});
  endtask

  // Strobe 3 in steps of one cfg_clk cycle across the edge at which the cfg_clk
  // side sees swap 2 taken. Before it strobe 3 is late and shares swap 2, from
  // it on strobe 3 gets its own swap, and each bank is labelled with INTERVAL
  // at the edge that made it active.
  task automatic taken_edge_sweep();
    int     gap;
    int     outcome;
    int     shared;
    int     own;
    longint first_count;
    load_case("looped");
    if (!case_ok)
      return;
    make_dense_stream(SWEEP_BEATS);
    host.backpressure = 1'b0;
    strobe_width      = 1;
    strobe_spacing    = 16;

    sweep_trial(0, 0, outcome);
    if (sweep_seen < 0 || sweep_before < 0) begin
      fail("sweep: swap 2 was not seen taken");
    end else begin
      // The first strobe 3 is counted a few cycles before the last read
      // that still showed swap 2 outstanding, ahead of the taken edge.
      first_count = sweep_before - 4;
      gap = int'((first_count - STROBE_TO_COUNT - sweep_second) * period_ns / 6.4 - 0.5);
      if (gap < 16)
        gap = 16;
      $display("sweep: strobe 2 at +%0d, swap 2 seen between +%0d and +%0d, strobe 3 from %0d tb_clk cycles later",
               sweep_second, sweep_before, sweep_seen, gap);
      shared = 0;
      own    = 0;
      for (int shift = 0; shift < SWEEP_SHIFTS && own < 2; shift++) begin
        sweep_trial(gap, shift, outcome);
        $display("sweep: strobe 3 %0d tb_clk and %0d cfg_clk cycles after strobe 2, %s", gap, shift,
                 outcome == 1 ? "own swap" : (outcome == 0 ? "shared swap" : "inconsistent"));
        if (outcome == 0 && own > 0)
          fail("sweep: a later strobe 3 was late again");
        if (outcome == 0)
          shared++;
        if (outcome == 1)
          own++;
      end
      if (shared == 0 || own == 0)
        fail($sformatf("sweep: %0d shared and %0d own swaps, the taken edge was not crossed", shared, own));
    end
    host.backpressure = 1'b1;
    strobe_width      = 2;
    strobe_spacing    = 20;
  endtask

  // ==========================================================================
  // Tests: TARGET write as STAT stops
  // ==========================================================================

  // A write that arrives in the last cycle with STAT_CLOCKED set is OKAY, but
  // STAT takes it only when it runs again (ports and registers, section 7).
  // The sweep moves the write over the close at the end of a stop, one
  // cfg_clk cycle per step, from 8 cfg_clk cycles before N core cycles
  // after the STOP.
  localparam int CLOSE_SWEEP_LEAD  = 8;
  localparam int CLOSE_SWEEP_STEPS = 24;
  localparam int CLOSE_TARGET      = 9;

  task automatic test_target_close();
    logic [1:0]  resp    [CLOSE_SWEEP_STEPS];
    logic [31:0] stopped [CLOSE_SWEEP_STEPS];
    logic [31:0] reopen  [CLOSE_SWEEP_STEPS];
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [15:0] addr;
    int          last_okay;
    int          refused;
    measurement_reset();
    addr      = ADDR_TARGET + 16'(4 * CLOSE_TARGET);
    old_value = 32'(default_target(CLOSE_TARGET));
    for (int step = 0; step < CLOSE_SWEEP_STEPS; step++) begin
      write_register(ADDR_CONFIG, CONFIG_RESET | STAT_OPEN);
      wait_status(32'h83, 32'h80, 400, "IDLE with STAT clocked");
      write_register(addr, old_value >> 4);
      write_register(ADDR_CONFIG, CONFIG_RESET);
      write_register(ADDR_CTRL, 32'h1);
      wait_status(32'h3, 32'(STATE_RUNNING), 200, "RUNNING");
      host.backpressure = 1'b0;
      write_register(ADDR_CTRL, 32'h2);
      repeat ((latency / 2 - CLOSE_SWEEP_LEAD) + step)
        cfg_slot();
      write_response(addr, 32'(20 + step), resp[step]);
      host.backpressure = 1'b1;
      wait_status(32'h87, 32'h4, 2000, "IDLE with BANKS_FINAL and STAT stopped");
      read_register(addr, stopped[step]);
      write_register(ADDR_CONFIG, CONFIG_RESET | STAT_OPEN);
      wait_status(32'h80, 32'h80, 200, "STAT_CLOCKED after reopening");
      read_register(addr, reopen[step]);
    end

    // Every write before the close lands at once, the last one when STAT
    // runs again, and every later one is refused
    last_okay = -1;
    refused   = 0;
    for (int step = 0; step < CLOSE_SWEEP_STEPS; step++) begin
      if (resp[step] === RESP_OKAY && refused == 0)
        last_okay = step;
      else if (resp[step] === RESP_SLVERR)
        refused++;
      else
        fail($sformatf("TARGET write %0d cycles after STOP answered %b after a refused one",
                       (latency / 2 - CLOSE_SWEEP_LEAD) + step, resp[step]));
    end
    if (last_okay < 0 || refused == 0) begin
      fail($sformatf("TARGET writes across the close: %0d refused, none accepted before", refused));
      return;
    end
    $display("TARGET write across the close: last accepted %0d cycles after STOP", (latency / 2 - CLOSE_SWEEP_LEAD) + last_okay);
    for (int step = 0; step < CLOSE_SWEEP_STEPS; step++) begin
      new_value = {22'h0, 6'(20 + step), 4'h0};
      if (step < last_okay && (stopped[step][9:0] !== new_value[9:0] || reopen[step][9:0] !== new_value[9:0]))
        fail($sformatf("TARGET written %0d cycles after STOP reads %03h stopped and %03h reopened, expected %03h",
                       (latency / 2 - CLOSE_SWEEP_LEAD) + step, stopped[step][9:0], reopen[step][9:0], new_value[9:0]));
      if (step == last_okay && (stopped[step][9:0] !== old_value[9:0] || reopen[step][9:0] !== new_value[9:0]))
        fail($sformatf("TARGET written in the last STAT cycle reads %03h stopped and %03h reopened, expected %03h then %03h",
                       stopped[step][9:0], reopen[step][9:0], old_value[9:0], new_value[9:0]));
      if (step > last_okay && (stopped[step][9:0] !== old_value[9:0] || reopen[step][9:0] !== old_value[9:0]))
        fail($sformatf("refused TARGET write %0d cycles after STOP changed the target to %03h",
                       (latency / 2 - CLOSE_SWEEP_LEAD) + step, reopen[step][9:0]));
    end
    restore_targets();
  endtask

  // ==========================================================================
  // Tests: a histogram counter across 2^32
  // ==========================================================================

  localparam int          CODEWORD_BIN = 192;
  localparam logic [47:0] NEAR_CARRY   = 48'h0000_FFFF_FFFE;
  localparam logic [47:0] SECOND_COUNT = 48'h0002_1234_5678;

  // Replaces the count of one histogram word through the bank's model
  task automatic preload_bin(input int bank, input int bin, input logic [47:0] count,
                             output logic [47:0] previous);
    int done;
    done = macro_hooks::preloads_done;
    macro_hooks::preload_bank    = bank;
    macro_hooks::preload_index   = 8'(bin);
    macro_hooks::preload_count   = count;
    macro_hooks::preload_request = 1'b1;
    for (int i = 0; i < 200 && macro_hooks::preloads_done == done; i++)
      core_slot();
    previous = macro_hooks::preload_before;
    if (macro_hooks::preloads_done == done) begin
      macro_hooks::preload_request = 1'b0;
      fail($sformatf("histogram bank %0d took no preload of bin %0d", bank, bin));
    end
  endtask

  // The codeword bin of the clean case is set just below 2^32 after its first
  // update, and the interval's later codewords carry it across.
  task automatic test_wide_counter();
    logic [31:0] status;
    logic [31:0] data;
    logic [31:0] low;
    logic [47:0] previous;
    logic [47:0] expected;
    logic [47:0] value;
    logic [15:0] addr;
    longint      total;
    int          bank;
    if (macro_hooks::histogram_models != 2) begin
      fail($sformatf("%0d histogram bank models found, not 2", macro_hooks::histogram_models));
      return;
    end
    load_case("clean");
    if (!case_ok)
      return;
    total    = longint'(case_register(ADDR_HIST + 16'(8 * CODEWORD_BIN)));
    previous = '0;
    fork
      start_case(case_beats, cfg_mem[0] | STAT_OPEN, 1'b1);
      begin
        wait (streaming);
        read_status(status);
        bank = int'(status[STATUS_ACTIVE_BANK]);
        addr = ADDR_HIST + 16'(2048 * bank) + 16'(8 * CODEWORD_BIN);
        data = '0;
        while (data == 0 && cycle < stream_open + 2000)
          read_register(addr, data);
        if (data == 0 || longint'(data) >= total)
          fail($sformatf("clean: codeword bin read %0d before the preload, of %0d", data, total));
        preload_bin(bank, CODEWORD_BIN, NEAR_CARRY, previous);
      end
    join
    finish_case_outputs();
    stop_and_wait();

    // Whole bank against the outputs, with the preload added to the shadow
    expected = NEAR_CARRY + 48'(total) - previous;
    shadow_word[0] += longint'(NEAR_CARRY) - longint'(previous);
    check_case_end(1'b0, 1'b0);
    if (active_bank != bank)
      fail($sformatf("clean: results in bank %0d, preloaded bank %0d", active_bank, bank));
    if (expected[47:32] == 16'h0)
      fail($sformatf("clean: %0d codewords after the preload leave the count below 2^32", longint'(total) - longint'(previous)));
    read_register(addr, low);
    read_register(addr + 16'h4, data);
    if (low !== expected[31:0] || data !== {16'h0, expected[47:32]})
      fail($sformatf("codeword bin reads %04h_%08h, expected %012h", data, low, expected));
    $display("clean: codeword bin preloaded from %0d to %012h, reads %04h_%08h", previous, NEAR_CARRY, data[15:0], low);

    // The high word is the latch of the last low read
    read_register(addr, low);
    read_register(addr + 16'h8, data);
    check_register(addr + 16'h4, 32'h0, 32'hFFFF_FFFF, "HIST high word after a low read of the next bin");
    read_register(addr, low);
    read_register(ADDR_STATUS, status);
    check_register(addr + 16'h4, {16'h0, expected[47:32]}, 32'hFFFF_FFFF, "HIST high word after a STATUS read");
    read_register(addr, low);
    preload_bin(bank, CODEWORD_BIN, SECOND_COUNT, previous);
    if (previous !== expected)
      fail($sformatf("codeword bin held %012h at the second preload, expected %012h", previous, expected));
    check_register(addr + 16'h4, {16'h0, expected[47:32]}, 32'hFFFF_FFFF, "HIST high word after the count changed");
    read_wide(addr, value);
    if (value !== SECOND_COUNT)
      fail($sformatf("codeword bin reads %012h after the second preload, expected %012h", value, SECOND_COUNT));
  endtask

  // ==========================================================================
  // Tests: region clocks
  // ==========================================================================

  // Junk beats, a strobe and host accesses against stopped regions. The
  // strobe comes in IDLE and must be ignored, and a histogram read is
  // refused exactly when STAT is stopped.
  task automatic stopped_window(input logic [5:0] stopped, input int cycles, input string what);
    logic [31:0] interval;
    logic [31:0] data;
    logic [1:0]  resp;
    read_register(ADDR_INTERVAL, interval);
    mark_regions();
    fork
      drive_junk(cycles);
      begin
        strobe_requests = strobes_sent + 1;
        check_register(ADDR_STATUS, 32'h0, 32'h3, {what, ": STATE"});
        read_response(ADDR_HIST + 16'h0808, data, resp);
        if (resp !== (stopped[REGION_STAT] ? RESP_SLVERR : RESP_OKAY))
          fail($sformatf("%s: HIST read answered %b with STAT %s", what, resp,
                         stopped[REGION_STAT] ? "stopped" : "clocked"));
        while (strobes_sent < strobe_requests)
          cfg_slot();
      end
    join
    repeat (40)
      cfg_slot();
    check_register(ADDR_INTERVAL, interval, 32'hFFFF_FFFF, {what, ": INTERVAL after a strobe in IDLE"});
    check_stopped(stopped, what);
    if (!stopped[REGION_STAT] && edges_since_mark(REGION_STAT) != region_cycle - mark_cycle)
      fail($sformatf("%s: STAT got %0d edges in %0d cycles while open", what, edges_since_mark(REGION_STAT),
                     region_cycle - mark_cycle));
  endtask

  // With nothing in flight, a stop closes the gates at the fourth quiet
  // cfg_clk edge after the regions have run (N + 1) div 2 cfg_clk cycles
  // from h+2 (section 8.3)
  function automatic longint idle_close();
    return 2 * longint'((latency + 1) / 2) + 10;
  endfunction

  // STOP with nothing in flight, then the close. The span is checked from
  // 'opened', the first edge after the START.
  task automatic stop_regions(input longint opened, input bit stat_open, input string what);
    longint stop_edge;
    longint close;
    write_register(ADDR_CTRL, 32'h2);
    stop_edge = host.write_cycle;
    wait_status(32'h7, 32'h4, 2000, {what, ": IDLE with BANKS_FINAL"});
    repeat (4)
      cfg_slot();
    check_span(stat_open ? MAIN_REGIONS : ALL_REGIONS, opened, opened, stop_edge + idle_close(),
               stop_edge + idle_close(), opened - 3, stop_edge, {what, ", from the START and STOP handshakes"});
    close = region_last[0];
    if (beats_seen > 0 && close < last_out_cycle + 8)
      fail($sformatf("%s: the regions closed %0d cycles after the last output beat", what, close - last_out_cycle));
    if (stat_open && region_last[REGION_STAT] != region_cycle)
      fail($sformatf("%s: STAT stopped with STAT_OPEN set", what));
    $display("%s: regions closed at %0d from the STOP handshake", what, close - stop_edge);
  endtask

  // One measurement of a case with the region clocks checked from the START
  // to the stopped state after it, and its result bank read and compared.
  // The START's time sample shows that the timebase ran meanwhile.
  task automatic regions_measurement(input string name, input bit stat_open, input string what);
    logic [31:0] config_bits;
    logic [47:0] start_time;
    logic [47:0] value;
    longint      opened;
    int          writes;
    load_case(name);
    if (!case_ok)
      return;
    config_bits = stat_open ? cfg_mem[0] | STAT_OPEN : cfg_mem[0] & ~STAT_OPEN;
    write_register(ADDR_CONFIG, config_bits);
    wait_status(32'h83, stat_open ? 32'h80 : 32'h0, 600, {what, ": IDLE with STAT as STAT_OPEN sets it"});
    mark_regions();
    writes = host.write_count;
    fork
      start_case(case_beats, config_bits, 1'b0);
      begin
        while (host.write_count < writes + 3)
          @(host.write_accepted);
        start_time = tb_time;
      end
    join
    opened = stream_open - accept_offset + 3;
    read_wide(ADDR_INTERVAL_TIME_LO, value);
    if (value < start_time || value > start_time + 8)
      fail($sformatf("%s: START time %012h, tb_time at the handshake %012h", what, value, start_time));
    finish_case_outputs();
    stop_regions(opened, stat_open, what);
    stopped_window(stat_open ? MAIN_REGIONS : ALL_REGIONS, 300, {what, ", stopped"});
    check_case_end(1'b1, 1'b0);
  endtask

  // Start and stop sequences (section 8.3): a measurement, a START and STOP
  // in one write, and a START written during a stop, which leaves the gates
  // closed for exactly one cfg_clk cycle.
  task automatic test_region_sequence();
    longint start_edge;
    longint stop_edge;
    bit     same;
    regions_measurement("clean", 1'b0, "start and stop");

    measurement_reset();
    write_register(ADDR_CONFIG, CONFIG_RESET);
    wait_status(32'h83, 32'h0, 400, "IDLE with STAT stopped");
    mark_regions();
    write_register(ADDR_CTRL, 32'h3);
    start_edge = host.write_cycle;
    wait_status(32'h7, 32'h4, 2000, "IDLE with BANKS_FINAL after START and STOP in one write");
    repeat (4)
      cfg_slot();
    check_span(ALL_REGIONS, start_edge + 3, start_edge + 3, start_edge + 24 + idle_close(),
               start_edge + 24 + idle_close(), start_edge, start_edge, "START and STOP in one write, from the handshake");
    stopped_window(ALL_REGIONS, 200, "after a stop at the end of the preamble");

    mark_regions();
    write_register(ADDR_CTRL, 32'h1);
    start_edge = host.write_cycle;
    wait_status(32'h3, 32'(STATE_RUNNING), 100, "RUNNING");
    write_register(ADDR_CTRL, 32'h2);
    stop_edge = host.write_cycle;
    write_register(ADDR_CTRL, 32'h1);
    wait_status(32'h3, 32'(STATE_RUNNING), 400, "RUNNING after a START written during a stop");
    same = 1'b1;
    for (int r = 0; r < REGIONS; r++)
      if (region_gaps[r] != 1 || region_gap_from[r] != region_gap_from[0] || region_gap_to[r] != region_gap_from[r] + 3)
        same = 1'b0;
    if (!same || region_first[0] != start_edge + 3)
      fail($sformatf("START during a stop: CH0 opened at %0d from the START, closed at %0d and reopened at %0d from the STOP (%0d gaps), expected 3 and one closed cfg_clk cycle in all six",
                     region_first[0] - start_edge, region_gap_from[0] - stop_edge, region_gap_to[0] - stop_edge,
                     region_gaps[0]));
    if (region_gap_from[0] != stop_edge + idle_close())
      fail($sformatf("START during a stop: the regions closed at %0d from the STOP handshake", region_gap_from[0] - stop_edge));
    $display("START during a stop: closed at %0d and reopened at %0d from the STOP handshake",
             region_gap_from[0] - stop_edge, region_gap_to[0] - stop_edge);
    stop_and_wait();
    repeat (4)
      cfg_slot();
    stopped_window(ALL_REGIONS, 200, "after a START during a stop");
    measurement_reset();
  endtask

  // STAT opened alone by CONFIG.STAT_OPEN in IDLE (section 8.3): it runs from
  // h+5 of the CONFIG write to h+4 of the write that clears the bit, for the
  // whole result bank, a target write and a strobe, and the other five
  // regions stay stopped.
  task automatic test_stat_alone();
    logic [31:0] interval;
    logic [31:0] kept;
    logic [47:0] label;
    logic [1:0]  resp;
    longint      open_edge;
    longint      close_edge;
    load_case("clean");
    if (!case_ok)
      return;
    write_register(ADDR_CONFIG, cfg_mem[0]);
    wait_status(32'h83, 32'h0, 400, "IDLE with STAT stopped");
    start_case(case_beats, cfg_mem[0], 1'b0);
    finish_case_outputs();
    stop_and_wait();
    stopped_window(ALL_REGIONS, 200, "stopped before STAT_OPEN");

    // Open alone
    read_register(ADDR_INTERVAL, interval);
    mark_regions();
    write_register(ADDR_CONFIG, cfg_mem[0] | STAT_OPEN);
    open_edge = host.write_cycle;
    wait_status(32'h83, 32'h80, 200, "IDLE with STAT alone clocked");
    check_case_end(1'b1, 1'b0);
    read_register(ADDR_TARGET + 16'h14, kept);
    write_response(ADDR_TARGET + 16'h14, 32'h2A, resp);
    if (resp !== RESP_OKAY)
      fail($sformatf("TARGET write with STAT open alone answered %b", resp));
    check_register(ADDR_TARGET + 16'h14, 32'h2A0, 32'h3FF, "TARGET written with STAT open alone");
    write_register(ADDR_TARGET + 16'h14, 32'(kept[9:4]));
    fork
      drive_junk(100);
      send_strobe(label);
    join
    repeat (40)
      cfg_slot();
    check_register(ADDR_INTERVAL, interval, 32'hFFFF_FFFF, "INTERVAL after a strobe with STAT open alone");
    check_stopped(MAIN_REGIONS, "STAT open alone");
    check_span(STAT_REGION, open_edge + 5, open_edge + 5, region_cycle, region_cycle, open_edge, region_cycle,
               "STAT open alone, from the CONFIG handshake and the last cycle");

    // Closed again
    write_register(ADDR_CONFIG, cfg_mem[0]);
    close_edge = host.write_cycle;
    wait_status(32'h83, 32'h0, 200, "IDLE with STAT stopped again");
    repeat (4)
      cfg_slot();
    check_stopped(MAIN_REGIONS, "STAT open alone");
    check_span(STAT_REGION, open_edge + 5, open_edge + 5, close_edge + 4, close_edge + 4, open_edge, close_edge,
               "STAT open alone, from the two CONFIG handshakes");
    $display("STAT open alone: first edge at %0d from the CONFIG handshake, last at %0d from the next",
             region_first[REGION_STAT] - open_edge, region_last[REGION_STAT] - close_edge);
    stopped_window(ALL_REGIONS, 200, "STAT_OPEN cleared");

    regions_measurement("clean", 1'b0, "after STAT open alone");
  endtask

  // Shift and back (section 8.1). The clocks are held low while scan_en
  // changes, and in shift the scan clock drives all three clock pins, which
  // must reach every region at every edge. The chains leave the design
  // unknown, so the checks that follow the state wait for the three resets,
  // which are applied as at power-up. A measurement then checks the design.
  localparam int SHIFT_CYCLES = 64;

  task automatic test_scan_exit();
    longint first_shift;
    write_register(ADDR_CONFIG, CONFIG_RESET);
    wait_status(32'h83, 32'h0, 400, "IDLE with every region stopped before shift");
    stopped_window(ALL_REGIONS, 200, "before shift");

    // Entry
    host.checks_on            = 1'b0;
    monitor_on                = 1'b0;
    region_rules              = 1'b0;
    macro_hooks::order_checks = 1'b0;
    mark_regions();
    clock_mode = CLOCKS_HELD;
    #(20.0);
    scan_en = 1'b1;
    #(20.0);
    check_held("scan_en raised with the clocks held");
    first_shift = cycle + 1;
    clock_mode  = CLOCKS_SCAN;
    repeat (SHIFT_CYCLES) begin
      @(posedge core_clk);
      #(1.0);
      scan_in = {8'($urandom), $urandom};
    end
    clock_mode = CLOCKS_HELD;
    #(SCAN_PERIOD_NS + 20.0);
    check_span(ALL_REGIONS, first_shift, first_shift, first_shift + SHIFT_CYCLES - 1, first_shift + SHIFT_CYCLES - 1,
               first_shift, first_shift, "shift, from the first scan edge");
    $display("shift: CH0 got %0d, DIST %0d and STAT %0d edges from %0d scan clock edges", edges_since_mark(0),
             edges_since_mark(REGION_DIST), edges_since_mark(REGION_STAT), SHIFT_CYCLES);

    // Exit, with the outputs of the last measurement no longer held
    measurement_reset();
    scan_en = 1'b0;
    scan_in = '0;
    #(20.0);
    check_held("scan_en lowered with the clocks held");
    clock_mode = CLOCKS_FUNCTIONAL;
    power_on(1'b0);
    macro_hooks::order_checks = 1'b1;
    check_reset_values(1'b1, 1'b1);
    wait_status(32'h83, 32'h0, 600, "IDLE with every region stopped after shift and the resets");
    stopped_window(ALL_REGIONS, 200, "after shift and the resets");
    regions_measurement("clean", 1'b0, "after shift");
  endtask

  // One reset pin at its minimum length, in or out of a measurement of the
  // clean case (sections 8.2 and 8.5). The pins change just after the cfg_clk
  // edges 'fall' and 'rise'. A core or cfg reset raises the internal core
  // reset 3 or 4 cfg_clk cycles after the pin falls and forces every region
  // open from that edge, so the first edge comes at fall + 7 to fall + 9. It
  // ends 3 or 4 cycles after the pin rises, CH0 to CH3 and DIST close four
  // cycles later (rise + 14 to rise + 16), and STAT closes after writing both
  // banks, 256 core cycles from the end of the reset. A tb reset touches no
  // region.
  string reset_pin_name [3] = '{"core", "cfg", "tb"};

  task automatic reset_regions(input int pin, input bit measuring);
    string  what;
    longint fall;
    longint rise;
    longint opened;
    bit     core_side;
    core_side = pin != 2;
    what      = {reset_pin_name[pin], " reset out of a measurement"};
    if (measuring)
      what = {reset_pin_name[pin], " reset in a measurement"};
    measurement_reset();
    write_register(ADDR_CONFIG, CONFIG_RESET);
    wait_status(32'h83, 32'h0, 600, {what, ": IDLE with every region stopped"});
    mark_regions();
    if (measuring) begin
      load_case("clean");
      if (!case_ok)
        return;
      fork
        start_case(case_beats, cfg_mem[0], 1'b0);
        begin
          wait (streaming);
          wait_core(150);
          if (core_side) begin
            stream_abort = 1'b1;
            optional_now = 1'b1;
            make_optional(cycle - latency - 8, 1'b1);
          end
          cfg_slot();
          fall = cycle;
          pulse_resets(pin == 0, pin == 1, pin == 2);
          rise = cycle;
        end
      join
      opened = stream_open - accept_offset + 3;
    end else begin
      fork
        drive_junk(80);
        begin
          cfg_slot();
          fall = cycle;
          pulse_resets(pin == 0, pin == 1, pin == 2);
          rise = cycle;
        end
      join
    end

    // STAT_CLOCKED is 0 while the core reset lasts, then 1 while the banks
    // are written
    if (core_side) begin
      wait_status(32'h80, 32'h80, 600, {what, ": STAT clocked after the reset"});
      wait_status(32'h80, 32'h0, 600, {what, ": STAT stopped after writing its banks"});
      repeat (4)
        cfg_slot();
      check_register(ADDR_STATUS, 32'h0, 32'h7, {what, ": IDLE"});
      if (measuring) begin
        check_span(MAIN_REGIONS, opened, opened, rise + 14, rise + 16, opened - 3, rise,
                   {what, ", from the START handshake and the release"});
        check_span(STAT_REGION, opened, opened, rise + 262, region_cycle, opened - 3, rise,
                   {what, ", from the START handshake and the release"});
      end else begin
        check_span(MAIN_REGIONS, fall + 7, fall + 9, rise + 14, rise + 16, fall, rise,
                   {what, ", from the fall and the release"});
        check_span(STAT_REGION, fall + 7, fall + 9, rise + 262, region_cycle, fall, rise,
                   {what, ", from the fall and the release"});
      end
      if (!measuring)
        $display("%s: regions forced open at %0d from the pin", what, region_first[0] - fall);
      $display("%s: CH0 to DIST closed at %0d and STAT at %0d from the release", what, region_last[0] - rise,
               region_last[REGION_STAT] - rise);
    end else if (measuring) begin
      finish_case_outputs();
      stop_regions(opened, 1'b0, what);
    end else begin
      repeat (40)
        cfg_slot();
      check_stopped(ALL_REGIONS, what);
      $display("%s: no region clock edge", what);
    end
    stopped_window(ALL_REGIONS, 200, {what, ", stopped"});
  endtask

  task automatic test_region_resets();
    for (int pin = 0; pin < 3; pin++) begin
      reset_regions(pin, 1'b0);
      reset_regions(pin, 1'b1);
    end
    regions_measurement("clean", 1'b0, "after the resets");
  endtask

  // Return order in the reorder models, from power-on to the end of the run
  initial begin
    wait (monitor_on);
    macro_hooks::order_checks = 1'b1;
  end

  // ==========================================================================
  // Main
  // ==========================================================================

  realtime watchdog_ns = 400000.0;
  string   test_list [$];
  string   test_now      = "";
  event    test_go;
  bit      test_finished = 1'b0;

  // A run names one test or several separated by commas, which run in turn.
  function automatic void split_tests(input string names);
    int first;
    first = 0;
    for (int i = 0; i <= names.len(); i++) begin
      if (i == names.len() || names[i] == ",") begin
        if (i > first)
          test_list.push_back(names.substr(first, i - 1));
        first = i + 1;
      end
    end
  endfunction

  function automatic bit known_test(input string name);
    case (name)
      "workload", "nominal", "adapt", "reset_access", "swaps", "stopstart", "contract",
      "link_losses", "stat_stopped", "resets", "prbs", "counters", "host", "preamble_stop", "edge_strobes",
      "tb_reset_phase", "start_sample_reset", "overruns", "scrambled", "ready_drain",
      "target_close", "wide_counter", "drop_rates", "region_sequence", "stat_alone", "scan_exit",
      "region_resets", "cfg_reset_start", "late_strobes":
        return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  // One process per test keeps each test's code in its own function of the
  // compiled bench, which keeps the C++ build short.
  initial begin
    forever begin
      @(test_go);
      if (test_now == "workload") begin
        test_workload();
        test_finished = 1'b1;
      end
    end
  end

  initial begin
    forever begin
      @(test_go);
      if (test_now == "nominal") begin
        test_nominal();
        test_finished = 1'b1;
      end
    end
  end

  initial begin
    forever begin
      @(test_go);
      if (test_now == "adapt") begin
        test_adapt();
        test_finished = 1'b1;
      end
    end
  end

  initial begin
    forever begin
      @(test_go);
      if (test_now == "reset_access") begin
        test_reset_access();
        test_finished = 1'b1;
      end
    end
  end

  initial begin
    forever begin
      @(test_go);
      if (test_now == "swaps") begin
        test_swaps();
        test_finished = 1'b1;
      end
    end
  end

  initial begin
    forever begin
      @(test_go);
      if (test_now == "stopstart") begin
        test_stopstart();
        test_finished = 1'b1;
      end
    end
  end

  initial begin
    forever begin
      @(test_go);
      if (test_now == "contract") begin
        test_contract();
        test_finished = 1'b1;
      end
    end
  end

  initial begin
    forever begin
      @(test_go);
      if (test_now == "link_losses") begin
        test_link_losses();
        test_finished = 1'b1;
      end
    end
  end

  initial begin
    forever begin
      @(test_go);
      if (test_now == "drop_rates") begin
        test_drop_rates();
        test_finished = 1'b1;
      end
    end
  end

  initial begin
    forever begin
      @(test_go);
      if (test_now == "overruns") begin
        test_overruns();
        test_finished = 1'b1;
      end
    end
  end

  initial begin
    forever begin
      @(test_go);
      if (test_now == "scrambled") begin
        test_scrambled();
        test_finished = 1'b1;
      end
    end
  end

  initial begin
    forever begin
      @(test_go);
      if (test_now == "ready_drain") begin
        test_ready_drain();
        test_finished = 1'b1;
      end
    end
  end

  initial begin
    forever begin
      @(test_go);
      if (test_now == "target_close") begin
        test_target_close();
        test_finished = 1'b1;
      end
    end
  end

  initial begin
    forever begin
      @(test_go);
      if (test_now == "wide_counter") begin
        test_wide_counter();
        test_finished = 1'b1;
      end
    end
  end

  initial begin
    forever begin
      @(test_go);
      if (test_now == "stat_stopped") begin
        test_stat_stopped();
        test_finished = 1'b1;
      end
    end
  end

  initial begin
    forever begin
      @(test_go);
      if (test_now == "resets") begin
        test_resets();
        test_finished = 1'b1;
      end
    end
  end

  initial begin
    forever begin
      @(test_go);
      if (test_now == "prbs") begin
        test_prbs();
        test_finished = 1'b1;
      end
    end
  end

  initial begin
    forever begin
      @(test_go);
      if (test_now == "counters") begin
        test_counters();
        test_finished = 1'b1;
      end
    end
  end

  initial begin
    forever begin
      @(test_go);
      if (test_now == "host") begin
        test_host();
        test_finished = 1'b1;
      end
    end
  end

  initial begin
    forever begin
      @(test_go);
      if (test_now == "preamble_stop") begin
        test_preamble_stop();
        test_finished = 1'b1;
      end
    end
  end

  initial begin
    forever begin
      @(test_go);
      if (test_now == "edge_strobes") begin
        test_edge_strobes();
        test_finished = 1'b1;
      end
    end
  end

  initial begin
    forever begin
      @(test_go);
      if (test_now == "tb_reset_phase") begin
        test_tb_reset_phase();
        test_finished = 1'b1;
      end
    end
  end

  initial begin
    forever begin
      @(test_go);
      if (test_now == "cfg_reset_start") begin
        test_cfg_reset_start();
        test_finished = 1'b1;
      end
    end
  end

  initial begin
    forever begin
      @(test_go);
      if (test_now == "start_sample_reset") begin
        test_start_sample_reset();
        test_finished = 1'b1;
      end
    end
  end

  initial begin
    forever begin
      @(test_go);
      if (test_now == "region_sequence") begin
        test_region_sequence();
        test_finished = 1'b1;
      end
    end
  end

  initial begin
    forever begin
      @(test_go);
      if (test_now == "stat_alone") begin
        test_stat_alone();
        test_finished = 1'b1;
      end
    end
  end

  initial begin
    forever begin
      @(test_go);
      if (test_now == "scan_exit") begin
        test_scan_exit();
        test_finished = 1'b1;
      end
    end
  end

  initial begin
    forever begin
      @(test_go);
      if (test_now == "region_resets") begin
        test_region_resets();
        test_finished = 1'b1;
      end
    end
  end

  initial begin
    forever begin
      @(test_go);
      if (test_now == "late_strobes") begin
        test_late_strobes();
        test_finished = 1'b1;
      end
    end
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_dir));
    split_tests(test_name);
    $display("test %s", test_name);
    $timeformat(-9, 1, " ns", 0);
    power_on(test_list.size() > 0 && test_list[0] == "resets");
    read_parameters();
    check_reset_values(1'b1, 1'b1);
    measure_offsets();

    if (test_list.size() == 0)
      fail("no test named");
    foreach (test_list[i]) begin
      if (!known_test(test_list[i])) begin
        fail($sformatf("unknown test %s", test_list[i]));
        continue;
      end
      $display("test %s begins at %0t", test_list[i], $realtime);
      cfg_slot();
      test_now      = test_list[i];
      test_finished = 1'b0;
      -> test_go;
      wait (test_finished);
    end
    $display("return order: %0d halves checked in %0d reorder SRAMs", macro_hooks::reorder_halves,
             macro_hooks::reorder_models);
    if (macro_hooks::reorder_models != 8 || macro_hooks::reorder_halves == 0)
      fail("the return order was not checked in all eight reorder SRAMs");
    $display("region clocks: %0d %0d %0d %0d %0d %0d SRAMs in CH0 to CH3, DIST and STAT",
             macro_hooks::region_members[0], macro_hooks::region_members[1], macro_hooks::region_members[2],
             macro_hooks::region_members[3], macro_hooks::region_members[4], macro_hooks::region_members[5]);
    for (int r = 0; r < REGIONS; r++)
      if (macro_hooks::region_members[r] != (r == REGION_DIST ? 8 : (r == REGION_STAT ? 2 : 4)))
        fail($sformatf("%0d SRAM models found in %s", macro_hooks::region_members[r], region_name[r]));

    repeat (8)
      cfg_slot();
    if (host.protocol_errors != 0)
      fail($sformatf("%0d AXI protocol errors", host.protocol_errors));
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d checks failed", failures);
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #(watchdog_ns);
    $display("watchdog: test %s still running at %0t", test_name, $realtime);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
