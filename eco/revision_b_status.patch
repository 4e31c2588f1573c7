--- a/rtl/flim_core_status.sv
+++ b/rtl/flim_core_status.sv
@@ -2,6 +2,7 @@
 module flim_core_status (
   input  logic         clk,
   input  logic         rst_n,
+  input  logic         status_rst_n,
 
   input  logic         frame_done,
   input  logic         frame_overrun,
@@ -53,11 +54,14 @@
   end
 
   // Snapshot sent continuously
+  // The transmitter takes the fabric's reset, synchronized to clk. The register
+  // file may be taking the held snapshot when the core enters reset, and
+  // during the reset it must still receive the cleared counters.
   logic unused_pending;
 
   flim_handshake_tx #(.WIDTH(131)) u_status_tx (
     .clk       (clk),
-    .rst_n     (rst_n),
+    .rst_n     (status_rst_n),
     .send      (1'b1),
     .data_in   ({fresh_reset, init_done, frame_busy, event_count, merge_count, overrun_count, frame_count}),
     .ack_async (status_ack),
--- a/rtl/flim_top.sv
+++ b/rtl/flim_top.sv
@@ -363,9 +363,21 @@
     .event_count (event_count)
   );
 
+  // The status transmitter is reset by the fabric, not by the core, so a
+  // core reset never cuts a transfer short and its own state keeps crossing.
+  logic status_rst_n;
+
+  flim_sync #(.WIDTH(1)) u_status_reset_sync (
+    .clk      (core_clk),
+    .rst_n    (1'b1),
+    .async_in (ahb_hresetn),
+    .sync_out (status_rst_n)
+  );
+
   flim_core_status u_core_status (
     .clk           (core_clk),
     .rst_n         (rst_n),
+    .status_rst_n  (status_rst_n),
     .frame_done    (frame_done),
     .frame_overrun (frm_overrun),
     .word_valid    (word_valid),
