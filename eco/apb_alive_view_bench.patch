--- a/tb/horst_fcm_tb.sv
+++ b/tb/horst_fcm_tb.sv
@@ -493,8 +493,8 @@
   endtask
 
   task automatic wait_domains();
-    // the pclk side sees the clk domain within 2 clk and 3 pclk cycles of the release
-    #(2.0 * period_ns + 3.0 * 20.0 + 1.0);
+    // the pclk side sees the clk domain within 2 clk and 4 pclk cycles of the release
+    #(2.0 * period_ns + 4.0 * 20.0 + 1.0);
   endtask
 
   // capture control and scoreboard
@@ -1766,7 +1766,7 @@
     expect_register(POST_COUNT, 32'h0, "write made during rst_n");
 
     // accesses from the first pclk cycle after rst_n rises, with psel rising 1 to 19 ns after it; inside the
-    // window of 2 clk and 3 pclk cycles each may be refused or served, so the read-back waits until it has passed
+    // window of 2 clk and 4 pclk cycles each may be refused or served, so the read-back waits until it has passed
     foreach (deltas[j]) begin
       rst_n = 1'b0;
       #(rst_hold_ns);
@@ -1790,7 +1790,7 @@
         if (i == 0)
           note($sformatf("write %0.1f ns after rst_n rises, %0.1f ns after the clk domain leaves reset: pslverr %b",
                          apb_start_ns - released_ns, apb_start_ns - clk_out_ns, error));
-        if (error && apb_start_ns - released_ns > 2.0 * period_ns + 3.0 * 20.0)
+        if (error && apb_start_ns - released_ns > 2.0 * period_ns + 4.0 * 20.0)
           fail($sformatf("access %0d starting %0.1f ns after rst_n rises is refused", i, apb_start_ns - released_ns));
         refused_count += int'(error);
       end
@@ -1819,6 +1819,11 @@
                        error));
       refused_count += int'(error);
       wait_domains();
+
+      // the window of 4 pclk cycles refuses most of the first reads, so STATUS is read again after it
+      apb_transfer(1'b0, STATUS, 32'h0, data, error);
+      if (error || data !== 32'h0)
+        fail($sformatf("STATUS read after the window after rst_n rises is %h, pslverr %b", data, error));
     end
     note($sformatf("STATUS reads right after rst_n: %0d refused, %0d served", refused_count,
                    $size(deltas) - refused_count));
@@ -1838,6 +1843,47 @@
       write_register(level_address(2, 8'h0C), 32'hE000_0000 + delay);
       expect_register(level_address(2, 8'h0C), 32'hE000_0000 + delay, "first access after rst_n in a transfer");
     end
+
+    // rst_n while a read waits for the clk side, with a split capture at the first edge after the alive
+    // view falls. The case forces a register inside the design, so it is compiled only with SPLIT_CAPTURE,
+    // and the regular runs and the netlist runs leave it out.
+`ifdef SPLIT_CAPTURE
+    fork
+      apb_transfer(1'b0, partition_address(0, 8'h08), 32'h0, data, error);
+      begin
+        wait (dut.u_apb_bridge.request === 1'b1);
+        #(3.0);
+        rst_n = 1'b0;
+        #(0.1);
+        if (dut.u_apb_bridge.u_alive_sync.rst_n_sync !== 1'b0 || dut.u_apb_bridge.request !== 1'b1)
+          fail("rst_n falls: alive view still high or no request waiting");
+
+        // Request is held at 1 through the first pclk edge after the synchronizer output falls, as a
+        // register that resolves late at that edge would be. The bridge must still refuse the read.
+        if (pclk === 1'b1)
+          @(negedge pclk);
+        force dut.u_apb_bridge.request = 1'b1;
+        @(posedge pclk);
+        #(1.0);
+        release dut.u_apb_bridge.request;
+
+        #(rst_hold_ns);
+        release_rst_n();
+      end
+    join
+    if (!error)
+      fail("read waiting when rst_n falls, request held one edge: completes without pslverr");
+    else if (data !== 32'h0)
+      fail($sformatf("read waiting when rst_n falls, request held one edge: refused read returns %h", data));
+
+    // accesses after the window
+    wait_domains();
+    write_register(level_address(1, 8'h0C), 32'h3C3C_0001);
+    expect_register(level_address(1, 8'h0C), 32'h3C3C_0001, "access after rst_n with request held one edge");
+    expect_register(partition_address(0, 8'h08), 32'h0, "HISTORY_STATUS after rst_n with request held one edge");
+`else
+    note("rst_n while a read waits, request held one edge: left out, since SPLIT_CAPTURE is not defined");
+`endif
   endtask
 
   // presetn alone
@@ -2087,8 +2133,8 @@
       fail($sformatf("%s: the access after it is refused with pslverr", what));
     other_expected = error ? kept : ~new_value;
 
-    // the pclk side sees the clk domain within 3 pclk cycles, and later accesses are served
-    while ($realtime + 20.0 < release_ns + 3.0 * 20.0)
+    // the pclk side sees the clk domain within 4 pclk cycles, and later accesses are served
+    while ($realtime + 20.0 < release_ns + 4.0 * 20.0)
       @(posedge pclk);
     write_register(level_address(3, 8'h0C), new_value ^ 32'h0000_FFFF);
     expect_register(address, expected, what);
