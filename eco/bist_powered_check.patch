--- a/tb/scrubwren_tb.sv
+++ b/tb/scrubwren_tb.sv
@@ -1584,13 +1584,17 @@ module scrubwren_tb;
   endtask
 
   task automatic bist_run(input logic [7:0] tested0, input logic [7:0] tested1);
-    logic [7:0] status;
     longint start;
-    bit busy_seen;
     ring_write(NODE_GLOBAL, REG_BIST_CTRL, 8'h01);
     ring_settle();
-    busy_seen = 1'b0;
     start = cycle;
+    bist_finish(start, 1'b0, tested0, tested1);
+  endtask
+
+  // polls a started BIST to its end and checks its results
+  task automatic bist_finish(input longint start, input bit busy_seen, input logic [7:0] tested0,
+                             input logic [7:0] tested1);
+    logic [7:0] status;
     do begin
       repeat (400) @(posedge clk);
       ring_read(NODE_GLOBAL, REG_BIST_STATUS, status);
@@ -1613,6 +1617,32 @@ module scrubwren_tb;
     ring_expect(NODE_GLOBAL, REG_BIST_TESTED1, tested1, "BIST_TESTED1");
   endtask
 
+  // a BIST with a CTRL write to channel c well inside its run, after which the channel must keep the
+  // state that CTRL.powered gave it at the start
+  task automatic bist_run_ctrl_write(input int c, input logic [7:0] ctrl, input logic [7:0] status_during,
+                                     input logic [7:0] tested0, input logic [7:0] tested1);
+    logic [7:0] status;
+    longint start;
+    ring_write(NODE_GLOBAL, REG_BIST_CTRL, 8'h01);
+    ring_settle();
+    start = cycle;
+    repeat (3000) @(posedge clk);
+    ring_read(NODE_GLOBAL, REG_BIST_STATUS, status);
+    if (status[1:0] !== 2'b10)
+      fail($sformatf("BIST_STATUS reads %h before the CTRL write to channel %0d, expected busy", status, c));
+
+    ring_write(node_of(c), REG_CTRL, ctrl);
+    ring_settle();
+    ring_expect(node_of(c), REG_STATUS, status_during,
+                $sformatf("channel %0d after CTRL %h was written during the BIST", c, ctrl));
+
+    // the STATUS check above counts only if the run was still going after it
+    ring_read(NODE_GLOBAL, REG_BIST_STATUS, status);
+    if (status[1:0] !== 2'b10)
+      fail($sformatf("BIST_STATUS reads %h after the CTRL write to channel %0d, expected busy", status, c));
+    bist_finish(start, 1'b1, tested0, tested1);
+  endtask
+
   task automatic power_up_in_order(input int c, input logic [7:0] ctrl);
     ring_write(node_of(c), REG_CTRL, CTRL_RESET);
     ring_settle();
@@ -1727,7 +1757,7 @@ module scrubwren_tb;
     longint asked;
     longint busy_asked;
     logic [7:0] status;
-    watchdog_limit = 80000;
+    watchdog_limit = 120000;
     reset_both();
     for (int c = 0; c < CHANNELS; c++)
       expect_held[c] = 1'b1;
@@ -1742,6 +1772,19 @@ module scrubwren_tb;
     ring_write(node_of(2), REG_CTRL, CTRL_RESET);
     ring_settle();
 
+    // CTRL.powered is taken at the start: cleared during the run, channel 1 stays held with isolation
+    // off and its macros read as tested
+    bist_run_ctrl_write(1, CTRL_RESET & ~CTRL_POWERED, STATUS_IN_RESET, 8'hFF, 8'h7F);
+    ring_write(node_of(1), REG_CTRL, CTRL_RESET);
+    ring_settle();
+
+    // set during the run, channel 3 stays isolated and skipped
+    ring_write(node_of(3), REG_CTRL, CTRL_RESET & ~CTRL_POWERED);
+    ring_settle();
+    bist_run_ctrl_write(3, CTRL_RESET, STATUS_HELD, 8'hFF, 8'h71);
+    for (int c = 0; c < CHANNELS; c++)
+      ring_expect(node_of(c), REG_STATUS, STATUS_HELD, "back in the CTRL state after the BIST");
+
     // the BIST left the memories without valid data; rst_n clears them
     assert_rst(3.3);
     repeat (16) @(posedge clk);
