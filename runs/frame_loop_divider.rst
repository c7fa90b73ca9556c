Frame loop divider at the first top placement
=============================================

The first placement of the top with the current RTL (P3) missed setup by 4.11 ns, with 307 ns of total negative slack, and every failing endpoint in the frame loops' dividers::

   g_channel[1].u_frame_loop/u_divider/remainder[14]$_DFFE_PN0P_/D    7.88   11.98   -4.11 (VIOLATED)
   g_channel[1].u_frame_loop/u_divider/remainder[19]$_DFFE_PN0P_/D    7.87   11.95   -4.09 (VIOLATED)

The path runs from the divisor register through the radix-4 step's prefix adder and the radix-2 step's adder. abc's area script had mapped both prefix adders into ripple chains of about 24 gates, and repair then strung more than 40 buffers along the path.

The top was synthesized again with abc's speed script (P4), the only change. The adders kept their depth, and placement ended at -0.54 ns and -8.1 ns, still in the divider (remainder to remainder, -0.54 ns) and in the weighted-error accumulate (-0.28 ns). The cell count rose from 24,132 to 24,791.

The top now uses the speed script, while the partition keeps the area script, with which it meets timing. The remaining misses are answered in the RTL of the divider and the accumulate, since the flow has nothing more to give them.
