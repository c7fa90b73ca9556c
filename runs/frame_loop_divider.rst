Frame loop divider at the first top placement
=============================================

The first placement of the top with the current RTL (P3) missed setup by 4.11 ns, with 307 ns of total negative slack, and every failing endpoint in the frame loops' dividers::

   g_channel[1].u_frame_loop/u_divider/remainder[14]$_DFFE_PN0P_/D    7.88   11.98   -4.11 (VIOLATED)
   g_channel[1].u_frame_loop/u_divider/remainder[19]$_DFFE_PN0P_/D    7.87   11.95   -4.09 (VIOLATED)

The path runs from the divisor register through the radix-4 step's prefix adder and the radix-2 step's adder. abc's area script had mapped both prefix adders into ripple chains of about 24 gates, and repair then strung more than 40 buffers along the path.

The top was synthesized again with abc's speed script (P4), the only change. The adders kept their depth, and placement ended at -0.54 ns and -8.1 ns, still in the divider (remainder to remainder, -0.54 ns) and in the weighted-error accumulate (-0.28 ns). The cell count rose from 24,132 to 24,791.

The top now uses the speed script, while the partition keeps the area script, with which it meets timing.

The remaining misses were then answered in the RTL (P5). The divider keeps its remainder in carry-save form and takes one radix-4 and one radix-2 step a cycle with only sign compares, so no full-width adder stands in its step. A negative remainder stands for itself plus the divisor, which removes the restore multiplexer. The remainder's sign, which loaded about 80 operand bits and cost 1.7 ns of buffering in one trial, is kept in eight copies, each in its own small module so that synthesis cannot merge them. The weighted error is multiplied and added in one carry-save tree in cycle 2. The loop still takes 11 cycles.

======================== ============== ==============
endpoint group           P4 slack (ns)  P5 slack (ns)
======================== ============== ==============
whole top, WNS / TNS     -0.54 / -8.1   -0.12 / -1.65
divider step             -0.54          -0.12 to +0.08
divisor multiple setup   -0.40          above +0.6
weighted error sum       -0.28          +0.29 to +0.37
======================== ============== ==============

The worst path in P5 runs from a sign copy through the operand selection (1.7 ns), the radix-4 compare (2.3 ns), the selection buffers (0.65 ns) and the radix-2 step (2.9 ns), 8.02 ns against 7.90 ns. A radix-8 step with seven compares would remove the second compare at about 900 cells a loop, and was not made. The frame loop grew from 4,658 to 5,061 cells with its submodules. The bench passed every run on the new RTL, including the frame-loop sweep with its 12-cycle assertion. P5 was placed in a work folder of its own from the same scripts as the main flow.
