# Scrubwren-UTD

Scrubwren-UTD is the upstream S-CDMA timing and despread core of a four-channel DOCSIS 2.0 headend receiver, on IHP SG13G2 at 117.76 MHz. Four hardened `channel` partitions on the switched `VDD_CH` rail interpolate each channel's samples to chip timing, despread every interval against all 128 codes at three phases, and send symbols with an early-late metric per code. The `scrubwren` top on `VDD` maps minislots to modems, accumulates every modem's timing error in two tables, issues ranging reports, closes a timing loop per channel, and holds the register ring, memory BIST and isolation clamps. It has 15 SRAM macros.

![the whole block, routed, with the partitions' layouts in place](doc/images/block.png)

The block is signed off at release 1.1, which is release 1.0 with ECO 1 on its top: a ring reset no longer clears GAIN or REPORT_COUNT, and `rst_n` no longer clears the BIST results, so that neither reset leaves those copies holding a value that their source never held (Release 1.1 below). In run P26, `make signoff` from a fresh clone with an empty build folder, the partition and the ECO's top give SIGNOFF PASS and every one of the project's own checks passes on the ECO's layout and RTL, and `signoff run --release` passes on both. Release 1.1 is made at commit cef54ec, and `make signoff` there rebuilds it. The ECO's patch at this commit is a third one, which also covers PHASE and FRAMES under `rst_n`, a BIST start queued during a run and a ring reset at a BIST start (design review, third patch). Its RTL passes the bench, coverage, mutants and the reset window tests, but its layout is not signed off: run P27, a trial on copies of P26's build, leaves seven checks of the ECO's configuration failing, each listed in signoff/pending with its figure (Open items). `make signoff` at this commit builds that layout. The figures below are P26's, for the patch before it. Release 1.0 (runs P18 and P19) stays buildable from its own commit.

## Targets and results

Each figure names its run (runs/runs.rst). Figures of the top and of the whole block are release 1.1's, from run P26 (Release 1.1 below); the partition's are unchanged since release 1.0. Run P17 is `make signoff` of commit 884c992 from a fresh clone with an empty build folder, at eight threads. Run P18 took P17's build into a fresh clone of commit 7761978, where the content stamps reran the partition's repair, finish and views (equal to P17's bit for bit) and the top's repair onward, and then ran `make signoff` again at commit 3e9ac25, the figures' commit, whose changes since 7761978 are the sign-off record and the empty list of open items, neither of them an input of the flow (runs/closure.rst). The RTL is the freeze's (commit c8c38fc). Run P19 reproduced every figure from an empty build folder. Sign-off figures come from `signoff run`, the others from the project's own scripts on the same final netlists and sign-off outputs.

| target | limit | measured | run | state |
|---|---|---|---|---|
| setup and hold, partition, func and shift, slow, typical and fast, 5% OCV | no negative slack | setup +0.313 ns, hold +0.052 ns (sign-off) | P18 | met |
| setup and hold at the top, func, chanoff and shift, slow, typical and fast (sign-off, partitions by their Liberty views) | no negative slack | setup +0.084 ns, hold +0.030 ns (+0.086 and +0.049 ns in release 1.0) | P26 | met |
| setup and hold, whole block flat, func, chanoff and shift, slow and fast | no negative slack | func setup +0.084 ns, hold +0.014 ns (fast); chanoff +0.084 and +0.035 ns; shift hold +0.030 ns (fast), +0.162 ns (slow) | P26, scripts/flat_timing.py | met |
| port-register skew in shift | sign-off's bar | met (P12 missed it at 1.217 ns against 1.2 ns) | P26 | met |
| electrical limits at both levels | Liberty's slew, load and fanout | met; P17 had one memory address pin at 0.669 ns against 0.595 ns, repaired by the top's last repair round, and ECO 1's first build (P22) 20 pins over the fanout limit | P26 | met |
| throughput | frame's first entry within 2,944 cycles of its last sample | 2,198 cycles at `LANES` 24, 2,713 at 20 | bench workload | met |
| frame loop | 12 cycles from the last entry to the phase register | 11 cycles, held by an RTL assertion in every run | bench sweep | met |
| static IR drop, partition, at the workload's power | 0.8% (9.6 mV) | 1.23 mV with the Metal5 straps (2.07 mV in P11 without them) | P18 | met |
| static IR drop, both levels summed, at 1.25 times the workload's power | 24 mV (2%) on each rail | `VDD` 4.90 mV, `VDD_CH` 4.50 mV, `VSS` 9.12 mV | P26, scripts/ir_sum.py | met |
| power at the workload (sign-off) | none | top 159.5 mW, partition 35.13 mW | P26 | estimate, see the open items |
| clock insertion delay across the block | 5.1 ns (aim 4.8 ns) | 4.480 ns at slow, 2.031 ns at fast (5.154 ns in P12) | P26, scripts/flat_timing.py | met |
| clock skew across the block | 0.7 ns (aim 0.6 ns) | 0.601 ns at slow, 0.314 ns at fast (0.735 ns in P12), set by the top's frame-loop divider registers, 3.879 to 4.480 ns; the partitions' registers span 3.881 to 4.204 ns | P26, scripts/flat_timing.py | met; the aim of 0.6 ns is missed by 1 ps |
| clock-path slew | 0.3 ns at every clock-tree pin, every mode and corner | worst 0.264 ns at the top, at one of ECO 1's ring clock leaves (0.255 ns in release 1.0), and 0.204 ns in the partition, both at slow | P26, scripts/clock_slew.py | met |
| antennas, strict deck on the whole block's GDS | ratio 200 and the deck's other rules | no item over its limit (4 gate inputs, worst 252.9, in P14) | P26, scripts/antenna_strict.py | met |
| power-off simulation on the final netlists | no top output or table word unknown; channels pass again | pass | P26, scripts/power_off.py | met |
| memory BIST on the final netlists | 15 macros pass; 3 with `VDD_CH` off and 12 not tested | pass | P26, scripts/bist_netlist.py | met |
| scan shift and four-state simulations on the final netlists | every chain intact, no control output unknown after reset | 21 chains, 0011 intact, longest 877 flops, the ring's 322 with ECO 1's flops; no unknown in 5,293 cycles | P26 | met |
| ring reset with the layout's skew | no copy of GAIN or REPORT_COUNT takes a value that the ring never held | release 1.1 passes at 2,435 offsets at each corner, where release 1.0's RTL fails at 329 (slow) and 133 (fast) | P26, make test-reset-window | met |
| `rst_n` with the layout's skew, BIST results | no copy of the BIST results takes flags that were never held together | release 1.1 passes at 127 offsets at slow and 96 at fast, where release 1.0's RTL fails at 28 and 13 | P26, make test-reset-window | met |
| `rst_n` with the layout's skew, PHASE and FRAMES | no copy takes a value that the frame loop never held | the third patch's RTL passes at 1,697 offsets at slow and 1,636 at fast, where release 1.0's and release 1.1's fail at 80 and 36 | make test-reset-window | met on the RTL; its layout is not signed off (open items) |
| BIST start written during a run | the ring holds the first run's results when the second starts | the third patch's RTL passes; release 1.0's and release 1.1's fail | make test-reset-window | met on the RTL; its layout is not signed off (open items) |
| UPF objects in the final netlists | every name found | pass (no installed tool reads the whole file) | P26, scripts/upf_check.py | met |
| hand-off views | each read back by an installed tool | `HANDOFF PASS`, every view read back except the UPF, which no installed tool reads (release 1.1's first make, P24, failed on the names of the ECO's fanout buffers) | P18, P26, make handoff | met |
| outline | about 3:1, die area within 1,345,000 and 7,090,000 um2 | 4,639.68 x 1,523.34 um, 3.05:1; partition 1,336,854 um2, block 7,067,810 um2 | P26 | met |
| channels between partitions | 30 um at most | 20 um | P26, scripts/check_floorplan.py | met |
| utilization at sizing | 54% partition, 52% top strip | 54.0%, 51.6% (placed with tree and repair: 65.6%, 62.0%) | P26 | met |
| cells at synthesis (estimate) | 16,000 partition, 12,500 top | 18,472 partition, 25,843 top (25,940 for release 1.1's patched RTL, whose synthesis only gives ECO 1 its cones) | P18, P26 | over the estimate, see runs/lanes.rst |
| placed cells of the whole block, with tree and repair (estimate) | about 76,500 | 4 x 26,081 partition and 33,491 top, 137,815 (fill, taps and diodes not counted; 33,329 at the top in release 1.0) | P26, scripts/check_floorplan.py | over the estimate |
| coverage | 90% of lines and branches | partition 99.6% and 99.6% (sign-off's coverage check) | P18 | met; CI runs it on every landing |
| mutants | sign-off's bars | pass at both levels, and on release 1.1's RTL and the third patch's (P27, one new survivor, open items) | P18, P26, P27 | met; CI runs it on every landing for release 1.0's RTL |

## RTL freeze

The RTL is frozen at commit c8c38fc. Later RTL changes need a reason from a report, a review or a failing test. The outline below is fixed with it; the specification's Floorplan section derives it, and the locked limits hold each level's die area.

| level | cells | cell area | macro area | core | die |
|---|---|---|---|---|---|
| `channel` | 18,472 | 309,268 um2 | 393,385 um2 | 1,114.56 x 1,168.02 um (54.0%) | 1,129.92 x 1,183.14 um (1.337 mm2) |
| `scrubwren` | 25,843 | 421,117 um2 | 345,514 um2 | strip 4,624.32 x 321.30 um (51.6%) | 4,639.68 x 1,523.34 um (7.068 mm2, 3.05:1) |

## Open items and known weaknesses

signoff/pending is empty: nothing that sign-off or the own checks of `make signoff` judge is open. What follows is known, and no check judges it.

- Skew across the block is 0.602 ns against the limit of 0.7 ns, 2 ps above the aim of 0.6 ns. The top's own registers span 3.879 to 4.481 ns, with the frame loops' divider registers at both ends, while the partitions' registers span 3.881 to 4.204 ns.
- The top's clock trunk runs at the default wire width. A rule of double width and spacing was tried: the global router dropped it on seven trunk nets to ease congestion, and the detailed route of the shift repair round then broke their connectivity (DRT-0206).
- The top synthesizes to 25,843 cells against the plan's estimate of 12,500, just over the locked ceiling of twice the estimate (25,000), though within sign-off's size bar of 1.5 times that, most of it in the four frame loops (about 5,000 cells each with their dividers), and the partition to 18,472 against 16,000. The whole block places 137,653 cells against the requirements' about 76,500.
- The code set's polynomial and start state were not checked against the DOCSIS 2.0 text, which was not available here.
- No installed tool reads the whole UPF. OpenROAD's `read_upf` stops at its first line (`upf_version`) and rejects `create_power_domain -include_scope`, the supply commands and the power state tables; OpenSTA and KLayout read no UPF. `scripts/upf_check.py` (`make own-upf`) checks that every object the UPF names exists in the final netlists of its level.
- The platform's density fill step only copies the database, so no metal fill is drawn; sign-off's DRC passes without it, and fill is left to the chip.
- Power and IR drop are estimates. At the top, sign-off counts the partitions' power only as far as their Liberty views state it (its note on the power check), and the summed IR script adds the partition's drop from the partition's own run. The activity comes from a simulation without cell delays, so glitch power is left out.
- The summed IR drop of run P14 (4.64, 1.54 and 1.64 mV) was lower than P18's (4.90, 4.50 and 9.12 mV). P14's sums came from the script run by hand after that run, and its outputs were lost with its machine, so the difference was not traced. P18's sums come from `make signoff`.
- The strict antenna deck reports only items over a limit, so the worst ratio under the limit is not known; in P14, before the diodes beside gates within 30% of a limit, the worst was 252.9.
- The third patch's layout (run P27) misses sign-off in seven checks, listed with their figures in signoff/pending: setup by 2.445 ns from `u_map_port/clear_done` to the BIST collars through the start's copied cone, the slew of one scan enable branch that took frame loop 3's new flops (2.606 ns against 2.507) and one load (308.1 fF against 300), one clock slew at typical (202.6 ps against 150), equivalence of 14 status sample registers of frame loop 3, the RTL check (rng_data[18:20], 23 registers and 415 BIST data inputs of the macros over random cycles), and the goals and record, which are P26's. The causes of the equivalence and RTL misses are not traced. DRC and the project's own checks were not run on P27. The stage reached this layout only after the changes listed in runs/eco1.rst (P27), and the next run is `make signoff` from a fresh clone once these misses are mended.
- The reset window tests apply run P20's arrivals to the ring's inputs. On the third patch's RTL those inputs are the status registers, which no reset reaches, so the test shows the fault on release 1.0 and its absence on the patch; the cases inside the frame loop that the design review's readings found (P1, Q1, P2) are argued and not simulated with a skew.
- A mutant of the third patch survives: the frame loop's flag that sends the status again after a ring reset, stuck at 0. A ring reset always holds the channel, whose cleared phase and frame count then equal the ring's reset values, so no two-state simulation can tell the flag's effect; it settles the status from unknown values in four-state simulation of the netlists.
- ECO 1's ten new flops sit on five new leaf buffers of the ring clock, because every leaf already drove eight flops, the fanout limit. The new leaves load their branches, so in run P26 the shift hold of one path fell to -0.0084 ns on the extracted layout and was repaired with one buffer. The worst hold at the top, at fast, is now 0.030 ns in shift and 0.035 ns in func, against 0.049 ns in release 1.0.
- Mutants that survive change only timing that no port shows, unused reads, power-saving enables or registers that need no reset. The six survivors of release 1.0 survive on release 1.1's RTL too; none of them is in the lines that ECO 1 changed. A seventh, the BIST sequencer's start inverted where it loads the tested flags, survived the ECO's RTL in run P25 and is killed in P26 by the bench patch of the ECO (eco/bist_powered_check.patch), which writes CTRL.powered while a run is busy.
- Run P26 was made in two `make signoff` commands, not one: the first was stopped after the ECO's build, when the trial P25 had shown a fault of the ECO's sign-off configuration, and the second found every stage current and ran every check. P26's ECO database is not bit-equal to P25's, although the edit's own lines agree (the hold round left +0.0301 ns against +0.0344 ns); the cause was not traced.
- The message numbers FLW-0943 and FLW-0944 are used by both levels' clock scripts for different steps, so a log line must be read with its level.

## Release 1.0

Release 1.0 is made at commit 20be604, whose flow inputs are those of run P18. `signoff run --release` passed at both levels on P18's build: the partition at commit 3e9ac25 and the top at 20be604, which differ only in documents and run records (runs/closure.rst). Both levels are signed off, and every own check passes. Left to the chip are metal fill, the antenna and IR analysis of the merged chip, and the items above.

## Release 1.1

Release 1.1 is release 1.0 with ECO 1 on its top, made at commit cef54ec, whose flow inputs are those of run P26. In release 1.0 a ring reset cleared GAIN and REPORT_COUNT together with the `clk` side's synchronizers of their stable flags, and a `clk` edge between the reset's arrivals at the two could load a copy that the ring never held: run P20 timed windows of up to 1,564.5 ps for REPORT_COUNT and 1,322.4 ps for GAIN at slow on release 1.0's layout (runs/reset_windows.rst). In release 1.1 the ring reset leaves both registers as they are and reloads their reset values after its release, and their enable synchronizers are reset by `rst_n` (specification, Register ring; design review, Ring reset hold). `rst_n` no longer clears the BIST sequencer's tested flags and channel enables or the collars' fail flags, so an `rst_n` just before the ring copies the results no longer gives it flags that were never held together (specification, Memory BIST). `make test-reset-window` applies P20's arrivals to the RTL: its ring reset test fails on release 1.0's RTL at 329 of 2,435 offsets at slow and 133 at fast, its `rst_n` test's BIST half at 28 of 127 and 13 of 96, and both pass on release 1.1's. The same `rst_n` case for PHASE and FRAMES stays open (Open items).

The change is an ECO on release 1.0's routed top (runs/eco1.rst). Release 1.0's RTL and scripts are unchanged, and `make signoff` at commit 20be604 still builds release 1.0. The partition keeps release 1.0's database and views. The ECO adds 220 cells (182 copied from the patched synthesis, 28 fanout buffers and tie cells, 5 clock leaf buffers, 1 hold buffer, and 4 BIST flops that keep their places under their new names), removes 58 (53 gates and a flop that read nothing, and the 4 renamed flops), moves none and reroutes 634 nets, and every figure that `[frozen]` keeps (ports, pins, pin order, outline, clock tree, placement) is unchanged but the listed exceptions.

Run P26 is `make signoff` of release 1.1 from a fresh clone with an empty build folder at eight threads, in two commands. At commit dba5816 it built the partition, release 1.0's top and the ECO, and was stopped there, once the trial P25 had shown that the ECO's crossing entry for the BIST results still named a register that synthesis of the patch no longer has. At commit cef54ec, which corrects the entry, renews the ECO's sign-off record and adds a bench patch, `make signoff` found every stage current by its content stamps and ran both sign-off runs and every own check. Its release 1.0 databases equal P19's bit for bit. Both levels give SIGNOFF PASS, and every own check passes on the ECO's layout and RTL. `signoff run --release` then passed on both configurations on P26's build from the project folder, with the lock compared (runs/signoff_channel.txt, runs/signoff_scrubwren-eco1.txt). Run P24, the first make of release 1.1 at commit 6eb2ac3, is superseded: it had no BIST change, and its hand-off views failed their read-back on the names of the ECO's fanout buffers, which P25 and P26 name from their parent nets as they are.

| figure | release 1.0 (P18, P19) | release 1.1 (P26) |
|---|---|---|
| top setup, slow (sign-off) | +0.086 ns | +0.084 ns |
| top hold, worst mode at fast (sign-off) | +0.049 ns | +0.030 ns (shift) |
| flat hold, func, fast | +0.014 ns | +0.014 ns |
| clock insertion delay and skew, slow | 4.481 and 0.602 ns | 4.480 and 0.601 ns |
| clock-path slew at the top, slow | 0.255 ns | 0.264 ns |
| IR sums, `VDD`, `VDD_CH`, `VSS` | 4.90, 4.50, 9.12 mV | 4.90, 4.50, 9.12 mV |
| power of the top at the workload | 159.5 mW | 159.5 mW |
| cells placed at the top | 33,329 | 33,491 |
| ring scan chain | 312 flops | 322 flops |
| REPORT_COUNT and GAIN windows at slow | 1,564.5 and 1,322.4 ps (P20) | none (P23) |
| ring reset window test, `rst_n` test's BIST half | fail | pass |
| `rst_n` test's PHASE and FRAMES half | fails | fails (open) |
| `make handoff` | HANDOFF PASS (P18) | HANDOFF PASS |

The ECO's third patch, on later commits, is not part of release 1.1. It gives the ring PHASE and FRAMES from a status that each frame loop loads from a value sampled at two successive edges and only once the ring has acknowledged its last copy, holds a BIST start queued during a run until the ring has copied the run's results, and takes the start from copies of the request and of CTRL.powered that change only at `clk` edges (specification, Register ring and Memory BIST; design review, third patch). Run P27 built it on copies of P26's build, and its misses are listed above.

## Documents

| document | content |
|---|---|
| doc/specification.rst | the plan and specification: data flow, arithmetic, floorplan, clocking, power grid |
| doc/interface.rst | ports, register ring, resets, power order and the outcome of every conflict |
| doc/design_review.rst | faults found in the plan and in the 3:1 floorplan, their fixes and the tests that cover them |
| doc/integration.rst | integration notes for the chip team: outline, pins, supply taps, clock entry, budgets, power sequences, scan, BIST, views |
| runs/runs.rst | every implementation run with its figures, and a record of each run that decided something |
| runs/eco1.rst, runs/reset_windows.rst | ECO 1 from its first build to release 1.1, and the reset windows of release 1.0 that it removes |

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | SystemVerilog, one module per file; `design.json` and `designs/channel.json` list them in order |
| tb/ | the self-checking top-level bench and its runner |
| model/ | the Python reference model and the generator of the bench's cases |
| tests/cases/ | generated stimulus and expected data |
| tests/netlist/ | benches of the netlist checks in scripts/ |
| tests/rtl/ | a check that wraps the bench and watches the ring reset's synchronizers, and tests that assert the ring reset and `rst_n` with the layout's skew |
| tests/own/ | bad inputs that each of the project's own checks was seen to fail on |
| constraints/ | SDC per level and mode (func, chanoff, shift), and the flow's own SDC |
| flow/ | the OpenROAD flow: a Tcl library in flow/lib and setup, floorplan, pin, grid, scan, clock and ECO files per level |
| upf/ | power intent of both levels |
| eco/ | ECO 1: the RTL, test and bench patches, the stage's scripts and make rules, and the design file of the patched RTL |
| signoff/ | sign-off configurations, locked limits and open items |
| scripts/ | the project's own checks |

## Tools

The project needs the installed `signoff` command, which is its sign-off: only `SIGNOFF PASS` at every level signs the block off. It also uses OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with its built-in `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Commands

The test command is `make ci`. It runs sign-off's function checks (lock, design, bench, coverage, mutants) at both levels, those of the ECO's configuration on the patched RTL (lock, design, bench, coverage; its mutants run in `make signoff`), the bench's workload at `LANES` = 20, the ring reset's release check, the reset window test, the partition and the top through placement with the floorplan check, and sign-off's early checks on both placed levels.

| command | result |
|---|---|
| `make ci` | what CI runs |
| `make signoff` | the partition, release 1.0's top and ECO 1 from a clean checkout to GDS, `signoff run` on the partition and on the ECO's top (`signoff/scrubwren-eco1.toml`), then the project's own checks on the ECO's layout and RTL (`own-flat-timing`, `own-clock-slew`, `own-ir`, `own-utilization`, `own-upf`, `own-antenna`, `test-ring-release`, `own-four-state`, `own-scan`, `own-power-off`, `own-bist`, `test-reset-window`); about four hours on eight threads |
| `make final-eco1` | ECO 1 on release 1.0's routed top, in build/scrubwren-eco1 (the patched RTL in build/eco1) |
| `make test-reset-window` | the ring reset asserted with run P20's skew at every offset from a `clk` edge, `rst_n` at the ring's pending copies of PHASE, FRAMES and the BIST results, and a BIST start queued during a run: the patched RTL must pass and release 1.0's must fail |
| `make handoff` | hand-off views in build/handoff/{channel,scrubwren,block}: GDS, LEF, Liberty per corner, netlists with and without physical cells, SPEF per corner, SDC per mode, UPF; each read back by OpenROAD, OpenSTA or KLayout (needs a sign-off run for the SPEF) |
| `make views-channel`, `make final-scrubwren` | the partition to GDS with its views per corner, and the top to GDS on them |
| `make place-channel`, `make place-scrubwren` | a level through placement, every stage saved under build/LEVEL |
| `make stamp-channel`, `make stamp-scrubwren` | stamps for a build folder made before the stamps existed, which take its databases as built from the present files |
| `make check-channel`, `make check-scrubwren` | floorplan and scan check of a placed level, and unconstrained paths in every mode |
| `signoff run signoff/channel.toml --release`, then `signoff/scrubwren-eco1.toml` | the release bars of each level on the built design, after `make signoff` |
| `make handoff TOP_RUN=scrubwren-eco1 TOP_SIGNOFF=build/signoff/scrubwren-eco1` | the hand-off views with the ECO's top, release 1.1's; the own checks take the same variables |
| `python3 tb/run_bench.py` | every bench run, quickly, with `--lanes N` for another lane count |
| `python3 scripts/four_state.py` | four-state reset simulation, on RTL or with `--netlist` |
| `python3 scripts/power_off.py`, `scripts/bist_netlist.py`, `scripts/scan_shift.py` | power-off, BIST and scan shift simulations on netlists |

A stage runs again only when the sha256 digest of its inputs (scripts, constraints, RTL, settings, thread count and the stage before it) differs from its stamp in build/LEVEL/stamps, or its database is missing, and every stage after it then runs too. File dates play no part (runs/stage_digest.rst).

`build/` may be a link to a cache folder. Every result is rebuilt from the committed files. `BUILD=DIR` puts the flow results of both levels in DIR instead.
