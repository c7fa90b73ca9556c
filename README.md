# Scrubwren-UTD

Scrubwren-UTD is the upstream S-CDMA timing and despread core of a four-channel DOCSIS 2.0 headend receiver, on IHP SG13G2 at 117.76 MHz. Four hardened `channel` partitions on the switched `VDD_CH` rail interpolate each channel's samples to chip timing, despread every interval against all 128 codes at three phases, and send symbols with an early-late metric per code. The `scrubwren` top on `VDD` maps minislots to modems, accumulates every modem's timing error in two tables, issues ranging reports, closes a timing loop per channel, and holds the register ring, memory BIST and isolation clamps. It has 15 SRAM macros.

![placed block](doc/images/scrubwren_placed.png)

The block is not signed off. Both levels are placed at 8.49 ns, and the partition has been routed to GDS once. The top's clock trunk, its routing, the flat timing, IR drop and the sign-off runs of both levels are still to come, and every target that needs them is open.

## Targets and results

Each figure names its run (runs/runs.rst) and the commit of the RTL it was made from. Bench figures come from the bench's runs under `signoff run --only bench`.

| target | limit | measured | run, commit | state |
|---|---|---|---|---|
| clock | 117.76 MHz (8.49 ns), slow corner, 5% OCV, 0.24 ns uncertainty | partition routed: setup +0.87 ns, 14 hold misses at the fast corner; top placed: WNS -0.06 ns, TNS -0.67 ns | P6 and P7 (runs/runs.rst) | open: top not routed, hold not closed |
| throughput | frame's first entry within 2,944 cycles of its last sample | 2,198 cycles at `LANES` 24, 2,713 at 20 | bench workload | met |
| frame loop | 12 cycles from the last entry to the phase register | 11 cycles, held by an RTL assertion in every run | bench sweep | met |
| setup and hold in func, chanoff and shift, slow and fast | no negative slack | not measured on routed levels with sign-off's extraction | | open |
| static IR drop on `VDD`, `VDD_CH`, `VSS` | 2% at 1.25 times the workload's power | not run | | open |
| clock insertion delay and skew across the block | 5.1 ns and 0.7 ns | not run (the top's trunk is not built) | | open |
| power-off simulation | no top output or table word unknown; channels pass again | pass on the placed netlists | own_checks, P1 and P3 | final netlist not run |
| memory BIST | 15 macros pass; 3 with `VDD_CH` off and 12 not tested | pass on the placed netlists | own_checks, P1 and P3 | final netlist not run |
| utilization at sizing | 54% partition, 52% top strip | 53.9%, 51.7% | P1, P3 | met |
| cells at synthesis (estimate) | 16,000 partition, 12,500 top | 18,472 partition, 25,768 top | P1, P7 | over the estimate, see runs/lanes.rst |
| coverage | 90% of lines and branches | top 99.2% and 98.6%, partition 99.3% and 99.2% | bench | met |
| mutants | 26 of 30 and 14 of 20 | top 27 and 17, partition 28 and 17; at seed 2 top 26 and 18, partition 27 and 19 | bench, before the divider change | met; CI repeats it on every landing |

## Open items and known weaknesses

- The top synthesizes to 25,768 cells (P7) against the plan's estimate of 12,500, just over the locked ceiling of twice the estimate (25,000), though within sign-off's size bar of 1.5 times that, most of it in the four frame loops (about 5,000 cells each with their dividers), and the partition to 18,472 against 16,000. The strip was sized from the real count (321 um instead of 257 um).
- The placed top misses setup by 0.06 ns (P7) in the frame loops' divider step. A radix-8 step would remove one compare from the path at about 900 cells a loop, and is not made.
- The routed partition (P6) has 14 hold misses at the fast corner in the flow's own report, and has not yet been through a whole sign-off run.
- The top's clock trunk from the southwest corner is not built, and neither the top's routing, the flat timing across both levels, the IR drop of the three rails nor the clock-slew measurement has run.
- The code set's polynomial and start state were not checked against the DOCSIS 2.0 text, which was not available here.
- The ring reset clears the ``clk`` side's synchronizers of the ring's control bits directly, so that a ring reset holds the channels within three cycles. That is a reset crossing which sign-off's crossing check has not yet judged.
- The UPF files have not been read by any tool.
- The partition's grid has no Metal5 straps over its rows, because the grid generator refuses them there (see the specification's Power grid).
- The flow restarts a stage when one of its scripts is newer than the stage's database, which follows dates rather than content.
- Mutants that survive at either seed change only timing that no port shows, unused reads, power-saving enables or registers that need no reset; the divider carry fault of seed 2 needs a weight sum above the bench's largest (about 295,000).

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
| `make place-channel`, `make place-scrubwren` | a level through placement, every stage saved under build/LEVEL |
| `make check-channel`, `make check-scrubwren` | floorplan and scan check of a placed level, and unconstrained paths in every mode |
| `python3 tb/run_bench.py` | every bench run, quickly, with `--lanes N` for another lane count |
| `python3 scripts/four_state.py` | four-state reset simulation, on RTL or with `--netlist` |
| `python3 scripts/power_off.py`, `scripts/bist_netlist.py`, `scripts/scan_shift.py` | power-off, BIST and scan shift simulations on netlists |

`build/` may be a link to a cache folder. Every result is rebuilt from the committed files.
