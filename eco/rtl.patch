--- a/rtl/rsdec_output.sv
+++ b/rtl/rsdec_output.sv
@@ -306,8 +306,21 @@
         end
     end
 
+    // Transport error indicator. The second byte of a failed codeword leaves
+    // with bit 7 set, which is the first header byte after the sync byte of a
+    // transport-stream packet. The flag is not counted as a corrected symbol.
+    logic after_start;
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            after_start <= 1'b0;
+        end else if (send) begin
+            after_start <= queue[0].start;
+        end
+    end
+
     assign out_valid = queue_valid[0];
-    assign out_byte  = queue[0].value;
+    assign out_byte  = {queue[0].value[7] | (queue[0].fail & after_start), queue[0].value[6:0]};
     assign out_chan  = queue[0].chan;
     assign out_start = queue[0].start;
     assign out_end   = queue[0].last;
