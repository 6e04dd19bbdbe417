// ============================================================================
// reorder.sv
// Decision reorder SRAMs and beat-ordered word read
// ============================================================================

module reorder
  import amakihi_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        clear,
  input  logic [PARTITIONS-1:0]       dr_valid,
  input  logic [PARTITIONS-1:0]       dr_upper,
  input  logic [PARTITIONS-1:0][2:0]  dr_word,
  input  logic [PARTITIONS-1:0][6:0]  dr_block,
  input  logic [PARTITIONS-1:0][31:0] dr_data,
  input  logic                        beat_valid,
  input  logic                        beat_first,
  input  logic                        beat_resync,
  output logic                        word_valid,
  output logic [63:0]                 word_levels,
  output logic                        word_missing,
  output logic                        word_resync,
  output logic [31:0]                 missing_word_count
);

  localparam int MEMORIES = 2 * PARTITIONS;

  // Returns are dropped for this many cycles after a reset or clear. A
  // partition stopped mid-block sends stale halves until its own registered
  // sw_clear lands, and those must not set tags of the new measurement.
  localparam int QUIET = 16;

  logic [4:0]                  quiet;
  logic [PARTITIONS-1:0]       return_valid;
  logic [PARTITIONS-1:0]       return_upper;
  logic [PARTITIONS-1:0][2:0]  return_word;
  logic [PARTITIONS-1:0][6:0]  return_block;
  logic [PARTITIONS-1:0][31:0] return_data;
  logic [PARTITIONS-1:0]       tag_write;
  logic [PARTITIONS-1:0][4:0]  tag_slot;
  logic [PARTITIONS-1:0][1:0]  tag_epoch;
  logic [PARTITIONS-1:0][2:0]  tag_count;

  logic                        read_valid;
  logic                        read_resync;
  logic [8:0]                  read_block;
  logic [2:0]                  read_word;
  logic [2:0]                  read_memory;
  logic [6:0]                  read_addr;
  logic [6:0]                  read_tag;

  logic                        fetch_valid;
  logic                        fetch_resync;
  logic [2:0]                  fetch_memory;
  logic [1:0]                  fetch_epoch;
  logic [2:0]                  fetch_word;
  logic [1:0]                  stored_epoch;
  logic [2:0]                  stored_count;
  logic                        fetch_present;
  logic [MEMORIES-1:0][63:0]   memory_data;
  logic                        missing_low_full;

  // ==========================================================================
  // Return registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      quiet <= 5'(QUIET);
    end else if (quiet != 5'd0) begin
      quiet <= quiet - 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    return_upper <= dr_upper;
    return_word  <= dr_word;
    return_block <= dr_block;
    return_data  <= dr_data;
    if (rst || clear || quiet != 5'd0) begin
      return_valid <= '0;
    end else begin
      return_valid <= dr_valid;
    end
  end

  // ==========================================================================
  // Tags
  // ==========================================================================

  // An upper half completes its word, so it marks words 0 to w as written.
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_tag_write
    assign tag_write[p] = return_valid[p] && return_upper[p];
    assign tag_slot[p]  = return_block[p][4:0];
    assign tag_epoch[p] = return_block[p][6:5];
    assign tag_count[p] = return_word[p] + 3'd1;
  end

  reorder_tags u_tags (
    .clk         (clk),
    .rst         (rst),
    .clear       (clear),
    .write_valid (tag_write),
    .write_slot  (tag_slot),
    .write_epoch (tag_epoch),
    .write_count (tag_count),
    .read_index  (read_tag),
    .read_epoch  (stored_epoch),
    .read_count  (stored_count)
  );

  // ==========================================================================
  // Reorder SRAMs
  // ==========================================================================

  // Partition p owns SRAMs 2p and 2p+1, chosen by bit 0 of the block tag.
  // Each SRAM holds 16 blocks of 8 words, of which words 0 to 4 are used.
  assign read_memory = {read_block[1:0], read_block[2]};
  assign read_addr   = {read_block[6:3], read_word};
  assign read_tag    = {read_block[1:0], read_block[6:2]};

  for (genvar m = 0; m < MEMORIES; m++) begin : g_memory
    localparam int P = m / 2;

    logic        write_enable;
    logic [63:0] write_mask;

    assign write_enable = return_valid[P] && return_block[P][0] == 1'(m % 2);
    assign write_mask   = return_upper[P] ? {{32{1'b1}}, {32{1'b0}}} : {{32{1'b0}}, {32{1'b1}}};

    sram_128x64_2p u_sram (
      .clk     (clk),
      .wr_en   (write_enable),
      .wr_addr ({return_block[P][4:1], return_word[P]}),
      .wr_data ({2{return_data[P]}}),
      .wr_mask (write_mask),
      .rd_en   (read_valid && read_memory == 3'(m)),
      .rd_addr (read_addr),
      .rd_data (memory_data[m])
    );
  end

  // ==========================================================================
  // Read order
  // ==========================================================================

  // read_block starts at all ones so that the first block after a clear is 0.
  always_ff @(posedge clk) begin
    read_resync <= beat_resync;
    if (rst || clear) begin
      read_valid <= 1'b0;
      read_block <= '1;
      read_word  <= 3'd0;
    end else begin
      read_valid <= beat_valid;
      if (beat_valid && beat_first) begin
        read_block <= read_block + 9'd1;
        read_word  <= 3'd0;
      end else if (beat_valid) begin
        read_word <= read_word + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    fetch_resync <= read_resync;
    fetch_memory <= read_memory;
    fetch_epoch  <= read_block[8:7];
    fetch_word   <= read_word;
    if (rst || clear) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= read_valid;
    end
  end

  // ==========================================================================
  // Word select and presence
  // ==========================================================================

  assign fetch_present = stored_epoch == fetch_epoch && stored_count > fetch_word;

  always_ff @(posedge clk) begin
    word_levels <= memory_data[fetch_memory];
    word_resync <= fetch_resync;
    if (rst || clear) begin
      word_valid   <= 1'b0;
      word_missing <= 1'b0;
    end else begin
      word_valid   <= fetch_valid;
      word_missing <= fetch_valid && !fetch_present;
    end
  end

  // ==========================================================================
  // Missing-word count
  // ==========================================================================

  // The upper half steps on a registered flag that the lower half is all
  // ones, so no carry chain is longer than 16 bits.
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      missing_low_full   <= 1'b0;
      missing_word_count <= '0;
    end else if (word_missing) begin
      missing_low_full         <= missing_word_count[15:0] == 16'hFFFE;
      missing_word_count[15:0] <= missing_word_count[15:0] + 16'd1;
      if (missing_low_full) begin
        missing_word_count[31:16] <= missing_word_count[31:16] + 16'd1;
      end
    end
  end

endmodule
