--- a/rtl/ren_commit.sv
+++ b/rtl/ren_commit.sv
@@ -87,8 +87,9 @@ module ren_commit
   assign oldest_row = beyond ? ret_row + 5'd1 : next_idx[7:3];
   assign rewind = head_set & beyond & (5'(next_idx[7:3] - oldest_row) > 5'(head_value - oldest_row));
 
+  // a retire that names the last retired record again moves nothing, so it leaves the flag set
   always_ff @(posedge clk) begin
-    if (rst | rob_ret_valid) begin
+    if (rst | (rob_ret_valid & (rob_ret_idx != retire_idx))) begin
       beyond <= 1'b0;
     end else if (skip) begin
       beyond <= 1'b1;
