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
+    "build/b0/src/rtl/ren_pkg.sv",
+    "build/b0/src/rtl/ren_cg.sv",
+    "build/b0/src/rtl/ren_sync.sv",
+    "build/b0/src/rtl/ren_log_bank.sv",
+    "build/b0/src/rtl/ren_decode.sv",
+    "build/b0/src/rtl/ren_rename.sv",
+    "build/b0/src/rtl/ren_map.sv",
+    "build/b0/src/rtl/ren_ckpt.sv",
+    "build/b0/src/rtl/ren_free.sv",
+    "build/b0/src/rtl/ren_log.sv",
+    "build/b0/src/rtl/ren_recover.sv",
+    "build/b0/src/rtl/ren_commit.sv",
+    "build/b0/src/rtl/ren_dispatch.sv",
+    "build/b0/src/rtl/ren_csr.sv",
+    "build/b0/src/rtl/ren_cdc.sv",
+    "build/b0/src/rtl/ren_ahb.sv",
+    "build/b0/src/rtl/ren.sv"
   ],
   "inc": [],
   "clocks": [
@@ -28,13 +28,15 @@
   "more_resets": [{"port": "hresetn", "active": "low", "sync": false}],
   "bench": {
     "top": "ren_tb",
-    "files": ["tb/ren_tb.sv"],
+    "files": ["build/b0/src/tb/ren_tb.sv"],
     "inc": [],
     "data": [],
     "seconds": 40,
     "timescale": "1ns/1ps",
-    "plusargs": ["+test=workload", "+test=random +seed=1", "+test=random +seed=2", "+test=ckpt +num_ckpt=3", "+test=full",
-                 "+test=credits", "+test=review", "+test=commit", "+test=resets +seed=1", "+test=resets +seed=2", "+test=registers"]
+    "plusargs": ["+test=workload +revision=b0", "+test=random +seed=1 +revision=b0", "+test=random +seed=2 +revision=b0",
+                 "+test=ckpt +num_ckpt=3 +revision=b0", "+test=full +revision=b0", "+test=credits +revision=b0",
+                 "+test=review +revision=b0", "+test=commit +revision=b0", "+test=resets +seed=1 +revision=b0",
+                 "+test=resets +seed=2 +revision=b0", "+test=registers +revision=b0", "+test=b0 +revision=b0"]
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
+  bit     rev_b0 = 1'b0;
   longint edge_limit = 100000;
 
   longint unsigned rng_state = 64'h9E3779B97F4A7C15;
@@ -248,6 +257,8 @@
   int     gen_ser_pct = 1;
   int     gen_blk_pct = 1;
   int     gen_full_pct = 60;
+  int     zero_pct = 0;
+  int     zero_base = 0;
   bit     prev_ready = 1'b0;
   bit     prev_sent = 1'b0;
   bit     cur_sent = 1'b0;
@@ -280,6 +291,16 @@
   longint disp_groups = 0;
   longint disp_uops = 0;
   longint flushes_taken = 0;
+  int     freed_at [longint];
+  longint last_fire_edge = -100;
+  int     last_fire_need = 0;
+  longint last_ret_edge = -100;
+  longint gid_disp [int];
+  bit     keep_uops = 1'b0;
+  logic [447:0] gid_uops [int];
+  int     cnt_zero_lanes = 0;
+  int     cnt_reserve_close = 0;
+  int     idle_wait = 0;
   longint max_latency = 0;
   longint last_dispatch_edge = 0;
   int     stall_limit = 3000;
@@ -352,13 +373,20 @@
     return op;
   endfunction
 
+  // revision B0 reads payload bit 15 of an op with a destination as the zero idiom
+  function automatic logic [15:0] payload();
+    logic [15:0] p = 16'(rnd());
+    if (rev_b0) p[15] = chance(zero_pct);
+    return p;
+  endfunction
+
   function automatic int pick_reg();
     return chance(50) ? range(0, 7) : range(0, 31);
   endfunction
 
   function automatic logic [47:0] rand_op(int wide_pct, int dst_pct);
     return mk_op(pick_reg(), pick_reg(), pick_reg(), pick_reg(), chance(dst_pct), 3'(rnd()),
-                 chance(wide_pct), rnd() % 2, 3'(rnd()), 1'b0, 1'b0, 1'b0, 16'(rnd()));
+                 chance(wide_pct), rnd() % 2, 3'(rnd()), 1'b0, 1'b0, 1'b0, payload());
   endfunction
 
   function automatic logic [7:0] lane_mask(logic [3:0] valid, logic [191:0] ops);
@@ -414,7 +442,7 @@
     logic [191:0] ops;
     for (int k = 0; k < 4; k++) begin
       ops[48*k +: 48] = mk_op(range(0, 31), range(0, 31), range(0, 31), range(0, 31), 1'b1, 3'(rnd()),
-                              1'b1, 1'b0, 3'(rnd()), 1'b0, 1'b0, 1'b0, 16'(rnd()));
+                              1'b1, 1'b0, 3'(rnd()), 1'b0, 1'b0, 1'b0, payload());
     end
     return new_group(4'hF, ops);
   endfunction
@@ -427,6 +455,25 @@
     return n;
   endfunction
 
+  // tags in the free vector and the pick register, with the bench's view of the live set
+  function automatic int free_expected();
+    int n = 0;
+    if (!rev_b0) return 192 - count_live();
+    for (int t = 0; t < 191; t++) if (live[t] > 0) n++;
+    return 191 - n;
+  endfunction
+
+  function automatic int reset_free();
+    return rev_b0 ? 127 : 128;
+  endfunction
+
+  // a marked op with a destination is a zero idiom only as the last valid op of its group
+  function automatic bit is_zero_op(logic [3:0] valid, logic [191:0] ops, int k);
+    if (!rev_b0 || !valid[k] || !ops[48*k + 20] || !ops[48*k + 47]) return 1'b0;
+    for (int j = k + 1; j < 4; j++) if (valid[j]) return 1'b0;
+    return 1'b1;
+  endfunction
+
   function automatic void log_write(int idx, record_t r, byte st, longint e);
     for (int i = 3; i > 0; i--) begin
       hist_rec[idx][i] = hist_rec[idx][i-1];
@@ -470,6 +517,8 @@
     disp_groups = 0;
     disp_uops = 0;
     flushes_taken = 0;
+    freed_at.delete();
+    last_fire_edge = -100;
   endfunction
 
   function automatic int find_flight(int idx);
@@ -615,6 +664,7 @@
     int row;
     int l;
     int nrec;
+    int need;
     bit ser;
     bit blk;
     bit ck;
@@ -653,6 +703,25 @@
     if (ser && (flight.size() != 0 || e - last_drain_edge < 2)) fail("a serialize group fired with records in flight");
     if (blk_in_flight > 0 || e - last_blk_clear_edge < 2) fail("a group fired while an earlier block group is in flight");
 
+    // fire rule 8, a count of 12 while rows are in flight, whatever the need
+    // The group fired at edge e - 2 on the free count of the cycle before edge e - 3. That count still
+    // holds the tags of a fire at e - 3 and takes such a fire off as eight tags.
+    need = 0;
+    for (int k = 0; k < 4; k++) begin
+      op = g.ops[48*k +: 48];
+      if (g.valid[k] && op[20] && !is_zero_op(g.valid, g.ops, k)) need += op[24] ? 2 : 1;
+    end
+    if (rev_b0) begin
+      int upper = free_expected();
+      for (longint x = e - 1 - RETURN_LAG; x < e; x++) if (freed_at.exists(x)) upper -= freed_at[x];
+      if (last_fire_edge == e - 1) upper += last_fire_need - 8;
+      if (rows_in_flight() > 0 && upper < 12) begin
+        fail($sformatf("group %0d (need %0d) fired with rows in flight and at most %0d in the count of rule 8, 12 wanted",
+                       g.gid, need, upper));
+      end
+      if (rows_in_flight() > 0 && upper < 16) cnt_reserve_close++;
+    end
+
     // rename each lane
     local_map = spec_map;
     for (int i = 0; i < 192; i++) seen[i] = 1'b0;
@@ -672,9 +741,15 @@
         end
         if (u[39:32] !== 8'(8 * row + l)) fail($sformatf("lane %0d record index %0d, expected %0d", l, u[39:32], 8 * row + l));
         if (u[55:40] !== op[47:32]) fail($sformatf("lane %0d payload %04h, expected %04h", l, u[55:40], op[47:32]));
-        if (op[20]) begin
+        if (is_zero_op(g.valid, g.ops, k)) begin
+          t = u[7:0];
+          if (t !== 8'd191) fail($sformatf("lane %0d of a zero idiom new tag %0d, expected 191 (group %0d)", l, t, g.gid));
+          old = local_map[2 * dst + h];
+          cnt_zero_lanes++;
+        end else if (op[20]) begin
           t = u[7:0];
-          if (t >= 192) fail($sformatf("lane %0d new tag %0d out of range", l, t));
+          if (rev_b0 && t == 8'd191) fail($sformatf("lane %0d new tag 191 without a zero idiom (group %0d)", l, g.gid));
+          else if (t >= 192) fail($sformatf("lane %0d new tag %0d out of range", l, t));
           else if (live[t] > 0) fail($sformatf("lane %0d new tag %0d is still live (mapped or in flight)", l, t));
           else if (seen[t]) fail($sformatf("lane %0d new tag %0d given twice in one group", l, t));
           else seen[t] = 1'b1;
@@ -735,6 +810,10 @@
     disp_uops += $countones(mask);
     gid_state[g.gid] = 2;
     gid_row[g.gid] = row;
+    gid_disp[g.gid] = e;
+    if (keep_uops) gid_uops[g.gid] = s_uop;
+    last_fire_edge = e;
+    last_fire_need = need;
 
     // credits held by the receiver
     outstanding += $countones(mask);
@@ -769,6 +848,7 @@
     end
     for (int i = 0; i <= j; i++) flight[i].retired = 1'b1;
     last_ret_idx = int'(rob_ret_idx);
+    last_ret_edge = e;
     have_retired = 1'b1;
     pulled_lo_idx = -1;
     commit_ready(e);
@@ -1025,10 +1105,33 @@
                           rob_flush_valid, rob_flush_idx, rob_flush_all);
     process_dispatch(e);
     process_credit(e);
-    process_retire(e);
-    process_flush(e);
+    if (rev_b0) begin
+      int was_free = free_expected();
+      int upper;
+      process_retire(e);
+      if (free_expected() > was_free) freed_at[e] = free_expected() - was_free;
+      freed_at.delete(e - 64);
+      process_flush(e);
+
+      // bound of four, on the bench's count after the fire of edge e - 2, which is never below the unit's
+      upper = free_expected();
+      for (longint x = e - 1 - APPLY_LAG; x <= e; x++) if (freed_at.exists(x)) upper -= freed_at[x];
+      if (upper < 4) fail($sformatf("at most %0d tags in the free vector and the pick register", upper));
+    end else begin
+      process_retire(e);
+      process_flush(e);
+    end
     process_accept(e);
 
+    // with no record in flight the group in C is the oldest one, and the reserve must not hold it
+    if (rev_b0 && pending.size() > 0 && flight.size() == 0 && !hold_enforced && !exp_hold &&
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
@@ -1308,7 +1411,7 @@
     for (int g = 0; g < 3; g++) begin
       for (int k = 0; k < 4; k++) begin
         ops[48*k +: 48] = mk_op(0, r % 32, (r + 1) % 32, (r + 2) % 32, 1'b0, 3'b111, 1'b1, 1'b0, 3'b000,
-                                1'b0, 1'b0, 1'b0, 16'(rnd()));
+                                1'b0, 1'b0, 1'b0, payload());
         r += 3;
       end
       void'(push_group(4'hF, ops));
@@ -1333,7 +1436,7 @@
     int hi;
     int free_exp;
     reg_read(A_STATUS, d);
-    free_exp = 192 - count_live();
+    free_exp = free_expected();
     if (verbose) $display("status %s: %08h, live %0d, records in flight %0d, last retired %0d", what, d, count_live(), flight.size(), last_ret_idx);
     rows_bounds(lo, hi);
     if (int'(d[7:0]) != free_exp) fail($sformatf("%s: STATUS free count %0d, expected %0d", what, d[7:0], free_exp));
@@ -1460,6 +1563,8 @@
     realtime w_end_ns;
     int reads = 0;
     real rate;
+    // one tag fewer in revision B0 leaves the ROB one cycle less
+    if (rev_b0) ret_delay = 7;
     void'($value$plusargs("window=%d", window));
     void'($value$plusargs("retire_delay=%d", ret_delay));
     void'($value$plusargs("credit_delay=%d", credit_delay));
@@ -1490,6 +1595,7 @@
     $display("FIGURE rename_latency_cycles %0d", max_latency);
     $display("FIGURE workload_start_ns %0.1f", w_start_ns);
     $display("FIGURE workload_end_ns %0.1f", w_end_ns);
+    if (rev_b0) $display("workload: ROB retires %0d cycles after dispatch, %0d zero-idiom lanes", ret_delay, cnt_zero_lanes);
     if (reads != 1) fail("the debug read in the window did not complete");
 
     // debug reads back to back at full rate
@@ -1622,7 +1728,7 @@
     logic [191:0] ops;
     for (int k = 0; k < 4; k++) begin
       ops[48*k +: 48] = mk_op((base + k) % 32, range(0, 31), range(0, 31), range(0, 31), 1'b1, 3'(rnd()),
-                              1'b1, 1'b0, 3'(rnd()), ckpt && k == 0, 1'b0, 1'b0, 16'(rnd()));
+                              1'b1, 1'b0, 3'(rnd()), ckpt && k == 0, 1'b0, 1'b0, payload());
     end
     return ops;
   endfunction
@@ -1698,20 +1804,27 @@
     reg_read(A_STATUS, d);
     rows_bounds(lo, hi);
     if (verbose) $display("status %s: %08h, live %0d, records in flight %0d", what, d, count_live(), flight.size());
-    if (int'(d[7:0]) != 192 - count_live()) fail($sformatf("%s: STATUS free count %0d, expected %0d", what, d[7:0], 192 - count_live()));
+    if (int'(d[7:0]) != free_expected()) fail($sformatf("%s: STATUS free count %0d, expected %0d", what, d[7:0], free_expected()));
     if (int'(d[13:8]) < lo || int'(d[13:8]) > hi) fail($sformatf("%s: STATUS rows in flight %0d, expected %0d to %0d", what, d[13:8], lo, hi));
   endtask
 
-  task automatic test_full();
-    int gids[40];
+  // ops with a destination on every given lane, zero idioms on the lanes of zmask
+  function automatic logic [191:0] dst_ops(logic [3:0] wide, logic [3:0] zmask, int base);
     logic [191:0] ops;
+    for (int k = 0; k < 4; k++) begin
+      logic [15:0] p = 16'(rnd());
+      p[15] = zmask[k];
+      ops[48*k +: 48] = mk_op((base + k) % 32, range(0, 31), range(0, 31), range(0, 31), 1'b1, 3'(rnd()),
+                              wide[k], 1'(rnd()), 3'(rnd()), 1'b0, 1'b0, 1'b0, p);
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
@@ -1724,6 +1837,53 @@
     cmd_retire(8 * gid_row[gids[0]] + 7);
     wait_cmds();
     wait_group(gids[16], 200);
+  endtask
+
+  // Thirteen groups of eight and groups of three, eight and eight back to back leave exactly the four
+  // tags of the reserve with rows in flight. A group of zero idioms alone and a group of one then wait
+  // until eight tags come back, and the group of one fires two edges after the other, because the
+  // fire between is taken as eight tags.
+  task automatic full_reserve();
+    int gids[20];
+    logic [31:0] d;
+    longint t0;
+    int saved = zero_pct;
+    zero_pct = 0;
+    for (int i = 0; i < 13; i++) gids[i] = push_group(4'hF, wide_ops(1'b0, range(0, 31)));
+    gids[13] = push_group(4'h3, dst_ops(4'b0001, 4'b0000, range(0, 31)));
+    gids[14] = push_group(4'hF, wide_ops(1'b0, range(0, 31)));
+    gids[15] = push_group(4'hF, wide_ops(1'b0, range(0, 31)));
+    gids[16] = push_group(4'h1, dst_ops(4'b0001, 4'b0001, range(0, 31)));
+    gids[17] = push_group(4'h1, dst_ops(4'b0000, 4'b0000, range(0, 31)));
+    zero_pct = saved;
+    t0 = e_done;
+    while (send_q.size() > 0 || (gid_state[gids[15]] < 2 && e_done - t0 < 400)) @(posedge clk);
+    clk_wait(60);
+    if (gid_state[gids[15]] != 2) fail("123 tags in sixteen groups did not fit in the 127 free tags");
+    if (gid_state[gids[16]] == 2) fail("a group of zero idioms fired with four free tags and rows in flight");
+    if (gid_state[gids[17]] == 2) fail("a group of one took a reserved tag with rows in flight");
+    check_status_partial("reserve reached");
+    reg_read(A_STATUS, d);
+    if (d[7:0] !== 8'd4) fail($sformatf("STATUS free count %0d with only the reserve left", d[7:0]));
+    cmd_retire(8 * gid_row[gids[0]] + 7);
+    wait_cmds();
+    wait_group(gids[17], 200);
+    if (gid_disp[gids[17]] != gid_disp[gids[16]] + 2)
+      fail($sformatf("a group of one fired %0d edges after a group of zero idioms with 12 free tags, expected 2",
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
+    if (rev_b0) full_reserve();
+    else full_free_list();
     drain();
     check_status_stable("after the free list test");
 
@@ -1731,7 +1891,7 @@
     for (int i = 0; i < 32; i++) begin
       ops = '0;
       ops[47:0] = mk_op(range(0, 31), range(0, 31), range(0, 31), range(0, 31), 1'b1, 3'(rnd()), 1'b0, rnd() % 2,
-                        3'(rnd()), 1'b0, 1'b0, 1'b0, 16'(rnd()));
+                        3'(rnd()), 1'b0, 1'b0, 1'b0, payload());
       gids[i] = push_group(4'h1, ops);
     end
     t0 = e_done;
@@ -1752,7 +1912,7 @@
       for (int i = 0; i < 3; i++) begin
         ops = '0;
         ops[47:0] = mk_op(range(0, 31), range(0, 31), range(0, 31), range(0, 31), 1'b1, 3'(rnd()), chance(30),
-                          rnd() % 2, 3'(rnd()), 1'b0, 1'b0, 1'b0, 16'(rnd()));
+                          rnd() % 2, 3'(rnd()), 1'b0, 1'b0, 1'b0, payload());
         void'(push_group(4'h1, ops));
       end
       clk_wait(40);
@@ -1773,7 +1933,7 @@
       for (int i = 0; i < 34; i++) begin
         ops = '0;
         ops[47:0] = mk_op(range(0, 31), range(0, 31), range(0, 31), range(0, 31), 1'b1, 3'(rnd()), 1'b0, rnd() % 2,
-                          3'(rnd()), 1'b0, 1'b0, 1'b0, 16'(rnd()));
+                          3'(rnd()), 1'b0, 1'b0, 1'b0, payload());
         void'(push_group(4'h1, ops));
       end
       clk_wait(120);
@@ -1836,11 +1996,11 @@
     int lo;
     // earlier row with an empty last lane
     ops = '0;
-    for (int k = 0; k < 2; k++) ops[48*k +: 48] = mk_op(k, 1, 2, 3, 1'b1, 3'b111, 1'b1, 1'b0, 3'b000, 1'b0, 1'b0, 1'b0, 16'(rnd()));
+    for (int k = 0; k < 2; k++) ops[48*k +: 48] = mk_op(k, 1, 2, 3, 1'b1, 3'b111, 1'b1, 1'b0, 3'b000, 1'b0, 1'b0, 1'b0, payload());
     void'(push_group(4'h3, ops));
     ops = '0;
     for (int k = 0; k < 4; k++) ops[48*k +: 48] = mk_op(range(0, 31), range(0, 31), range(0, 31), range(0, 31), 1'b1, 3'(rnd()),
-                                                          1'b1, 1'b0, 3'(rnd()), 1'b0, 1'b0, 1'b0, 16'(rnd()));
+                                                          1'b1, 1'b0, 3'(rnd()), 1'b0, 1'b0, 1'b0, payload());
     g2 = push_group(4'hF, ops);
     wait_sent();
     clk_wait(2);
@@ -1877,7 +2037,7 @@
         int k = range(0, 3);
         ops = '0;
         ops[48*k +: 48] = mk_op(range(0, 31), range(0, 31), range(0, 31), range(0, 31), chance(80), 3'(rnd()),
-                                1'b0, rnd() % 2, 3'(rnd()), 1'b0, 1'b0, 1'b0, 16'(rnd()));
+                                1'b0, rnd() % 2, 3'(rnd()), 1'b0, 1'b0, 1'b0, payload());
         void'(push_group(4'(1 << k), ops));
       end else begin
         void'(push_group(4'hF, wide_ops(1'b0, range(0, 31))));
@@ -1893,8 +2053,12 @@
   // flood every free tag with no retirement, so a tag that is free twice is given twice
   task automatic flood_tags();
     int gids[20];
-    for (int i = 0; i < 16; i++) gids[i] = push_group(4'hF, wide_ops(1'b0, range(0, 31)));
-    wait_group(gids[15], 600);
+    int n = rev_b0 ? 15 : 16;
+    int saved = zero_pct;
+    zero_pct = 0;
+    for (int i = 0; i < n; i++) gids[i] = push_group(4'hF, wide_ops(1'b0, range(0, 31)));
+    zero_pct = saved;
+    wait_group(gids[n - 1], 600);
     clk_wait(10);
     check_status_partial("flood");
     retire_all();
@@ -2066,7 +2230,7 @@
       ops = '0;
       for (int k = 0; k < 4; k++) begin
         ops[48*k +: 48] = mk_op((v < 3 || k >= 2) ? dst : dst + 10, range(0, 31), range(0, 31), range(0, 31), 1'b1,
-                                3'(rnd()), 1'b1, 1'b0, 3'(rnd()), 1'b0, 1'b0, 1'b0, 16'(rnd()));
+                                3'(rnd()), 1'b1, 1'b0, 3'(rnd()), 1'b0, 1'b0, 1'b0, payload());
       end
       g[0] = push_group(4'hF, ops);
       g[1] = push_group(4'hF, ops);
@@ -2226,7 +2390,7 @@
             if (dst == r1 && k != b / 2) dst = (dst + 3) % 32;
             if (dst == r0 && k != a / 2) dst = (dst + 5) % 32;
             ops[48*k +: 48] = mk_op(dst, range(0, 31), range(0, 31), range(0, 31), 1'b1, 3'(rnd()), 1'b0, 1'(h),
-                                    3'(rnd()), 1'b0, 1'b0, 1'b0, 16'(rnd()));
+                                    3'(rnd()), 1'b0, 1'b0, 1'b0, payload());
           end
           g[0] = push_group(4'hF, ops);
           wait_sent();
@@ -2247,7 +2411,7 @@
       for (int j = 0; j < 8; j++) begin
         for (int k = 0; k < 4; k++) begin
           ops[48*k +: 48] = mk_op(4 * j + (k + turn) % 4, range(0, 31), range(0, 31), range(0, 31), 1'b1, 3'(rnd()),
-                                  1'b1, 1'b0, 3'(rnd()), 1'b0, 1'b0, 1'b0, 16'(rnd()));
+                                  1'b1, 1'b0, 3'(rnd()), 1'b0, 1'b0, 1'b0, payload());
         end
         g[1 + j] = push_group(4'hF, ops);
       end
@@ -2267,6 +2431,7 @@
     // shifts the lanes that the following tags land in, and the groups after the checkpoint
     // have eight, seven or six lanes, so that over the passes every tag is given out after
     // the checkpoint in every lane
+    zero_pct = 0;
     for (int pass = 0; pass < 16; pass++) begin
       int k = pass < 8 ? 1 : pass % 5 + 1;
       int lanes = pass < 8 ? 8 : 8 - pass % 3;
@@ -2280,16 +2445,18 @@
       for (int m = 0; m < 64; m++) begin
         if (spec_map[m] >= 184) begin
           ops = '0;
-          ops[47:0] = mk_op(m >> 1, 0, 0, 0, 1'b1, 3'b000, 1'b0, 1'(m & 1), 3'b000, 1'b0, 1'b0, 1'b0, 16'(rnd()));
+          ops[47:0] = mk_op(m >> 1, 0, 0, 0, 1'b1, 3'b000, 1'b0, 1'(m & 1), 3'b000, 1'b0, 1'b0, 1'b0, payload());
           void'(push_group(4'h1, ops));
         end
       end
       wait_sent();
       retire_all();
       clk_wait(RECOVERY_BOUND);
-      // groups that take exactly the 128 free tags, the checkpoint in group k
+      // groups that take exactly the free tags, the checkpoint in group k
+      // In revision B0 they take all but the four of the reserve, and the last groups can wait in fire
+      // rule 8 until the flush cancels them, so the highest tags are not always given out.
       begin
-        int left = 128;
+        int left = rev_b0 ? free_expected() - 4 : 128;
         int i = 0;
         while (left > 0) begin
           int n = (i == 0 && shift > 0) ? shift : (i <= k) ? 8 : lanes;
@@ -2316,6 +2483,8 @@
       flood_tags();
     end
 
+    zero_pct = zero_base;
+
     // a recovery clears the valid bits of the lanes after the target in every row,
     // so a serialize group fires once the log is empty
     for (int i = 0; i < 34; i++) begin
@@ -2332,7 +2501,7 @@
       wait_cmds();
       ops = '0;
       ops[47:0] = mk_op(range(0, 31), range(0, 31), range(0, 31), range(0, 31), 1'b1, 3'(rnd()), 1'b0, 1'(rnd()),
-                        3'(rnd()), 1'b0, 1'b1, 1'b0, 16'(rnd()));
+                        3'(rnd()), 1'b0, 1'b1, 1'b0, payload());
       g[1] = push_group(4'h1, ops, e_done + 3);
       wait_group(g[1], 300);
       clk_wait(2);
@@ -2534,7 +2703,7 @@
 
     // reset values
     reg_expect(A_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
-    reg_expect(A_STATUS, 32'h0000_0080, 32'h0017_3FFF, "STATUS after reset");
+    reg_expect(A_STATUS, {24'h0, 8'(reset_free())}, 32'h0017_3FFF, "STATUS after reset");
     reg_expect(A_CTRL, 32'h0, 32'h3, "CTRL after reset");
     reg_expect(A_GROUPS, 32'h0, 32'hFFFF_FFFF, "GROUPS after reset");
     reg_expect(A_UOPS, 32'h0, 32'hFFFF_FFFF, "UOPS after reset");
@@ -2557,7 +2726,7 @@
     reg_write(A_FLUSHES, 32'hFFFF_FFFF);
     reg_write(A_DBG_LOG, 32'hFFFF_FFFF);
     reg_write(A_DBG_MAP, 32'hFFFF_FFFF);
-    reg_expect(A_STATUS, 32'h0000_0080, 32'h0017_3FFF, "STATUS after writes");
+    reg_expect(A_STATUS, {24'h0, 8'(reset_free())}, 32'h0017_3FFF, "STATUS after writes");
     reg_expect(A_GROUPS, 32'h0, 32'hFFFF_FFFF, "GROUPS after a write");
     reg_expect(A_FLUSHES, 32'h0, 32'hFFFF_FFFF, "FLUSHES after a write");
     for (int i = 0; i < 6; i++) begin
@@ -2726,7 +2895,7 @@
     for (int i = 0; i < 28; i++) begin
       logic [191:0] ops = '0;
       ops[47:0] = mk_op(range(0, 31), range(0, 31), range(0, 31), range(0, 31), 1'b1, 3'(rnd()), 1'b0, 1'(rnd()),
-                        3'(rnd()), 1'b0, 1'b0, 1'b0, 16'(rnd()));
+                        3'(rnd()), 1'b0, 1'b0, 1'b0, payload());
       void'(push_group(4'h1, ops));
     end
     wait_sent();
@@ -2770,10 +2939,441 @@
     reg_expect(A_DBG_SEL, 32'h0, 32'h3FFF, "DBG_SEL after rst_n");
     reg_expect(A_GROUPS, 32'h0, 32'hFFFF_FFFF, "GROUPS after rst_n");
     reg_expect(A_FLUSHES, 32'h0, 32'hFFFF_FFFF, "FLUSHES after rst_n");
-    reg_expect(A_STATUS, 32'h0000_0080, 32'h0017_3FFF, "STATUS after rst_n");
+    reg_expect(A_STATUS, {24'h0, 8'(reset_free())}, 32'h0017_3FFF, "STATUS after rst_n");
     for (int m = 0; m < 64; m += 7) check_map_entry(m);
   endtask
 
+  // revision B0
+
+  // an op with a destination, zero idiom or not
+  function automatic logic [47:0] zop(int dst, int s0, int s1, int s2, bit zero, bit wide, bit hi, logic [2:0] crossed,
+                                      bit ckpt = 1'b0);
+    logic [15:0] p = 16'(rnd());
+    p[15] = zero;
+    return mk_op(dst, s0, s1, s2, 1'b1, 3'b111, wide, hi, crossed, ckpt, 1'b0, 1'b0, p);
+  endfunction
+
+  task automatic settle(string what);
+    wait_sent();
+    clk_wait(2);
+    retire_all();
+    clk_wait(RECOVERY_BOUND);
+    check_status_stable(what);
+  endtask
+
+  // every half on an ordinary tag, so that 127 tags are free
+  task automatic plain_maps();
+    zero_pct = 0;
+    for (int i = 0; i < 8; i++) void'(push_group(4'hF, wide_ops(1'b0, 4 * i)));
+    zero_pct = zero_base;
+    settle("every half on an ordinary tag");
+    if (free_expected() != 127) fail($sformatf("bench: %0d free tags with every half written", free_expected()));
+  endtask
+
+  task automatic require_b0();
+    if (!rev_b0) fail("the test needs +revision=b0");
+    rob_mode = 0;
+    gen_mode = 0;
+    credit_mode = 0;
+  endtask
+
+  // walks, restores and flush-alls that undo zero-idiom records, including a record whose
+  // old and new tags are both 191
+  task automatic test_zero_recover();
+    logic [191:0] ops;
+    int g[4];
+    require_b0();
+    for (int v = 0; v < 8; v++) begin
+      int kind = v % 4;
+      bit wide = v >= 4;
+      int r = 3 + v;
+      g[0] = push_group(4'hF, wide_ops(1'b0, 12 + v));
+
+      // marked ops before the last op are ordinary, the last op puts the zero tag over one of them
+      ops[47:0] = zop(r, r, 1, 2, 1'b1, wide, 1'b0, 3'b000, kind == 1);
+      ops[95:48] = zop(r + 1, r, r, 4, 1'b0, wide, 1'b0, 3'b010);
+      ops[143:96] = zop(r + 2, r, 5, 6, 1'b1, wide, 1'b0, 3'b001);
+      ops[191:144] = zop(r, r + 1, r, 7, 1'b1, wide, 1'b0, 3'b100);
+      g[1] = push_group(4'hF, ops);
+
+      // a zero idiom over the zero tag, with old and new tag 191
+      ops[47:0] = zop(r + 1, r, r + 1, 2, 1'b0, wide, 1'b0, 3'b000, kind == 2);
+      ops[95:48] = zop(r + 2, r, 3, 4, 1'b1, wide, 1'b0, 3'b000);
+      ops[143:96] = zop(r + 3, r + 2, r, 6, 1'b0, wide, 1'b0, 3'b000);
+      ops[191:144] = zop(r, r + 2, r + 1, 7, 1'b1, wide, 1'b0, 3'b000);
+      g[2] = push_group(4'hF, ops);
+      wait_sent();
+      clk_wait(2);
+      check_status_partial($sformatf("zero idioms in flight, case %0d", v));
+      case (kind)
+        0: cmd_flush(8 * gid_row[g[0]] + 7);
+        1: cmd_flush(8 * gid_row[g[0]] + 7);
+        2: cmd_flush(8 * gid_row[g[1]] + 2);
+        default: begin
+          cmd_retire(8 * gid_row[g[0]] + 7);
+          cmd_flush_all();
+        end
+      endcase
+      wait_cmds();
+      clk_wait(RECOVERY_BOUND);
+      check_status_partial($sformatf("after the recovery, case %0d", v));
+      probe_map();
+      retire_all();
+      clk_wait(RECOVERY_BOUND);
+      check_status_stable($sformatf("zero idioms undone, case %0d", v));
+      if (kind == 3) check_map_all();
+    end
+    flood_tags();
+    check_stable_all("after the zero-idiom recoveries");
+  endtask
+
+  // commit of zero-idiom records and of records whose old tag is 191
+  task automatic test_zero_commit();
+    logic [191:0] ops;
+    logic [31:0] d;
+    logic [31:0] d0;
+    require_b0();
+
+    // a narrow zero idiom frees its old tag, the next writer of the half frees nothing
+    ops = '0;
+    ops[47:0] = zop(5, 1, 2, 3, 1'b0, 1'b0, 1'b0, 3'b000);
+    void'(push_group(4'h1, ops));
+    settle("v5 lo written");
+    reg_read(A_STATUS, d0);
+    ops[47:0] = zop(5, 1, 2, 3, 1'b1, 1'b0, 1'b0, 3'b000);
+    void'(push_group(4'h1, ops));
+    settle("narrow zero idiom retired");
+    reg_read(A_STATUS, d);
+    if (d[7:0] !== d0[7:0] + 8'd1) fail($sformatf("STATUS free count %0d after a zero idiom retired, expected %0d", d[7:0], d0[7:0] + 8'd1));
+    ops[47:0] = zop(5, 5, 5, 5, 1'b0, 1'b0, 1'b0, 3'b000);
+    void'(push_group(4'h1, ops));
+    settle("old tag 191 retired");
+    reg_read(A_STATUS, d);
+    if (d[7:0] !== d0[7:0]) fail($sformatf("STATUS free count %0d after a write over the zero tag, expected %0d", d[7:0], d0[7:0]));
+
+    // one commit batch with a zero idiom after an ordinary writer of its half in one group, or with a
+    // zero idiom that ends one row before an ordinary writer or a second zero idiom of the half in the
+    // next row, which the retire of lane 3 of both rows puts into one batch
+    for (int v = 0; v < 18; v++) begin
+      int kind = v % 3;
+      int r = range(0, 31);
+      int x;
+      int y;
+      for (int k = 0; k < 4; k++) begin
+        bit mine = (kind == 0) ? k == v / 6 || k == 3 : k == 3;
+        ops[48*k +: 48] = zop(mine ? r : (r + 1 + k) % 32, range(0, 31), r, range(0, 31), k == 3 || chance(30),
+                              1'b1, 1'b0, 3'(rnd()));
+      end
+      x = push_group(4'hF, ops);
+      if (kind > 0) begin
+        for (int k = 0; k < 4; k++) begin
+          ops[48*k +: 48] = zop(k == kind - 1 ? r : (r + 5 + k) % 32, range(0, 31), r, range(0, 31),
+                                kind == 2 && k == 1 || chance(30), 1'b1, 1'b0, 3'(rnd()));
+          if (kind == 1 && k == 3) ops[48*k + 47] = 1'b0;
+        end
+        y = push_group(kind == 2 ? 4'h3 : 4'hF, ops);
+        wait_group(y, 200);
+        clk_wait(2);
+        cmd_retire(8 * gid_row[x] + 3);
+        wait_cmds();
+        clk_wait(8);
+        cmd_retire(8 * gid_row[y] + 3);
+        wait_cmds();
+        clk_wait(8);
+      end
+      settle($sformatf("commit batch with zero idioms, case %0d", v));
+      check_map_entry(2 * r);
+      check_map_entry(2 * r + 1);
+    end
+
+    // zero idioms over every register take the free count above 127, then ordinary ops take it back
+    ops = '0;
+    for (int i = 0; i < 32; i++) begin
+      ops[47:0] = zop(i, range(0, 31), range(0, 31), range(0, 31), 1'b1, 1'b1, 1'b0, 3'(rnd()));
+      void'(push_group(4'h1, ops));
+      if (i == 15) settle("half of the registers a zero idiom");
+    end
+    settle("every register a zero idiom");
+    check_map_all();
+    reg_read(A_STATUS, d);
+    if (d[7:0] !== 8'd191) fail($sformatf("STATUS free count %0d with every half on the zero tag, expected 191", d[7:0]));
+    flood_tags();
+    flood_tags();
+    for (int i = 0; i < 8; i++) void'(push_group(4'hF, wide_ops(1'b0, 4 * i)));
+    settle("every register written again");
+    check_map_all();
+  endtask
+
+  function automatic logic [7:0] uop_tag(int gid, int lane, int field);
+    return gid_uops[gid][56 * lane + 8 * field +: 8];
+  endfunction
+
+  // only the last op of a group is a zero idiom, so a marked op before another op takes a pick tag
+  // and is read by the override, and the next group reads the zero tag from the map
+  task automatic test_zero_override();
+    logic [191:0] ops;
+    int g[3];
+    require_b0();
+    keep_uops = 1'b1;
+
+    // a wide marked op on v3 and its reader, one source crossed
+    ops = '0;
+    ops[47:0] = zop(3, 1, 2, 4, 1'b1, 1'b1, 1'b0, 3'b000);
+    ops[95:48] = zop(9, 3, 3, 3, 1'b0, 1'b1, 1'b0, 3'b010);
+    g[0] = push_group(4'h3, ops);
+
+    // a wide zero idiom on v3 as the last op, after a marked op on v5 that it reads
+    ops[47:0] = zop(5, 3, 9, 1, 1'b1, 1'b1, 1'b0, 3'b000);
+    ops[95:48] = zop(3, 3, 5, 9, 1'b1, 1'b1, 1'b0, 3'b000);
+    g[1] = push_group(4'h3, ops);
+
+    // the first op of the next group reads v3 straight and crossed, and a narrow zero idiom after an
+    // empty slot ends the group
+    ops = '0;
+    ops[47:0] = zop(10, 3, 3, 5, 1'b0, 1'b0, 1'b1, 3'b010);
+    ops[143:96] = zop(11, 3, 10, 5, 1'b1, 1'b0, 1'b0, 3'b010);
+    g[2] = push_group(4'h5, ops);
+    wait_group(g[2], 200);
+
+    for (int l = 0; l < 2; l++) begin
+      if (uop_tag(g[0], l, 0) == 8'd191) fail($sformatf("lane %0d of a marked op followed by its reader took the zero tag", l));
+      if (uop_tag(g[0], 2 + l, 1) != uop_tag(g[0], l, 0) || uop_tag(g[0], 2 + l, 2) != uop_tag(g[0], 1 - l, 0))
+        fail($sformatf("lane %0d of the reader of a marked op did not read its tags", 2 + l));
+      if (uop_tag(g[1], l, 0) == 8'd191) fail($sformatf("lane %0d of a marked op before the last op took the zero tag", l));
+      if (uop_tag(g[1], 2 + l, 0) != 8'd191) fail($sformatf("lane %0d of a wide zero idiom as the last op has new tag %0d", 2 + l, uop_tag(g[1], 2 + l, 0)));
+      if (uop_tag(g[1], 2 + l, 2) != uop_tag(g[1], l, 0)) fail($sformatf("lane %0d of a zero idiom did not read the marked op before it", 2 + l));
+    end
+    if (uop_tag(g[2], 1, 1) != 8'd191 || uop_tag(g[2], 1, 2) != 8'd191)
+      fail($sformatf("the next group read tags %0d and %0d of a wide zero idiom, expected 191", uop_tag(g[2], 1, 1), uop_tag(g[2], 1, 2)));
+    if (uop_tag(g[2], 4, 0) != 8'd191) fail($sformatf("a narrow zero idiom after an empty slot has new tag %0d", uop_tag(g[2], 4, 0)));
+    if (uop_tag(g[2], 4, 1) != 8'd191 || uop_tag(g[2], 4, 2) != uop_tag(g[2], 1, 0))
+      fail("a narrow zero idiom did not read the zero tag and the op before it");
+    keep_uops = 1'b0;
+    gid_uops.delete();
+    settle("marked ops and zero idioms");
+    check_map_all();
+
+    // marked ops on every slot, narrow and wide, with and without cross and dst_en
+    for (int pass = 0; pass < 32; pass++) begin
+      int r = range(0, 31);
+      for (int k = 0; k < 4; k++) begin
+        bit wide = chance(60);
+        ops[48*k +: 48] = zop(chance(60) ? r : range(0, 31), chance(70) ? r : range(0, 31), chance(50) ? r : range(0, 31),
+                              range(0, 31), chance(50), wide, rnd() % 2, 3'(rnd()));
+        if (chance(20)) ops[48*k + 20] = 1'b0;
+      end
+      void'(push_group(4'(range(1, 15)), ops));
+      if (pass % 8 == 7) settle($sformatf("override pass %0d", pass));
+    end
+    check_map_all();
+  endtask
+
+  // STATUS read back to back while poll_on is set
+  bit poll_on = 1'b0;
+  bit poll_done = 1'b1;
+  int poll_count = 0;
+  int poll_top = 0;
+  int poll_low = 255;
+
+  task automatic poll_status();
+    logic [31:0] d;
+    poll_done = 1'b0;
+    while (poll_on) begin
+      reg_read(A_STATUS, d);
+      poll_count++;
+      if (int'(d[7:0]) > poll_top) poll_top = int'(d[7:0]);
+      if (int'(d[7:0]) < poll_low) poll_low = int'(d[7:0]);
+      if (d[7:0] < 8'd4 || d[7:0] > 8'd191) fail($sformatf("STATUS free count %0d outside 4 to 191", d[7:0]));
+    end
+    poll_done = 1'b1;
+  endtask
+
+  // the reserve holds a young group and never the oldest one
+  task automatic test_reserve_oldest();
+    logic [31:0] d;
+    logic [191:0] ops;
+    int gids[20];
+    require_b0();
+    reg_read(A_STATUS, d);
+    if (d[7:0] !== 8'd127) fail($sformatf("STATUS free count %0d after reset, expected 127", d[7:0]));
+
+    // with seven tags left a group of four waits while rows are in flight, and fires once they drain
+    plain_maps();
+    zero_pct = 0;
+    for (int i = 0; i < 15; i++) gids[i] = push_group(4'hF, wide_ops(1'b0, range(0, 31)));
+    gids[15] = push_group(4'h3, dst_ops(4'b0011, 4'b0000, range(0, 31)));
+    zero_pct = zero_base;
+    wait_group(gids[14], 400);
+    clk_wait(40);
+    if (gid_state[gids[15]] == 2) fail("a group of four fired with seven free tags and rows in flight");
+    check_status_partial("reserve holds a group of four");
+    retire_all();
+    wait_group(gids[15], 100);
+    settle("held group fired");
+
+    // wide groups with zero idioms, flushes and flush-alls, with the free count kept within 4 and 191
+    poll_on = 1'b1;
+    fork
+      poll_status();
+    join_none
+    for (int p = 0; p < 12; p++) begin
+      random_phase(range(400, 800));
+      gen_wide_pct = 90;
+      gen_full_pct = 90;
+      zero_pct = (p % 3 == 2) ? 70 : zero_base;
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
+    zero_pct = zero_base;
+    drain();
+    check_stable_all("after the reserve phases");
+    $display("reserve: %0d STATUS reads, free count %0d to %0d, %0d fires within 8 tags of the reserve, %0d zero-idiom lanes",
+             poll_count, poll_low, poll_top, cnt_reserve_close, cnt_zero_lanes);
+    if (poll_top <= 127) fail($sformatf("free count never above 127 (highest %0d)", poll_top));
+    if (poll_low > 11) fail($sformatf("free count never near the reserve (lowest %0d)", poll_low));
+  endtask
+
+  // a flush or a flush-all while the reserve holds a group in C, and returns that lift the
+  // count around the flush edge
+  task automatic test_reserve_flush();
+    int gids[20];
+    int fired = 0;
+    int cancelled = 0;
+    require_b0();
+    for (int v = 0; v < 16; v++) begin
+      int kind = v < 4 ? v : 4 + v % 2;
+      int gap = (v - 4) / 2 + 2;
+      int h;
+      plain_maps();
+      zero_pct = 0;
+      for (int i = 0; i < 15; i++) gids[i] = push_group(4'hF, wide_ops(i == 4 || i == 12, range(0, 31)));
+      h = push_group(4'hF, dst_ops(4'b0011, 4'(rnd()) & 4'b1100, range(0, 31)));
+      zero_pct = zero_base;
+      wait_group(gids[14], 400);
+      clk_wait(6);
+      if (gid_state[h] == 2) fail("a group of four to six fired with seven free tags and rows in flight");
+      case (kind)
+        0: cmd_flush(8 * gid_row[gids[13]] + 7);
+        1: cmd_flush(8 * gid_row[gids[3]] + range(0, 7));
+        2: cmd_flush_all();
+        3: cmd_flush(last_ret_idx);
+        default: begin
+          // the oldest group retires and its tags come back near the flush edge, the held group
+          // can fire five edges after the retire and is presented two edges later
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
+    if (fire_edge < e + 2) fail($sformatf("%s: the held group fired at edge e + %0d, before the eight tags back at e were in the count", what, fire_edge - e));
+    if (fire_edge > e + 2) fail($sformatf("%s: the held group waited until edge e + %0d with 19 tags free since e", what, fire_edge - e));
+  endtask
+
+  // Commit returns eight tags at edge e to a count of 11 with rows in flight. A group of eight then
+  // waits at e and e + 1, and fires at e + 2, and so does a group of one. A group of eight right
+  // behind a fire waits with 19 free tags, because that fire is taken as eight tags.
+  task automatic test_reserve_returns();
+    int gids[20];
+    int held;
+    int next;
+    logic [31:0] d;
+    require_b0();
+
+    // 11 free tags and a held group of eight, then the returns
+    plain_maps();
+    zero_pct = 0;
+    for (int i = 0; i < 14; i++) gids[i] = push_group(4'hF, wide_ops(1'b0, 4 * (i % 8)));
+    gids[14] = push_group(4'h3, dst_ops(4'b0011, 4'b0000, 0));
+    held = push_group(4'hF, wide_ops(1'b0, 8));
+    zero_pct = zero_base;
+    wait_group(gids[14], 400);
+    clk_wait(20);
+    if (gid_state[held] == 2) fail("a group of eight fired with 11 free tags and rows in flight");
+    reg_read(A_STATUS, d);
+    if (d[7:0] !== 8'd11) fail($sformatf("STATUS free count %0d before the returns, expected 11", d[7:0]));
+    release_held(gids[0], held, "returns at the decision edge");
+    settle("after the returns at the decision edge");
+
+    // back to back up to 19 free tags, and a group of eight right behind the last fire
+    plain_maps();
+    zero_pct = 0;
+    for (int i = 0; i < 13; i++) gids[i] = push_group(4'hF, wide_ops(1'b0, 4 * (i % 8)));
+    gids[13] = push_group(4'h3, dst_ops(4'b0011, 4'b0000, 0));
+    gids[14] = push_group(4'hF, wide_ops(1'b0, 8));
+    next = push_group(4'hF, wide_ops(1'b0, 12));
+    zero_pct = zero_base;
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
+    plain_maps();
+    zero_pct = 0;
+    for (int i = 0; i < 14; i++) gids[i] = push_group(4'hF, wide_ops(1'b0, 4 * (i % 8)));
+    gids[14] = push_group(4'h3, dst_ops(4'b0011, 4'b0000, 0));
+    held = push_group(4'h1, dst_ops(4'b0000, 4'b0000, 8));
+    zero_pct = zero_base;
+    wait_group(gids[14], 400);
+    clk_wait(20);
+    if (gid_state[held] == 2) fail("a group of one fired with 11 free tags and rows in flight");
+    reg_read(A_STATUS, d);
+    if (d[7:0] !== 8'd11) fail($sformatf("STATUS free count %0d before the returns to a group of one, expected 11", d[7:0]));
+    release_held(gids[0], held, "returns with a group of one held");
+    settle("after the returns to a group of one");
+  endtask
+
+  // the directed runs of revision B0 in one, since the sign-off takes twelve runs at most
+  task automatic test_b0();
+    test_reserve_returns();
+    test_reserve_oldest();
+    test_zero_commit();
+    test_zero_override();
+    test_zero_recover();
+    test_reserve_flush();
+  endtask
+
   // run
 
   task automatic engine_loop();
@@ -2800,6 +3400,19 @@
     verbose = $test$plusargs("verbose");
     void'($value$plusargs("edge_limit=%d", edge_limit));
     void'($value$plusargs("num_ckpt=%d", want_ckpt));
+    begin
+      string rev;
+      if ($value$plusargs("revision=%s", rev)) begin
+        if (rev == "b0") rev_b0 = 1'b1;
+        else if (rev != "a0") begin
+          $display("BENCH FAIL: unknown revision %s", rev);
+          $finish;
+        end
+      end
+    end
+    if (rev_b0) zero_pct = 10;
+    void'($value$plusargs("zero_pct=%d", zero_pct));
+    zero_base = zero_pct;
     rng_state = 64'h9E3779B97F4A7C15 ^ (64'(seed) * 64'hBF58476D1CE4E5B9);
     if (rng_state == 0) rng_state = 1;
     for (int i = 0; i < 8; i++) void'(rnd());
@@ -2830,7 +3443,9 @@
 
     power_on();
     started = 1'b1;
-    if (!(test_name inside {"workload", "random", "ckpt", "full", "credits", "review", "commit", "resets", "registers"})) begin
+    if (!(test_name inside {"workload", "random", "ckpt", "full", "credits", "review", "commit", "resets", "registers",
+                         "zero_recover", "zero_commit", "zero_override", "reserve_oldest", "reserve_flush", "reserve_returns",
+                         "b0"})) begin
       fail($sformatf("unknown test %s", test_name));
     end
     wait (finished);
@@ -2914,5 +3529,61 @@
       finished = 1'b1;
     end
   end
+
+  initial begin
+    wait (started);
+    if (test_name == "zero_recover") begin
+      test_zero_recover();
+      finished = 1'b1;
+    end
+  end
+
+  initial begin
+    wait (started);
+    if (test_name == "zero_commit") begin
+      test_zero_commit();
+      finished = 1'b1;
+    end
+  end
+
+  initial begin
+    wait (started);
+    if (test_name == "zero_override") begin
+      test_zero_override();
+      finished = 1'b1;
+    end
+  end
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
+    if (test_name == "b0") begin
+      test_b0();
+      finished = 1'b1;
+    end
+  end
 
 endmodule
