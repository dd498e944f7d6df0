diff --git a/design.json b/design.json
index 7bff361..9167c8d 100644
--- a/design.json
+++ b/design.json
@@ -27,7 +27,7 @@
     "data": [],
     "seconds": 40,
     "plusargs": ["+test=workload", "+test=discard", "+test=races", "+test=counterexamples",
-                 "+test=errors", "+test=registers", "+test=resets", "+test=clock_gates",
+                 "+test=errors", "+test=registers", "+test=resets", "+test=clock_gates", "+test=bringup",
                  "+test=random +seed=1", "+test=random +seed=2", "+test=random +seed=3"]
   },
   "spec": "doc/interface.rst",
diff --git a/rtl/cqm_regs.sv b/rtl/cqm_regs.sv
index d9c78b1..07b4819 100644
--- a/rtl/cqm_regs.sv
+++ b/rtl/cqm_regs.sv
@@ -54,6 +54,7 @@ module cqm_regs #(
 
     localparam int PROFILE_BITS = $clog2(PROFILES);
     localparam int GROUPS = (PROFILES + 3) / 4;
+    localparam logic [11:0] REVISION = 12'd1;
 
     // AHB slave
     logic                    take_transfer;
@@ -316,7 +317,7 @@ module cqm_regs #(
     // Select the read word
     always_comb begin
         case (access_address)
-            10'd0: fixed_word = {12'd0, 12'd2048, 8'(PROFILES)};
+            10'd0: fixed_word = {REVISION, 12'd2048, 8'(PROFILES)};
             10'd1: fixed_word = {20'd0, free_count};
             10'd2: fixed_word = {28'd0, irq_status};
             10'd3: fixed_word = {28'd0, irq_enable};
@@ -459,6 +460,12 @@ module cqm_regs #(
         logic [31:0] mid_value;
         logic [31:0] purged_value;
 
+        // Profile 0 resets to bring-up thresholds, so that every circuit
+        // queues cells before software has written a profile.
+        localparam logic [9:0] EARLY_RESET = (p == 0) ? 10'd48 : 10'd0;
+        localparam logic [9:0] EARLY_CLP1_RESET = (p == 0) ? 10'd32 : 10'd0;
+        localparam logic [9:0] LIMIT_RESET = (p == 0) ? 10'd64 : 10'd0;
+
         assign event_hit[p] = event_valid & (event_profile == 5'(p));
 
         // Count; a count in the cycle of a clearing write is kept
@@ -483,9 +490,9 @@ module cqm_regs #(
 
         always_ff @(posedge bank_clk[p] or negedge rst_n) begin
             if (!rst_n) begin
-                early_value <= 10'd0;
-                early_clp1_value <= 10'd0;
-                limit_value <= 10'd0;
+                early_value <= EARLY_RESET;
+                early_clp1_value <= EARLY_CLP1_RESET;
+                limit_value <= LIMIT_RESET;
                 occupancy_value <= 12'd0;
                 start_value <= 32'd0;
                 mid_value <= 32'd0;
diff --git a/tb/cqm_counter_tb.sv b/tb/cqm_counter_tb.sv
index 6300802..4a64aa7 100644
--- a/tb/cqm_counter_tb.sv
+++ b/tb/cqm_counter_tb.sv
@@ -255,7 +255,7 @@ module cqm_counter_tb;
             purged_expected[p] = purged_preset(p);
             occupancy_expected[p] = 0;
         end
-        reg_expect(REG_INFO, 32'(PROFILES) | (32'd2048 << 8), "INFO");
+        reg_expect(REG_INFO, 32'(PROFILES) | (32'd2048 << 8) | (32'd1 << 20), "INFO");
 
         // Give each profile its own circuit and a limit of LIMIT cells
         $display("counters: profile thresholds and circuits");
diff --git a/tb/cqm_model_pkg.sv b/tb/cqm_model_pkg.sv
index 6ca0288..7af1868 100644
--- a/tb/cqm_model_pkg.sv
+++ b/tb/cqm_model_pkg.sv
@@ -7,6 +7,13 @@ package cqm_model_pkg;
   localparam int PROFILES = 24;
   localparam int unsigned COUNT_MAX = 32'hFFFF_FFFF;
   localparam int unsigned HEADER_ERRORS_MAX = 32'hFFFF;
+  localparam int unsigned REVISION = 1;
+  localparam int unsigned INFO_WORD = (REVISION << 20) | (CELLS << 8) | PROFILES;
+
+  // Bring-up thresholds of profile 0 at reset
+  localparam int unsigned RESET_EARLY = 48;
+  localparam int unsigned RESET_EARLY_CLP1 = 32;
+  localparam int unsigned RESET_LIMIT = 64;
 
   // Register offsets
   localparam int unsigned REG_INFO = 12'h000;
@@ -152,9 +159,9 @@ package cqm_model_pkg;
       last_frame_tail_known[c] = 0;
     end
     for (int p = 0; p < PROFILES; p++) begin
-      early[p] = 0;
-      early_clp1[p] = 0;
-      limit[p] = 0;
+      early[p] = p == 0 ? RESET_EARLY : 0;
+      early_clp1[p] = p == 0 ? RESET_EARLY_CLP1 : 0;
+      limit[p] = p == 0 ? RESET_LIMIT : 0;
       occupancy[p] = 0;
       start_discards[p] = 0;
       mid_discards[p] = 0;
@@ -526,7 +533,7 @@ package cqm_model_pkg;
       return;
     end
     case (address)
-      REG_INFO: value = PROFILES | (CELLS << 8);
+      REG_INFO: value = INFO_WORD;
       REG_FREE_CELLS: value = free_count;
       REG_IRQ_STATUS: value = irq_status;
       REG_IRQ_ENABLE: value = irq_enable;
diff --git a/tb/cqm_tb.sv b/tb/cqm_tb.sv
index 8f40db3..bb8cc56 100644
--- a/tb/cqm_tb.sv
+++ b/tb/cqm_tb.sv
@@ -2011,7 +2011,7 @@ module cqm_tb;
               ev.address = address;
               ev.value = value;
               add_event(ev);
-            end else if (ra.rdata != (PROFILES | (CELLS << 8))) begin
+            end else if (ra.rdata != INFO_WORD) begin
               fail($sformatf("read of INFO started %.1f ns after initialization ended was answered OKAY with %h",
                              ra.address_time - core_ready_time, ra.rdata));
             end
@@ -2979,7 +2979,7 @@ module cqm_tb;
       ahb_wait(id3, r3);
       if (r1.resp || r2.resp || r3.resp)
         fail("back-to-back transfers answered ERROR");
-      if (r2.rdata != 32'h123 || r3.rdata != (PROFILES | (CELLS << 8)))
+      if (r2.rdata != 32'h123 || r3.rdata != INFO_WORD)
         fail($sformatf("back-to-back reads returned %h and %h", r2.rdata, r3.rdata));
       register_write(REG_PROFILE_BASE + 32 * 3 + PROFILE_EARLY, 32'h123);
     end
@@ -3400,7 +3400,7 @@ module cqm_tb;
     ahb_reset(4);
     release_time = $realtime;
     ahb_access(0, REG_INFO, 0, 2, 1, r);
-    if (r.resp || r.rdata != (PROFILES | (CELLS << 8)))
+    if (r.resp || r.rdata != INFO_WORD)
       fail($sformatf("first transfer after hresetn rose: response %0d data %h", r.resp, r.rdata));
     if (r.address_time > release_time + hclk_period_ns)
       fail($sformatf("first transfer after hresetn rose was taken %.1f ns after the release", r.address_time - release_time));
@@ -3712,6 +3712,236 @@ module cqm_tb;
       fail("the AHB reset sweep did not cross the end of the first command");
   endtask
 
+  // ---------------------------------------------------------------------
+  // Bring-up thresholds and revision
+
+  // Read INFO and every profile's thresholds against their reset values
+  task automatic check_reset_thresholds();
+    bit [31:0] value;
+    int unsigned expected[3];
+    reg_read(REG_INFO, value);
+    if (value[31:20] != REVISION || value[19:8] != CELLS || value[7:0] != PROFILES)
+      fail($sformatf("INFO reads %h, expected revision %0d, %0d buffer cells and %0d profiles", value, REVISION, CELLS,
+                     PROFILES));
+    for (int p = 0; p < PROFILES; p++) begin
+      if (p == 0)
+        expected = '{RESET_EARLY, RESET_EARLY_CLP1, RESET_LIMIT};
+      else
+        expected = '{0, 0, 0};
+      for (int i = 0; i < 3; i++) begin
+        reg_read(REG_PROFILE_BASE + 32 * p + 4 * i, value);
+        if (value != expected[i])
+          fail($sformatf("profile %0d threshold at 0x%03h reads %0d after a core reset, expected %0d", p,
+                         REG_PROFILE_BASE + 32 * p + 4 * i, value, expected[i]));
+      end
+    end
+  endtask
+
+  // Core reset with one cell waiting on ci_ for a circuit that no register
+  // write has touched. The cell must be taken in the first cycle after
+  // initialization, queued under profile 0's reset thresholds, and sent.
+  task automatic first_cell_after_reset(input int c, input int cycles);
+    longint enq_before;
+    longint sent_before;
+    bit taken;
+    int guard;
+
+    // Hold new cells back until the reset has started, so that this cell is
+    // neither taken before it nor queued behind another one
+    ci_q.delete();
+    ci_enable = 0;
+    guard = 0;
+    while (ci_active) begin
+      tick();
+      guard++;
+      if (guard > 1000) begin
+        fail("bench: the cell on ci_ did not finish before the core reset");
+        break;
+      end
+    end
+    while (sched_q.size() > (sch_deq_valid_d ? 1 : 0))
+      void'(sched_q.pop_back());
+    put_frame(c, 1);
+    fork
+      core_reset(cycles);
+      begin
+        while (core_state != CORE_RESET)
+          tick();
+        ci_enable = 1;
+      end
+    join
+
+    // first beat taken at the first edge after initialization
+    taken = 0;
+    foreach (ing[i])
+      if (ing[i].circuit == c && ing[i].ci_first_edge == init_end_edge)
+        taken = 1;
+    if (!taken)
+      fail($sformatf("the cell for circuit %0d was not taken in the first cycle after initialization (edge %0d)", c,
+                     init_end_edge));
+
+    // queued, then sent on a dequeue
+    enq_before = enq_pulses;
+    wait_quiet();
+    expect_model(profile_of[c] == 0 && depth(c) == 1, "first cell after initialization queued under profile 0");
+    if (enq_pulses != enq_before + 1)
+      fail($sformatf("%0d sch_enq pulses for the first cell after initialization, 1 expected", enq_pulses - enq_before));
+    sent_before = sent_results;
+    deq(c);
+    wait_quiet();
+    if (sent_results != sent_before + 1)
+      fail($sformatf("the first cell after initialization on circuit %0d was not sent when dequeued", c));
+    expect_model(depth(c) == 0, "first cell after initialization sent");
+  endtask
+
+  // Early discard, the CLP=1 threshold and the limit at profile 0's reset
+  // thresholds, which no register write has changed
+  task automatic reset_threshold_cases(input int c);
+    int unsigned start_before;
+    int unsigned mid_before;
+    int unsigned purged_before;
+    start_before = start_discards[0];
+    mid_before = mid_discards[0];
+    purged_before = purged[0];
+
+    // frame starts around EARLY
+    $display("bringup: frame starts at depth %0d and %0d, CLP=0 and CLP=1", RESET_EARLY - 1, RESET_EARLY);
+    repeat (RESET_EARLY - 1) put_frame(c, 1);
+    put_frame(c, 1, 1);
+    put_frame(c, 1);
+    put_frame(c, 3);
+    put_cell(c, 4);
+    wait_quiet();
+    expect_model(depth(c) == RESET_EARLY + 1 && start_discards[0] == start_before + 4,
+                 "CLP=0 frame queued below EARLY, discarded at it, CLP=1 frame discarded, OAM cell queued");
+    check_context(c);
+    check_profile(0);
+
+    // frame starts around EARLY_CLP1
+    $display("bringup: frame starts at depth %0d and %0d, CLP=1 and CLP=0", RESET_EARLY_CLP1 - 1, RESET_EARLY_CLP1);
+    repeat (RESET_EARLY + 2 - RESET_EARLY_CLP1) deq(c);
+    wait_quiet();
+    expect_model(depth(c) == RESET_EARLY_CLP1 - 1, "queue dequeued to one below EARLY_CLP1");
+    put_frame(c, 1, 1);
+    put_frame(c, 2, 1);
+    put_frame(c, 1);
+    wait_quiet();
+    expect_model(depth(c) == RESET_EARLY_CLP1 + 1 && start_discards[0] == start_before + 6,
+                 "CLP=1 frame queued below EARLY_CLP1, discarded at it, CLP=0 frame queued");
+    check_context(c);
+    check_profile(0);
+
+    // purgeable frame up to LIMIT
+    $display("bringup: a frame from depth %0d through the limit of %0d, purged", RESET_EARLY_CLP1 + 1, RESET_LIMIT);
+    put_cell(c, 0);
+    for (int i = 0; i < RESET_LIMIT - RESET_EARLY_CLP1 - 2; i++)
+      put_cell(c, 0, i % 2);
+    wait_quiet();
+    expect_model(depth(c) == RESET_LIMIT && in_frame[c] && mode_of[c] == MODE_ACCEPT,
+                 "frame cells queued up to the limit, CLP=1 ones too");
+    check_context(c);
+    put_cell(c, 0, 1);
+    put_cell(c, 1);
+    wait_quiet();
+    expect_model(depth(c) == RESET_EARLY_CLP1 + 1 && !in_frame[c] && mid_discards[0] == mid_before + 2
+                 && purged[0] == purged_before + RESET_LIMIT - RESET_EARLY_CLP1 - 1,
+                 "frame purged at the limit, its end discarded");
+    check_context(c);
+    check_profile(0);
+    check_free_cells();
+
+    // OAM cell at LIMIT - 1, then fall-back
+    $display("bringup: an OAM cell at depth %0d and a frame in fall-back at the limit", RESET_LIMIT - 1);
+    put_cell(c, 0);
+    for (int i = 0; i < RESET_LIMIT - RESET_EARLY_CLP1 - 3; i++)
+      put_cell(c, 2 * (i % 2));
+    put_cell(c, 4);
+    put_cell(c, 0);
+    put_cell(c, 5);
+    put_cell(c, 2);
+    wait_quiet();
+    expect_model(depth(c) == RESET_LIMIT && in_frame[c] && mode_of[c] == MODE_FALL_BACK,
+                 "OAM cell queued below the limit, frame in fall-back at it");
+    check_context(c);
+    put_cell(c, 3);
+    put_frame(c, 1);
+    wait_quiet();
+    expect_model(depth(c) == RESET_LIMIT + 1 && !in_frame[c] && start_discards[0] == start_before + 8
+                 && mid_discards[0] == mid_before + 4, "end-of-frame cell kept above the limit, next frame discarded");
+    check_context(c);
+    check_profile(0);
+    drain(c);
+
+    // thresholds still at their reset values
+    for (int i = 0; i < 3; i++)
+      check_register(REG_PROFILE_BASE + 4 * i);
+  endtask
+
+  // Thresholds that software wrote, read back after an AHB reset alone
+  task automatic written_thresholds_after_ahb_reset(input int circuits[$]);
+    int unsigned written[PROFILES][3];
+    bit [31:0] value;
+    $display("bringup: AHB reset in mid-traffic after every threshold was written");
+    for (int p = 0; p < PROFILES; p++) begin
+      written[p][0] = 10'h155 ^ p;
+      written[p][1] = 10'h0AA ^ p;
+      written[p][2] = 10'h3C3 ^ (p << 2);
+      set_profile(p, written[p][0], written[p][1], written[p][2]);
+    end
+    foreach (circuits[i])
+      assign_profile(circuits[i], i % 4);
+    traffic_burst(circuits, 150, 120);
+    tick(100);
+    ahb_reset(4);
+    for (int p = 0; p < PROFILES; p++) begin
+      for (int i = 0; i < 3; i++) begin
+        reg_read(REG_PROFILE_BASE + 32 * p + 4 * i, value);
+        if (value != written[p][i])
+          fail($sformatf("profile %0d threshold at 0x%03h reads %0d after an AHB reset, %0d was written", p,
+                         REG_PROFILE_BASE + 32 * p + 4 * i, value, written[p][i]));
+      end
+    end
+    wait_quiet();
+    for (int i = 0; i < 3; i++)
+      check_register(REG_PROFILE_BASE + 4 * i);
+    check_circuits(circuits);
+    check_profile(0);
+    check_status();
+  endtask
+
+  // Core reset alone in mid-traffic, with thresholds written before it
+  task automatic reset_values_after_core_reset(input int circuits[$]);
+    $display("bringup: core reset in mid-traffic, then the reset values");
+    reg_write(REG_IRQ_ENABLE, 4'hF);
+    traffic_burst(circuits, 200, 150);
+    tick(700);
+    first_cell_after_reset(1001, 8);
+    check_reset_thresholds();
+    for (int a = 0; a < REG_PROFILE_BASE + 32 * PROFILES; a += 4)
+      check_register(a);
+    check_context(1001);
+
+    // traffic under the reset thresholds
+    traffic_burst(circuits, 100, 80);
+    wait_quiet();
+    check_circuits(circuits);
+    check_profile(0);
+    check_status();
+  endtask
+
+  task automatic test_bringup();
+    int circuits[$];
+    for (int i = 0; i < 10; i++)
+      circuits.push_back(i * 97 % CIRCUITS + 2);
+
+    $display("bringup: a cell in the first cycle after the first core reset");
+    first_cell_after_reset(1000, 6);
+    check_reset_thresholds();
+    reset_threshold_cases(500);
+    written_thresholds_after_ahb_reset(circuits);
+    reset_values_after_core_reset(circuits);
+  endtask
+
   // ---------------------------------------------------------------------
   // Random traffic
 
@@ -4350,6 +4580,16 @@ module cqm_tb;
     join_none
 
     $display("test %s, seed %0d, clk period %.3f ns", test_name, seed, period_ns);
+
+    // Release rst_n for a few cycles before the tests' core resets. The
+    // simulator may start the reset synchronizer at 0, and a core reset held
+    // from time 0 then never falls inside the block, so flops on gated clocks
+    // would keep their start values.
+    repeat (2) @(posedge clk);
+    #2;
+    rst_n = 1;
+    repeat (4) @(posedge clk);
+
     // AHB reset released early, core reset applied by each test
     repeat (3) @(posedge hclk);
     #1;
@@ -4364,6 +4604,7 @@ module cqm_tb;
       "resets": test_resets();
       "random": test_random();
       "clock_gates": test_clock_gates();
+      "bringup": test_bringup();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     wait_quiet();
