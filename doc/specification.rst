Specification
=============

Scrubwren-UTD is the upstream S-CDMA burst timing and despread core of a four-channel DOCSIS 2.0 cable headend receiver. Each of its four channels takes complex samples at two per chip, interpolates them to the frame's chip timing, despreads every interval against all 128 codes of the S-CDMA code set at three timing phases, and sends the despread symbols with an early-late timing metric for every code. The shared top maps each minislot to its modem, accumulates every modem's timing error in two tables, issues ranging reports, and closes a timing loop per channel that steers the interpolator from the frame's code-weighted mean error.

The block is built on IHP SG13G2 at 117.76 MHz, 23 clock cycles per chip of the 5.12 Mchip/s upstream. It has two levels: four copies of one hardened partition, ``channel`` (instances ``u_channel0`` to ``u_channel3``), on the switched supply ``VDD_CH``, and the top level, ``scrubwren``, on the always-on supply ``VDD``. The ports, the register ring and the outcome of every conflict are given in the interface manual (doc/interface.rst).

Channel data flow
-----------------

A channel receives a sample every 11.5 cycles on average, a chip every 23 cycles, and an interval of 128 chips every 2,944 cycles.

================ ============================================================================================
unit             function
================ ============================================================================================
``sample_in``    port register and a two-entry skid buffer; attaches the frame mark to the sample it came with
``farrow``       cubic Lagrange interpolator in Farrow form; one interpolant per input sample at the chip's phase
``chip_writer``  packs early, on-time and late I and Q of a chip into a 64-bit row of the chip buffer
chip buffer      ``RM_IHPSG13_1P_256x64_c2_bm_bist``, two halves of 128 rows, one interval each
``despreader``   pass sequencer, two-stage read broadcast and ``LANES`` despread lanes with code generators
``frame_writer`` rounds symbols, forms metrics and writes two entries per word of the filling frame buffer
frame buffers    two ``RM_IHPSG13_1P_512x64_c2_bm_bist``, one frame each
``frame_drain``  reads the full frame buffer in minislot order and sends one entry per cycle at most
``frame_ctrl``   frame and interval counts from the marks, half and buffer states, phase register
================ ============================================================================================

Frames
~~~~~~

The frame strobe marks, on each channel, the next sample that the channel accepts as sample 0 of a frame of K = ``mac_frame_len`` + 1 intervals. The mark, the frame's map bank and K travel with that sample through the sample port and into the partition. The frame takes samples 0 to 256K - 1 after its mark and then ends. Samples between frames still pass through the interpolator's window but give no chips. A mark that arrives while a frame is still taking samples is dropped, and the partition pulses ``mark_dropped``.

Code set
~~~~~~~~

The DOCSIS 2.0 S-CDMA code set (DOCSIS 2.0 Radio Frequency Interface Specification, S-CDMA spreader section) has 128 codes of 128 chips. Code 0 is 128 chips of +1. Codes 1 to 127 are cyclic shifts of one 127-chip maximal-length sequence, each extended with a final chip of +1. Distinct shifts of the sequence correlate to -1 and the extra chip adds +1, so all 128 codes are orthogonal.

The base sequence here comes from the recurrence b(n) = b(n - 1) xor b(n - 7), which is the polynomial x^7 + x^6 + 1, started with b(0) to b(6) all 1. A bit of 0 is a chip of +1 and a bit of 1 a chip of -1. Chip j of code k (k from 1 to 127) is the chip of b((j + k - 1) mod 127) for j from 0 to 126, and chip 127 is +1. The polynomial and start state have not been checked against the standard's own text, which was not available while this was written. The reference model checks orthogonality of the set as built.

Each lane steps a 7-bit Fibonacci register through the sequence. The register returns to its start state after the 127 steps of a pass, and chip 127 is taken as +1 without a step. Between passes the lane jumps its register by the difference of its code numbers, which is LANES div 3 or LANES div 3 + 1, by one of two fixed linear maps.

Interpolator
~~~~~~~~~~~~

The interpolator keeps a window of the latest samples. For the sample with index m it evaluates one interpolant between x(m - 2) and x(m - 1) at the fraction d = phase / 1024 of a sample, from the four samples x(m - 3) to x(m). The evaluation is exact integer arithmetic, the same for I and Q, with ``>>>`` an arithmetic shift right (rounding toward minus infinity):

.. code-block:: text

   k3 = -x(m-3) + 3 x(m-2) - 3 x(m-1) + x(m)
   k2 = 3 x(m-3) - 6 x(m-2) + 3 x(m-1)
   k1 = -2 x(m-3) - 3 x(m-2) + 6 x(m-1) - x(m)
   h2 = ((k3 * phase) >>> 10) + k2
   h1 = ((h2 * phase) >>> 10) + k1
   h0 = (h1 * phase) >>> 10
   y(m) = sat10(x(m-2) + ((h0 * 10923 + 32768) >>> 16))

The k are six times the Lagrange coefficients, and 10,923 / 65,536 is the nearest such fraction to 1/6. ``sat10`` limits to -512 and 511. At phase 0 the interpolant is x(m - 2). The window holds zeros after a channel reset.

With sample 0 of a frame at index m0, chip k of the frame has early value y(m0 + 2k - 1), on-time y(m0 + 2k) and late y(m0 + 2k + 1), all three evaluated at one phase: the value of the phase register when chip k starts, which is when sample 2k of the frame enters the interpolator. The late value of a chip is reused as the next chip's early value when the phase has not changed, and evaluated again when it has, so a chip never mixes two phases. The phase register resets to 512 and is loaded from ``phase`` whenever ``phase_valid`` is 1.

The datapath is shared by I and Q and evaluates two interpolants for each chip, so four evaluations per 23 cycles, and two more (early I and Q) on a chip after a phase change. Each evaluation takes three multiplies in a pipeline.

Chip buffer
~~~~~~~~~~~

A chip is one 64-bit row:

========= ====================
bits      value
========= ====================
9:0       early I
19:10     early Q
29:20     on-time I
39:30     on-time Q
49:40     late I
59:50     late Q
63:60     0
========= ====================

The row address is the half in bit 7 and the chip's index within its interval in bits 6:0. The half is a toggle that flips at the start of every interval written. It never restarts at a frame mark, so consecutive intervals always use different halves whatever the frame length.

Each half is free or full. It becomes full when the chip writer has written its 128th row, and free when the despreader has issued the last read of its last pass. The chip writer waits for the next half to be free before it writes chip 0 of an interval, and the wait stops the interpolator and then the sample port.

Despreader
~~~~~~~~~~

An interval is despread in P = ceil(384 / LANES) passes of 128 reads, rows 0 to 127 of its half. In pass p, lane j takes index i = p x LANES + j of the 384 code and phase pairs, code i div 3 and phase i mod 3 (0 early, 1 on-time, 2 late); lanes with i of 384 or more are idle. Each lane accumulates, in 17-bit two's complement that wraps, the I and Q values of its phase times its code's chip:

.. code-block:: text

   A_I(c, p) = sum over chips j of code_c(j) * X_I(p, j)      (mod 2^17)

The buffer has one port. A chip write that is pending takes one cycle from the pass, and the lost read travels down the broadcast pipeline as an empty slot that no lane accumulates. An interval therefore needs 128 x P + 128 cycles, 2,176 at 24 lanes, 2,688 at 20 and 1,664 at 32, against 2,944.

A read is registered at the macro, then again in each group of about six lanes, placed at that group. A lane selects 20 bits of its phase from the 60 with a 3-to-1 multiplexer.

``LANES`` is a parameter of ``channel`` from 20 to 32. It is set to 24, which gives the cell count nearest the plan's 16,000 per partition.

Symbols and metrics
~~~~~~~~~~~~~~~~~~~

For each code c of an interval the frame writer forms one entry from the on-time (P), early (E) and late (L) sums:

.. code-block:: text

   sym_i  = sat12((A_I(c, P) + 16) >>> 5)
   sym_q  = sat12((A_Q(c, P) + 16) >>> 5)
   mag(x) = abs(A_I(c, x)) + abs(A_Q(c, x))
   metric = sat8((mag(E) - mag(L)) >>> 4)

``sat12`` limits to -2,048 and 2,047 and ``sat8`` to -128 and 127. A positive metric means that the peak lies before the on-time instant.

An entry is 32 bits, ``sym_i`` in bits 11:0, ``sym_q`` in 23:12 and the metric in 31:24. A frame buffer word holds the entries of codes 2m (bits 31:0) and 2m + 1 (bits 63:32) of interval t, at address 8m + t. The drain reads the words in address order, skipping intervals beyond the frame's K, and sends the two entries of each word in turn. A frame buffer is free or full like a chip buffer half: the writer waits for a free buffer before the first entry of a frame, and the drain frees it after the frame's last entry.

Top-level functions
-------------------

Channel slices
~~~~~~~~~~~~~~

Each channel has a slice in the top above its partition: the sample path from the west edge (port register, one register slice with a skid buffer on runs over 2 mm), the isolation clamp on every partition output, the entry path to the east edge, the frame loop, the ring node, the BIST collar and the channel control. An entry from the partition is taken when the symbol path and the timing accumulator can both take it, and the frame loop sees every entry taken.

Frame loop
~~~~~~~~~~

The frame loop of a channel accumulates over every entry of a frame the weight w = abs(sym_i) + abs(sym_q) and the weighted error w x metric:

.. code-block:: text

   W = sum of w                  (23 bits)
   E = sum of w * metric         (31 bits, two's complement)
   q = trunc((E * 256) / W)      toward zero, saturated to 16 bits; 0 when W is 0
   delta = (q * GAIN) >>> 12
   phase = clamp(phase - delta, 0, 1023)

On the frame's last entry, with CTRL.loop_on at 1, the loop sends the new phase to the partition. With CTRL.loop_on at 0 the loop keeps its phase, and FRAMES does not count. Its own copy of the phase resets to 512 with the channel.

The loop's latency is held to 12 cycles from the partition's output register holding the frame's last entry to the interpolator's phase register holding the new phase. It takes 11:

===== ========================================================================
cycle step
===== ========================================================================
0     last entry in the partition's output register
1     top input register after the clamp; weight sum closed
2     weighted error closed, multiply and add in one carry-save tree
3-7   divider, three quotient bits a cycle (a radix-4 and a radix-2 step)
      on a carry-save remainder; the filter's product is built group by group
8     loop filter's last group, clamp and the top's phase register
9     top output register to the partition
10    partition input register
11    interpolator phase register
===== ========================================================================

The divider loads E div 128 as a signed remainder, so its digits give floor(256 E / W) + 2^15, and the filter corrects the offset and the rounding toward zero. E always fits in 30 bits, since K is at most 8 and a symbol at most 2,048, and q lies between -32,768 and 32,512, so the saturation to 16 bits never acts. An RTL assertion fails a simulation whenever the count from the last entry's handshake at the partition's output exceeds 12. A stall of the entry stream by ``sym_ready`` or by the timing accumulator is contention and is not counted, since the count starts at that handshake.

Map and timing tables
~~~~~~~~~~~~~~~~~~~~~

The map (``RM_IHPSG13_1P_512x16_c2_bm_bist``) holds one 16-bit entry per bank, channel and minislot at address {bank, channel, minislot}: bit 15 granted and bits 9:0 the modem. Frame n is looked up in bank n mod 2, and the MAC loads frame n + 2's grants while frame n + 1 runs and frame n drains. A frame's grants are therefore kept from the MAC only from the next frame strobe, from which the MAC may write that bank again, until the timing accumulator has taken the frame's last entry on every channel. Each channel's slice follows its frames at the sample port: a frame whose marked sample the port accepted in or before the cycle of a later strobe (``mac_frame`` at 1) is sealed by that strobe, and a bank is in use while any channel has a sealed frame of it that the accumulator has not finished. A map write to a bank in use waits. A word that the port took while its bank was free, in or before a strobe's cycle, is written for the frames before that strobe, and a word that waits is written once no sealed frame of its bank is still draining. While every channel takes samples at the sample rate and ``sym_ready`` stays 1, frame n drains while frame n + 1 runs or soon after, so the MAC's words for frame n + 2 go in before frame n + 2 is looked up, at every lane count and whatever the lengths of frames n and n + 1. No time-out frees a bank: a channel whose samples stop within a frame, or whose symbols ``sym_ready`` holds back, keeps that frame's bank once it is sealed, until it drains or is held (CTRL.hold). The words for the bank wait meanwhile, so the frames of that bank that are looked up before then, on every channel, read the grants that the bank held. The entries that a channel's slice had taken before a clear keep their bank in use until the accumulator has looked them up.

Two timing tables (``RM_IHPSG13_1P_512x64_c2_bm_bist``) hold one 64-bit word per modem, table (modem mod 2) at address modem div 2: bits 31:0 the error sum in two's complement, and bits 47:32 the count of entries. A word is cleared when its count reaches REPORT_COUNT, at most 256, so neither field can overflow, and the report's 22-bit sum never saturates.

The timing accumulator can take an entry from every channel in each cycle. It looks up each minislot (code div 2) of a channel's stream once, in the bank that travels with the entry, and looks up the next minislot while the channel's entries of the current one come in, up to minislot 63. A looked-up minislot serves only entries of its own bank and minislot. The channels take the map's port in turn, after the MAC's writes. Entries of granted minislots with the same modem that follow each other in one channel's stream form a run, ended by an entry of another modem or not granted, or by the frame's last entry. At the end of a run its update, the run's metric sum and entry count for the modem, joins a queue of four, which takes one update a cycle from the channels in turn, starting after the channel served last. A channel stops taking entries only when a run of its own ends while its last update still waits for the queue. Each table takes one update every two cycles: a read, then the write, which adds the update to the modem's word. When the new count reaches or passes REPORT_COUNT, the accumulator issues a report with the sum saturated to 22 bits and clears the word. Three reports can wait behind the port register, and a table read waits until every report that it and the updates in flight may raise has a register.

A channel's clear (``rst_n`` aside, its hold or a ring reset) reaches the accumulator only through the channel's slice, as a drop mark behind the entries that the slice had already taken from the partition. Those entries are applied as usual, so a run that one of them ends is applied, and the mark then drops the run left open and any minislot looked up ahead. One mark follows each clear, and the slice takes no entry from the partition until it has gone. The cut frame frees its bank with the clear, and its entries taken after that still hold the bank until the accumulator has taken them. No register of the accumulator, the map port or the map macro's inputs reads the clear, so a ring reset asserted between ``clk`` edges cannot leave the update queue's count, index and slots disagreeing. ``make test-clear-window`` asserts the ring reset at every 20 ps offset across a ``clk`` edge with a skew taken from run P20 and mixes, at the edge inside the window, the next states that each register group of the accumulator and the map port takes with and without the clear (tests/rtl/clear_window_check.sv).

Register ring
~~~~~~~~~~~~~

The ring is a chain of five nodes on ``ring_clk``, one register stage each, between an input and an output register at the southwest corner. Each channel node sits in its slice, and the global node beside the BIST sequencer. Control bits cross to ``clk`` through two-stage synchronizers. GAIN and the BIST start cross as qualified transfers whose enable is synchronized. Status bits come back through two-stage synchronizers, and PHASE and FRAMES as a qualified transfer with an acknowledge (below).

The ring reset also clears the ``clk`` side's synchronizers of CTRL and the BIST request directly, so that a ring reset holds the channels within 3 ``clk`` cycles, and its release is asynchronous to ``clk``. Each of these synchronizers resets to the value that its source holds in the ring reset, and the source is cleared by the same reset. No source changes before the first ``ring_clk`` edge after the release, 50 ns later, while the release reaches the ``clk`` side within one ``clk`` period (the constraints' bound on every ``ring_clk`` to ``clk`` path). Wherever the release takes effect, each stage therefore has its input equal to its output, and the release can neither make a stage metastable nor change a synchronizer's output. A check that wraps the testbench, since the testbench itself stays outside the design, watches these synchronizers in every run of the bench at each ``clk`` edge in the ring reset and at the first three after its release (``make test-ring-release``, part of the test command). In the bench run ``reset_min`` (38 releases) the earliest input change comes 42 ``clk`` edges after a release, and in the bench run ``bist`` 36. In ``test_mode`` the ring runs on ``clk`` and both sides take the reset port directly, so the crossing does not arise.

========================= ========================== ======= ==========================================
``clk`` synchronizer      source on ``ring_clk``     reset   first change of the source after the release
========================= ========================== ======= ==========================================
CTRL, per channel         CTRL                       0x0F    the first CTRL write
BIST start request        BIST request               0       a write of 1 to BIST_CTRL bit 0
========================= ========================== ======= ==========================================

The ring reset does not clear GAIN or REPORT_COUNT. Its assertion is asynchronous to ``clk`` and reaches each bit of a register at a different time, so a ``clk`` edge between those arrivals would load a copy that the ring never held. The reset clears their stable flags instead, and each register takes its reset value at the second ``ring_clk`` edge after the release, with its stable flag back at 1 at the third. A write cut by the assertion can leave the register undefined until that reload, and no copy loads it in that time. The ``clk`` side's synchronizers of the two stable flags are reset by ``rst_n``, like the copies that they enable, so that each enable falls only at a ``clk`` edge, two or three ``clk`` cycles after its stable flag and at least 50 ns before its source can change. A ring reset that cleared them directly would drop the enable to each bit of a copy at a different time, and in the ``clk`` edge where the copy takes a new value it would load a mix of the old and new values. A test wraps the top with the arrivals that run P20 measured and asserts the ring reset at every offset from a ``clk`` edge, in steady state and as a copy takes a new value (``make test-reset-window``, part of the test command). An RTL whose ring reset clears the registers and their synchronizers fails it (runs/reset_windows.rst).

PHASE and FRAMES come back as a qualified transfer with an acknowledge. The frame loop samples bits 9:2 of its phase and its frame count into a register every ``clk`` cycle, and a second register holds the sample before. A status register without reset takes the sample when the two agree, when it differs from the status or a ring reset has ended since the last load, and when the ring node has acknowledged the last load. The load flips the status toggle, the ring node copies the status at the second or third ``ring_clk`` edge after it, and its ``toggle_seen`` register, which records the copy, returns to ``clk`` through a synchronizer in the frame loop. The status therefore never changes while a copy is pending. ``rst_n`` clears the phase and frame count asynchronously, and the channel clear, which either reset can change between ``clk`` edges, clears them synchronously. Either can leave a mix of old and new bits in them, for the few ns in which the assertion reaches the bits (up to 1.5 ns between the bits of one word at the slow corner in run P20) or for the one cycle after a clear that arrived between edges. A mix is never sampled at two successive ``clk`` edges, so it never reaches the status. The samples, the status and the synchronizer run on the frame loop's gated clock, which stays on while the samples differ, while the status differs from them or is to be sent again, while a load waits for its acknowledge and while the ring is in reset. ``rst_n`` holds the clear's edge register at 0 while the clear is 1, so the clock runs through that reset too. The comparisons that keep the clock on are registered at each edge for the samples and the status as they will be after it, so that the clock gate's enable stays short. While the ring reset, seen through the same synchronizer, is asserted, the ring node's copy registers are held in reset, so the toggle is held at 0 and the status is sent again after the release. A change reaches the ring's copy within 10 ``ring_clk`` cycles: up to 4 for a copy already pending, 3 ``clk`` cycles for its acknowledge and the double sample, and 4 for its own copy. ``make test-reset-window`` asserts ``rst_n`` at offsets after a frame loop update and across the copy edge with run P20's arrivals (tests/rtl/status_window_check.sv, PHASE and FRAMES half), which fails when the ring copies the phase and frame count directly.

Channel control
~~~~~~~~~~~~~~~

The channel control of each channel drives the partition's clock gate, its synchronous reset and its clamp enable from the ring's CTRL bits. The channel reset is ``rst_n``, CTRL.hold, a ring reset or a BIST run that tests the channel, and it resets the partition and the channel's registers in the top: the sample path, the symbol path, the frame loop and the slice's map bank counts. The slice's entry register, its pending entry for the timing accumulator and the drop mark are on ``rst_n`` alone, so that the entries already taken are still applied (Map and timing tables). It also forces the channel's ``smp_ready`` port register to 0 directly. During either reset a channel is isolated, held and clocked. The order rules of the interface manual (Channel power) are kept by two registers: the effective hold follows hold or isolate or the effective isolate, and the effective isolate may change only while the effective hold is 1.

Memory BIST
~~~~~~~~~~~

A central March C- sequencer drives five collars: one above each partition for its three macros, and one for the top's three. A collar expands the data background to 64 bits, drives the macros' BIST ports and compares the read data. The sequencer tests macro slot 0 (chip buffers and map), then slot 1 (frame buffers 0 and table 0), then slot 2 (frame buffers 1 and table 1), each over 512 addresses. A chip buffer takes no access at addresses of 256 and above. The march is up(w0), up(r0, w1), up(r1, w0), down(r0, w1), down(r1, w0), up(r0), with all-zero and all-one words. A channel marked powered is held in reset with its clock on and isolation off for the run, and the partition's BIST path registers are not on that reset. A channel marked unpowered is skipped and reported as not tested.

The ring copies the results at the third ``ring_clk`` edge after ``done`` rises. ``rst_n`` does not reset the sequencer's tested flags, its channel enables or the collars' fail flags, which a run's start loads and clears. An ``rst_n`` assertion just before that edge drops ``done`` while the copy is pending, and its arrival at each flag would otherwise differ by up to 4 ns (run P20), so that the copy could take tested and fail flags that were never held together. The channel enables act only while the sequencer is busy. ``make test-reset-window`` asserts ``rst_n`` at offsets after ``done`` rises and across the copy edge with run P20's arrivals (tests/rtl/status_window_check.sv, BIST half), which fails when ``rst_n`` resets those flags. A start written while a run is busy waits until ``done`` has been high for 32 ``clk`` cycles (272 ns), longer than the ring takes to copy the results (at most 4 ``ring_clk`` cycles, 200 ns), so the next start, which clears the fail flags and loads the tested flags, never meets that copy. ``done`` and its age count are therefore on the free clock. The sequencer takes the synchronized request through two more registers and CTRL.powered through three, all on ``rst_n``. The start then changes only at ``clk`` edges although the ring reset clears both synchronizers directly, and a run that starts as a ring reset arrives takes CTRL.powered from before the reset, since the powered flags trail the request by one cycle. The same test's last case writes a start while a run is busy and checks that the ring holds the first run's results when the second starts, which fails when a queued start does not wait.

Clocks and modes
----------------

========== ========== ========== =========================================================
mode       ``clk``    ring_clk   case analysis
========== ========== ========== =========================================================
func       8.49 ns    50 ns      ``scan_en`` 0, ``test_mode`` 0, isolation enables 0
chanoff    8.49 ns    50 ns      as func, every isolation enable 1, every partition clock gate off
shift      40 ns      unused     ``scan_en`` 1, ``test_mode`` 1
========== ========== ========== =========================================================

``clk`` and ``ring_clk`` are asynchronous. Every crossing passes through a synchronizer wrapper or a qualified transfer whose enable is synchronized.

Full scan is inserted by the flow and every chain shifts on ``clk`` at 25 MHz: four chains in each partition, four in the top's ``clk`` domain and one through the ring's registers, which the test clock mux clocks from ``clk`` when ``test_mode`` is 1. No chain crosses a power domain, and none ends on a synchronizer's first stage or on a register that feeds another clock domain. In ``test_mode`` isolation is forced off, partition clock gates on and partition resets inactive, and both reset synchronizers pass their reset port straight through. Clock gates are ``sg13g2_slgcp_1`` cells behind a wrapper, with their test enable on ``scan_en``: the partition clocks, the lane array, the interpolator, the frame loops, the timing accumulator and the BIST sequencer are gated.

The slew at every pin of a clock tree must stay within 0.3 ns at every corner, and the SDC of every mode sets it as the clock-path maximum transition. The limit is set from the slow Liberty of the kit. Between input slews of 0.1 and 0.3 ns the delay of ``sg13g2_buf_8`` and ``sg13g2_buf_16`` and the clock-to-output delay of ``sg13g2_dfrbpq_1`` and ``sg13g2_sdfrbpq_1`` rise by about 38 ps per 100 ps of input slew, and from 0.3 to 0.5 ns by about 25 ps. The table gives the later of rise and fall. A leaf buffer and its registers at the limit are therefore about 0.15 ns later than with a 0.1 ns clock, which is a fifth of the 0.7 ns skew budget, and at 0.5 ns they would be 0.25 ns later. With the tree's clusters of eight sinks and 100 um between buffers, a buffer drives about 37 fF (eight 2.7 fF clock pins and 100 um of clock wire at 0.145 fF/um), where ``sg13g2_buf_8`` gives an output slew of 52 ps and ``sg13g2_buf_16`` 39 ps. The limit is therefore reached only where a cell drives a long wire or a large load. An ``sg13g2_slgcp_1`` clock gate reaches 0.3 ns at 46 fF, so a gate that drives a partition's clock pin or more than one cluster needs a buffer beside it.

===================================== ======= ======= ======= =======
slow corner delay (ps) at input slew  0.1 ns  0.2 ns  0.3 ns  0.5 ns
===================================== ======= ======= ======= =======
``sg13g2_buf_16``, 20 fF              141     183     216     265
``sg13g2_buf_8``, 40 fF               158     201     235     285
``sg13g2_sdfrbpq_1`` CLK to Q, 5 fF   348     389     423     473
``sg13g2_dfrbpq_1`` CLK to Q, 5 fF    305     347     382     435
===================================== ======= ======= ======= =======

Power domains
-------------

The top, its clamps and the ranging state run on ``VDD``. The four partitions run on ``VDD_CH``, which the board switches off at low traffic. Both rails are 1.2 V. The clamps are AND gates of the kit behind the ``iso_and`` wrapper, in the top on every partition output, enabled by the channel control. The power sequences are in the interface manual (Channel power).

Pipelines and budgets
---------------------

An SRAM gives read data 6.4 to 6.6 ns after its clock at the slow corner, which leaves about 1.1 ns of the 8.49 ns period after 5% derate, 0.24 ns uncertainty and setup. Every SRAM output therefore goes straight into a register placed at the macro's pins, and no macro is clocked later than its capture registers.

Every partition port is driven by a register or goes to one, with at most a clamp between it and the top's register, and the top registers every block port at its edge. Port budgets outside the block count from the mean clock arrival at the port registers.

=========== ============ =============================================
interface   edge         budget outside the block
=========== ============ =============================================
``smp_``    west         3.3 ns both ways
``mac_``    north        4.1 ns both ways
``rng_``    north        4.1 ns both ways
``sym_``    east         3.7 ns both ways
ring        southwest    20 ns each way, on ``ring_clk``
scan        southwest    8 ns each way at 25 MHz in shift
=========== ============ =============================================

The scan budget is 20% of the shift period. The despread of an interval must end before the next interval is complete, and a frame's first entry must leave within 2,944 cycles of the frame's last sample.

Floorplan
---------

The block is a rectangle of about 3:1. The four partitions sit in a row along the south edge with channels of 20 um between them, and the top's strip runs along the north edge. The channels hold power spines and no cells. The east margin of 20 um holds a spine. The west margin of 40 um holds a spine and, clear of the partition's keep-out, a column of rows 22 um wide that carries the clock trunk's buffers and the repeaters of the southwest corner's ports up to the strip, and no logic. Utilization is standard cells plus macros over the area where the level's cells can be placed: the partition's core, and for the top the strip alone. Macros have a 10 um halo and the partitions a 10 um keep-out in the top. Macros are placed in R0 or MX only.

================================ =================================================
item                             value
================================ =================================================
partition cells at synthesis     16,000 cells, 0.28 mm2, and 0.393 mm2 of macros
partition outline at 54%         1.25 mm2, about 1,035 x 1,205 um
top cells at synthesis           12,500 cells, 0.22 mm2, and 0.345 mm2 of macros
top strip at 52%                 1.09 mm2, about 4,240 x 257 um
block                            about 4,240 x 1,462 um (2.9:1)
================================ =================================================

These estimates were recomputed from the first synthesis. The outline below is fixed at RTL freeze. Cells and areas are counted at synthesis without the buffers that abc inserts, and each level's core is sized from them at its starting utilization.

The partition's core is as wide as its macro stack (784.48 um) plus a column of 165 um each side, and as tall as 54% needs. The top's block is four partitions, three channels and the two margins wide, and its strip is as tall as 52% of that width needs, in whole rows, above the partitions' keep-out. The width of the partition's columns sets the block's aspect ratio. At a fixed area a wider partition is shorter, and a wider block needs a shorter strip, so the ratio rises quickly with the partition's width W: the block is 4 W + 120 um wide and about 1.34 mm2 / W + 340 um tall. Columns of 125 um (W = 1,050.24 um), enough for the traffic between the frame band and the north, with side margins of 20 um, gave 4,301.28 x 1,640.52 um (2.62:1). Columns of 165 um (W = 1,129.92 um) give 3.05:1, and the block stays within a die area of 7.09 mm2.

================================ ======================================== ========================================
item                             partition (``channel``)                  top (``scrubwren``)
================================ ======================================== ========================================
cells at synthesis               18,472                                   25,843
cell area at synthesis           309,268 um2                              421,117 um2
macro area                       393,385 um2 (3 macros)                   345,514 um2 (3 macros)
core                             1,114.56 x 1,168.02 um                   strip 4,624.32 x 321.30 um
utilization at sizing            54.0% of the core                        51.6% of the strip
die                              1,129.92 x 1,183.14 um (1.337 mm2)       4,639.68 x 1,523.34 um (7.068 mm2, 3.05:1)
================================ ======================================== ========================================

The top's strip is snapped up to whole rows, which left it at 51.6% at RTL freeze. The top's RTL has grown since, so the strip, sized at 52% of the present synthesis, is 92 rows tall and the block 4,639.68 x 1,549.80 um, over the die area of 7.09 mm2 (README, open items). The strip starts 1,194.48 um above the south edge, the first row above the partitions' 10 um keep-out.

In a partition the three macros are stacked along the south edge and centred: frame buffer 1 at the bottom with pins facing north, frame buffer 0 above it with pins facing south across a band of 72 um that holds the frame writer, the drain and the read registers of both, and the chip buffer above them with pins facing north. The broadcast registers and the lane array fill the area above the chip buffer. The sample port, interpolator and output port logic sit at the north-west. All signal pins and the clock pin lie in one group at the west end of the north edge: samples, control, BIST, outputs and scan. The columns of 165 um each side of the macro stack carry the traffic between the frame band and the north.

The top's strip carries the port registers, the channel slices above each partition's pin group, the timing accumulator and the clock trunk. The top's three macros lie along the north edge of the strip with pins facing south, each above the pin-free east part of a partition: the timing tables above partitions 1 and 2 and the map above partition 3, with the timing accumulator between the tables. The band of about 120 um under each top macro holds its read and write registers. The test clock mux, which the placer pulls toward the ``ring_clk`` port, is fixed on the strip's bottom row, since the column in the west margin is kept for buffers and repeaters.

Clock distribution
------------------

``clk`` enters at the southwest corner. A ``sg13g2_buf_16`` beside the port drives the trunk up the column of rows in the west margin, buffered at most every 550 um, to the strip's bottom row. Along that row it is buffered to the centre of the four partition clock pins (about 1,750 um from the west edge, not the strip's centre, since each partition's pins sit at its west end), and from there a balanced binary trunk reaches four taps, one at each partition's clock pin. The trunk's nets are routed at the default width: a rule of double width and spacing was tried, but the global router dropped it on seven of the nets to ease congestion, and the detailed router's repair round then broke their connectivity. Each partition's clock gate stands beside its pin on its tap and drives only a ``sg13g2_buf_16``, which drives the partition's clock pin, since the gate's single drive strength took 0.83 ns and a 0.9 ns slew into the pin's load.

Inside the partition a ``sg13g2_buf_16`` at the clock pin drives the tree's root and a branch of its own to the band between the frame buffers, buffered every 250 um down the west column. A branch of the tree from the lane array reached the band only across the chip buffer and frame buffer 0, 0.4 ns after the rest. The tree builder balances the clock gates against each other but not the trees below them, which differed by up to 0.7 ns, so every gated tree gets a root buffer of its own, fed from nearer the root where its tree is deep. Every gated tree and the band are then padded with delay cells to the mean arrival of the ungated registers at the slow corner.

The top's registers hang on local trees from the tap nearest each of them, one ungated tree and one tree behind each clock gate. Each tree's root is padded with delay cells so that its registers' mean arrival meets the arrival at its partition's clock pin plus the partition's own mean latency from its clock pin to its registers, which the partition's views record for each corner. The ring's registers lie along the whole strip, so their tree behind the test clock mux is long. The mux therefore takes ``clk`` from the strip's entry, ahead of the taps, and its root is padded like the others, so that in shift the ring's registers are clocked with the rest of the top. Every SRAM is clocked from the tree 0.9 ns ahead of the registers that capture its read data. The top's registers spread along the strip, so the tree builder can leave a buffer whose loads lie far apart: one net of 976 um reached 0.318 ns of slew once routed. Where a tree buffer's farthest load is more than 600 um away, a copy of the buffer on the same input takes the loads beyond 300 um and stands halfway between the buffer's own driver and them, and a buffer whose loads all lie that far moves there itself. Insertion delay (limit 5.1 ns) and skew across the block (limit 0.7 ns) are measured on the routed levels by the project's flat timing script.

Hold is repaired at the slow and fast corners on the flow's constraints, which leave ``scan_en`` and ``test_mode`` free, and, at the top, in a further round on the constraints of shift, in which the test clock mux puts the ring's registers on ``clk``. Each round first reads the extracted parasitics for nets within a tenth of a slew or load limit. A weak driver of such a net is replaced by ``sg13g2_buf_8``, or given one beside it, and a net that already has a strong driver gets a repeater halfway along its run, which at the top goes up the west margin and along the strip. In the first round at the top, a diode is also placed beside every gate input whose antenna ratio, as the router counts it, is above 70% of its limit, because the kit's stricter deck counts a diode only from the layer that joins it and, at the memories' pins, read up to 1.33 times the router's ratio. A last round at the top checks slew and load again on the flow's constraints and repairs nothing else, because the reroute of the shift round can lengthen a net after its check (a memory address net grew from 91 to 126 fF that way).

The top's routed and repaired database then takes an ECO stage for two faults that the earlier stages cannot see. The chains are stitched by location after global placement, so a chain can end on a register that feeds a synchronizer, which then also reaches the scan output. In that case the nearest register before it that feeds no other domain and is no synchronizer's first stage moves to the end of the chain. A clock net whose slew at the flow's extraction is above 0.27 ns (nine tenths of the limit) and which drives no memory gets a ``sg13g2_buf_16`` halfway between its driver and its loads. Hold is then repaired on the flow's constraints and, in a round of its own, on those of shift, and a last round checks slew and load again.

Power grid
----------

Partitions tie their Metal1 rails to vertical TopMetal1 straps (3.28 um at a 30 um pitch), which carry the supply pins. Horizontal Metal5 straps (2.2 um, one pair every eight rows) join the TopMetal1 straps at every crossing. Each Metal5 strap is centred on a row, so that the rails' via stacks to TopMetal1 stand clear of it. Metal5 straps also cross each SRAM's Metal4 supply pins. The top owns TopMetal2. Over each partition a vertical TopMetal2 ``VDD_CH`` spine runs through the partition's centre with its tap at its middle, and horizontal fingers leave it east and west. A TopMetal1 ``VDD_CH`` bar in the keep-out band above the partitions joins the four spines, so that the rail is one net before the board ties its taps. Vertical ``VSS`` spines run over the partition edges and channels from the south edge to the strip, with ``VSS`` fingers between the ``VDD_CH`` fingers. In the strip TopMetal2 carries ``VDD`` and ``VSS`` straps over the top's own Metal1 rails and TopMetal1 straps: 10 um wide and 10 um apart, a pair every 40 um, nine of ``VSS`` and eight of ``VDD``, since the last ``VDD`` strap would cross the strip's top edge. Each runs the strip's width beside its neighbours, so the SG13G2 Layout Rules (TopMetal2, TM2.bR) want at least 5 um between them. The trunk's column has rails and a TopMetal1 pair of its own, which continue the strip's first pair. ``VDD`` enters at six taps on the north edge, ``VDD_CH`` at four (one over each partition) and ``VSS`` at six, three on each long edge.

Static IR drop is limited to 2% at 1.25 times the workload's power, so to 1.6% at the workload's power, shared as 0.8% in the top and 0.8% in the partition.
