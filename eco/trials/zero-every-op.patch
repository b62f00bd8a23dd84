--- a/rtl/ren_decode.sv
+++ b/rtl/ren_decode.sv
@@ -140,6 +140,15 @@
     end
   end
 
+  // a zero idiom writes the zero tag and takes no pick tag
+  logic [NUM_OPS-1:0] zero;
+
+  always_comb begin
+    for (int k = 0; k < NUM_OPS; k++) begin
+      zero[k] = head_op[k].dst_en & head_op[k].payload[15];
+    end
+  end
+
   // tag need and pick positions
   always_comb begin
     need = 4'd0;
@@ -149,6 +158,11 @@
       need = need + {3'd0, write[l]};
       count = count + {3'd0, lane[l]};
     end
+
+    // the lanes of a zero idiom keep their pick positions but take no tag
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
@@ -96,6 +96,30 @@
     end
   end
 
+  // pick register as renaming sees it
+  // Every lane keeps its pick position. The positions of zero-idiom lanes read the zero tag, and the
+  // other positions read the pick register in order.
+  tag_t [NUM_LANES-1:0] pick_view;
+
+  always_comb begin
+    logic [NUM_LANES-1:0] zero_pos;
+    logic [3:0]           position;
+    logic [3:0]           taken;
+    zero_pos = '0;
+    position = 4'd0;
+    taken = 4'd0;
+    for (int l = 0; l < NUM_LANES; l++) begin
+      if (c_write[l]) begin
+        zero_pos[position[2:0]] = c_op[l/2].payload[15];
+        position = position + 4'd1;
+      end
+    end
+    for (int p = 0; p < NUM_LANES; p++) begin
+      pick_view[p] = zero_pos[p] ? ZERO_TAG : pick[taken[2:0]];
+      taken = taken + {3'd0, ~zero_pos[p]};
+    end
+  end
+
   // tags per lane
   tag_t [NUM_LANES-1:0]      new_tag;
   tag_t [NUM_LANES-1:0]      dst_tag;
@@ -110,7 +134,7 @@
       int h;
       k = l / 2;
       h = l % 2;
-      new_tag[l] = pick[c_pidx[l]];
+      new_tag[l] = pick_view[c_pidx[l]];
       dst_tag[l] = c_write[l] ? new_tag[l] : NO_TAG;
       areg[l] = c_write[l] ? c_op[k].dst : 5'd0;
 
@@ -118,7 +142,7 @@
         if (~c_op[k].src_en[i]) begin
           src_tag[l][i] = NO_TAG;
         end else if (c_ovr[l][i]) begin
-          src_tag[l][i] = pick[c_ovr_pidx[l][i]];
+          src_tag[l][i] = pick_view[c_ovr_pidx[l][i]];
         end else if (c_op[k].cross_src[i] ^ 1'(h)) begin
           src_tag[l][i] = map_tag[1][4*k+i];
         end else begin
@@ -132,7 +156,7 @@
       end else if (~c_write[l]) begin
         old_tag[l] = NO_TAG;
       end else if (c_ovr_old[l]) begin
-        old_tag[l] = pick[c_ovr_old_pidx[l]];
+        old_tag[l] = pick_view[c_ovr_old_pidx[l]];
       end else begin
         old_tag[l] = map_tag[h][4*k+3];
       end
