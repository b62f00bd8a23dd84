--- a/rtl/ren_decode.sv
+++ b/rtl/ren_decode.sv
@@ -140,13 +140,22 @@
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
     count = 4'd0;
     for (int l = 0; l < NUM_LANES; l++) begin
       pidx[l] = need[2:0];
-      need = need + {3'd0, write[l]};
+      need = need + {3'd0, write[l] & ~zero[l/2]};
       count = count + {3'd0, lane[l]};
     end
   end
@@ -161,8 +170,8 @@
           for (int j = 0; j < k; j++) begin
             if (write[2*j + (h ^ int'(head_op[k].cross_src[i]))] &
                 (head_op[j].dst == head_op[k].src[i])) begin
-              ovr[2*k+h][i] = 1'b1;
-              ovr_pidx[2*k+h][i] = pidx[2*j + (h ^ int'(head_op[k].cross_src[i]))];
+              ovr[2*k+h][i] = ~zero[j];
+              ovr_pidx[2*k+h][i] = zero[j] ? 3'd1 : pidx[2*j + (h ^ int'(head_op[k].cross_src[i]))];
             end
           end
         end
@@ -170,8 +179,8 @@
         ovr_old_pidx[2*k+h] = 3'd0;
         for (int j = 0; j < k; j++) begin
           if (write[2*j+h] & (head_op[j].dst == head_op[k].dst)) begin
-            ovr_old[2*k+h] = 1'b1;
-            ovr_old_pidx[2*k+h] = pidx[2*j+h];
+            ovr_old[2*k+h] = ~zero[j];
+            ovr_old_pidx[2*k+h] = zero[j] ? 3'd1 : pidx[2*j+h];
           end
         end
       end
@@ -220,6 +229,9 @@
     c_block <= |(head_valid & {head_op[3].block, head_op[2].block, head_op[1].block, head_op[0].block});
   end
 
+  // An override from a zero idiom is held as a cleared override with position 1, a pair that the A0
+  // decode never writes, so the zero tag needs no extra bit in the crack register.
+
   // Only the bits that can change are kept: lane l picks at most position l, op k overrides from lanes
   // below 2k, op 0 has nothing to override and op 3 is always the last writer.
   for (genvar l = 0; l < NUM_LANES; l++) begin : g_crack
--- a/rtl/ren_free.sv
+++ b/rtl/ren_free.sv
@@ -213,11 +213,12 @@
       back = back | in_flight;
       gone = '1;
     end
+    back[ZERO_TAG] = 1'b0;
   end
 
   always_ff @(posedge clk) begin
     if (rst) begin
-      free_vec <= {{(NUM_TAGS - 64){1'b1}}, 64'd0};
+      free_vec <= {1'b0, {(NUM_TAGS - 65){1'b1}}, 64'd0};
       in_flight <= '0;
     end else begin
       free_vec <= (free_vec & ~taken) | back;
@@ -239,7 +240,7 @@
 
   always_ff @(posedge clk) begin
     if (rst) begin
-      free_count <= 8'd128;
+      free_count <= 8'd127;
     end else begin
       free_count <= free_sum;
     end
@@ -253,13 +254,14 @@
   always_comb begin
     returned = 5'd0;
     for (int l = 0; l < NUM_LANES; l++) begin
-      returned = returned + {4'd0, commit_old_valid[l]} + {4'd0, undo_valid[l]};
+      returned = returned + {4'd0, commit_old_valid[l] & (commit_old[l] != ZERO_TAG)}
+                          + {4'd0, undo_valid[l] & (undo_new[l] != ZERO_TAG)};
     end
   end
 
   always_ff @(posedge clk) begin
     if (rst) begin
-      free_now <= 8'd128;
+      free_now <= 8'd127;
     end else begin
       free_now <= free_sum + {3'd0, returned} - {4'd0, used};
     end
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
@@ -107,7 +107,7 @@
       int h;
       k = l / 2;
       h = l % 2;
-      new_tag[l] = pick[c_pidx[l]];
+      new_tag[l] = (c_op[k].dst_en & c_op[k].payload[15]) ? ZERO_TAG : pick[c_pidx[l]];
       dst_tag[l] = c_write[l] ? new_tag[l] : NO_TAG;
       areg[l] = c_write[l] ? c_op[k].dst : 5'd0;
 
@@ -116,6 +116,8 @@
           src_tag[l][i] = NO_TAG;
         end else if (c_ovr[l][i]) begin
           src_tag[l][i] = pick[c_ovr_pidx[l][i]];
+        end else if (c_ovr_pidx[l][i] != 3'd0) begin
+          src_tag[l][i] = ZERO_TAG;
         end else if (c_op[k].cross_src[i] ^ 1'(h)) begin
           src_tag[l][i] = map_tag[1][4*k+i];
         end else begin
@@ -130,6 +132,8 @@
         old_tag[l] = NO_TAG;
       end else if (c_ovr_old[l]) begin
         old_tag[l] = pick[c_ovr_old_pidx[l]];
+      end else if (c_ovr_old_pidx[l] != 3'd0) begin
+        old_tag[l] = ZERO_TAG;
       end else begin
         old_tag[l] = map_tag[h][4*k+3];
       end
