Runs
====

Every implementation run, newest last. Slack is setup at the slow corner (1.08 V, 125 C) with 5% derate and 0.24 ns of uncertainty, as the flow's placement stage estimates it, or as the sign-off run reports it for a run that reached one. Hold is the worst corner's. Cells are counted at synthesis without the buffers that abc inserts. A dash is a figure that the stage does not give.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - RTL commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cells
     - area
   * - P1
     - channel
     - 70bdbd4
     - placement
     - +0.32
     - 0
     - -
     - -
     - -
     - 18,472
     - core 1,034.9 x 1,258.7 um, 61.2% placed
   * - P2
     - channel
     - 70bdbd4
     - synthesis, ``LANES`` 20, 22, 26
     - -
     - -
     - -
     - -
     - -
     - 19,051, 20,126, 22,499
     - -
   * - P3
     - scrubwren
     - efce0e4
     - placement, area script
     - -4.11
     - -307.3
     - -
     - -
     - -
     - 24,132
     - block 4,301.3 x 1,614.1 um, strip 321.3 um, 59.1% of the strip placed
   * - P4
     - scrubwren
     - efce0e4
     - placement, speed script
     - -0.54
     - -8.1
     - -
     - -
     - -
     - 24,791
     - as P3

   * - P5
     - scrubwren
     - frame loop with a carry-save divider
     - placement, speed script
     - -0.12
     - -1.65
     - -
     - -
     - -
     - not counted
     - as P3
   * - P6
     - channel
     - 70bdbd4
     - routed, GDS
     - +0.87
     - 0
     - 14 misses at fast
     - 0
     - 0
     - 18,472
     - as P1

   * - P7
     - both
     - 111e570
     - placement, clean clone as CI runs it
     - partition met, top -0.06
     - top -0.67
     - -
     - -
     - -
     - 18,472 and 25,768
     - as P1 and P3

   * - P8
     - channel
     - 14d05cf
     - global route, failed
     - -
     - -
     - -
     - 3 cells over by one track
     - -
     - 18,472
     - as P1, frame band 60 um
   * - P9
     - channel
     - 14d05cf
     - routed, GDS, sign-off
     - +0.589
     - 0
     - +0.057
     - 0
     - 0
     - 18,472
     - as P1, frame band 72 um
   * - P10
     - channel
     - 14d05cf
     - GDS from the unrepaired database, sign-off
     - -
     - -
     - -0.063
     - 0
     - -
     - 18,472
     - as P9
   * - P11
     - channel
     - 14d05cf
     - GDS, SIGNOFF PASS
     - +0.674
     - 0
     - +0.061
     - 0
     - 0
     - 18,472
     - die 1,050.24 x 1,273.86 um, 65.6% with tree and repair

   * - P12
     - scrubwren
     - c8c38fc
     - GDS, sign-off open (hold and port skew in shift)
     - +0.112
     - 0
     - -1.139 in shift, +0.040 in func
     - 0
     - 0
     - 25,843
     - block 4,301.28 x 1,640.52 um, strip 347.76 um, 61.6% of the strip with tree and repair
   * - P13
     - channel
     - c8c38fc
     - GDS, SIGNOFF PASS (flow of commit c57653c)
     - +0.313
     - 0
     - +0.052
     - 0
     - 0
     - 18,472
     - die 1,129.92 x 1,183.14 um, 65.6% with tree and repair
   * - P13
     - scrubwren
     - c8c38fc
     - repair; stopped on DRT-0206 in the shift round, fixed by c57653c
     - -0.09 at global route
     - -0.31
     - -
     - 0 (4 before a layer change)
     - -
     - 25,843
     - block 4,639.68 x 1,523.34 um, strip 321.30 um
   * - P14
     - channel
     - c8c38fc
     - GDS from a fresh clone by make signoff (flow of commit c57653c), final database equal to P13's
     - +0.313
     - 0
     - +0.052
     - 0
     - 0
     - 18,472
     - die 1,129.92 x 1,183.14 um, 65.6% with tree and repair
   * - P14
     - scrubwren
     - c8c38fc
     - GDS by make signoff, resumed at df9ea83 from the tree stage; sign-off open on one net's load and slew
     - +0.094 (flat)
     - 0
     - +0.022 (flat, fast)
     - 0
     - -
     - 25,843
     - block 4,639.68 x 1,523.34 um, strip 321.30 um, 61.9% of the strip with tree and repair
   * - P15
     - scrubwren
     - c8c38fc
     - test of the repair and clock changes (commits d8660fd, 884c992) from the tree stage on a copy of P14's build, six threads; first repair round done, then lost when the machine was shut down
     - -
     - -
     - -
     - 0
     - 0 after detailed route
     - 25,843
     - as P14
   * - P16
     - both
     - c8c38fc
     - ``make signoff`` from a fresh clone of commit 884c992; lost in the top's flow when the machine was shut down
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - P17
     - channel
     - c8c38fc
     - GDS from a fresh clone of commit 884c992 by make signoff, SIGNOFF PASS
     - +0.313
     - 0
     - +0.052
     - 0
     - 0
     - 18,472
     - die 1,129.92 x 1,183.14 um, 65.6% with tree and repair
   * - P17
     - scrubwren
     - c8c38fc
     - GDS by the same make signoff; sign-off failed on one memory address pin's slew (0.669 ns against 0.595 ns), and the record held P12's figures
     - +0.086
     - 0
     - +0.049
     - 0
     - 0
     - 25,843
     - block 4,639.68 x 1,523.34 um, strip 321.30 um, 61.9% of the strip with tree and repair
   * - P18
     - both
     - c8c38fc
     - P17's build in a fresh clone of 7761978 (partition repair to views and top repair to GDS again), make signoff again at 3e9ac25 for the sign-off runs and own checks; SIGNOFF PASS at both levels
     - +0.313, +0.086
     - 0
     - +0.052, +0.049
     - 0
     - 0
     - 18,472, 25,843
     - as P17; 137,653 cells placed in the whole block
   * - P19
     - both
     - c8c38fc
     - make signoff of commit 3e9ac25 from a fresh clone with an empty build folder, in one command at eight threads; SIGNOFF PASS at both levels and every own check passed; final databases equal to P18's bit for bit
     - +0.313, +0.086
     - 0
     - +0.052, +0.049
     - 0
     - 0
     - 18,472, 25,843
     - as P17; 137,653 cells placed in the whole block
   * - P20
     - scrubwren
     - c8c38fc
     - the ring reset's and rst_n's assertion timed at every qualified crossing of release 1.0's final top, with its sign-off parasitics, at slow and fast (scripts/reset_windows.py); REPORT_COUNT and GAIN have windows of up to 1,564.5 and 1,322.4 ps
     - -
     - -
     - -
     - -
     - -
     - -
     - as P18
   * - P22
     - scrubwren-eco1
     - c8c38fc with eco/ring_reset_hold.patch
     - first build of ECO 1 on P19's release 1.0 database and its sign-off run, stopped after 32 of 35 checks; slack passed in every mode and corner, and everything passed but the electrical check (20 pins over the fanout limit of 8) and the own floorplan check (10 new flops without scan)
     - -
     - 0
     - +0.049
     - 0
     - -
     - 18,472, 26,025 after the patch
     - as P18; 175 cells added, 52 removed, none moved
   * - P23
     - scrubwren-eco1
     - c8c38fc with eco/ring_reset_hold.patch
     - ECO 1 with scan for its new flops, leaf buffers of their own on the ring clock, the fanout rules and a hold round in shift, on P19's database, and its sign-off run: 29 checks passed with every ECO goal met; DRC failed on NWell and pSD notches of a top left without fill
     - +0.086
     - 0
     - +0.026
     - 0
     - 3,061
     - 18,472, 26,025
     - as P18; 209 cells added, 52 removed, none moved, 616 nets rerouted
   * - P24
     - both, release 1.1
     - c8c38fc, and the top with eco/ring_reset_hold.patch
     - make signoff of release 1.1 from a fresh clone with an empty build folder at eight threads (release 1.0's levels at 6f43bfe, then make signoff at 8a4a569, stopped, and at 6eb2ac3); SIGNOFF PASS on the partition and the ECO's top and every own check passed; release 1.0's databases equal P19's bit for bit; signoff run --release passed on both from the project folder
     - +0.313, +0.085
     - 0
     - +0.052, +0.031
     - 0
     - 0
     - 18,472, 26,025
     - as P18; 137,810 cells placed in the whole block; ECO 209 cells added, 52 removed, none moved, 584 nets rerouted
   * - P25
     - scrubwren-eco1
     - c8c38fc with eco/ring_reset_hold.patch (BIST results off rst_n)
     - trial of ECO 1 with the BIST change, the renamed registers and the hand-off names, on a copy of P24's build, and its sign-off run at six threads beside P26: 26 checks passed; crossings (an entry that named the old register) and record failed, DRC was killed for memory, and LVS and levels lacked the partition's own run; make handoff gave HANDOFF PASS
     - +0.084
     - 0
     - +0.034
     - 0
     - -
     - 18,472, 25,940 after the patch
     - as P18; 220 cells added, 58 removed, none moved, 641 nets rerouted
   * - P26
     - both, release 1.1
     - c8c38fc, and the top with eco/ring_reset_hold.patch
     - make signoff from a fresh clone with an empty build folder at eight threads, at dba5816 (stopped after the ECO's build, once P25 had shown the crossing entry's fault) and again at cef54ec, which found every stage current; SIGNOFF PASS on the partition and the ECO's top; release 1.0's databases equal P19's bit for bit
     - +0.313, +0.084
     - 0
     - +0.052, +0.030
     - 0
     - 0
     - 18,472, 25,940 after the patch
     - as P18; ECO 220 cells added, 58 removed, none moved, 634 nets rerouted
   * - P27
     - scrubwren
     - c8c38fc, and the top with ECO 1's third patch
     - ECO 1's third patch on copies of P26's build at eight threads, several builds, the last routed and signed off but for mutants and DRC: 21 checks pass, seven fail (signoff/pending)
     - -2.445
     - -68.69
     - +0.012
     - 0
     - not run
     - 18,472, 26,775 after the patch (30,202 with synthesis buffers)
     - ECO 1,133 cells added, 147 removed, 9 resized, 3 moved, 2,511 nets rerouted
   * - P28
     - both, release 2.0
     - a81c03c (release 1.0's with the third patch and the five repairs, before the bank match of the lookahead)
     - the partition again from its own RTL files (views equal in timing to release 1.0's) and the top from synthesis at eight threads in the project folder; signed off with the project's configurations on a copy of the build: the partition passes, the top passes 24 checks and fails six (signoff/pending)
     - +0.313, -0.694
     - 0, -5.956
     - +0.052, +0.049
     - 0
     - 0
     - 18,472, 29,722
     - top die 4,639.68 x 1,549.80 um (strip sized at 52% of the grown synthesis), 39,906 cells placed
   * - P29
     - scrubwren
     - c349a1c
     - global route (GRT-0116, congestion), with the strip held at its RTL-freeze height at 55.8%; on a copy of P28's build
     - -
     - -0.28 (placement)
     - -
     - congestion
     - -
     - 18,472, 29,722
     - die 4,639.68 x 1,523.34 um, 64.1% placed
   * - P30
     - scrubwren
     - c349a1c
     - final, with the strip at 52% and the clock script's leaf buffers for the mux's copy, on a copy of P28's build; sign-off's parasitics, slack, clocks, electrical and goals checks only: electrical and clocks pass, slack and goals miss
     - -1.034
     - -9.321
     - -0.118 (shift, fast)
     - 0
     - 0 (router)
     - 18,472, 29,722
     - die 4,639.68 x 1,549.80 um
   * - P31
     - scrubwren
     - c349a1c
     - placement probes on P30's synthesis and floorplan at two and three threads: density 0.70, a placement region for frame loop 2's divider (the placer stopped, GPL-0304), and the divider drawn in to 400 um after global placement
     - -0.16 (placement, drawn in)
     - -1.94 (placement, drawn in)
     - -
     - -
     - -
     - 18,472, 29,722
     - die 4,639.68 x 1,549.80 um
   * - P32
     - scrubwren
     - c349a1c
     - global route at six threads with the divider drawn in, the mux's copy renamed and constrained, on the build of P28's partition; stopped once the release run had started
     - -0.149 (global route)
     - -
     - -
     - 0
     - -
     - 18,472, 29,722
     - die 4,639.68 x 1,549.80 um
   * - P33
     - both
     - c349a1c
     - ``make signoff`` at eight threads in a fresh clone at commit 5441c4b: the partition again (final database and views equal to P28's, SIGNOFF PASS) and the top with frame loop 2's divider drawn in, stopped in the first repair round (GRT-0232)
     - +0.313, -1.51 (top, the flow's extraction after detailed routing)
     - -
     - +0.052, -
     - 0
     - 0 (router)
     - 18,472, 29,722
     - top die 4,639.68 x 1,549.80 um
   * - P34
     - scrubwren
     - c349a1c
     - global route at six threads with a strip of 86 rows, the most within the die-area goal, and the flow of P33 (GRT-0116); on the build of P28's partition
     - -0.408 (tree stage)
     - -
     - -
     - 136
     - -
     - 18,472, 29,722
     - die 4,639.68 x 1,527.12 um, 55.1% at sizing, 63.2% placed
   * - P35
     - scrubwren
     - c349a1c
     - as P34, with Metal3 and Metal5 at a global-route adjustment of 0.05 (GRT-0116)
     - -
     - -
     - -
     - 10
     - -
     - 18,472, 29,722
     - as P34
   * - P36
     - scrubwren
     - c349a1c
     - as P35, with no adjustment on Metal3 and Metal5 beside the first timing table's east end (GRT-0116)
     - -
     - -
     - -
     - 1,188
     - -
     - 18,472, 29,722
     - as P34
   * - P37
     - both
     - c349a1c
     - the rest of ``make signoff`` in P33's clone at commit 544588e, without the divider drawn in; the partition current, the top from placement, its second repair round run again by hand from the first round's database after the diode naming fix (commit 4391974), and both levels signed off with the project's configurations: the partition passes, also with the release bars; the top passes 28 checks and is open on slack and goals, with the record renewed
     - +0.313, -0.915
     - 0, -7.216
     - +0.052, +0.046
     - 0
     - 0
     - 18,472, 29,722
     - top die 4,639.68 x 1,549.80 um
   * - P38
     - both
     - e913ad3
     - the steps of ``make signoff``: the partition current but for its repair, final and views stages, which ran again to the same database; the top from synthesis with release 2.1's RTL, the partitions' output nets kept from repair and a buffered run for the ring's clock; detailed routing took 2 h 35 min, two antenna passes spending 43 and 63 minutes on one tile; the partition passes sign-off, the top passes 27 checks, fails crossings (the ring chain's end) and is open on slack and goals, with the record renewed
     - +0.313, -0.681
     - 0, -5.443
     - +0.052, +0.041
     - 0
     - 0
     - 18,472, 30,079
     - top die 4,639.68 x 1,549.80 um
   * - P39
     - scrubwren
     - e913ad3
     - P38 from the tree stage without the ring's run; detailed routing in 33 minutes, then stopped in the first repair round's routing, which spent over 20 minutes on one tile as P38's did
     - -0.69 (global route)
     - -5.58 (global route)
     - -
     - 0
     - -
     - 30,079
     - as P38
   * - P40
     - both
     - e913ad3
     - P38's routed and repaired top through the new ECO stage (commit e5ed232): the ring's scan chain ends on a register that feeds no other clock, and two clock nets of the ring tree get a buffer halfway to their loads; then the final stage and the steps of ``make signoff`` after it; the partition passes sign-off, the top passes 28 checks and is open on slack and goals, with the record renewed
     - +0.313, -0.682
     - 0, -5.451
     - +0.052, +0.041
     - 0
     - 0
     - 18,472, 30,079
     - top die 4,639.68 x 1,549.80 um
   * - P41
     - scrubwren
     - e913ad3
     - placement trials for frame loop 2's divider on P40's synthesis, with the placement scripts changed and not committed (release21.rst); P41g (the divider in the column's foot, in frame loop 3's arrangement) and P41h (86 rows) through global routing (GRT-0116); P41i, partition 2 mirrored, -1.04 ns after the placement repair
     - -
     - -
     - -
     - 887 (P41g), 26 (P41h)
     - -
     - 30,079
     - as P40; P41h 4,639.68 x 1,527.12 um
   * - P42
     - both
     - e913ad3
     - release 2.1's layout: the steps of ``make signoff`` from an empty build at commit f6d8f2d, whose grid scripts space the strip's TopMetal2 straps 10 um apart (rule TM2.bR met on the final GDS, closest such space 10.000 um); detailed routing took 1 h 58 min; the partition passes sign-off, the top passes 28 checks and is open on slack and goals, with the record renewed
     - +0.313, -0.619
     - 0, -4.984
     - +0.052, +0.044
     - 0
     - 0
     - 18,472, 30,079
     - top die 4,639.68 x 1,549.80 um

Records
-------

- lanes.rst: the lane count from the first synthesis (P1, P2)
- frame_loop_divider.rst: the frame loop's divider at the top's first placements (P3 to P5)
- own_checks.rst: the project's netlist checks and the floorplan check on the placed levels
- partition_signoff.rst: the partition from the read-register placement to its sign-off pass (P8 to P11)
- top_signoff.rst: the top's clock trunk, routing, sign-off run and the project's checks across both levels (P12)
- stage_digest.rst: stages restarted by the content of their inputs, shown on the partition and on copies of P12's build
- closure.rst: the clock, the 3:1 outline and the partition's grid, from their causes in P12 to the clean runs (P13 to P19), and release 1.0
- reset_windows.rst: the assertion of both resets at every qualified crossing of release 1.0's top (P20)
- eco1.rst: ECO 1, the ring reset hold, from its first build to release 1.1 (P22 onward)
- release2.rst: release 2.0's port faults, their tests and repairs, and its layouts (P28 to P37)
- release21.rst: release 2.1's port faults, their tests and repairs, its layouts (P38 to P40 and P42) and placement trials (P41)
