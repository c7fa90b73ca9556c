# Scrubwren-UTD

Scrubwren-UTD is the upstream S-CDMA timing and despread core of a four-channel DOCSIS 2.0 headend receiver, on IHP SG13G2 at 117.76 MHz. Four hardened `channel` partitions on the switched `VDD_CH` rail interpolate each channel's samples to chip timing, despread every interval against all 128 codes at three phases, and send symbols with an early-late metric per code. The `scrubwren` top on `VDD` maps minislots to modems, accumulates every modem's timing error in two tables, issues ranging reports, closes a timing loop per channel, and holds the register ring, memory BIST and isolation clamps. It has 15 SRAM macros.

![the whole block, routed, with the partitions' layouts in place](doc/images/block.png)

The block is not signed off. On the 3:1 outline the partition gives SIGNOFF PASS in the clean `make signoff` (run P14). The top's sign-off run there failed only its record check, whose figures are still those of run P12 (hold -1.139 ns recorded, +0.050 ns now), and left its electrical check open, on one net over its load and slew limits, which stands in signoff/pending; DRC, LVS, IR, hold and port-register skew in shift, open in run P12, all pass. Among the project's own checks, clock-path slew (3 pins at 0.318 ns against 0.3 ns) and the strict antenna deck (4 gate inputs in the strip, worst ratio 252.9) are open; flat timing meets every mode with 4.481 ns of insertion and 0.656 ns of skew, and the IR, power-off, BIST, scan, four-state and UPF checks pass.

## Targets and results

Each figure names its run (runs/runs.rst). Run P14 is `make signoff` from a fresh clone, resumed at commit df9ea83, the figures' commit (runs/closure.rst), on the RTL of the freeze (commit c8c38fc). Run P13 built the same flow stage by stage in the working build; its partition's final database equals P14's bit for bit, and its sign-off run of the partition is the one recorded in runs/signoff.csv. Sign-off figures come from `signoff run`, the others from the project's own scripts on the same final netlists and sign-off outputs.

| target | limit | measured | run | state |
|---|---|---|---|---|
| setup and hold, partition, func and shift, slow, typical and fast, 5% OCV | no negative slack | setup +0.313 ns, hold +0.052 ns (sign-off) | P13 = P14 | met |
| setup and hold, whole block flat, func, chanoff and shift, slow and fast | no negative slack | func setup +0.094 ns, hold +0.022 ns (fast); chanoff +0.094 and +0.050 ns; shift hold +0.043 ns (fast), +0.162 ns (slow) | P14, scripts/flat_timing.py | met |
| setup and hold in shift at the top (sign-off) | no negative slack | met in every mode and corner; the P12 miss (-1.139 ns) is gone | P14 | met |
| port-register skew in shift | sign-off's bar | met (1.217 ns against 1.2 ns in P12) | P14 | met |
| electrical limits at the top | Liberty's slew and load | one net over: `place13336/X` 626 fF against 600 fF, 3.408 ns of slew at `partition_diode_959/A` against 2.507 ns | P14 | open, signoff/pending |
| throughput | frame's first entry within 2,944 cycles of its last sample | 2,198 cycles at `LANES` 24, 2,713 at 20 | bench workload | met |
| frame loop | 12 cycles from the last entry to the phase register | 11 cycles, held by an RTL assertion in every run | bench sweep | met |
| static IR drop, partition, at the workload's power | 0.8% (9.6 mV) | 1.23 mV with the Metal5 straps (2.07 mV in P11 without them) | P13 = P14 | met |
| static IR drop, both levels summed, at 1.25 times the workload's power | 24 mV (2%) on each rail | `VDD` 4.64 mV, `VDD_CH` 1.54 mV, `VSS` 1.64 mV | P14, scripts/ir_sum.py | met |
| clock insertion delay across the block | 5.1 ns (aim 4.8 ns) | 4.481 ns at slow (5.154 ns in P12) | P14, scripts/flat_timing.py | met |
| clock skew across the block | 0.7 ns (aim 0.6 ns) | 0.656 ns at slow (0.735 ns in P12), set by the top's frame-loop divider trees, 3.825 to 4.481 ns; the partitions' registers span 3.832 to 4.147 ns | P14, scripts/flat_timing.py | met; the aim of 0.6 ns is missed |
| clock-path slew | 0.3 ns at every clock-tree pin, every mode and corner | partition: every pin within; top: 3 pins over at slow, worst 0.318 ns at leaf buffers of channel 2's frame-loop tree | P14, scripts/clock_slew.py | open, signoff/pending |
| antennas, strict deck on the whole block's GDS | ratio 200 | 4 gate inputs over: 3 within the second timing table's outline (worst 252.9, then 210.0 and 203.5) and one cell in the band under it (200.1); none on a net across the partition edge | P14, scripts/antenna_strict.py | open, signoff/pending |
| power-off simulation on the final netlists | no top output or table word unknown; channels pass again | pass | P14, scripts/power_off.py | met |
| memory BIST on the final netlists | 15 macros pass; 3 with `VDD_CH` off and 12 not tested | pass | P14, scripts/bist_netlist.py | met |
| scan shift and four-state simulations on the final netlists | every chain intact, no control output unknown after reset | 21 chains, 0011 intact, longest 877 flops; no unknown in 5,293 cycles | P14 | met |
| UPF objects in the final netlists | every name found | pass (no installed tool reads the whole file) | P14, scripts/upf_check.py | met |
| outline | about 3:1, die area within 1,345,000 and 7,090,000 um2 | 4,639.68 x 1,523.34 um, 3.05:1; partition 1,336,854 um2, block 7,067,810 um2 | P14 | met |
| channels between partitions | 30 um at most | 20 um | P14 | met |
| utilization at sizing | 54% partition, 52% top strip | 54.0%, 51.6% (placed with tree and repair: 65.6%, 61.9%) | P14 | met |
| cells at synthesis (estimate) | 16,000 partition, 12,500 top | 18,472 partition, 25,843 top | P14 | over the estimate, see runs/lanes.rst |
| placed cells of the whole block, with tree and repair (estimate) | about 76,500 | 4 x 26,081 partition and 33,343 top, 137,667 (fill, taps and diodes not counted) | P14, scripts/check_floorplan.py | over the estimate |
| coverage | 90% of lines and branches | partition 99.6% and 99.6% (sign-off's coverage check) | P13 = P14 | met; CI runs it on every landing |
| mutants | sign-off's bars | pass at both levels | P13, P14 | met; CI runs it on every landing |

## RTL freeze

The RTL is frozen at commit c8c38fc. Later RTL changes need a reason from a report, a review or a failing test. The outline below is fixed with it; the specification's Floorplan section derives it, and the locked limits hold each level's die area.

| level | cells | cell area | macro area | core | die |
|---|---|---|---|---|---|
| `channel` | 18,472 | 309,268 um2 | 393,385 um2 | 1,114.56 x 1,168.02 um (54.0%) | 1,129.92 x 1,183.14 um (1.337 mm2) |
| `scrubwren` | 25,843 | 421,117 um2 | 345,514 um2 | strip 4,624.32 x 321.30 um (51.6%) | 4,639.68 x 1,523.34 um (7.068 mm2, 3.05:1) |

## Open items and known weaknesses

- Electrical at the top (signoff/pending): one net, `place13336/X`, drives 626 fF against 600 fF, and `partition_diode_959/A` sees 3.408 ns of slew. The route repair's strong-driver step runs in its first round only, and the shift hold round that follows does not check slew and load again; that is the assumed cause, not yet confirmed by a trace of the net. The fix to try is the same step in the shift round, or an ECO buffer on the routed database.
- Clock-path slew at the top (signoff/pending, `clock_slew`): 3 leaf buffers of channel 2's frame-loop tree see 0.304 to 0.318 ns at slow. The tree builder leaves a long wire above them; the fix to try is a post-tree split of the nets whose loads see over 0.25 ns, as the twin split already does for fanout.
- Strict antenna deck (signoff/pending, `antenna`): 4 gate inputs over the layout rules' 200 in the whole block's GDS, 3 within the second timing table's outline (worst 252.9) and one in the band under it (200.1). None is on a net across the partition edge, where the flow's diodes stand. Not yet repaired; the kit's stock deck passed the same kind of inputs on run P12.
- Skew across the block is 0.656 ns against the limit of 0.7 ns, above the aim of 0.6 ns: the top's own registers span 3.825 to 4.481 ns, the frame loops' divider trees at both ends, while the partitions' registers span 3.832 to 4.147 ns.
- `make signoff` of run P14 was resumed twice from its stamps, once after it was stopped by mistake and once after the shift repair round's detailed route stopped on the trunk's wide rule (runs/closure.rst). It stopped after the top's failed sign-off run, before its own checks (the Makefile now runs them regardless); the own-check figures above come from the same scripts run by hand on P14's build and sign-off outputs. The top's rows in runs/signoff.csv still hold run P12's figures: a `signoff run --record` on the same build, beside the command, lost its DRC run (KLayout killed with signal 9 while both runs were checking DRC) and its LVS, so its figures were not committed, and the record check fails until they are renewed.
- The top's clock trunk runs at the default wire width. A rule of double width and spacing was tried: the global router dropped it on seven trunk nets to ease congestion, and the detailed route of the shift repair round then broke their connectivity (DRT-0206).
- The top synthesizes to 25,843 cells against the plan's estimate of 12,500, just over the locked ceiling of twice the estimate (25,000), though within sign-off's size bar of 1.5 times that, most of it in the four frame loops (about 5,000 cells each with their dividers), and the partition to 18,472 against 16,000. The whole block places 137,667 cells against the requirements' about 76,500.
- The code set's polynomial and start state were not checked against the DOCSIS 2.0 text, which was not available here.
- No installed tool reads the whole UPF. OpenROAD's `read_upf` stops at its first line (`upf_version`) and rejects `create_power_domain -include_scope`, the supply commands and the power state tables; OpenSTA and KLayout read no UPF. `scripts/upf_check.py` (`make own-upf`) checks that every object the UPF names exists in the final netlists of its level.
- The platform's density fill step only copies the database, so no metal fill is drawn; sign-off's DRC passes without it, and fill is left to the chip.
- The hand-off views (`make handoff`) were built and read back on run P12 only, not yet on P14.
- Release 1.0 is not made: the block is not signed off.
- The ring reset's assertion clears the ring's GAIN and REPORT_COUNT registers together with the `clk` side's load enables, so a `clk` edge within the skew between the two could load a mixed copy, kept until the reload after the release. Zero-delay simulation cannot show it and the skew has not been read from timing. Its release is clean (specification, Register ring).
- Mutants that survive change only timing that no port shows, unused reads, power-saving enables or registers that need no reset.

## Documents

| document | content |
|---|---|
| doc/specification.rst | the plan and specification: data flow, arithmetic, floorplan, clocking, power grid |
| doc/interface.rst | ports, register ring, resets, power order and the outcome of every conflict |
| doc/design_review.rst | faults found in the plan and in the 3:1 floorplan, their fixes and the tests that cover them |
| doc/integration.rst | integration notes for the chip team: outline, pins, supply taps, clock entry, budgets, power sequences, scan, BIST, views |
| runs/runs.rst | every implementation run with its figures, and a record of each run that decided something |

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | SystemVerilog, one module per file; `design.json` and `designs/channel.json` list them in order |
| tb/ | the self-checking top-level bench and its runner |
| model/ | the Python reference model and the generator of the bench's cases |
| tests/cases/ | generated stimulus and expected data |
| tests/netlist/ | benches of the netlist checks in scripts/ |
| tests/rtl/ | a check that wraps the bench and watches the ring reset's synchronizers |
| tests/own/ | bad inputs that each of the project's own checks was seen to fail on |
| constraints/ | SDC per level and mode (func, chanoff, shift), and the flow's own SDC |
| flow/ | the OpenROAD flow: a Tcl library in flow/lib and setup, floorplan, pin, grid, scan, clock and ECO files per level |
| upf/ | power intent of both levels |
| signoff/ | sign-off configurations, locked limits and open items |
| scripts/ | the project's own checks |

## Tools

The project needs the installed `signoff` command, which is its sign-off: only `SIGNOFF PASS` at every level signs the block off. It also uses OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with its built-in `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Commands

The test command is `make ci`. It runs sign-off's function checks (lock, design, bench, coverage, mutants) at both levels, the bench's workload at `LANES` = 20, the ring reset's release check, the partition and the top through placement with the floorplan check, and sign-off's early checks on both placed levels.

| command | result |
|---|---|
| `make ci` | what CI runs |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` at each level, then the project's own checks (`own-flat-timing`, `own-clock-slew`, `own-ir`, `own-utilization`, `own-upf`, `own-antenna`, `test-ring-release`, `own-four-state`, `own-scan`, `own-power-off`, `own-bist`); about three hours on eight threads |
| `make handoff` | hand-off views in build/handoff/{channel,scrubwren,block}: GDS, LEF, Liberty per corner, netlists with and without physical cells, SPEF per corner, SDC per mode, UPF; each read back by OpenROAD, OpenSTA or KLayout (needs a sign-off run for the SPEF) |
| `make views-channel`, `make final-scrubwren` | the partition to GDS with its views per corner, and the top to GDS on them |
| `make place-channel`, `make place-scrubwren` | a level through placement, every stage saved under build/LEVEL |
| `make stamp-channel`, `make stamp-scrubwren` | stamps for a build folder made before the stamps existed, which take its databases as built from the present files |
| `make check-channel`, `make check-scrubwren` | floorplan and scan check of a placed level, and unconstrained paths in every mode |
| `python3 tb/run_bench.py` | every bench run, quickly, with `--lanes N` for another lane count |
| `python3 scripts/four_state.py` | four-state reset simulation, on RTL or with `--netlist` |
| `python3 scripts/power_off.py`, `scripts/bist_netlist.py`, `scripts/scan_shift.py` | power-off, BIST and scan shift simulations on netlists |

A stage runs again only when the sha256 digest of its inputs (scripts, constraints, RTL, settings, thread count and the stage before it) differs from its stamp in build/LEVEL/stamps, or its database is missing, and every stage after it then runs too. File dates play no part (runs/stage_digest.rst).

`build/` may be a link to a cache folder. Every result is rebuilt from the committed files. `BUILD=DIR` puts the flow results of both levels in DIR instead.
