--- a/rtl/ren.sv
+++ b/rtl/ren.sv
@@ -105,6 +105,7 @@
   // stage R
   tag_t [NUM_LANES-1:0]          pick;
   logic [3:0]                    pick_count;
+  logic [7:0]                    free_count;
   logic [5:0]                    credits;
   logic                          busy;
   logic                          hold;
@@ -146,6 +147,7 @@
     .c_block       (c_block),
     .pick          (pick),
     .pick_count    (pick_count),
+    .free_count    (free_count),
     .credits       (credits),
     .busy          (busy),
     .hold          (hold),
@@ -208,7 +210,6 @@
   tag_t [NUM_LANES-1:0] new_tag;
   tag_t [NUM_LANES-1:0] undo_tag;
   logic [NUM_TAGS-1:0]  restore_since;
-  logic [7:0]           free_count;
 
   always_comb begin
     for (int l = 0; l < NUM_LANES; l++) begin
--- a/rtl/ren_rename.sv
+++ b/rtl/ren_rename.sv
@@ -20,6 +20,7 @@
   input  logic                           c_block,
   input  tag_t [NUM_LANES-1:0]           pick,
   input  logic [3:0]                     pick_count,
+  input  logic [7:0]                     free_count,
   input  logic [5:0]                     credits,
   input  logic                           busy,
   input  logic                           hold,
@@ -66,6 +67,21 @@
     end
   end
 
+  // four tags stay back for the oldest group
+  // Rule 8 is decided one edge early into a flop, because the fire decision has no time left for the
+  // compare. By the next cycle a fire of this one can have taken eight more tags, while returns only
+  // add, so a fire raises both thresholds by eight. In reset no fire counts, as for the R valid bit.
+  logic reserve_ok;
+  logic reserve_fired;
+  logic reserve_idle;
+
+  assign reserve_fired = free_count >= (r_valid ? 8'd28 : 8'd20);
+  assign reserve_idle = (rows == 5'd0) | (free_count >= (r_valid ? 8'd20 : 8'd12));
+
+  always_ff @(posedge clk) begin
+    reserve_ok <= (fire & ~rst) ? reserve_fired : reserve_idle;
+  end
+
   // fire rule
   assign fire = c_valid
               & (pick_count >= c_need)
@@ -74,7 +90,8 @@
               & (5'(head - oldest_row) <= 5'd30)
               & (~c_serialize | (rows == 5'd0))
               & ~block_valid
-              & ~hold;
+              & ~hold
+              & reserve_ok;
 
   // map read addresses, port 4k+i for source i and 4k+3 for the destination
   always_comb begin
