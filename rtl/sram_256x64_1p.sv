// ============================================================================
// sram_256x64_1p.sv
// Single-port 256x64 SRAM wrapper
// ============================================================================

module sram_256x64_1p (
  input  logic        clk,
  input  logic        en,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wr_data,
  output logic [63:0] rd_data
);

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (en),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wr_data),
    .rd_out  (rd_data)
  );

endmodule
