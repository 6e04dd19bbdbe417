--- a/rtl/timebase.sv
+++ b/rtl/timebase.sv
@@ -158,9 +158,30 @@
   logic time_due;
   logic sample_done;
   logic sample_take;
+  logic sample_raise;
 
-  assign sample_done = sample_request && sample_ack_cfg;
-  assign sample_take = sample_done && sample_owed && !sample_wanted && !core_reset;
+  // A cfg reset withdraws a raised request, and the tb_clk side lowers its
+  // acknowledge when it sees that. A request raised just before the reset
+  // may still reach the tb_clk side and be acknowledged after it, later than
+  // a new request could rise, so no request is raised for START_QUIET cycles
+  // after the internal cfg reset (specification 8.5): by then the tb_clk
+  // side has seen the request low, and an acknowledge of the withdrawn
+  // request has fallen and crossed back.
+  localparam int START_QUIET = 20;
+
+  logic [4:0] sample_quiet;
+
+  always_ff @(posedge clk) begin
+    if (cfg_reset) begin
+      sample_quiet <= 5'(START_QUIET);
+    end else if (sample_quiet != '0) begin
+      sample_quiet <= sample_quiet - 1'b1;
+    end
+  end
+
+  assign sample_done  = sample_request && sample_ack_cfg;
+  assign sample_take  = sample_done && sample_owed && !sample_wanted && !core_reset;
+  assign sample_raise = sample_wanted && !sample_request && !sample_ack_cfg && sample_quiet == '0;
 
   always_ff @(posedge clk) begin
     if (cfg_reset) begin
@@ -171,7 +192,7 @@
     end else begin
       if (sample_done) begin
         sample_request <= 1'b0;
-      end else if (sample_wanted && !sample_request && !sample_ack_cfg) begin
+      end else if (sample_raise) begin
         sample_request <= 1'b1;
         sample_wanted  <= 1'b0;
       end
--- a/tb/amakihi_tb.sv
+++ b/tb/amakihi_tb.sv
@@ -3361,6 +3361,145 @@
       fail("the core resets missed the sample's arrival");
   endtask
 
+  // ==========================================================================
+  // Tests: cfg reset against the start-time handshake
+  // ==========================================================================
+
+  // A START in IDLE raises its start-time request at h+4, and a cfg reset of
+  // the minimum length follows its acceptance by 0 to 23 cfg_clk cycles, so
+  // that the reset falls in every phase of the four-phase handshake: request
+  // raised, acknowledge seen, request dropped and acknowledge dropped. The
+  // START's cycle moves against tb_clk by one to three cfg_clk cycles (2 ns
+  // steps of the 6.4 ns tb_clk), and random trials take any delay and phase.
+  // A second START is written 0, 1 or 2 cycles after the cfg reset's release.
+  // Written in the release cycle, it meets the slave still in reset, so its
+  // handshake falls in the first cycle in which a START is accepted.
+  // Its INTERVAL_TIME and its bank's label must be a time count of its own
+  // sample (specification 8.4 and 8.5): registered at a tb_clk edge after its
+  // own request, so later than the count at its acceptance, and no later than
+  // 19.2 ns after the latest cycle at which the request may be raised, which
+  // after a cfg reset is the end of the request's quiet time.
+  localparam int START_QUIET = 20;
+
+  int cfg_reset_trials   = 0;
+  int cfg_reset_accepted = 0;
+  int cfg_reset_phases [16];
+  int cfg_reset_offsets [3];
+
+  task automatic cfg_reset_start_trial(input int delay, input int phase, input int offset);
+    logic [47:0] value;
+    logic [47:0] label;
+    logic [47:0] start_time;
+    logic [47:0] latest_time;
+    logic [31:0] status;
+    logic [31:0] interval;
+    realtime     released;
+    realtime     accepted;
+    realtime     latest;
+    logic [1:0]  resp;
+    int          writes;
+    int          bank;
+    bit          taken;
+    repeat (phase)
+      cfg_slot();
+    // The reset may fall on the START's response, which the slave then
+    // drops (section 8.5), so that response is not judged.
+    writes = host.write_count;
+    fork
+      write_response(ADDR_CTRL, 32'h1, resp);
+      begin
+        while (host.write_count == writes)
+          @(host.write_accepted);
+        repeat (delay)
+          cfg_slot();
+        pulse_resets(1'b0, 1'b1, 1'b0);
+      end
+    join
+    released = $realtime;
+    repeat (offset)
+      cfg_slot();
+    writes = host.write_count;
+    fork
+      write_register(ADDR_CTRL, 32'h1);
+      begin
+        while (host.write_count == writes)
+          @(host.write_accepted);
+        accepted   = $realtime;
+        start_time = tb_time;
+      end
+    join
+    // The request rises at h+4, or after a cfg reset at the end of its quiet
+    // time: START_QUIET cycles after the internal reset, which falls up to
+    // three cycles after the pin. The sample is registered at a tb_clk edge
+    // at most 19.2 ns after the request.
+    latest = accepted + 8.0 * period_ns;
+    if (released + real'(2 * (3 + START_QUIET + 1)) * period_ns > latest)
+      latest = released + real'(2 * (3 + START_QUIET + 1)) * period_ns;
+    latest = latest + 19.2;
+    while ($realtime < latest)
+      cfg_slot();
+    latest_time = tb_time;
+    repeat (20)
+      cfg_slot();
+    read_status(status);
+    read_wide(ADDR_INTERVAL_TIME_LO, value);
+    cfg_reset_trials++;
+    taken = status[1:0] == 2'(STATE_RUNNING);
+    if (!taken) begin
+      if (value !== 48'h0)
+        fail($sformatf("INTERVAL_TIME %012h after a cfg reset %0d cycles into a START and a START ignored",
+                       value, delay));
+    end else begin
+      cfg_reset_accepted++;
+      cfg_reset_offsets[offset]++;
+      cfg_reset_phases[int'((accepted - 0.37) / 0.4) % 16]++;
+      bank = int'(status[4]);
+      check_register(ADDR_INTERVAL, 32'h1, 32'hFFFF_FFFF, "INTERVAL after a cfg reset and a START");
+      read_wide(ADDR_BANK_TIME_LO + 16'(16 * bank), label);
+      read_register(ADDR_BANK_INTERVAL + 16'(16 * bank), interval);
+      if (value <= start_time || value > latest_time)
+        fail($sformatf("INTERVAL_TIME %012h for a START after a cfg reset %0d cycles into a START, sample due after %012h and by %012h",
+                       value, delay, start_time, latest_time));
+      if (label !== value || interval !== 32'h1)
+        fail($sformatf("bank %0d label %0d at %012h for a START after a cfg reset, INTERVAL_TIME %012h",
+                       bank, interval, label, value));
+    end
+    // The measurement ends with the next trial's cfg reset, and the last
+    // one with a cfg reset here.
+    pulse_resets(1'b0, 1'b1, 1'b0);
+    repeat (4)
+      cfg_slot();
+  endtask
+
+  task automatic test_cfg_reset_start();
+    int delay;
+    int phase;
+    for (int i = 0; i < 16; i++)
+      cfg_reset_phases[i] = 0;
+    for (int i = 0; i < 3; i++)
+      cfg_reset_offsets[i] = 0;
+    measurement_reset();
+    pulse_resets(1'b0, 1'b1, 1'b0);
+    repeat (4)
+      cfg_slot();
+    for (delay = 0; delay < 24; delay++)
+      for (phase = 0; phase < 3; phase++)
+        cfg_reset_start_trial(delay, phase, (delay + phase) % 3);
+    for (int trial = 0; trial < 16; trial++)
+      cfg_reset_start_trial(int'($urandom_range(23, 0)), int'($urandom_range(7, 0)), int'($urandom_range(2, 0)));
+    $display("cfg reset start: %0d of %0d STARTs taken, by offset %0d %0d %0d", cfg_reset_accepted,
+             cfg_reset_trials, cfg_reset_offsets[0], cfg_reset_offsets[1], cfg_reset_offsets[2]);
+    $display("cfg reset start: tb_clk phases of the taken STARTs (0.4 ns steps) %p", cfg_reset_phases);
+    // A START written in the release cycle meets the slave still in reset,
+    // so its handshake is the first one after the reset.
+    if (cfg_reset_offsets[0] == 0 || cfg_reset_accepted != cfg_reset_trials)
+      fail("a START written as the cfg reset ends was not taken");
+    foreach (cfg_reset_phases[i])
+      if (cfg_reset_phases[i] == 0)
+        fail($sformatf("no START after a cfg reset at tb_clk phase %0d", i));
+    measurement_reset();
+  endtask
+
   // Tests: over-contract bursts and target tables
   // ==========================================================================
 
@@ -4020,7 +4159,7 @@
       "link_losses", "stat_stopped", "resets", "prbs", "counters", "host", "preamble_stop", "edge_strobes",
       "tb_reset_phase", "start_sample_reset", "overruns", "scrambled", "ready_drain",
       "target_close", "wide_counter", "drop_rates", "region_sequence", "stat_alone", "scan_exit",
-      "region_resets":
+      "region_resets", "cfg_reset_start":
         return 1'b1;
       default: return 1'b0;
     endcase
@@ -4246,6 +4385,16 @@
         test_finished = 1'b1;
       end
     end
+  end
+
+  initial begin
+    forever begin
+      @(test_go);
+      if (test_now == "cfg_reset_start") begin
+        test_cfg_reset_start();
+        test_finished = 1'b1;
+      end
+    end
   end
 
   initial begin
