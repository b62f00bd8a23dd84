--- a/design.json
+++ b/design.json
@@ -1,23 +1,23 @@
 {
   "top": "ren",
   "files": [
-    "rtl/ren_pkg.sv",
-    "rtl/ren_cg.sv",
-    "rtl/ren_sync.sv",
-    "rtl/ren_log_bank.sv",
-    "rtl/ren_decode.sv",
-    "rtl/ren_rename.sv",
-    "rtl/ren_map.sv",
-    "rtl/ren_ckpt.sv",
-    "rtl/ren_free.sv",
-    "rtl/ren_log.sv",
-    "rtl/ren_recover.sv",
-    "rtl/ren_commit.sv",
-    "rtl/ren_dispatch.sv",
-    "rtl/ren_csr.sv",
-    "rtl/ren_cdc.sv",
-    "rtl/ren_ahb.sv",
-    "rtl/ren.sv"
+    "build/a1/src/rtl/ren_pkg.sv",
+    "build/a1/src/rtl/ren_cg.sv",
+    "build/a1/src/rtl/ren_sync.sv",
+    "build/a1/src/rtl/ren_log_bank.sv",
+    "build/a1/src/rtl/ren_decode.sv",
+    "build/a1/src/rtl/ren_rename.sv",
+    "build/a1/src/rtl/ren_map.sv",
+    "build/a1/src/rtl/ren_ckpt.sv",
+    "build/a1/src/rtl/ren_free.sv",
+    "build/a1/src/rtl/ren_log.sv",
+    "build/a1/src/rtl/ren_recover.sv",
+    "build/a1/src/rtl/ren_commit.sv",
+    "build/a1/src/rtl/ren_dispatch.sv",
+    "build/a1/src/rtl/ren_csr.sv",
+    "build/a1/src/rtl/ren_cdc.sv",
+    "build/a1/src/rtl/ren_ahb.sv",
+    "build/a1/src/rtl/ren.sv"
   ],
   "inc": [],
   "clocks": [
@@ -28,13 +28,15 @@
   "more_resets": [{"port": "hresetn", "active": "low", "sync": false}],
   "bench": {
     "top": "ren_tb",
-    "files": ["tb/ren_tb.sv"],
+    "files": ["build/a1/src/tb/ren_tb.sv"],
     "inc": [],
     "data": [],
     "seconds": 40,
     "timescale": "1ns/1ps",
-    "plusargs": ["+test=workload", "+test=random +seed=1", "+test=random +seed=2", "+test=ckpt +num_ckpt=3", "+test=full",
-                 "+test=credits", "+test=review", "+test=commit", "+test=resets +seed=1", "+test=resets +seed=2", "+test=registers"]
+    "plusargs": ["+test=workload +revision=a1", "+test=random +seed=1 +revision=a1", "+test=random +seed=2 +revision=a1",
+                 "+test=ckpt +num_ckpt=3 +revision=a1", "+test=full +revision=a1", "+test=credits +revision=a1",
+                 "+test=review +revision=a1", "+test=commit +revision=a1", "+test=resets +seed=1 +revision=a1",
+                 "+test=resets +seed=2 +revision=a1", "+test=registers +revision=a1", "+test=a1 +revision=a1"]
   },
   "spec": "doc/spec.rst",
   "model": "model/ren_model.py",
--- a/tb/ren_tb.sv
+++ b/tb/ren_tb.sv
@@ -93,6 +93,14 @@
   localparam int RESET_GRACE = 3;
   localparam int RECOVERY_BOUND = 64;
 
+  // A tag freed by a retire at edge r enters the free vector at edge r + 3, one edge for the retire
+  // and two for commit to read and apply, and is counted by fire rule 8 from edge r + 5 on, because
+  // the rule reads the free count of the cycle before the last edge. Tags freed later are left out
+  // of the bench's count when the rule is checked. A debug read that delays commit only makes the
+  // count smaller. Tags undone by a flush are never left out, so the count stays an upper bound.
+  localparam int APPLY_LAG = 3;
+  localparam int RETURN_LAG = 5;
+
   // record layout of the history log
   typedef struct packed {
     logic       pair;
@@ -160,6 +168,7 @@
   bit     started = 1'b0;
   bit     finished = 1'b0;
   real    clk_period = 1.176;
+  bit     rev_a1 = 1'b0;
   longint edge_limit = 100000;
 
   longint unsigned rng_state = 64'h9E3779B97F4A7C15;
@@ -280,6 +289,15 @@
   longint disp_groups = 0;
   longint disp_uops = 0;
   longint flushes_taken = 0;
+  int     freed_at [longint];
+  longint last_fire_edge = -100;
+  int     last_fire_need = 0;
+  longint prev_fire_edge = -100;
+  int     prev_fire_need = 0;
+  longint last_ret_edge = -100;
+  longint gid_disp [int];
+  int     cnt_reserve_close = 0;
+  int     idle_wait = 0;
   longint max_latency = 0;
   longint last_dispatch_edge = 0;
   int     stall_limit = 3000;
@@ -470,6 +488,9 @@
     disp_groups = 0;
     disp_uops = 0;
     flushes_taken = 0;
+    freed_at.delete();
+    last_fire_edge = -100;
+    prev_fire_edge = -100;
   endfunction
 
   function automatic int find_flight(int idx);
@@ -615,6 +636,7 @@
     int row;
     int l;
     int nrec;
+    int need;
     bit ser;
     bit blk;
     bit ck;
@@ -653,6 +675,48 @@
     if (ser && (flight.size() != 0 || e - last_drain_edge < 2)) fail("a serialize group fired with records in flight");
     if (blk_in_flight > 0 || e - last_blk_clear_edge < 2) fail("a group fired while an earlier block group is in flight");
 
+    // fire rule 8, a count of 12 while rows are in flight, whatever the need
+    // The group fired at edge e - 2 on the free count of the cycle before edge e - 3. That count still
+    // holds the tags of a fire at e - 3 and takes such a fire off as eight tags.
+    need = 0;
+    for (int k = 0; k < 4; k++) begin
+      op = g.ops[48*k +: 48];
+      if (g.valid[k] && op[20]) need += op[24] ? 2 : 1;
+    end
+    if (rev_a1) begin
+      int upper = 192 - count_live();
+      int older;
+      int wanted = 12;
+      for (longint x = e - 1 - RETURN_LAG; x < e; x++) if (freed_at.exists(x)) upper -= freed_at[x];
+      if (last_fire_edge == e - 1) upper += last_fire_need - 8;
+      if (rows_in_flight() > 0 && upper < 12) begin
+        fail($sformatf("group %0d (need %0d) fired with rows in flight and at most %0d in the count of rule 8, 12 wanted",
+                       g.gid, need, upper));
+      end
+      if (rows_in_flight() > 0 && upper < 16) cnt_reserve_close++;
+
+      // registered rule 8, loaded at edge e - 3 from the free count of the cycle before edge e - 4
+      // The count misses returns of one more edge, and each fire at e - 3 and e - 4 adds eight to the
+      // threshold.
+      older = 192 - count_live();
+      for (longint x = e - 2 - RETURN_LAG; x < e; x++) if (freed_at.exists(x)) older -= freed_at[x];
+      if (last_fire_edge == e - 1) begin
+        older += last_fire_need;
+        wanted += 8;
+      end
+      if (last_fire_edge == e - 2) begin
+        older += last_fire_need;
+        wanted += 8;
+      end else if (last_fire_edge == e - 1 && prev_fire_edge == e - 2) begin
+        older += prev_fire_need;
+        wanted += 8;
+      end
+      if (rows_in_flight() > 0 && older < wanted) begin
+        fail($sformatf("group %0d (need %0d) fired with rows in flight and at most %0d in the free count that loaded rule 8, %0d wanted",
+                       g.gid, need, older, wanted));
+      end
+    end
+
     // rename each lane
     local_map = spec_map;
     for (int i = 0; i < 192; i++) seen[i] = 1'b0;
@@ -735,6 +799,11 @@
     disp_uops += $countones(mask);
     gid_state[g.gid] = 2;
     gid_row[g.gid] = row;
+    gid_disp[g.gid] = e;
+    prev_fire_edge = last_fire_edge;
+    prev_fire_need = last_fire_need;
+    last_fire_edge = e;
+    last_fire_need = need;
 
     // credits held by the receiver
     outstanding += $countones(mask);
@@ -769,6 +838,7 @@
     end
     for (int i = 0; i <= j; i++) flight[i].retired = 1'b1;
     last_ret_idx = int'(rob_ret_idx);
+    last_ret_edge = e;
     have_retired = 1'b1;
     pulled_lo_idx = -1;
     commit_ready(e);
@@ -1025,10 +1095,33 @@
                           rob_flush_valid, rob_flush_idx, rob_flush_all);
     process_dispatch(e);
     process_credit(e);
-    process_retire(e);
-    process_flush(e);
+    if (rev_a1) begin
+      int was_free = 192 - count_live();
+      int upper;
+      process_retire(e);
+      if (192 - count_live() > was_free) freed_at[e] = 192 - count_live() - was_free;
+      freed_at.delete(e - 64);
+      process_flush(e);
+
+      // bound of four, on the bench's count after the fire of edge e - 2, which is never below the unit's
+      upper = 192 - count_live();
+      for (longint x = e - 1 - APPLY_LAG; x <= e; x++) if (freed_at.exists(x)) upper -= freed_at[x];
+      if (upper < 4) fail($sformatf("at most %0d tags in the free vector and the pick register", upper));
+    end else begin
+      process_retire(e);
+      process_flush(e);
+    end
     process_accept(e);
 
+    // with no record in flight the group in C is the oldest one, and the reserve must not hold it
+    if (rev_a1 && pending.size() > 0 && flight.size() == 0 && !hold_enforced && !exp_hold &&
+        outstanding + $countones(lane_mask(pending[0].valid, pending[0].ops)) <= 32 &&
+        e - last_flush_issue > RECOVERY_BOUND && e - pending[0].accept > 2) begin
+      idle_wait++;
+      if (idle_wait > 40) fail($sformatf("group %0d waits with no record in flight", pending[0].gid));
+    end else begin
+      idle_wait = 0;
+    end
     if (pending.size() > 0 && !hold_enforced && e - last_dispatch_edge > stall_limit && e - pending[0].accept > stall_limit) begin
       fail($sformatf("no micro-op presented for %0d cycles with %0d groups waiting", stall_limit, pending.size()));
     end
@@ -1460,6 +1553,10 @@
     realtime w_end_ns;
     int reads = 0;
     real rate;
+    // Registered fire rule 8 wants 28 in the free count behind two fires, so at the full rate it needs
+    // 128 - 8R >= 28 with R edges from fire to return, and R must stay at 12. The ROB retires two
+    // cycles sooner than in revision A0 for that.
+    if (rev_a1) ret_delay = 6;
     void'($value$plusargs("window=%d", window));
     void'($value$plusargs("retire_delay=%d", ret_delay));
     void'($value$plusargs("credit_delay=%d", credit_delay));
@@ -1490,6 +1587,7 @@
     $display("FIGURE rename_latency_cycles %0d", max_latency);
     $display("FIGURE workload_start_ns %0.1f", w_start_ns);
     $display("FIGURE workload_end_ns %0.1f", w_end_ns);
+    if (rev_a1) $display("workload: ROB retires %0d cycles after dispatch", ret_delay);
     if (reads != 1) fail("the debug read in the window did not complete");
 
     // debug reads back to back at full rate
@@ -1702,16 +1800,21 @@
     if (int'(d[13:8]) < lo || int'(d[13:8]) > hi) fail($sformatf("%s: STATUS rows in flight %0d, expected %0d to %0d", what, d[13:8], lo, hi));
   endtask
 
-  task automatic test_full();
-    int gids[40];
+  // ops with a destination on every given lane, wide on the lanes of wide
+  function automatic logic [191:0] dst_ops(logic [3:0] wide, int base);
     logic [191:0] ops;
+    for (int k = 0; k < 4; k++) begin
+      ops[48*k +: 48] = mk_op((base + k) % 32, range(0, 31), range(0, 31), range(0, 31), 1'b1, 3'(rnd()),
+                              wide[k], 1'(rnd()), 3'(rnd()), 1'b0, 1'b0, 1'b0, 16'(rnd()));
+    end
+    return ops;
+  endfunction
+
+  // free list: sixteen groups of eight new tags take every free tag
+  task automatic full_free_list();
+    int gids[20];
     logic [31:0] d;
     longint t0;
-    rob_mode = 0;
-    gen_mode = 0;
-    credit_mode = 0;
-
-    // free list: sixteen groups of eight new tags take every free tag
     for (int i = 0; i < 17; i++) gids[i] = push_group(4'hF, wide_ops(1'b0, range(0, 31)));
     t0 = e_done;
     while (send_q.size() > 0 || (gid_state[gids[15]] < 2 && e_done - t0 < 400)) @(posedge clk);
@@ -1724,6 +1827,60 @@
     cmd_retire(8 * gid_row[gids[0]] + 7);
     wait_cmds();
     wait_group(gids[16], 200);
+  endtask
+
+  // Thirteen groups of eight and groups of four and eight back to back, and a group of eight one edge
+  // later, leave exactly the four tags of the reserve with rows in flight, and the last of them fires
+  // on a count of exactly 12. A group without destination and a group of one then wait until eight
+  // tags come back, and the group of one fires three edges after the other, because the registered
+  // rule takes the fire between as eight tags for two edges.
+  task automatic full_reserve();
+    int gids[20];
+    logic [191:0] ops;
+    logic [31:0] d;
+    longint t0;
+    for (int i = 0; i < 13; i++) gids[i] = push_group(4'hF, wide_ops(1'b0, range(0, 31)));
+    gids[13] = push_group(4'h3, dst_ops(4'b0011, range(0, 31)));
+    gids[14] = push_group(4'hF, wide_ops(1'b0, range(0, 31)));
+    gids[15] = push_group(4'hF, wide_ops(1'b0, range(0, 31)));
+    ops = '0;
+    ops[47:0] = mk_op(range(0, 31), range(0, 31), range(0, 31), range(0, 31), 1'b0, 3'(rnd()), 1'b1, 1'b0,
+                      3'(rnd()), 1'b0, 1'b0, 1'b0, 16'(rnd()));
+    gids[16] = push_group(4'h1, ops);
+    gids[17] = push_group(4'h1, dst_ops(4'b0000, range(0, 31)));
+    t0 = e_done;
+    while (send_q.size() > 0 || (gid_state[gids[15]] < 2 && e_done - t0 < 400)) @(posedge clk);
+    clk_wait(60);
+    if (gid_state[gids[15]] != 2) fail("124 tags in sixteen groups did not fit in the 128 free tags");
+    for (int i = 1; i < 15; i++) begin
+      if (gid_disp[gids[i]] != gid_disp[gids[i-1]] + 1) fail($sformatf("group %0d of the stream did not fire in the edge after the one before", i));
+    end
+    if (gid_disp[gids[15]] != gid_disp[gids[14]] + 2)
+      fail($sformatf("the last group of the stream fired %0d edges after the one before, expected 2", gid_disp[gids[15]] - gid_disp[gids[14]]));
+    if (gid_state[gids[16]] == 2) fail("a group without destination fired with four free tags and rows in flight");
+    if (gid_state[gids[17]] == 2) fail("a group of one took a reserved tag with rows in flight");
+    check_status_partial("reserve reached");
+    reg_read(A_STATUS, d);
+    if (d[7:0] !== 8'd4) fail($sformatf("STATUS free count %0d with only the reserve left", d[7:0]));
+    cmd_retire(8 * gid_row[gids[0]] + 7);
+    wait_cmds();
+    wait_group(gids[17], 200);
+    if (gid_disp[gids[17]] != gid_disp[gids[16]] + 3)
+      fail($sformatf("a group of one fired %0d edges after a group without destination with 12 free tags, expected 3",
+                     gid_disp[gids[17]] - gid_disp[gids[16]]));
+  endtask
+
+  task automatic test_full();
+    int gids[40];
+    logic [191:0] ops;
+    logic [31:0] d;
+    longint t0;
+    rob_mode = 0;
+    gen_mode = 0;
+    credit_mode = 0;
+
+    if (rev_a1) full_reserve();
+    else full_free_list();
     drain();
     check_status_stable("after the free list test");
 
@@ -1893,8 +2050,9 @@
   // flood every free tag with no retirement, so a tag that is free twice is given twice
   task automatic flood_tags();
     int gids[20];
-    for (int i = 0; i < 16; i++) gids[i] = push_group(4'hF, wide_ops(1'b0, range(0, 31)));
-    wait_group(gids[15], 600);
+    int n = rev_a1 ? 15 : 16;
+    for (int i = 0; i < n; i++) gids[i] = push_group(4'hF, wide_ops(1'b0, range(0, 31)));
+    wait_group(gids[n - 1], 600);
     clk_wait(10);
     check_status_partial("flood");
     retire_all();
@@ -2287,9 +2445,11 @@
       wait_sent();
       retire_all();
       clk_wait(RECOVERY_BOUND);
-      // groups that take exactly the 128 free tags, the checkpoint in group k
+      // groups that take exactly the free tags, the checkpoint in group k
+      // With fire rule 8 they take all but the four of the reserve, and the last groups can wait in
+      // the rule until the flush cancels them, so the highest tags are not always given out.
       begin
-        int left = 128;
+        int left = rev_a1 ? 124 : 128;
         int i = 0;
         while (left > 0) begin
           int n = (i == 0 && shift > 0) ? shift : (i <= k) ? 8 : lanes;
@@ -2774,6 +2934,206 @@
     for (int m = 0; m < 64; m += 7) check_map_entry(m);
   endtask
 
+  // revision A1
+
+  task automatic settle(string what);
+    wait_sent();
+    clk_wait(2);
+    retire_all();
+    clk_wait(RECOVERY_BOUND);
+    check_status_stable(what);
+  endtask
+
+  task automatic require_a1();
+    if (!rev_a1) fail("the test needs +revision=a1");
+    rob_mode = 0;
+    gen_mode = 0;
+    credit_mode = 0;
+  endtask
+
+  // STATUS read back to back while poll_on is set
+  bit poll_on = 1'b0;
+  bit poll_done = 1'b1;
+  int poll_count = 0;
+  int poll_low = 255;
+
+  task automatic poll_status();
+    logic [31:0] d;
+    poll_done = 1'b0;
+    while (poll_on) begin
+      reg_read(A_STATUS, d);
+      poll_count++;
+      if (int'(d[7:0]) < poll_low) poll_low = int'(d[7:0]);
+      if (d[7:0] < 8'd4 || d[7:0] > 8'd128) fail($sformatf("STATUS free count %0d outside 4 to 128", d[7:0]));
+    end
+    poll_done = 1'b1;
+  endtask
+
+  // the reserve holds a young group and never the oldest one
+  task automatic test_reserve_oldest();
+    logic [31:0] d;
+    int gids[20];
+    require_a1();
+    reg_read(A_STATUS, d);
+    if (d[7:0] !== 8'd128) fail($sformatf("STATUS free count %0d at the start, expected 128", d[7:0]));
+
+    // with eight tags left a group of four waits while rows are in flight, and fires once they drain
+    for (int i = 0; i < 15; i++) gids[i] = push_group(4'hF, wide_ops(1'b0, range(0, 31)));
+    gids[15] = push_group(4'h3, dst_ops(4'b0011, range(0, 31)));
+    wait_group(gids[14], 400);
+    clk_wait(40);
+    if (gid_state[gids[15]] == 2) fail("a group of four fired with eight free tags and rows in flight");
+    check_status_partial("reserve holds a group of four");
+    retire_all();
+    wait_group(gids[15], 100);
+    settle("held group fired");
+
+    // wide groups, flushes and flush-alls, with the free count kept within 4 and 128
+    poll_on = 1'b1;
+    fork
+      poll_status();
+    join_none
+    for (int p = 0; p < 12; p++) begin
+      random_phase(range(400, 800));
+      gen_wide_pct = 90;
+      gen_full_pct = 90;
+      if (p % 2 == 0) begin
+        ret_min = 20;
+        ret_max = 40;
+        gen_pct = 100;
+        credit_mode = 0;
+        flush_ppm = 2000;
+        flushall_ppm = 500;
+      end
+      clk_wait(range(200, 400));
+    end
+    poll_on = 1'b0;
+    while (!poll_done) @(posedge hclk);
+    drain();
+    check_stable_all("after the reserve phases");
+    $display("reserve: %0d STATUS reads, lowest free count %0d, %0d fires within 4 tags of the count of rule 8",
+             poll_count, poll_low, cnt_reserve_close);
+    if (poll_low > 11) fail($sformatf("free count never near the reserve (lowest %0d)", poll_low));
+  endtask
+
+  // a flush or a flush-all while the reserve holds a group in C, and returns that lift the
+  // count around the flush edge
+  task automatic test_reserve_flush();
+    int gids[20];
+    int fired = 0;
+    int cancelled = 0;
+    require_a1();
+    for (int v = 0; v < 16; v++) begin
+      int kind = v < 4 ? v : 4 + v % 2;
+      int gap = (v - 4) / 2 + 2;
+      int h;
+      for (int i = 0; i < 15; i++) gids[i] = push_group(4'hF, wide_ops(i == 4 || i == 12, range(0, 31)));
+      h = push_group({2'(rnd()), 2'b11}, dst_ops(4'b0011, range(0, 31)));
+      wait_group(gids[14], 400);
+      clk_wait(6);
+      if (gid_state[h] == 2) fail("a group of four to six fired with eight free tags and rows in flight");
+      case (kind)
+        0: cmd_flush(8 * gid_row[gids[13]] + 7);
+        1: cmd_flush(8 * gid_row[gids[3]] + range(0, 7));
+        2: cmd_flush_all();
+        3: cmd_flush(last_ret_idx);
+        default: begin
+          // the oldest group retires and its tags come back near the flush edge, the held group
+          // can fire six edges after the retire and is presented two edges later
+          cmd_retire(8 * gid_row[gids[0]] + 7);
+          for (int i = 0; i < gap; i++) rob_cmd.push_back('{default: 0});
+          if (kind == 4) cmd_flush(8 * gid_row[gids[10]] + 7);
+          else cmd_flush_all();
+        end
+      endcase
+      wait_cmds();
+      clk_wait(RECOVERY_BOUND);
+      if (gid_state[h] == 2) fired++;
+      else cancelled++;
+      check_status_partial($sformatf("flush with a group held, case %0d", v));
+      probe_map();
+      retire_all();
+      clk_wait(RECOVERY_BOUND);
+      check_status_stable($sformatf("flush with a group held, case %0d", v));
+      if (v % 4 == 3) check_map_all();
+    end
+    $display("reserve flush: held group fired before the flush %0d times, cancelled %0d times", fired, cancelled);
+    if (fired == 0 || cancelled == 0) fail("the held group was not both fired and cancelled around a flush");
+  endtask
+
+  // edge at which a group held by the reserve fires once the eight old tags of group gid, retired
+  // at edge r, are back at edge e = r + 3
+  task automatic release_held(int gid, int held, string what);
+    longint e;
+    longint fire_edge;
+    cmd_retire(8 * gid_row[gid] + 7);
+    wait_cmds();
+    wait_group(held, 100);
+    e = last_ret_edge + APPLY_LAG;
+    fire_edge = gid_disp[held] - 2;
+    if (fire_edge < e + 3) fail($sformatf("%s: the held group fired at edge e + %0d, before the eight tags back at e were in the registered rule", what, fire_edge - e));
+    if (fire_edge > e + 3) fail($sformatf("%s: the held group waited until edge e + %0d with 19 tags free since e", what, fire_edge - e));
+  endtask
+
+  // Commit returns eight tags at edge e to a count of 11 with rows in flight. A group of eight then
+  // waits at e to e + 2, and fires at e + 3, and so does a group of one. A group of eight right
+  // behind two fires waits with 19 free tags, because the registered rule wanted 28 before them.
+  task automatic test_reserve_returns();
+    int gids[20];
+    int held;
+    int next;
+    logic [31:0] d;
+    require_a1();
+
+    // 11 free tags and a held group of eight, then the returns
+    for (int i = 0; i < 14; i++) gids[i] = push_group(4'hF, wide_ops(1'b0, 4 * (i % 8)));
+    gids[14] = push_group(4'h7, dst_ops(4'b0011, 0));
+    held = push_group(4'hF, wide_ops(1'b0, 8));
+    wait_group(gids[14], 400);
+    clk_wait(20);
+    if (gid_state[held] == 2) fail("a group of eight fired with 11 free tags and rows in flight");
+    reg_read(A_STATUS, d);
+    if (d[7:0] !== 8'd11) fail($sformatf("STATUS free count %0d before the returns, expected 11", d[7:0]));
+    release_held(gids[0], held, "returns at the decision edge");
+    settle("after the returns at the decision edge");
+
+    // back to back up to 19 free tags, and a group of eight right behind the last fire
+    for (int i = 0; i < 13; i++) gids[i] = push_group(4'hF, wide_ops(1'b0, 4 * (i % 8)));
+    gids[13] = push_group(4'h7, dst_ops(4'b0011, 0));
+    gids[14] = push_group(4'hF, wide_ops(1'b0, 8));
+    next = push_group(4'hF, wide_ops(1'b0, 12));
+    wait_group(gids[14], 400);
+    clk_wait(20);
+    for (int i = 1; i < 15; i++) begin
+      if (gid_disp[gids[i]] != gid_disp[gids[i-1]] + 1) fail($sformatf("group %0d of the stream did not fire in the edge after the one before", i));
+    end
+    if (gid_state[next] == 2) fail("a group of eight fired in the edge after a fire, with 19 free tags and rows in flight");
+    reg_read(A_STATUS, d);
+    if (d[7:0] !== 8'd11) fail($sformatf("STATUS free count %0d with a group held behind the stream, expected 11", d[7:0]));
+    release_held(gids[0], next, "returns after a stream");
+    settle("after the returns after a stream");
+
+    // 11 free tags and a held group of one, which its need alone would let fire
+    for (int i = 0; i < 14; i++) gids[i] = push_group(4'hF, wide_ops(1'b0, 4 * (i % 8)));
+    gids[14] = push_group(4'h7, dst_ops(4'b0011, 0));
+    held = push_group(4'h1, dst_ops(4'b0000, 8));
+    wait_group(gids[14], 400);
+    clk_wait(20);
+    if (gid_state[held] == 2) fail("a group of one fired with 11 free tags and rows in flight");
+    reg_read(A_STATUS, d);
+    if (d[7:0] !== 8'd11) fail($sformatf("STATUS free count %0d before the returns to a group of one, expected 11", d[7:0]));
+    release_held(gids[0], held, "returns with a group of one held");
+    settle("after the returns to a group of one");
+  endtask
+
+  // the directed runs of revision A1 in one, since the sign-off takes twelve runs at most
+  task automatic test_a1();
+    test_reserve_returns();
+    test_reserve_oldest();
+    test_reserve_flush();
+  endtask
+
+
   // run
 
   task automatic engine_loop();
@@ -2800,6 +3160,16 @@
     verbose = $test$plusargs("verbose");
     void'($value$plusargs("edge_limit=%d", edge_limit));
     void'($value$plusargs("num_ckpt=%d", want_ckpt));
+    begin
+      string rev;
+      if ($value$plusargs("revision=%s", rev)) begin
+        if (rev == "a1") rev_a1 = 1'b1;
+        else if (rev != "a0") begin
+          $display("BENCH FAIL: unknown revision %s", rev);
+          $finish;
+        end
+      end
+    end
     rng_state = 64'h9E3779B97F4A7C15 ^ (64'(seed) * 64'hBF58476D1CE4E5B9);
     if (rng_state == 0) rng_state = 1;
     for (int i = 0; i < 8; i++) void'(rnd());
@@ -2830,7 +3200,8 @@
 
     power_on();
     started = 1'b1;
-    if (!(test_name inside {"workload", "random", "ckpt", "full", "credits", "review", "commit", "resets", "registers"})) begin
+    if (!(test_name inside {"workload", "random", "ckpt", "full", "credits", "review", "commit", "resets", "registers",
+                         "reserve_oldest", "reserve_flush", "reserve_returns", "a1"})) begin
       fail($sformatf("unknown test %s", test_name));
     end
     wait (finished);
@@ -2914,5 +3285,37 @@
       finished = 1'b1;
     end
   end
+
+  initial begin
+    wait (started);
+    if (test_name == "reserve_oldest") begin
+      test_reserve_oldest();
+      finished = 1'b1;
+    end
+  end
+
+  initial begin
+    wait (started);
+    if (test_name == "reserve_flush") begin
+      test_reserve_flush();
+      finished = 1'b1;
+    end
+  end
+
+  initial begin
+    wait (started);
+    if (test_name == "reserve_returns") begin
+      test_reserve_returns();
+      finished = 1'b1;
+    end
+  end
+
+  initial begin
+    wait (started);
+    if (test_name == "a1") begin
+      test_a1();
+      finished = 1'b1;
+    end
+  end
 
 endmodule
