Integration
===========

Scrubwren-UTD is delivered as one hard block, ``scrubwren``, on IHP SG13G2. It contains four instances of the hardened partition ``channel`` (``u_channel0`` to ``u_channel3``) on the switched rail ``VDD_CH``, and the top's logic, register ring, clamps and three SRAMs on the always-on rail ``VDD``. ``VSS`` is common to both, and both rails are 1.2 V. What is seen at the ports and in the ring's registers is given in the interface manual, and the floorplan, clocking and grid are derived in the specification. This manual describes release 2.1, whose top is not yet signed off (Known limits). Its layout is run P42, from which the figures below are taken.

Outline
-------

The block is a rectangle with its origin at the southwest corner. The four partitions sit in a row along the south edge, and the top's strip of standard-cell rows runs along the north edge above them.

============================ ======================================================================
item                         value
============================ ======================================================================
die                          4,639.68 x 1,549.80 um (7.191 mm2), aspect ratio 2.99:1
partition ``u_channel``\ i   1,129.92 x 1,183.14 um at x = 40 + i x 1,149.92 um, y = 0, orientation R0
channels and margins         20 um between partitions, 40 um on the west, 20 um on the east
top's strip                  rows from y = 1,194.48 um to 1,542.24 um
top's SRAMs                  timing tables at x = 1,525.44 and 2,675.52 um, map at x = 4,373.28 um, each from y = 1,350.90 um to the strip's top row
routing layers               Metal1 to TopMetal1 for signals, TopMetal2 for power only
============================ ======================================================================

.. code-block:: text

                                                 mac_ rng_
      1,549.80  +--------------------------------||------------------------------+
                | strip (VDD)      [ table 0 ]       [ table 1 ]       [ map ]   |
          smp_ =|                                                                |= sym_
      1,194.48  |................................................................|
                | +-------------+ +-------------+ +-------------+ +-------------+|
                | | u_channel0  | | u_channel1  | | u_channel2  | | u_channel3  ||
                | | (VDD_CH)    | | (VDD_CH)    | | (VDD_CH)    | | (VDD_CH)    ||
                | |             | |             | |             | |             ||
    clk, ring_ =| |             | |             | |             | |             ||
      0         +----------------------------------------------------------------+
                x = 0                                                    4,639.68

The abstract obstructs Metal1 to TopMetal2 over the whole outline, so the chip routes nothing across the block.

Pins
----

The block has 406 signal pins, all on the west, north and east edges. Each is a rectangle of 0.20 x 0.72 um at the die edge, on Metal3 at a pitch of 0.84 um on the west and east edges and on Metal2 at a pitch of 0.96 um on the north edge. Within a group the ports follow each other in the order listed, from south to north or from west to east, and the bits of a bus in ascending order. The positions are read from the top's floorplan database as the present flow scripts build it.

================== ====== ====== ===== ========================== ==========================================
interface          edge   layer  pins  range along the edge (um)  ports in order
================== ====== ====== ===== ========================== ==========================================
clocks and resets  west   Metal3 4     y = 9.98 to 12.70          ``clk``, ``ring_clk``, ``rst_n``, ``ring_rst_n``
register ring      west   Metal3 18    y = 13.34 to 27.82         ``ring_in_data``, ``ring_in_frame``, ``ring_out_data``, ``ring_out_frame``
scan               west   Metal3 44    y = 28.46 to 64.78         ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
``smp_``           west   Metal3 88    y = 1,214.54 to 1,287.82   ``smp_valid``, ``smp_ready``, ``smp_i``, ``smp_q``
``mac_``           north  Metal2 38    x = 2,349.98 to 2,385.70   ``mac_map_valid``, ``mac_map_ready``, ``mac_frame``, ``mac_frame_len``, ``mac_map_data``
``rng_``           north  Metal2 34    x = 2,386.46 to 2,418.34   ``rng_valid``, ``rng_ready``, ``rng_data``
``sym_``           east   Metal3 180   y = 1,214.54 to 1,365.10   ``sym_valid``, ``sym_ready``, ``sym_last``, ``sym_interval``, ``sym_code``, ``sym_metric``, ``sym_i``, ``sym_q``
================== ====== ====== ===== ========================== ==========================================

The ``mac_`` and ``rng_`` pins lie between the two timing tables. The ports at the southwest corner are 1,130 um below the strip and reach their port registers through repeaters in the column of rows in the west margin.

Supply taps
-----------

The supply pins are TopMetal2 rectangles. The ``VDD`` taps and the northern ``VSS`` taps lie on the strip's northernmost ``VDD`` and ``VSS`` TopMetal2 straps, whose north edges are 42.32 um and 22.32 um inside the north edge. The southern ``VSS`` taps lie on the ``VSS`` spines at the south edge, and each ``VDD_CH`` tap at the middle of its partition's ``VDD_CH`` spine.

============ ===== =========== ================================================== =====================
rail         taps  size (um)   centres, x (um)                                    y (um)
============ ===== =========== ================================================== =====================
``VDD``      6     20 x 10     386.64, 1,159.92, 1,933.20, 2,706.48, 3,479.76,    1,497.48 to 1,507.48
                               4,253.04
``VSS``      3     20 x 10     40.00, 2,319.84, 4,599.68 (north)                  1,517.48 to 1,527.48
``VSS``      3     10 x 20     20.00, 2,329.84, 4,629.68 (south edge)             0 to 20.00
``VDD_CH``   4     10 x 20     604.96, 1,754.88, 2,904.80, 4,054.72               581.57 to 601.57
============ ===== =========== ================================================== =====================

A TopMetal1 bar above the partitions joins the four ``VDD_CH`` spines, so the rail is one net inside the block and is switched for all four partitions together.

The tap positions are read from the final database of run P42.

Clock entry
-----------

``clk`` (117.76 MHz in use, 25 MHz in shift) and ``ring_clk`` (20 MHz, asynchronous to ``clk``) enter on Metal3 at the southwest corner, at y = 9.98 to 10.18 um and 10.82 to 11.02 um on the west edge. An ``sg13g2_buf_16`` beside the ``clk`` port drives the trunk up the column of rows in the west margin, buffered at most every 550 um, and along the strip's bottom row to the centre of the four partition clock pins, about 1,750 um from the west edge. A balanced binary trunk then reaches one tap at each partition's clock pin, and the top's registers hang on padded local trees from the nearest tap (the specification, Clock distribution). ``ring_clk`` climbs the column beside ``clk``, buffered from its port.

Insertion delay is measured from the ``clk`` pin to the block's registers, and skew across all of them. The limits are 5.1 ns and 0.7 ns. The corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C).

The figures below are the flat timing script's, on both levels' final netlists and extracted parasitics (run P42); the typical corner was not run. Both are within their limits.

========= ===================== ==========
corner    insertion delay (ns)  skew (ns)
========= ===================== ==========
slow      4.390                 0.468
fast      1.990                 0.232
========= ===================== ==========

Port budgets
------------

Each figure is the delay allowed outside the block, counted from the mean clock arrival at the block's port registers, for inputs and outputs alike. The chip's registers on the other side of a port must therefore be clocked at the block's insertion delay, or the difference comes out of the budget. The minimum delay outside is 0 ns throughout, so hold is checked with no delay outside the block. The constraints assume an ``sg13g2_buf_4`` driving each input and 20 fF on each output, 0.24 ns of setup and 0.05 ns of hold uncertainty, and 5% on-chip variation.

=========================== ========== ========================= ===================================== ===========================
ports                       edge       func                      chanoff                               shift
=========================== ========== ========================= ===================================== ===========================
``smp_``                    west       3.3 ns                    3.3 ns                                bounded to 40 ns
``mac_``                    north      4.1 ns                    4.1 ns                                bounded to 40 ns
``rng_``                    north      4.1 ns                    4.1 ns                                bounded to 40 ns
``sym_``                    east       3.7 ns                    3.7 ns                                bounded to 40 ns
``ring_in_``, ``ring_out_`` southwest  20 ns on ``ring_clk``     20 ns on ``ring_clk``                 bounded to 40 ns
``rst_n``, ``ring_rst_n``   southwest  assertion within 8.49 ns  assertion within 8.49 ns              bounded to 40 ns
``scan_in``, ``scan_out``   southwest  bounded to 40 ns          inputs 0 to 15 at 0, 16 to 20 bounded 8.0 ns (20% of the period)
``scan_en``, ``test_mode``  southwest  0                         0                                     1
``ring_clk``                southwest  50 ns clock               50 ns clock                           held at 0
=========================== ========== ========================= ===================================== ===========================

A port bounded to 40 ns carries no data in that mode and has a maximum delay of one shift period, with no hold check. In chanoff the clamps are active and the partition clock gates are off, the scan inputs of chains 0 to 15 are held at 0, and the scan ports of chains 16 to 20 are bounded to 40 ns.

Resets
------

Both resets are active low, asserted asynchronously and released through synchronizers, so the chip may release them at any time (the interface manual, Resets).

================ ============================================ ==========================================================
reset            minimum length                               effect
================ ============================================ ==========================================================
``rst_n``        8 ``clk`` cycles, ``clk`` running            resets the ``clk`` domain of the top and holds and isolates the channels; map and tables are then cleared in 512 cycles, with ``mac_map_ready`` at 0
``ring_rst_n``   4 ``ring_clk`` cycles, ``ring_clk`` running  resets the ring, so the channels are held and isolated within 3 ``clk`` cycles; the ``clk`` domain goes on
CTRL.hold        4 ``clk`` cycles                             resets one partition and its registers in the top
================ ============================================ ==========================================================

In ``test_mode`` both reset synchronizers pass their port straight through, so both resets must stay at 1 while the chains shift.

Channel power
-------------

A channel is controlled by its CTRL register, register 0 of ring node c + 1 for channel c (write header 0x10, 0x20, 0x30 or 0x40). Its bits 3 to 0 are powered, clock on, isolate and hold, and bit 4 (loop on) is written as the chip needs. The channel control keeps the order below whatever the writes: isolation changes only while the channel is in reset, and the reset is released one cycle after isolation (the interface manual, Channel power). All four partitions share ``VDD_CH``, so every channel must be powered down before the supply is removed.

==== ======================================== ========= ====================================================================
step power-down                               CTRL[3:0] what the block does
==== ======================================== ========= ====================================================================
1    stop the channel's samples               0xC       nothing; a frame that has not drained is lost at the next step
2    set hold                                 0xD       resets the partition and the channel's registers in the top, forces ``smp_ready`` to 0 and releases the channel's map bank
3    set isolate                              0xF       the clamps force every partition output to 0 at the top (``smp_ready``, entries, BIST read data)
4    clear clock on                           0xB       closes the partition's clock gate
5    clear powered                            0x3       BIST skips the channel and reports its macros as not tested
6    remove ``VDD_CH`` (all four channels)    0x3       the top goes on: map, timing tables, ranging reports and the ring
==== ======================================== ========= ====================================================================

==== ======================================== ========= ====================================================================
step power-up                                 CTRL[3:0] what the block does
==== ======================================== ========= ====================================================================
1    apply ``VDD_CH``                         0x3       the partition's state is unknown and the clamps hold its outputs at 0
2    set powered and clock on                 0xF       the partition's clock runs while it is held in synchronous reset
3    wait at least 4 ``clk`` cycles           0xF       the reset clears the partition
4    clear isolate                            0xD       the clamps pass the partition's outputs while the channel is still in reset
5    clear hold                               0xC       reset ends one cycle later; the first sample accepted starts a new stream, outside any frame until the next mark
==== ======================================== ========= ====================================================================

A write to CTRL reaches the ``clk`` domain within 3 ``ring_clk`` and 3 ``clk`` cycles of the ``ring_clk`` edge that stores it. STATUS (register 3 of the node) shows the channel's reset and isolation in bits 1 and 2.

Isolation
~~~~~~~~~

The clamps are ``sg13g2_and2_1`` cells in the top on ``VDD``, one on every partition output, written in the RTL and not inserted by a tool. The UPF places the partitions in the domain ``PD_CHANNELS`` on ``VDD_CH`` and the rest in ``PD_TOP`` on ``VDD``, with the power states ``all_on`` and ``channels_off``. Its four isolation strategies (``iso_channel0`` to ``iso_channel3``) clamp every partition output to 0 at the parent, on ``VDD`` and ``VSS``, while the top's net ``iso_pass[c]`` is 0, and map onto those cells. In ``test_mode`` isolation is forced off.

Scan
----

Scan is full and shifts on ``clk`` at 25 MHz (40 ns) with ``test_mode`` and ``scan_en`` at 1, ``ring_clk`` at 0 and both resets at 1. In ``test_mode`` the test clock mux puts the ring's registers on ``clk``. ``VDD_CH`` must be on for chains 0 to 15, and no chain crosses a power domain. Only shift is constrained, and no mode times a capture.

========== ================================= ==============================================
chains     scan flops per chain              registers
========== ================================= ==============================================
0 to 15    876, 877, 876, 877 (k = 0 to 3)   chain k of partition c is chain 4c + k
16 to 19   998, 999, 998, 999                the top's ``clk`` domain
20         322                               the ring's registers
========== ================================= ==============================================

The lengths are those of run P42. The longest chain loads in 999 cycles, 40.0 us at 25 MHz. ``make own-scan`` (``scripts/scan_shift.py``) traces each chain in the final netlist of each level and shifts ones and then 0011 through it with only ``clk`` running. In run P42 all 21 chains shifted intact.

Memory BIST
-----------

The BIST runs March C- on all 15 macros through the ring, with ``clk`` running. A ring packet is a header byte (bit 7 read, bits 6 to 4 node, bits 3 to 0 register) with ``ring_in_frame`` at 1, followed by a data byte. It leaves ``ring_out_`` 7 ``ring_clk`` cycles later, a read with its data byte replaced by the register's value.

==== ============ ====== ====================================================================================
step header       data   result
==== ============ ====== ====================================================================================
1    0x01         0x01   BIST_CTRL: start; a channel marked powered is held in reset with its clock on
2    0x82         any    BIST_STATUS, read until bit 0 (done) is 1, 15,416 ``clk`` cycles after the run begins; 0x05 is done and pass
3    0x83, 0x84   any    BIST_FAIL0 and BIST_FAIL1, fail flags of macros 0 to 7 and 8 to 14
4    0x85, 0x86   any    BIST_TESTED0 and BIST_TESTED1, 0xFF and 0x7F with all channels powered
5    ``rst_n``    none   clears the map and the timing tables, which the BIST leaves undefined
==== ============ ====== ====================================================================================

Macro 3c is the chip buffer of channel c and 3c + 1 and 3c + 2 its frame buffers, 12 is the map and 13 and 14 are the timing tables. ``make own-bist`` (``scripts/bist_netlist.py``) runs this sequence on the final netlists with all channels powered and again with ``VDD_CH`` off. In run P42 it passed in both runs.

Views
-----

``make signoff`` builds both levels to GDS and runs sign-off, which extracts the parasitics. ``make handoff`` then writes the views of the partition, the top and the whole block under ``build/handoff/channel/``, ``build/handoff/scrubwren/`` and ``build/handoff/block/``, reads each back once with an installed tool, and ends with ``HANDOFF PASS`` or ``HANDOFF FAIL`` in ``build/handoff/readback.txt``.

=================== ====================== ======================================================
view                read back by           files (NAME is the level, ``scrubwren`` in block/)
=================== ====================== ======================================================
layout              KLayout                NAME.gds
abstract            ``openroad read_lef``  NAME.lef
timing models       ``sta read_liberty``   NAME_slow.lib, NAME_typ.lib, NAME_fast.lib
netlist             ``sta link_design``    NAME.v, without physical cells
netlist, supplies   ``sta link_design``    NAME.pg.v, with supplies, filler cells and antenna diodes
parasitics          ``sta read_spef``      NAME_slow.spef, NAME_typ.spef, NAME_fast.spef
constraints         ``sta read_sdc``       NAME_func.sdc, NAME_shift.sdc, and NAME_chanoff.sdc for the top
power intent        none                   NAME.upf
=================== ====================== ======================================================

The layout in ``build/handoff/scrubwren/`` holds the partition as an empty cell, and the one in ``build/handoff/block/`` holds it merged. The block's folder also holds the partition's SPEF and UPF. Its netlists carry both modules, the partition's SPEF annotates ``u_channel0`` to ``u_channel3``, and its constraints stand alone with the port budgets resolved on the final layout. No installed tool reads the whole UPF, since OpenROAD's reader stops at ``upf_version`` and ``create_power_domain -include_scope``. ``make own-upf`` (``scripts/upf_check.py``) looks up every name in both files in the final netlists with supplies and checks that every partition output reaches only clamps. The IR maps of the three rails come from ``make own-ir``, and the power-off and BIST simulations from ``make own-power-off`` and ``make own-bist``.

Left to the chip
----------------

Metal fill and density
   No metal fill is drawn in the block, since the platform's density fill step only copies the database. Sign-off's DRC of both levels passed without it (run P42). The chip's fill and density checks must cover the block's area on the merged layout.

Antennas
   Each level repairs the antennas of its nets with diodes. A net that crosses the block's edge is complete only in the chip, and the abstract carries no antenna areas, so the chip must check those nets on the merged layout. On the block's own merged layout the kit's antenna deck, made stricter at run time by ``make own-antenna``, reports two gate shapes inside partition 2's outline, 10 um below its north edge at its pins, at a ratio of 201.1 against 200 on the top's wire to them (run P42, Known limits).

IR drop
   The block's limit is 2% of 1.2 V (24 mV) on each rail at 1.25 times the workload's power, measured from its taps and summed over both levels. At the workload's power that is 1.6%, shared as 0.8% (9.6 mV) in the top and 0.8% in the partition. The drop in the chip's grid up to the taps lies outside this budget and is left to the chip's analysis. At the workload sign-off reports 163.7 mW for the top, with the partitions counted only as far as their Liberty views state it, and 36.09 mW for one partition (run P42). Both are estimates. Summed over both levels at 1.25 times that power, the drop is 3.70 mV on ``VDD``, 4.59 mV on ``VDD_CH`` and 9.39 mV on ``VSS`` (run P42).

Known limits
------------

The figures below are from run P42, release 2.1's layout (the README, Open items and known weaknesses).

================================ ==========================================================================================================
limit                            figure
================================ ==========================================================================================================
sign-off                         the partition gives SIGNOFF PASS; the top is not signed off (run P42: setup -0.619 ns in frame loop 2's divider, and a die area over its limit); release 1.1 (run P26) is the last signed-off release
map loading                      frame n + 2's grants go in before it is looked up while every channel takes samples at the sample rate and ``sym_ready`` stays 1; a stopped or stalled channel keeps its sealed bank, and the frames of that bank looked up meanwhile, on every channel, read its old grants (specification, Map and timing tables)
cells                            top 30,079 at synthesis against the estimate of 12,500 (ceiling 25,000), partition 18,472 against 16,000
outline                          the top's strip is sized at 52% of the grown synthesis, so the block is 4,639.68 x 1,549.80 um, over the die area of 7.09 mm2
power intent                     no installed tool reads the whole UPF; its names are checked against the netlists
metal fill                       none drawn
antennas                         the strict antenna deck finds two gate shapes in partition 2 at its pins at 201.1 against 200, on the top's wire to them (Left to the chip)
code set                         polynomial and start state not checked against the DOCSIS 2.0 text
surviving mutants                only timing that no port shows, unused reads, power-saving enables and registers that need no reset
================================ ==========================================================================================================

PHASE and FRAMES can be up to 10 ``ring_clk`` cycles old when read, and a BIST start written during a run begins 32 ``clk`` cycles after the run ends (interface manual).
