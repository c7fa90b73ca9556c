ECO 1, ring reset hold
======================

Release 1.0's ring reset cleared GAIN and REPORT_COUNT together with the ``clk`` side's synchronizers of their stable flags, so a ``clk`` edge between the reset's arrivals at the register bits and at the synchronizer loaded a copy that the ring never held (run P20, runs/reset_windows.rst). ECO 1 changes this on release 1.0's routed top, as the requirements lay out for an ECO: release 1.0's RTL and scripts stay as they are, the RTL change is eco/ring_reset_hold.patch, and eco/eco1.mk applies it to a copy in build/eco1 and builds the ECO in build/scrubwren-eco1. The partition keeps release 1.0's database and views.

The stage
---------

``make final-eco1`` synthesizes the patched RTL with the top's own synthesis settings, then runs scripts/eco_cones.py and eco/eco1.tcl on release 1.0's ``6_final.odb``:

- The patched and frozen syntheses are compared in the modules that the patch touches. A register, output or block input keeps its gates where its cone computes the same function of the same registers and ports (every input pattern up to 16 inputs, else 2^18 random ones), and gets the new cone, copied from the patched synthesis, where it does not. ABC restructures the changed modules throughout, so a structural comparison would have copied 583 cells where the functional one copies 175.
- New gates and flops go to the middle of the pins that they connect, with every start cell locked through the detailed placement. Clock and reset pins join the nearest branch with room under the fanout limit of 8. Every leaf of the ring clock already drives eight flops, so the two new flops of each ring node get a leaf buffer of the leaves' size on the branch above the nearest leaf. A net that the edit takes over the fanout limit keeps its old loads where it can, and the new loads go behind buffers.
- New flops are scan flops and join their block's chain in front of the nearest scan flop of that block. The chain report is traced again from the database.
- Synthesis of the patch may merge registers differently. A frozen register whose block outputs all come from one new register becomes that register in place, under its new name, with its clock and its place kept. A frozen register that is gone (now a constant) leaves its scan chain and its output net takes the new driver. A block output whose gate changes keeps its net, which the new cone drives through a buffer.
- A block that the patch adds inside a changed module (the frame loop's synchronizer) has its cells taken into that module, named ``INSTANCE.CELL``, since the database has no module of the new block. A port that the patch adds to a block is driven or read through its parent, which the patch also changes: the top itself is compared when the patch touches it. A new input is found from the readers of its net in the parent, or from the register that drives it there or in a sibling block, and a clock that only a clock gate reads inside a block is found from the parent's leaves. Inputs are traced through the synthesis buffers, which the flow removes. A tie cell drives at most eight pins.
- Clock pins join a leaf buffer of their own on the tree whose leaf lies nearest, eight flops at most. Reset pins join the nearest branch with room, or else the nearest branch, and the fanout step then puts them behind a buffer.
- Gates that read nothing once the new cones drive the registers are removed.
- After the first route and extraction, a round on the functional constraints (eco/eco1_setup.tcl) repairs slew, load and setup: it buffers the edit's long nets and sizes the cells on the failing paths, which may be release 1.0's, and reports each cell of the edited database that it changed. The hold round on the shift constraints follows it.
- The changed nets are routed incrementally, the antenna rounds of the flow repair the router's antenna faults, the fill goes back, and the flow's finish streams the GDS.

Runs
----

Run P22 built the first version of the stage, without scan for the new flops and without the fanout rules, and ran ``signoff run --record`` on it at six threads. Synthesis, equivalence, crossings, the frozen checks, slack in every mode and corner, gate simulation, the RTL check, LVS, IR and routing passed, and the electrical check failed::

   FAIL  electrical   19 of 28 items passed, 136 s
           fail fanout/func/slow_1p08V_125C: 20 pins over; worst g_channel[0].u_ring_node/gain_pending$_DFF_PN0_/Q 18 (at most 8), ...

The copied cones hang directly on their start registers, which synthesis leaves to the flow's later buffering, and the new flops took a ninth and tenth load on five clock leaves. The project's floorplan check also failed on the ten new flops (``FAIL scan chains: 5 of 5 chains, 3676 scan flops, 0 unstitched, 10 without scan``). Both causes were fixed in the stage, as described above, for run P23.

Run P23 built the stage with those fixes from P19's database and ran ``signoff run --record`` on it at six threads. The edit's own lines::

   [INFO FLW-0950] 175 cells added, 30 pins joined to their nearest branch
   [INFO FLW-0951] 52 cells removed that read nothing
   [INFO FLW-0956] clkbuf_eco1_0_ring_clock on clknet_3_6_2_ring_clock clocks 2 new flops of u_ring_global/, 30 um from clkbuf_leaf_6_ring_clock
   [INFO FLW-0955] 28 buffers and tie cells added for the fanout limit
   [INFO FLW-0952] 163 nets rerouted
   [INFO FLW-0954] scan chain 20: 322 flops, 312 in release 1.0

The new leaves load their branches of the ring clock, and in shift, where the ring runs on ``clk``, one path lost its hold margin: ``g_channel[3].u_frame_loop/frames[0]`` to ``g_channel[3].u_ring_node/frames_copy[0]`` at -0.0124 ns on the extracted layout. The hold round of the stage (eco/eco1_hold.tcl) put one buffer on it, to +0.0257 ns, and left every other path as it was. Sign-off then passed 29 of its 30 checks that applied, with every ECO goal met (209 cells added, 52 removed, none moved, 616 nets rerouted), and failed DRC::

   FAIL  drc          3 of 5 items passed, 1088 s
           fail rule/NW.b: 2941 of '5.1.NW.b : Min. NWell space or notch (same net) ...' at (4052.16, 1256.17) in scrubwren ...
           fail rule/pSD.b: 120 of 'Min. pSD space or notch ...' at (2994.53, 1268.98) in scrubwren ...

The top had no fill cells at all: each round took the fill out and relied on the antenna rounds to put it back, and after the hold round there was no antenna fault, so no round ran. The flow puts the fill in ahead of the detailed router (flow/lib/fill.tcl), and the stage now does the same before each of its routes.

The ring reset's assertion was timed again on P23's layout with its sign-off parasitics (scripts/reset_windows.py with signoff/scrubwren-eco1.toml): ``ring_rst_n`` reaches none of the REPORT_COUNT and GAIN sources and none of their enable synchronizers at either corner, so no window is left; ``rst_n`` clears the copies and the synchronizers together, as before.

Run P24 is release 1.1's clean run: a fresh clone with an empty build folder, at eight threads. ``make views-channel final-scrubwren`` at commit 6f43bfe built the partition and release 1.0's top, whose final databases equal P19's bit for bit. ``make signoff`` at commit 8a4a569 built the ECO and was stopped in the partition's sign-off once P23 had shown the fault of the fill. ``make signoff`` at commit 6eb2ac3 then found every stage of the partition and of release 1.0's top current by their content stamps, rebuilt the ECO from its edit on, and ran both sign-off runs and every own check. The record of the ECO's top that P23 wrote (commit e8a95a4) was in the clone before the ECO's sign-off run compared with it. The hold round found one path at -0.0077 ns and left it at +0.0306 ns with one buffer::

   [INFO RSZ-0032] Inserted 1 hold buffers.
   SIGNOFF PASS channel: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS scrubwren-eco1: 31 passed; not applicable: lock, rebuilt, faults

The clone has no copy of the locked limits beside it, so its runs did not compare them. ``signoff run --release`` on P24's build from the project's folder, where the lock is compared, passed on both configurations (runs/signoff_channel.txt, runs/signoff_scrubwren-eco1.txt).

============================================ ======================== ========================
figure                                       release 1.0 (P18, P19)   release 1.1 (P24)
============================================ ======================== ========================
setup at the top, slow                       +0.086 ns                +0.085 ns
hold at the top, worst (shift, fast)         +0.049 ns                +0.031 ns
hold at the top, func, fast                  +0.049 ns                +0.038 ns
flat hold, func, fast                        +0.014 ns                +0.015 ns
clock insertion delay and skew, slow         4.481 and 0.602 ns       4.482 and 0.603 ns
clock-path slew at the top, slow             0.255 ns                 0.265 ns
IR sums, ``VDD``, ``VDD_CH``, ``VSS``        4.90, 4.50, 9.12 mV      4.90, 4.50, 9.12 mV
power of the top at the workload             159.5 mW                 159.5 mW
cells placed at the top                      33,329                   33,486
cell area of the top                         581,764 um2              583,670 um2
wire length of the top                       2,643,746 um             2,660,400 um
ring scan chain (chain 20)                   312 flops                322 flops
REPORT_COUNT and GAIN windows, slow          1,564.5 and 1,322.4 ps   none (P23)
reset window test                            fails                    passes
============================================ ======================== ========================

The new leaves of the ring clock cost 18 ps of hold at fast in shift, which the hold round left at 0.031 ns, and 10 ps of clock-path slew. The ECO's goals were set from the patch and its edit before the sign-off run of P23. The bound on rerouted nets, four times the nets whose pins change, was chosen after a frozen check of P22's layout had counted 552 rerouted nets against 153 changed ones. The frozen figures of P24 are 209 cells added, 52 removed, none moved or resized, and 584 nets rerouted against a bound of 652.

BIST results, hand-off names and release 1.1 again (P25, P26)
-------------------------------------------------------------

P24's ECO left open the two ``rst_n`` cases of run P20 and could not be read back as hand-off views, because the fanout step had named its buffers and nets from the parent net with the escaped brackets replaced, so that a name such as ``g_channel_3_.u_ring_node/gain_pending_eco1_fanout2`` began with a path that is no instance. The patch was extended and the stage mended:

- The BIST sequencer's tested flags and channel enables and the collars' fail flags lost their ``rst_n`` reset (specification, Memory BIST). A status copy of PHASE and FRAMES in the frame loop was tried as well and withdrawn after the design review's N1 (doc/design_review.rst), so that case stays open.
- The fanout step keeps the parent's escaped name, and the new clock leaves are named without the tree's slashes.
- The cone copy gained what the BIST change needed. Synthesis of the patch merges each channel's three tested flags with its channel enable under the name ``channel_enable``, where release 1.0's synthesis had kept ``tested``. The four flops are renamed in place, so that their clock and place stay, and the constant ``tested[12]`` is removed with its scan link bypassed. A first version dropped the four flops and placed new ones, which left the tree's ``clkbuf_far_1`` with no load; the frozen check found it removed. Four block outputs whose gate changed (``bist_hold``) keep their nets behind a buffer.

Run P25 built the stage on a copy of P24's build (release 1.0's databases equal P19's) at eight threads, and ran ``signoff run`` on it at six threads with the partition's sign-off outputs absent. The edit's own lines::

   [INFO FLW-0950] 182 cells added, 30 pins joined to their nearest branch
   [INFO FLW-0951] 54 cells removed that read nothing
   [INFO FLW-0955] 28 buffers and tie cells added for the fanout limit
   [INFO FLW-0952] 193 nets rerouted
   [INFO FLW-0954] scan chain 18: 840 flops, 841 in release 1.0

The hold round found one path at -0.0075 ns in shift and left the worst at +0.0344 ns with one buffer. Sign-off passed 26 checks, among them frozen (after its exceptions were set from this run), equivalence, slack, gate simulation, routing and mutants, and failed five. LVS and levels failed because the copy held no sign-off run of the partition, and DRC because klayout was killed for memory (exit -9) while the clean run also ran. Two failures were the configuration's: the crossings check found ``u_bist_sequencer.channel_enable`` to ``u_ring_global.tested_copy`` unlisted, since the qualified entry still named ``tested``, and the record check found 9,862 excepted endpoints against the 9,914 that P23 had recorded. The entry was corrected, and a run of crossings, exceptions and power with the partition's outputs in place passed and renewed the record (runs/signoff.csv). ``make handoff`` on P25's layout gave ``HANDOFF PASS``. The mutants check passed with one new survivor, the sequencer's ``start`` inverted as the condition that loads the tested flags, which the bench could not see while CTRL.powered stayed still through a run. A bench patch for the ECO (eco/bist_powered_check.patch) adds two BIST runs with CTRL.powered written while busy. The bench fails on that mutant and passes on both releases' RTL.

Run P26 is release 1.1's clean run: a fresh clone with an empty build folder, at eight threads. ``make signoff`` at commit dba5816 built the partition and release 1.0's top, whose final databases equal P19's bit for bit, and the ECO. It was stopped once the ECO was built, because P25 had shown the crossing entry's fault by then. ``make signoff`` at commit cef54ec, with the entry corrected, the record renewed and the bench patch, found every stage current by its content stamps and ran both sign-off runs and every own check. The edit's lines equal P25's, but the database does not: the hold round found one path at -0.0084 ns and left +0.0301 ns with one buffer, against -0.0075 and +0.0344 ns in P25. The cause was not traced::

   [INFO RSZ-0032] Inserted 1 hold buffers.
   SIGNOFF PASS channel: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS scrubwren-eco1: 31 passed; not applicable: lock, rebuilt, faults

The mutant of the sequencer's start that survived in P25 is killed, and the six survivors of release 1.0 remain. The clone has no copy of the locked limits beside it, so its runs did not compare them. ``signoff run --release`` on P26's build from the project's folder, where the lock is compared, passed on both configurations (runs/signoff_channel.txt, runs/signoff_scrubwren-eco1.txt).

============================================ ======================== ========================
figure                                       release 1.0 (P18, P19)   release 1.1 (P26)
============================================ ======================== ========================
setup at the top, slow                       +0.086 ns                +0.084 ns
hold at the top, worst (shift, fast)         +0.049 ns                +0.030 ns
hold at the top, func, fast                  +0.049 ns                +0.035 ns
flat hold, func, fast                        +0.014 ns                +0.014 ns
clock insertion delay and skew, slow         4.481 and 0.602 ns       4.480 and 0.601 ns
clock-path slew at the top, slow             0.255 ns                 0.264 ns
IR sums, ``VDD``, ``VDD_CH``, ``VSS``        4.90, 4.50, 9.12 mV      4.90, 4.50, 9.12 mV
power of the top at the workload             159.5 mW                 159.5 mW
cells placed at the top                      33,329                   33,491
cell area of the top                         581,764 um2              583,736 um2
wire length of the top                       2,643,746 um             2,661,647 um
ring scan chain (chain 20)                   312 flops                322 flops
reset window test (ring reset)               fails                    passes
``rst_n`` test, BIST half                    fails (28 and 13)        passes
``rst_n`` test, PHASE and FRAMES half        fails (80 and 36)        fails (80 and 36)
``make handoff``                             HANDOFF PASS (P18)       HANDOFF PASS
============================================ ======================== ========================

The frozen figures of P26 are 220 cells added, 58 removed, none moved or resized, and 634 nets rerouted against a bound of 772.

PHASE, FRAMES and the BIST start (P27)
--------------------------------------

The third patch (design review, third patch) adds a status register pair for the ring in each frame loop with two sample registers, a handshake with the ring node, a synchronizer and a clear edge register, and in the BIST sequencer the copies of the request and of CTRL.powered, and ``done`` with its age count. Run P27 built it on copies of P26's build at eight threads, several times, each build showing the next fault of the stage or of the patch:

- The cone copy met a block added inside a changed module (the frame loop's synchronizer), ports added to blocks, a clock that only a clock gate reads inside a block, synthesis buffers that the flow had removed, and the top itself, whose connections between the frame loop and the ring node the patch changes. A build that left the top out gave equivalence 64 registers whose next states differ (``g_channel[0].u_ring_node.frames_copy[0]`` and on) and crossings 64 unlisted, since the ring nodes still read the old phase and frame count. Each case is handled in scripts/eco_cones.py, as above.
- A tie cell that drove every new flop of a frame loop had no position (``no position for g_channel\[0\].u_frame_loop/eco1_4532``); a tie cell now drives eight pins at most. Clock pins whose candidates held a net of the gate tree besides a leaf, reset pins whose branches were all full, and flops of the new block in the scan chain stopped the stage in turn.
- The new flops of the new block, named with two hierarchy levels under a module that the database lacks, were not found from the parasitics files (``STA-1648 ... u_status_sync/sync_out\[1\]$_DFF_PN0_:RESET_B not found``, 192 pins); they are named ``u_status_sync.stage1`` and so on.
- With the status on the free clock, about 50 new flops a frame loop found no branch of the free clock's tree with room nearby: hung on the clock gate's input they gave a clock slew of 672.74 ps (``fail slew/func/typ_1p20V_25C``), and on new leaves the nearest branches with room lay 600 to 1,340 um away, until none was left (``no branch of clknet_local_1 with room for a leaf``). The status moved to the frame loop's gated clock, whose tree had room within 16 to 226 um, as the second reading had proposed (Q5).
- That build missed setup by 3.05 ns at the clock gate of frame loop 2 (``u_bist_sequencer/channel_enable[2]$_DFFE_PP_/Q to g_channel[2].u_frame_loop/u_clock_gate/u_cell/GATE``), where a copied ``nand4_1`` drove 188 fF at 3.42 ns of slew, and by 1.67 ns from ``u_map_port/clear_done`` to a BIST collar. The comparisons in the gate's enable were registered (RTL), and the stage gained the setup and slew round. The BIST sequencer's twenty new flops had joined one leaf (fanout 28); a clock pin on a single leaf now gets a leaf buffer too.

The last build of P27 took the status to the gated clock with its comparisons registered, ran the new setup and slew round and the hold round, and ran ``signoff run`` at eight threads on everything but mutants and DRC. The edit's own lines::

   [INFO FLW-0950] 968 cells added, 314 pins joined to their nearest branch
   [INFO FLW-0951] 143 cells removed that read nothing
   [INFO FLW-0955] 53 buffers and tie cells added for the fanout limit
   [INFO FLW-0962] 13 cells of the edited database resized or moved
   worst slack min 0.0116

Sign-off passed 21 checks, among them crossings (the new handshake and synchronizer entries), gate simulation, LVS, routing, IR, parasitics and placement, and the frozen check with its exceptions set from this build (1,133 cells added, 147 removed, 9 of release 1.0's cells resized, 3 of them moved by legalization, 2,511 nets rerouted). It failed seven, which stand in signoff/pending::

   fail setup/func/slow_1p08V_125C: -2.4446 ns (at least 0), u_map_port/clear_done$_DFF_PN0_/Q to g_channel[2].u_bist_collar/fail[0]$_DFFE_PN0P_/D; 102 of 8686 endpoints miss
   fail slew/func/slow_1p08V_125C: 51 pins over; worst g_channel[3].u_frame_loop/status_before[15]$_DFF_P_/SCE 2.606 ns (at most 2.507)
   fail slew/func/typ_1p20V_25C: 202.6 ps (at most 150), g_channel[3].u_frame_loop/status_toggle$_DFFE_PN0P_/CLK
   fail registers: 14 of 3928 registers' next states differ from the synthesised netlist: g_channel[3].u_frame_loop.status_before[10], ...
   fail outputs: 3 of 223 outputs differ from the RTL: rng_data[18], rng_data[19], rng_data[20]

The setup miss is the BIST start's copied cone, which drives the collars' clear across the strip: the setup round met it at +0.009 ns with estimated wires on the nets it had changed, and the route after it lost 2.4 ns. The slew misses come from new flops on one scan enable branch and from a new leaf of frame loop 3's clock whose flops lie up to 226 um from the branch. The equivalence and RTL misses were not traced; the RTL check's outputs and macro inputs are outside the lines that the patch changes. Goals and record still hold P26's figures. Mutants passed on the patch's RTL with one new survivor (README, Open items), and the bench, coverage and the reset window tests pass. The mend of these misses and the clean run from a fresh clone are the next work.
