# Scrubwren-UTD

Scrubwren-UTD is the upstream S-CDMA timing and despread core of a four-channel DOCSIS 2.0 headend receiver, on IHP SG13G2 at 117.76 MHz. Four hardened `channel` partitions on the switched `VDD_CH` rail interpolate each channel's samples to chip timing, despread every interval against all 128 codes at three phases, and send symbols with an early-late metric per code. The `scrubwren` top on `VDD` maps minislots to modems, accumulates every modem's timing error in two tables, issues ranging reports, closes a timing loop per channel, and holds the register ring, memory BIST and isolation clamps. It has 15 SRAM macros.

![the whole block of run P42, routed, with the partitions' layouts in place](doc/images/block.png)

Release 2.1 is the present RTL: release 2.0's with three more faults seen at the ports repaired (Release 2.1 below). Its layout is run P42: both levels built by the steps of `make signoff` from an empty build at eight threads, the top taken through its ECO stage, which ends the ring's scan chain on a register that feeds no other clock and buffers two clock nets of the ring tree, then the final stage and sign-off (runs/release21.rst, Run P42). The partition gives SIGNOFF PASS. The top is not signed off: sign-off's slack check misses setup by 0.619 ns on frame loop 2's divider, and its goals check misses the die area (Open items). Sign-off of the top passes its other 28 checks, among them crossings, hold in every mode and corner, electrical, clocks, DRC, LVS, IR, gate simulation, equivalence and mutants. The project's own checks pass on P42 but flat timing (sign-off's setup miss) and the strict antenna deck (a ratio of 201.1 against 200 at two gate shapes; Open items). Release 1.1 (commit cef54ec, run P26) is the last signed-off release, and release 1.0 (commit 20be604) stays buildable from its own commit. ECO 1's patches and stage in eco/ are no longer part of the build or of CI; they run at commit 5aa4458.

## Targets and results

Each figure names its run (runs/runs.rst). Run P42 is release 2.1's layout: the partition, whose RTL is release 1.0's, and the top on its views, both built from an empty build by the steps of `make signoff`, the top taken through its ECO stage, and both signed off with the project's configurations at eight threads. Sign-off figures come from `signoff run`, the others from the project's own scripts on the same final netlists and sign-off outputs.

| target | limit | measured | run | state |
|---|---|---|---|---|
| setup and hold, partition, func and shift, slow, typical and fast, 5% OCV | no negative slack | setup +0.313 ns, hold +0.052 ns (sign-off) | P42 | met |
| setup and hold at the top, func, chanoff and shift, slow, typical and fast (sign-off, partitions by their Liberty views) | no negative slack | setup -0.619 ns in func and chanoff at slow, 10 endpoints in frame loop 2's divider; hold +0.044 ns at fast in func and chanoff | P42 | setup missed, open items; hold met |
| electrical limits at both levels | Liberty's slew, load and fanout | met at both levels | P42 | met |
| clock-path slew (sign-off, typical) | 150 ps | 93.0 ps at the top, at the macro collar's register; 41.5 ps in the partition | P42 | met |
| clock-path slew at every tree pin (make own-clock-slew) | 0.3 ns at every corner | 0.276 ns at slow, at timing table 1's BIST clock pin | P42 | met |
| throughput | frame's first entry within 2,944 cycles of its last sample, also a one-interval frame after an eight-interval one | 2,198 cycles at `LANES` 24, 2,713 at 20, with no sample waiting at one per 11.5 cycles (bench tests `workload` and `mixed`) | bench at this commit | met |
| map loading | frame n + 2 looked up in the 256 grants written for it from frame n + 1's strobe, whatever the lengths of frames n and n + 1 | all 256 words in before frame n + 2's first entry at `LANES` 24 and 20, after one-interval frames, after frames of 2, 3, 5 and 8 intervals, and with every run in one table (bench tests `mapload`, `mapload_long`, `mapload_onetable`) | bench at this commit | met |
| frame loop | 12 cycles from the last entry to the phase register | 11 cycles, held by an RTL assertion in every run | bench sweep | met |
| static IR drop, partition, at the workload's power | 0.8% (9.6 mV) | 1.23 mV | P42 | met |
| static IR drop at the top (sign-off) | 0.8% | 0.59% (7.11 mV on `VSS`) | P42 | met |
| static IR drop, both levels summed, at 1.25 times the workload's power | 24 mV (2%) on each rail | `VDD` 3.70 mV, `VDD_CH` 4.59 mV, `VSS` 9.39 mV | P42, scripts/ir_sum.py | met |
| power at the workload (sign-off) | none | top 163.7 mW, partition 36.09 mW | P42 | estimate, see the open items |
| clock insertion delay and skew across the block | 5.1 ns and 0.7 ns | insertion 4.390 ns and skew 0.468 ns at slow, 1.990 and 0.232 ns at fast | P42, scripts/flat_timing.py | met |
| antennas, strict deck on the whole block's GDS | ratio 200 and the deck's other rules | two gate shapes inside partition 2's outline at its pins, on the top's wire to them, at a ratio of 201.1 | P42, scripts/antenna_strict.py | missed, open items |
| TopMetal2 space beside a line wider than 5 um over a run of more than 50 um (rule TM2.bR of the SG13G2 Layout Rules; make own-tm2-space, since neither sign-off's DRC nor the kit's deck reports it) | 5 um | 10.000 um, the closest such space | P42 | met |
| power-off, BIST, scan shift and four-state simulations on the final netlists | as in the requirements | four-state, scan shift (21 chains, the longest 999 flops), power-off and BIST (all 15 macros with every channel powered, the 3 top macros alone with `VDD_CH` off) pass | P42 | met |
| ring reset and `rst_n` with the layout's skew (REPORT_COUNT, GAIN, PHASE, FRAMES, BIST results, a queued BIST start) | no copy takes a value that its source never held | pass at 2,435 offsets at each corner for the ring reset, and 1,824 (slow) and 1,732 (fast) for `rst_n` | make test-reset-window, run P20's arrivals | met on the RTL |
| ring reset with a skew at the timing accumulator's clear | no register of the accumulator or the map port takes a value from a partly arrived clear | pass at 424 offsets at each corner; no register group reads the clear | make test-clear-window | met on the RTL |
| clock-domain crossings (sign-off) | every crossing has its scheme; the ring reset reaches only the synchronizers that its entry names | 14 of 14 items; the ring's scan chain ends on `g_channel[0].u_ring_node/released` | P42 | met |
| isolation of the partitions' outputs (make own-upf) | every output reaches its clamp with no other cell between | pass; the nets from the partitions' outputs to their clamps are kept from repair | P42 | met |
| outline | about 3:1, die area at most 7,090,000 um2 | 4,639.68 x 1,549.80 um (2.99:1), 7,190,576 um2, with the strip sized at 52% of the grown synthesis | P42 | area missed, open items |
| utilization at sizing | 54% partition, 52% top strip | 54.0%, 51.8% | P42 | met |
| cells at synthesis (estimate) | 16,000 partition, 12,500 top | 18,472 partition, 30,079 top (25,843 at RTL freeze) | P42 | over the estimate |
| coverage | 90% of lines and branches | top 99.3% of lines and 98.6% of branches, partition 99.6% and 99.6% | P42 | met; CI runs it on every landing |
| mutants | sign-off's bars | top 86.7% of all mutants and 90.0% of control mutants caught, partition 93.3% and 85.0% | P42 | met; CI runs it on every landing |

## RTL freeze and later changes

The RTL was frozen at commit c8c38fc, with the outline below. Later RTL changes have a reason from a report, a review or a failing test: ECO 1's third patch (design review, Ring reset hold and third patch) and the repairs of release 2.0 (design review, Timing accumulator and map port). The partition's RTL is unchanged since the freeze.

| level | cells | cell area | macro area | core | die |
|---|---|---|---|---|---|
| `channel` | 18,472 | 309,268 um2 | 393,385 um2 | 1,114.56 x 1,168.02 um (54.0%) | 1,129.92 x 1,183.14 um (1.337 mm2) |
| `scrubwren` | 25,843 at freeze, 30,079 now | 421,117 um2 at freeze | 345,514 um2 | strip 4,624.32 x 321.30 um at freeze (51.6%), 347.76 um now | 4,639.68 x 1,523.34 um at freeze (7.068 mm2, 3.05:1), 4,639.68 x 1,549.80 um now (7.191 mm2) |

## Open items and known weaknesses

signoff/pending lists what sign-off or the own checks of `make signoff` judge and what is open:

- Setup at the top misses by 0.619 ns in run P42 (func and chanoff, slow, 10 endpoints, 4.984 ns in all) on frame loop 2's divider, from `u_multiple_two/negative` to `group[0]`. Channel 2's slice sits under the column between the timing tables, which the timing accumulator holds, so the placer spreads frame loop 2's divider along the band under the tables, where the other three dividers pass. The repair rounds on the routed top stop on the path, about 40 cells, 14 of them buffers, whose A221OI, O21AI, NAND4 and XNOR2 cells the kit has in one size only. Placement trials (runs P33 and P41, runs/release21.rst) found no room for a compact divider: drawn in after placement it lay in the band through which the strip's horizontal traffic passes and its repair stopped on congestion; a placement region stops the placer; drawn compact into the column it took the timing accumulator from the tables' pins and overflowed global routing; and with partition 2 mirrored the accumulator squeezed frame loops 0 and 1. The frame loop takes 11 of its 12 cycles, and no change to the divider's RTL was made.
- The scan chains are stitched by location after placement, which does not look at crossings, and the clock script's fanout split can leave several buffers on one long net. Both are mended on the routed top by its ECO stage (specification, Clock distribution), not where they arise, so each new placement relies on that stage: in run P42 it moved `g_channel[0].u_ring_node/released` to the end of the ring's chain and buffered the ring tree's two nets, one of which read 0.554 ns of clock slew before it.
- The top's strip is sized from the synthesis at 52%, so with the top's growth since RTL freeze (25,843 to 30,079 cells) the block is 7,190,576 um2 against the locked 7,090,000 (goals). Three strips within that area ended their global route in congestion (GRT-0116): the frozen 85 rows at 55.8% at sizing (run P29), and 86 rows, the most that the area allows, with an overflow of 136 (P34) and, with Metal3 and Metal5 at a global-route adjustment of 0.05, of 10 (P35), at the band under the first timing table's east end, and with the first table moved 72 um west, of 26 at the second table's west end (P41h). The flow keeps the 52% sizing.
- Detailed routing of the top took 1 h 58 min in run P42, and its time differs widely between layouts of the same design: in run P38 two passes of the antenna repair spent 43 and 63 minutes on a single tile, and a repeat (P39) slowed in its first repair round in the same way, so the cause was not found (runs/release21.rst).
- A channel whose samples stop within a frame, or whose symbols `sym_ready` holds back for about a frame, keeps its sealed frame's map bank, since no time-out frees a bank; the MAC's words for that bank wait, and the frames of that bank that are looked up meanwhile, on every channel, read its old grants (specification, Map and timing tables).
- A BIST pause that begins in the cycle after a table read no longer masks the read's forward (design review, V3), but no test places a BIST start in that cycle, since the start reaches `clk` through the ring's synchronizers.
- The bench tests `hold` and `settings` cut a frame that no strobe has sealed, and `resets` holds a sealed bank's word through `rst_n`. Bench test `clearwait` holds a channel whose samples stopped inside a sealed frame while a map word waits for that frame's bank and another channel's frame of the bank is held back by `sym_ready`. The word is taken once that channel has sent its frame, and the next frame of the bank reports the new grant. Bench test `clearheld` holds a channel whose drain of a sealed frame stopped where the timing accumulator, stalled by `rng_ready`, left entries in its slice. The map words for that frame's bank wait while another channel holds back its frame of the bank and then while the slice's entries wait, and are taken within 100 cycles of `rng_ready` rising. Exactly the runs that the entries taken before the hold end are reported, and the next frame of the bank reports the new grants. No test looks up a frame of that bank while the slice's entries wait, which would read the old grants.
- The project's own checks were run on run P42. The floorplan check, the UPF check, the TopMetal2 space check, the four-state, scan shift, power-off and BIST simulations, the clock-path slew check, the summed IR drop, the ring release test and the reset and clear window tests pass. Flat timing measures 4.390 ns of insertion and 0.468 ns of skew across the block at slow, both within their limits, and fails only on sign-off's setup miss (above). The strict antenna deck finds two gate shapes inside partition 2's outline, 10 um below its north edge at its pins, at a ratio of 201.1 against 200 on the top's wire to them.
- The reset window tests apply run P20's arrivals, measured on release 1.0's layout, and the clear window test a spread modelled from them, not the arrivals of release 2.1's layout (run P42).
- Mutants that survive on release 2.1's RTL (sign-off's draw in the CI run of this commit's bench). At the top: the frame loop's flag that sends the status again after a ring reset, stuck at 0 (a ring reset always holds the channel, whose cleared values then equal the ring's reset values); the partition's frame read enable with the drain buffer term stuck; a BIST collar's enable without reset (the gated clock loads 0 before any access); the macro collar's map read enable stuck at 1 while idle; the ring node's frame output without reset; and a channel control's test mode inverted at its clock gate. In the partition: the frame drain's word take inverted at its bank register and stuck at 0 in its read enable, the frame writer's buffer select with the despreader's result valid stuck at 1, the chip writer's chip valid stuck at 1 at its row length, and the frame control's phase load stuck at 1. The bench catches none of them, and the partition's also survive the full-load run that only the top's bench has. For the top's, a reading of the RTL found that none changes a port in two-state simulation. For the partition's, a reading of the RTL found that the buffer select and the row length change no port of the partition, since the despreader's buffer tag and the interpolator's chip length keep their values for as long as the writers use them. The other three change a port of the partition only where the top does not look or never drives it, so no port of the top changes. The bank output differs only while no entry is offered. The frame buffer read after a word's take comes a cycle later, which delays an entry only if `out_ready` is 1 in the cycle after a transfer, and the slice's entry register never allows that. The phase register follows its input between loads, and the frame loop changes the phase only with `phase_valid` or while the channel is held in reset. Only a bench of the partition alone, which could drive `out_ready` and `phase` as the top never does, could show the last two.
- The top synthesizes to 30,079 cells against the plan's estimate of 12,500, over the locked ceiling of twice the estimate (25,000), though within sign-off's size bar, and the partition to 18,472 against 16,000.
- The code set's polynomial and start state were not checked against the DOCSIS 2.0 text, which was not available here.
- No installed tool reads the whole UPF. OpenROAD's `read_upf` stops at its first line, and OpenSTA and KLayout read no UPF. `scripts/upf_check.py` (`make own-upf`) checks that every object the UPF names exists in the final netlists of its level.
- The platform's density fill step only copies the database, so no metal fill is drawn; sign-off's DRC passes without it, and fill is left to the chip.
- Power and IR drop are estimates. At the top, sign-off counts the partitions' power only as far as their Liberty views state it, and the activity comes from a simulation without cell delays, so glitch power is left out.
- The strict antenna deck reports only items over a limit, so the worst ratio under the limit is not known.
- The top's clock trunk runs at the default wire width: a rule of double width and spacing broke the router's connectivity in the shift repair round (DRT-0206).
- The message numbers FLW-0943 and FLW-0944 are used by both levels' clock scripts for different steps, so a log line must be read with its level.

## Release 2.1

Three faults were seen at the ports of release 2.0's RTL, at `LANES` 24 and 20 (design review, Table order and map banks; runs/release21.rst):

| fault | repair | test, before and after |
|---|---|---|
| updates of one modem two cycles apart, with an update of another modem of the same table between them, were lost or counted twice | a table takes one read every two cycles, so a read follows the write of the update two before it, and the write register forwards to it | bench test `tableorder`: 8 of 10 frames report wrong totals, then pass |
| the map port took a word for a free bank behind one that waited, and wrote it only after the other bank freed | `mac_map_ready` stays 0 while the port's word waits for a bank in use, and is 0 in the second cycle after a strobe | bench test `mapwait`: old grants reported and words behind a waiting one taken up to 5,312 cycles late, then pass |
| frame n + 2's grants could not be loaded in time at `LANES` 20 to 23 or after a frame of two or more intervals | a frame's bank is kept from the next strobe until the accumulator has taken its last entry, so the MAC writes frame n + 2's grants once frame n has drained | bench tests `mapload` at `LANES` 20 and `mapload_long`: none or some of the 256 words in, then all 256 at 24 and 20 |

A reading of the repair found that the map port could still take one word behind a waiting one in the cycle after a strobe, that the entries of a frame without a later strobe held its bank at the accumulator, and that a BIST pause could mask a table forward; each was mended, the first two with steps of `mapwait` that fail before the mend. The interface manual no longer describes the third patch or release 1.1, and states the delay of a CTRL or GAIN write beside the channel node's registers.

## Release 2.0

Five faults were seen at the ports of release 1.0's RTL with the third patch (design review, Timing accumulator and map port; runs/release2.rst):

| fault | repair | test, before and after |
|---|---|---|
| a one-interval frame after an eight-interval frame left 3,610 cycles after its last sample at `LANES` 24, and at 20 up to 66 samples waited | the timing accumulator takes an entry from every channel in each cycle, looks each minislot up once and the next one ahead, and queues the closed runs | bench test `mixed`: fails, then 2,198 at 24 and 2,713 at 20 with no sample waiting |
| frame n + 2's grants missed its start (49 of 256 words at frame 2, none later) | a bank is freed once the accumulator has taken the frame's last entry, and the map port takes a word a cycle | bench test `mapload`: fails, then all 256 at `LANES` 24; at 20 not possible (open items) |
| a hold or ring reset during a drain lost the run that the last entry sent had ended | entries already taken from the partition are still applied, and a drop mark behind them drops the open run | bench test `drainhold`: 19 of 47 trials fail, then pass |
| the ring reset's assertion reached the shared update queue between `clk` edges | no register of the accumulator or the map port reads the clear | `make test-clear-window`: 46 and 20 of 424 offsets fail, then pass |
| a BIST start put a skipped channel's macros on their BIST ports for a cycle | the collars follow the channels that the run holds | bench test `bistskip`: 16 entries wrong, then pass |

Release 2.0 also contains ECO 1's third patch, which gives the ring PHASE and FRAMES from a status that each frame loop loads from a value sampled at two successive edges and only once the ring has acknowledged its last copy, holds a BIST start queued during a run until the ring has copied the run's results, and takes the start from copies of the request and of CTRL.powered that change only at `clk` edges (specification, Register ring and Memory BIST). The interface manual and the specification were corrected where they were false or silent (the first strobes after `rst_n`, the CTRL.powered rule at a BIST start, the BIST's length and results, packets to missing nodes, unnamed bits, STATUS bit 0's delay, the throughput condition, TOP_STATUS, CTRL.loop_on at 0, the metrics beyond a stalled symbol port, map writes that wait, and a bank without a time-out).

The changes reach the top only, but they were too large for an ECO on release 1.1's routed top, so both levels were laid out again from the RTL (run P28, runs/release2.rst). The partition's timing figures equal release 1.0's.

## Release 1.1

Release 1.1 is release 1.0 with ECO 1 on its top, made at commit cef54ec (run P26): a ring reset no longer clears GAIN or REPORT_COUNT, and `rst_n` no longer clears the BIST results (runs/eco1.rst). `make signoff` at that commit builds it, with ECO 1's stage (eco/eco1.mk, eco/eco1*.tcl, scripts/eco_cones.py and the patches in eco/), and `signoff run --release` passed on both levels.

## Release 1.0

Release 1.0 is made at commit 20be604, whose flow inputs are those of run P18. `signoff run --release` passed at both levels on P18's build (runs/closure.rst).

## Documents

| document | content |
|---|---|
| doc/specification.rst | the plan and specification: data flow, arithmetic, floorplan, clocking, power grid |
| doc/interface.rst | ports, register ring, resets, power order and the outcome of every conflict |
| doc/design_review.rst | faults found in the plan and in the 3:1 floorplan, their fixes and the tests that cover them |
| doc/integration.rst | integration notes for the chip team: outline, pins, supply taps, clock entry, budgets, power sequences, scan, BIST, views |
| runs/runs.rst | every implementation run with its figures, and a record of each run that decided something |
| runs/release2.rst | release 2.0's faults, their tests and repairs, and its layouts (P28 to P37) |
| runs/release21.rst | release 2.1's faults, their tests and repairs, and its layouts (P38 to P40, P42) |
| runs/eco1.rst, runs/reset_windows.rst | ECO 1 from its first build to release 1.1, and the reset windows of release 1.0 that it removes |

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | SystemVerilog, one module per file; `design.json` and `designs/channel.json` list them in order |
| tb/ | the self-checking top-level bench and its runner |
| model/ | the Python reference model and the generator of the bench's cases |
| tests/cases/ | generated stimulus and expected data |
| tests/netlist/ | benches of the netlist checks in scripts/ |
| tests/rtl/ | a check that wraps the bench and watches the ring reset's synchronizers, and tests that assert the ring reset and `rst_n` with a layout's skew at the ring's copies and at the timing accumulator |
| tests/own/ | bad inputs that each of the project's own checks was seen to fail on |
| constraints/ | SDC per level and mode (func, chanoff, shift), and the flow's own SDC |
| flow/ | the OpenROAD flow: a Tcl library in flow/lib and setup, floorplan, pin, grid, scan, clock and ECO files per level |
| upf/ | power intent of both levels |
| eco/ | ECO 1 of release 1.0's top, kept outside the build and CI: its patches, stage scripts (with scripts/eco_cones.py), make rules and design file, which run at commit 5aa4458 (the third patch) and cef54ec (release 1.1) |
| signoff/ | sign-off configurations, locked limits and open items |
| scripts/ | the project's own checks |

## Tools

The project needs the installed `signoff` command, which is its sign-off: only `SIGNOFF PASS` at every level signs the block off. It also uses OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with its built-in `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy and KLayout's Python module, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Commands

The test command is `make ci`. It runs sign-off's function checks (lock, design, bench, coverage, mutants) at both levels, the bench's workload and full-load tests at `LANES` = 20, the ring reset's release check, the reset and clear window tests, the partition and the top through placement with the floorplan check, and sign-off's early checks on both placed levels.

| command | result |
|---|---|
| `make ci` | what CI runs |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` on the partition and the top, then the project's own checks on the final layout and RTL (`own-flat-timing`, `own-clock-slew`, `own-ir`, `own-utilization`, `own-upf`, `own-antenna`, `own-tm2-space`, `test-ring-release`, `own-four-state`, `own-scan`, `own-power-off`, `own-bist`, `test-reset-window`, `test-clear-window`); about four hours on eight threads |
| `make signoff SIGNOFF_FLAGS=--record` | the same, with runs/signoff.csv renewed from the run's figures (`--release` applies the release bars instead) |
| `make test-reset-window` | the ring reset and `rst_n` asserted with run P20's skew at every offset from a `clk` edge, watched at the ring's copies of REPORT_COUNT, GAIN, PHASE, FRAMES and the BIST results, and a BIST start queued during a run |
| `make test-clear-window` | the ring reset asserted at every 20 ps offset with a skew at the channel clear's loads in the timing accumulator and the map port, each register group taking its next state with or without the clear at the edge inside the window |
| `make test-lanes20` | the workload and the full-load tests (mixed, the three mapload cases, drainhold, bistskip, tableorder, mapwait) at `LANES` 20 |
| `make handoff` | hand-off views in build/handoff/{channel,scrubwren,block}: GDS, LEF, Liberty per corner, netlists with and without physical cells, SPEF per corner, SDC per mode, UPF; each read back by OpenROAD, OpenSTA or KLayout (needs a sign-off run for the SPEF) |
| `make views-channel`, `make final-scrubwren` | the partition to GDS with its views per corner, and the top to GDS on them |
| `make place-channel`, `make place-scrubwren` | a level through placement, every stage saved under build/LEVEL |
| `make stamp-channel`, `make stamp-scrubwren` | stamps for a build folder made before the stamps existed, which take its databases as built from the present files |
| `make check-channel`, `make check-scrubwren` | floorplan and scan check of a placed level, and unconstrained paths in every mode |
| `make route-eco-scrubwren` | the top's ECO stage on its routed and repaired database (flow/scrubwren/route_eco.tcl), which `make final-scrubwren` runs before the final stage |
| `make eco-scrubwren` | an ECO round on the top's routed database with sign-off's parasitics (flow/scrubwren/eco.tcl) |
| `signoff run signoff/channel.toml --release`, then `signoff/scrubwren.toml` | the release bars of each level on the built design, after `make signoff` |
| `python3 tb/run_bench.py` | every bench run, quickly, with `--lanes N` for another lane count; `+test=A,B` runs several tests in one simulation |
| `python3 scripts/four_state.py` | four-state reset simulation, on RTL or with `--netlist` |
| `python3 scripts/power_off.py`, `scripts/bist_netlist.py`, `scripts/scan_shift.py` | power-off, BIST and scan shift simulations on netlists |

A stage runs again only when the sha256 digest of its inputs (scripts, constraints, RTL, settings, thread count and the stage before it) differs from its stamp in build/LEVEL/stamps, or its database is missing, and every stage after it then runs too. File dates play no part (runs/stage_digest.rst).

`build/` may be a link to a cache folder. Every result is rebuilt from the committed files. `BUILD=DIR` puts the flow results of both levels in DIR instead.
