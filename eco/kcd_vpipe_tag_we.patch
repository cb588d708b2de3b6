--- a/rtl/kcd_vpipe.sv
+++ b/rtl/kcd_vpipe.sv
@@ -221,6 +221,7 @@
     .install_way   (install_way),
     .inv_valid     (inv_q_valid),
     .inv_set       (inv_q_index[SET_W-1:0]),
+    .inv_evict     (inv_q_evict),
     .tag_write     (tag_write),
     .valid_set     (valid_set),
     .valid_clear   (valid_clear),
--- a/rtl/kcd_vpipe_tag_we.sv
+++ b/rtl/kcd_vpipe_tag_we.sv
@@ -6,6 +6,7 @@
   input  logic       install_way,
   input  logic       inv_valid,
   input  logic [7:0] inv_set,
+  input  logic       inv_evict,
   output logic [1:0] tag_write,
   output logic [1:0] valid_set,
   output logic [1:0] valid_clear,
@@ -13,22 +14,27 @@
 );
 
   logic [1:0] install_ways;
+  logic [1:0] write_ways;
   logic       meet;
+  logic       cancel;
 
   assign install_ways = {install_valid & install_way, install_valid & ~install_way};
   assign meet = install_valid & inv_valid & (install_set == inv_set);
 
-  assign tag_write = install_ways;
-  assign valid_set = install_ways;
-  assign mark_replay = 1'b0;
+  // An update invalidation on the set being written cancels the install, and the fill table sends
+  // the fill again. Cancelling on an eviction as well livelocks, so an eviction keeps the late clear.
+  assign cancel = meet & ~inv_evict;
+  assign write_ways = install_ways & {2{~cancel}};
+
+  assign tag_write = write_ways;
+  assign valid_set = write_ways;
+  assign mark_replay = cancel;
 
-  // an invalidation on the set being written lets the install go ahead and clears the new entry
-  // in the next cycle, when no lookup can read it yet
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       valid_clear <= 2'b00;
     end else begin
-      valid_clear <= install_ways & {2{meet}};
+      valid_clear <= install_ways & {2{meet & inv_evict}};
     end
   end
 
