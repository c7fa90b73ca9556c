Partition to sign-off (P8 to P11)
=================================

The partition was taken from synthesis to GDS four times on the way to its first whole sign-off run. Every run used eight threads and the RTL of commit 14d05cf, in which the partition's modules are those of the freeze.

P8: read registers at the pins, frame band 60 um
------------------------------------------------

The floorplan check had gained a test that every read register stands within 100 um of the memory pin that feeds it. On the top placed in P7 it found the map's read registers up to 1,439 um from their pins, and on the partition the chip buffer's up to 140 um. The flow now moves every read register that global placement leaves more than 50 um from its pin to just beyond the halo there (30 registers in the partition), before the scan chains are stitched.

Global routing then failed after the hold repair of its own stage::

   [INFO RSZ-0032] Inserted 81 hold buffers.
   [ERROR GRT-0232] Routing congestion too high.

The overflow, one track in each of three cells, lay at the east mouth of the band between the two frame buffers (x 907 to 914 um, y 216 to 266 um), where the frame buffers' write data, read data and the hold buffers on their inputs leave the band on Metal3 and Metal5. The band was widened from 60 to 72 um; the partition's outline does not change.

P9: band 72 um
--------------

Global routing ended with no overflow, detailed routing with no violation, and two rounds of repair on the extracted parasitics followed. The first whole sign-off run failed two checks:

- electrical: ``u_frame_drain/word0[41]$_DFF_P_/Q`` at 300.8 fF against 300 fF, a net that the flow's own extraction put just under the limit.
- gatesim: the frame loop's latency assertion fired at 4 ns in every run of seed 3. The bench held the resets low from time 0, which gives the simulator no falling edge, so registers of a random start state ran unreset until the first clock edge. The bench now lowers both resets 0.5 ns after time 0; the assertion and the RTL are unchanged.

The route repair now treats every net within a tenth of its slew or load limit as a violator (39 nets in its first round, 29 of them given a buffer).

P10: final stage on the wrong database
--------------------------------------

The second sign-off run failed electrical (23 slew and 8 load violations, the worst a 3.58 ns slew at ``u_frame_writer/_1555_/B1``) and hold by 0.063 ns at ``u_frame_buffer1/u_macro/A_DIN[7]``. The repaired database had those nets buffered, but the final stage had not been built from it. The RTL of the top had changed in the meantime, and since the stock flow's final target follows the dates of every earlier stage and of all RTL files, it had routed the partition again from the tree and copied the unrepaired ``5_3_fillcell.odb`` over ``5_route.odb``. The Makefile now copies the repaired database into place after the repair and runs the finishing steps through their ``do-`` targets, which check no earlier stage.

P11: sign-off pass
------------------

From the same repaired database, finished again, every check of the command passed::

   SIGNOFF PASS channel: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

========================================= ======== ======== ======== ========
figure                                    P9       P10      P11      limit
========================================= ======== ======== ======== ========
setup slack, slow (ns)                    +0.589   -        +0.674   0
hold slack, worst corner (ns)             +0.057   -0.063   +0.061   0
pins over the load limit, slow           1        8        0        0
pins over the slew limit, slow           0        23       0        0
clock skew at the registers (ns)          -        -        0.403    -
clock latency at the registers, slow (ns) -        -        1.859    -
power at the workload (mW)                35.07    -        35.07    -
static IR drop, worst rail (mV)           -        -        2.07     9.6
DRC and router violations                 0        -        0        0
========================================= ======== ======== ======== ========

The IR drop is measured from the 714 points on each rail where the top's fingers cross the partition's straps (``signoff/channel.sources.toml``), at the workload's power. The limit in the table is the partition's share, 0.8% of 1.2 V; the sum over both levels is the project's own check. A dash is a figure that the run did not report or that did not decide anything. ``runs/signoff_channel.txt`` now holds the status lines and main figures of release 1.1's release run rather than those of P11.
