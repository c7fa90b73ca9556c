# Scrubwren-UTD

Scrubwren-UTD is the upstream S-CDMA timing and despread core of a four-channel DOCSIS 2.0 headend receiver, on IHP SG13G2 at 117.76 MHz. Four hardened `channel` partitions on the switched `VDD_CH` rail interpolate each channel's samples to chip timing, despread every interval against all 128 codes at three phases, and send symbols with an early-late metric per code. The `scrubwren` top on `VDD` maps minislots to modems, accumulates every modem's timing error in two tables, issues ranging reports, closes a timing loop per channel, and holds the register ring, memory BIST and isolation clamps. It has 15 SRAM macros.

![routed top with the partitions as abstracts](doc/images/scrubwren_routed.png)

The block is not signed off. Both levels are routed to GDS. The partition gives SIGNOFF PASS (run P11), and the top passes every check of the command except hold and port-register skew in the shift mode (run P12), which stand in signoff/pending with the flat timing script's two misses: clock insertion delay 5.154 ns against 5.1 ns and skew across the block 0.735 ns against 0.7 ns.

## Targets and results

Each figure names its run (runs/runs.rst). Runs P11 and P12 were made from the RTL of commit c8c38fc, the RTL freeze. Sign-off figures come from `signoff run`, the others from the project's own scripts on the same final netlists and sign-off outputs.

| target | limit | measured | run | state |
|---|---|---|---|---|
| setup and hold in func and chanoff, slow and fast, 5% OCV | no negative slack | partition setup +0.674 ns, hold +0.061 ns; top and flat: setup +0.112 ns, hold +0.040 ns | P11, P12 | met |
| setup and hold in shift | no negative slack | setup met; hold -1.139 ns at slow, -0.560 ns at fast, on 100 to 113 paths into the ring's registers | P12 | open, signoff/pending |
| throughput | frame's first entry within 2,944 cycles of its last sample | 2,198 cycles at `LANES` 24, 2,713 at 20 | bench workload | met |
| frame loop | 12 cycles from the last entry to the phase register | 11 cycles, held by an RTL assertion in every run | bench sweep | met |
| static IR drop, both levels summed, at 1.25 times the workload's power | 24 mV (2%) on each rail | `VDD` 0.92 mV, `VDD_CH` 6.19 mV, `VSS` 9.28 mV | P12, scripts/ir_sum.py | met |
| clock insertion delay across the block | 5.1 ns | 5.154 ns at slow, 2.296 ns at fast | P12, scripts/flat_timing.py | open, signoff/pending |
| clock skew across the block | 0.7 ns | 0.735 ns at slow, 0.361 ns at fast | P12, scripts/flat_timing.py | open, signoff/pending |
| power-off simulation on the final netlists | no top output or table word unknown; channels pass again | pass | P12, scripts/power_off.py | met |
| memory BIST on the final netlists | 15 macros pass; 3 with `VDD_CH` off and 12 not tested | pass, tested 7fff and 7000 | P12, scripts/bist_netlist.py | met |
| scan shift and four-state simulations on the final netlists | every chain intact, no control output unknown after reset | 21 chains, 0011 intact; no unknown in 5,293 cycles | P12 | met |
| utilization at sizing | 54% partition, 52% top strip | 53.9%, 51.4% | P11, P12 | met |
| cells at synthesis (estimate) | 16,000 partition, 12,500 top | 18,472 partition, 25,843 top | P11, P12 | over the estimate, see runs/lanes.rst |
| coverage | 90% of lines and branches | partition 99.6% and 99.6%, top 99.4% and 99.0% (sign-off's coverage check) | P11, P12 | met; CI runs it on every landing |
| mutants | sign-off's bars | pass at both levels | P11, P12 | met; CI runs it on every landing |

The clock-pin slew measurement that the requirements ask for where an SDC limits clock-path slew does not apply: no SDC of the project sets `set_max_transition -clock_path`. Sign-off's own clock slew check (150 ps at the registers' clock pins, typical corner) passes at both levels.

## RTL freeze

The RTL is frozen at commit c8c38fc. Later RTL changes need a reason from a report, a review or a failing test. The outline below is fixed with it; the specification's Floorplan section derives it.

| level | cells | cell area | macro area | core | die |
|---|---|---|---|---|---|
| `channel` | 18,472 | 309,268 um2 | 393,385 um2 | 1,034.88 x 1,258.74 um (53.9%) | 1,050.24 x 1,273.86 um |
| `scrubwren` | 25,843 | 421,117 um2 | 345,514 um2 | strip 4,285.92 x 347.76 um (51.4%) | 4,301.28 x 1,640.52 um |

## Open items and known weaknesses

- Hold in shift (signoff/pending): the ring's registers, which the test clock mux clocks from `clk` in shift, get their clock about 1.2 ns after the trunk's registers, and the flow repairs hold only in func, where `ring_clk` is asynchronous. The fix is to feed the mux's `clk` input from an earlier point of the trunk and to repair hold on a shift view, which needs a new clock tree and routing of the top.
- Insertion delay and skew across the block miss by 0.054 and 0.035 ns at the slow corner, both at the partition's latest register (the partition's own spread is 0.40 ns, its trunk and tap about 2.2 ns). Not yet tried: a shorter trunk into the partitions, or a tighter partition tree.
- The top synthesizes to 25,843 cells against the plan's estimate of 12,500, just over the locked ceiling of twice the estimate (25,000), though within sign-off's size bar of 1.5 times that, most of it in the four frame loops (about 5,000 cells each with their dividers), and the partition to 18,472 against 16,000.
- The clock trunk runs up the west margin unbuffered, because the margins hold no cells (0.645 ns slew at the first trunk buffer, inside the kit's 2.5 ns limit).
- The code set's polynomial and start state were not checked against the DOCSIS 2.0 text, which was not available here.
- The UPF files have not been read by any tool. OpenROAD's reader takes only a subset and stops at `upf_version` and `create_power_domain -include_scope`.
- The partition's grid has no Metal5 straps over its rows, because the grid generator refuses them there (see the specification's Power grid).
- The platform's density fill step only copies the database, so no metal fill is drawn; sign-off's DRC passes without it.
- The stricter antenna deck of the kit has not been run on the top's GDS.
- Mutants that survive change only timing that no port shows, unused reads, power-saving enables or registers that need no reset.

## Documents

| document | content |
|---|---|
| doc/specification.rst | the plan and specification: data flow, arithmetic, floorplan, clocking, power grid |
| doc/interface.rst | ports, register ring, resets, power order and the outcome of every conflict |
| doc/design_review.rst | faults found in the plan, their fixes and the tests that cover them |
| runs/runs.rst | every implementation run with its figures, and a record of each run that decided something |

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | SystemVerilog, one module per file; `design.json` and `designs/channel.json` list them in order |
| tb/ | the self-checking top-level bench and its runner |
| model/ | the Python reference model and the generator of the bench's cases |
| tests/cases/ | generated stimulus and expected data |
| tests/netlist/ | benches of the netlist checks in scripts/ |
| constraints/ | SDC per level and mode (func, chanoff, shift), and the flow's own SDC |
| flow/ | the OpenROAD flow: a Tcl library in flow/lib and setup, floorplan, pin, grid, scan, clock and ECO files per level |
| upf/ | power intent of both levels |
| signoff/ | sign-off configurations, locked limits and open items |
| scripts/ | the project's own checks |

## Tools

The project needs the installed `signoff` command, which is its sign-off: only `SIGNOFF PASS` at every level signs the block off. It also uses OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with its built-in `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Commands

The test command is `make ci`. It runs sign-off's function checks (lock, design, bench, coverage, mutants) at both levels, the bench's workload at `LANES` = 20, the partition and the top through placement with the floorplan check, and sign-off's early checks on both placed levels.

| command | result |
|---|---|
| `make ci` | what CI runs |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` at each level, then the project's own checks (`own-flat-timing`, `own-ir`, `own-utilization`, `own-four-state`, `own-scan`, `own-power-off`, `own-bist`); it takes about three hours on eight threads |
| `make views-channel`, `make final-scrubwren` | the partition to GDS with its views per corner, and the top to GDS on them |
| `make place-channel`, `make place-scrubwren` | a level through placement, every stage saved under build/LEVEL |
| `make stamp-channel`, `make stamp-scrubwren` | stamps for a build folder made before the stamps existed, which take its databases as built from the present files |
| `make check-channel`, `make check-scrubwren` | floorplan and scan check of a placed level, and unconstrained paths in every mode |
| `python3 tb/run_bench.py` | every bench run, quickly, with `--lanes N` for another lane count |
| `python3 scripts/four_state.py` | four-state reset simulation, on RTL or with `--netlist` |
| `python3 scripts/power_off.py`, `scripts/bist_netlist.py`, `scripts/scan_shift.py` | power-off, BIST and scan shift simulations on netlists |

A stage runs again only when the sha256 digest of its inputs (scripts, constraints, RTL, settings, thread count and the stage before it) differs from its stamp in build/LEVEL/stamps, or its database is missing, and every stage after it then runs too. File dates play no part (runs/stage_digest.rst).

`build/` may be a link to a cache folder. Every result is rebuilt from the committed files. `BUILD=DIR` puts the flow results of both levels in DIR instead.
