diff --git a/rtl/bist_collar.sv b/rtl/bist_collar.sv
index 5cc5e15..83deb40 100644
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
diff --git a/rtl/bist_macro_collar.sv b/rtl/bist_macro_collar.sv
index 2ce9b45..96eef73 100644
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
diff --git a/rtl/bist_sequencer.sv b/rtl/bist_sequencer.sv
index b4de5d7..5638f68 100644
--- a/rtl/bist_sequencer.sv
+++ b/rtl/bist_sequencer.sv
@@ -36,6 +36,9 @@ module bist_sequencer (
   state_t     state;
   logic       bist_clk;
   logic       request_sync;
+  logic [1:0] request_held;
+  logic [2:0][3:0] powered_held;
+  logic [4:0] done_age;
   logic       start;
   logic [8:0] counter;
   logic [2:0] element;
@@ -56,7 +59,34 @@ module bist_sequencer (
     .sync_out (request_sync)
   );
 
-  assign start = (state == IDLE) & request_sync & ~ack & clear_done;
+  // the ring reset clears the request's and CTRL's synchronizers directly, so the start is taken from
+  // copies on rst_n that change only at clk edges. The powered flags take one stage more than the
+  // request, so that a run that the request starts as the ring reset arrives sees CTRL.powered from
+  // before it. A start queued during a run waits until done has been high for 32 cycles, long enough
+  // for the ring to copy the results, so done and its age are on the free clock.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      request_held <= '0;
+      powered_held <= '0;
+      done         <= 1'b0;
+      done_age     <= '0;
+    end else begin
+      request_held <= {request_held[0], request_sync};
+      powered_held <= {powered_held[1:0], powered};
+      if (start) begin
+        done <= 1'b0;
+      end else if (state == DRAIN && counter == 9'd15) begin
+        done <= 1'b1;
+      end
+      if (!done) begin
+        done_age <= '0;
+      end else if (done_age != 5'd31) begin
+        done_age <= done_age + 5'd1;
+      end
+    end
+  end
+
+  assign start = (state == IDLE) & request_held[1] & ~ack & clear_done & (~done | (done_age == 5'd31));
   assign busy = state != IDLE;
   assign collar_clock_enable = busy | start;
   assign clear_fails = start;
@@ -75,7 +105,7 @@ module bist_sequencer (
 
   clock_gate u_clock_gate (
     .clk         (clk),
-    .enable      (busy | start | (ack & ~request_sync)),
+    .enable      (busy | start | (ack & ~request_held[1])),
     .test_enable (scan_en),
     .gated_clk   (bist_clk)
   );
@@ -90,9 +120,6 @@ module bist_sequencer (
     if (!rst_n) begin
       state          <= IDLE;
       ack            <= 1'b0;
-      done           <= 1'b0;
-      tested         <= '0;
-      channel_enable <= '0;
       counter        <= '0;
       element        <= '0;
       second         <= 1'b0;
@@ -100,16 +127,13 @@ module bist_sequencer (
     end else begin
       if (start) begin
         ack <= 1'b1;
-      end else if (!request_sync) begin
+      end else if (!request_held[1]) begin
         ack <= 1'b0;
       end
       case (state)
         IDLE: begin
           if (start) begin
             state          <= SETTLE;
-            done           <= 1'b0;
-            channel_enable <= powered;
-            tested         <= {3'b111, {3{powered[3]}}, {3{powered[2]}}, {3{powered[1]}}, {3{powered[0]}}};
             counter        <= '0;
           end
         end
@@ -150,13 +174,12 @@ module bist_sequencer (
             end
           end
         end
-        // done rises well after the last fail flag settles, so the ring copies a
+        // the last fail flags settle here before done rises, so the ring copies a
         // consistent set when it sees done
         DRAIN: begin
           counter <= counter + 9'd1;
           if (counter == 9'd15) begin
             state <= IDLE;
-            done  <= 1'b1;
           end
         end
         default: begin
@@ -166,6 +189,16 @@ module bist_sequencer (
     end
   end
 
+  // the tested flags keep their value through rst_n, like the collars' fail flags; the channel enables
+  // equal them and act only while busy
+  always_ff @(posedge bist_clk) begin
+    if (start) begin
+      channel_enable <= powered_held[2];
+      tested         <= {3'b111, {3{powered_held[2][3]}}, {3{powered_held[2][2]}}, {3{powered_held[2][1]}},
+                         {3{powered_held[2][0]}}};
+    end
+  end
+
   always_ff @(posedge bist_clk or negedge rst_n) begin
     if (!rst_n) begin
       op_valid   <= 1'b0;
diff --git a/rtl/chan_ctrl.sv b/rtl/chan_ctrl.sv
index af3ad2d..4f47ccd 100644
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
diff --git a/rtl/frame_loop.sv b/rtl/frame_loop.sv
index c0ab1da..aff53ae 100644
--- a/rtl/frame_loop.sv
+++ b/rtl/frame_loop.sv
@@ -1,6 +1,7 @@
 module frame_loop (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        ring_rst_n,
   input  logic        scan_en,
   input  logic        clear,
   input  logic        loop_on,
@@ -13,13 +14,16 @@ module frame_loop (
   output logic        phase_valid,
   output logic [9:0]  phase,
   output logic [7:0]  frames,
-  output logic        status_toggle
+  output logic [7:0]  status_phase,
+  output logic [7:0]  status_frames,
+  output logic        status_toggle,
+  input  logic        status_seen
 );
 
   logic        loop_clk;
   logic        loop_enable;
   logic        clear_seen;
-  logic        clear_start;
+  logic        clear_last;
 
   logic [11:0] ones_i;
   logic [11:0] ones_q;
@@ -69,8 +73,22 @@ module frame_loop (
   logic        latency_pending;
   logic [3:0]  latency_count;
 
-  assign clear_start = clear & ~clear_seen;
-  assign loop_enable = entry_valid | term_valid | divider_busy | group_valid | phase_valid | (clear ^ clear_seen);
+  logic        ring_running;
+  logic        seen_sync;
+  logic [15:0] status_last;
+  logic [15:0] status_before;
+  logic        status_dirty;
+  logic        status_load;
+  logic        status_busy;
+  logic        status_differs;
+
+  // a clear that arrives between clk edges, as a reset can make it, may reach only some bits at its
+  // first edge, so the clock runs for a second edge after every change of the clear. The status for
+  // the ring runs on this clock too: while its samples differ, while it differs from them, while its
+  // last load is not acknowledged and while the ring is in reset. rst_n holds clear_seen at 0 with
+  // the clear at 1, so the clock runs through it.
+  assign loop_enable = entry_valid | term_valid | divider_busy | group_valid | phase_valid | (clear ^ clear_seen)
+                       | (clear_seen ^ clear_last) | status_busy;
 
   clock_gate u_clock_gate (
     .clk         (clk),
@@ -250,17 +268,70 @@ module frame_loop (
     end
   end
 
-  // the ring copies PHASE and FRAMES whenever this toggles; a channel reset
-  // changes them too, so its first cycle toggles as well
+  // clear edges
   always_ff @(posedge loop_clk or negedge rst_n) begin
     if (!rst_n) begin
-      clear_seen    <= 1'b0;
-      status_toggle <= 1'b0;
+      clear_seen <= 1'b0;
+      clear_last <= 1'b0;
     end else begin
       clear_seen <= clear;
-      if (send || clear_start) begin
-        status_toggle <= ~status_toggle;
-      end
+      clear_last <= clear_seen;
+    end
+  end
+
+  // status for the ring
+  sync_cell #(
+    .WIDTH       (2),
+    .RESET_VALUE (2'b00)
+  ) u_status_sync (
+    .clk      (loop_clk),
+    .rst_n    (1'b1),
+    .async_in ({ring_rst_n, status_seen}),
+    .sync_out ({ring_running, seen_sync})
+  );
+
+  // The phase and frame count are sampled every cycle, and the ring's status takes a sample only when
+  // the one before it was the same. A reset or clear that reaches the loop between clk edges leaves a
+  // mix of old and new bits in them for a few ns, or for one cycle, so a mix is never sampled twice.
+  // The status changes only once the ring has acknowledged the last load, so that a load never meets
+  // a copy in progress.
+  assign status_load = ring_running & (status_toggle == seen_sync) & (status_last == status_before)
+                       & (status_dirty | (status_last != {status_phase, status_frames}));
+  assign status_busy = ~ring_running | (status_toggle != seen_sync) | status_dirty | status_differs;
+
+  // the comparisons that keep the clock on are registered, so that the clock gate's enable stays short;
+  // each covers the samples and the status as they will be after this edge
+  always_ff @(posedge loop_clk) begin
+    status_differs <= ({phase[9:2], frames} != status_last) | (status_last != status_before)
+                      | (status_last != {status_phase, status_frames});
+  end
+
+  always_ff @(posedge loop_clk) begin
+    status_last   <= {phase[9:2], frames};
+    status_before <= status_last;
+  end
+
+  // a ring reset clears the ring's copies, so the status is sent again after it
+  always_ff @(posedge loop_clk) begin
+    if (!ring_running) begin
+      status_dirty <= 1'b1;
+    end else if (status_load) begin
+      status_dirty <= 1'b0;
+    end
+  end
+
+  // the toggle restarts only while the ring is in reset and cannot copy
+  always_ff @(posedge loop_clk) begin
+    if (!ring_running) begin
+      status_toggle <= 1'b0;
+    end else if (status_load) begin
+      status_toggle <= ~status_toggle;
+    end
+  end
+
+  always_ff @(posedge loop_clk) begin
+    if (status_load) begin
+      {status_phase, status_frames} <= status_last;
     end
   end
 
diff --git a/rtl/ring_global.sv b/rtl/ring_global.sv
index 9c7dde0..8c2a033 100644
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
 
diff --git a/rtl/ring_node.sv b/rtl/ring_node.sv
index a93bc48..841dfa8 100644
--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -10,6 +10,7 @@ module ring_node #(
   input  logic [7:0] phase,
   input  logic [7:0] frames,
   input  logic       status_toggle,
+  output logic       toggle_seen,
   input  logic       in_reset,
   input  logic       isolated,
   input  logic       dropped,
@@ -25,11 +26,13 @@ module ring_node #(
   logic       read_strobe;
   logic [7:0] read_value;
   logic       gain_pending;
+  logic       released;
+  logic       released_last;
+  logic       reload;
   logic       toggle_sync;
   logic       dropped_sync;
   logic       isolated_sync;
   logic       in_reset_sync;
-  logic       toggle_seen;
   logic       dropped_sticky;
   logic [7:0] phase_copy;
   logic [7:0] frames_copy;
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
@@ -103,7 +105,22 @@ module ring_node #(
     end
   end
 
-  // PHASE and FRAMES are stable in the clk domain around every toggle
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
+  // the clk side holds PHASE and FRAMES still from a toggle until toggle_seen has returned it
   always_ff @(posedge ring_clk or negedge ring_rst_n) begin
     if (!ring_rst_n) begin
       toggle_seen <= 1'b0;
diff --git a/rtl/scrubwren.sv b/rtl/scrubwren.sv
index 570498f..2e78b87 100644
--- a/rtl/scrubwren.sv
+++ b/rtl/scrubwren.sv
@@ -99,6 +99,9 @@ module scrubwren (
   logic [3:0][7:0]   entry_metric;
   logic [3:0][7:0]   frames;
   logic [3:0]        status_toggle;
+  logic [3:0]        status_seen;
+  logic [3:0][7:0]   status_phase;
+  logic [3:0][7:0]   status_frames;
   logic [3:0]        head_valid;
   logic [3:0][7:0]   head_metric;
   logic [3:0][5:0]   head_minislot;
@@ -455,6 +458,7 @@ module scrubwren (
     frame_loop u_frame_loop (
       .clk           (clk),
       .rst_n         (reset_n),
+      .ring_rst_n    (ring_reset_n),
       .scan_en       (scan_en),
       .clear         (channel_clear[c]),
       .loop_on       (loop_on[c]),
@@ -467,7 +471,10 @@ module scrubwren (
       .phase_valid   (phase_valid[c]),
       .phase         (phase[c]),
       .frames        (frames[c]),
-      .status_toggle (status_toggle[c])
+      .status_phase  (status_phase[c]),
+      .status_frames (status_frames[c]),
+      .status_toggle (status_toggle[c]),
+      .status_seen   (status_seen[c])
     );
 
     ring_node #(
@@ -479,9 +486,10 @@ module scrubwren (
       .in_frame      (ring_frame[c]),
       .out_data      (ring_data[c+1]),
       .out_frame     (ring_frame[c+1]),
-      .phase         (phase[c][9:2]),
-      .frames        (frames[c]),
+      .phase         (status_phase[c]),
+      .frames        (status_frames[c]),
       .status_toggle (status_toggle[c]),
+      .toggle_seen   (status_seen[c]),
       .in_reset      (in_reset[c]),
       .isolated      (isolated[c]),
       .dropped       (dropped[c]),
@@ -551,7 +559,6 @@ module scrubwren (
   timing_acc u_timing_acc (
     .clk                      (clk),
     .rst_n                    (reset_n),
-    .ring_rst_n               (ring_reset_n),
     .scan_en                  (scan_en),
     .clear_done               (clear_done),
     .clearing                 (clearing),
diff --git a/rtl/timing_acc.sv b/rtl/timing_acc.sv
index 472f533..a45e0f4 100644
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
