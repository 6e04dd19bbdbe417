// ============================================================================
// axi_lite_master.sv
// AXI4-Lite host for the testbench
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
  // Settings and records
  // ==========================================================================

  // Drive 10% of the period after the rising edge and sample 20% later, so
  // neither races the edge or the slave's combinational settling.
  realtime drive_delay     = 0.2;
  realtime sample_delay    = 0.4;
  int      timeout         = 4000;
  bit      backpressure    = 1'b1;

  // With a ready delay, BREADY or RREADY rises only after the response has
  // been valid for that many cycles.
  int      ready_delay     = 0;

  longint  write_cycle     = 0;
  int      write_count     = 0;
  int      protocol_errors = 0;
  bit      checks_on       = 1'b0;

  // A host reset drops the transfer in flight, so the transfer is given up
  // without a response while 'abort' is set.
  bit      abort           = 1'b0;
  bit      abandoned       = 1'b0;

  bit      read_open       = 1'b0;
  bit      write_open      = 1'b0;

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

  // ==========================================================================
  // Requests
  // ==========================================================================

  // Callers post one transfer at a time and wait for it. One process runs
  // every transfer, so the handshake code exists once in the compiled bench.
  int          posted         = 0;
  int          served         = 0;
  bit          request_write  = 1'b0;
  logic [15:0] request_addr   = '0;
  logic [31:0] request_data   = '0;
  logic [3:0]  request_strb   = '0;
  logic [31:0] reply_data     = '0;
  logic [1:0]  reply_resp     = '0;
  bit          reply_timeout  = 1'b0;
  bit          reply_dropped  = 1'b0;
  event        transfer_served;
  event        write_accepted;

  // Called in a drive slot, the valid signals rise in that same slot, so a
  // caller can present a transfer in the first cycle after a reset.
  task automatic transfer(input bit write_access, input logic [15:0] addr, input logic [31:0] data,
                          input logic [3:0] strb, output logic [31:0] read_data,
                          output logic [1:0] resp, output bit timed_out);
    int ticket;
    while (posted != served)
      wait (posted == served);
    request_write = write_access;
    request_addr  = addr;
    request_data  = data;
    request_strb  = strb;
    posted++;
    ticket = posted;
    while (served < ticket)
      @(transfer_served);
    read_data = reply_data;
    resp      = reply_resp;
    timed_out = reply_timeout;
    abandoned = reply_dropped;
  endtask

  task automatic write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                       output logic [1:0] resp, output bit timed_out);
    logic [31:0] unused;
    transfer(1'b1, addr, data, strb, unused, resp, timed_out);
  endtask

  task automatic read(input logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp,
                      output bit timed_out);
    transfer(1'b0, addr, 32'h0, 4'h0, data, resp, timed_out);
  endtask

  // ==========================================================================
  // Transfer engine
  // ==========================================================================

  task automatic slot();
    @(posedge clk);
    #(drive_delay);
  endtask

  task automatic random_wait();
    int cycles;
    cycles = backpressure ? int'($urandom % 4) : 0;
    if (cycles == 3)
      cycles = 0;
    repeat (cycles)
      slot();
  endtask

  initial begin
    bit address_done;
    bit data_done;
    bit address_take;
    bit data_take;
    bit response_take;
    bit response_seen;
    int cycles;
    int held;

    forever begin
      wait (posted != served);
      reply_data    = '0;
      reply_resp    = 2'b00;
      reply_timeout = 1'b0;
      address_done  = 1'b0;
      data_done     = 1'b0;
      response_take = 1'b0;
      cycles        = 0;

      // Address and data phases
      if (request_write) begin
        awaddr     = request_addr;
        awprot     = 3'b000;
        awvalid    = 1'b1;
        wdata      = request_data;
        wstrb      = request_strb;
        wvalid     = 1'b1;
        write_open = 1'b1;
      end else begin
        araddr    = request_addr;
        arprot    = 3'b000;
        arvalid   = 1'b1;
        read_open = 1'b1;
        data_done = 1'b1;
      end
      while (!(address_done && data_done) && !reply_timeout && !abort) begin
        #(sample_delay);
        address_take = request_write ? (awvalid && awready) : (arvalid && arready);
        data_take    = wvalid && wready;
        slot();
        if (address_take) begin
          awvalid      = 1'b0;
          arvalid      = 1'b0;
          address_done = 1'b1;
        end
        if (data_take) begin
          wvalid    = 1'b0;
          data_done = 1'b1;
        end
        cycles++;
        if (cycles > timeout)
          reply_timeout = 1'b1;
      end
      if (request_write && !abort) begin
        write_cycle = core_cycle;
        write_count++;
        -> write_accepted;
      end

      // Response phase
      if (!abort)
        random_wait();
      bready = request_write && ready_delay == 0;
      rready = !request_write && ready_delay == 0;
      cycles = 0;
      held   = 0;
      while (!response_take && !reply_timeout && !abort) begin
        #(sample_delay);
        response_seen = request_write ? bvalid : rvalid;
        response_take = response_seen && (request_write ? bready : rready);
        if (response_take) begin
          reply_resp = request_write ? bresp : rresp;
          reply_data = request_write ? 32'h0 : rdata;
        end
        slot();
        if (response_seen) begin
          held++;
          if (held >= ready_delay) begin
            bready = request_write;
            rready = !request_write;
          end
        end
        cycles++;
        if (cycles > timeout)
          reply_timeout = 1'b1;
      end

      reply_dropped = abort && !response_take;
      awvalid       = 1'b0;
      wvalid        = 1'b0;
      arvalid       = 1'b0;
      bready        = 1'b0;
      rready        = 1'b0;
      write_open    = 1'b0;
      read_open     = 1'b0;
      served++;
      -> transfer_served;
    end
  end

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

  always @(posedge clk) begin
    #(drive_delay + sample_delay);
    if (checks_on && !abort) begin
      if (bvalid === 1'b1 && !write_open) begin
        protocol_errors++;
        $display("AXI protocol: BVALID with no write open at %0t", $realtime);
      end
      if (rvalid === 1'b1 && !read_open) begin
        protocol_errors++;
        $display("AXI protocol: RVALID with no read open at %0t", $realtime);
      end
      if (last_bvalid && !last_bready && (bvalid !== 1'b1 || bresp !== last_bresp)) begin
        protocol_errors++;
        $display("AXI protocol: B channel changed before BREADY at %0t", $realtime);
      end
      if (last_rvalid && !last_rready && (rvalid !== 1'b1 || rdata !== last_rdata || rresp !== last_rresp)) begin
        protocol_errors++;
        $display("AXI protocol: R channel changed before RREADY at %0t", $realtime);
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
