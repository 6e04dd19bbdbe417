// ============================================================================
// host_axi.sv
// AXI4-Lite slave, one transaction at a time
// ============================================================================

module host_axi (
  input  logic        clk,
  input  logic        reset,
  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [15:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic        request_valid,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_wdata,
  output logic [3:0]  request_wstrb,
  input  logic        response_valid,
  input  logic        response_error,
  input  logic [31:0] response_rdata
);

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  typedef enum logic [2:0] {
    IDLE,
    WRITE_ACCEPT,
    READ_ACCEPT,
    WAIT,
    WRITE_RESPONSE,
    READ_RESPONSE
  } state_t;

  state_t state;

  // ==========================================================================
  // Handshakes
  // ==========================================================================

  // Every output is a register because the port budget leaves no room for a
  // combinational path from an input. A complete write address and data pair
  // is taken ahead of a read that arrives in the same cycle.
  always_ff @(posedge clk) begin
    if (reset) begin
      state         <= IDLE;
      s_axi_awready <= 1'b0;
      s_axi_wready  <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_bvalid  <= 1'b0;
      s_axi_bresp   <= OKAY;
      s_axi_rvalid  <= 1'b0;
      s_axi_rresp   <= OKAY;
      request_valid <= 1'b0;
      request_write <= 1'b0;
    end else begin
      request_valid <= 1'b0;
      case (state)
        IDLE: begin
          if (s_axi_awvalid && s_axi_wvalid) begin
            s_axi_awready <= 1'b1;
            s_axi_wready  <= 1'b1;
            state         <= WRITE_ACCEPT;
          end else if (s_axi_arvalid) begin
            s_axi_arready <= 1'b1;
            state         <= READ_ACCEPT;
          end
        end
        WRITE_ACCEPT: begin
          s_axi_awready <= 1'b0;
          s_axi_wready  <= 1'b0;
          request_valid <= 1'b1;
          request_write <= 1'b1;
          state         <= WAIT;
        end
        READ_ACCEPT: begin
          s_axi_arready <= 1'b0;
          request_valid <= 1'b1;
          request_write <= 1'b0;
          state         <= WAIT;
        end
        WAIT: begin
          if (response_valid && request_write) begin
            s_axi_bvalid <= 1'b1;
            s_axi_bresp  <= response_error ? SLVERR : OKAY;
            state        <= WRITE_RESPONSE;
          end else if (response_valid) begin
            s_axi_rvalid <= 1'b1;
            s_axi_rresp  <= response_error ? SLVERR : OKAY;
            state        <= READ_RESPONSE;
          end
        end
        WRITE_RESPONSE: begin
          if (s_axi_bready) begin
            s_axi_bvalid <= 1'b0;
            state        <= IDLE;
          end
        end
        default: begin
          if (s_axi_rready) begin
            s_axi_rvalid <= 1'b0;
            state        <= IDLE;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Address and data
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (state == WRITE_ACCEPT) begin
      request_address <= s_axi_awaddr;
      request_wdata   <= s_axi_wdata;
      request_wstrb   <= s_axi_wstrb;
    end else if (state == READ_ACCEPT) begin
      request_address <= s_axi_araddr;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      s_axi_rdata <= '0;
    end else if (state == WAIT && response_valid && !request_write) begin
      s_axi_rdata <= response_rdata;
    end
  end

endmodule
