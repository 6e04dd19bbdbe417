// ============================================================================
// axi_lite_master.sv
// AXI4-Lite host tasks for the testbench
// ============================================================================

`timescale 1ns / 1ps

module axi_lite_master (
  input  logic        clk,
  input  longint      core_cycle,
  output logic [15:0] awaddr,
  output logic [2:0]  awprot,
  output logic        awvalid,
  input  logic        awready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  output logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  output logic        bready,
  output logic [15:0] araddr,
  output logic [2:0]  arprot,
  output logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  output logic        rready
);

  // ==========================================================================
  // Settings
  // ==========================================================================

  // Drive 10% after the rising edge and sample 30% after it, so neither
  // races the edge or the combinational settling of the slave.
  realtime drive_delay   = 0.2;
  realtime sample_delay  = 0.4;
  int      timeout       = 4000;
  bit      backpressure  = 1'b1;

  // Handshake records for callers that align to a write
  longint  write_cycle   = 0;
  int      write_count   = 0;
  longint  read_cycle    = 0;
  int      protocol_errors = 0;
  int      timeouts      = 0;

  // A host reset drops the transfer in flight, so the tasks give it up
  // without a response while 'abort' is set.
  bit      abort         = 1'b0;
  bit      abandoned     = 1'b0;
  bit      busy          = 1'b0;
  bit      read_open     = 1'b0;
  bit      write_open    = 1'b0;

  initial begin
    awaddr  = '0;
    awprot  = '0;
    awvalid = 1'b0;
    wdata   = '0;
    wstrb   = '0;
    wvalid  = 1'b0;
    bready  = 1'b0;
    araddr  = '0;
    arprot  = '0;
    arvalid = 1'b0;
    rready  = 1'b0;
  end

  task automatic set_period(input realtime period);
    drive_delay  = period * 0.1;
    sample_delay = period * 0.2;
  endtask

  task automatic slot();
    @(posedge clk);
    #(drive_delay);
  endtask

  task automatic acquire();
    while (busy)
      slot();
    busy = 1'b1;
  endtask

  task automatic random_wait();
    int cycles;
    cycles = backpressure ? int'($urandom % 4) : 0;
    if (cycles == 3)
      cycles = 0;
    repeat (cycles)
      slot();
  endtask

  // ==========================================================================
  // Write
  // ==========================================================================

  // Called in a drive slot; returns in a drive slot. AWVALID and WVALID are
  // raised together in the calling slot, so a caller can present a transfer
  // in the first cycle after a reset.
  task automatic write(input logic [15:0] addr, input logic [31:0] data,
                       input logic [3:0] strb, output logic [1:0] resp,
                       output bit timed_out);
    bit aw_done;
    bit w_done;
    bit aw_take;
    bit w_take;
    bit b_take;
    int cycles;

    acquire();
    timed_out  = 1'b0;
    resp       = 2'b00;
    awaddr     = addr;
    awprot     = 3'b000;
    awvalid    = 1'b1;
    wdata      = data;
    wstrb      = strb;
    wvalid     = 1'b1;
    write_open = 1'b1;
    aw_done    = 1'b0;
    w_done     = 1'b0;
    cycles     = 0;

    abandoned  = 1'b0;
    while (!(aw_done && w_done) && !timed_out && !abort) begin
      #(sample_delay);
      aw_take = awvalid && awready;
      w_take  = wvalid && wready;
      slot();
      if (aw_take) begin
        awvalid = 1'b0;
        aw_done = 1'b1;
      end
      if (w_take) begin
        wvalid = 1'b0;
        w_done = 1'b1;
      end
      cycles++;
      if (cycles > timeout)
        timed_out = 1'b1;
    end
    if (!abort) begin
      write_cycle = core_cycle;
      write_count++;
      random_wait();
    end
    bready = 1'b1;
    b_take = 1'b0;
    cycles = 0;
    while (!b_take && !timed_out && !abort) begin
      #(sample_delay);
      b_take = bvalid;
      if (b_take)
        resp = bresp;
      slot();
      cycles++;
      if (cycles > timeout)
        timed_out = 1'b1;
    end
    abandoned  = abort && !b_take;
    bready     = 1'b0;
    awvalid    = 1'b0;
    wvalid     = 1'b0;
    write_open = 1'b0;
    if (timed_out)
      timeouts++;
    busy = 1'b0;
  endtask

  // ==========================================================================
  // Read
  // ==========================================================================

  task automatic read(input logic [15:0] addr, output logic [31:0] data,
                      output logic [1:0] resp, output bit timed_out);
    bit ar_take;
    bit r_take;
    int cycles;

    acquire();
    timed_out = 1'b0;
    data      = '0;
    resp      = 2'b00;
    araddr    = addr;
    arprot    = 3'b000;
    arvalid   = 1'b1;
    read_open = 1'b1;
    cycles    = 0;
    ar_take   = 1'b0;

    abandoned = 1'b0;
    while (!ar_take && !timed_out && !abort) begin
      #(sample_delay);
      ar_take = arready;
      slot();
      cycles++;
      if (cycles > timeout)
        timed_out = 1'b1;
    end
    arvalid    = 1'b0;
    read_cycle = core_cycle;
    if (!abort)
      random_wait();
    rready = 1'b1;
    r_take = 1'b0;
    cycles = 0;
    while (!r_take && !timed_out && !abort) begin
      #(sample_delay);
      r_take = rvalid;
      if (r_take) begin
        data = rdata;
        resp = rresp;
      end
      slot();
      cycles++;
      if (cycles > timeout)
        timed_out = 1'b1;
    end
    abandoned = abort && !r_take;
    rready    = 1'b0;
    read_open = 1'b0;
    if (timed_out)
      timeouts++;
    busy = 1'b0;
  endtask

  // ==========================================================================
  // Protocol checks
  // ==========================================================================

  // A response may only follow its own request, and a response that has
  // been raised must hold with stable payload until it is taken.
  logic        last_bvalid = 1'b0;
  logic        last_bready = 1'b0;
  logic [1:0]  last_bresp  = '0;
  logic        last_rvalid = 1'b0;
  logic        last_rready = 1'b0;
  logic [31:0] last_rdata  = '0;
  logic [1:0]  last_rresp  = '0;
  bit          checks_on   = 1'b0;

  always @(posedge clk) begin
    #(drive_delay + sample_delay);
    if (checks_on) begin
      if (bvalid === 1'b1 && !write_open) begin
        protocol_errors++;
        $display("AXI PROTOCOL: BVALID with no write open at %0t", $realtime);
      end
      if (rvalid === 1'b1 && !read_open) begin
        protocol_errors++;
        $display("AXI PROTOCOL: RVALID with no read open at %0t", $realtime);
      end
      if (last_bvalid && !last_bready && (bvalid !== 1'b1 || bresp !== last_bresp)) begin
        protocol_errors++;
        $display("AXI PROTOCOL: B channel changed before BREADY at %0t", $realtime);
      end
      if (last_rvalid && !last_rready && (rvalid !== 1'b1 || rdata !== last_rdata || rresp !== last_rresp)) begin
        protocol_errors++;
        $display("AXI PROTOCOL: R channel changed before RREADY at %0t", $realtime);
      end
    end
    last_bvalid = bvalid;
    last_bready = bready;
    last_bresp  = bresp;
    last_rvalid = rvalid;
    last_rready = rready;
    last_rdata  = rdata;
    last_rresp  = rresp;
  end

endmodule
