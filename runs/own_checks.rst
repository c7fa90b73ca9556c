Project checks on the placed netlists
=====================================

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
