--- a/rtl/ren_decode.sv
+++ b/rtl/ren_decode.sv
@@ -140,6 +140,20 @@
     end
   end
 
+  // a zero idiom writes the zero tag and takes no pick tag
+  // Only the last op of a group is renamed as a zero idiom. No later op of the group can then read or
+  // overwrite the zero tag, and the pick positions of the other lanes stay as they are.
+  logic [NUM_OPS-1:0] zero;
+
+  always_comb begin
+    for (int k = 0; k < NUM_OPS; k++) begin
+      zero[k] = head_op[k].dst_en & head_op[k].payload[15];
+      for (int j = k + 1; j < NUM_OPS; j++) begin
+        zero[k] = zero[k] & ~head_valid[j];
+      end
+    end
+  end
+
   // tag need and pick positions
   always_comb begin
     need = 4'd0;
@@ -149,6 +163,11 @@
       need = need + {3'd0, write[l]};
       count = count + {3'd0, lane[l]};
     end
+
+    // the lanes of a zero idiom come last, so leaving them out of the need moves no pick position
+    for (int l = 0; l < NUM_LANES; l++) begin
+      need = need - {3'd0, write[l] & zero[l/2]};
+    end
   end
 
   // intra-group compares
--- a/rtl/ren_free.sv
+++ b/rtl/ren_free.sv
@@ -216,12 +216,14 @@
 
   always_ff @(posedge clk) begin
     if (rst) begin
-      free_vec <= {{(NUM_TAGS - 64){1'b1}}, 64'd0};
+      free_vec <= {1'b0, {(NUM_TAGS - 65){1'b1}}, 64'd0};
       in_flight <= '0;
     end else begin
       free_vec <= (free_vec & ~taken) | back;
       in_flight <= (in_flight | fire_mask) & ~gone;
     end
+    // the zero tag never enters the free vector, from power-up on
+    free_vec[ZERO_TAG] <= 1'b0;
   end
 
   // free count, one cycle behind the free list
--- a/rtl/ren_pkg.sv
+++ b/rtl/ren_pkg.sv
@@ -16,6 +16,7 @@
   localparam int CREDITS   = 32;
 
   localparam logic [7:0] NO_TAG = 8'hff;
+  localparam logic [7:0] ZERO_TAG = 8'd191;
 
   typedef logic [7:0] tag_t;
   typedef logic [4:0] areg_t;
--- a/rtl/ren_rename.sv
+++ b/rtl/ren_rename.sv
@@ -96,6 +96,17 @@
     end
   end
 
+  // pick register as renaming sees it
+  // A zero idiom is the last op of its group, so its lanes hold the pick positions from need on, which
+  // no other lane reads. These positions read as the zero tag.
+  tag_t [NUM_LANES-1:0] pick_view;
+
+  always_comb begin
+    for (int p = 0; p < NUM_LANES; p++) begin
+      pick_view[p] = (4'(p) >= c_need) ? ZERO_TAG : pick[p];
+    end
+  end
+
   // tags per lane
   tag_t [NUM_LANES-1:0]      new_tag;
   tag_t [NUM_LANES-1:0]      dst_tag;
@@ -110,7 +121,7 @@
       int h;
       k = l / 2;
       h = l % 2;
-      new_tag[l] = pick[c_pidx[l]];
+      new_tag[l] = pick_view[c_pidx[l]];
       dst_tag[l] = c_write[l] ? new_tag[l] : NO_TAG;
       areg[l] = c_write[l] ? c_op[k].dst : 5'd0;
 
@@ -118,7 +129,7 @@
         if (~c_op[k].src_en[i]) begin
           src_tag[l][i] = NO_TAG;
         end else if (c_ovr[l][i]) begin
-          src_tag[l][i] = pick[c_ovr_pidx[l][i]];
+          src_tag[l][i] = pick_view[c_ovr_pidx[l][i]];
         end else if (c_op[k].cross_src[i] ^ 1'(h)) begin
           src_tag[l][i] = map_tag[1][4*k+i];
         end else begin
@@ -132,7 +143,7 @@
       end else if (~c_write[l]) begin
         old_tag[l] = NO_TAG;
       end else if (c_ovr_old[l]) begin
-        old_tag[l] = pick[c_ovr_old_pidx[l]];
+        old_tag[l] = pick_view[c_ovr_old_pidx[l]];
       end else begin
         old_tag[l] = map_tag[h][4*k+3];
       end
