Interface
=========

Scrubwren-UTD is seen from outside through six groups of ports on one clock, ``clk``, and the register ring on ``ring_clk``. This manual gives what is visible at those ports and in the ring's registers, and what happens wherever two requests can meet on one address or resource. The arithmetic behind the data is in the specification (Arithmetic).

Conventions
-----------

Every stream port is a valid/ready handshake. A transfer happens at a rising edge of ``clk`` at which valid and ready are both 1. A source raises valid without waiting for ready, and holds valid and its data steady until the transfer. A sink may raise or lower ready at any time. Ready may depend on nothing but registers. Buses of the four channels are packed, channel c in the bits ``[W*c + W-1 : W*c]`` of a bus of W bits per channel.

No port accepts a transfer while the logic behind it is in reset, and no output stream offers one. During a reset every valid and ready output is 0.

Top-level ports (``scrubwren``)
-------------------------------

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

============== ===== ===== ===========================================================
port           dir   width description
============== ===== ===== ===========================================================
clk            in    1     117.76 MHz system clock
ring_clk       in    1     20 MHz ring clock, asynchronous to ``clk``
rst_n          in    1     reset of the ``clk`` domain, active low, asynchronous assert
ring_rst_n     in    1     reset of the ``ring_clk`` domain, active low, asynchronous assert
test_mode      in    1     1 in scan test; 0 in use
scan_en        in    1     scan shift enable
scan_in        in    21    chain inputs (see below)
scan_out       out   21    chain outputs
============== ===== ===== ===========================================================

Chains 0 to 15 are the partitions' chains, chain 4c + k being chain k of channel c. Chains 16 to 19 are the top's ``clk`` domain and chain 20 holds the ring's registers. Every chain shifts on ``clk`` with ``test_mode`` and ``scan_en`` at 1.

Samples (west edge)
~~~~~~~~~~~~~~~~~~~

============== ===== ===== ===========================================================
port           dir   width description
============== ===== ===== ===========================================================
smp_valid      in    4     sample offered, per channel
smp_ready      out   4     sample accepted, per channel
smp_i          in    40    in-phase sample, 10-bit two's complement per channel
smp_q          in    40    quadrature sample, 10-bit two's complement per channel
============== ===== ===== ===========================================================

Each channel takes samples at two per chip. The sustained rate is one sample per 11.5 cycles, and a channel accepts up to one sample per cycle while it has room. ``smp_ready`` of a channel is 0 while the channel is in reset (``rst_n``, or its hold from the ring), while it is isolated, and once the interpolator's input buffer is full because the chip buffer has no free half (see Flow control).

MAC map port and frame strobe (north edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============== ===== ===== ===========================================================
port           dir   width description
============== ===== ===== ===========================================================
mac_map_valid  in    1     map write offered
mac_map_ready  out   1     map write accepted
mac_map_data   in    32    map write word
mac_frame      in    1     frame strobe, one cycle per frame
mac_frame_len  in    3     intervals in the frame minus one, read with the strobe
============== ===== ===== ===========================================================

The map word is laid out as follows.

========= ======== ====================================================
bits      field    meaning
========= ======== ====================================================
31        granted  1 if the minislot is granted to a modem
30:26     (zero)   ignored
25:16     modem    modem number, 0 to 1,023
15:9      (zero)   ignored
8         bank     map bank (the parity of the frame that will use it)
7:6       channel  channel 0 to 3
5:0       minislot minislot 0 to 63
========= ======== ====================================================

The frame strobe starts a frame on every channel. Frames are numbered from 0 after ``rst_n``, and frame n uses map bank n mod 2. A strobe at either of the first two ``clk`` edges after ``rst_n`` is released has no effect, and every later strobe counts as a frame, whether or not a channel drops its mark. At the strobe each channel that is not in reset records a mark with the frame's bank and length, and the first sample that the channel accepts in a later cycle is sample 0 of that frame. A frame has ``mac_frame_len`` + 1 intervals of 128 chips, so 256 samples per interval.

The MAC loads frame n + 2's grants into bank n mod 2 from the cycle after frame n + 1's strobe, and from the cycle after frame n + 3's strobe it offers no further word of frame n + 2 (a word already offered stays until it is taken). A word of frame n + 2 that is taken after that strobe, or still waits at it, is written only once frame n + 2 has drained, and the words behind it wait for it. A bank is in use from a strobe until the timing accumulator has taken the last entry, on every channel, of each frame of that bank whose marked sample was accepted in or before the strobe's cycle. ``mac_map_ready`` is 0 in the second cycle after ``mac_frame`` is 1. A word taken while its bank is free is written in the next cycle, and if it was taken in or before a strobe's cycle, it is written for the frames before that strobe. A word that waits is written once no sealed frame of its bank is still draining. A frame is looked up in its bank as it drains, so frame n + 2 is looked up in the words written for it once frame n has drained. That needs every channel to take samples at the sample rate with ``sym_ready`` at 1: a channel whose samples stop within a frame, or whose symbols are held back, keeps its bank until it drains or is held, and the frames of that bank that are looked up meanwhile, on every channel, read the grants that the bank held.

Ranging reports (north edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============== ===== ===== ===========================================================
port           dir   width description
============== ===== ===== ===========================================================
rng_valid      out   1     report offered
rng_ready      in    1     report accepted
rng_data       out   32    report word
============== ===== ===== ===========================================================

========= ========== ==================================================
bits      field      meaning
========= ========== ==================================================
31:22     modem      modem number
21:0      error sum  sum of the modem's metrics since its last report, two's complement, saturated
========= ========== ==================================================

Symbol streams (east edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~

============== ===== ===== ===========================================================
port           dir   width description
============== ===== ===== ===========================================================
sym_valid      out   4     entry offered, per channel
sym_ready      in    4     entry accepted, per channel
sym_i          out   48    on-time in-phase symbol, 12-bit two's complement per channel
sym_q          out   48    on-time quadrature symbol, 12-bit two's complement per channel
sym_metric     out   32    early-late metric, 8-bit two's complement per channel
sym_code       out   28    code 0 to 127, 7 bits per channel
sym_interval   out   12    interval within the frame, 3 bits per channel
sym_last       out   4     1 on the frame's last entry
============== ===== ===== ===========================================================

A frame of K intervals leaves as 128 x K entries in minislot order. Minislot m holds codes 2m and 2m + 1. For m from 0 to 63, for interval t from 0 to K - 1, the entry of code 2m comes before that of code 2m + 1. Every code is sent, granted or not.

Register ring (southwest corner)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============== ===== ===== ===========================================================
port           dir   width description
============== ===== ===== ===========================================================
ring_in_data   in    8     ring byte in, on ``ring_clk``
ring_in_frame  in    1     1 on a packet's first byte
ring_out_data  out   8     ring byte out, on ``ring_clk``
ring_out_frame out   1     1 on a packet's first byte
============== ===== ===== ===========================================================

Flow control
------------

A channel's chip buffer holds two intervals, and its two frame buffers hold one frame each. Every half and every frame buffer is either free or full. The chip writer waits for a free half before it writes the first chip of an interval, and the despreader frees a half when its last pass has read it. The frame writer waits for a free frame buffer before it writes the first entry of a frame, and the drain frees it when the frame's last entry has left. A wait stops the interpolator and then the sample port, so ``smp_ready`` falls and no sample is lost or overwritten.

An entry leaves a partition only when both the symbol port path and the timing accumulator can take it, so ``sym_ready`` at 0 stops that channel's metrics too, after the timing accumulator has taken up to three entries beyond the last one transferred at ``sym_*`` (two on channel 3). The timing accumulator stops a channel only at the end of one of its runs while its update queue is full, and that stops the channel's symbols. The frame loop takes every entry without a wait.

Throughput: with ``sym_ready`` at 1 and ``rng_ready`` at 1, a channel sustains samples at one per 11.5 cycles indefinitely. While samples arrive at no more than one per 11.5 cycles, the first entry of a frame leaves at most 2,944 cycles after the frame's last sample was accepted.

Register ring
-------------

Packets
~~~~~~~

A packet is two bytes on consecutive ``ring_clk`` cycles: a header with ``ring_in_frame`` at 1, then a data byte with ``ring_in_frame`` at 0. Outside packets ``ring_in_frame`` is 0 and the data is ignored.

========= ======== ======================================================
bits      field    meaning
========= ======== ======================================================
7         read     1 read, 0 write
6:4       node     0 the global node, 1 to 4 channels 0 to 3; 5 to 7 match nothing
3:0       register register within the node
========= ======== ======================================================

The ring passes every byte through five nodes in order (global, channel 0 to channel 3) and leaves ``ring_out_`` exactly 7 ``ring_clk`` cycles after it entered. A write stores the data byte in the addressed register and the packet leaves unchanged. A read leaves with the data byte replaced by the register's value. A packet addressed to nodes 5 to 7 leaves unchanged. A header followed by another header is dropped with no effect. Packets may follow each other with no gap. A write to a read-only or missing register has no effect, and a read of a missing register returns 0. Bits that no field names read as 0, and writes to them have no effect.

Global node (node 0)
~~~~~~~~~~~~~~~~~~~~

==== ============= ====== ======= ==============================================================
reg  name          access reset   fields
==== ============= ====== ======= ==============================================================
0    ID            r      0x5C    block identity
1    BIST_CTRL     rw     0x00    bit 0 start: write 1 to start a BIST; reads 1 until the BIST has started
2    BIST_STATUS   r      0x00    bit 0 done, bit 1 busy, bit 2 pass (every tested macro passed)
3    BIST_FAIL0    r      0x00    fail flags of macros 0 to 7
4    BIST_FAIL1    r      0x00    fail flags of macros 8 to 14 in bits 6:0
5    BIST_TESTED0  r      0x00    tested flags of macros 0 to 7
6    BIST_TESTED1  r      0x00    tested flags of macros 8 to 14 in bits 6:0
7    REPORT_COUNT  rw     0x10    entries per ranging report; 0 means 256
8    TOP_STATUS    r      0x00    bit 0 memories cleared after ``rst_n``
==== ============= ====== ======= ==============================================================

Macro numbers: 3c is channel c's chip buffer, 3c + 1 and 3c + 2 its frame buffers 0 and 1, 12 the map, 13 and 14 timing tables 0 and 1.

Channel nodes (nodes 1 to 4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==== ============= ====== ======= ==============================================================
reg  name          access reset   fields
==== ============= ====== ======= ==============================================================
0    CTRL          rw     0x0F    bit 0 hold, bit 1 isolate, bit 2 clock on, bit 3 powered, bit 4 loop on
1    GAIN          rw     0x00    frame loop gain, unsigned
2    PHASE         r      0x80    bits 9:2 of the channel's interpolator phase
3    STATUS        rw1c   0x06    bit 0 mark dropped (sticky, write 1 to clear), bit 1 in reset, bit 2 isolated
4    FRAMES        r      0x00    frames whose phase update was sent, modulo 256
==== ============= ====== ======= ==============================================================

A write to CTRL or GAIN reaches the ``clk`` domain within 3 ``ring_clk`` and 3 ``clk`` cycles of the ``ring_clk`` edge that stores it. STATUS bit 0 is set at most 4 ``ring_clk`` cycles after the sample that carries the dropped mark enters the interpolator. STATUS bits 1 and 2 and the BIST results, read from the ``clk`` domain, are at most 4 ``ring_clk`` cycles old, and PHASE and FRAMES at most 10, since a change of either waits for the ring's copy of the one before.

Resets
------

``rst_n`` and ``ring_rst_n`` are asserted asynchronously and released through synchronizers. The minimum lengths below let every clock, pipeline and handshake that the reset must clear settle.

.. list-table::
   :header-rows: 1
   :widths: 15 30 55

   * - reset
     - minimum length
     - effect
   * - ``rst_n``
     - 8 ``clk`` cycles, ``clk`` running
     - Every ``clk`` register of the top is reset but the BIST results, which keep their values until the next start, and the frame loops' status for the ring, which takes the reset phase and frame count and sends them to PHASE and FRAMES within 10 ``ring_clk`` cycles. Every channel is held in reset and isolated, with its clock on. Map and timing tables are cleared after the release.
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles, ``ring_clk`` running, and ``clk`` running for at least 3 of its cycles within them
     - Every ring register but GAIN and REPORT_COUNT takes its reset value, so every channel is held and isolated within 3 ``clk`` cycles. GAIN and REPORT_COUNT take theirs at the second ``ring_clk`` edge after the release. The ``clk`` domain of the top is not reset, but the frame loops hold their status toggles at 0 and send PHASE and FRAMES again after the release.
   * - channel hold
     - CTRL.hold at 1 for 4 ``clk`` cycles
     - The partition and the channel's registers in the top are reset. Other channels and the top go on.

After ``rst_n`` ends, the top clears both timing tables and the map (every minislot not granted) in 512 cycles. ``mac_map_ready`` is 0 until the clear is done, and no entry is taken from any channel before then. TOP_STATUS bit 0 then reads 1. It falls only with ``rst_n`` or ``ring_rst_n``, and a BIST leaves it at 1.

After ``rst_n`` alone, each channel leaves reset as its CTRL register says: one whose CTRL has hold and isolate at 0 accepts samples again within 8 cycles of the release, as a new stream. The ``clk`` side's copies of GAIN and REPORT_COUNT reset to 0 and 0x10 with ``rst_n`` and reload from the ring's registers within 3 ``clk`` cycles of the release. The map and tables hold undefined values after a BIST, and ``rst_n`` clears them.

After ``ring_rst_n`` alone, the channels stay held and isolated until the ring releases them, GAIN is 0, and a packet whose header enters within 2 ``ring_clk`` cycles of the release may be lost whole. Timing tables, the map and ranging reports go on. A BIST already running goes on to its end, and the ring reset never starts one by itself (BIST below). The release itself changes no control bit on the ``clk`` side, so CTRL acts as 0x0F until the ring writes it. Through the ring reset the ``clk`` side's copies of GAIN and REPORT_COUNT keep the values loaded before it, so ranging reports go on with the previous REPORT_COUNT. The copies take the reset values 0 and 0x10 within 3 ``ring_clk`` and 3 ``clk`` cycles after the release. PHASE and FRAMES read 0x80 and 0x00, the held channel's values, from the assertion on. A write of REPORT_COUNT whose header enters in the first ``ring_clk`` cycle after the release takes its copy straight to the written value. A GAIN write in that cycle reaches its node only after the stable flag is back, so the GAIN copy takes 0 for one to four ``ring_clk`` cycles before the written value.

A channel in reset forgets its samples, marks and frames. The first sample that it accepts after its reset ends starts a new stream: the interpolator's window holds zeros before it, and it belongs to no frame until the next mark.

Channel power
-------------

CTRL.clock_on acts only while the channel is held: a running channel's clock stays on. A channel is powered down in this order by ring writes: stop its traffic, set CTRL.hold, set CTRL.isolate, clear CTRL.clock_on, clear CTRL.powered, then remove ``VDD_CH``. Power-up is: apply ``VDD_CH``, set CTRL.powered and CTRL.clock_on, wait at least 4 ``clk`` cycles with the clock running, clear CTRL.isolate, then clear CTRL.hold.

The channel control enforces the order whatever the writes. A channel leaves reset only one cycle after its isolation has been removed, and isolation changes only while the channel is in reset. A write that clears hold and isolate at once releases isolation first and reset one cycle later. A write that sets isolate with hold at 0 puts the channel into reset first and isolates it one cycle later.

While a channel is isolated, every output of its partition is forced to 0 at the top: its ``smp_ready``, its entries and its BIST read data. All four ``VDD_CH`` partitions share one supply, so CTRL.powered must be cleared for all four before the supply is removed. A BIST that is running keeps testing the channels that were powered at its start, so the supply must also wait until BIST_STATUS reads done.

Conflicts
---------

============================================== ==================================================================
case                                           outcome
============================================== ==================================================================
map write and a lookup of the same entry       the write goes first and the lookup reads the new value a cycle
in one cycle                                   later; a write to a bank in use waits anyway (below), so this
                                               happens only on a bank whose frame has no later strobe yet
map write to a bank in use                     a word is taken only once its bank is free, so ``mac_map_ready``
                                               stays 0 until the bank is free; a word for the other bank is taken
                                               when it is offered, one a cycle. A word offered in the cycle after
                                               a transfer is taken before its bank is known; if its bank is in
                                               use it waits inside the port, and ``mac_map_ready`` stays 0 until
                                               it has been written, so no word is taken behind it; only a
                                               channel clear, which can put a bank in use one cycle after the
                                               port judged it free, lets one more word in behind it
two channels' runs of one modem ending in one  both are added; the updates join the queue in turn, from the
cycle                                          channel after the last one served
one modem's runs back to back                  both updates are applied in order, none is lost
ranging report stalled by ``rng_ready``        the report keeps the value it was issued with; the modem's word was
while its modem is updated again               cleared at issue and collects the new metrics; three more reports
                                               can wait, and then table updates stop until ``rng_ready`` takes
                                               one, and each channel stops at the next end of a run
ring write to a running channel's GAIN         the frame loop uses the value it holds at its filter step; a frame
                                               never mixes two gains
ring write of CTRL.hold to a running channel,  the channel is reset in mid-traffic; the entries already taken
or ``ring_rst_n``                              from the partition are applied, so a run that they end is applied
                                               and reported; the run still open and the unfinished frame are
                                               lost, and its map bank is released
BIST start during traffic                      every channel marked powered is held in reset for the BIST and
                                               then returns to its CTRL state; the map port and the timing
                                               accumulator pause; the tested macros' contents are lost
frame strobe before a channel has taken the    the mark is dropped at that channel, the frame in progress goes on,
last sample of its frame                       and STATUS bit 0 is set
second strobe before the channel accepted a    the newer mark replaces the older one
sample
============================================== ==================================================================

BIST
----

A write of 1 to BIST_CTRL bit 0 runs a March C- test of every macro. A channel whose CTRL.powered is 1 at the start is tested with its clock on, isolation off and its functional logic held in reset. A channel with CTRL.powered at 0 at the start is skipped, and its macros read as not tested. A channel that is not tested is left alone and may carry traffic through the run. A write of CTRL.powered while the run is busy takes effect at the next run. The top's macros are always tested. The run ends 15,416 ``clk`` cycles after it begins (16 settling cycles, three slots of 5,120 March cycles and 8 gap cycles, 16 drain cycles), and BIST_STATUS bit 0 (done) then reads 1. Bit 1 (busy) can read 0 for one ``ring_clk`` cycle before done reads 1, so the results are valid once done reads 1. BIST_STATUS bit 2, BIST_FAIL and BIST_TESTED hold the results of the last run that ended until the next run ends.

A CTRL write counts at a start if its data byte reaches its node no later than the BIST_CTRL write's data byte reaches the global node. One a ``ring_clk`` cycle later may count or not, and a later one counts at the next run. A start waits until the clear after ``rst_n`` is done, and a start written during ``rst_n`` begins then. A start written while a run is busy begins the next run 32 ``clk`` cycles after the first one ends, once the ring has copied the first run's results, and BIST_STATUS then reads done for only about those 32 cycles. A start that waits takes CTRL.powered as it stands about 5 ``clk`` cycles before the run begins.

``rst_n`` clears done and busy and ends a running BIST, whose results are lost, and those of a run that ended less than 4 ``ring_clk`` cycles before it may be lost too. Results that done already shows are kept, so BIST_STATUS reads 0x04 after ``rst_n`` if the last run passed. A ring reset clears the ring's copies, which are taken again after it while done is 1. A start whose request reaches the ``clk`` side as a ring reset arrives may still begin, with CTRL.powered from before the reset; the ring reset never starts one by itself.

Partition ports (``channel``)
-----------------------------

These are internal to the block and listed for integration of the partitions.

================== ===== ===== ===========================================================
port               dir   width description
================== ===== ===== ===========================================================
clk                in    1     gated ``clk`` from the top
rst_n              in    1     synchronous reset, active low, from the channel control
test_mode          in    1     scan test
scan_en            in    1     scan shift enable
scan_in            in    4     chain inputs
scan_out           out   4     chain outputs
in_valid           in    1     sample offered
in_ready           out   1     sample accepted
in_i               in    10    in-phase sample
in_q               in    10    quadrature sample
in_mark            in    1     sample 0 of a frame
in_bank            in    1     the frame's map bank, with the mark
in_len             in    3     intervals minus one, with the mark
mark_dropped       out   1     one-cycle pulse: a mark arrived during a frame and was dropped
phase_valid        in    1     new phase from the frame loop
phase              in    10    phase, unsigned, 1,024 steps per sample
out_valid          out   1     entry offered
out_ready          in    1     entry accepted
out_sym_i          out   12    on-time in-phase symbol
out_sym_q          out   12    on-time quadrature symbol
out_metric         out   8     early-late metric
out_code           out   7     code
out_interval       out   3     interval
out_last           out   1     last entry of the frame
out_bank           out   1     the frame's map bank
bist_en            in    1     the three macros on their BIST ports
bist_mem_en        in    3     chip buffer, frame buffer 0, frame buffer 1
bist_write_en      in    1     BIST write
bist_read_en       in    1     BIST read
bist_addr          in    9     BIST address; the chip buffer uses bits 7:0
bist_write_data    in    64    BIST write data
bist_read_select   in    2     0 chip buffer, 1 frame buffer 0, 2 frame buffer 1
bist_read_data     out   64    read data of the selected macro
================== ===== ===== ===========================================================

Every partition output comes from a register. Every input goes to a register, except ``clk``, ``rst_n``, ``test_mode``, ``scan_en`` and ``scan_in``, and ``out_ready``, which acts on the output register and the frame buffer's read enable through a few gates in the same cycle. The BIST path registers are not on ``rst_n``: BIST inputs are registered once on entry, and ``bist_read_data`` is the macro's read data registered at the macro, selected, and registered again, so read data reaches the port two cycles after the macro's read, three cycles after the command is at the port. ``bist_read_select`` travels with its command. The chip buffer takes no access while ``bist_addr`` bit 8 is 1, and ``bist_read_data`` holds its value between reads.
