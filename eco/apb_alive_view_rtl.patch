--- a/rtl/fcm_apb_bridge.sv
+++ b/rtl/fcm_apb_bridge.sv
@@ -49,8 +49,10 @@
     .q     (request_seen)
   );
 
-  // pclk view of the clk reset, asserted at once by either reset and released in pclk
+  // pclk view of the clk reset: its synchronizer is cleared at once by either reset and released
+  // in pclk
   logic alive_reset_n;
+  logic clk_alive_async;
 
   assign alive_reset_n = clk_rst_n & presetn;
 
@@ -61,9 +63,22 @@
     .clk        (pclk),
     .rst_n      (alive_reset_n),
     .test_mode  (1'b0),
-    .rst_n_sync (clk_alive)
+    .rst_n_sync (clk_alive_async)
   );
 
+  // The view falls at any moment after the clk reset begins, so it passes one pclk register before
+  // any other register reads it: every reader then takes the same value at each pclk edge. The
+  // register may resolve late at the edge after the fall, and has a whole pclk period to settle
+  // before its readers sample it. The view falls and rises one pclk edge later than the
+  // synchronizer's output.
+  always_ff @(posedge pclk or negedge pclk_rst_n) begin
+    if (!pclk_rst_n) begin
+      clk_alive <= 1'b0;
+    end else begin
+      clk_alive <= clk_alive_async;
+    end
+  end
+
   // pclk side
   typedef enum logic [1:0] {
     APB_RELEASE,
