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

================ ============================================================ ================================================
check            result on the final netlists                                  seen to fail
================ ============================================================ ================================================
four_state       pass, no control output unknown in 5,293 cycles               as above
scan_shift       pass, 4 partition chains and 21 in the block                  as above
power_off        pass, no top output or table word unknown, both runs match    as above
bist_netlist     pass, tested 7fff with every channel powered, 7000 without    as above
flat_timing      fail: insertion 5.154 ns, skew 0.735 ns, shift hold -1.139 ns a missing SPEF folder stops it; the partition's SPEF given as the top's gives 113,760 warnings and fails
ir_sum           pass, worst rail VSS 9.28 mV of 24 mV                         a copy of a voltage file with one node at 20 mV (25 mV scaled) fails
check_floorplan  pass on both final databases                                  as above
================ ============================================================ ================================================

The inputs that make flat_timing and ir_sum fail are described in tests/own/README.rst. A slower clock leaf in the partition netlist was also tried on flat_timing: it moved the partitions' clock spread from 0.316 to 0.643 ns in a run that already failed, so it shows the measurement rather than a pass turning to a fail. The floorplan check's scan trace now follows the delay cells that hold repair puts in a chain after routing; before that it failed every chain of the routed partition, whose scan shift simulation passed.
