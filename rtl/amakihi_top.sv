// ============================================================================
// amakihi_top.sv
// Amakihi-BERT top level with four channel partitions
// ============================================================================

module amakihi_top
  import amakihi_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 cfg_clk,
  input  logic                 tb_clk,
  input  logic                 core_rst_n,
  input  logic                 cfg_rst_n,
  input  logic                 tb_rst_n,

  input  logic                 smp_valid,
  input  logic [BEAT_BITS-1:0] smp_data,

  output logic                 dec_valid,
  output logic [63:0]          dec_data,
  output logic [31:0]          dec_err,
  output logic                 dec_lock,

  input  logic [15:0]          s_axi_awaddr,
  input  logic [2:0]           s_axi_awprot,
  input  logic                 s_axi_awvalid,
  output logic                 s_axi_awready,
  input  logic [31:0]          s_axi_wdata,
  input  logic [3:0]           s_axi_wstrb,
  input  logic                 s_axi_wvalid,
  output logic                 s_axi_wready,
  output logic [1:0]           s_axi_bresp,
  output logic                 s_axi_bvalid,
  input  logic                 s_axi_bready,
  input  logic [15:0]          s_axi_araddr,
  input  logic [2:0]           s_axi_arprot,
  input  logic                 s_axi_arvalid,
  output logic                 s_axi_arready,
  output logic [31:0]          s_axi_rdata,
  output logic [1:0]           s_axi_rresp,
  output logic                 s_axi_rvalid,
  input  logic                 s_axi_rready,
  output logic                 irq,

  input  logic                 tb_strobe,
  input  logic [47:0]          tb_time,

  input  logic                 scan_en,
  input  logic [39:0]          scan_in,
  output logic [39:0]          scan_out
);

  localparam int DIST = 4;
  localparam int STAT = 5;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic cfg_reset;
  logic core_reset_sync;
  logic tb_reset;

  reset_sync u_cfg_reset_sync (
    .clk     (cfg_clk),
    .reset_n (cfg_rst_n),
    .reset   (cfg_reset)
  );

  // The core reset is taken in by cfg_clk because every core_clk flip-flop
  // sits behind a regional gate.
  reset_sync u_core_reset_sync (
    .clk     (cfg_clk),
    .reset_n (core_rst_n),
    .reset   (core_reset_sync)
  );

  reset_sync u_tb_reset_sync (
    .clk     (tb_clk),
    .reset_n (tb_rst_n),
    .reset   (tb_reset)
  );

  // ==========================================================================
  // Host interface
  // ==========================================================================

  logic        request_valid;
  logic        request_write;
  logic [15:0] request_address;
  logic [31:0] request_wdata;
  logic [3:0]  request_wstrb;
  logic        response_valid;
  logic        response_error;
  logic [31:0] response_rdata;

  host_axi u_host_axi (
    .clk             (cfg_clk),
    .reset           (cfg_reset),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .request_valid   (request_valid),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .request_wstrb   (request_wstrb),
    .response_valid  (response_valid),
    .response_error  (response_error),
    .response_rdata  (response_rdata)
  );

  logic             start_request;
  logic             stop_request;
  logic [1:0]       state;
  logic             banks_final;
  logic             core_reset;
  logic             stat_clocked;
  logic             cfg_pattern;
  logic             cfg_adapt_en;
  logic [2:0]       cfg_mu;
  logic             stat_open;
  logic [31:0]      interval;
  logic [47:0]      interval_time;
  logic [1:0][31:0] bank_interval;
  logic [1:0][47:0] bank_time;
  logic             swap_late;
  logic             lock;
  logic             lock_lost_toggle;
  logic [31:0]      beat_count;
  logic [31:0]      missing_beat_count;
  logic [31:0]      link_loss_count;
  logic [31:0]      missing_word_count;
  logic [31:0]      overrun_count;
  logic             active_bank;
  logic [1:0]       bank_ready;
  logic             live_bank;
  logic [47:0]      live_symbols;
  logic [47:0]      live_symbol_errors;
  logic [47:0]      live_bit_errors;
  logic [47:0]      live_dropped;
  logic [47:0]      held_symbols;
  logic [47:0]      held_symbol_errors;
  logic [47:0]      held_bit_errors;
  logic [47:0]      held_dropped;
  logic [15:0][9:0] target_accumulators;
  logic             tgt_wr_toggle;
  logic [3:0]       tgt_wr_index;
  logic [5:0]       tgt_wr_value;
  logic             hist_rd_toggle;
  logic             hist_rd_bank;
  logic [7:0]       hist_rd_index;
  logic             hist_rd_done_toggle;
  logic [47:0]      hist_rd_data;

  host_regs u_host_regs (
    .clk                 (cfg_clk),
    .reset               (cfg_reset),
    .request_valid       (request_valid),
    .request_write       (request_write),
    .request_address     (request_address),
    .request_wdata       (request_wdata),
    .request_wstrb       (request_wstrb),
    .response_valid      (response_valid),
    .response_error      (response_error),
    .response_rdata      (response_rdata),
    .start_request       (start_request),
    .stop_request        (stop_request),
    .state               (state),
    .banks_final         (banks_final),
    .core_reset          (core_reset),
    .stat_clocked        (stat_clocked),
    .cfg_pattern         (cfg_pattern),
    .cfg_adapt_en        (cfg_adapt_en),
    .cfg_mu              (cfg_mu),
    .stat_open           (stat_open),
    .interval            (interval),
    .interval_time       (interval_time),
    .bank_interval       (bank_interval),
    .bank_time           (bank_time),
    .swap_late           (swap_late),
    .lock                (lock),
    .lock_lost_toggle    (lock_lost_toggle),
    .beat_count          (beat_count),
    .missing_beat_count  (missing_beat_count),
    .link_loss_count     (link_loss_count),
    .missing_word_count  (missing_word_count),
    .overrun_count       (overrun_count),
    .active_bank         (active_bank),
    .bank_ready          (bank_ready),
    .live_bank           (live_bank),
    .live_symbols        (live_symbols),
    .live_symbol_errors  (live_symbol_errors),
    .live_bit_errors     (live_bit_errors),
    .live_dropped        (live_dropped),
    .held_symbols        (held_symbols),
    .held_symbol_errors  (held_symbol_errors),
    .held_bit_errors     (held_bit_errors),
    .held_dropped        (held_dropped),
    .target_accumulators (target_accumulators),
    .tgt_wr_toggle       (tgt_wr_toggle),
    .tgt_wr_index        (tgt_wr_index),
    .tgt_wr_value        (tgt_wr_value),
    .hist_rd_toggle      (hist_rd_toggle),
    .hist_rd_bank        (hist_rd_bank),
    .hist_rd_index       (hist_rd_index),
    .hist_rd_done_toggle (hist_rd_done_toggle),
    .hist_rd_data        (hist_rd_data),
    .irq                 (irq)
  );

  // ==========================================================================
  // Clock control and timebase
  // ==========================================================================

  logic       dist_idle;
  logic       stat_drained;
  logic       swap_busy;
  logic       swap_toggle;
  logic [5:0] region_enable;
  logic       start_taken;
  logic       measuring;
  logic       meas_clear;
  logic       meas_run;

  clock_control u_clock_control (
    .clk             (cfg_clk),
    .cfg_reset       (cfg_reset),
    .core_reset_sync (core_reset_sync),
    .start_request   (start_request),
    .stop_request    (stop_request),
    .stat_open       (stat_open),
    .dist_idle       (dist_idle),
    .stat_drained    (stat_drained),
    .swap_busy       (swap_busy),
    .state           (state),
    .banks_final     (banks_final),
    .region_enable   (region_enable),
    .core_reset      (core_reset),
    .stat_clocked    (stat_clocked),
    .start_taken     (start_taken),
    .measuring       (measuring),
    .meas_clear      (meas_clear),
    .meas_run        (meas_run)
  );

  timebase u_timebase (
    .tb_clk        (tb_clk),
    .tb_reset      (tb_reset),
    .tb_strobe     (tb_strobe),
    .tb_time       (tb_time),
    .clk           (cfg_clk),
    .cfg_reset     (cfg_reset),
    .core_reset    (core_reset),
    .measuring     (measuring),
    .start_taken   (start_taken),
    .stat_clocked  (stat_clocked),
    .active_bank   (active_bank),
    .interval      (interval),
    .interval_time (interval_time),
    .bank_interval (bank_interval),
    .bank_time     (bank_time),
    .swap_toggle   (swap_toggle),
    .swap_busy     (swap_busy),
    .swap_late     (swap_late)
  );

  // ==========================================================================
  // Regional clock gates
  // ==========================================================================

  logic [PARTITIONS-1:0] ch_clk;
  logic                  dist_clk;
  logic                  stat_clk;

  clock_gate u_gate_ch0 (
    .clk         (core_clk),
    .enable      (region_enable[0]),
    .test_enable (scan_en),
    .gated_clk   (ch_clk[0])
  );

  clock_gate u_gate_ch1 (
    .clk         (core_clk),
    .enable      (region_enable[1]),
    .test_enable (scan_en),
    .gated_clk   (ch_clk[1])
  );

  clock_gate u_gate_ch2 (
    .clk         (core_clk),
    .enable      (region_enable[2]),
    .test_enable (scan_en),
    .gated_clk   (ch_clk[2])
  );

  clock_gate u_gate_ch3 (
    .clk         (core_clk),
    .enable      (region_enable[3]),
    .test_enable (scan_en),
    .gated_clk   (ch_clk[3])
  );

  clock_gate u_gate_dist (
    .clk         (core_clk),
    .enable      (region_enable[DIST]),
    .test_enable (scan_en),
    .gated_clk   (dist_clk)
  );

  clock_gate u_gate_stat (
    .clk         (core_clk),
    .enable      (region_enable[STAT]),
    .test_enable (scan_en),
    .gated_clk   (stat_clk)
  );

  // ==========================================================================
  // Region reset and clear registers
  // ==========================================================================

  // The partitions take their reset and clear from the dealer's sw_clear.
  logic dist_rst;
  logic dist_clear;
  logic stat_rst;
  logic stat_clear;

  always_ff @(posedge dist_clk) begin
    dist_rst   <= core_reset;
    dist_clear <= meas_clear;
  end

  always_ff @(posedge stat_clk) begin
    stat_rst   <= core_reset;
    stat_clear <= meas_clear;
  end

  // ==========================================================================
  // DIST: ingress and dealer
  // ==========================================================================

  logic [BEAT_BITS-1:0]            beat_data;
  logic                            accept;
  logic [2:0]                      payload_row;
  logic                            payload_next;
  logic                            head_write;
  logic                            tail_write;
  logic                            block_start;
  logic [2:0]                      start_real;
  logic                            start_head_fill;
  logic                            block_open;
  logic                            sw_clear;
  logic [BEAT_BITS-1:0]            sw_data;
  logic [PARTITIONS-1:0][3:0]      sw_we;
  logic [PARTITIONS-1:0][6:0]      sw_addr;
  logic [PARTITIONS-1:0]           sw_start;
  logic [4:0]                      sw_slot;
  logic [6:0]                      sw_block;
  logic                            sw_head_fill;
  logic [2:0]                      sw_real;

  ingress u_ingress (
    .clk                (dist_clk),
    .rst                (dist_rst),
    .clear              (dist_clear),
    .meas_run           (meas_run),
    .smp_valid          (smp_valid),
    .smp_data           (smp_data),
    .beat_data          (beat_data),
    .accept             (accept),
    .payload_row        (payload_row),
    .payload_next       (payload_next),
    .head_write         (head_write),
    .tail_write         (tail_write),
    .start              (block_start),
    .start_real         (start_real),
    .start_head_fill    (start_head_fill),
    .block_open         (block_open),
    .beat_count         (beat_count),
    .missing_beat_count (missing_beat_count),
    .link_loss_count    (link_loss_count)
  );

  dealer u_dealer (
    .clk             (dist_clk),
    .rst             (dist_rst),
    .clear           (dist_clear),
    .beat_data       (beat_data),
    .accept          (accept),
    .payload_row     (payload_row),
    .payload_next    (payload_next),
    .head_write      (head_write),
    .tail_write      (tail_write),
    .start           (block_start),
    .start_real      (start_real),
    .start_head_fill (start_head_fill),
    .sw_clear        (sw_clear),
    .sw_data         (sw_data),
    .sw_we           (sw_we),
    .sw_addr         (sw_addr),
    .sw_start        (sw_start),
    .sw_slot         (sw_slot),
    .sw_block        (sw_block),
    .sw_head_fill    (sw_head_fill),
    .sw_real         (sw_real)
  );

  // ==========================================================================
  // South band: sample write bus
  // ==========================================================================

  // CH0 and CH1 take the dealer's registers, CH2 and CH3 one stage later.
  // sw_clear rides with the data bits because the stage clears its valids
  // during a reset, which would hide the clear.
  localparam int SOUTH_VALID = 2 * 5;
  localparam int SOUTH_DATA  = 1 + BEAT_BITS + 2 * 7 + 5 + 7 + 1 + 3;

  logic                            far_clear;
  logic [BEAT_BITS-1:0]            far_data;
  logic [3:2][3:0]                 far_we;
  logic [3:2][6:0]                 far_addr;
  logic [3:2]                      far_start;
  logic [4:0]                      far_slot;
  logic [6:0]                      far_block;
  logic                            far_head_fill;
  logic [2:0]                      far_real;

  band_pipe #(
    .VALID_WIDTH (SOUTH_VALID),
    .DATA_WIDTH  (SOUTH_DATA)
  ) u_south_pipe (
    .clk       (dist_clk),
    .rst       (dist_rst),
    .clear     (dist_clear),
    .valid_in  ({sw_we[3], sw_start[3], sw_we[2], sw_start[2]}),
    .data_in   ({sw_clear, sw_data, sw_addr[3], sw_addr[2], sw_slot, sw_block, sw_head_fill, sw_real}),
    .valid_out ({far_we[3], far_start[3], far_we[2], far_start[2]}),
    .data_out  ({far_clear, far_data, far_addr[3], far_addr[2], far_slot, far_block, far_head_fill, far_real})
  );

  // Write strobes into the partitions, qualified by the DIST enable
  logic [PARTITIONS-1:0][3:0] ch_we;
  logic [PARTITIONS-1:0]      ch_start;

  assign ch_we[0]    = sw_we[0] & {4{region_enable[DIST]}};
  assign ch_we[1]    = sw_we[1] & {4{region_enable[DIST]}};
  assign ch_we[2]    = far_we[2] & {4{region_enable[DIST]}};
  assign ch_we[3]    = far_we[3] & {4{region_enable[DIST]}};
  assign ch_start[0] = sw_start[0] && region_enable[DIST];
  assign ch_start[1] = sw_start[1] && region_enable[DIST];
  assign ch_start[2] = far_start[2] && region_enable[DIST];
  assign ch_start[3] = far_start[3] && region_enable[DIST];

  // ==========================================================================
  // North band: targets
  // ==========================================================================

  logic       tgt_valid;
  logic [3:0] tgt_index;
  logic [5:0] tgt_value;
  logic       west_tgt_valid;
  logic [3:0] west_tgt_index;
  logic [5:0] west_tgt_value;
  logic       near_tgt_valid;
  logic       far_tgt_valid;

  // The target stage is never cleared by a start, because the preamble
  // broadcast that follows the clear must reach CH0 and CH1 intact.
  band_pipe #(
    .VALID_WIDTH (1),
    .DATA_WIDTH  (10)
  ) u_target_pipe (
    .clk       (stat_clk),
    .rst       (stat_rst),
    .clear     (1'b0),
    .valid_in  (tgt_valid),
    .data_in   ({tgt_index, tgt_value}),
    .valid_out (west_tgt_valid),
    .data_out  ({west_tgt_index, west_tgt_value})
  );

  assign near_tgt_valid = tgt_valid && region_enable[STAT];
  assign far_tgt_valid  = west_tgt_valid && region_enable[STAT];

  // ==========================================================================
  // Channel partitions
  // ==========================================================================

  logic [PARTITIONS-1:0]       dr_valid;
  logic [PARTITIONS-1:0]       dr_upper;
  logic [PARTITIONS-1:0][2:0]  dr_word;
  logic [PARTITIONS-1:0][6:0]  dr_block;
  logic [PARTITIONS-1:0][31:0] dr_data;
  logic [PARTITIONS-1:0][5:0]  dr_sample;
  logic [PARTITIONS-1:0]       dr_fill;
  logic [PARTITIONS-1:0]       dr_overrun;
  logic [PARTITIONS-1:0][7:0]  ch_scan_out;

  mlse_chan u_ch0 (
    .core_clk     (ch_clk[0]),
    .sw_clear     (sw_clear),
    .sw_data      (sw_data),
    .sw_we        (ch_we[0]),
    .sw_addr      (sw_addr[0]),
    .sw_start     (ch_start[0]),
    .sw_slot      (sw_slot),
    .sw_block     (sw_block),
    .sw_head_fill (sw_head_fill),
    .sw_real      (sw_real),
    .tgt_valid    (far_tgt_valid),
    .tgt_index    (west_tgt_index),
    .tgt_value    (west_tgt_value),
    .dr_valid     (dr_valid[0]),
    .dr_upper     (dr_upper[0]),
    .dr_word      (dr_word[0]),
    .dr_block     (dr_block[0]),
    .dr_data      (dr_data[0]),
    .dr_sample    (dr_sample[0]),
    .dr_fill      (dr_fill[0]),
    .dr_overrun   (dr_overrun[0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:0]),
    .scan_out     (ch_scan_out[0])
  );

  mlse_chan u_ch1 (
    .core_clk     (ch_clk[1]),
    .sw_clear     (sw_clear),
    .sw_data      (sw_data),
    .sw_we        (ch_we[1]),
    .sw_addr      (sw_addr[1]),
    .sw_start     (ch_start[1]),
    .sw_slot      (sw_slot),
    .sw_block     (sw_block),
    .sw_head_fill (sw_head_fill),
    .sw_real      (sw_real),
    .tgt_valid    (far_tgt_valid),
    .tgt_index    (west_tgt_index),
    .tgt_value    (west_tgt_value),
    .dr_valid     (dr_valid[1]),
    .dr_upper     (dr_upper[1]),
    .dr_word      (dr_word[1]),
    .dr_block     (dr_block[1]),
    .dr_data      (dr_data[1]),
    .dr_sample    (dr_sample[1]),
    .dr_fill      (dr_fill[1]),
    .dr_overrun   (dr_overrun[1]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:8]),
    .scan_out     (ch_scan_out[1])
  );

  mlse_chan u_ch2 (
    .core_clk     (ch_clk[2]),
    .sw_clear     (far_clear),
    .sw_data      (far_data),
    .sw_we        (ch_we[2]),
    .sw_addr      (far_addr[2]),
    .sw_start     (ch_start[2]),
    .sw_slot      (far_slot),
    .sw_block     (far_block),
    .sw_head_fill (far_head_fill),
    .sw_real      (far_real),
    .tgt_valid    (near_tgt_valid),
    .tgt_index    (tgt_index),
    .tgt_value    (tgt_value),
    .dr_valid     (dr_valid[2]),
    .dr_upper     (dr_upper[2]),
    .dr_word      (dr_word[2]),
    .dr_block     (dr_block[2]),
    .dr_data      (dr_data[2]),
    .dr_sample    (dr_sample[2]),
    .dr_fill      (dr_fill[2]),
    .dr_overrun   (dr_overrun[2]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[23:16]),
    .scan_out     (ch_scan_out[2])
  );

  mlse_chan u_ch3 (
    .core_clk     (ch_clk[3]),
    .sw_clear     (far_clear),
    .sw_data      (far_data),
    .sw_we        (ch_we[3]),
    .sw_addr      (far_addr[3]),
    .sw_start     (ch_start[3]),
    .sw_slot      (far_slot),
    .sw_block     (far_block),
    .sw_head_fill (far_head_fill),
    .sw_real      (far_real),
    .tgt_valid    (near_tgt_valid),
    .tgt_index    (tgt_index),
    .tgt_value    (tgt_value),
    .dr_valid     (dr_valid[3]),
    .dr_upper     (dr_upper[3]),
    .dr_word      (dr_word[3]),
    .dr_block     (dr_block[3]),
    .dr_data      (dr_data[3]),
    .dr_sample    (dr_sample[3]),
    .dr_fill      (dr_fill[3]),
    .dr_overrun   (dr_overrun[3]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[31:24]),
    .scan_out     (ch_scan_out[3])
  );

  // Chains are stitched in the layout, so the RTL drives no scan output.
  assign scan_out = '0;

  // ==========================================================================
  // North band: decision returns
  // ==========================================================================

  // Returns qualified by their partition's enable, then CH0 and CH1 through
  // one DIST stage. ret_* is what the reorder and the adaptation see.
  logic [PARTITIONS-1:0]       ret_valid;
  logic [PARTITIONS-1:0]       ret_upper;
  logic [PARTITIONS-1:0][2:0]  ret_word;
  logic [PARTITIONS-1:0][6:0]  ret_block;
  logic [PARTITIONS-1:0][31:0] ret_data;
  logic [PARTITIONS-1:0][5:0]  ret_sample;
  logic [PARTITIONS-1:0]       ret_fill;
  logic [PARTITIONS-1:0]       ret_overrun;
  logic [PARTITIONS-1:0]       stat_ret_valid;

  for (genvar p = 0; p < 2; p++) begin : g_north_pipe
    band_pipe #(
      .VALID_WIDTH (2),
      .DATA_WIDTH  (50)
    ) u_return_pipe (
      .clk       (dist_clk),
      .rst       (dist_rst),
      .clear     (dist_clear),
      .valid_in  ({dr_overrun[p] && region_enable[p], dr_valid[p] && region_enable[p]}),
      .data_in   ({dr_upper[p], dr_word[p], dr_block[p], dr_data[p], dr_sample[p], dr_fill[p]}),
      .valid_out ({ret_overrun[p], ret_valid[p]}),
      .data_out  ({ret_upper[p], ret_word[p], ret_block[p], ret_data[p], ret_sample[p], ret_fill[p]})
    );

    assign stat_ret_valid[p] = ret_valid[p] && region_enable[DIST];
  end

  for (genvar p = 2; p < PARTITIONS; p++) begin : g_north_direct
    assign ret_valid[p]      = dr_valid[p] && region_enable[p];
    assign ret_overrun[p]    = dr_overrun[p] && region_enable[p];
    assign ret_upper[p]      = dr_upper[p];
    assign ret_word[p]       = dr_word[p];
    assign ret_block[p]      = dr_block[p];
    assign ret_data[p]       = dr_data[p];
    assign ret_sample[p]     = dr_sample[p];
    assign ret_fill[p]       = dr_fill[p];
    assign stat_ret_valid[p] = ret_valid[p];
  end

  // ==========================================================================
  // DIST: valid delay, reorder and checker
  // ==========================================================================

  logic        beat_valid;
  logic        beat_first;
  logic        beat_resync;
  logic        word_valid;
  logic [63:0] word_levels;
  logic        word_missing;
  logic        word_resync;
  logic        st_valid;
  logic [63:0] st_tx;
  logic [63:0] st_dec;
  logic [63:0] st_bit_err;
  logic        st_resync;

  valid_delay u_valid_delay (
    .clk         (dist_clk),
    .rst         (dist_rst),
    .clear       (dist_clear),
    .accept      (accept),
    .block_open  (block_open),
    .dec_valid   (dec_valid),
    .beat_valid  (beat_valid),
    .beat_first  (beat_first),
    .beat_resync (beat_resync),
    .dist_idle   (dist_idle)
  );

  reorder u_reorder (
    .clk                (dist_clk),
    .rst                (dist_rst),
    .clear              (dist_clear),
    .dr_valid           (ret_valid),
    .dr_upper           (ret_upper),
    .dr_word            (ret_word),
    .dr_block           (ret_block),
    .dr_data            (ret_data),
    .beat_valid         (beat_valid),
    .beat_first         (beat_first),
    .beat_resync        (beat_resync),
    .word_valid         (word_valid),
    .word_levels        (word_levels),
    .word_missing       (word_missing),
    .word_resync        (word_resync),
    .missing_word_count (missing_word_count)
  );

  pattern_checker u_checker (
    .clk              (dist_clk),
    .rst              (dist_rst),
    .clear            (dist_clear),
    .cfg_pattern      (cfg_pattern),
    .word_valid       (word_valid),
    .word_levels      (word_levels),
    .word_missing     (word_missing),
    .word_resync      (word_resync),
    .dec_valid        (dec_valid),
    .dec_data         (dec_data),
    .dec_err          (dec_err),
    .dec_lock         (dec_lock),
    .st_valid         (st_valid),
    .st_tx            (st_tx),
    .st_dec           (st_dec),
    .st_bit_err       (st_bit_err),
    .st_resync        (st_resync),
    .lock             (lock),
    .lock_lost_toggle (lock_lost_toggle)
  );

  overrun_count u_overrun_count (
    .clk        (dist_clk),
    .rst        (dist_rst),
    .clear      (dist_clear),
    .dr_overrun (ret_overrun),
    .overruns   (overrun_count)
  );

  // ==========================================================================
  // STAT: statistics and adaptation
  // ==========================================================================

  statistics u_statistics (
    .clk                 (stat_clk),
    .rst                 (stat_rst),
    .clear               (stat_clear),
    .st_valid            (st_valid && region_enable[DIST]),
    .st_tx               (st_tx),
    .st_dec              (st_dec),
    .st_bit_err          (st_bit_err),
    .st_resync           (st_resync && region_enable[DIST]),
    .swap_toggle         (swap_toggle),
    .banks_final         (banks_final),
    .hist_rd_toggle      (hist_rd_toggle),
    .hist_rd_bank        (hist_rd_bank),
    .hist_rd_index       (hist_rd_index),
    .active_bank         (active_bank),
    .bank_ready          (bank_ready),
    .stat_drained        (stat_drained),
    .hist_rd_done_toggle (hist_rd_done_toggle),
    .hist_rd_data        (hist_rd_data),
    .live_bank           (live_bank),
    .live_symbols        (live_symbols),
    .live_symbol_errors  (live_symbol_errors),
    .live_bit_errors     (live_bit_errors),
    .live_dropped        (live_dropped),
    .held_symbols        (held_symbols),
    .held_symbol_errors  (held_symbol_errors),
    .held_bit_errors     (held_bit_errors),
    .held_dropped        (held_dropped)
  );

  // The adaptation needs only the levels of beat symbols 30 and 31
  logic [PARTITIONS-1:0][3:0] ret_levels;

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_return_levels
    assign ret_levels[p] = ret_data[p][31:28];
  end

  adaptation u_adaptation (
    .clk           (stat_clk),
    .rst           (stat_rst),
    .clear         (stat_clear),
    .dr_valid      (stat_ret_valid),
    .dr_upper      (ret_upper),
    .dr_fill       (ret_fill),
    .dr_levels     (ret_levels),
    .dr_sample     (ret_sample),
    .cfg_adapt_en  (cfg_adapt_en),
    .cfg_mu        (cfg_mu),
    .meas_run      (meas_run),
    .tgt_wr_toggle (tgt_wr_toggle),
    .tgt_wr_index  (tgt_wr_index),
    .tgt_wr_value  (tgt_wr_value),
    .tgt_valid     (tgt_valid),
    .tgt_index     (tgt_index),
    .tgt_value     (tgt_value),
    .accumulators  (target_accumulators)
  );

endmodule
