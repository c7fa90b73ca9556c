Lane count from the first synthesis
===================================

Runs P1 and P2 synthesized the partition with the flow's own script (area script of abc, hierarchy kept) at ``LANES`` of 20, 22, 24 and 26, to set the lane count nearest the plan's 16,000 cells.

===== ============== ==================
lanes cells          cells with buffers
===== ============== ==================
20    19,051         19,914
22    20,126         21,075
24    18,472         19,255
26    22,499         23,497
===== ============== ==================

The count does not grow with the lanes at 24, because a lane count divisible by three gives every lane a fixed phase, and lanes of one code then carry equal code generators that synthesis merges (eight generators at 24 lanes instead of 24). Every legal value lies above the plan's estimate, and 24 comes nearest, so ``LANES`` stays at 24. The partition placed at that size with +0.32 ns of setup slack and 61.2% utilization (P1).

The estimate of 16,000 cells was exceeded by 15%. Flip-flops take about 58% of the area, mainly the lanes' accumulators and code registers, the interpolator's window and pipeline, and the frame writer's result store.
