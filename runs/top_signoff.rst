Top to GDS and sign-off (P12)
=============================

The top was built from synthesis to GDS on the views of the signed-off partition (P11), from the RTL of commit c8c38fc and the flow of commit 59c6143 (the clock buffer twins of that flow are named by their nets; the committed flow numbers them, which changes no cell or wire). Eight threads, about 55 minutes from synthesis to GDS.

Clock trunk
-----------

The tree hook builds the trunk before the tree builder runs, and the builder then grows only the 16 local nets at the taps::

   [INFO FLW-0940] trunk built to 4 taps, 15 groups, trees on 16 nets
   [INFO FLW-0941] slow corner: insertion 4.135 ns, skew 0.481 ns across the block
   [INFO FLW-0941] fast corner: insertion 1.963 ns, skew 0.463 ns across the block

Each tap is eight ``sg13g2_buf_16`` from the port. The padding of each group was set against the partition's mean latency in its slow view (1.666 ns), and left every group's mean within 0.12 ns of its target at the tree stage, on placement parasitics. Two BIST collar trees that the builder left with 16 loads on one buffer were split by a twin buffer.

Global routing found no overflow. Its repair left the frame loops' divider at the worst setup path and inserted 21 hold buffers. The repair on extracted parasitics after detailed routing buffered 11 nets within a tenth of a limit, met setup and added 42 hold buffers; antenna and router violations ended at 0.

Sign-off
--------

``signoff run signoff/scrubwren.toml`` failed three checks:

- structure: the map word's bits 30:26 and 15:9 are unread, as the interface manual's map word layout says. They are now listed under ``[[allow]]`` with that reason.
- slack: hold in shift, -1.139 ns at slow, -0.770 ns at typical and -0.560 ns at fast, on 100 to 113 endpoints such as ``g_channel[3].u_chan_ctrl/dropped`` to ``g_channel[3].u_ring_node/u_status_sync/stage1[2]``. In shift the test clock mux clocks the ring's registers from ``clk``, and their tree, behind the mux, is about 1.2 ns later than the trunk's registers. The flow repairs hold on its own SDC, which is func with the scan controls free, where ``ring_clk`` is asynchronous to ``clk`` and these paths are not timed.
- clocks: port-register skew in shift, 1.217 ns against 1.2 ns at ``u_ring_global/tested_copy[0]``, from the same late tree.

Every other check passed, crossings among them with the entries of ``signoff/scrubwren.toml``.

Own checks
----------

``scripts/flat_timing.py`` on both levels' sign-off netlists and SPEF:

======== ====== ========= ========
mode     corner setup ns  hold ns
======== ====== ========= ========
func     slow   +0.112    +0.074
chanoff  slow   +0.112    +0.159
shift    slow   +26.093   -1.139
func     fast   +2.695    +0.040
chanoff  fast   +2.698    +0.040
shift    fast   +29.715   -0.560
======== ====== ========= ========

In func at the slow corner the clock reaches the top's 3,364 registers at 4.420 to 4.883 ns and each partition's 3,506 at 4.669 to 5.154 ns, so insertion delay is 5.154 ns (limit 5.1) and skew across the block 0.735 ns (limit 0.7), both at ``u_channel0/u_frame_drain/word0[34]``. At the fast corner they are 2.296 and 0.361 ns. The partition's own spread, 0.40 ns, is most of the skew; the mean of the top's registers is about 0.15 ns earlier than the partitions' means.

``scripts/ir_sum.py`` on both levels' static IR runs, scaled to 1.25 times the workload's power:

====== ======== ============ ========= ======
rail   top mV   partition mV x1.25 mV  limit
====== ======== ============ ========= ======
VDD    0.735    -            0.919     24
VDD_CH 2.879    2.069        6.185     24
VSS    6.917    0.507        9.280     24
====== ======== ============ ========= ======

The maps are in doc/images (``ir_VDD.png``, ``ir_VDD_CH.png``, ``ir_VSS.png``). The power-off, BIST, scan shift and four-state simulations passed on the final netlists of both levels, and the floorplan check passed on both final databases (partition 65.5% and top strip 61.6% with the tree, repair and diodes).

Next
----

Feed the test clock mux's ``clk`` input from an earlier point of the trunk, so that the ring's tree in shift arrives with the trunk's registers, and give the flow a shift view for hold repair. For insertion and skew, the partition's latest registers (the frame drain's word registers) set both figures, so a tighter partition tree is the first thing to try.
