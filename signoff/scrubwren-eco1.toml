include = "signoff/scrubwren.limits.toml"
design = "eco/design.json"
patience = 3

[files]
synth = "build/scrubwren-eco1/results/1_synth.v"
odb = "build/scrubwren-eco1/results/6_final.odb"
gds = "build/scrubwren-eco1/results/6_final.gds"

# release 1.0's routed top, which the ECO edits in place
[frozen]
start = "build/scrubwren/results/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["g_channel[0].u_frame_loop._2886_", "g_channel[0].u_frame_loop._2889_", "g_channel[0].u_frame_loop._2890_", "g_channel[0].u_frame_loop._4172_", "g_channel[0].u_frame_loop._4173_", "g_channel[0].u_ring_node._193_", "g_channel[0].u_ring_node._210_", "g_channel[0].u_ring_node._211_", "g_channel[0].u_ring_node._212_", "g_channel[0].u_ring_node._213_", "g_channel[0].u_ring_node._214_", "g_channel[0].u_ring_node._215_", "g_channel[0].u_ring_node._216_", "g_channel[0].u_ring_node._238_", "g_channel[0].u_ring_node.place14064", "g_channel[1].u_frame_loop._2844_", "g_channel[1].u_frame_loop._2846_", "g_channel[1].u_frame_loop._2847_", "g_channel[1].u_frame_loop._4080_", "g_channel[1].u_frame_loop._4081_", "g_channel[1].u_ring_node._189_", "g_channel[1].u_ring_node._206_", "g_channel[1].u_ring_node._207_", "g_channel[1].u_ring_node._208_", "g_channel[1].u_ring_node._209_", "g_channel[1].u_ring_node._210_", "g_channel[1].u_ring_node._211_", "g_channel[1].u_ring_node._212_", "g_channel[1].u_ring_node._234_", "g_channel[1].u_ring_node.place13839", "g_channel[2].u_frame_loop._2844_", "g_channel[2].u_frame_loop._2846_", "g_channel[2].u_frame_loop._2847_", "g_channel[2].u_frame_loop._4080_", "g_channel[2].u_frame_loop._4081_", "g_channel[2].u_ring_node._187_", "g_channel[2].u_ring_node._204_", "g_channel[2].u_ring_node._205_", "g_channel[2].u_ring_node._206_", "g_channel[2].u_ring_node._207_", "g_channel[2].u_ring_node._208_", "g_channel[2].u_ring_node._209_", "g_channel[2].u_ring_node._210_", "g_channel[2].u_ring_node._232_", "g_channel[2].u_ring_node.place13618", "g_channel[3].u_frame_loop._2844_", "g_channel[3].u_frame_loop._2846_", "g_channel[3].u_frame_loop._2847_", "g_channel[3].u_frame_loop._4080_", "g_channel[3].u_frame_loop._4081_", "g_channel[3].u_frame_loop.place11798", "g_channel[3].u_ring_node._187_", "g_channel[3].u_ring_node._204_", "g_channel[3].u_ring_node._205_", "g_channel[3].u_ring_node._206_", "g_channel[3].u_ring_node._207_", "g_channel[3].u_ring_node._208_", "g_channel[3].u_ring_node._209_", "g_channel[3].u_ring_node._210_", "g_channel[3].u_ring_node._232_", "g_channel[3].u_ring_node.place12224", "g_channel[3].u_ring_node.place12344", "g_channel[3].u_ring_node.place13380", "u_bist_sequencer._213_", "u_bist_sequencer._214_", "u_bist_sequencer._253_", "u_bist_sequencer._254_", "u_bist_sequencer._260_", "u_bist_sequencer._261_", "u_bist_sequencer._262_", "u_bist_sequencer._263_", "u_bist_sequencer._264_", "u_bist_sequencer._265_", "u_bist_sequencer._277_", "u_bist_sequencer._278_", "u_bist_sequencer._279_", "u_bist_sequencer._281_", "u_bist_sequencer._282_", "u_bist_sequencer._283_", "u_bist_sequencer._284_", "u_bist_sequencer._285_", "u_bist_sequencer._304_", "u_bist_sequencer._305_", "u_bist_sequencer._306_", "u_bist_sequencer._307_", "u_bist_sequencer._308_", "u_bist_sequencer._309_", "u_bist_sequencer._310_", "u_bist_sequencer._311_", "u_bist_sequencer._312_", "u_bist_sequencer._313_", "u_bist_sequencer._314_", "u_bist_sequencer._315_", "u_bist_sequencer._316_", "u_bist_sequencer._317_", "u_bist_sequencer._318_", "u_bist_sequencer._319_", "u_bist_sequencer._320_", "u_bist_sequencer._321_", "u_bist_sequencer._322_", "u_bist_sequencer._323_", "u_bist_sequencer._324_", "u_bist_sequencer._325_", "u_bist_sequencer._326_", "u_bist_sequencer._327_", "u_bist_sequencer._328_", "u_bist_sequencer._329_", "u_bist_sequencer._330_", "u_bist_sequencer._331_", "u_bist_sequencer._332_", "u_bist_sequencer._333_", "u_bist_sequencer._334_", "u_bist_sequencer._335_", "u_bist_sequencer._336_", "u_bist_sequencer._337_", "u_bist_sequencer._338_", "u_bist_sequencer._339_", "u_bist_sequencer._340_", "u_bist_sequencer._341_", "u_bist_sequencer._342_", "u_bist_sequencer._343_", "u_bist_sequencer._344_", "u_bist_sequencer._345_", "u_bist_sequencer._346_", "u_bist_sequencer._347_", "u_bist_sequencer._350_", "u_bist_sequencer._351_", "u_bist_sequencer._352_", "u_bist_sequencer._353_", "u_bist_sequencer.place11998", "u_bist_sequencer.place12035", "u_bist_sequencer.tested[12]$_DFFE_PN0P_", "u_ring_global._259_", "u_ring_global._288_", "u_ring_global._289_", "u_ring_global._290_", "u_ring_global._291_", "u_ring_global._292_", "u_ring_global._293_", "u_ring_global._294_", "u_ring_global._295_", "u_ring_global._307_", "u_ring_global.place12619", "g_channel[2].u_frame_loop.phase[4]$_DFFE_PN0P_", "place11937", "place11936", "clkbuf_eco1_*", "u_ring_global.released*", "g_channel[*].u_ring_node.released*", "g_channel[*].u_frame_loop.status_*", "g_channel[*].u_frame_loop.clear_last*", "g_channel[*].u_frame_loop.u_status_sync.*", "u_bist_sequencer.request_held*", "u_bist_sequencer.powered_held*", "u_bist_sequencer.done*", "u_bist_sequencer.tested[*]*", "u_bist_sequencer.channel_enable[*]*"]
reason = "the gates of the old cones that read nothing once the new cones drive the registers are removed (143, listed by the edit in its report eco1_removed.txt); the new flops of the frame loops (samples, status, handshake, synchronizer and the clear edge register), of the BIST sequencer (copies of the request and of CTRL.powered, and done with its age, now on the free clock) and of the ring nodes (the reloads) join the clock trees on leaf buffers of their own, since every leaf already drives eight flops, the fanout limit; the setup and slew round sizes nine of release 1.0's cells on the paths that the copied cones lengthen, which keeps them in place but for three that legalization moves (a phase register of frame loop 2 and two buffers of the flow); in the BIST sequencer the synthesis of the patch names the four merged tested and channel enable flops after the channel enables, so the four flops keep their places and clocks under those names, and tested[12], now a constant, is removed"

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
reason = "the ring's reset clears the clk side's synchronizers of CTRL and the BIST request, so that a ring reset holds the channels within three clk cycles; it reaches only those synchronizer chains, and the GAIN and REPORT_COUNT enables are synchronized by chains on rst_n; each frame loop also takes it as data through a two-stage sync_cell, to hold its status toggle while the ring node's copies are in reset"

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

# the ECO's own targets, from the patch and its edit: the cone copy's 182 cells (gates, flops, tie cells and an
# inverter that keeps report_count[4]'s old net in its old polarity), 28 buffers and tie cells for the fanout
# limit, 5 leaf buffers of the ring clock, the hold repair's one buffer and the four renamed BIST flops, which
# the frozen check counts as added and removed; no start cell moved; the 53 gates and one flop that read
# nothing removed, and the four renamed flops; and nets rerouted within four times the 193 whose pins the
# edit changes, since the detailed router and the antenna rounds also reroute neighbours
[[goal]]
figure = "cells_added"
max = 220

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 58

[[goal]]
figure = "nets_rerouted"
max = 772

# every other port, clocks and resets among them
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20
