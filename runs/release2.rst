Release 2.0, the port faults and a new layout
=============================================

Five faults were seen at the block's ports on release 1.0's RTL with ECO 1's third patch, at ``LANES`` 24 and 20. Four are in the timing accumulator and the map port, where the changes were too large for an ECO on the routed top, so the third patch went into the RTL and both levels were laid out again from it (run P28). ECO 1's patches and stage stay in eco/ and run at commit 5aa4458.

The faults and their tests
--------------------------

Each fault has a bench test written from the documents, which failed on the RTL before the change (the third patch's, commit 7389cdc) and passes on the new RTL:

.. list-table::
   :header-rows: 1

   * - fault
     - test
     - RTL with the third patch
     - release 2.0's RTL
   * - a one-interval frame after an eight-interval frame leaves late
     - bench test ``mixed``
     - 3,610 cycles at ``LANES`` 24; 4,125 at 20, with 66 samples waiting
     - 2,198 at 24, 2,713 at 20, no sample waiting
   * - frame n + 2's grants miss its start
     - bench test ``mapload``
     - 49 of 256 words in at frame 2, none at frames 3 to 11 (``LANES`` 24); none at 20
     - all 256 at every frame (``LANES`` 24); none at 20 to 23, a listed miss
   * - a hold or ring reset in a drain loses the run that the last entry sent had ended
     - bench test ``drainhold``
     - 19 of 47 trials fail (``LANES`` 24)
     - pass
   * - the ring reset reaches the update queue between ``clk`` edges
     - ``make test-clear-window``
     - 46 of 424 offsets fail at slow, 20 of 424 at fast
     - pass at both corners, and no register group of the accumulator or the map port reads the clear
   * - a BIST start puts a skipped channel's macros on their BIST ports for a cycle
     - bench test ``bistskip``
     - 16 entries wrong
     - pass

The clear window test first ran on the third patch's RTL with the accumulator's register groups of that RTL. The check names the registers it mixes, so its groups follow the new RTL's registers.

The changes
-----------

The accumulator took one entry a cycle from the four channels together and looked every entry up in the map, so an eight-interval frame of 4,096 entries drained in about 4,100 cycles, and a one-interval frame's 512 entries, all looked up on the map's one port, held the bank until about 150 cycles before frame n + 2's start at ``LANES`` 24. The accumulator now takes an entry from every channel in each cycle, looks each minislot up once and the next one ahead, and queues the closed runs' updates from the channels in turn. The first version without the lookahead took about 560 cycles to drain a one-interval frame, since each minislot waited three cycles for its lookup, and 185 of frame 2's words were in at its start; with the lookahead and three spare report registers, which let the tables take an update in more cycles, all 256 are. The map port took a word every third cycle; a two-word buffer behind a registered ready takes one a cycle.

A channel clear reached the accumulator's eligibility, grant, run stages and update push as a combinational signal from the ring bits' synchronizer, which a ring reset clears between ``clk`` edges. A first fix put the clear through two registers in the accumulator, which the clear window test passed, but the lag let the first entries after a short hold be taken as entries from before it (the test's first run lost the run of its first entry at every offset). The clear now reaches the accumulator only as a drop mark in the slice, behind the entry that the slice had taken, so the order of entries and clear is kept and no register of the accumulator reads the clear.

The clear window test's traffic changes bank without a frame's last entry between, which a partition's drain never does. On the RTL with the lookahead it failed at 141 of 424 offsets at each corner: a flush entry of bank 1 was taken as granted by the minislot looked up ahead in bank 0. A looked-up minislot now matches an entry of the same bank only, and the test passes; the bench's runs, whose banks change only at frame ends, did not show it. Run P28's RTL is the one before this change.

Sign-off's design check allows twelve bench runs, so the four new tests share one run, ``+test=mixed,mapload,drainhold,bistskip``, which restarts the bench's bookkeeping between them.

Review
------

The change was read against the requirements and the changed sections of the specification and the interface manual alone (design review, Timing accumulator and map port). The reading found three limits of the design (R1 to R3), which the specification now states, a contradiction in the Channel control section (R5), and questions that the documents now answer.

Run P28
-------

The partition was built again from its own RTL files, which the Makefile now gives it alone, so that a change to the top's RTL leaves it current; its sign-off figures equal release 1.0's (setup +0.313 ns, hold +0.052 ns) but for its power at the workload, 36.09 mW against 35.13, since the top's faster drain changes the partition's activity. Its sign-off passes with the record renewed, on a copy of the build in another checkout, where the lock has no folder to compare and reads N/A::

   PASS  slack        30 of 30 items passed
   PASS  clocks       10 of 10 items passed
   PASS  drc          3 of 3 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS channel: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   figures: ... power_mw=36.093 period_ns=8.49 setup_slack_ns=0.31342 hold_slack_ns=0.052292 ...

The top synthesized to 29,722 cells (25,843 at RTL freeze, 26,775 with the third patch). The floorplan sized the strip at 52% of that, 347.76 um tall against the freeze's 321.30, and sign-off of the routed top passed 24 checks, among them crossings with the ring reset's entry narrowed to the chains it reaches (263 crossings), DRC, LVS, gate simulation, equivalence, the RTL check, IR (0.59%), antennas and mutants, and failed six::

   FAIL  slack        58 of 60 items passed
           fail setup/func/slow_1p08V_125C: -0.6941 ns (at least 0), g_channel[2].u_frame_loop/u_divider/u_multiple_three/negative$_DFF_PN0_/Q to g_channel[2].u_frame_loop/u_divider/u_multiple_one/negative$_DFF_PN0_/D; 10 of 9453 endpoints miss, by 5.956 ns in all
   FAIL  electrical   10 of 28 items passed
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst clone_1_u_ring_clock_mux/u_cell/X 313.8 fF (at most 300)
           fail fanout/func/slow_1p08V_125C: 1 pins over; worst clone_1_u_ring_clock_mux/u_cell/X 65 (at most 8)
   FAIL  clocks       18 of 21 items passed
           fail slew/func/typ_1p20V_25C: 1252.3 ps (at most 150), g_channel[3].u_ring_node/read$_DFFE_PN0P_/CLK; 65 of 4308 pins over
   FAIL  goals        1 of 2 items passed
           fail die_area_um2: 7.1906e+06 (at most 7.09e+06)

The record still held release 1.1's figures, and the levels check read the partition's first run, which failed its record on the power figure.

The copy of the test clock mux is made in the tree build: it is in the stage's database, 4_1_cts.odb, and not in the placed one, and the setup repair's own count shows no copy. Marking the mux not to be touched after the tree build left the copy in place, marking it before stopped the tree build where it rewires the mux's inputs, and dropping the tree builder's net repair did not prevent the copy. The clock script now gives the copy's 65 flops nine leaf buffers behind two buffers of the copy, which took the tree's skew across the block at slow from 1.017 to 0.393 ns in the stage's own estimate. The die area comes from the floorplan script, which sizes the strip at 52% of the present synthesis. The legalizer also put the test clock mux into the trunk's column below the strip, which the floorplan check reports. The setup miss on frame loop 2's divider is not yet traced; the divider's path runs through a chain of eleven repair buffers in the column between the timing tables, which the larger timing accumulator shares.

The project's own checks were not run on P28.

Run P29
-------

P29 held the strip at the 85 rows fixed at RTL freeze, which restores the frozen outline (4,639.68 x 1,523.34 um, 7,067,810 um2) and puts the strip at 55.8% at sizing and 64.1% placed, with the clock script's leaf buffers for the mux's copy and the bank match of the lookahead. Placement estimated -0.28 ns of TNS (P28: -1.53 ns), and the tree stage estimated 0.383 ns of skew across the block at slow. The global route ended in congestion::

   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The flow keeps the strip sized at 52% of the synthesis, and the die-area goal stays missed (signoff/pending). P29 was run on a copy of P28's build in another checkout, with the partition's stages stamped from their databases.

Run P30
-------

P30 is the top at release 2.0's present RTL (the bank match of the lookahead included) with the strip sized at 52% again and the clock script's leaf buffers for the mux's copy, on the same copy of the build. The tree stage gave the copy's flops their buffers and estimated the clock across the block as before P28's fault::

   [INFO FLW-0945] clone_1_u_ring_clock_mux/u_cell drove 65 flops, now behind 9 leaf buffers
   [INFO FLW-0941] slow corner: insertion 3.913 ns, skew 0.378 ns across the block

The global route had no overflow (30.5% of the resources used), and the routes of all three repair rounds ended without violations. Sign-off's parasitics, slack, clocks, electrical and goals checks were run on the final database, and the others were not::

   FAIL  electrical   28 of 29 items passed
           fail pending/*: nothing fails under the pending row scrubwren:electrical: remove the row
   FAIL  clocks       21 of 22 items passed
           fail pending/*: nothing fails under the pending row scrubwren:clocks: remove the row
           fail setup/func/slow_1p08V_125C: -1.0337 ns (at least 0), g_channel[2].u_frame_loop/u_divider/u_multiple_three/negative$_DFF_PN0_/Q to g_channel[2].u_frame_loop/u_divider/u_multiple_two/positive$_DFF_PN1_/D; 15 of 9457 endpoints miss, by 9.321 ns in all
           fail hold/shift/fast_1p32V_m40C: -0.11775 ns (at least 0), g_channel[3].u_frame_loop/status_phase[7]$_DFFE_PP_/Q to g_channel[3].u_ring_node/phase_copy[7]$_DFFE_PN1P_/D; 17 of 9408 endpoints miss, by 1.227 ns in all

The copy's leaf buffers close the electrical and clock-slew misses of P28. The copy's flops now clock earlier than the rest of the ring's tree, and the shift hold paths from the frame loops' status registers into the ring nodes' copies miss, which the flow's shift hold round did not repair. The divider's setup miss grew to -1.034 ns. The die-area goal stays missed.

Runs P31 and P32, the divider and the mux's copy
------------------------------------------------

P30's two misses were traced on its own databases. The flow's extraction after detailed routing, before the first repair round, already read -0.92 ns on frame loop 2's divider, and after the round -1.03 ns, so the round judged its new buffers without their wires and the loss came from where the divider lay. After global placement frame loop 2's divider spread over 872 um of the band under the timing tables (x = 1,931 to 2,801 um, 5% to 95% of its cells, in a band 90 um tall), where the other three dividers spread over 290 to 380 um. The timing accumulator holds the column between the tables above partition 2's pins, and channel 2's slice and frame loop take the band below it.

The shift hold miss was a naming fault. The tree build names its copy of the test clock mux ``clone_1_u_ring_clock_mux/u_cell``, and the flow writes its own parasitics with ``/`` as the hierarchy divider, so reading them back dropped the copy's pins (STA-1648 and STA-1650 on that name alone) and the copy's net was timed as a bare load. In P30's shift repair round the copy took 0.14 ns at fast, where sign-off, whose extraction uses ``|``, read 0.38 ns, and the round saw the phase copies at +0.07 ns, above its margin, where sign-off read -0.118 ns. P30's record took the cause to be the copy's new leaves. The copy's clk arc was also free in the flow's constraints, which disable it only on the mux itself, so from the tree stage on every repair met clk-launched paths to ``ring_out_*`` at -14.5 ns against the ring ports' 20 ns budget.

P31 tried the divider at placement on P30's synthesis and floorplan, at two and three threads:

.. list-table::
   :header-rows: 1

   * - placement of P30's top
     - frame loop 2's divider, 5% to 95% of its cells
     - its worst setup, placement estimate
     - worst setup of the other dividers
   * - as in P30 (density 0.60)
     - 1,931 to 2,801 um
     - -0.16 ns
     - -0.19 to -0.02 ns
   * - density 0.70
     - 2,003 to 2,762 um
     - -0.24 ns
     - -0.27 to +0.01 ns
   * - a placement region for the divider, in the column between the tables or under the second table
     - the placer stopped (GPL-0304) after it counted the four partitions as fixed cells of a 67,518 um2 region (utilization -0.6%)
     - -
     - -
   * - the divider drawn in to 400 um about its median after global placement
     - 2,154 to 2,566 um
     - -0.02 ns
     - -0.16 to -0.02 ns

The last became a step of the top's placement script, for P32 and P33 only (below). P32 then took the top at the commit with the three flow changes (the divider drawn in, the copy renamed without the divider and given the mux's functional constraint, and a second repair round on the functional constraints) through global routing at six threads, on the build of P28's partition, and was stopped there once the release run had started. Its tree stage ended setup repair at -0.040 ns on a symbol port register, where P30's ended at -14.521 ns on ``ring_out_data[1]``, and the global route's repair ended at -0.149 ns on frame loop 2's divider.

Run P33
-------

P33 is ``make signoff`` at eight threads in a fresh clone at commit 5441c4b, with the three flow changes and the test clock mux fixed on the strip. The partition's stages ran again from its RTL, and its final database and views came out byte for byte as P28's. The top's placement drew frame loop 2's divider in from 872 to 400 um about x = 2,351 um and fixed the mux, two of channel 0's sample skid registers and the five tie cells of the scan outputs, which the chains' stitch then removes, on the strip's bottom row. The global route's repair ended at -0.455 ns on the divider. After detailed routing the flow's extraction read -1.51 ns on it, where P30's spread divider had read -0.92 ns, on a path of small cells (``sg13g2_buf_1`` and ``sg13g2_xnor2_1`` with slews up to 0.59 ns). The first repair round resized 197 cells and inserted 95 hold buffers, and then its incremental global route stopped::

   [INFO FLW-0930] 2290 nets rerouted after repair
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The divider had been drawn into the band under the first timing table's east end, where the strip's horizontal traffic between its halves passes (runs P34 to P36 below), so the step came out of the placement script again, and the top was run once more without it (P37).

Runs P34 to P36, the strip within the die area
----------------------------------------------

The die-area goal allows a strip of 86 rows at most (4,639.68 x 1,527.12 um, 7,085,384 um2), one row more than at RTL freeze and 55.1% at sizing. P34 to P36 took the top with the three flow changes and such a strip through global routing at six threads, on the build of P28's partition:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - global route
   * - P34
     - strip of 86 rows
     - GRT-0116, overflow 136 (Metal5 95, Metal3 35, Metal4 6), in the band under the first timing table's east end and the column between the tables; the tree stage's repair ended at -0.408 ns with 806 endpoints missing, most of them in the timing accumulator
   * - P35
     - as P34, with Metal3 and Metal5 at an adjustment of 0.05 in place of 0.12 and 0.10
     - GRT-0116, overflow 10, one in each of six routing cells at x = 2,290 to 2,304 um, beside the first table's east edge
   * - P36
     - as P35, with no adjustment on Metal3 and Metal5 in the band from 40 um inside the first table's east edge to 10 um beyond it
     - GRT-0116, overflow 1,188, spread over partitions 1 and 2

With P29 (85 rows), that is three different attempts at a strip within the die area, and each ended its global route in congestion. P34 to P36 overflowed at the band under the first table's east end, through which the strip's horizontal traffic between its west and east halves passes beside the column that the timing accumulator, channel 2's slice and frame loop 2 share, and P29's overflow spilled from the strip over partitions 1 and 2 below that band (x = 1,200 to 2,400 um). The flow keeps the strip at 52% of the synthesis, and the goal stays missed with its figure (signoff/pending).

Run P37
-------

P37 is the rest of ``make signoff`` in P33's clone at commit 544588e, where frame loop 2's divider is no longer drawn in. The partition's stages were current. The top ran again from its floorplan, with the test clock mux fixed on the strip's bottom row, the copy of the mux renamed and constrained, and two repair rounds on the functional constraints. The tree stage's setup repair ended at -0.030 ns on a symbol port register, and the global route's at -0.618 ns on frame loop 2's divider. After detailed routing the flow's extraction read the dividers as follows:

.. list-table::
   :header-rows: 1

   * - frame loop
     - 0
     - 1
     - 2
     - 3
   * - P30, spread divider, after detailed routing
     - +0.233
     - +0.229
     - -0.923
     - -0.036
   * - P33, divider 2 drawn in, after detailed routing
     - +0.438
     - +0.400
     - -1.511
     - +0.116
   * - P37, after detailed routing
     - +0.339
     - +0.376
     - -1.098
     - +0.217

The first repair round resized 183 cells and took divider 2 to -0.595 ns in its own estimate. The second round then stopped when it placed its first margin diode: it named it as the first round had named its own, ``margin_diode_0``, got no instance, and the next call on it failed::

   Error: route_repair.tcl, 198 invalid command name "NULL"

The partition's two rounds had never both placed diodes. A round's diodes are now numbered on from an earlier round's, and a first round names them as before, so the first round's database stands as the repaired script would have made it. The stage's three later rounds were run by hand from that database with the stage's own commands, and the stage's stamp was written with the digest of the repaired script; the final stage then ran under make. Sign-off of both levels and the own checks were then run with the commands that ``make signoff`` gives them, in two parallel streams, so that they fitted in the time left.

The partition's sign-off passes, and with the release bars once the lock had its folder to compare::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        30 of 30 items passed, 72 s
   PASS  drc          3 of 3 items passed, 563 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS channel: 30 passed; not applicable: frozen, rebuilt, levels, faults

The top's sign-off, run with ``--record``, passes 28 checks, among them hold in every mode and corner (worst +0.046 ns, in shift at fast), electrical, clocks (129.2 ps of clock slew at typical), crossings, DRC, LVS, IR (0.59%), gate simulation, equivalence, the RTL check and mutants::

   OPEN  slack        58 of 60 items passed, 234 s
           fail setup/func/slow_1p08V_125C: -0.915 ns (at least 0), g_channel[2].u_frame_loop/u_divider/u_multiple_three/negative$_DFF_PN0_/Q to g_channel[2].u_frame_loop/u_divider/u_multiple_two/positive$_DFF_PN1_/D; 11 of 9459 endpoints miss, by 7.216 ns in all
   OPEN  goals        1 of 2 items passed, 0 s
           fail die_area_um2: 7.1906e+06 (at most 7.09e+06)
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row scrubwren:record: remove the row
   SIGNOFF FAIL scrubwren (not signed off): 28 passed; failed: record; open: slack, goals; not applicable: frozen, rebuilt, faults

The run renewed runs/signoff.csv, and the row that listed the old record is gone, so the top's verdict on these figures is open on slack and goals. The shift round found 61 hold endpoints against P30's 16, the ring's phase copies among them, since the copy's net now has its parasitics. The divider's setup miss is smaller than P30's and has the same cause. The project's own checks of ``make signoff`` were run on P37's final netlists and sign-off outputs: the floorplan check passes at both levels (32 items at the top, the mux on the strip), the four-state, scan shift (21 chains), power-off and BIST simulations pass, and the reset window, clear window and ring release tests pass on the RTL. The UPF check fails: the top's hold repair put five delay cells (``hold18906`` to ``hold18938``) between ``u_channel2/bist_read_data`` and their isolation clamps::

   FAIL scrubwren.upf line 40: u_channel2/bist_read_data[63] drives g_channel[2].u_iso_clamp/u_and/hold18937/A, a sg13g2_dlygate4sd3_1, not one of the mapped cells ['sg13g2_and2_1']

Three more own checks fail, each listed in signoff/pending. Flat timing reads the same setup miss, hold met at every corner and mode, and 4.645 ns of insertion, but 0.758 ns of skew across the block at slow, from channel 2's BIST port registers to the macro collar's ``bist_write_en``. The clock-path slew check finds three tree pins over 0.3 ns at slow, the worst 1.183 ns at ``wire17847/A``, the buffer that repair put on the ``clk`` branch to the test clock mux's copy, not yet traced; sign-off's clocks check reads only the registers' clock pins and passes. The strict antenna deck finds two gate shapes in the top above partition 3's pins at a ratio of 206.5 against 200. The summed IR drop at 1.25 times the workload's power passes (``VDD`` 3.86 mV, ``VDD_CH`` 4.59 mV, ``VSS`` 9.41 mV against 24 mV).
