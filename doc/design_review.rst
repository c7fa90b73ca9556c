Design review
=============

The plan was read against the requirements for ordinary operation, for limits, errors and mode changes, and for budgets, by working concrete cases through it. Each fault below was shown by a failing case and the plan was changed before the RTL was written. The last column names the test or run that covers the fix; a case whose test has not run yet says so.

Faults
------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 30

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - R1
     - high
     - At 24 lanes the passes read the one-port chip buffer for 2,048 cycles in a row while about 89 chip writes of the next interval arrive, so chips are lost or rows skipped.
     - A pending chip write takes one cycle from the pass, and the lost read travels down the broadcast as an empty slot. An interval needs 2,176 cycles at 24 lanes and 2,688 at 20.
     - Bench run ``workload`` at ``LANES`` = 24 and ``make test-lanes20``, against the model, with the RTL assertion that a read and a write never reach the macro in one cycle. Both pass, at 2,198 and 2,713 cycles against 2,944.
   * - R2
     - medium
     - With the chip buffer half taken from the interval count, a frame of 3 intervals puts interval 2 and the next frame's interval 0 in one half, and pass 15 reads overwritten rows.
     - The half is a free-running toggle that flips at every interval and never restarts at a frame mark.
     - Bench run ``frames`` with frames of 1, 3, 5 and 7 intervals against the model, with the RTL assertion that the writer never addresses the half being read. Passes.
   * - R3
     - high
     - The new phase reached the partition at cycle 9 but was used only at the next chip start, up to 23 cycles later: 32 cycles against 12.
     - The phase register is loaded on arrival at cycle 10, and the datapath copies it at its next chip start, recomputing the early value so that a chip never mixes two phases.
     - Bench run ``sweep`` over all 23 positions of the frame's end within a chip, with the RTL assertion that fails on more than 12 cycles. Passes at 11 cycles.
   * - R4
     - high
     - A channel reset reached only the partition. The top's registers kept running and ``smp_ready`` fell three cycles late, so about one reset in four accepted a sample, and a frame loop cut mid-drain kept stale sums.
     - The channel reset also resets the channel's registers in the top and forces its ``smp_ready`` port register to 0 directly.
     - Bench runs ``resets``, ``reset_min`` and ``hold``: each reset alone in mid-traffic, at its minimum length from a random start, and a hold of channels 0 and 3 at each of the 12 offsets of a sample transfer. No sample is taken in reset, the first sample after release is new, and results after release match the model. All pass.
   * - R5
     - medium
     - In shift the reset synchronizer flops are scan flops, so a shifted 0 resets every top flop and clears the chains.
     - In ``test_mode`` both reset synchronizers pass their reset port straight through.
     - Scan shift simulation of every chain on the final netlist with ``test_mode`` at 1 and a repeated 0011 pattern (not run yet).
   * - R6
     - medium
     - The ring chain shifted on ``ring_clk`` could not load in step with the ``clk`` chains, nor at all with ``ring_clk`` stopped.
     - A test clock mux clocks the ring's registers from ``clk`` when ``test_mode`` is 1.
     - Scan shift simulation with only ``clk`` toggling, and ``shift`` timing at slow and fast (not run yet).
   * - R7
     - medium
     - BIST after both resets found every partition held with its clock gated and its outputs clamped, so all 12 partition macros failed, and failed again with ``VDD_CH`` off.
     - A channel marked powered is tested with its clock on, isolation off and functional logic held, and its BIST path registers are not on that reset. An unpowered channel is skipped and reported as not tested.
     - Bench run ``bist`` right after both resets: 15 macros pass, and with channels marked unpowered the unpowered channels' macros read not tested. The netlist BIST check passes on the placed netlists; the final netlist is not run yet.
   * - R8
     - medium
     - The top reached 52% only by counting channels and margins. Over the strip alone it was 58%, and the 229 um strip left no room for read registers under the top macros.
     - The top's utilization is measured over the strip alone, which becomes about 257 um high, and 10 um halos leave about 55 um under each top macro.
     - Floorplan check in CI on the strip's utilization, and the read registers under each top macro in the placed top.
   * - M1
     - high
     - A minislot granted to modem A in frame n and to modem B in frame n + 1 is looked up during frame n + 1, after a MAC that loads before each frame has overwritten it, so A's error is credited to B.
     - The map has two banks, one per frame parity. Each frame carries its bank with its mark, lookups use the frame's bank, and a write to a bank waits until every frame of that bank has left the timing accumulator.
     - Bench run ``map``: twelve frames in which no granted minislot keeps its modem from the frame before, with the next load held for a busy bank. Passes.
   * - M2
     - high
     - With ``sym_ready`` low through a drain, or samples in a burst at one per cycle, a writer reaches a chip buffer half or frame buffer still being read and overwrites it.
     - Every chip buffer half and frame buffer is free or full. A writer waits for a free one, and the wait reaches ``smp_ready``.
     - Bench runs ``backpressure`` (long stalls of ``sym_ready`` and ``rng_ready``) and ``frames`` (samples at one per cycle), against the model. Both pass.
   * - M3
     - high
     - Power-up released reset before isolation, so the top offered a sample that the partition took again every cycle while its ready was still clamped.
     - The channel control releases isolation while the channel is still in reset and releases reset one cycle later, and on power-down asserts reset before isolation, whatever the order of the ring writes.
     - Bench run ``power``, with the ring writes in both orders and no sample repeated. Passes.

Outline of 3:1
--------------

The outline fixed at the first freeze was 2.62:1. The new floorplan (specification, Floorplan) was read against the requirements alone, with the same rules: only faults shown by a failing case with its numbers. Every figure it states was recomputed, and the partition (1,336,854 um2) and block (7,067,810 um2, 3.05:1) lie within their die-area goals.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 30

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - F1
     - high
     - Read without the clock section, the symbol registers at the east edge sit about 5.8 mm of trunk from the southwest clock port, so 5.1 ns of insertion would leave the 3.7 ns output budget 0.55 ns short.
     - None needed in the outline: every port budget counts from the mean clock arrival at the port registers (specification, Pipelines and budgets), so insertion does not eat the budget. The clock section gives the trunk, the buffer after each partition clock gate and the band's own branch.
     - Sign-off's port budgets at the top and the flat timing script's insertion and skew, run P14.
   * - F2
     - medium
     - ``ring_clk`` and the ring, scan and reset ports enter at the southwest corner, 1,194 um below the strip, with no cell on the way, so ``ring_clk`` reached the test clock mux at 0.74 ns of slew.
     - ``ring_clk`` climbs the column beside ``clk``, buffered from its port, and the column also takes the repeaters that repair puts on the other southwest ports. The floorplan check allows buffers and diodes below the strip and nothing else.
     - Clock slew script and floorplan check, run P14.
   * - F3
     - medium
     - The block synthesizes to 4 x 18,472 + 25,843 = 99,731 cells against about 76,500, and the top to twice its estimate, so that growth, not the floorplan, sets the strip at 321.30 um and the columns at 165 um.
     - None in the floorplan; the sizes at synthesis stand in the RTL freeze table and the growth is recorded by unit in runs/lanes.rst. The README lists the block's placed cells against the estimate.
     - README targets table.
   * - F4
     - medium
     - The requirements put the partition's grid on Metal5 and TopMetal1, and the derivation under review named TopMetal1 alone, with Metal5 the only signal layer over the 37% of the core where macros block Metal1 to Metal4.
     - Metal5 straps of 2.2 um, one pair every eight rows, centred on rows and joined to TopMetal1, take about 5.2 um of each 30.24 um, which leaves about 83% of Metal5's tracks to signals.
     - Partition global route without overflow, and sign-off's grid and IR checks, run P14.
   * - F5
     - low
     - The plan's estimates (4,240 x 1,462 um) stand beside the new outline, and the old block, quoted as 4,301.28 um wide, is 4 x 1,050.24 + 120 = 4,320.96 um by the new formula.
     - The estimates stay, labelled as the plan's. The old block had side margins of 20 um, so 4 W + 100 um, which gives 4,301.28 um once snapped; the text says so.
     - None needed.
   * - F6
     - low
     - The strip at 85 rows is 51.6%, where 84 rows would give 52.2%, closer to 52%.
     - The strip is snapped up to whole rows, so utilization never exceeds its target; the floorplan check allows one point either way.
     - Floorplan check.

Risks of the new outline, kept for the runs: the partition's area is one row from its goal (two more rows give 1,345,396 um2), utilization at sizing excludes the buffers that abc inserts, the partition 2 slice and the timing accumulator share one part of the strip, and every southwest port reaches the strip through the column.

Ring reset hold
---------------

Release 1.0 let a ring reset clear GAIN, REPORT_COUNT and the ``clk`` side's synchronizers of their stable flags, so a ``clk`` edge between the reset's arrivals at the register bits and at the synchronizer loaded a copy that the ring never held (run P20). The first fix stopped the ring reset from clearing the two registers and reloaded their reset values after the release. That fix was read against the requirements, the specification's Register ring section and the interface manual's resets alone, with the same rules. The patch that was built (eco/ring_reset_hold.patch) has the fixes below.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 30

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - H1
     - medium
     - The ring reset still cleared the enable synchronizers directly, so the enable fell asynchronously to ``clk`` and reached each copy bit at its own time. At the one ``clk`` edge where a copy takes a new value (after a write, or after the reload), a ring reset arriving then loads a mix: REPORT_COUNT going from 0x2F to 0x10 with the enable seen low by bits 3:0 and high by bits 7:4 gives 0x1F, which the timing accumulator then uses through the whole reset.
     - The GAIN and REPORT_COUNT enable synchronizers are reset by ``rst_n``, like their copies. The enable then falls only at a ``clk`` edge, two or three cycles after the ring's stable flag and at least 50 ns before the source can change. The ring reset still clears the CTRL and BIST request synchronizers, which the hold within 3 ``clk`` cycles needs.
     - ``make test-reset-window``, case of a copy taking a new value, with run P20's per-bit arrivals of the enable's drop: release 1.0's RTL fails and the patched RTL passes.
   * - H2
     - medium
     - The interface manual said that every ring register takes its reset value in a ring reset and that the copies take their reset values within 1 ``ring_clk`` and 3 ``clk`` cycles of the release. With the fix both are false, and a bench written from them would check the wrong thing.
     - Interface manual, Resets, and the specification's Register ring section give the new behaviour: the copies keep their values through the reset and take the reset values within 3 ``ring_clk`` and 3 ``clk`` cycles of the release, and a write in the first ``ring_clk`` cycle after it takes a copy straight to the written value. The synchronizer table lists only CTRL and the BIST request.
     - The bench passes on the patched RTL (sign-off's bench check on the ECO's configuration) and ``make test-ring-release`` on its patched copy.
   * - H3
     - low
     - An assertion at the edge where a write stores its data can leave GAIN or REPORT_COUNT undefined, since their inputs take the reset while they do not, so "the ring reset leaves the register as it is" is not always true.
     - The comments and the specification say that a cut write can leave the register undefined until the reload, and that its stable flag is low from the write until after the reload, so no copy loads it.
     - ``make test-reset-window`` checks every copy at each ``clk`` edge of the reset; the undefined case itself is argued, not simulated.
   * - H4
     - low
     - Two block comments in the ring nodes still described the write of GAIN and REPORT_COUNT above the reset block that no longer writes them.
     - Each comment moved to the block that writes the register.
     - None needed.

The same reading was then made of a second patch for the two ``rst_n`` cases of run P20, where the reset changes a source while the ring's copy of it is pending: PHASE and FRAMES, and the BIST results. It loaded status copies of PHASE and FRAMES in the frame loop, kept without reset and spaced 24 ``clk`` cycles apart, and it took the BIST tested and fail flags off ``rst_n``. The reading was given the requirements, the specification's Register ring, Frame loop and Memory BIST sections, the interface manual's Register ring and Resets sections, and the patch with the modules that it touches. Its findings are below. The PHASE and FRAMES part was withdrawn after N1, and only the BIST part went into the ECO's first build (run P26). The fixes in the last two columns of N1, N2 and N4 are those of the third patch, below.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 30

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - N1
     - high
     - The status copies of PHASE and FRAMES had no reset, but ``phase``, ``frames`` and the load's own control registers did. An ``rst_n`` assertion reaching ``phase[9]`` 0.5 ns before a load edge and the other bits 0.5 ns after it loads 0xFF, which ``phase[9:2]`` never held, and the reset's drop of the status toggle then lets the ring copy it. A reset reaching the load's counter and its pending flag at different times makes a load of its own in mid-frame with the same result.
     - The third patch loads the ring's status from a sample of the phase and frame count only when two successive ``clk`` edges sampled the same value, and only once the ring has acknowledged its last copy (specification, Register ring).
     - ``make test-reset-window``, PHASE and FRAMES half of tests/rtl/status_window_check.sv: release 1.0's RTL and run P26's fail at both corners, the third patch passes.
   * - N2
     - medium
     - A BIST start written to the ring during a run starts the next run one ``clk`` cycle after ``done`` rises. ``done`` is then high for 8.49 ns, so the ring either misses it and loses the first run's results, or copies the second run's cleared flags and reports a pass. The case is release 1.0's and not changed by the ECO.
     - The third patch holds a queued start until ``done`` has been high for 32 ``clk`` cycles, longer than the ring's copy, with ``done`` and its age count on the free clock; the interface manual says that such a start begins after the results have crossed.
     - The last case of tests/rtl/status_window_check.sv, in ``make test-reset-window``: run P26's RTL fails, the third patch passes.
   * - N3
     - medium
     - The PHASE and FRAMES copies' counter ran on the gated frame-loop clock, so a load after an idle spell waited 25 edges, and the copies kept their old values through ``rst_n``. Both broke sentences of the interface manual.
     - Withdrawn with the PHASE and FRAMES part.
     - None needed.
   * - N4
     - low
     - The ring reset clears the BIST request's synchronizer directly, so the sequencer's start can fall at any point of a ``clk`` cycle. A ring reset at a start edge can start the run in the sequencer while a collar about 2 mm away misses its clear of the fail flags, and since the flags no longer clear with ``rst_n``, a fail flag of an earlier run is then reported by this one.
     - The third patch takes the start from two registers on ``rst_n`` behind the request's synchronizer, so that it changes only at ``clk`` edges.
     - Argued, not simulated: no test places a ring reset at a start edge with the collars' clock skew.
   * - N5
     - low
     - Power-up with the ring running before ``rst_n`` is first asserted could copy the random contents of the PHASE and FRAMES status copies.
     - Withdrawn with the PHASE and FRAMES part.
     - None needed.
   * - N6
     - note
     - The interface manual said that a GAIN write whose header enters in the first ``ring_clk`` cycle after a ring reset takes the ``clk`` side's copy straight to the written value. The stable flag is already back at the third edge, while the write reaches node 1 at the fourth, so the copy takes 0 first for one to four ``ring_clk`` cycles. REPORT_COUNT does go straight to the written value.
     - Interface manual, Resets, corrected.
     - None needed; every value that the copy takes was held by the ring's register.

The BIST part was found sound under ``rst_n``: the reset drops ``done``, so no copy starts, and a copy already pending reads flags that the reset no longer reaches and that change only at a run's start, which cannot come within 512 ``clk`` cycles of the release. ``make test-reset-window`` runs the check's BIST half: release 1.0's RTL fails and release 1.1's passes.

A third patch then took up N1, N2 and N4. It was read twice under the same rules, with the interface manual's Channel power, Conflicts and BIST sections added: first as drafted (P1 to P7), then as revised after that reading (Q1 to Q5). The draft put the frame loop's phase and frame count on a reset and clear whose assertion was synchronized, and loaded a status for the ring behind an acknowledge. The revision keeps release 1.0's resets of the phase and frame count and loads the status only from a value sampled at two successive ``clk`` edges. The patch that was built has the fixes below.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 30

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - P1
     - high
     - In the draft the rest of the loop kept its asynchronous reset. An ``rst_n`` reaching the filter's registers just before a send edge, and the send's own register just after it, gave the phase a value that the filter never formed (0 for 478), and the status loaded it one cycle later, before the synchronized reset reached the phase.
     - The revision loads the status only from a value sampled at two successive edges. The phase keeps its asynchronous reset, which reaches it within a few ns of the upstream registers, so such a value is never sampled at all, and a mix left by a clear that arrives between edges is sampled once.
     - The PHASE and FRAMES half of ``make test-reset-window`` applies run P20's arrivals to the ring's inputs only; the skew inside the loop is argued, not simulated.
   * - P2
     - high
     - With the request taken through one register, a ring reset in the cycle before a start edge reset CTRL's synchronizer to 0x0F while the registered request still started the run, so unpowered channels were enabled and had their isolation removed for the run.
     - CTRL.powered is taken through three registers on ``rst_n`` and the request through two, so a run that starts as a ring reset arrives sees CTRL.powered from before it.
     - Argued, not simulated: the case needs the reset to reach CTRL's synchronizer more than one ``clk`` period before the request's, against a skew of a few ns.
   * - P3
     - medium
     - A change that meets a copy in progress waits for that copy's acknowledge, so PHASE and FRAMES can be older than the 4 ``ring_clk`` cycles that the interface manual gave.
     - Interface manual, Register ring: at most 10 ``ring_clk`` cycles for PHASE and FRAMES; the specification derives the figure.
     - None; the second reading measured 5.8 ``ring_clk`` cycles in a simulation without cell delays.
   * - P4
     - low
     - In the draft, a hold arriving in the cycle of a send let FRAMES count an update that the partition never took.
     - The revision's clear reaches the frame count at the next loop edge, so that count is sampled only once and never loaded.
     - None.
   * - P5
     - low
     - The request was taken through one register behind a synchronizer that the ring reset clears directly, so that register could go metastable at a start edge.
     - Two registers, as in P2.
     - None.
   * - P6
     - note
     - Sentences of the specification and the interface manual that the patch made false.
     - Rewritten in both.
     - None needed.
   * - P7
     - note
     - In the draft a held channel reloaded its status after every acknowledge.
     - The revision loads only a changed value, or after a ring reset.
     - None.
   * - Q1
     - high
     - Under a ring reset the channel clear rises between ``clk`` edges. When it reaches only some bits of the phase or frame count at the loop's next edge and the loop is otherwise idle, the gated loop clock stops after that edge and the mix stays, so it is sampled twice and loaded (0x88 and 0x08 read after the release in the reading's simulation with the mix injected).
     - The loop's clock runs for a second edge after every change of the clear, so the mix lasts one cycle.
     - Argued, not simulated with the clear's skew.
   * - Q2
     - medium
     - As P3, with 6.5 ``ring_clk`` cycles worked by hand.
     - As P3.
     - None.
   * - Q3
     - low
     - A ring reset with ``clk`` stopped never tells the frame loop, so PHASE and FRAMES keep the ring's reset values until the next change of the phase.
     - Interface manual, Resets: the ring reset needs ``clk`` running for at least 3 cycles.
     - None.
   * - Q4
     - low
     - CTRL.powered is sampled one ``clk`` cycle before the request, so a CTRL write and a BIST_CTRL write stored in the same ``ring_clk`` cycle start the run with the earlier CTRL.powered.
     - Interface manual, BIST: CTRL.powered counts when stored at least one ``ring_clk`` cycle before the start.
     - None.
   * - Q5
     - note
     - The two sample registers of each frame loop (32 flops) ran on the free clock, and the first of them samples bits that a reset changes asynchronously.
     - The samples, the status and its synchronizer run on the loop's gated clock, as the reading proposed. The gate is open while the samples differ, while the status differs from them or is to be sent again, while a load waits for its acknowledge and while the ring is in reset; ``rst_n`` holds the clear's edge register at 0 with the clear at 1, so the clock runs through it. A sample taken during a reset's change may be metastable and resolves within the cycle before it is compared. The clock tree of the free clock had no room for about 50 new flops a channel near the frame loops, which the gated clock's tree had. The comparisons that hold the gate open are registered, since the first build of this version missed setup at the gate by 3 ns.
     - Sign-off's crossings check on the ECO's configuration.

Timing accumulator and map port
-------------------------------

Five faults were seen at the ports of the RTL with the third patch, at ``LANES`` 24 and 20 (D1 to D5, D4 from the RTL alone). The timing accumulator, the map port, the channel slices and the BIST collars were changed, and the change was then read against the requirements and the specification's Channel slices, Channel control, Map and timing tables and Register ring sections and the interface manual's map port, Flow control, Resets and Conflicts sections alone, with the same rules (R1 to R5).

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 30

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - D1
     - high
     - At full load a one-interval frame after an eight-interval frame sent its first entry 3,608 cycles after its last sample at ``LANES`` 24 and 4,123 at 20, where up to 65 samples waited, because the accumulator took one entry a cycle from the four channels together and looked each entry up.
     - The accumulator takes an entry from every channel in each cycle, looks each minislot up once and the next one ahead, and queues the closed runs' updates.
     - Bench test ``mixed`` at ``LANES`` 24 and 20 (make ci).
   * - D2
     - high
     - With one-interval frames, every minislot granted and frame n + 2's words offered from frame n + 1's strobe, 54 of 256 words were in when frame 2 started at ``LANES`` 24 and 4 at 20, and later frames used stale grants.
     - D1's drain, and a map port that takes a word a cycle through a two-word buffer. The bank rule that release 2.0 first gave missed at ``LANES`` 23 or fewer (R1); the present rule is B3 below.
     - Bench tests ``mapload``, ``mapload_long`` and ``mapload_onetable`` at ``LANES`` 24 and 20.
   * - D3
     - medium
     - A hold or ring reset during a drain lost, in about a third of trials, the run that the channel's last entry out of ``sym_*`` had ended.
     - Entries that the slice has taken from the partition are still applied, and a drop mark behind them drops the run left open.
     - Bench test ``drainhold``.
   * - D4
     - high
     - The channel clear, which a ring reset changes between ``clk`` edges, reached the update queue's count, index and slots through different logic, so one edge could count a push that the index missed, for every modem until ``rst_n``.
     - No register of the accumulator or the map port reads the clear: it arrives as the slice's drop mark.
     - ``make test-clear-window``: fails on the previous RTL (46 of 424 offsets at slow, 20 of 424 at fast), passes now.
   * - D5
     - medium
     - A BIST start raised a skipped channel's collar enable for one cycle from the enable that the start edge itself loads, so the partition's macros took one BIST access in mid-traffic and the frame came out wrong.
     - The collar follows the channels that the run holds, which is 0 until the run has loaded them.
     - Bench test ``bistskip``.
   * - R1
     - high
     - At ``LANES`` 20 with back-to-back one-interval frames, a frame's 256 lookups end after frame n + 2 has taken the same bank, so no bank is ever free and the grants cannot be reloaded while the traffic runs.
     - A hold from the first lookup would let frame n + 2's words land before frame n is looked up. A hold from the next strobe (B3 below) has neither fault.
     - ``mapload`` at ``LANES`` 20 (make test-lanes20).
   * - R2
     - medium
     - A frame of two or more intervals followed by a one-interval frame drains too long for frame n + 2's words to go in before it starts, at any lane count.
     - B3 below.
     - Bench test ``mapload_long`` at ``LANES`` 24 and 20.
   * - R3
     - medium
     - When every run of a one-interval frame ends on a modem of one table, that table takes 512 cycles, and the bank frees about 20 cycles too late at ``LANES`` 24 (estimate).
     - B3 below.
     - Bench test ``mapload_onetable`` at ``LANES`` 24 and 20.
   * - R4
     - none
     - A lookahead past a frame's last minislot would read the next frame's bank before its words are in.
     - The lookahead stops at minislot 63 and uses the entry's own bank; the specification says so.
     - Bench tests ``mapload`` and ``map``.
   * - R5
     - medium
     - The Channel control section said that the channel reset clears the slices and the bank counts, which would lose the entries and the drop mark that the Map and timing tables section keeps.
     - The section lists what the channel reset clears, and names ``rst_n`` as the only reset of the entry register, the pending entry and the drop mark.
     - Bench tests ``drainhold`` and ``settings``.

The reading also asked which strobes count after ``rst_n``, whether the drop mark drops a minislot looked up ahead, how closed runs enter the queue, how many marks a hold released and asserted again gives, and whether a BIST run makes a mark. The interface manual and the specification now answer each.

Table order and map banks
-------------------------

Three more faults were seen at the ports of release 2.0's RTL, at ``LANES`` 24 and 20 (B1 to B3). The timing accumulator, the map port and the channel slices were changed, and the change was then read against the requirements, the specification's Channel slices, Map and timing tables and Channel control sections, the interface manual's map port, Flow control, Resets and Conflicts sections and the changed modules alone, with the same rules (V1 to V4). That reading simulated V2 and V3 on its own stand-ins and worked the others on paper.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 30

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - B1
     - high
     - Three updates of table 0 in successive cycles, modem 14, modem 16 and modem 14 again: the third read the table before the first one's write landed and was given no forwarded word, so modem 14's first run was lost; a read in the cycle before a clearing write counted the cleared runs again.
     - A table takes a read only when the update issued in the cycle before is for the other table, so a read comes after the write of the update two before it, and the write register forwards to it when it holds the same modem's word.
     - Bench test ``tableorder``: fails in 8 of its 10 frames (modem 14's totals wrong), then passes.
   * - B2
     - medium
     - Words for bank 1, bank 0 and bank 1 offered back to back while bank 0 was in use: the port took the third into its buffer behind the second, which waited, and wrote it after the next frame of bank 1 had started, so that frame used the old grant.
     - ``mac_map_ready`` stays 0 while the word that the port holds waits for a bank in use.
     - Bench test ``mapwait``: fails (frames 0 and 1 report the old grants, words behind a waiting one taken 1,060 and 5,312 cycles after their bank was free), then passes.
   * - B3
     - high
     - A bank was in use from a frame's first sample, so frame n + 2 held bank n mod 2 while frame n still drained from it: at ``LANES`` 20 to 23, or after a frame of two or more intervals, frame n + 2's words never went in before it was looked up.
     - A frame's grants are kept only from the next strobe, from which the MAC may write its bank again, until the accumulator has taken its last entry. Each slice follows its frames at the sample port and counts, per bank, the sealed frames that have not finished.
     - Bench tests ``mapload`` (``LANES`` 20), ``mapload_long`` and ``mapload_onetable``: fail with none or some of the words in, then all 256 at 24 and 20. ``mapload_onetable`` passes at ``LANES`` 24 on the previous RTL too.
   * - V1
     - medium
     - One channel whose samples stop within frame n, or whose symbols ``sym_ready`` holds back for about a frame, keeps bank n mod 2 sealed, so frame n + 2's words wait and frame n + 2 is looked up in frame n's grants on every channel, that channel included.
     - None: no time-out frees a bank, as before. The specification and the interface manual now state the condition of the rule and what the frames of that bank read meanwhile on every channel.
     - None.
   * - V2
     - low
     - A word taken in the cycle after a strobe, for the bank that the strobe sealed, waits; the next word was taken behind it, since the ready that let it in was decided before the seal reached the port.
     - ``mac_map_ready`` is 0 in the second cycle after a strobe. A channel clear can still put a bank in use a cycle after the port judged it free; the interface manual says that one word can then enter behind a waiting one.
     - Bench test ``mapwait``, its step at frame 3's strobe: fails on the RTL before the fix (the word behind the waiting one taken in the next cycle), then passes.
   * - V3
     - low
     - A BIST pause that began while an update was between read and compute masked its forward, so it read the word from before the previous write and could repeat a report.
     - The forward is no longer masked by the pause.
     - None: the BIST start reaches ``clk`` through the ring's synchronizers, so the bench cannot place it in the one cycle after a table read from the ports.
   * - V4
     - low
     - Entries of a frame without a later strobe kept its bank in use at the accumulator, so a late grant for that frame waited behind its drain, against the rule.
     - Only a cleared channel's remaining entries keep their bank in use at the accumulator.
     - Bench test ``mapwait``, its late grants during frame 4's drain: fails on the RTL before the fix (taken 466 to 469 cycles after they were offered, old modems reported), then passes.

The reading found no fault in the table order itself (its own random test of 14 seeds with ``rng_ready`` stalls kept every modem's sum), nor in the slices' frame tracking, for strobes and marked samples in the same or neighbouring cycles, dropped marks, seals and finished frames in one cycle, clears and a marked sample still in the slices.

Risks
-----

Three risks could not be turned into a failing case on paper and are kept for the first runs.

.. list-table::
   :header-rows: 1
   :widths: 35 40 25

   * - risk
     - response
     - run that covers it
   * - The clock source sits at one corner, about 4 mm from the farthest partition, against an 8.49 ns period.
     - The trunk runs up the west margin and along the strip to a balanced binary trunk, and the top's registers are padded to the partitions' latency.
     - Flat timing of the routed levels (not run yet).
   * - The frame loop crosses the partition boundary twice and a clamp once within 12 cycles, and a divider at four quotient bits a cycle needs a fast structure.
     - Registers on both sides of every crossing with only a clamp between, and two cycles of margin for the divider.
     - Bench frame-loop sweep with its RTL assertion, and placed timing of the top.
   * - Each buffer read fans out to every lane, and the column between the timing tables and the band between the frame buffers are crowded.
     - Two-stage broadcast with group registers. The band and the column are watched in the first congestion map.
     - Placed timing and congestion of the partition and the top.
