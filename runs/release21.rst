Release 2.1
===========

Three faults were seen at the ports of release 2.0's RTL, at ``LANES`` 24 and 20: updates of one table lost or counted twice, a map word for a free bank held behind one that waited, and frame n + 2's grants that could not be reloaded in time at ``LANES`` 20 to 23 or after a long frame. Each got a bench test that fails on release 2.0's RTL and passes on release 2.1's. The repaired RTL and the flow changes that the misses of run P37 called for went into one new layout of the top, run P38.

Table order
-----------

A table took reads in up to three successive cycles, while each write landed three cycles after its read. An update two cycles behind one of the same modem, with an update of another modem of the same table between them, read the table before the first write and was given no forward, since the register stage after the read held the other modem. The bench test ``tableorder`` runs ten frames of one or two intervals on all four channels in step, with modems 14 and 16 of table 0 in alternate minislots (channel 1 the other way round), REPORT_COUNT 3, and random ``rng_ready`` in the last three frames. The accumulator decides the order of updates between channels, so the test compares, after each frame, every modem's number of reports and their total against the model, which checks that the totals do not depend on that order. On release 2.0's RTL 8 of the 10 frames fail::

   frame 0 (1 intervals): modem 14 gave 64 reports with a total of 83, expected 64 with 729

A table now takes a read only when the update issued in the cycle before is for the other table, one read every two cycles as the specification says, and the write register forwards to a read when it holds the same modem's word. One-table traffic slows to one update every two cycles, which the case ``mapload_onetable`` covers below.

Map port
--------

``mac_map_ready`` followed the bank of the word offered in the cycle before, so a word for a bank in use could be taken, and the port then took one more word into its buffer and wrote the two in order. A word for a free bank waited behind one for a bank in use. The bench test ``mapwait`` offers words for bank 1, bank 0 and bank 1 back to back during an eight-interval frame, then a word for a sealed bank followed by one for a free bank after frame 1's strobe, and a word for a free bank, one for a sealed bank and one more after frame 2's strobe. On release 2.0's RTL frames 0 and 1 report the old grants (modems 661, 662 and 665), and the words behind a waiting one are taken 1,060 and 5,312 cycles after the sealed frame left. The port now holds ``mac_map_ready`` at 0 while its word waits for a bank in use.

Map banks
---------

A bank was in use from a frame's first sample until the accumulator had taken its last entry. Frame n + 2 took bank n mod 2 at its first sample, while frame n drained from it, so at ``LANES`` 20 to 23 or after a frame of two or more intervals the bank was never free for frame n + 2's words. The grants now need keeping only from the next strobe, from which the MAC may write the bank again, until the frame's last entry has left the accumulator. Each channel's slice follows its frames at the sample port with its own count of the frame's samples, keeps the one frame that no strobe has followed yet, and counts per bank the frames that a strobe has sealed and that have not finished. The test ``mapload`` now measures every word of frame n + 2 against frame n + 2's first entry at ``sym_`` rather than its marked sample, and has two more cases: ``mapload_long`` (frames of 2, 3, 5 and 8 intervals, each followed by one-interval frames with reloads) and ``mapload_onetable`` (every granted modem even, so every run ends in table 0).

.. list-table::
   :header-rows: 1

   * - case
     - release 2.0, ``LANES`` 24
     - release 2.0, ``LANES`` 20
     - release 2.1, 24 and 20
   * - ``mapload``
     - pass, 256 words
     - fail, none of 256 words at any frame, 1,338 errors
     - pass, 256
   * - ``mapload_long``
     - fail, 246 words at frame 2, 1 at frame 3, none later, 1,595 errors
     - fail, none, 1,678 errors
     - pass, 256
   * - ``mapload_onetable``
     - pass, 256
     - fail, none, 1,402 errors
     - pass, 256

``mapload_onetable`` does not fail at ``LANES`` 24 on release 2.0's RTL. With release 2.1's table order and release 2.0's bank rule it had 255 of 256 words in at frame 2's marked sample, the miss that the table order was expected to cause, but all 256 before frame 2's first entry, the measure that the test now applies. With release 2.1's RTL ``make test-lanes20`` runs every mapload case as a plain test, and the pending row for ``LANES`` 20 is gone.

A reading of the change against the requirements, the specification and the interface manual (design review, Table order and map banks) found four more cases. A word offered in the cycle after a strobe could still be taken behind a waiting one, since the seal reaches the port a cycle after the ready that it decides, so ``mac_map_ready`` is now 0 in the second cycle after ``mac_frame``. Waiting entries of a frame without a later strobe still held its bank at the accumulator, so late grants for that frame waited; only a cleared channel's remaining entries hold their bank there now. A BIST pause masked a forward. ``mapwait`` has a step for each of the first two that fails on the RTL before the mend. The pause has no test, since the ring's BIST start cannot be placed in one ``clk`` cycle from the ports. A channel whose samples stop or whose symbols are held back keeps its sealed bank, as before, and the specification now says what the other channels read meanwhile.

Flow changes
------------

Two own checks of run P37 had a cause that the flow could remove. The UPF check failed on five hold delay cells that repair had put between channel 2's ``bist_read_data`` outputs and their clamps, so the nets from every partition output to its clamp are now kept from repair from the floorplan on (the database's do-not-touch flag). The database then refuses the flow's own connections to those nets, and the first global route of run P38 stopped on the first diode at a partition pin::

   [ERROR ODB-0373] Attempt to connect iterm to dont_touch net raw_bist_read_data\[0\]

The global-route script and the route repair's margin diodes now open a kept net for their diode and close it again, and the repair's electrical round leaves kept nets alone. In P37 no diode of the router's own antenna repair landed on those nets, at global route or after detailed routing, and none did in P38's global route. The clock-path slew check failed on the test clock mux, a weak cell, which drove 860 um of wire to the ring tree's first buffer (1.18 ns at the slow corner). The tree script now puts a strong buffer beside the mux and a buffered run along the strip's bottom row to the middle of the ring's registers, where the tree builder roots the ring's tree.

Run P38
-------

P38 is the layout at commit e913ad3, the steps of ``make signoff`` in the checkout's own build at eight threads; sign-off and the own checks ran in three parallel streams once the top's final stage was done. The partition's stages were current, and its repair, final and views stages ran again because the route repair script had changed; its final database and views came out byte for byte those of runs P28 and P37, and its sign-off on this commit's bench passes::

   SIGNOFF PASS channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The top synthesized to 30,079 cells (29,722 in P37) on the same outline. The tree stage's estimate gave 3.841 ns of insertion and 0.428 ns of skew across the block at the slow corner, and its setup repair ended at +0.093 ns; global routing ended at -0.74 ns (-0.62 ns in P37). Detailed routing took 2 h 35 min against P37's 26 min: after the first pass ended clean, two of the antenna repair's routing passes each spent one guide iteration on a single tile, for 43 and 63 minutes, with 34 and 56 violations left before it. The repair stage's first round met the same in its own routing, with 25 violations left after its seventh iteration.

To see whether the ring's new run caused the slow tiles, run P39 repeated P38 from the tree stage in a clone with the run taken out again (the mux driving its tree directly, as in P37). Its detailed routing took 33 minutes with no slow iteration, and its global route ended at -0.69 ns, but its first repair round then spent over 20 minutes in one guide iteration with 76 violations left, as P38's did. The slow tiles are therefore not the ring run's alone, and P39 was stopped so that P38 could use the machine.

P38's repair rounds took the divider from -0.22 ns (the first round's own estimate) onward, and the stage ended at -0.38 ns in the flow's final report. The top's sign-off, run with ``--record``, passes 27 checks, among them hold in every mode and corner (worst +0.041 ns, at fast in func and chanoff), electrical, clocks (106.6 ps of clock slew at typical), DRC, LVS, IR (0.59%), gate simulation, equivalence, coverage and mutants::

   FAIL  crossings    12 of 14 items passed, 171 s
           fail synchroniser/g_channel[*].u_chan_ctrl.in_reset: g_channel[0].u_ring_node.gain_stable reaches scan_out[20], which is no flip-flop
   OPEN  slack        58 of 60 items passed, 236 s
           fail setup/func/slow_1p08V_125C: -0.68115 ns (at least 0), g_channel[2].u_frame_loop/u_divider/divisor_one[6]$_DFFE_PN0P_/Q to g_channel[2].u_frame_loop/u_divider/u_multiple_three/negative$_DFF_PN0_/D; 10 of 9479 endpoints miss, by 5.443 ns in all
   SIGNOFF FAIL scrubwren (not signed off): 27 passed; failed: crossings; open: slack, goals; not applicable: frozen, rebuilt, faults, record

The ring's scan chain is stitched by location, and with this placement it ends on ``g_channel[0].u_ring_node/gain_stable``, a ``ring_clk`` flop that also feeds a channel control's synchronizer, so the flop reaches the ``clk``-timed port ``scan_out[20]``. The check was right to fail it; in P37 the chain ended elsewhere. The stitching must keep a crossing's source from a chain's end, a change to the top's placement that P38 does not have.

.. list-table::
   :header-rows: 1

   * - figure
     - P37
     - P38
   * - setup at slow (sign-off)
     - -0.915 ns, 11 endpoints
     - -0.681 ns, 10 endpoints
   * - hold (sign-off)
     - +0.046 ns
     - +0.041 ns
   * - UPF check
     - five delay cells ahead of clamps
     - pass
   * - clock slew at every tree pin, slow
     - 1.183 ns
     - 0.355 ns
   * - insertion and skew across the block, slow
     - 4.645 and 0.758 ns
     - 4.411 and 0.489 ns
   * - IR summed at 1.25 times the power, ``VSS``
     - 9.41 mV
     - 9.39 mV
   * - power of the top
     - 164.3 mW
     - 163.7 mW
   * - crossings (sign-off)
     - pass
     - fail, the ring chain's end

The floorplan check, the UPF check, the four-state, scan shift (21 chains, the longest 999 flops), power-off and BIST simulations, the summed IR drop, the ring release test and the reset and clear window tests pass on P38. Flat timing fails only on sign-off's setup miss. The clock-path slew check finds nine tree pins over 0.3 ns at slow, at the four twins that the clock script's fanout split left on the net of the buffer that the tree builder cloned from the ring run's last buffer. The strict antenna deck finds two gate shapes in the top above partition 2's pins at a ratio of 201.1 against 200 (206.5 above partition 3's in P37).

Run P40
-------

Two of P38's misses had their cause at the end of the flow, not in the placement: the ring's scan chain ended on a crossing's source, and the ring tree's last buffers hung far from their driver. Both were mended on P38's routed and repaired database by a new stage of the top, ``make route-eco-scrubwren`` (``flow/scrubwren/route_eco.tcl``), which runs after the repair rounds and before the final stage, so that the stages before it stayed current. P40 is that stage, then the final stage and the steps of ``make signoff`` after it, at commit e5ed232 in the checkout's own build at eight threads.

The stage follows each scan output back to the register that ends its chain. Where that register feeds a register or partition of another clock, through gates, the nearest register before it in the chain that does not, and that is no synchronizer's first stage, moves to the chain's end. It then reads the slew at every clock net's loads on the flow's extraction and puts a ``sg13g2_buf_16`` halfway between the driver and the loads of each net above 0.27 ns, nine tenths of the limit, except the memories' clock nets, which the tree clocks ahead of their capture registers on purpose::

   [INFO FLW-0960] scan_out[20]: g_channel\[0\].u_ring_node/released$_DFF_PN0_ moved to the end of the chain, behind g_channel\[0\].u_ring_node/gain_stable$_DFF_PN0_
   [INFO FLW-0961] clknet_twin_8: 5 loads at 0.355 ns moved behind clkbuf_slew_0 at (2712.6, 1268.9)
   [INFO FLW-0961] net18849: 4 loads at 0.316 ns moved behind clkbuf_slew_1 at (2711.7, 1265.8)

The first try also buffered timing table 1's clock net (0.287 ns), and was stopped so that the memories' nets are left out. Hold repair on the flow's constraints found nothing; the round in shift then put three delay cells ahead of ``g_channel[0].u_chan_ctrl/u_gain_sync/stage1``, whose source's output net the stage had rerouted, and the electrical round changed nothing. Each routing pass ended with no violation, and the three rounds took 13 minutes.

The partition's sign-off ran again on its unchanged database (``SIGNOFF PASS channel: 29 passed``). The top's first sign-off of P40 ran beside the partition's and before it had finished, so it counted the partitions' power as zero (19.35 mW for the block), failed LVS and levels on a partition that no run had judged yet, and lost a DRC deck to the kernel's out-of-memory killer while the strict antenna deck ran beside it. It also failed crossings only because signoff/pending still listed the mended miss. With that row taken out, the top's sign-off ran again alone, after the partition's, and is open only on slack and goals::

   OPEN  slack        58 of 60 items passed, 249 s
           fail setup/func/slow_1p08V_125C: -0.68223 ns (at least 0), g_channel[2].u_frame_loop/u_divider/divisor_one[6]$_DFFE_PN0P_/Q to g_channel[2].u_frame_loop/u_divider/u_multiple_three/negative$_DFF_PN0_/D; 10 of 9479 endpoints miss, by 5.451 ns in all
   PASS  crossings    14 of 14 items passed, 223 s
   PASS  drc          3 of 3 items passed, 2864 s
   SIGNOFF OPEN scrubwren (not signed off): 28 passed; open: slack, goals; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - P38
     - P40
   * - setup at slow (sign-off)
     - -0.681 ns, 10 endpoints, 5.443 ns in all
     - -0.682 ns, 10 endpoints, 5.451 ns in all
   * - hold (sign-off)
     - +0.041 ns
     - +0.041 ns
   * - crossings (sign-off)
     - fail, the ring chain's end
     - pass
   * - clock slew at every tree pin, slow
     - 0.355 ns, nine pins over 0.3 ns
     - 0.287 ns, at timing table 1's clock pins
   * - insertion and skew across the block, slow
     - 4.411 and 0.489 ns
     - 4.411 and 0.489 ns
   * - IR summed at 1.25 times the power, ``VSS``
     - 9.39 mV
     - 9.39 mV
   * - power of the block
     - 163.7 mW
     - 163.7 mW
   * - strict antenna deck
     - 201.1 at two gate shapes
     - 201.1 at the same two

The own checks of ``make signoff`` ran on P40's final layout: the floorplan check, the UPF check, the four-state, scan shift (21 chains, the longest 999 flops), power-off and BIST simulations, the clock-path slew check, the summed IR drop, the ring release test and the reset and clear window tests pass. Flat timing fails only on sign-off's setup miss, and the strict antenna deck finds the two gate shapes of P38, inside partition 2's outline at its pin group, at 201.1 against 200. The flat timing, clock slew and summed IR checks ran on the second sign-off's outputs; their run on the first one's was stopped.

The setup miss is P38's path, which the ECO stage does not touch. P38's second repair round took it from -0.663 to -0.399 ns on the flow's extraction by pin swaps and 15 resizes, and its rebuffering of the divider's nets failed (RSZ-0075). Most of the path's some 40 stages are AOI, OAI, NAND3, NAND4 and XOR2 cells that come in one size only in the kit. The path stays open, with the die area, after the attempts of runs P28 to P38.

Placement trials after P40 (P41)
--------------------------------

P41 tried nine ways of giving frame loop 2's divider a compact place, each from the top's floorplan on P40's synthesis and the partition's P40 views, at eight threads, in scratch builds of commit 4009caa with the placement scripts changed. None was committed. Each trial was judged at placement, by the placement repair's end and an estimate on the placed database, and the two that looked best were taken through global routing. In P40's placement the divider's cells spread over x = 2,098 to 2,854 um (5% to 95% of its cells) in a band 98 um tall, and the placement estimate read -0.08 ns on it.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
   * - P41a
     - a placement region for the divider (odb group, inclusive and exclusive) in the column between the tables
     - global placement stopped (GPL-0304): it counted 5.5 mm2 of fixed cells in the 67,931 um2 region and set its target density to 0, as in P31
   * - P41b
     - the column's head (345.6 x 196.6 um) blocked during global placement, the divider's cells then moved in, scaled from their placed positions; and the same at the column's foot
     - -4.4 ns (head) and -3.8 ns (foot) on the divider at placement: placed around a blocked column, the divider had no order worth keeping
   * - P41c
     - as P41b, then the divider held in the column and every other cell placed again around it
     - the placement repair stood at -0.78 ns (head, on frame loop 2's inputs) and -3.0 ns (foot, on the divider) after some 1,400 iterations, when it was stopped; the divider's buffers had been removed by name with ``remove_buffers``, which may have stripped every buffer of the top, and this was not checked
   * - P41d
     - the divider, and in a second try each frame loop's divider, as a ``placement_cluster``
     - global placement stopped in both, the first in its timing-driven repair (RSZ-2008, a divider pin with no wire step)
   * - P41e
     - ``-timing_driven_net_weight_max 5`` in place of 1.9
     - the same placement as P40's, to the wire length
   * - P41f
     - the first table 72 um further west, as far as partition 1's pin group allows, so that the column is 438 um wide
     - the divider over 2,040 to 2,874 um; the timing accumulator took the added width
   * - P41g
     - the column's foot blocked during global placement, then the divider placed there in the arrangement that global placement gave frame loop 3's divider (2,278 of its 2,293 cells have the same names), scaled by 0.93 x 0.79, with its buffers at the middle of what they join
     - the divider within 256 x 166 um and none of its paths among the misses at placement, but the accumulator's paths from the channel slices through the map port at -0.53 ns; the tree stage's repair ended at -0.965 ns on the map's enable (P38: +0.093 ns), and global routing overflowed (887: Metal5 569, Metal3 214, Metal4 62)
   * - P41g, head
     - as P41g at the column's head, between the tables' bodies
     - -0.86 ns on the divider at placement, on its load path from the error adder in the band, and -0.76 ns on its loop
   * - P41h
     - P41f with a strip of 86 rows, within the die area
     - global routing overflowed (26: Metal5 14, Metal3 11, Metal4 1) at the second table's west end, x = 2,678 to 2,728 um, where P35's 10 lay at the first table's east edge
   * - P41i
     - partition 2 mirrored (MY), so that its pin group lies at its east end, and the second table over its west part, 41 um from the first
     - frame loop 2's divider within 501 x 117 um in open strip east of the tables, but the timing accumulator moved west under both tables and squeezed channels 0 and 1: -0.98 ns on frame loop 1's divider and -0.87 ns on frame loop 0's at placement (-0.09 and -0.05 ns in P40's placement), and the placement repair ended at -1.04 ns

The band under the tables and the column between them are the only room near partition 2's pin group, and the timing accumulator, channel 2's slice and the strip's horizontal traffic already fill them. A compact divider there moves the accumulator away from the tables' pins and crowds the routing, elsewhere its paths to the frame loop get long, and with partition 2 mirrored the accumulator crowds the other frame loops instead. The strip has too little room under the tables for the top as it has grown. P41g's change is kept as runs/p41_divider_template.patch, against commit 4009caa, for a later floorplan that makes room. The setup miss and the die area stay open with P40's figures.

Run P42
-------

P42 is the steps of ``make signoff`` from an empty build at commit f6d8f2d, at eight threads, with the grid scripts that space the strip's TopMetal2 straps 10 um apart. The RTL is release 2.1's (commit e913ad3). The partition was built from synthesis in 37 minutes, and its final database passes sign-off as before (``SIGNOFF PASS channel: 29 passed``). The top took 4 h 26 min from its synthesis (34,073 cells, 30,079 without the ABC buffers) to its final GDS: global routing ended with no overflow, detailed routing took 1 h 58 min, and the ECO stage again moved ``released`` to the end of scan chain 20 and buffered the ring tree's two nets (``clknet_twin_8`` at 0.554 ns, ``net18849`` at 0.279 ns before it). Sign-off of the top ran after the partition's::

   OPEN  slack        58 of 60 items passed, 178 s
           fail setup/func/slow_1p08V_125C: -0.61919 ns (at least 0), g_channel[2].u_frame_loop/u_divider/u_multiple_two/negative$_DFF_PN0_/Q to g_channel[2].u_frame_loop/u_divider/group[0]$_DFF_PN0_/D; 10 of 9479 endpoints miss, by 4.984 ns in all
   PASS  drc          3 of 3 items passed, 2318 s
   SIGNOFF OPEN scrubwren (not signed off): 28 passed; open: slack, goals; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - P40
     - P42
   * - setup at slow (sign-off)
     - -0.682 ns, 10 endpoints, 5.451 ns in all
     - -0.619 ns, 10 endpoints, 4.984 ns in all
   * - hold (sign-off)
     - +0.041 ns
     - +0.044 ns
   * - clock slew at every tree pin, slow
     - 0.287 ns, at timing table 1's clock pins
     - 0.276 ns, at timing table 1's BIST clock pin
   * - insertion and skew across the block, slow
     - 4.411 and 0.489 ns
     - 4.390 and 0.468 ns
   * - IR summed at 1.25 times the power, ``VSS``
     - 9.39 mV
     - 9.39 mV
   * - power of the block
     - 163.7 mW
     - 163.7 mW
   * - TopMetal2 space beside wide lines (TM2.bR)
     - 3.33 um at nine pairs of strip straps
     - 10.000 um, no violation
   * - strict antenna deck
     - 201.1 at two gate shapes
     - 201.1 at the same two

The own checks ran on P42's final layout in streams beside sign-off, in the same build: the TopMetal2 space check, the floorplan check, the UPF check, the four-state, scan shift (21 chains, the longest 999 flops), power-off and BIST simulations, the ring release test and the reset and clear window tests pass. Flat timing, clock-path slew and the summed IR drop ran on the top's sign-off outputs once its parasitics and IR checks had ended: clock slew and IR pass, and flat timing fails only on sign-off's setup miss (-0.619 ns in func and chanoff at slow). The strict antenna deck was stopped in its first stream so that it would not run beside the top's DRC, and ``make signoff``'s own run of the checks was stopped after the top's sign-off, since the streams had run them; its second run, alone after the top's sign-off (16.0 min at two threads), finds P40's two gate shapes inside partition 2's outline at (2,544.445, 1,172.835) and (2,544.445, 1,174.560) um, at 201.1 against 200 (Ant.b, Metal4 to TopMetal2).

The setup miss stays in frame loop 2's divider; its worst path runs from ``u_multiple_two/negative`` to ``group[0]`` in P42, and from ``divisor_one[6]`` to ``u_multiple_three/negative`` in P40.

P42 is release 2.1's layout in place of P40. From commit de6ad9e on, the grid scripts draw the strip's TopMetal2 straps 10 um apart and leave out the last ``VDD`` strap, so ``make signoff`` builds P42's layout and no longer P40's, whose ``VDD`` taps lay 33.33 um higher, at y = 1,530.81 to 1,540.81 um, and whose nine strap pairs 3.33 um apart broke TM2.bR. The README, the integration notes and signoff/pending give P42's figures. Besides those in the table above, P42's sign-off reads 93.0 ps of clock-path slew at the typical corner at the top, at the macro collar's register (106.6 ps in P40), and flat timing reads 1.990 ns of insertion and 0.232 ns of skew at the fast corner (1.982 and 0.218 ns in P40); the summed IR drop on ``VDD`` is 3.70 mV (3.73 mV in P40).
