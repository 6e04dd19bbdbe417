// ============================================================================
// stat_queue.sv
// Queue of beats with events and their event walk
// ============================================================================

module stat_queue #(
  parameter int DEPTH  = 4,
  parameter int EVENTS = 8
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        entry_push,
  input  logic        entry_bank,
  input  logic        entry_beat,
  input  logic [63:0] entry_tx,
  input  logic [63:0] entry_dec,
  input  logic [1:0]  entry_previous,
  input  logic        entry_carry,
  input  logic        entry_resync,
  input  logic [6:0]  entry_burst_length,
  input  logic        entry_gap_valid,
  input  logic [5:0]  entry_gap_length,
  input  logic [31:0] entry_places,
  input  logic        codeword_push,
  input  logic        codeword_bank,
  input  logic [5:0]  codeword_bin,
  input  logic        flush_take,
  output logic        flush_valid,
  output logic        flush_bank,
  output logic [7:0]  flush_addr,
  output logic        queue_full,
  output logic        codeword_full,
  output logic        queue_empty,
  output logic [1:0]  queue_holds
);

  typedef struct packed {
    logic        bank;
    logic        beat;
    logic        carry;
    logic        resync;
    logic [6:0]  burst_length;
    logic        gap_valid;
    logic [5:0]  gap_length;
    logic [1:0]  previous;
    logic [63:0] tx;
    logic [63:0] dec;
  } entry_t;

  localparam logic [1:0] KIND_ERROR    = 2'b00;
  localparam logic [1:0] KIND_BURST    = 2'b01;
  localparam logic [1:0] KIND_GAP      = 2'b10;
  localparam logic [1:0] KIND_CODEWORD = 2'b11;

  localparam int POINTER = $clog2(EVENTS);

  // --------------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------------

  function automatic logic [31:0] lowest_one(input logic [31:0] value);
    logic [3:0]  group_any;
    logic [3:0]  group_before;
    logic        seen;
    logic [31:0] result;
    for (int g = 0; g < 4; g++) begin
      group_any[g] = |value[8*g +: 8];
    end
    group_before[0] = 1'b0;
    for (int g = 1; g < 4; g++) begin
      group_before[g] = group_before[g-1] | group_any[g-1];
    end
    for (int g = 0; g < 4; g++) begin
      seen = group_before[g];
      for (int j = 0; j < 8; j++) begin
        result[8*g+j] = value[8*g+j] & ~seen;
        seen = seen | value[8*g+j];
      end
    end
    return result;
  endfunction

  function automatic logic [4:0] encode(input logic [31:0] one_hot);
    logic [4:0] result;
    result = '0;
    for (int s = 0; s < 32; s++) begin
      result = result | ({5{one_hot[s]}} & s[4:0]);
    end
    return result;
  endfunction

  function automatic logic [2:0] short_length(input logic [4:0] value);
    logic [2:0] result;
    result = '0;
    for (int i = 0; i < 5; i++) begin
      if (value[i]) begin
        result = 3'(i + 1);
      end
    end
    return result;
  endfunction

  // Symbols with an event: every error, and the first clean symbol after one
  function automatic logic [31:0] places(input entry_t entry);
    logic [63:0] tx;
    logic [63:0] dec;
    logic [31:0] wrong;
    tx  = entry.tx;
    dec = entry.dec;
    for (int s = 0; s < 32; s++) begin
      wrong[s] = entry.beat & (tx[2*s +: 2] != dec[2*s +: 2]);
    end
    return wrong | {wrong[30:0], entry.carry};
  endfunction

  // --------------------------------------------------------------------------
  // Beat slots
  // --------------------------------------------------------------------------

  // The beat being walked sits in the head register, so the walk reads
  // fixed flip-flops. The others wait in a ring of DEPTH - 1 entries.
  localparam int WAITING = DEPTH - 1;
  localparam int RING    = $clog2(WAITING);

  entry_t               entry_in;
  entry_t               head;
  logic                 head_valid;
  entry_t [WAITING-1:0] ring;
  logic [WAITING-1:0]   ring_valid;
  logic [RING-1:0]      ring_read;
  logic [RING-1:0]      ring_write;
  logic                 ring_empty;
  logic                 head_from_ring;
  logic                 head_from_entry;
  logic                 ring_push;
  logic                 pop;
  logic                 finished;

  // Fields in the order of entry_t
  assign entry_in = {
    entry_bank,
    entry_beat,
    entry_carry,
    entry_resync,
    entry_burst_length,
    entry_gap_valid,
    entry_gap_length,
    entry_previous,
    entry_tx,
    entry_dec
  };

  // A beat that finished its walk leaves at the end of this cycle, so its
  // place is already free for a new one
  assign queue_full      = (&ring_valid) & ~finished;
  assign ring_empty      = ~|ring_valid;
  assign head_from_ring  = pop & ~ring_empty;
  assign head_from_entry = entry_push & ring_empty & (pop | ~head_valid);
  assign ring_push       = entry_push & ~head_from_entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      ring_valid <= '0;
      ring_read  <= '0;
      ring_write <= '0;
    end else begin
      if (head_from_ring || head_from_entry) begin
        head_valid <= 1'b1;
      end else if (pop) begin
        head_valid <= 1'b0;
      end
      if (head_from_ring) begin
        ring_valid[ring_read] <= 1'b0;
        ring_read             <= (32'(ring_read) == WAITING - 1) ? '0 : ring_read + 1'b1;
      end
      if (ring_push) begin
        ring_valid[ring_write] <= 1'b1;
        ring_write             <= (32'(ring_write) == WAITING - 1) ? '0 : ring_write + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_from_ring) begin
      head <= ring[ring_read];
    end else if (head_from_entry) begin
      head <= entry_in;
    end
    if (ring_push) begin
      ring[ring_write] <= entry_in;
    end
  end

  // --------------------------------------------------------------------------
  // Walk of the head beat
  // --------------------------------------------------------------------------

  logic [63:0] head_tx;
  logic [63:0] head_dec;
  logic [31:0] error;
  logic [31:0] error_before;
  logic [31:0] rise;
  logic [31:0] fall;
  logic [31:0] remaining;
  logic [31:0] pick;
  logic [4:0]  position;
  logic        resync_done;
  logic        owed;
  logic [5:0]  owed_bin;
  logic        rise_seen;
  logic        burst_seen;
  logic [4:0]  last_rise;
  logic [4:0]  last_fall;

  assign head_tx  = head.tx;
  assign head_dec = head.dec;

  always_comb begin
    for (int s = 0; s < 32; s++) begin
      error[s] = head.beat & (head_tx[2*s +: 2] != head_dec[2*s +: 2]);
    end
  end

  assign error_before = {error[30:0], head.carry};
  assign rise         = error & ~error_before;
  assign fall         = ~error & error_before;
  assign pick         = lowest_one(remaining);
  assign position     = encode(pick);

  // Step kinds: the resync burst first, then each symbol with an event in
  // order. A rise with a gap gives the gap first and owes its error event
  // to the next step, so the walk of the places never waits on the kind.
  logic place_step;
  logic resync_step;
  logic at_rise;
  logic at_fall;
  logic gap_step;
  logic burst_step;
  logic last_step;
  logic walk_valid;

  assign resync_step = ~owed & head.resync & ~resync_done;
  assign place_step  = ~owed & ~resync_step;
  assign at_rise     = |(pick & rise);
  assign at_fall     = |(pick & fall);
  assign gap_step    = place_step & at_rise & (rise_seen | head.gap_valid);
  assign burst_step  = resync_step | (place_step & at_fall);
  assign walk_valid  = head_valid & ~finished;

  always_comb begin
    if (place_step) begin
      last_step = ~gap_step & ((remaining & ~pick) == '0);
    end else begin
      last_step = remaining == '0;
    end
  end

  logic [1:0] tx_pick;
  logic [1:0] tx_previous;
  logic [1:0] dec_pick;
  logic [5:0] error_bin;

  always_comb begin
    tx_pick     = '0;
    tx_previous = '0;
    dec_pick    = '0;
    for (int s = 0; s < 32; s++) begin
      tx_pick  = tx_pick | ({2{pick[s]}} & head_tx[2*s +: 2]);
      dec_pick = dec_pick | ({2{pick[s]}} & head_dec[2*s +: 2]);
      if (s == 0) begin
        tx_previous = tx_previous | ({2{pick[s]}} & head.previous);
      end else begin
        tx_previous = tx_previous | ({2{pick[s]}} & head_tx[2*s-2 +: 2]);
      end
    end
  end

  assign error_bin = {tx_previous, tx_pick, dec_pick};

  // --------------------------------------------------------------------------
  // Step register
  // --------------------------------------------------------------------------

  // A step holds its kind and either a finished value (error bin, codeword
  // bin, or a length carried from earlier beats) or the position and the
  // last rise or fall before it. The lengths are formed a cycle later.
  logic             codeword_valid;
  logic             codeword_held_bank;
  logic [5:0]       codeword_held_bin;
  logic             staged;
  logic             staged_bank;
  logic [1:0]       staged_kind;
  logic             staged_carried;
  logic [6:0]       staged_value;
  logic [4:0]       staged_position;
  logic [4:0]       staged_base;
  logic             room;
  logic             take_codeword;
  logic             take_walk;
  logic             walk_end;
  logic [POINTER:0] event_count;

  // A held codeword event goes first, because the next one comes 85 beats
  // later and a walk can last longer than that at high error rates
  assign room          = 32'(event_count) + 32'(staged) < EVENTS;
  assign take_codeword = room & codeword_valid;
  assign take_walk     = room & ~codeword_valid & walk_valid;
  assign walk_end      = take_walk & last_step;
  assign codeword_full = codeword_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      staged         <= 1'b0;
      codeword_valid <= 1'b0;
    end else begin
      staged <= take_codeword | take_walk;
      if (take_codeword) begin
        codeword_valid <= 1'b0;
      end else if (codeword_push) begin
        codeword_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (codeword_push) begin
      codeword_held_bank <= codeword_bank;
      codeword_held_bin  <= codeword_bin;
    end
    if (take_codeword) begin
      staged_bank    <= codeword_held_bank;
      staged_kind    <= KIND_CODEWORD;
      staged_carried <= 1'b1;
      staged_value   <= {1'b0, codeword_held_bin};
    end else if (take_walk) begin
      staged_bank     <= head.bank;
      staged_position <= position;
      if (burst_step) begin
        staged_kind    <= KIND_BURST;
        staged_carried <= ~burst_seen;
        staged_value   <= head.burst_length;
        staged_base    <= last_rise;
      end else if (gap_step) begin
        staged_kind    <= KIND_GAP;
        staged_carried <= ~rise_seen;
        staged_value   <= {1'b0, head.gap_length};
        staged_base    <= last_fall;
      end else begin
        staged_kind    <= KIND_ERROR;
        staged_carried <= 1'b1;
        staged_value   <= {1'b0, owed ? owed_bin : error_bin};
      end
    end
  end

  // The next beat moves up in the cycle after a beat's last step, which
  // keeps the walk logic out of the enables of the slot registers
  always_ff @(posedge clk) begin
    if (rst) begin
      finished <= 1'b0;
    end else begin
      finished <= walk_end;
    end
  end

  assign pop = finished;

  // Each beat that reaches the head brings its own set of event places
  always_ff @(posedge clk) begin
    if (head_from_entry) begin
      remaining <= entry_places;
    end else if (head_from_ring) begin
      remaining <= places(ring[ring_read]);
    end else if (take_walk && place_step) begin
      remaining <= remaining & ~pick;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || walk_end) begin
      resync_done <= 1'b0;
      owed        <= 1'b0;
      rise_seen   <= 1'b0;
      burst_seen  <= 1'b0;
    end else if (take_walk) begin
      owed <= gap_step;
      if (resync_step) begin
        resync_done <= 1'b1;
      end
      if (burst_step) begin
        burst_seen <= 1'b1;
      end
      if (place_step && at_rise) begin
        rise_seen <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_walk && gap_step) begin
      owed_bin <= error_bin;
    end
    if (take_walk && place_step) begin
      if (at_fall) begin
        last_fall <= position;
      end
      if (at_rise) begin
        last_rise <= position;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Histogram address of the step
  // --------------------------------------------------------------------------

  logic [6:0] burst_length;
  logic [5:0] burst_bin;
  logic [5:0] gap_length;
  logic [5:0] gap_bin;
  logic [7:0] staged_addr;

  assign burst_length = staged_carried ? staged_value : 7'(staged_position - staged_base);
  assign burst_bin    = (burst_length >= 7'd64) ? 6'd63 : 6'(burst_length - 7'd1);
  assign gap_length   = staged_carried ? staged_value[5:0] : 6'(short_length(staged_position - staged_base));
  assign gap_bin      = gap_length - 6'd1;

  always_comb begin
    case (staged_kind)
      KIND_BURST: staged_addr = {KIND_BURST, burst_bin};
      KIND_GAP:   staged_addr = {KIND_GAP, gap_bin};
      default:    staged_addr = {staged_kind, staged_value[5:0]};
    endcase
  end

  // --------------------------------------------------------------------------
  // Event queue
  // --------------------------------------------------------------------------

  // The walk runs at up to one event a cycle, twice the flush rate, so a
  // beat leaves its slot early and its events wait here in 9 bits each
  logic [EVENTS-1:0]      event_held;
  logic [EVENTS-1:0]      event_bank;
  logic [EVENTS-1:0][7:0] event_addr;
  logic [POINTER-1:0]     event_read;
  logic [POINTER-1:0]     event_write;

  assign flush_valid = event_count != '0;
  assign flush_bank  = event_bank[event_read];
  assign flush_addr  = event_addr[event_read];

  always_ff @(posedge clk) begin
    if (rst) begin
      event_held  <= '0;
      event_read  <= '0;
      event_write <= '0;
      event_count <= '0;
    end else begin
      if (flush_take) begin
        event_held[event_read] <= 1'b0;
        event_read             <= event_read + 1'b1;
      end
      if (staged) begin
        event_held[event_write] <= 1'b1;
        event_write             <= event_write + 1'b1;
      end
      event_count <= event_count + (POINTER+1)'(staged) - (POINTER+1)'(flush_take);
    end
  end

  always_ff @(posedge clk) begin
    if (staged) begin
      event_bank[event_write] <= staged_bank;
      event_addr[event_write] <= staged_addr;
    end
  end

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------

  assign queue_empty = ~head_valid & ~staged & ~flush_valid & ~codeword_valid;

  // The ring holds a beat only while the head register does
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      queue_holds[b] = (head_valid & (head.bank == 1'(b)))
                     | (staged & (staged_bank == 1'(b)))
                     | (codeword_valid & (codeword_held_bank == 1'(b)));
      for (int k = 0; k < WAITING; k++) begin
        queue_holds[b] = queue_holds[b] | (ring_valid[k] & (ring[k].bank == 1'(b)));
      end
      for (int k = 0; k < EVENTS; k++) begin
        queue_holds[b] = queue_holds[b] | (event_held[k] & (event_bank[k] == 1'(b)));
      end
    end
  end

endmodule
