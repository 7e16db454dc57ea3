diff -ruN a/rtl/burst_sched.sv b/rtl/burst_sched.sv
--- a/rtl/burst_sched.sv
+++ b/rtl/burst_sched.sv
@@ -242,9 +242,12 @@
   logic oldest_finished;
   logic [1:0] oldest_region;
 
+  logic region_found;
+
   always_comb begin
     oldest_finished = 1'b0;
     oldest_region = 2'd0;
+    region_found = 1'b0;
     for (int r = 0; r < 4; r++) begin
       logic oldest;
       oldest = (region_state[r] != REGION_FREE);
@@ -254,12 +257,24 @@
         end
       end
       if (oldest) begin
+        region_found = 1'b1;
         oldest_finished = (region_state[r] == REGION_FINISHED);
         oldest_region = 2'(r);
       end
     end
   end
 
+  // Order word repair. An upset can leave a cycle among the held items of an order word, and then none of
+  // them is the oldest. A cycle needs three held items, and any three of the four include one of slots 0
+  // and 1 and one of regions 0 and 3. In a cycle with no allocation the word is then set to a total order
+  // whatever its other bits hold: slots 0 and 1 before slots 2 and 3 (the pairs (0,1) and (2,3) keep their
+  // bits), regions 0 to 3 in turn but for the pair (0,1); and the scheduler reports the error.
+  logic slot_repair;
+  logic region_repair;
+
+  assign slot_repair = (slot_state[0] == SLOT_READY || slot_state[1] == SLOT_READY) && !ready_found && !burst_take;
+  assign region_repair = (region_state[0] != REGION_FREE || region_state[3] != REGION_FREE) && !region_found && !new_go;
+
   // demodulator choice
   logic demod_free;
   logic pass_go;
@@ -459,6 +474,9 @@
           end
         end
       end
+      if (slot_repair) begin
+        slot_order[4:1] <= 4'b1111;
+      end
     end
   end
 
@@ -561,6 +579,9 @@
           end
         end
       end
+      if (region_repair) begin
+        region_order[5:1] <= 5'b11111;
+      end
     end
   end
 
@@ -660,7 +681,7 @@
     if (!rst_n) begin
       fsm_error <= 1'b0;
     end else begin
-      fsm_error <= |entry_illegal;
+      fsm_error <= |entry_illegal || slot_repair || region_repair;
     end
   end
 
