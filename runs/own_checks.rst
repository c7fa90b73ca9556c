Project checks
==============

The project's own checks were run on the RTL, on the synthesized netlists (``1_2_yosys.v`` of both levels) and on netlists written from the placed databases of runs P1 and P3 (scan inserted). None has run on a routed netlist yet.

============= ============================== =============== ============== ==========================================
check         RTL                            synthesized     placed         seen to fail
============= ============================== =============== ============== ==========================================
four_state    pass, 5,293 cycles             pass            pass           ``--fault ring_reset``: ``smp_ready`` reads x
power_off     pass, 2 x 512 entries match    pass            pass           ``--fault isolation``: x reaches ``scan_out``
bist_netlist  pass, 15 then 3 macros         pass            pass           ``--fault-macro 2``: macro 2 flagged
scan_shift    not applicable                 fails: no scan  21 chains pass ``--fault cut``: chains 1, 5, 9, 13 cut
============= ============================== =============== ============== ==========================================

The placed chains hold 876 or 877 flops in each partition chain, 817 or 818 in the top's four ``clk`` chains and 312 in the ring's chain, equal to the flow's own report.

The floorplan check (``scripts/check_floorplan.py``) passes on both placed levels, 16 items on the partition and 25 on the top. It was run once on a copy of the placed partition with frame buffer 0 turned to MY, its halo removed and ``in_valid`` moved to the south edge, and failed with 11 passed and 5 failed (orientation, keep-out, pin side and two utilization items).

Final netlists
--------------

In run P12 every netlist check ran on the final netlists of both levels (``6_final.v``), and the checks across both levels on the sign-off outputs.

================ ============================================================= ================================================
check            result on the final netlists                                  seen to fail
================ ============================================================= ================================================
four_state       pass, no control output unknown in 5,293 cycles               as above
scan_shift       pass, 4 partition chains and 21 in the block                  as above
power_off        pass, no top output or table word unknown, both runs match    as above
bist_netlist     pass, tested 7fff with every channel powered, 7000 without    as above
flat_timing      fail: insertion 5.154 ns, skew 0.735 ns, shift hold -1.139 ns a missing SPEF folder stops it; the partition's SPEF given as the top's gives 113,760 warnings and fails
clock_slew       fail: 15 of 15 runs over 0.3 ns, worst 1.022 ns               the limit taken out of the SDC stops it, and so does a missing SPEF
antenna_strict   fail on the GDS: 19 gate inputs over 200, worst 210.7         a one-net layout whose driver joins on Metal2 fails at 246.2
ir_sum           pass, worst rail VSS 9.28 mV of 24 mV                         a copy of a voltage file with one node at 20 mV (25 mV scaled) fails
check_floorplan  pass on both final databases                                  as above
================ ============================================================= ================================================

The inputs that make flat_timing, clock_slew and ir_sum fail are described in tests/own/README.rst. A slower clock leaf in the partition netlist was also tried on flat_timing: it moved the partitions' clock spread from 0.316 to 0.643 ns in a run that already failed, so it shows the measurement rather than a pass turning to a fail. The floorplan check's scan trace now follows the delay cells that hold repair puts in a chain after routing; before that it failed every chain of the routed partition, whose scan shift simulation passed.

Clock slew
----------

The clock slew check (``scripts/clock_slew.py``) reads the slew at every pin that a clock reaches, as the timer's search finds them, and compares it with the clock-path maximum transition that the mode's SDC sets. It was run on the sign-off outputs of run P12 with the present SDCs, which set 0.3 ns. P12 was built before that limit, so the failure below is expected. The partition was timed alone and the top flat with its four partitions, in every mode at the slow, typical and fast corners.

========== ======== ====== ============== ============== ==============
level      mode     pins   slow           typical        fast
========== ======== ====== ============== ============== ==============
channel    func     6,359  0.479 ns, 25   0.436 ns, 9    0.409 ns, 7
channel    shift    6,359  0.479 ns, 25   0.436 ns, 9    0.409 ns, 7
scrubwren  func     31,228 1.022 ns, 126  0.639 ns, 58   0.480 ns, 46
scrubwren  chanoff  5,788  0.915 ns, 10   0.639 ns, 6    0.480 ns, 2
scrubwren  shift    31,222 1.022 ns, 124  0.622 ns, 56   0.409 ns, 45
========== ======== ====== ============== ============== ==============

Each corner gives the worst slew and the number of pins over 0.3 ns. In chanoff the closed partition clock gates hold 25,440 pins of the partitions' trees at 0, and these are not measured. The worst pins at the slow corner are:

- the four partition clock gates, whose ``GCLK`` drives the partition's clock pin and its first buffer at 0.99 to 1.02 ns (``u_channel1/clkbuf_0_clk/A`` 1.022 ns),
- the first of two buffers that repair put on ``ring_clk`` ahead of the ring's test clock mux, at the end of the port's wire (``u_ring_clock_mux/wire14753/A``, 0.915 ns),
- the first trunk buffer at the end of the unbuffered run up the west margin (``clkbuf_trunk/A``, 0.648 ns), and the ports ``ring_clk`` and ``clk`` themselves (0.739 and 0.551 ns from the SDC's driving cell),
- leaf buffers 177 to 183 of the partition, which ``clkbuf_5_8_0_clk_regs`` reaches over a long wire (up to 0.479 ns), and the frame buffers' clock pins (0.406 and 0.329 ns).

In func at the slow corner the median slew is 36 ps at the register clock pins and 63 ps at the clock buffers' inputs. OpenSTA's own ``report_check_types -max_slew`` reported no violation on the partition in func at the slow corner, with 25 pins over the clock-path limit, which is why the check measures the slew itself. The top was not timed with the partition's Liberty view, because the flat run covers every pin of the partitions' trees.

Power intent
------------

No installed tool reads the UPF files as they stand. OpenROAD's ``read_upf`` stops at the first line, because it does not define ``upf_version``. On a run-time copy with each rejected command taken out in turn, it also rejects ``create_power_domain -include_scope``, ``set_isolation`` for its ``-elements``, ``-isolation_power_net`` and ``-isolation_ground_net`` options, and the supply, port state and power state table commands, which it does not define. It takes none of the partition's 11 commands. Of the top's 32 it takes ``create_power_domain PD_CHANNELS -elements`` and the four ``use_interface_cell``, and the four ``set_isolation`` once those three options are removed. It takes an element, isolation signal or library cell that does not exist without a warning. OpenSTA and KLayout have no UPF commands.

The power intent check (``scripts/upf_check.py``) reads every command of both files and fails on a command or option that it does not read. It writes each level's netlist with supplies from ``6_final.odb`` and looks up every domain element, supply port and net, supply pin, power state and isolation signal in it. It also checks that every instance is on its domain's primary supplies, and that every output of an isolated partition reaches only clamps of the mapped cell. Such a clamp must hold the clamp value while the isolation signal is active, sit on the isolation supplies and take its control from the isolation signal through buffers. The antenna diodes on the partition's outputs have no output of their own and are passed over.

========== ================================================================ ==============================================
level      result on run P12                                                seen to fail
========== ================================================================ ==============================================
channel    pass, 68,382 instances on ``VDD_CH`` and ``VSS``                 not tried on this level
scrubwren  fail: the four isolation signals are not in the netlist          ``tests/own/upf_wrong_name.sed``, three failures
========== ================================================================ ==============================================

Each isolation strategy names ``g_channel[N].u_chan_ctrl/iso_pass``, the output pin of a channel control block. Flattening dissolved that block into 71 to 74 instances, and the pin's net in the final netlist is ``iso_pass[N]``, which is also the top's own net for the signal in the RTL. With the four signals named ``iso_pass[N]`` in a run-time copy, the check passes. Each partition then has 115 outputs, each output reaches one ``sg13g2_and2_1`` clamp on ``VDD`` and ``VSS``, and the clamps take ``iso_pass[N]`` through 17 or 18 buffers. The other 90,467 instances of the top are on ``VDD`` and ``VSS``. The UPF files were not changed.

``tests/own/upf_wrong_name.sed`` names the last partition ``u_channel4`` in ``PD_CHANNELS``. On the copy with the ``iso_pass[N]`` names the check fails three times, since ``u_channel4`` is no instance, the element of ``iso_channel3`` is outside ``PD_CHANNELS`` and ``u_channel3`` falls to ``PD_TOP`` while it is on ``VDD_CH``. An ``add_power_state`` or ``set_retention`` line added to a copy fails it as well.

.. code-block:: sh

   python3 scripts/upf_check.py --channel CHANNEL_RUN --scrubwren TOP_RUN --work build/upf_check
   mkdir -p build/upf_wrong && cp upf/channel.upf build/upf_wrong/
   sed -e 's#g_channel\[\([0-3]\)\]\.u_chan_ctrl/iso_pass#iso_pass[\1]#' -f tests/own/upf_wrong_name.sed \
     upf/scrubwren.upf > build/upf_wrong/scrubwren.upf
   python3 scripts/upf_check.py --upf build/upf_wrong --netlist channel=build/upf_check/channel.pg.v \
     --netlist scrubwren=build/upf_check/scrubwren.pg.v --work build/upf_wrong

Antenna rules in the top's layout
---------------------------------

The antenna check (``scripts/antenna_strict.py``) runs the PDK's KLayout antenna deck on a GDS, in a copy that it edits at run time in its folder under build/. The PDK's deck looks for a diode on a net only once every layer is joined, so a driver that only a higher metal reaches also clears the metal below it, and the net is then held to the limit for a protected gate (20000). The edited copy holds every gate to the limit without a diode (200 for the cumulative metal ratio, Ant.b) and clears a layer's area only where a diode is joined on that layer or below. The ratios are the deck's own: each item of its report database carries the net's ratios as tagged values, and the check reads the cumulative one of the item's rule. The check fails on any item. It also fails when KLayout, the deck or the report database is missing, when one of the deck's 31 rules is absent from the report, when a value cannot be read, when one of the four edits does not match exactly once, when KLayout runs past its time limit, and when the partition's cell in the GDS holds no transistors (its abstract in place of its layout). Sign-off's closing notes let a ratio up to 220 stand, but the SG13G2 Layout Rules (7.1 Antenna Rules) give 200 with no tolerance, so the check holds to 200 and only marks the ratios within 220.

Run P12, the top's final GDS with the partition's full layout in all four copies, on two threads (the strict copy ran twice, with the same items):

=============== ========= ======================================================
deck            minutes   result
=============== ========= ======================================================
strict copy     16 to 20  fail: 38 gate polygons, 19 gate inputs, 200.2 to 210.7
PDK's deck      20        pass, no item
=============== ========= ======================================================

No failing gate is on a net that crosses the partition's edge, where P12 had 968 diodes from the global routing hook. The gates were matched to nets by tracing each one through the layout with KLayout's net tracer and finding the driver at the other end in the level's database. An item in the partition's cell holds in all four copies, and lies on a net inside the partition.

=============== ================================================== ================================================ =====
where           gate input                                         net and driver                                   ratio
=============== ================================================== ================================================ =====
strip           ``u_timing_table0/u_macro`` ``A_ADDR[6]``          ``u_timing_table0/net11070``, ``place11073``     210.7
strip           ``u_timing_table0/u_macro`` ``A_DIN[50]``          ``net109``, tie cell ``u_macro_109``             201.2
strip           ``place12524`` ``A`` (``sg13g2_buf_2``)            ``net604``, register ``ring_out_data[7]``        200.2
each partition  ``u_frame_buffer0/u_macro`` ``A_BIST_CLK``         ``clknet_memory_1``, ``clkbuf_memory_1``         210.3
each partition  ``u_frame_buffer0/u_macro`` ``A_BIST_DIN[52]``     ``net8577``, ``wire8577``                        205.7
each partition  ``u_bist_port/_402_`` ``C`` (``sg13g2_nand3_1``)   ``driven_54repair_26``, ``drive_54repair_26``    200.2
=============== ================================================== ================================================ =====

A gate inside a memory is one of its input transistors, and the memory pin was taken from where the traced wire leaves the macro. Each gate input is reported as two polygons. ``A_BIST_CLK`` has two gates on its net, at 210.3 and 209.5. These gates are not at the partition's edge: they are memory inputs in the strip and nets inside the partition, which the partition's own flow has to clear. All are within 220 but over the layout rules' 200, so the check fails, and no repair has been tried yet. The partition's clock pins get no diode from the new hook, and need none: traced through the P12 layout, the clock nets of the first two partitions have 188 and 192 um2 of metal on 2.9 um2 of gate, a ratio of 66 with no diode at all.

The diodes at the partition's edge now come from ``flow::edge_diodes`` (flow/lib/edge_diodes.tcl). On a copy of the P12 database after the clock tree (``4_cts.odb``) it added 964 diodes, one at each of the 126 signal inputs and at each of the 115 clamp gates that the outputs drive in each partition, and legalized them in under a second with check_placement clean. The farthest diode lies 47 um from its pin. The top has not been routed with it.

The strict deck was seen to fail on ``late_driver.gds`` from tests/own, a gate of 0.13 um2 under 32 um2 of Metal1 whose driver joins on Metal2, at a ratio of 246.2 on Ant.b from Metal1 up, which is the hand figure. The PDK's deck passes the same layout, and the strict deck passes ``metal1_driver.gds``. A GDS whose partition cell is empty, a missing cell, a missing deck, a deck in which one edit finds no match and a one-second time limit each stop the check with a failure, and its report reader stops on a cut or altered report database.

TopMetal2 space beside wide lines
---------------------------------

Rule TM2.bR of the SG13G2 Layout Rules (TopMetal2) wants 5.0 um between two TopMetal2 lines where at least one is wider than 5.0 um and they run side by side for more than 50.0 um. The PDK's KLayout deck holds the rule among its recommended rules and codes it as a separation check between the layer and its wide part (the layer sized in and out by 2.5 um). Run on ``close.gds`` from tests/own, two 10 um lines 200 um long and 3.33 um apart, its TopMetal2 table with the recommended rules enabled executes TM2.bR and reports no violation. The same separation check run alone in KLayout also reports none, while KLayout's space check on the one layer reports the pair. Sign-off's DRC does not report the rule either.

The check (``scripts/tm2_wide_space.py``, ``make own-tm2-space``) merges the top cell's TopMetal2 shapes, takes the space check by projection at under 5.0 um with a run of more than 50.0 um, and keeps each pair of facing edges of which at least one lies on the boundary of a part at least 5.0 um wide. It reports the closest such space under 20 um and fails on any pair under 5.0 um. It also fails when the GDS, its top cell or the TopMetal2 layer is missing, when the layer is empty or has no wide part, and on any exception.

==================================================== ========================================================
layout                                               result
==================================================== ========================================================
``close.gds`` (tests/own)                            fail: one violation, 3.330 um over 200 um
``spaced.gds``, the same lines 10 um apart           pass, closest 10.000 um
``narrow.gds``, 4 um lines 3.33 um apart             pass, the pair not judged; no such space under 20 um
floorplan of commit 05706e4 (the grid of run P40)    fail: nine violations, 3.330 um between each strip ``VSS`` strap and the ``VDD`` strap above it, over 4,593 to 4,598 um
floorplan of commit de6ad9e                          pass, closest 10.000 um, 22 merged TopMetal2 polygons
final GDS of run P42 (commit f6d8f2d)               pass, closest 10.000 um, 22 merged TopMetal2 polygons
==================================================== ========================================================

The two floorplans were built in a scratch folder on the partition's placement views, which do not enter the top's grid, and the check read a GDS written from the TopMetal2 wires and pins of each floorplan database, since no routed layout of either existed on this machine. On run P42, the steps of ``make signoff`` from an empty build at commit f6d8f2d, ``make own-tm2-space`` read the top's final GDS with both levels' layouts and the SRAMs in place, in a stream of its own beside sign-off; its report::

   TopMetal2: 22 merged polygons, 22 wide parts
   closest wide-line space over such a run: 10.000 um
   violations: 0
   TM2_WIDE_SPACE PASS

The top routes signals on Metal1 to TopMetal1 only, and the final GDS gives the same polygon count and closest space as the floorplan of commit de6ad9e.
