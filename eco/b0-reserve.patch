--- a/rtl/ren.sv
+++ b/rtl/ren.sv
@@ -105,6 +105,7 @@
   // stage R
   tag_t [NUM_LANES-1:0]          pick;
   logic [3:0]                    pick_count;
+  logic [7:0]                    free_now;
   logic [5:0]                    credits;
   logic                          busy;
   logic                          hold;
@@ -146,6 +147,7 @@
     .c_block       (c_block),
     .pick          (pick),
     .pick_count    (pick_count),
+    .free_now      (free_now),
     .credits       (credits),
     .busy          (busy),
     .hold          (hold),
@@ -233,7 +235,8 @@
     .restore         (restore),
     .restore_since   (restore_since),
     .flush_all       (flush_all),
-    .free_count      (free_count)
+    .free_count      (free_count),
+    .free_now        (free_now)
   );
 
   // checkpoints
--- a/rtl/ren_free.sv
+++ b/rtl/ren_free.sv
@@ -17,7 +17,8 @@
   input  logic                     restore,
   input  logic [NUM_TAGS-1:0]      restore_since,
   input  logic                     flush_all,
-  output logic [7:0]               free_count
+  output logic [7:0]               free_count,
+  output logic [7:0]               free_now
 );
 
   logic [NUM_TAGS-1:0] free_vec;
@@ -225,18 +226,42 @@
   end
 
   // free count, one cycle behind the free list
+  logic [7:0] free_sum;
+
+  always_comb begin
+    free_sum = {4'd0, pick_count};
+    for (int s = 0; s < NUM_SEGS; s++) begin
+      for (int b = 0; b < 3; b++) begin
+        free_sum = free_sum + {4'd0, byte_count[s][b]};
+      end
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (rst) begin
       free_count <= 8'd128;
     end else begin
-      logic [7:0] sum;
-      sum = {4'd0, pick_count};
-      for (int s = 0; s < NUM_SEGS; s++) begin
-        for (int b = 0; b < 3; b++) begin
-          sum = sum + {4'd0, byte_count[s][b]};
-        end
-      end
-      free_count <= sum;
+      free_count <= free_sum;
+    end
+  end
+
+  // free count at this edge, for the reserve
+  // Tags back from a restore or a flush-all are left out of it. A restore keeps the recovery busy in the
+  // next cycle and a flush-all leaves no log row in flight, so the reserve never reads the short count.
+  logic [4:0] returned;
+
+  always_comb begin
+    returned = 5'd0;
+    for (int l = 0; l < NUM_LANES; l++) begin
+      returned = returned + {4'd0, commit_old_valid[l]} + {4'd0, undo_valid[l]};
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      free_now <= 8'd128;
+    end else begin
+      free_now <= free_sum + {3'd0, returned} - {4'd0, used};
     end
   end
 
--- a/rtl/ren_rename.sv
+++ b/rtl/ren_rename.sv
@@ -20,6 +20,7 @@
   input  logic                           c_block,
   input  tag_t [NUM_LANES-1:0]           pick,
   input  logic [3:0]                     pick_count,
+  input  logic [7:0]                     free_now,
   input  logic [5:0]                     credits,
   input  logic                           busy,
   input  logic                           hold,
@@ -66,6 +67,11 @@
     end
   end
 
+  // four tags stay back for the oldest group
+  logic reserve_ok;
+
+  assign reserve_ok = (rows == 5'd0) | (free_now >= {4'd0, c_need} + 8'd4);
+
   // fire rule
   assign fire = c_valid
               & (pick_count >= c_need)
@@ -74,7 +80,8 @@
               & (5'(head - oldest_row) <= 5'd30)
               & (~c_serialize | (rows == 5'd0))
               & ~block_valid
-              & ~hold;
+              & ~hold
+              & reserve_ok;
 
   // map read addresses, port 4k+i for source i and 4k+3 for the destination
   always_comb begin
