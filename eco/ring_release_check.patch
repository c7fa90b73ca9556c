--- a/tests/rtl/ring_release_check.sv
+++ b/tests/rtl/ring_release_check.sv
@@ -3,7 +3,8 @@
 module ring_release_check;
 
   localparam int CHANNELS = 4;
-  localparam int RING_SYNCS = 2 * CHANNELS + 2;
+  // the GAIN and REPORT_COUNT enables are on rst_n, so only CTRL and the BIST request take the ring reset
+  localparam int RING_SYNCS = CHANNELS + 1;
   // three clk edges cover both stages and a release that reaches them a clk period late
   localparam int RELEASE_EDGES = 3;
 
@@ -23,23 +24,13 @@
     assign sync_in[c] = bench.dut.g_channel[c].u_chan_ctrl.u_ctrl_sync.async_in;
     assign sync_first[c] = bench.dut.g_channel[c].u_chan_ctrl.u_ctrl_sync.stage1;
     assign sync_out[c] = bench.dut.g_channel[c].u_chan_ctrl.u_ctrl_sync.sync_out;
-    assign sync_in[CHANNELS + c] = 5'(bench.dut.g_channel[c].u_chan_ctrl.u_gain_sync.async_in);
-    assign sync_first[CHANNELS + c] = 5'(bench.dut.g_channel[c].u_chan_ctrl.u_gain_sync.stage1);
-    assign sync_out[CHANNELS + c] = 5'(bench.dut.g_channel[c].u_chan_ctrl.u_gain_sync.sync_out);
   end
-  assign sync_in[2 * CHANNELS] = 5'(bench.dut.u_timing_acc.u_report_count_sync.async_in);
-  assign sync_first[2 * CHANNELS] = 5'(bench.dut.u_timing_acc.u_report_count_sync.stage1);
-  assign sync_out[2 * CHANNELS] = 5'(bench.dut.u_timing_acc.u_report_count_sync.sync_out);
-  assign sync_in[2 * CHANNELS + 1] = 5'(bench.dut.u_bist_sequencer.u_request_sync.async_in);
-  assign sync_first[2 * CHANNELS + 1] = 5'(bench.dut.u_bist_sequencer.u_request_sync.stage1);
-  assign sync_out[2 * CHANNELS + 1] = 5'(bench.dut.u_bist_sequencer.u_request_sync.sync_out);
+  assign sync_in[CHANNELS] = 5'(bench.dut.u_bist_sequencer.u_request_sync.async_in);
+  assign sync_first[CHANNELS] = 5'(bench.dut.u_bist_sequencer.u_request_sync.stage1);
+  assign sync_out[CHANNELS] = 5'(bench.dut.u_bist_sequencer.u_request_sync.sync_out);
 
   function automatic string sync_name(input int index);
-    if (index < CHANNELS)
-      return $sformatf("CTRL of channel %0d", index);
-    if (index < 2 * CHANNELS)
-      return $sformatf("GAIN enable of channel %0d", index - CHANNELS);
-    return index == 2 * CHANNELS ? "REPORT_COUNT enable" : "BIST request";
+    return index < CHANNELS ? $sformatf("CTRL of channel %0d", index) : "BIST request";
   endfunction
 
   // a ring reset that is low from the start reaches the ring's registers in simulation only at the first
