// ============================================================================
// power_activity_tb.sv
// Activity windows at full load and with every region stopped
// ============================================================================

`timescale 1ns / 1ps

module power_activity_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam logic [15:0] ADDR_CTRL   = 16'h0008;
  localparam logic [15:0] ADDR_CONFIG = 16'h000C;
  localparam logic [15:0] ADDR_STATUS = 16'h0010;
  localparam logic [15:0] ADDR_BEATS  = 16'h0090;

  localparam logic [31:0] CTRL_START   = 32'h1;
  localparam logic [31:0] CTRL_STOP    = 32'h2;
  localparam logic [31:0] CONFIG_ADAPT = 32'h2;

  localparam int MAX_BEATS = 16384;

  // +window=full dumps while the case streams, +window=stopped dumps after
  // the stop sequence has closed every gate.
  string  window      = "full";
  string  case_dir    = "tests/cases/";
  string  case_name   = "nominal";
  string  saif_file   = "activity.saif";
  longint settle      = 2000;
  longint span        = 2000;
  int     failures    = 0;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic   core_clk = 1'b0;
  logic   cfg_clk  = 1'b0;
  logic   tb_clk   = 1'b0;
  longint cycle    = 0;

  initial begin
    #1.0;
    forever begin
      core_clk = 1'b1;
      cfg_clk  = ~cfg_clk;
      #0.5;
      core_clk = 1'b0;
      #0.5;
    end
  end

  always @(posedge core_clk)
    cycle = cycle + 1;

  initial begin
    #0.37;
    forever begin
      tb_clk = 1'b1;
      #3.2;
      tb_clk = 1'b0;
      #3.2;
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
  logic [47:0]   tb_time   = '0;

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

  // Timebase count
  always @(posedge tb_clk) begin
    #1.0;
    tb_time = tb_time + 48'd1;
  end

  // ==========================================================================
  // Host access
  // ==========================================================================

  function automatic void fail(input string message);
    failures++;
    $display("FAIL %s at %0t", message, $realtime);
  endfunction

  task automatic write_register(input logic [15:0] addr, input logic [31:0] data);
    logic [1:0] resp;
    bit         timed_out;
    host.write(addr, data, 4'hF, resp, timed_out);
    if (timed_out || resp != 2'b00)
      fail($sformatf("write of %04h answered %0d", addr, resp));
  endtask

  task automatic read_register(input logic [15:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    bit         timed_out;
    host.read(addr, data, resp, timed_out);
    if (timed_out || resp != 2'b00)
      fail($sformatf("read of %04h answered %0d", addr, resp));
  endtask

  // Polls STATUS until the masked bits match, within 'limit' reads.
  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int limit,
                             input string what);
    logic [31:0] status;
    int          reads;
    reads = 0;
    read_register(ADDR_STATUS, status);
    while ((status & mask) != value && reads < limit) begin
      read_register(ADDR_STATUS, status);
      reads++;
    end
    if ((status & mask) != value)
      fail($sformatf("STATUS %08h never showed %s", status, what));
  endtask

  // ==========================================================================
  // Sample stream
  // ==========================================================================

  // Each input word holds the idle cycles before the beat in [199:192] and
  // the beat in [191:0]. The stream wraps at the end of the case and keeps
  // going through the stop, as the lane receiver would.
  logic [199:0] in_mem  [MAX_BEATS];
  logic [31:0]  cfg_mem [64];
  int           case_beats = 0;
  bit           streaming  = 1'b0;

  task automatic load_case();
    string stem;
    stem = {case_dir, case_name};
    for (int i = 0; i < 64; i++)
      cfg_mem[i] = '0;
    $readmemh({stem, ".cfg.hex"}, cfg_mem);
    case_beats = int'(cfg_mem[1]);
    if (case_beats <= 0)
      fail($sformatf("case %s has no beats", stem));
    if (case_beats > MAX_BEATS)
      case_beats = MAX_BEATS;
    $readmemh({stem, ".in.hex"}, in_mem, 0, case_beats - 1);
  endtask

  initial begin
    int beat;
    beat = 0;
    wait (streaming);
    forever begin
      repeat (int'(in_mem[beat][199:192])) begin
        @(posedge core_clk);
        #0.1;
        smp_valid = 1'b0;
      end
      @(posedge core_clk);
      #0.1;
      smp_valid = 1'b1;
      smp_data  = in_mem[beat][191:0];
      beat = (beat + 1) % case_beats;
    end
  end

  // ==========================================================================
  // Window
  // ==========================================================================

  bit     dumping      = 1'b0;
  longint output_beats = 0;

  always @(posedge core_clk) begin
    #0.3;
    if (dumping && dec_valid === 1'b1)
      output_beats++;
  end

  task automatic dump_window();
    realtime start;
    @(posedge core_clk);
    #0.25;
    start = $realtime;
    $dumpfile(saif_file);
    $dumpvars(0, dut);
    dumping = 1'b1;
    repeat (span)
      @(posedge core_clk);
    #0.25;
    dumping = 1'b0;
    $display("activity window %0s from %0.3f ns to %0.3f ns, %0d output beats",
             window, start, $realtime, output_beats);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    logic [31:0] beats;
    void'($value$plusargs("window=%s", window));
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("saif=%s", saif_file));
    void'($value$plusargs("settle=%d", settle));
    void'($value$plusargs("span=%d", span));
    host.set_period(2.0);
    host.backpressure = 1'b0;
    load_case();

    // Power-on reset
    #(4 * 6.4 + 20.0);
    @(posedge cfg_clk);
    #0.2;
    core_rst_n = 1'b1;
    cfg_rst_n  = 1'b1;
    tb_rst_n   = 1'b1;
    repeat (8)
      @(posedge cfg_clk);

    // Start with adaptation on, the heaviest operating point
    write_register(ADDR_CONFIG, cfg_mem[0] | CONFIG_ADAPT);
    write_register(ADDR_CTRL, CTRL_START);
    wait_status(32'h3, 32'h2, 100, "RUNNING");
    streaming = 1'b1;
    repeat (settle)
      @(posedge core_clk);

    if (window == "full") begin
      wait_status(32'h3, 32'h2, 1, "RUNNING before the window");
      dump_window();
      if (output_beats < span / 2)
        fail($sformatf("only %0d output beats in %0d cycles at full load", output_beats, span));
    end else if (window == "stopped") begin
      write_register(ADDR_CTRL, CTRL_STOP);
      wait_status(32'h87, 32'h04, 2000, "IDLE, BANKS_FINAL and STAT stopped");
      read_register(ADDR_BEATS, beats);
      $display("stopped after %0d accepted beats", beats);
      if (beats == 0)
        fail("no beat was accepted before the stop");
      repeat (64)
        @(posedge core_clk);
      dump_window();
      if (output_beats != 0)
        fail($sformatf("%0d output beats while every region is stopped", output_beats));
    end else begin
      fail($sformatf("unknown window %s", window));
    end

    if (failures == 0)
      $display("POWER ACTIVITY PASS");
    else
      $display("POWER ACTIVITY FAIL");
    $finish;
  end

  initial begin
    #200000.0;
    $display("watchdog at %0t", $realtime);
    $display("POWER ACTIVITY FAIL");
    $finish;
  end

endmodule
