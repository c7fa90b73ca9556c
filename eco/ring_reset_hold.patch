--- a/rtl/bist_collar.sv
+++ b/rtl/bist_collar.sv
@@ -84,10 +84,10 @@ module bist_collar (
 
   assign mismatch = check_expect[LATENCY] ? ~&read_register : |read_register;
 
-  always_ff @(posedge collar_clk or negedge rst_n) begin
-    if (!rst_n) begin
-      fail <= '0;
-    end else if (clear_fails) begin
+  // the fail flags keep their value through rst_n, since the ring may be copying them as the reset
+  // arrives; a run's start clears them
+  always_ff @(posedge collar_clk) begin
+    if (clear_fails) begin
       fail <= '0;
     end else if (check_valid[LATENCY] && mismatch) begin
       fail[check_slot[LATENCY]] <= 1'b1;
--- a/rtl/bist_macro_collar.sv
+++ b/rtl/bist_macro_collar.sv
@@ -72,10 +72,10 @@ module bist_macro_collar (
   assign mismatch[1] = check_expect[LATENCY] ? ~&table0_read_data : |table0_read_data;
   assign mismatch[2] = check_expect[LATENCY] ? ~&table1_read_data : |table1_read_data;
 
-  always_ff @(posedge collar_clk or negedge rst_n) begin
-    if (!rst_n) begin
-      fail <= '0;
-    end else if (clear_fails) begin
+  // the fail flags keep their value through rst_n, since the ring may be copying them as the reset
+  // arrives; a run's start clears them
+  always_ff @(posedge collar_clk) begin
+    if (clear_fails) begin
       fail <= '0;
     end else if (check_valid[LATENCY] && mismatch[check_slot[LATENCY]]) begin
       fail[check_slot[LATENCY]] <= 1'b1;
--- a/rtl/bist_sequencer.sv
+++ b/rtl/bist_sequencer.sv
@@ -91,8 +91,6 @@ module bist_sequencer (
       state          <= IDLE;
       ack            <= 1'b0;
       done           <= 1'b0;
-      tested         <= '0;
-      channel_enable <= '0;
       counter        <= '0;
       element        <= '0;
       second         <= 1'b0;
@@ -108,8 +106,6 @@ module bist_sequencer (
           if (start) begin
             state          <= SETTLE;
             done           <= 1'b0;
-            channel_enable <= powered;
-            tested         <= {3'b111, {3{powered[3]}}, {3{powered[2]}}, {3{powered[1]}}, {3{powered[0]}}};
             counter        <= '0;
           end
         end
@@ -166,6 +162,15 @@ module bist_sequencer (
     end
   end
 
+  // the tested flags keep their value through rst_n, like the collars' fail flags; the channel enables
+  // equal them and act only while busy
+  always_ff @(posedge bist_clk) begin
+    if (start) begin
+      channel_enable <= powered;
+      tested         <= {3'b111, {3{powered[3]}}, {3{powered[2]}}, {3{powered[1]}}, {3{powered[0]}}};
+    end
+  end
+
   always_ff @(posedge bist_clk or negedge rst_n) begin
     if (!rst_n) begin
       op_valid   <= 1'b0;
--- a/rtl/chan_ctrl.sv
+++ b/rtl/chan_ctrl.sv
@@ -32,9 +32,9 @@ module chan_ctrl (
   logic       clock_on;
   logic [3:0] dropped_count;
 
-  // the ring reset clears these synchronizers directly, so a ring reset holds the
+  // the ring reset clears this synchronizer directly, so a ring reset holds the
   // channel without waiting for the ring's values to cross; at its release the
-  // ring registers still hold the same reset values
+  // ring register still holds the same reset value
   sync_cell #(
     .WIDTH       (5),
     .RESET_VALUE (5'b01111)
@@ -45,12 +45,15 @@ module chan_ctrl (
     .sync_out (ctrl)
   );
 
+  // the gain enable's synchronizer is on rst_n like the copy, since a ring reset that cleared it
+  // directly would drop the enable to each bit at a different time, and in the clk edge where the
+  // copy takes a new gain that loads a mix
   sync_cell #(
     .WIDTH       (1),
     .RESET_VALUE (1'b0)
   ) u_gain_sync (
     .clk      (clk),
-    .rst_n    (ring_rst_n),
+    .rst_n    (rst_n),
     .async_in (ring_gain_stable),
     .sync_out (gain_stable)
   );
--- a/rtl/ring_global.sv
+++ b/rtl/ring_global.sv
@@ -31,6 +31,9 @@ module ring_global (
   logic        done_seen;
   logic        start;
   logic        report_count_pending;
+  logic        released;
+  logic        released_last;
+  logic        reload;
   logic        pass_copy;
   logic [14:0] fail_copy;
   logic [14:0] tested_copy;
@@ -99,18 +102,32 @@ module ring_global (
     end
   end
 
-  // REPORT_COUNT, written like GAIN one cycle after its data byte
+  // REPORT_COUNT control
   always_ff @(posedge ring_clk or negedge ring_rst_n) begin
     if (!ring_rst_n) begin
-      report_count         <= 8'h10;
       report_count_pending <= 1'b0;
       report_count_stable  <= 1'b0;
+      released             <= 1'b0;
+      released_last        <= 1'b1;
     end else begin
       report_count_pending <= write_strobe && index == 4'd7;
-      if (report_count_pending) begin
-        report_count <= out_data;
-      end
-      report_count_stable <= ~(write_strobe && index == 4'd7) & ~report_count_pending;
+      report_count_stable <= ~(write_strobe && index == 4'd7) & ~report_count_pending & released & ~reload;
+      released <= 1'b1;
+      released_last <= released;
+    end
+  end
+
+  // REPORT_COUNT is written like GAIN one cycle after its data byte. The ring reset does not clear
+  // it, since its assertion is asynchronous to clk and the clk side may be loading the count as it
+  // arrives. A write cut by the reset can leave it undefined, and the reload at the second ring_clk
+  // edge after the release restores the reset value before the stable flag rises at the third.
+  assign reload = released & ~released_last;
+
+  always_ff @(posedge ring_clk) begin
+    if (reload) begin
+      report_count <= 8'h10;
+    end else if (report_count_pending) begin
+      report_count <= out_data;
     end
   end
 
--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -25,6 +25,9 @@ module ring_node #(
   logic       read_strobe;
   logic [7:0] read_value;
   logic       gain_pending;
+  logic       released;
+  logic       released_last;
+  logic       reload;
   logic       toggle_sync;
   logic       dropped_sync;
   logic       isolated_sync;
@@ -77,24 +80,23 @@ module ring_node #(
     end
   end
 
-  // GAIN is written one cycle after its data byte, from the stage register, so
-  // that the clk side has stopped loading it before it changes
+  // CTRL, GAIN control and the drop flag
   always_ff @(posedge ring_clk or negedge ring_rst_n) begin
     if (!ring_rst_n) begin
       ctrl           <= 5'h0f;
-      gain           <= '0;
       gain_pending   <= 1'b0;
       gain_stable    <= 1'b0;
+      released       <= 1'b0;
+      released_last  <= 1'b1;
       dropped_sticky <= 1'b0;
     end else begin
       if (write_strobe && index == 4'd0) begin
         ctrl <= in_data[4:0];
       end
       gain_pending <= write_strobe && index == 4'd1;
-      if (gain_pending) begin
-        gain <= out_data;
-      end
-      gain_stable <= ~(write_strobe && index == 4'd1) & ~gain_pending;
+      gain_stable <= ~(write_strobe && index == 4'd1) & ~gain_pending & released & ~reload;
+      released <= 1'b1;
+      released_last <= released;
       if (dropped_sync) begin
         dropped_sticky <= 1'b1;
       end else if (write_strobe && index == 4'd3 && in_data[0]) begin
@@ -103,6 +105,21 @@ module ring_node #(
     end
   end
 
+  // GAIN is written one cycle after its data byte, from the stage register, so that the clk side
+  // has stopped loading it before it changes. The ring reset does not clear it, since the clk side
+  // may be loading it as the reset arrives. A write cut by the reset can leave it undefined, and the
+  // reload at the second ring_clk edge after the release restores the reset value before the stable
+  // flag rises at the third.
+  assign reload = released & ~released_last;
+
+  always_ff @(posedge ring_clk) begin
+    if (reload) begin
+      gain <= '0;
+    end else if (gain_pending) begin
+      gain <= out_data;
+    end
+  end
+
   // PHASE and FRAMES are stable in the clk domain around every toggle
   always_ff @(posedge ring_clk or negedge ring_rst_n) begin
     if (!ring_rst_n) begin
--- a/rtl/scrubwren.sv
+++ b/rtl/scrubwren.sv
@@ -551,7 +551,6 @@ module scrubwren (
   timing_acc u_timing_acc (
     .clk                      (clk),
     .rst_n                    (reset_n),
-    .ring_rst_n               (ring_reset_n),
     .scan_en                  (scan_en),
     .clear_done               (clear_done),
     .clearing                 (clearing),
--- a/rtl/timing_acc.sv
+++ b/rtl/timing_acc.sv
@@ -1,7 +1,6 @@
 module timing_acc (
   input  logic             clk,
   input  logic             rst_n,
-  input  logic             ring_rst_n,
   input  logic             scan_en,
   input  logic             clear_done,
   input  logic             clearing,
@@ -129,13 +128,15 @@ module timing_acc (
     .gated_clk   (acc_clk)
   );
 
-  // REPORT_COUNT, loaded while the ring side holds it stable
+  // REPORT_COUNT, loaded while the ring side holds it stable; the enable's synchronizer is on rst_n
+  // like the copy, since a ring reset that cleared it directly would drop the enable to each bit at
+  // a different time, and in the clk edge where the copy takes a new count that loads a mix
   sync_cell #(
     .WIDTH       (1),
     .RESET_VALUE (1'b0)
   ) u_report_count_sync (
     .clk      (clk),
-    .rst_n    (ring_rst_n),
+    .rst_n    (rst_n),
     .async_in (ring_report_count_stable),
     .sync_out (report_count_stable)
   );
