// ============================================================================
// chan_store.sv
// Sample write pin registers and the four sample SRAMs
// ============================================================================

module chan_store
  import amakihi_pkg::*;
(
  input  logic                 clk,
  input  logic                 sw_clear,
  input  logic [BEAT_BITS-1:0] sw_data,
  input  logic [3:0]           sw_we,
  input  logic [6:0]           sw_addr,
  input  logic [3:0]           read_enable,
  input  logic [3:0][6:0]      read_address,
  output logic [3:0][47:0]     read_data
);

  logic [BEAT_BITS-1:0] write_data;
  logic [3:0]           write_enable;
  logic [6:0]           write_address;

  // ==========================================================================
  // Pin registers
  // ==========================================================================

  // The pin clear gates the enables, so a write in the first cycle after
  // sw_clear falls is taken.
  always_ff @(posedge clk) begin
    if (sw_clear) begin
      write_enable <= '0;
    end else begin
      write_enable <= sw_we;
    end
  end

  always_ff @(posedge clk) begin
    write_data    <= sw_data;
    write_address <= sw_addr;
  end

  // ==========================================================================
  // Sample SRAMs, one quarter beat each
  // ==========================================================================

  for (genvar q = 0; q < 4; q++) begin : g_sram
    logic [63:0] word;

    sram_128x64_2p u_sram (
      .clk     (clk),
      .wr_en   (write_enable[q]),
      .wr_addr (write_address),
      .wr_data ({16'd0, write_data[48*q +: 48]}),
      .wr_mask ({64{1'b1}}),
      .rd_en   (read_enable[q]),
      .rd_addr (read_address[q]),
      .rd_data (word)
    );

    assign read_data[q] = word[47:0];
  end

endmodule
