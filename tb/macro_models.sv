// ============================================================================
// macro_models.sv
// SRAM models with order, preload and clock hooks
// ============================================================================

`timescale 1ns / 1ps

package macro_hooks;

  // Models found by their instance path at time 0
  int          reorder_models  = 0;
  int          histogram_models = 0;

  // The order is checked once the bench has released the resets, because
  // the design starts from random state in gate simulation
  bit          order_checks    = 1'b0;
  int          reorder_halves  = 0;

  // Histogram preload: the count bits of one word are replaced, tag and
  // written flag kept, at the first edge of the bank that is clear of a
  // read-modify-write of that word
  bit          preload_request = 1'b0;
  int          preload_bank    = 0;
  logic [7:0]  preload_index   = '0;
  logic [47:0] preload_count   = '0;
  logic [47:0] preload_before  = '0;
  int          preloads_done   = 0;

  // Region clocks, counted at the SRAM clock pins. Regions 0 to 3 are the
  // partitions' sample stores, 4 the reorder (DIST) and 5 the histogram
  // banks (STAT). All SRAMs of one region share its gated clock.
  localparam int REGIONS = 6;
  localparam int MEMBERS = 8;

  int          region_members [REGIONS]          = '{default: 0};
  int          region_edges   [REGIONS][MEMBERS] = '{default: '{default: 0}};
  realtime     region_time    [REGIONS]          = '{default: 0.0};

  function automatic bit path_holds(input string path, input string part);
    for (int i = 0; i + part.len() <= path.len(); i++)
      if (path.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  // Takes a place in its region for the model at 'path'
  function automatic int join_region(input string path, input bit histogram);
    int region;
    region = -1;
    if (histogram && path_holds(path, "u_statistics"))
      region = 5;
    else if (!histogram && path_holds(path, "u_reorder"))
      region = 4;
    else if (!histogram && path_holds(path, "u_store"))
      for (int p = 0; p < 4; p++)
        if (path_holds(path, $sformatf("u_ch%0d", p)))
          region = p;
    if (region < 0 || region_members[region] >= MEMBERS)
      return -1;
    region_members[region]++;
    return MEMBERS * region + region_members[region] - 1;
  endfunction

  function automatic void count_edge(input int place);
    if (place < 0)
      return;
    region_edges[place / MEMBERS][place % MEMBERS]++;
    region_time[place / MEMBERS] = $realtime;
  endfunction

endpackage

// ============================================================================
// Single-port 256x64, the histogram banks
// ============================================================================

// Behaviour as rtl/macros/fakeram_256x64.sv
module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] memory [256];

  int   bank = -1;
  bit   touch_now;
  logic [1:0] touched = '0;

  initial begin
    if (macro_hooks::path_holds($sformatf("%m"), "g_bank[0]"))
      bank = 0;
    else if (macro_hooks::path_holds($sformatf("%m"), "g_bank[1]"))
      bank = 1;
    if (bank >= 0)
      macro_hooks::histogram_models++;
  end

  // A flush reads its word at one edge and writes it two edges later, so the
  // preload waits until the word has been left alone for three edges.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end else begin
        rd_out <= memory[addr_in];
      end
    end

    touch_now = ce_in && addr_in == macro_hooks::preload_index;
    if (macro_hooks::preload_request && macro_hooks::preload_bank == bank && !touch_now && touched == 2'b00) begin
      macro_hooks::preload_before  = memory[macro_hooks::preload_index][47:0];
      memory[macro_hooks::preload_index] <= {memory[macro_hooks::preload_index][63:48], macro_hooks::preload_count};
      macro_hooks::preload_request = 1'b0;
      macro_hooks::preloads_done++;
    end
    touched <= {touched[0], touch_now};
  end

  // Region clock
  int place = -1;

  initial
    place = macro_hooks::join_region($sformatf("%m"), 1'b1);

  always @(posedge clk)
    macro_hooks::count_edge(place);

endmodule

// ============================================================================
// Two-port 128x64, the sample store and the reorder
// ============================================================================

// Behaviour as rtl/macros/fakeregfile_128x64.sv
module fakeregfile_128x64 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [128];

  // Write under the bit mask
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (wdata_in & wmask_in) | (memory[waddr_in] & ~wmask_in);
    end
  end

  // A read at the edge of a write to the same word returns the old word
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

  // --------------------------------------------------------------------------
  // Return order
  // --------------------------------------------------------------------------

  // A reorder SRAM holds 16 block slots at address 8 x slot + word, written
  // one half at a time. The halves of a block must come as word 0 lower,
  // word 0 upper, word 1 lower and so on to word 4 upper, because the tag
  // counts completed words and would take a later word for an earlier one.
  // A block may begin again at word 0 lower after a clear or reset.
  bit         reorder = 1'b0;
  int         next_half [16];
  int         half;
  logic [3:0] slot;

  initial begin
    reorder = macro_hooks::path_holds($sformatf("%m"), "u_reorder");
    for (int i = 0; i < 16; i++)
      next_half[i] = 0;
    if (reorder)
      macro_hooks::reorder_models++;
  end

  always @(posedge wclk) begin
    if (reorder && macro_hooks::order_checks && wen_in === 1'b1) begin
      slot = waddr_in[6:3];
      half = 2 * int'(waddr_in[2:0]) + int'(wmask_in[32]);
      assert (half == 0 || half == next_half[slot])
        else $error("block slot %0d written with word %0d %s half where word %0d %s half was due",
                    slot, waddr_in[2:0], wmask_in[32] ? "upper" : "lower",
                    next_half[slot] / 2, next_half[slot] % 2 ? "upper" : "lower");
      next_half[slot] = (half + 1) % 10;
      macro_hooks::reorder_halves++;
    end
  end

  // --------------------------------------------------------------------------
  // Region clock
  // --------------------------------------------------------------------------

  int place = -1;

  initial
    place = macro_hooks::join_region($sformatf("%m"), 1'b0);

  always @(posedge wclk)
    macro_hooks::count_edge(place);

endmodule
