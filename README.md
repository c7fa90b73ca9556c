# Scrubwren-UTD

Scrubwren-UTD is the upstream S-CDMA timing and despread core of a four-channel DOCSIS 2.0 headend receiver, on IHP SG13G2 at 117.76 MHz. Four hardened `channel` partitions on the switched `VDD_CH` rail interpolate each channel's samples to chip timing, despread every interval against all 128 codes at three phases, and send symbols with an early-late metric per code. The `scrubwren` top on `VDD` maps minislots to modems, accumulates every modem's timing error in two tables, issues ranging reports, closes a timing loop per channel, and holds the register ring, memory BIST and isolation clamps. It has 15 SRAM macros.

![placed block](doc/images/scrubwren_placed.png)

The block is not signed off. It has been taken through placement at both levels; clock trees, routing and sign-off runs are still to come.

## Targets and results

FIGURES_TABLE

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
