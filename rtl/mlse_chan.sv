// ============================================================================
// mlse_chan.sv
// Channel partition: sample store, feed, engines, return
// ============================================================================

module mlse_chan
  import amakihi_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 sw_clear,
  input  logic [BEAT_BITS-1:0] sw_data,
  input  logic [3:0]           sw_we,
  input  logic [6:0]           sw_addr,
  input  logic                 sw_start,
  input  logic [4:0]           sw_slot,
  input  logic [6:0]           sw_block,
  input  logic                 sw_head_fill,
  input  logic [2:0]           sw_real,
  input  logic                 tgt_valid,
  input  logic [3:0]           tgt_index,
  input  logic [5:0]           tgt_value,
  output logic                 dr_valid,
  output logic                 dr_upper,
  output logic [2:0]           dr_word,
  output logic [6:0]           dr_block,
  output logic [31:0]          dr_data,
  output logic [5:0]           dr_sample,
  output logic                 dr_fill,
  output logic                 dr_overrun,
  input  logic                 scan_en,
  input  logic [7:0]           scan_in,
  output logic [7:0]           scan_out
);

  logic                     clear;
  logic [3:0]               read_enable;
  logic [3:0][6:0]          read_address;
  logic [3:0][47:0]         read_data;
  logic [ENGINES-1:0]       engine_start;
  logic [ENGINES-1:0][6:0]  engine_block;
  logic [ENGINES-1:0]       engine_head_fill;
  logic [ENGINES-1:0][2:0]  engine_real;
  logic [ENGINES-1:0]       engine_buffer;
  logic                     overrun;
  logic [95:0]              targets;
  logic [ENGINES-1:0]       smp_valid;
  logic [ENGINES-1:0][7:0]  smp_index;
  logic [ENGINES-1:0][5:0]  smp_value;
  logic [ENGINES-1:0]       out_req;
  logic [ENGINES-1:0]       out_upper;
  logic [ENGINES-1:0][2:0]  out_word;
  logic [ENGINES-1:0][6:0]  out_block;
  logic [ENGINES-1:0][31:0] out_data;
  logic [ENGINES-1:0][5:0]  out_sample;
  logic [ENGINES-1:0]       out_fill;
  logic [ENGINES-1:0]       out_grant;

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  // ==========================================================================
  // Clear pin register
  // ==========================================================================

  always_ff @(posedge core_clk) begin
    clear <= sw_clear;
  end

  // ==========================================================================
  // Sample store and feed
  // ==========================================================================

  chan_store u_store (
    .clk          (core_clk),
    .sw_clear     (sw_clear),
    .sw_data      (sw_data),
    .sw_we        (sw_we),
    .sw_addr      (sw_addr),
    .read_enable  (read_enable),
    .read_address (read_address),
    .read_data    (read_data)
  );

  chan_start u_start (
    .clk              (core_clk),
    .clear            (clear),
    .sw_clear         (sw_clear),
    .sw_start         (sw_start),
    .sw_slot          (sw_slot),
    .sw_block         (sw_block),
    .sw_head_fill     (sw_head_fill),
    .sw_real          (sw_real),
    .engine_start     (engine_start),
    .engine_block     (engine_block),
    .engine_head_fill (engine_head_fill),
    .engine_real      (engine_real),
    .engine_buffer    (engine_buffer),
    .overrun          (overrun)
  );

  chan_feed u_feed (
    .clk           (core_clk),
    .test_enable   (scan_en),
    .clear         (clear),
    .engine_start  (engine_start),
    .engine_buffer (engine_buffer),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .smp_valid     (smp_valid),
    .smp_index     (smp_index),
    .smp_value     (smp_value)
  );

  chan_targets u_targets (
    .clk         (core_clk),
    .test_enable (scan_en),
    .tgt_valid   (tgt_valid),
    .tgt_index   (tgt_index),
    .tgt_value   (tgt_value),
    .targets     (targets)
  );

  // ==========================================================================
  // Engines
  // ==========================================================================

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    mlse_engine u_engine (
      .clk             (core_clk),
      .test_enable     (scan_en),
      .clear           (clear),
      .start           (engine_start[e]),
      .start_block     (engine_block[e]),
      .start_head_fill (engine_head_fill[e]),
      .start_real      (engine_real[e]),
      .targets         (targets),
      .smp_valid       (smp_valid[e]),
      .smp_index       (smp_index[e]),
      .smp_value       (smp_value[e]),
      .out_req         (out_req[e]),
      .out_upper       (out_upper[e]),
      .out_word        (out_word[e]),
      .out_block       (out_block[e]),
      .out_data        (out_data[e]),
      .out_sample      (out_sample[e]),
      .out_fill        (out_fill[e]),
      .out_grant       (out_grant[e])
    );
  end

  // ==========================================================================
  // Decision return
  // ==========================================================================

  chan_return u_return (
    .clk        (core_clk),
    .clear      (clear),
    .out_req    (out_req),
    .out_upper  (out_upper),
    .out_word   (out_word),
    .out_block  (out_block),
    .out_data   (out_data),
    .out_sample (out_sample),
    .out_fill   (out_fill),
    .out_grant  (out_grant),
    .overrun    (overrun),
    .dr_valid   (dr_valid),
    .dr_upper   (dr_upper),
    .dr_word    (dr_word),
    .dr_block   (dr_block),
    .dr_data    (dr_data),
    .dr_sample  (dr_sample),
    .dr_fill    (dr_fill),
    .dr_overrun (dr_overrun)
  );

endmodule
