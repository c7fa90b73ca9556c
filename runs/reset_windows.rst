Reset windows at the qualified crossings
========================================

The ring reset (``ring_rst_n``) is asserted asynchronously through ``u_ring_reset_sync``, whose output ``ring_reset_n`` clears the ring_clk registers that the clk side copies and also the clk side's synchronizers of their stable flags. The copies themselves are reset by ``rst_n`` alone. The assertion reaches the source bits and the synchronizer's output register at different times, so a clk edge between the two arrivals can load a word that the ring never held. Run P20, on release 1.0's final database, measures these arrivals at every qualified crossing of the top for both resets.

``scripts/reset_windows.py`` was run on ``build/scrubwren/results/6_final.odb`` with the sign-off's parasitics at slow_1p08V_125C and fast_1p32V_m40C, the flow's copy of the kit's standard-cell Liberty, the kit's SRAM Liberty and the partition's ``channel_slow.lib`` and ``channel_fast.lib``, in one openroad session per corner at 2 threads. Each reset falls at its port at time 0 on a virtual clock of its own, behind an ``sg13g2_buf_4`` driver, with ``scan_en`` and ``test_mode`` at 0 and the func mode's derate (0.95 early, 1.05 late). The qualified crossings are read from the sign-off settings, the qualifier registers are named in the script, and each copy's sources and qualifiers are taken from the fan-in of its D pin. The window of a copy bit is the latest arrival of the enable's drop at its D pin less the earliest arrival of a source change there. A clk edge inside a positive window loads the bit's reset value while the enable is still high, and with other bits not yet changed the copy takes a word that the source held neither before nor after the reset. Every arrival of a reset at a copy's D pin was checked to come through a register of that pin's fan-in. The 924 instance and net names that the tree builder wrote with escaped slashes are renamed in memory to the plain form in which the sign-off extracted its SPEF, and no driver with a load is then left without parasitics.

The session's own lines at slow show the annotation, ``ring_rst_n`` with the async clear arcs off and then on, and the two arrivals of the widest REPORT_COUNT window (ps)::

   WINDOW unannotated 0
   WINDOW clear_arcs off ring_rst_n u_ring_reset_sync.stage2 none
   WINDOW clear_arcs on ring_rst_n u_ring_reset_sync.stage2 1137.227 1256.935
   WINDOW data ring_rst_n report_count u_timing_acc.report_count[0] u_ring_global.report_count[0] 4448.969 4918.812
   WINDOW enable ring_rst_n report_count u_timing_acc.report_count[0] u_timing_acc.u_report_count_sync.sync_out 5384.370 6013.514

The ring reset leaves ``u_ring_reset_sync`` stage2 at 1,256.9 ps at worst at slow and 453.6 ps at fast (``rst_n`` at ``u_reset_sync`` stage2 at 945.9 and 398.1 ps). A window is the difference of two arrivals, so it is the same when counted from the synchronized reset.

Results
-------

Arrivals are in ps from the port. The spread is the latest less the earliest source change over the bits of one copy word (one channel for GAIN and PHASE/FRAMES), and for the map's clear the range of its one bit. A crossing with no window has a qualifier that the reset does not reach.

============ ========== ====== ======= ==================================== ======= ============ ===========
crossing     reset      corner window  widest at                            spread  first change last change
============ ========== ====== ======= ==================================== ======= ============ ===========
REPORT_COUNT ring_rst_n slow   1,564.5 ``u_timing_acc.report_count[0]``     862.0   4,389.8      5,251.7
REPORT_COUNT ring_rst_n fast   618.9   ``u_timing_acc.report_count[0]``     327.5   1,589.1      1,916.5
GAIN         ring_rst_n slow   1,322.4 ``g_channel[1].u_chan_ctrl.gain[7]`` 1,259.8 3,919.9      5,179.7
GAIN         ring_rst_n fast   513.0   ``g_channel[1].u_chan_ctrl.gain[7]`` 489.8   1,400.1      1,889.9
PHASE/FRAMES rst_n      slow   none                                         2,361.1 2,449.9      4,811.1
PHASE/FRAMES rst_n      fast   none                                         920.2   1,538.6      2,458.7
BIST         rst_n      slow   none                                         4,069.3 2,593.7      6,663.0
BIST         rst_n      fast   none                                         1,713.4 1,051.2      2,764.5
map clear    rst_n      slow   none    single bit                           477.7   4,384.2      4,861.9
map clear    rst_n      fast   none    single bit                           203.0   1,886.4      2,089.4
============ ========== ====== ======= ==================================== ======= ============ ===========

REPORT_COUNT and GAIN with ``rst_n``, and PHASE/FRAMES, BIST and the map's clear with ``ring_rst_n``, change no source at either corner.

The REPORT_COUNT window is positive at all eight bits at both corners (960.6 to 1,564.5 ps at slow), and at slow it covers 18% of the 8.49 ns clk period. Its first change is at bit 1 and its last at bit 3. The GAIN windows by channel are 444.5, 1,322.4, 1,082.7 and 946.6 ps at slow and 162.8, 513.0, 436.4 and 369.3 ps at fast. Only ``g_channel[0].u_chan_ctrl.gain[6]`` is negative (-25.6 and -20.3 ps), because its enable drop arrives ahead of the other bits of its channel. The PHASE/FRAMES spreads by channel are 1,882.5, 2,361.1, 1,824.5 and 2,356.9 ps at slow and 724.8, 892.7, 695.9 and 920.2 ps at fast. In the widest word (channel 1 at slow, channel 3 at fast) the first change is a frame count bit and the last is ``phase_copy[7]``. In BIST the first change is ``tested_copy[1]`` and the last is ``pass_copy``, the NOR of all fifteen fail flags.

Where a reset changes a source while its qualifier can be high:

- REPORT_COUNT and GAIN with ``ring_rst_n``: the reset clears the sources and the synchronizer output, but not the copy. A mixed ``u_timing_acc.report_count`` or ``g_channel[*].u_chan_ctrl.gain`` is kept until the stable flag rises at the first ring_clk edge after the release and the clk side loads the reset value. Meanwhile the timing accumulator, which runs on ``rst_n``, takes its report threshold from the mixed count.
- PHASE/FRAMES with ``rst_n``: the ring node copies at the third ring_clk edge after a frame loop update, while the synchronized toggle differs from ``toggle_seen``. An ``rst_n`` assertion just before that edge changes phase and frames while the enable is high. The reset's own change cannot be copied mixed, because it is copied only on a later toggle, at least two ring_clk edges after the change. The reset values are copied again when ``rst_n`` clears a ``status_toggle`` of 1, and in any case when the channel's clear toggles it after the release.
- BIST with ``rst_n``: the ring copies the results at the third ring_clk edge after ``done`` rises, and an ``rst_n`` assertion just before that edge clears ``tested`` and ``fail`` while the enable is high. ``done`` falling starts no copy, so a mixed copy stays until the next run or a ring reset.

Where a reset cannot change a source while its qualifier is high:

- REPORT_COUNT and GAIN with ``rst_n``: the sources are reset from ``u_ring_reset_sync.stage2`` (``u_ring_global/report_count[0]$_DFFE_PN0P_`` on ``u_ring_global/net12206``), and ``rst_n`` clears the copies itself.
- PHASE/FRAMES and BIST with ``ring_rst_n``: the sources are reset from ``u_reset_sync.stage2`` (``g_channel[0].u_frame_loop/phase[2]$_DFFE_PN0P_`` on ``g_channel[0].u_frame_loop/net12643``, ``u_bist_sequencer/tested[2]$_DFFE_PN0P_`` on ``net13174``), and the ring reset clears all 64 and 31 copies directly.
- The map's clear: ``rst_n`` drops ``u_map_port.clear_done``, a single bit through ``u_ring_global.u_status_sync``, with no word that could mix. ``ring_rst_n`` clears that synchronizer and not ``clear_done`` (on ``net12967``).

Disposition
-----------

REPORT_COUNT and GAIN with ``ring_rst_n`` are the fault that the ECO of release 1.1 removes (specification, Register ring; design review, Ring reset hold): the ring reset no longer clears the two registers, and their enable synchronizers are reset by ``rst_n``. ``make test-reset-window`` applies this run's arrivals to the RTL and fails on release 1.0's.

The two cases with ``rst_n``, an assertion just before a copy edge that is already pending, were first found by reading the RTL with these arrivals. tests/rtl/status_window_check.sv then simulated them: it asserts ``rst_n`` at offsets after a frame loop update or the rise of ``done`` and across the copy edge, and holds each ring input bit at its old value until this run's earliest arrival of its change. Release 1.0's RTL fails at 80 of 1,697 PHASE/FRAMES offsets and 28 of 127 BIST offsets at slow, and at 36 of 1,636 and 13 of 96 at fast. The ECO takes the BIST tested and fail flags off ``rst_n``, and its RTL passes the BIST half at both corners (``make test-reset-window``). PHASE and FRAMES stay open (README, Open items): the ECO's RTL fails the PHASE/FRAMES half as release 1.0's does, and ``make test-status-window-phase`` keeps that half as a listed failing test outside the test command. The design review's N1 gives the reason that a copy without reset in the frame loop was not enough.

The test
--------

``make test-reset-window`` (tests/rtl/reset_window_check.sv) wraps the top's RTL and applies this run's arrivals per copy bit: the minimum arrival of each source bit's change at its copy, and the maximum arrival of the enable's drop, per bit, where the RTL drops the enable at the assertion. It asserts the ring reset at 425 offsets from a ``clk`` edge across one period, and at 1,005 offsets each around the edge where a copy takes a written value and the reset value after a release, and checks at every ``clk`` edge that each copy holds its source's old value, its written value or its reset value. In the clean-clone test run of commit 6eb2ac3 it gave::

   test=reset_window,corner=slow  3.5 s  FAIL: BENCH FAIL: 329 of 2435 ring reset offsets failed (87 in the clk period, 156 at writes, 86 at releases) at the slow corner
   test=reset_window,corner=fast  3.6 s  FAIL: BENCH FAIL: 133 of 2435 ring reset offsets failed (34 in the clk period, 64 at writes, 35 at releases) at the fast corner

on release 1.0's RTL, and no failing offset at either corner on the patched RTL. The target passes only when both hold. The test models each arrival as one figure per bit and corner. It does not model a flop's setup and hold window or metastability, so the failing offsets show where a mix is loaded, not how likely it is.

On ECO 1's layout (run P23, with its own sign-off parasitics) the same script finds that ``ring_rst_n`` reaches none of the REPORT_COUNT and GAIN sources and none of their enable synchronizers, at both corners, so these two crossings have no window left.

Failures and limits
-------------------

The script was seen to fail twice. A missing SPEF given as ``--spef slow=...`` stops it before openroad starts (``RESET_WINDOWS FAIL: slow parasitics ... is missing``, exit 1). A copy of the sign-off settings whose REPORT_COUNT copy was renamed ``u_timing_acc.report_counter`` stops the openroad session with ``no register matches u_timing_acc.report_counter`` (exit 1). The Tcl part also exits with 1 on its own when its SPEF is missing.

The only warning is ORD-2056 for the kit's 256x64 SRAM Liberty, whose macro sits only inside the partition. The typical corner was not run. Setup and hold of the copy registers, and the clk arrival at their clock pins, are not part of the windows. The ECO's database was measured in run P23 only, not in the clean run P24, whose edit is the same but whose fill went in before the route.
