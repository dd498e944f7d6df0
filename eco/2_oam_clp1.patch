diff --git a/design.json b/design.json
index d72953f..eb592ba 100644
--- a/design.json
+++ b/design.json
@@ -27,7 +27,7 @@
     "data": [],
     "seconds": 40,
     "plusargs": ["+test=workload", "+test=discard", "+test=races", "+test=counterexamples",
-                 "+test=errors", "+test=registers", "+test=resets", "+test=clock_gates", "+test=bringup",
+                 "+test=errors", "+test=registers", "+test=resets", "+test=clock_gates", "+test=bringup,oam_clp1",
                  "+test=random +seed=1", "+test=random +seed=2", "+test=random +seed=3"]
   },
   "spec": "doc/interface.rst",
diff --git a/model/cqm_ops.m b/model/cqm_ops.m
index c71d46a..31500ab 100644
--- a/model/cqm_ops.m
+++ b/model/cqm_ops.m
@@ -28,7 +28,7 @@ type
   Position: 0..CELLS-1;
 
   Mode: enum { ACCEPTING, EARLY_DISCARD, PURGED, FALL_BACK };
-  Arrival: enum { DATA, DATA_CLP1, LAST, OAM, DATA_ERROR };
+  Arrival: enum { DATA, DATA_CLP1, LAST, OAM, OAM_CLP1, DATA_ERROR };
   Owner: enum { NEVER_USED, FREE_LISTED, OFFERED, INGRESS, QUEUED, EGRESS, RETURNING };
 
   FrameState: record
@@ -182,9 +182,9 @@ begin
   a.short_end := false;
   at_limit := short | depth >= LIMIT;
 
-  -- OAM and RM cells keep the frame state
+  -- OAM and RM cells keep the frame state, and with CLP=1 give way at EARLY_CLP1
   if oam then
-    a.queue := !at_limit;
+    a.queue := !(at_limit | (clp & depth >= EARLY_CLP1));
     a.frame := f;
     if OAM_BLOCKS_PURGE & f.in_frame & f.mode = ACCEPTING & a.queue then
       a.frame.not_purgeable := true;
@@ -777,8 +777,8 @@ ruleset c: Circuit; arrival: Arrival do
     undefine r;
     r.circuit := c;
     r.eof := arrival = LAST;
-    r.clp := arrival = DATA_CLP1;
-    r.oam := arrival = OAM;
+    r.clp := arrival = DATA_CLP1 | arrival = OAM_CLP1;
+    r.oam := arrival = OAM | arrival = OAM_CLP1;
     r.has_cell := offered;
     r.short := !offered | arrival = DATA_ERROR;
     if offered then
diff --git a/rtl/cqm_enqueue.sv b/rtl/cqm_enqueue.sv
index 18702bc..1a4b1e3 100644
--- a/rtl/cqm_enqueue.sv
+++ b/rtl/cqm_enqueue.sv
@@ -185,6 +185,7 @@ module cqm_enqueue #(
     logic [10:0]      open_count;
     logic             at_limit;
     logic             early_hit;
+    logic             oam_discard;
     logic             queue;
     logic             purge;
     logic             next_in_frame;
@@ -496,6 +497,9 @@ module cqm_enqueue #(
     assign at_limit = candidate.at_limit;
     assign early_hit = candidate.early_hit;
 
+    // Discard OAM and RM cells at the limit, and at EARLY_CLP1 for CLP=1
+    assign oam_discard = at_limit | (r_clp & early_hit);
+
     // Decide an arriving cell
     always_comb begin
         queue = 1'b0;
@@ -504,8 +508,8 @@ module cqm_enqueue #(
         next_mode = current.mode;
         next_not_purgeable = current.not_purgeable;
         if (r_oam) begin
-            queue = ~at_limit;
-            if (current.in_frame & (current.mode == ACCEPTING) & ~at_limit) begin
+            queue = ~oam_discard;
+            if (current.in_frame & (current.mode == ACCEPTING) & ~oam_discard) begin
                 next_not_purgeable = 1'b1;
             end
         end else if (!current.in_frame) begin
diff --git a/rtl/cqm_regs.sv b/rtl/cqm_regs.sv
index 80de049..7348dc0 100644
--- a/rtl/cqm_regs.sv
+++ b/rtl/cqm_regs.sv
@@ -54,7 +54,7 @@ module cqm_regs #(
 
     localparam int PROFILE_BITS = $clog2(PROFILES);
     localparam int GROUPS = (PROFILES + 3) / 4;
-    localparam logic [11:0] REVISION = 12'd1;
+    localparam logic [11:0] REVISION = 12'd2;
 
     // AHB slave
     logic                    take_transfer;
diff --git a/tb/cqm_counter_tb.sv b/tb/cqm_counter_tb.sv
index 4a64aa7..8fcc21d 100644
--- a/tb/cqm_counter_tb.sv
+++ b/tb/cqm_counter_tb.sv
@@ -255,7 +255,7 @@ module cqm_counter_tb;
             purged_expected[p] = purged_preset(p);
             occupancy_expected[p] = 0;
         end
-        reg_expect(REG_INFO, 32'(PROFILES) | (32'd2048 << 8) | (32'd1 << 20), "INFO");
+        reg_expect(REG_INFO, 32'(PROFILES) | (32'd2048 << 8) | (32'd2 << 20), "INFO");
 
         // Give each profile its own circuit and a limit of LIMIT cells
         $display("counters: profile thresholds and circuits");
diff --git a/tb/cqm_model_pkg.sv b/tb/cqm_model_pkg.sv
index 7af1868..04f5cd9 100644
--- a/tb/cqm_model_pkg.sv
+++ b/tb/cqm_model_pkg.sv
@@ -7,7 +7,7 @@ package cqm_model_pkg;
   localparam int PROFILES = 24;
   localparam int unsigned COUNT_MAX = 32'hFFFF_FFFF;
   localparam int unsigned HEADER_ERRORS_MAX = 32'hFFFF;
-  localparam int unsigned REVISION = 1;
+  localparam int unsigned REVISION = 2;
   localparam int unsigned INFO_WORD = (REVISION << 20) | (CELLS << 8) | PROFILES;
 
   // Bring-up thresholds of profile 0 at reset
@@ -283,7 +283,7 @@ package cqm_model_pkg;
     e.data = data;
 
     if (oam) begin
-      if (short_buffer || at_limit) begin
+      if (short_buffer || at_limit || (clp && d >= int'(early_clp1[p]))) begin
         r.decision = DECIDE_START;
       end else begin
         r.decision = DECIDE_QUEUED;
diff --git a/tb/cqm_tb.sv b/tb/cqm_tb.sv
index bb8cc56..5299eb2 100644
--- a/tb/cqm_tb.sv
+++ b/tb/cqm_tb.sv
@@ -2488,11 +2488,11 @@ module cqm_tb;
   // Races on one circuit
 
   // Hold a cell's last beat on bw_ until the planned edge
-  task automatic hold_last_beat(input int circuit, input int unsigned pti);
+  task automatic hold_last_beat(input int circuit, input int unsigned pti, input bit clp = 0);
     int guard;
     bw_hold_last = 1;
     bw_release_edge = -1;
-    put_cell(circuit, pti);
+    put_cell(circuit, pti, clp);
     guard = 0;
     while (!bw_holding_last) begin
       tick();
@@ -3942,6 +3942,403 @@ module cqm_tb;
     reset_values_after_core_reset(circuits);
   endtask
 
+  // ---------------------------------------------------------------------
+  // OAM and RM cells with CLP=1 at EARLY_CLP1
+
+  int oam_pti = 7;
+
+  // Outcome of an OAM or RM cell that is not short of buffer
+  function automatic bit oam_queued(input int d, input bit clp, input int clp1_value, input int limit_value);
+    return !(d >= limit_value || (clp && d >= clp1_value));
+  endfunction
+
+  // Take PTI 4 to 7 in turn
+  function automatic int unsigned next_oam_pti();
+    oam_pti = oam_pti == 7 ? 4 : oam_pti + 1;
+    return oam_pti;
+  endfunction
+
+  function automatic string outcome_text(input bit queued);
+    string text;
+    if (queued)
+      text = "queued";
+    else
+      text = "discarded";
+    return text;
+  endfunction
+
+  // Bring a queue to a depth with single-cell frames or dequeues
+  task automatic queue_to_depth(input int c, input int d);
+    int start;
+    start = depth(c);
+    for (int i = start; i < d; i++)
+      put_frame(c, 1);
+    for (int i = d; i < start; i++)
+      deq(c);
+    wait_quiet();
+    expect_model(depth(c) == d, $sformatf("circuit %0d at depth %0d", c, d));
+  endtask
+
+  // Send one OAM or RM cell and check its outcome, its count and its event
+  task automatic oam_case(input int c, input bit clp, input bit queued, input string what);
+    int p;
+    int depth_before;
+    int unsigned start_before;
+    longint pulses_before;
+    int unsigned pti;
+    p = profile_of[c];
+    pti = next_oam_pti();
+    depth_before = depth(c);
+    start_before = start_discards[p];
+    pulses_before = enq_pulses;
+    $display("oam_clp1: %s, PTI %0d CLP=%0d at depth %0d, %s expected", what, pti, clp, depth_before,
+             outcome_text(queued));
+    put_cell(c, pti, clp);
+    wait_quiet();
+    expect_model(depth(c) == depth_before + int'(queued) && start_discards[p] == start_before + int'(!queued), what);
+    if (enq_pulses != pulses_before + int'(queued))
+      fail($sformatf("%s: %0d sch_enq pulses for an OAM or RM cell that the interface has %s", what,
+                     enq_pulses - pulses_before, outcome_text(queued)));
+    check_context(c);
+    check_profile(p);
+  endtask
+
+  task automatic oam_revision_case();
+    bit [31:0] value;
+    $display("oam_clp1: INFO reads revision 2");
+    reg_read(REG_INFO, value);
+    if (value[31:20] != 12'd2 || value[19:8] != 12'd2048 || value[7:0] != 8'd24)
+      fail($sformatf("INFO reads %h, expected revision 2, 2048 buffer cells and 24 profiles", value));
+    check_register(REG_INFO);
+  endtask
+
+  // Depths EARLY_CLP1 - 1, EARLY_CLP1, LIMIT - 1 and LIMIT, each with CLP=0 and CLP=1
+  task automatic oam_depth_sweep(input int c, input int p, input int clp1_value, input int limit_value);
+    int depths[4];
+    string what;
+    depths = '{clp1_value - 1, clp1_value, limit_value - 1, limit_value};
+    what = $sformatf("EARLY_CLP1 %0d, LIMIT %0d, EARLY 0", clp1_value, limit_value);
+    assign_profile(c, p);
+    foreach (depths[i]) begin
+      if (depths[i] < 0)
+        continue;
+      for (int clp = 0; clp < 2; clp++) begin
+        // fill under open thresholds, so that the depth may exceed the limit
+        set_profile(p, 1023, 1023, 1023);
+        queue_to_depth(c, depths[i]);
+        set_profile(p, 0, clp1_value, limit_value);
+        oam_case(c, clp, oam_queued(depths[i], clp, clp1_value, limit_value), what);
+      end
+    end
+    drain(c);
+  endtask
+
+  task automatic oam_depths_case();
+    oam_depth_sweep(360, 12, 3, 7);
+    oam_depth_sweep(361, 13, 9, 5);
+    oam_depth_sweep(362, 14, 0, 4);
+  endtask
+
+  // Inside an accepting frame only a queued cell makes the frame not purgeable
+  task automatic oam_accepting_case(input int c, input int p);
+    int unsigned purged_before;
+    int unsigned mid_before;
+    set_profile(p, 1023, 2, 5);
+    assign_profile(c, p);
+
+    // discarded at EARLY_CLP1, so the partial discard still purges
+    put_frame(c, 1);
+    put_cell(c, 0);
+    put_cell(c, 0);
+    wait_quiet();
+    expect_model(depth(c) == 3 && in_frame[c] && mode_of[c] == MODE_ACCEPT && !not_purgeable[c],
+                 "frame of two cells open and purgeable");
+    oam_case(c, 1, 0, "inside an accepting frame");
+    expect_model(in_frame[c] && mode_of[c] == MODE_ACCEPT && !not_purgeable[c] && open_cells[c] == 2,
+                 "frame still purgeable after the discarded cell");
+    purged_before = purged[p];
+    mid_before = mid_discards[p];
+    put_cell(c, 0);
+    put_cell(c, 0);
+    put_cell(c, 0);
+    wait_quiet();
+    expect_model(depth(c) == 1 && in_frame[c] && mode_of[c] == MODE_PURGED && purged[p] == purged_before + 4 &&
+                 mid_discards[p] == mid_before + 1, "partial discard at the limit purges the frame");
+    check_context(c);
+    check_profile(p);
+    check_free_cells();
+    put_cell(c, 1);
+    put_frame(c, 1);
+    wait_quiet();
+    expect_model(depth(c) == 2 && !in_frame[c] && mid_discards[p] == mid_before + 2,
+                 "end of the purged frame discarded, next frame queued");
+    check_context(c);
+    drain(c);
+
+    // queued with CLP=0, so the partial discard falls back
+    put_frame(c, 1);
+    put_cell(c, 0);
+    put_cell(c, 0);
+    wait_quiet();
+    oam_case(c, 0, 1, "inside an accepting frame");
+    expect_model(in_frame[c] && mode_of[c] == MODE_ACCEPT && not_purgeable[c], "frame not purgeable");
+    put_cell(c, 0);
+    put_cell(c, 0);
+    put_cell(c, 1);
+    wait_quiet();
+    expect_model(depth(c) == 6 && !in_frame[c] && purged[p] == purged_before + 4, "fall-back keeps the frame and its end");
+    check_context(c);
+    check_profile(p);
+    drain(c);
+
+    // queued with CLP=1 below EARLY_CLP1, so the partial discard falls back
+    put_cell(c, 0);
+    wait_quiet();
+    oam_case(c, 1, 1, "inside an accepting frame");
+    expect_model(in_frame[c] && mode_of[c] == MODE_ACCEPT && not_purgeable[c], "frame not purgeable");
+    repeat (4) put_cell(c, 0);
+    put_cell(c, 1);
+    wait_quiet();
+    expect_model(depth(c) == 6 && !in_frame[c] && purged[p] == purged_before + 4, "fall-back keeps the frame and its end");
+    check_context(c);
+    check_profile(p);
+    drain(c);
+  endtask
+
+  // Early-discard, purged and fall-back modes, and outside a frame, kept across a discarded cell
+  task automatic oam_modes_case(input int c, input int p);
+    int unsigned start_before;
+    int unsigned mid_before;
+    set_profile(p, 2, 1, 4);
+    for (int i = 0; i < 4; i++)
+      assign_profile(c + i, p);
+
+    // early discard
+    put_frame(c, 1);
+    put_frame(c, 1);
+    put_cell(c, 0);
+    wait_quiet();
+    expect_model(depth(c) == 2 && in_frame[c] && mode_of[c] == MODE_EARLY, "frame discarded early");
+    oam_case(c, 1, 0, "early-discard mode");
+    expect_model(in_frame[c] && mode_of[c] == MODE_EARLY, "early-discard mode kept");
+    oam_case(c, 0, 1, "early-discard mode");
+    expect_model(in_frame[c] && mode_of[c] == MODE_EARLY, "early-discard mode kept");
+    start_before = start_discards[p];
+    put_cell(c, 1);
+    wait_quiet();
+    expect_model(depth(c) == 3 && !in_frame[c] && start_discards[p] == start_before + 1, "end of the frame discarded early");
+    check_context(c);
+    check_profile(p);
+    drain(c);
+
+    // purged
+    put_frame(c + 1, 1);
+    repeat (4) put_cell(c + 1, 0);
+    wait_quiet();
+    expect_model(depth(c + 1) == 1 && in_frame[c + 1] && mode_of[c + 1] == MODE_PURGED, "frame purged");
+    oam_case(c + 1, 1, 0, "purged mode");
+    expect_model(in_frame[c + 1] && mode_of[c + 1] == MODE_PURGED, "purged mode kept");
+    mid_before = mid_discards[p];
+    put_cell(c + 1, 0);
+    put_cell(c + 1, 1);
+    put_frame(c + 1, 1);
+    wait_quiet();
+    expect_model(depth(c + 1) == 2 && !in_frame[c + 1] && mid_discards[p] == mid_before + 2,
+                 "rest of the purged frame discarded, next frame queued");
+    check_context(c + 1);
+    check_profile(p);
+    drain(c + 1);
+
+    // fall-back, entered by a cell short of buffer in a frame that a dequeue entered
+    put_cell(c + 2, 0);
+    wait_quiet();
+    deq(c + 2);
+    wait_quiet();
+    put_cell(c + 2, 0);
+    put_cell(c + 2, 0, 0, ERR_PAYLOAD_PARITY, 3);
+    wait_quiet();
+    expect_model(depth(c + 2) == 1 && in_frame[c + 2] && mode_of[c + 2] == MODE_FALL_BACK, "fall-back mode");
+    oam_case(c + 2, 1, 0, "fall-back mode");
+    expect_model(in_frame[c + 2] && mode_of[c + 2] == MODE_FALL_BACK, "fall-back mode kept");
+    oam_case(c + 2, 0, 1, "fall-back mode");
+    expect_model(in_frame[c + 2] && mode_of[c + 2] == MODE_FALL_BACK, "fall-back mode kept");
+    put_cell(c + 2, 0);
+    put_cell(c + 2, 1);
+    wait_quiet();
+    expect_model(depth(c + 2) == 3 && !in_frame[c + 2], "end of the fall-back frame queued");
+    check_context(c + 2);
+    check_profile(p);
+    check_status();
+    drain(c + 2);
+
+    // outside a frame, then a purge that must keep the frame before the cell
+    put_frame(c + 3, 1);
+    wait_quiet();
+    oam_case(c + 3, 1, 0, "outside a frame");
+    expect_model(!in_frame[c + 3], "still outside a frame");
+    repeat (4) put_cell(c + 3, 0);
+    wait_quiet();
+    expect_model(depth(c + 3) == 1 && in_frame[c + 3] && mode_of[c + 3] == MODE_PURGED,
+                 "purge keeps the frame before the discarded cell");
+    check_context(c + 3);
+    put_cell(c + 3, 1);
+    put_frame(c + 3, 1);
+    wait_quiet();
+    check_context(c + 3);
+    check_profile(p);
+    drain(c + 3);
+    check_free_cells();
+  endtask
+
+  // A dequeue that moves the depth across EARLY_CLP1 against a cell whose
+  // enqueue enters from three cycles before it to five cycles after it
+  task automatic oam_races_case();
+    int p;
+    int c;
+    p = 18;
+    set_profile(p, 1023, 3, 20);
+    for (int fill = 3; fill <= 4; fill++) begin
+      for (int k = -3; k <= 5; k++) begin
+        int gap;
+        bit after;
+        bit queued;
+        int unsigned start_before;
+        longint pulses_before;
+        c = 380 + (fill - 3) * 10 + k + 3;
+        assign_profile(c, p);
+        queue_to_depth(c, fill);
+        // an enqueue that meets the dequeue enters one cycle later
+        gap = k == 0 ? 1 : k;
+        after = gap > 0;
+        queued = oam_queued(after ? fill - 1 : fill, 1, 3, 20);
+        $display("oam_clp1: dequeue at depth %0d, cell with CLP=1 entering at offset %0d cycles from it, %s expected",
+                 fill, gap, outcome_text(queued));
+        start_before = start_discards[p];
+        pulses_before = enq_pulses;
+        hold_last_beat(c, next_oam_pti(), 1);
+        race(c, 0, k);
+        expect_model(depth(c) == fill - 1 + int'(queued) && start_discards[p] == start_before + int'(!queued),
+                     "decision on the depth the dequeue left");
+        if (enq_pulses != pulses_before + int'(queued))
+          fail($sformatf("%0d sch_enq pulses for a cell with CLP=1 that the interface has %s", enq_pulses - pulses_before,
+                         outcome_text(queued)));
+        check_context(c);
+        drain(c);
+      end
+    end
+    check_profile(p);
+
+    // A cell written to the buffer enters at least six cycles after the one
+    // before it, so these come back to back on ci_, the closest the ports allow
+    c = 399;
+    set_profile(p, 1023, 3, 5);
+    assign_profile(c, p);
+    queue_to_depth(c, 2);
+    $display("oam_clp1: a frame queued to depth 3, then a cell with CLP=1 back to back");
+    put_frame(c, 1);
+    put_cell(c, next_oam_pti(), 1);
+    wait_quiet();
+    expect_model(depth(c) == 3, "cell with CLP=1 discarded behind the frame that reached EARLY_CLP1");
+    check_context(c);
+    $display("oam_clp1: a purge down to depth 1, then a cell with CLP=1 back to back");
+    queue_to_depth(c, 1);
+    repeat (5) put_cell(c, 0);
+    put_cell(c, next_oam_pti(), 1);
+    wait_quiet();
+    expect_model(depth(c) == 2 && mode_of[c] == MODE_PURGED, "cell with CLP=1 queued behind the purge");
+    check_context(c);
+    put_cell(c, 1);
+    wait_quiet();
+    check_profile(p);
+    drain(c);
+  endtask
+
+  // EARLY_CLP1 written while a cell with CLP=1 is decided at depth 5. The
+  // write goes to the model only once the cell's event shows which value
+  // the decision used.
+  task automatic oam_write_case();
+    int p;
+    int c;
+    bit [11:0] address;
+    p = 19;
+    c = 398;
+    address = REG_PROFILE_BASE + 32 * p + PROFILE_EARLY_CLP1;
+    set_profile(p, 1023, 5, 20);
+    assign_profile(c, p);
+    for (int direction = 0; direction < 2; direction++) begin
+      int old_value;
+      int new_value;
+      int old_count;
+      int new_count;
+      old_value = direction == 0 ? 5 : 6;
+      new_value = direction == 0 ? 6 : 5;
+      old_count = 0;
+      new_count = 0;
+      $display("oam_clp1: EARLY_CLP1 written from %0d to %0d across the decision of a cell with CLP=1 at depth 5",
+               old_value, new_value);
+      for (int offset = 0; offset <= 12; offset++) begin
+        bit new_used;
+        longint pulses_before;
+        reg_write(address, old_value);
+        queue_to_depth(c, 5);
+        pulses_before = enq_pulses;
+        hold_last_beat(c, next_oam_pti(), 1);
+        ahb_address_seen = 0;
+        new_used = 0;
+        fork
+          reg_write(address, new_value, 0);
+          begin
+            longint beat_edge;
+            while (!ahb_address_seen)
+              tick();
+            beat_edge = ahb_address_cycle + offset;
+            if (beat_edge < cycle + 2)
+              beat_edge = cycle + 2;
+            bw_release_edge = beat_edge;
+            // the event comes within 12 edges, the model decides after 24
+            while (cycle < beat_edge + 14)
+              tick();
+            new_used = (enq_pulses != pulses_before) == oam_queued(5, 1, new_value, 20);
+            if (new_used)
+              register_write(address, new_value);
+          end
+        join
+        bw_hold_last = 0;
+        wait_quiet();
+        if (!new_used)
+          register_write(address, new_value);
+        if (new_used)
+          new_count++;
+        else
+          old_count++;
+        check_register(address);
+        check_context(c);
+      end
+      $display("oam_clp1: decision took the old value in %0d steps, the new one in %0d", old_count, new_count);
+      if (old_count == 0 || new_count == 0)
+        fail("the EARLY_CLP1 write sweep did not cross the decision");
+    end
+    check_profile(p);
+    drain(c);
+  endtask
+
+  task automatic start_oam_case();
+    core_reset();
+    full_rate();
+    reg_write(REG_IRQ_ENABLE, 4'hF);
+  endtask
+
+  task automatic test_oam_clp1();
+    start_oam_case();
+    oam_revision_case();
+    oam_depths_case();
+    oam_accepting_case(370, 16);
+    oam_modes_case(372, 17);
+    oam_races_case();
+    oam_write_case();
+    check_status();
+  endtask
+
   // ---------------------------------------------------------------------
   // Random traffic
 
@@ -4446,6 +4843,7 @@ module cqm_tb;
 
   initial begin
     real watchdog_ns;
+    string test_names[$];
     period_ns = 12.195;
     hclk_period_ns = 20.0;
     seed = 1;
@@ -4594,23 +4992,63 @@ module cqm_tb;
     repeat (3) @(posedge hclk);
     #1;
     hresetn = 1;
-    case (test_name)
-      "workload": test_workload();
-      "discard": test_discard();
-      "races": test_races();
-      "counterexamples": test_counterexamples();
-      "errors": test_errors();
-      "registers": test_registers();
-      "resets": test_resets();
-      "random": test_random();
-      "clock_gates": test_clock_gates();
-      "bringup": test_bringup();
-      default: fail($sformatf("unknown test %s", test_name));
-    endcase
-    wait_quiet();
-    if (test_name != "workload" && core_state == CORE_READY)
-      for (int p = 0; p < PROFILES; p++)
-        check_profile(p);
+
+    // Split the names of a run that holds several tests
+    begin
+      int start;
+      start = 0;
+      for (int i = 0; i <= test_name.len(); i++) begin
+        if (i == test_name.len() || test_name.getc(i) == ",") begin
+          test_names.push_back(test_name.substr(start, i - 1));
+          start = i + 1;
+        end
+      end
+    end
+
+    foreach (test_names[i]) begin
+      case (test_names[i])
+        "workload": test_workload();
+        "discard": test_discard();
+        "races": test_races();
+        "counterexamples": test_counterexamples();
+        "errors": test_errors();
+        "registers": test_registers();
+        "resets": test_resets();
+        "random": test_random();
+        "clock_gates": test_clock_gates();
+        "bringup": test_bringup();
+        "oam_clp1": test_oam_clp1();
+        "oam_clp1_revision": begin
+          start_oam_case();
+          oam_revision_case();
+        end
+        "oam_clp1_depths": begin
+          start_oam_case();
+          oam_depths_case();
+        end
+        "oam_clp1_accepting": begin
+          start_oam_case();
+          oam_accepting_case(370, 16);
+        end
+        "oam_clp1_modes": begin
+          start_oam_case();
+          oam_modes_case(372, 17);
+        end
+        "oam_clp1_races": begin
+          start_oam_case();
+          oam_races_case();
+        end
+        "oam_clp1_write": begin
+          start_oam_case();
+          oam_write_case();
+        end
+        default: fail($sformatf("unknown test %s", test_names[i]));
+      endcase
+      wait_quiet();
+      if (test_names[i] != "workload" && core_state == CORE_READY)
+        for (int p = 0; p < PROFILES; p++)
+          check_profile(p);
+    end
     $display("test %s done at %.0f ns, %0d edges", test_name, $realtime, cycle);
     finish_bench();
   end
