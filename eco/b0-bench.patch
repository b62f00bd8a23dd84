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
@@ -93,6 +93,11 @@
   localparam int RESET_GRACE = 3;
   localparam int RECOVERY_BOUND = 64;
 
+  // A tag freed by a retire at edge r is counted by fire rule 8 from edge r + 4 on, one edge for the
+  // retire and three for commit to read and apply. Tags freed at later edges are left out of the
+  // free count when the rule is checked. A debug read that delays commit only makes the count smaller.
+  localparam int RETURN_LAG = 4;
+
   // record layout of the history log
   typedef struct packed {
     logic       pair;
@@ -160,6 +165,7 @@
   bit     started = 1'b0;
   bit     finished = 1'b0;
   real    clk_period = 1.176;
+  bit     rev_b0 = 1'b0;
   longint edge_limit = 100000;
 
   longint unsigned rng_state = 64'h9E3779B97F4A7C15;
@@ -248,6 +254,8 @@
   int     gen_ser_pct = 1;
   int     gen_blk_pct = 1;
   int     gen_full_pct = 60;
+  int     zero_pct = 0;
+  int     zero_base = 0;
   bit     prev_ready = 1'b0;
   bit     prev_sent = 1'b0;
   bit     cur_sent = 1'b0;
@@ -280,6 +288,10 @@
   longint disp_groups = 0;
   longint disp_uops = 0;
   longint flushes_taken = 0;
+  int     freed_at [longint];
+  int     cnt_zero_lanes = 0;
+  int     cnt_reserve_close = 0;
+  int     idle_wait = 0;
   longint max_latency = 0;
   longint last_dispatch_edge = 0;
   int     stall_limit = 3000;
@@ -352,13 +364,20 @@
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
@@ -414,7 +433,7 @@
     logic [191:0] ops;
     for (int k = 0; k < 4; k++) begin
       ops[48*k +: 48] = mk_op(range(0, 31), range(0, 31), range(0, 31), range(0, 31), 1'b1, 3'(rnd()),
-                              1'b1, 1'b0, 3'(rnd()), 1'b0, 1'b0, 1'b0, 16'(rnd()));
+                              1'b1, 1'b0, 3'(rnd()), 1'b0, 1'b0, 1'b0, payload());
     end
     return new_group(4'hF, ops);
   endfunction
@@ -427,6 +446,22 @@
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
+  function automatic bit is_zero_op(logic [47:0] op);
+    return rev_b0 && op[20] && op[47];
+  endfunction
+
   function automatic void log_write(int idx, record_t r, byte st, longint e);
     for (int i = 3; i > 0; i--) begin
       hist_rec[idx][i] = hist_rec[idx][i-1];
@@ -470,6 +505,7 @@
     disp_groups = 0;
     disp_uops = 0;
     flushes_taken = 0;
+    freed_at.delete();
   endfunction
 
   function automatic int find_flight(int idx);
@@ -653,6 +689,21 @@
     if (ser && (flight.size() != 0 || e - last_drain_edge < 2)) fail("a serialize group fired with records in flight");
     if (blk_in_flight > 0 || e - last_blk_clear_edge < 2) fail("a group fired while an earlier block group is in flight");
 
+    // fire rule 8, four tags beyond the group's need while rows are in flight
+    if (rev_b0) begin
+      int need = 0;
+      int upper = free_expected();
+      for (int k = 0; k < 4; k++) begin
+        op = g.ops[48*k +: 48];
+        if (g.valid[k] && op[20] && !is_zero_op(op)) need += op[24] ? 2 : 1;
+      end
+      for (longint x = e - 1 - RETURN_LAG; x < e; x++) if (freed_at.exists(x)) upper -= freed_at[x];
+      if (rows_in_flight() > 0 && upper < need + 4) begin
+        fail($sformatf("group %0d fired with rows in flight, need %0d and at most %0d free tags", g.gid, need, upper));
+      end
+      if (rows_in_flight() > 0 && upper < need + 8) cnt_reserve_close++;
+    end
+
     // rename each lane
     local_map = spec_map;
     for (int i = 0; i < 192; i++) seen[i] = 1'b0;
@@ -672,9 +723,15 @@
         end
         if (u[39:32] !== 8'(8 * row + l)) fail($sformatf("lane %0d record index %0d, expected %0d", l, u[39:32], 8 * row + l));
         if (u[55:40] !== op[47:32]) fail($sformatf("lane %0d payload %04h, expected %04h", l, u[55:40], op[47:32]));
-        if (op[20]) begin
+        if (is_zero_op(op)) begin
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
@@ -1025,10 +1082,27 @@
                           rob_flush_valid, rob_flush_idx, rob_flush_all);
     process_dispatch(e);
     process_credit(e);
-    process_retire(e);
-    process_flush(e);
+    if (rev_b0) begin
+      int was_free = free_expected();
+      process_retire(e);
+      process_flush(e);
+      if (free_expected() > was_free) freed_at[e] = free_expected() - was_free;
+      freed_at.delete(e - 64);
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
@@ -1308,7 +1382,7 @@
     for (int g = 0; g < 3; g++) begin
       for (int k = 0; k < 4; k++) begin
         ops[48*k +: 48] = mk_op(0, r % 32, (r + 1) % 32, (r + 2) % 32, 1'b0, 3'b111, 1'b1, 1'b0, 3'b000,
-                                1'b0, 1'b0, 1'b0, 16'(rnd()));
+                                1'b0, 1'b0, 1'b0, payload());
         r += 3;
       end
       void'(push_group(4'hF, ops));
@@ -1333,7 +1407,7 @@
     int hi;
     int free_exp;
     reg_read(A_STATUS, d);
-    free_exp = 192 - count_live();
+    free_exp = free_expected();
     if (verbose) $display("status %s: %08h, live %0d, records in flight %0d, last retired %0d", what, d, count_live(), flight.size(), last_ret_idx);
     rows_bounds(lo, hi);
     if (int'(d[7:0]) != free_exp) fail($sformatf("%s: STATUS free count %0d, expected %0d", what, d[7:0], free_exp));
@@ -1460,6 +1534,8 @@
     realtime w_end_ns;
     int reads = 0;
     real rate;
+    // one tag fewer in revision B0 leaves the ROB one cycle less
+    if (rev_b0) ret_delay = 7;
     void'($value$plusargs("window=%d", window));
     void'($value$plusargs("retire_delay=%d", ret_delay));
     void'($value$plusargs("credit_delay=%d", credit_delay));
@@ -1490,6 +1566,7 @@
     $display("FIGURE rename_latency_cycles %0d", max_latency);
     $display("FIGURE workload_start_ns %0.1f", w_start_ns);
     $display("FIGURE workload_end_ns %0.1f", w_end_ns);
+    if (rev_b0) $display("workload: ROB retires %0d cycles after dispatch, %0d zero-idiom lanes", ret_delay, cnt_zero_lanes);
     if (reads != 1) fail("the debug read in the window did not complete");
 
     // debug reads back to back at full rate
@@ -1622,7 +1699,7 @@
     logic [191:0] ops;
     for (int k = 0; k < 4; k++) begin
       ops[48*k +: 48] = mk_op((base + k) % 32, range(0, 31), range(0, 31), range(0, 31), 1'b1, 3'(rnd()),
-                              1'b1, 1'b0, 3'(rnd()), ckpt && k == 0, 1'b0, 1'b0, 16'(rnd()));
+                              1'b1, 1'b0, 3'(rnd()), ckpt && k == 0, 1'b0, 1'b0, payload());
     end
     return ops;
   endfunction
@@ -1698,20 +1775,27 @@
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
@@ -1724,6 +1808,47 @@
     cmd_retire(8 * gid_row[gids[0]] + 7);
     wait_cmds();
     wait_group(gids[16], 200);
+  endtask
+
+  // Fifteen groups of eight leave seven free tags with rows in flight. A group of three then takes
+  // the count down to the reserve, a group of zero idioms still fires and a group of one waits.
+  task automatic full_reserve();
+    int gids[20];
+    logic [31:0] d;
+    longint t0;
+    int saved = zero_pct;
+    zero_pct = 0;
+    for (int i = 0; i < 15; i++) gids[i] = push_group(4'hF, wide_ops(1'b0, range(0, 31)));
+    gids[15] = push_group(4'h3, dst_ops(4'b0001, 4'b0000, range(0, 31)));
+    gids[16] = push_group(4'hF, dst_ops(4'b1111, 4'b1111, range(0, 31)));
+    gids[17] = push_group(4'h1, dst_ops(4'b0000, 4'b0000, range(0, 31)));
+    zero_pct = saved;
+    t0 = e_done;
+    while (send_q.size() > 0 || (gid_state[gids[16]] < 2 && e_done - t0 < 400)) @(posedge clk);
+    clk_wait(60);
+    if (gid_state[gids[14]] != 2) fail("fifteen groups of eight did not fit in the 127 free tags");
+    if (gid_state[gids[15]] != 2) fail("a group of three waited with seven free tags");
+    if (gid_state[gids[16]] != 2) fail("a group of zero idioms waited with four free tags");
+    if (gid_state[gids[17]] == 2) fail("a group of one took a reserved tag with rows in flight");
+    check_status_partial("reserve reached");
+    reg_read(A_STATUS, d);
+    if (d[7:0] !== 8'd4) fail($sformatf("STATUS free count %0d with only the reserve left", d[7:0]));
+    cmd_retire(8 * gid_row[gids[0]] + 7);
+    wait_cmds();
+    wait_group(gids[17], 200);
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
 
@@ -1731,7 +1856,7 @@
     for (int i = 0; i < 32; i++) begin
       ops = '0;
       ops[47:0] = mk_op(range(0, 31), range(0, 31), range(0, 31), range(0, 31), 1'b1, 3'(rnd()), 1'b0, rnd() % 2,
-                        3'(rnd()), 1'b0, 1'b0, 1'b0, 16'(rnd()));
+                        3'(rnd()), 1'b0, 1'b0, 1'b0, payload());
       gids[i] = push_group(4'h1, ops);
     end
     t0 = e_done;
@@ -1752,7 +1877,7 @@
       for (int i = 0; i < 3; i++) begin
         ops = '0;
         ops[47:0] = mk_op(range(0, 31), range(0, 31), range(0, 31), range(0, 31), 1'b1, 3'(rnd()), chance(30),
-                          rnd() % 2, 3'(rnd()), 1'b0, 1'b0, 1'b0, 16'(rnd()));
+                          rnd() % 2, 3'(rnd()), 1'b0, 1'b0, 1'b0, payload());
         void'(push_group(4'h1, ops));
       end
       clk_wait(40);
@@ -1773,7 +1898,7 @@
       for (int i = 0; i < 34; i++) begin
         ops = '0;
         ops[47:0] = mk_op(range(0, 31), range(0, 31), range(0, 31), range(0, 31), 1'b1, 3'(rnd()), 1'b0, rnd() % 2,
-                          3'(rnd()), 1'b0, 1'b0, 1'b0, 16'(rnd()));
+                          3'(rnd()), 1'b0, 1'b0, 1'b0, payload());
         void'(push_group(4'h1, ops));
       end
       clk_wait(120);
@@ -1836,11 +1961,11 @@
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
@@ -1877,7 +2002,7 @@
         int k = range(0, 3);
         ops = '0;
         ops[48*k +: 48] = mk_op(range(0, 31), range(0, 31), range(0, 31), range(0, 31), chance(80), 3'(rnd()),
-                                1'b0, rnd() % 2, 3'(rnd()), 1'b0, 1'b0, 1'b0, 16'(rnd()));
+                                1'b0, rnd() % 2, 3'(rnd()), 1'b0, 1'b0, 1'b0, payload());
         void'(push_group(4'(1 << k), ops));
       end else begin
         void'(push_group(4'hF, wide_ops(1'b0, range(0, 31))));
@@ -1893,8 +2018,12 @@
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
@@ -2066,7 +2195,7 @@
       ops = '0;
       for (int k = 0; k < 4; k++) begin
         ops[48*k +: 48] = mk_op((v < 3 || k >= 2) ? dst : dst + 10, range(0, 31), range(0, 31), range(0, 31), 1'b1,
-                                3'(rnd()), 1'b1, 1'b0, 3'(rnd()), 1'b0, 1'b0, 1'b0, 16'(rnd()));
+                                3'(rnd()), 1'b1, 1'b0, 3'(rnd()), 1'b0, 1'b0, 1'b0, payload());
       end
       g[0] = push_group(4'hF, ops);
       g[1] = push_group(4'hF, ops);
@@ -2226,7 +2355,7 @@
             if (dst == r1 && k != b / 2) dst = (dst + 3) % 32;
             if (dst == r0 && k != a / 2) dst = (dst + 5) % 32;
             ops[48*k +: 48] = mk_op(dst, range(0, 31), range(0, 31), range(0, 31), 1'b1, 3'(rnd()), 1'b0, 1'(h),
-                                    3'(rnd()), 1'b0, 1'b0, 1'b0, 16'(rnd()));
+                                    3'(rnd()), 1'b0, 1'b0, 1'b0, payload());
           end
           g[0] = push_group(4'hF, ops);
           wait_sent();
@@ -2247,7 +2376,7 @@
       for (int j = 0; j < 8; j++) begin
         for (int k = 0; k < 4; k++) begin
           ops[48*k +: 48] = mk_op(4 * j + (k + turn) % 4, range(0, 31), range(0, 31), range(0, 31), 1'b1, 3'(rnd()),
-                                  1'b1, 1'b0, 3'(rnd()), 1'b0, 1'b0, 1'b0, 16'(rnd()));
+                                  1'b1, 1'b0, 3'(rnd()), 1'b0, 1'b0, 1'b0, payload());
         end
         g[1 + j] = push_group(4'hF, ops);
       end
@@ -2267,6 +2396,7 @@
     // shifts the lanes that the following tags land in, and the groups after the checkpoint
     // have eight, seven or six lanes, so that over the passes every tag is given out after
     // the checkpoint in every lane
+    zero_pct = 0;
     for (int pass = 0; pass < 16; pass++) begin
       int k = pass < 8 ? 1 : pass % 5 + 1;
       int lanes = pass < 8 ? 8 : 8 - pass % 3;
@@ -2280,16 +2410,17 @@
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
+      // groups that take exactly the free tags, in revision B0 all but the four of the reserve,
+      // the checkpoint in group k
       begin
-        int left = 128;
+        int left = rev_b0 ? free_expected() - 4 : 128;
         int i = 0;
         while (left > 0) begin
           int n = (i == 0 && shift > 0) ? shift : (i <= k) ? 8 : lanes;
@@ -2316,6 +2447,8 @@
       flood_tags();
     end
 
+    zero_pct = zero_base;
+
     // a recovery clears the valid bits of the lanes after the target in every row,
     // so a serialize group fires once the log is empty
     for (int i = 0; i < 34; i++) begin
@@ -2332,7 +2465,7 @@
       wait_cmds();
       ops = '0;
       ops[47:0] = mk_op(range(0, 31), range(0, 31), range(0, 31), range(0, 31), 1'b1, 3'(rnd()), 1'b0, 1'(rnd()),
-                        3'(rnd()), 1'b0, 1'b1, 1'b0, 16'(rnd()));
+                        3'(rnd()), 1'b0, 1'b1, 1'b0, payload());
       g[1] = push_group(4'h1, ops, e_done + 3);
       wait_group(g[1], 300);
       clk_wait(2);
@@ -2534,7 +2667,7 @@
 
     // reset values
     reg_expect(A_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
-    reg_expect(A_STATUS, 32'h0000_0080, 32'h0017_3FFF, "STATUS after reset");
+    reg_expect(A_STATUS, {24'h0, 8'(reset_free())}, 32'h0017_3FFF, "STATUS after reset");
     reg_expect(A_CTRL, 32'h0, 32'h3, "CTRL after reset");
     reg_expect(A_GROUPS, 32'h0, 32'hFFFF_FFFF, "GROUPS after reset");
     reg_expect(A_UOPS, 32'h0, 32'hFFFF_FFFF, "UOPS after reset");
@@ -2557,7 +2690,7 @@
     reg_write(A_FLUSHES, 32'hFFFF_FFFF);
     reg_write(A_DBG_LOG, 32'hFFFF_FFFF);
     reg_write(A_DBG_MAP, 32'hFFFF_FFFF);
-    reg_expect(A_STATUS, 32'h0000_0080, 32'h0017_3FFF, "STATUS after writes");
+    reg_expect(A_STATUS, {24'h0, 8'(reset_free())}, 32'h0017_3FFF, "STATUS after writes");
     reg_expect(A_GROUPS, 32'h0, 32'hFFFF_FFFF, "GROUPS after a write");
     reg_expect(A_FLUSHES, 32'h0, 32'hFFFF_FFFF, "FLUSHES after a write");
     for (int i = 0; i < 6; i++) begin
@@ -2726,7 +2859,7 @@
     for (int i = 0; i < 28; i++) begin
       logic [191:0] ops = '0;
       ops[47:0] = mk_op(range(0, 31), range(0, 31), range(0, 31), range(0, 31), 1'b1, 3'(rnd()), 1'b0, 1'(rnd()),
-                        3'(rnd()), 1'b0, 1'b0, 1'b0, 16'(rnd()));
+                        3'(rnd()), 1'b0, 1'b0, 1'b0, payload());
       void'(push_group(4'h1, ops));
     end
     wait_sent();
@@ -2770,10 +2903,318 @@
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
+      ops[47:0] = zop(r, r, 1, 2, 1'b1, wide, 1'b0, 3'b000, kind == 1);
+      ops[95:48] = zop(r, r, r, 4, 1'b1, wide, 1'b0, 3'b010);
+      ops[143:96] = zop(r + 1, r, 5, 6, 1'b0, wide, 1'b0, 3'b001);
+      ops[191:144] = zop(r + 1, r + 1, r, 7, 1'b1, wide, 1'b0, 3'b100);
+      g[1] = push_group(4'hF, ops);
+      ops[47:0] = zop(r, r, r + 1, 2, 1'b0, wide, 1'b0, 3'b000, kind == 2);
+      ops[95:48] = zop(r + 2, r, 3, 4, 1'b1, wide, 1'b0, 3'b000);
+      ops[143:96] = zop(r + 2, r + 2, r, 6, 1'b1, wide, 1'b0, 3'b000);
+      ops[191:144] = zop(r + 3, r + 2, r + 1, 7, 1'b1, wide, 1'b0, 3'b000);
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
+    // a zero idiom and a later ordinary writer of one half in one commit batch, in both orders,
+    // and two zero idioms on one half, for every pair of slots
+    for (int a = 0; a < 4; a++) begin
+      for (int b = a + 1; b < 4; b++) begin
+        for (int kind = 0; kind < 3; kind++) begin
+          int r = range(0, 31);
+          for (int k = 0; k < 4; k++) begin
+            int dst = (k == a || k == b) ? r : (r + 1 + k) % 32;
+            bit zero = (k == a) ? kind != 1 : (k == b) ? kind != 0 : chance(30);
+            ops[48*k +: 48] = zop(dst, range(0, 31), r, range(0, 31), zero, 1'b1, 1'b0, 3'(rnd()));
+          end
+          void'(push_group(4'hF, ops));
+          wait_sent();
+          clk_wait(2);
+          retire_all();
+          clk_wait(12);
+          check_map_entry(2 * r);
+          check_map_entry(2 * r + 1);
+          check_status_stable($sformatf("commit batch with zero idioms, slots %0d %0d kind %0d", a, b, kind));
+        end
+      end
+    end
+
+    // zero idioms over every register take the free count above 127, then ordinary ops take it back
+    for (int i = 0; i < 8; i++) begin
+      for (int k = 0; k < 4; k++) ops[48*k +: 48] = zop(4 * i + k, range(0, 31), range(0, 31), range(0, 31), 1'b1, 1'b1, 1'b0, 3'(rnd()));
+      void'(push_group(4'hF, ops));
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
+  // sources and old tags in one group that read a zero-idiom destination
+  task automatic test_zero_override();
+    logic [191:0] ops;
+    require_b0();
+
+    // the three cases of the specification
+    ops = '0;
+    ops[47:0] = zop(3, 1, 2, 4, 1'b1, 1'b0, 1'b0, 3'b000);
+    ops[95:48] = zop(9, 3, 3, 3, 1'b0, 1'b0, 1'b0, 3'b000);
+    void'(push_group(4'h3, ops));
+    ops[95:48] = zop(3, 3, 5, 6, 1'b0, 1'b0, 1'b0, 3'b000);
+    void'(push_group(4'h3, ops));
+    ops[47:0] = zop(3, 3, 2, 4, 1'b1, 1'b1, 1'b0, 3'b000);
+    ops[95:48] = zop(10, 3, 3, 3, 1'b0, 1'b1, 1'b0, 3'b001);
+    void'(push_group(4'h3, ops));
+    ops[95:48] = zop(3, 3, 3, 3, 1'b1, 1'b1, 1'b0, 3'b011);
+    void'(push_group(4'h3, ops));
+    settle("override cases");
+    check_map_all();
+
+    // every pair of slots, narrow and wide, with and without cross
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
+      int gap = (v - 4) / 2;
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
+          // the oldest group retires and its tags come back near the flush edge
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
+  // the directed runs of revision B0 in one, since the sign-off takes twelve runs at most
+  task automatic test_b0();
+    test_reserve_oldest();
+    test_zero_commit();
+    test_zero_override();
+    test_zero_recover();
+    test_reserve_flush();
+  endtask
+
   // run
 
   task automatic engine_loop();
@@ -2800,6 +3241,19 @@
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
@@ -2830,7 +3284,8 @@
 
     power_on();
     started = 1'b1;
-    if (!(test_name inside {"workload", "random", "ckpt", "full", "credits", "review", "commit", "resets", "registers"})) begin
+    if (!(test_name inside {"workload", "random", "ckpt", "full", "credits", "review", "commit", "resets", "registers",
+                         "zero_recover", "zero_commit", "zero_override", "reserve_oldest", "reserve_flush", "b0"})) begin
       fail($sformatf("unknown test %s", test_name));
     end
     wait (finished);
@@ -2914,5 +3369,53 @@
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
+    if (test_name == "b0") begin
+      test_b0();
+      finished = 1'b1;
+    end
+  end
 
 endmodule
