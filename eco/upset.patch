diff -ruN a/rtl/ldpc_schedule.sv b/rtl/ldpc_schedule.sv
--- a/rtl/ldpc_schedule.sv
+++ b/rtl/ldpc_schedule.sv
@@ -289,7 +289,13 @@
   assign read_k = lowest(candidate_in_bank[read_bank]);
   assign remaining_after = read_issue ? remaining & ~(WEIGHT'(1) << read_k) : remaining;
   assign layer_complete = read_issue && (remaining_after == '0);
-  assign last_layer = (position == 4'(LAYERS - 1)) && (iteration == iterations - 3'd1);
+  // An iteration count above the chunk's last comes only from an upset, and it ends the chunk at the end
+  // of its layer 15 too. The scheduler gives 3 or 4 iterations, so the count is above the last when it
+  // is 4 or more, or 3 in a chunk of 3.
+  logic iteration_over;
+
+  assign iteration_over = iteration[2] || (iteration[1] && iteration[0] && !iterations[2]);
+  assign last_layer = (position == 4'(LAYERS - 1)) && ((iteration == iterations - 3'd1) || iteration_over);
   assign next_position = position + 4'd1;
 
   assign read_request = read_issue;
@@ -410,6 +416,7 @@
         READ: begin
           if (layer_complete && last_layer) begin
             state <= DRAIN;
+            fsm_error <= iteration_over;
           end
         end
         DRAIN: begin
diff -ruN a/rtl/out_framer.sv b/rtl/out_framer.sv
--- a/rtl/out_framer.sv
+++ b/rtl/out_framer.sv
@@ -188,26 +188,36 @@
           end
         end
         FRAME_READ: begin
+          // An index above the last read comes only from an upset. It ends the read as the last read
+          // does, and it is flagged as long as the request stands. The column is loaded for it as before,
+          // since no read follows.
           if (frame_post_grant && frame_post_request) begin
             read_index <= read_index + 7'd1;
-            if (read_index == LAST_READ) begin
+            if (read_index >= LAST_READ) begin
               frame_post_request <= 1'b0;
               frame_release <= 1'b1;
-            end else begin
+            end
+            if (read_index != LAST_READ) begin
               {column_high, column} <= READ_TABLE[read_index + 7'd1].column;
             end
           end
-          if (check_valid && column_last) begin
+          if (frame_post_request && read_index > LAST_READ) begin
+            fsm_error <= 1'b1;
+          end
+          // the read is over when its release comes back, whatever the index that ended it
+          if (column_last && !frame_post_request) begin
             state <= FRAME_WRITE;
             byte_index <= 6'd0;
           end
         end
         FRAME_WRITE: begin
+          // an index above the last byte, from an upset, ends the record as the last byte does
           if (write_accept) begin
             byte_index <= byte_index + 6'd1;
-            if (byte_index == LAST_BYTE) begin
+            if (byte_index >= LAST_BYTE) begin
               state <= FRAME_IDLE;
               frame_done <= 1'b1;
+              fsm_error <= (byte_index != LAST_BYTE);
             end
           end
         end
@@ -284,7 +294,9 @@
       check_sum <= 16'd0;
       parity_fail <= 1'b0;
     end else begin
+      // a record cut short by an upset leaves a row sum behind
       if (state == FRAME_IDLE && frame_start) begin
+        check_sum <= 16'd0;
         parity_fail <= 1'b0;
       end else if (check_valid) begin
         if (check_row_end) begin
@@ -313,7 +325,7 @@
         sequence_number <= frame_sequence;
         drops <= frame_drops;
       end
-      if (write_accept && byte_index == LAST_BYTE) begin
+      if (write_accept && byte_index >= LAST_BYTE) begin
         record_number <= record_number + 8'd1;
       end
       // an error in the cycle that byte 0 is written goes to the next record
