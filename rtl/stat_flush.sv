// ============================================================================
// stat_flush.sv
// Histogram read-modify-write, bank refresh and host reads
// ============================================================================

module stat_flush (
  input  logic             clk,
  input  logic             rst,
  input  logic             flush_valid,
  input  logic             flush_bank,
  input  logic [7:0]       flush_addr,
  input  logic             swap_take,
  input  logic             swap_bank,
  input  logic             hist_rd_toggle,
  input  logic             hist_rd_bank,
  input  logic [7:0]       hist_rd_index,
  output logic             flush_take,
  output logic             hist_rd_done_toggle,
  output logic [47:0]      hist_rd_data,
  output logic [1:0]       read_busy,
  output logic             init_busy,
  output logic [1:0]       ram_en,
  output logic [1:0]       ram_we,
  output logic [1:0][7:0]  ram_addr,
  output logic [1:0][63:0] ram_wr_data,
  input  logic [1:0][63:0] ram_rd_data
);

  // Word layout: count [47:0], interval tag [55:48], written flag [56]. Init and
  // refresh only clear the flag, so the two macros share one write bus.
  localparam int TAG_LSB = 48;
  localparam int WRITTEN = 56;

  // --------------------------------------------------------------------------
  // Port schedule
  // --------------------------------------------------------------------------

  logic [7:0]      init_addr;
  logic            init_next;
  logic [1:0][7:0] interval_tag;
  logic [1:0]      refresh_now;
  logic [1:0]      refresh_next;

  logic            read1_valid;
  logic            read1_bank;
  logic [7:0]      read1_addr;
  logic            read2_valid;
  logic            read2_bank;
  logic [7:0]      read2_addr;
  logic            write_valid;
  logic            write_bank;
  logic [7:0]      write_addr;
  logic [63:0]     read_word;
  logic            read_fresh;
  logic [47:0]     read_value;
  logic [5:0]      read_full;

  logic            host_copy;
  logic            host_pending;
  logic            host_bank;
  logic [7:0]      host_index;
  logic            host_seen;
  logic            host_now;
  logic            host_bank_now;
  logic [7:0]      host_index_now;
  logic            host1_valid;
  logic            host2_valid;
  logic [7:0]      host2_tag;

  logic            host_go;

  assign init_next = init_busy & (init_addr != 8'hFF);

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      refresh_next[b] = swap_take & (swap_bank == 1'(b)) & ~init_next;
    end
  end

  assign host_seen      = hist_rd_toggle ^ host_copy;
  assign host_now       = host_pending | host_seen;
  assign host_bank_now  = host_seen ? hist_rd_bank : host_bank;
  assign host_index_now = host_seen ? hist_rd_index : host_index;

  // A read may pair with the one before it (READ, READ, WRITE, WRITE) unless both hit one word
  assign flush_take = flush_valid
                    & ~init_next
                    & ~refresh_next[flush_bank]
                    & ~(read2_valid & (read2_bank == flush_bank))
                    & ~(read1_valid & (read1_bank == flush_bank) & (read1_addr == flush_addr))
                    & ~(host_now & (host_bank_now == flush_bank));

  // A host read waits for every read-modify-write of its bank to finish
  assign host_go = host_now
                 & ~init_next
                 & ~refresh_next[host_bank_now]
                 & ~(read1_valid & (read1_bank == host_bank_now))
                 & ~(read2_valid & (read2_bank == host_bank_now));

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      read_busy[b] = (read1_valid & (read1_bank == 1'(b))) | (read2_valid & (read2_bank == 1'(b)));
    end
  end

  // --------------------------------------------------------------------------
  // Pipeline registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      init_busy    <= 1'b1;
      init_addr    <= '0;
      interval_tag <= '0;
      refresh_now  <= '0;
      read1_valid  <= 1'b0;
      read2_valid  <= 1'b0;
      write_valid  <= 1'b0;
      host_copy    <= hist_rd_toggle;
      host_pending <= 1'b0;
      host1_valid  <= 1'b0;
      host2_valid  <= 1'b0;
    end else begin
      if (init_busy) begin
        init_addr <= init_addr + 8'd1;
        init_busy <= init_next;
      end
      for (int b = 0; b < 2; b++) begin
        if (swap_take && swap_bank == 1'(b)) begin
          interval_tag[b] <= interval_tag[b] + 8'd1;
        end
      end
      refresh_now  <= refresh_next;
      read1_valid  <= flush_take;
      read2_valid  <= read1_valid;
      write_valid  <= read2_valid;
      host_copy    <= hist_rd_toggle;
      host_pending <= host_now & ~host_go;
      host1_valid  <= host_go;
      host2_valid  <= host1_valid;
    end
  end

  always_ff @(posedge clk) begin
    read1_bank <= flush_bank;
    read1_addr <= flush_addr;
    read2_bank <= read1_bank;
    read2_addr <= read1_addr;
    write_bank <= read2_bank;
    write_addr <= read2_addr;
    read_value   <= read_fresh ? read_word[47:0] : 48'd0;
    for (int j = 0; j < 6; j++) begin
      read_full[j] <= read_fresh & (&read_word[12+6*j +: 6]);
    end
    host_bank  <= host_bank_now;
    host_index <= host_index_now;
    host2_tag  <= interval_tag[host_bank];
  end

  // --------------------------------------------------------------------------
  // Read-modify-write sum
  // --------------------------------------------------------------------------

  logic [12:0] low_sum;
  logic [5:0]  block_carry;
  logic        carry;
  logic [47:0] flush_sum;
  logic [55:0] write_word;

  // A word from an earlier interval counts as zero, which replaces a clearing pass
  assign read_word  = read2_bank ? ram_rd_data[1] : ram_rd_data[0];
  assign read_fresh = read_word[WRITTEN] & (read_word[TAG_LSB +: 8] == interval_tag[read2_bank]);
  assign low_sum    = {1'b0, read_value[11:0]} + 13'd1;

  // Block carries from full flags taken at the read, as in the counters
  always_comb begin
    carry = low_sum[12];
    for (int j = 0; j < 6; j++) begin
      block_carry[j] = carry;
      carry          = carry & read_full[j];
    end
    flush_sum[11:0] = low_sum[11:0];
    for (int j = 0; j < 6; j++) begin
      flush_sum[12+6*j +: 6] = read_value[12+6*j +: 6] + 6'(block_carry[j]);
    end
  end

  assign write_word = {interval_tag[write_bank], flush_sum};

  // --------------------------------------------------------------------------
  // Macro ports
  // --------------------------------------------------------------------------

  logic [1:0] write_flush;
  logic [1:0] read_flush;
  logic [1:0] read_host;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      write_flush[b] = write_valid & (write_bank == 1'(b));
      read_flush[b]  = read1_valid & (read1_bank == 1'(b));
      read_host[b]   = host1_valid & (host_bank == 1'(b));
      ram_en[b]      = init_busy | refresh_now[b] | write_flush[b] | read_flush[b] | read_host[b];
      ram_we[b]      = init_busy | refresh_now[b] | write_flush[b];
      if (init_busy) begin
        ram_addr[b] = init_addr;
      end else if (refresh_now[b]) begin
        ram_addr[b] = interval_tag[b];
      end else if (write_flush[b]) begin
        ram_addr[b] = write_addr;
      end else if (read_flush[b]) begin
        ram_addr[b] = read1_addr;
      end else begin
        ram_addr[b] = host_index;
      end
      ram_wr_data[b] = {7'd0, write_flush[b], write_word};
    end
  end

  // --------------------------------------------------------------------------
  // Host read result
  // --------------------------------------------------------------------------

  logic [63:0] host_word;
  logic        host_fresh;

  assign host_word  = host_bank ? ram_rd_data[1] : ram_rd_data[0];
  assign host_fresh = host_word[WRITTEN] & (host_word[TAG_LSB +: 8] == host2_tag);

  always_ff @(posedge clk) begin
    if (rst) begin
      hist_rd_done_toggle <= hist_rd_toggle;
      hist_rd_data        <= '0;
    end else if (host2_valid) begin
      hist_rd_done_toggle <= ~hist_rd_done_toggle;
      hist_rd_data        <= host_fresh ? host_word[47:0] : 48'd0;
    end
  end

endmodule
