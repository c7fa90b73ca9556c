include = "signoff/scrubwren.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/scrubwren/results/1_synth.v"
odb = "build/scrubwren/results/6_final.odb"
gds = "build/scrubwren/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/scrubwren/func.sdc"]

[[mode]]
name = "chanoff"
sdc = ["constraints/scrubwren/chanoff.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/scrubwren/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "channel"
lef = "build/channel/views/channel.lef"
gds = "build/channel/results/6_final.gds"
lib = { slow = "build/channel/views/channel_slow.lib", typical = "build/channel/views/channel_typ.lib", fast = "build/channel/views/channel_fast.lib" }

# clock domain crossings between clk and ring_clk
[[crossing]]
scheme = "synchroniser"
from = ["g_channel[*].u_chan_ctrl.in_reset", "g_channel[*].u_chan_ctrl.isolated", "g_channel[*].u_chan_ctrl.dropped", "g_channel[*].u_frame_loop.status_toggle", "g_channel[*].u_ring_node.ctrl", "g_channel[*].u_ring_node.gain_stable", "u_bist_sequencer.ack", "u_bist_sequencer.done", "u_bist_sequencer.busy_status", "u_map_port.clear_done", "u_ring_global.bist_request", "u_ring_global.report_count_stable", "g_channel[*].u_ring_node.toggle_seen"]
reason = "single-bit control and status registers, each through a two-stage sync_cell in the receiving domain (interface manual, register ring); toggle_seen returns the ring's copy of PHASE and FRAMES to the frame loop"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stage1", "u_reset_sync.stage2"]
reason = "rst_n is asserted asynchronously and released through the clk domain's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.stage1", "u_ring_reset_sync.stage2"]
reason = "ring_rst_n is asserted asynchronously and released through the ring_clk domain's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_ring_reset_sync.stage2"]
to = ["g_channel[*].u_chan_ctrl.u_ctrl_sync.stage1", "g_channel[*].u_chan_ctrl.u_ctrl_sync.sync_out", "u_bist_sequencer.u_request_sync.stage1", "u_bist_sequencer.u_request_sync.sync_out", "g_channel[*].u_frame_loop.u_status_sync.stage1"]
reason = "the ring's reset clears the clk side's synchronizers of CTRL and the BIST request, so that a ring reset holds the channels within three clk cycles, and each frame loop takes it as data through a two-stage sync_cell, to hold its status toggle while the ring node's copies are in reset; it reaches only those chains, and past CTRL's synchronizer the channel clear reaches the timing accumulator only through the slice's drop mark (specification, map and timing tables)"

[[crossing]]
scheme = "qualified"
from = ["u_ring_global.report_count"]
to = ["u_timing_acc.report_count"]
reason = "the count changes only at a ring_clk edge while its stable flag is low, at a write or at the reload after a ring reset, which does not clear the count itself; the timing accumulator loads it on the flag synchronized by a chain on rst_n, which drops at least 50 ns before the count can change"

[[crossing]]
scheme = "qualified"
from = ["g_channel[*].u_ring_node.gain"]
to = ["g_channel[*].u_chan_ctrl.gain"]
reason = "the gain changes only at a ring_clk edge while its stable flag is low, at a write or at the reload after a ring reset, which does not clear the gain itself; the channel control loads it on the flag synchronized by a chain on rst_n, which drops at least 50 ns before the gain can change"

[[crossing]]
scheme = "qualified"
from = ["g_channel[*].u_frame_loop.status_phase", "g_channel[*].u_frame_loop.status_frames"]
to = ["g_channel[*].u_ring_node.phase_copy", "g_channel[*].u_ring_node.frames_copy"]
reason = "the frame loop's status changes only as it flips the status toggle, and only once the ring node's toggle_seen, synchronized back to clk, shows that the last copy is taken; the ring node copies the status on the synchronized toggle, at its second or third ring_clk edge, so the status holds from the toggle until after the copy (specification, register ring)"

[[crossing]]
scheme = "qualified"
from = ["u_bist_sequencer.channel_enable", "g_channel[*].u_bist_collar.fail", "u_bist_macro_collar.fail"]
to = ["u_ring_global.tested_copy", "u_ring_global.fail_copy", "u_ring_global.pass_copy"]
reason = "the tested flags, which synthesis merges with the channel enables (three a channel, and the top's three constant), and the fail flags change only at a run's start and during the run, settle before done rises and hold until the next start, which waits until done has been high for 32 clk cycles; rst_n, which drops done, does not reach them, and the ring copies them on the synchronized rise of done, within 4 ring_clk cycles"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_channel*.scan_in"]
reason = "scan inputs, which move data only in shift, where the shift mode times them on clk"

[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
reason = "the last register of the ring's chain, whichever the stitching chose, drives its scan output, which moves data only in shift, where the test clock mux clocks the ring's registers from clk"

[[allow]]
what = "unread_input"
names = ["mac_map_data[9]", "mac_map_data[10]", "mac_map_data[11]", "mac_map_data[12]", "mac_map_data[13]", "mac_map_data[14]", "mac_map_data[15]", "mac_map_data[26]", "mac_map_data[27]", "mac_map_data[28]", "mac_map_data[29]", "mac_map_data[30]"]
reason = "bits 30:26 and 15:9 of the map word are ignored by the interface manual's map word layout"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's scan chains are stitched by the flow after global placement"

# every other port, clocks and resets among them
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20
