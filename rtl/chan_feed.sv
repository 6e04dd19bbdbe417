// ============================================================================
// chan_feed.sv
// Sample SRAM read schedule and per-engine symbol feed
// ============================================================================

module chan_feed
  import amakihi_pkg::*;
(
  input  logic                    clk,
  input  logic                    test_enable,
  input  logic                    clear,
  input  logic [ENGINES-1:0]      engine_start,
  input  logic [ENGINES-1:0]      engine_buffer,
  output logic [3:0]              read_enable,
  output logic [3:0][6:0]         read_address,
  input  logic [3:0][47:0]        read_data,
  output logic [ENGINES-1:0]      smp_valid,
  output logic [ENGINES-1:0][7:0] smp_index,
  output logic [ENGINES-1:0][5:0] smp_value
);

  // Engines are served eight to a group. A group reads the even SRAMs in one
  // 8-cycle frame and the odd ones in the next, and the second group takes
  // the other pair, so the two never meet on a read port.
  localparam int GROUPS = (ENGINES + 7) / 8;

  // Symbol i of a block reaches its engine FEED_DELAY + i cycles after the
  // start. The first read of a block can wait 15 cycles for its SRAM pair,
  // which sets the delay, and three held words then cover the earliest read.
  localparam int         FEED_DELAY = 20;
  localparam logic [4:0] LEAD_LOAD  = 5'(FEED_DELAY - 2);
  localparam logic [4:0] LAST_WORD  = 5'(BLOCK_LEN / 8 - 1);
  localparam logic [7:0] LAST_INDEX = 8'(BLOCK_LEN - 1);

  logic [3:0]               phase;
  logic [ENGINES-1:0]       fetch_active;
  logic [ENGINES-1:0][4:0]  fetch_word;
  logic [ENGINES-1:0]       fetch_buffer;
  logic [GROUPS-1:0]        request_valid;
  logic [GROUPS-1:0][1:0]   request_sram;
  logic [GROUPS-1:0][6:0]   request_address;
  logic [GROUPS-1:0]        return_valid;
  logic [GROUPS-1:0][2:0]   return_engine;
  logic [GROUPS-1:0][47:0]  return_data;
  logic [3:0]               port_enable;
  logic [3:0][6:0]          port_address;

  // ==========================================================================
  // Read schedule
  // ==========================================================================

  // Slot phase: engine phase[2:0] of each group, SRAM parity phase[3]
  always_ff @(posedge clk) begin
    if (clear) begin
      phase <= '0;
    end else begin
      phase <= phase + 4'd1;
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [7:0]      member_active;
    logic [7:0][4:0] member_word;
    logic [7:0]      member_buffer;
    logic [4:0]      word;
    logic [4:0]      place;
    logic [2:0]      row;
    logic [4:0]      slot;
    logic            first_valid;
    logic [2:0]      first_engine;
    logic [1:0]      first_sram;
    logic            second_valid;
    logic [2:0]      second_engine;
    logic [1:0]      second_sram;

    for (genvar j = 0; j < 8; j++) begin : g_member
      if (8 * g + j < ENGINES) begin : g_used
        assign member_active[j] = fetch_active[8 * g + j];
        assign member_word[j]   = fetch_word[8 * g + j];
        assign member_buffer[j] = fetch_buffer[8 * g + j];
      end else begin : g_unused
        assign member_active[j] = 1'b0;
        assign member_word[j]   = '0;
        assign member_buffer[j] = 1'b0;
      end
    end

    // Word n of a block sits at place n + 2: SRAM place[1:0], row place[4:2],
    // and row 6 wraps to row 0 for the tail words.
    assign word  = member_word[phase[2:0]];
    assign place = word + 5'd2;
    assign row   = place[4:2] == 3'd6 ? 3'd0 : place[4:2];
    assign slot  = {1'(g), phase[2:0], member_buffer[phase[2:0]]};

    assign request_valid[g]   = member_active[phase[2:0]] && word[0] == (phase[3] ^ 1'(g));
    assign request_sram[g]    = place[1:0];
    assign request_address[g] = {2'd0, slot} * 7'd6 + {4'd0, row};

    // Read return, two cycles behind the port registers
    always_ff @(posedge clk) begin
      if (clear) begin
        first_valid  <= 1'b0;
        second_valid <= 1'b0;
      end else begin
        first_valid  <= request_valid[g];
        second_valid <= first_valid;
      end
    end

    always_ff @(posedge clk) begin
      first_engine  <= phase[2:0];
      first_sram    <= request_sram[g];
      second_engine <= first_engine;
      second_sram   <= first_sram;
    end

    assign return_valid[g]  = second_valid;
    assign return_engine[g] = second_engine;
    assign return_data[g]   = read_data[second_sram];
  end

  // Port registers at the SRAM inputs
  for (genvar q = 0; q < 4; q++) begin : g_port
    logic [GROUPS-1:0] match;

    for (genvar g = 0; g < GROUPS; g++) begin : g_match
      assign match[g] = request_valid[g] && request_sram[g] == 2'(q);
    end

    assign port_enable[q]  = |match;
    assign port_address[q] = match[0] ? request_address[0] : request_address[GROUPS - 1];

    always_ff @(posedge clk) begin
      if (clear) begin
        read_enable[q] <= 1'b0;
      end else begin
        read_enable[q] <= port_enable[q];
      end
    end

    always_ff @(posedge clk) begin
      if (port_enable[q]) begin
        read_address[q] <= port_address[q];
      end
    end
  end

  // ==========================================================================
  // Per-engine fetch and delivery
  // ==========================================================================

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    localparam int GROUP = e / 8;

    logic        issue;
    logic        finishing;
    logic        active;
    logic [4:0]  word;
    logic        buffer;
    logic        next_valid;
    logic        next_buffer;
    logic        capture;
    logic [1:0]  write_pointer;
    logic [1:0]  read_pointer;
    logic [47:0] store [3];
    logic [47:0] current;
    logic        lead_active;
    logic [4:0]  lead_count;
    logic        lead_done;
    logic        loading;
    logic        valid;
    logic [7:0]  index;
    logic [7:0]  next_index;
    logic [5:0]  value;

    assign fetch_active[e] = active;
    assign fetch_word[e]   = word;
    assign fetch_buffer[e] = buffer;

    // Fetch sequencer. A start while the previous block still has words to
    // read waits in the next-block register, and the slot after word 23 is
    // always the first one its word 0 may take.
    assign issue     = request_valid[GROUP] && phase[2:0] == 3'(e % 8);
    assign finishing = issue && word == LAST_WORD;

    always_ff @(posedge clk) begin
      if (clear) begin
        active     <= 1'b0;
        word       <= '0;
        next_valid <= 1'b0;
      end else begin
        if (engine_start[e] && (!active || finishing)) begin
          active <= 1'b1;
          word   <= '0;
          buffer <= engine_buffer[e];
        end else if (finishing) begin
          active     <= next_valid;
          word       <= '0;
          buffer     <= next_buffer;
          next_valid <= 1'b0;
        end else if (issue) begin
          word <= word + 5'd1;
        end

        if (engine_start[e] && active && !finishing) begin
          next_valid  <= 1'b1;
          next_buffer <= engine_buffer[e];
        end
      end
    end

    // Word store, written in read order
    assign capture = return_valid[GROUP] && return_engine[GROUP] == 3'(e % 8);

    always_ff @(posedge clk) begin
      if (clear) begin
        write_pointer <= '0;
      end else if (capture) begin
        write_pointer <= write_pointer == 2'd2 ? 2'd0 : write_pointer + 2'd1;
      end
    end

    // One local gate a word
    for (genvar k = 0; k < 3; k++) begin : g_entry
      logic        entry_clk;
      logic [47:0] stored;

      clock_gate u_local_gate_store (
        .clk         (clk),
        .enable      (capture && write_pointer == 2'(k)),
        .test_enable (test_enable),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        stored <= return_data[GROUP];
      end

      assign store[k] = stored;
    end

    // Delivery
    always_ff @(posedge clk) begin
      if (clear) begin
        lead_active <= 1'b0;
        lead_count  <= '0;
      end else if (engine_start[e]) begin
        lead_active <= 1'b1;
        lead_count  <= LEAD_LOAD;
      end else if (lead_active) begin
        lead_active <= lead_count != 5'd0;
        lead_count  <= lead_count - 5'd1;
      end
    end

    assign lead_done  = lead_active && lead_count == 5'd0;
    assign loading    = lead_done || (valid && index != LAST_INDEX);
    assign next_index = lead_done ? 8'd0 : index + 8'd1;
    assign current    = store[read_pointer];

    always_ff @(posedge clk) begin
      if (clear) begin
        valid        <= 1'b0;
        index        <= '0;
        read_pointer <= '0;
      end else begin
        valid <= loading;
        if (loading) begin
          index <= next_index;
        end
        if (loading && next_index[2:0] == 3'd7) begin
          read_pointer <= read_pointer == 2'd2 ? 2'd0 : read_pointer + 2'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (loading) begin
        value <= current[6 * next_index[2:0] +: 6];
      end
    end

    assign smp_valid[e] = valid;
    assign smp_index[e] = index;
    assign smp_value[e] = value;
  end

endmodule
