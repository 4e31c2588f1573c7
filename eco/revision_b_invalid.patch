--- a/rtl/flim_lifetime_lane.sv
+++ b/rtl/flim_lifetime_lane.sv
@@ -69,9 +69,13 @@
     end
   end
 
+  // Revision B also rejects a pixel with fewer than 16 counts in all. The
+  // intensity saturates only far above that, so its bits 15 to 4 being zero
+  // is the test. It is taken into the second stage, where the spare gates of
+  // the metal-only change can reach it.
   always_ff @(posedge clk) begin
     intensity_2 <= intensity_1;
-    invalid_2   <= invalid_1;
+    invalid_2   <= invalid_1 || (intensity_1[15:4] == '0);
   end
 
   // Stage 3: log difference
