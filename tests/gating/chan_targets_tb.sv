// ============================================================================
// chan_targets_tb.sv
// Target file against a model, index and value changing freely
// ============================================================================

// The top holds tgt_index and tgt_value between updates, so its bench never
// shows whether the file loads only with tgt_valid. Here both change in every
// cycle and tgt_valid is high in about one cycle in eight.
module chan_targets_tb;

  localparam int CYCLES = 20000;

  logic        clk = 1'b0;
  logic        test_enable = 1'b0;
  logic        tgt_valid = 1'b0;
  logic [3:0]  tgt_index = '0;
  logic [5:0]  tgt_value = '0;
  logic [95:0] targets;

  logic [5:0]  model [16];
  logic        pin_valid;
  logic [3:0]  pin_index;
  logic [5:0]  pin_value;
  logic [95:0] expected;
  int          errors = 0;
  int          updates = 0;

  always #0.5 clk = ~clk;

  chan_targets dut (
    .clk         (clk),
    .test_enable (test_enable),
    .tgt_valid   (tgt_valid),
    .tgt_index   (tgt_index),
    .tgt_value   (tgt_value),
    .targets     (targets)
  );

  // Model: pin registers, then the file
  always_ff @(posedge clk) begin
    pin_valid <= tgt_valid;
    pin_index <= tgt_index;
    pin_value <= tgt_value;
    if (pin_valid) begin
      model[pin_index] <= pin_value;
    end
  end

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      expected[6*i +: 6] = model[i];
    end
  end

  // Stimulus and check
  initial begin
    for (int i = 0; i < 16; i++) begin
      @(negedge clk);
      tgt_valid = 1'b1;
      tgt_index = 4'(i);
      tgt_value = 6'($urandom);
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      if (cycle > 2 && targets !== expected) begin
        errors++;
        if (errors <= 5) begin
          $display("cycle %0d: targets %h, expected %h", cycle, targets, expected);
        end
      end
      tgt_valid = $urandom_range(7) == 0;
      tgt_index = 4'($urandom);
      tgt_value = 6'($urandom);
      updates += int'(tgt_valid);
    end

    $display("%0d cycles, %0d updates, %0d cycles wrong", CYCLES, updates, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
