// ============================================================================
// reset_x_tb.sv
// Four-state check of control outputs after reset
// ============================================================================

`timescale 1ns / 1ps

module reset_x_tb;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic core_clk   = 1'b0;
  logic cfg_clk    = 1'b0;
  logic tb_clk     = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n  = 1'b0;
  logic tb_rst_n   = 1'b0;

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

  logic          dec_valid;
  logic [63:0]   dec_data;
  logic [31:0]   dec_err;
  logic          dec_lock;
  logic          s_axi_awready;
  logic          s_axi_wready;
  logic [1:0]    s_axi_bresp;
  logic          s_axi_bvalid;
  logic          s_axi_arready;
  logic [31:0]   s_axi_rdata;
  logic [1:0]    s_axi_rresp;
  logic          s_axi_rvalid;
  logic          irq;
  logic [39:0]   scan_out;

  amakihi_top dut (
    .core_clk      (core_clk),
    .cfg_clk       (cfg_clk),
    .tb_clk        (tb_clk),
    .core_rst_n    (core_rst_n),
    .cfg_rst_n     (cfg_rst_n),
    .tb_rst_n      (tb_rst_n),
    .smp_valid     (1'b0),
    .smp_data      (192'h0),
    .dec_valid     (dec_valid),
    .dec_data      (dec_data),
    .dec_err       (dec_err),
    .dec_lock      (dec_lock),
    .s_axi_awaddr  (16'h0),
    .s_axi_awprot  (3'h0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (32'h0),
    .s_axi_wstrb   (4'h0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b0),
    .s_axi_araddr  (16'h0),
    .s_axi_arprot  (3'h0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b0),
    .irq           (irq),
    .tb_strobe     (1'b0),
    .tb_time       (48'h0),
    .scan_en       (1'b0),
    .scan_in       (40'h0),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Check
  // ==========================================================================

  // All three resets are held together for the longest minimum length
  // (two tb_clk cycles), then every control output is sampled on each
  // falling core_clk edge until the statistics initialization has finished.
  logic [48:0] controls;
  int          unknown_cycles = 0;

  assign controls = {irq, dec_valid, dec_lock, s_axi_awready, s_axi_wready, s_axi_bvalid,
                     s_axi_arready, s_axi_rvalid, scan_out};

  // A run with +no_reset releases the resets at time zero, which must fail
  // and shows that the check can see an unknown output.
  initial begin
    $timeformat(-9, 1, " ns", 0);
    if ($test$plusargs("no_reset")) begin
      core_rst_n = 1'b1;
      cfg_rst_n  = 1'b1;
      tb_rst_n   = 1'b1;
    end
    #13.0;
    core_rst_n = 1'b1;
    cfg_rst_n  = 1'b1;
    tb_rst_n   = 1'b1;
    repeat (600) begin
      @(negedge core_clk);
      if ((^controls) === 1'bx) begin
        unknown_cycles++;
        if (unknown_cycles <= 10)
          $display("unknown at %0t: irq %b dec_valid %b dec_lock %b awready %b wready %b bvalid %b arready %b rvalid %b scan_out %h",
                   $realtime, irq, dec_valid, dec_lock, s_axi_awready, s_axi_wready, s_axi_bvalid,
                   s_axi_arready, s_axi_rvalid, scan_out);
      end
    end
    if (unknown_cycles == 0)
      $display("RESET X PASS");
    else
      $display("RESET X FAIL: %0d cycles with an unknown control output", unknown_cycles);
    $finish;
  end

endmodule
