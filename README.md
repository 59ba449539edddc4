# ebp: embedding-bag pooling unit

`ebp` sums embedding rows into pooled vectors for a recommendation inference
accelerator. It takes bag end offsets and row indices on two AXI4-Stream
inputs, looks each row up in a direct-mapped cache of 256 rows, fetches
misses over an AXI4 read master with up to 32 reads outstanding, sums the
rows of each bag in 64 lanes of 24-bit adders and sends each pooled vector
as three 512-bit beats. A 256-bit pass-through bus crosses the block in two
cycles. It is built as one flat hard macro on ASAP7 at 1.06 GHz (943 ps)
with eight SRAM macros, and the chip carries 16 copies.

![routed ebp](doc/images/routed.png)

The picture is the final layout of run 05, signal layers M2 to M7 only
(cache data macros in two facing pairs in the north half, staging macros in
the south half, tag and queue macros in the west strip, the pass-through
band between the macro rows).

**Status: not signed off.** `make signoff` rebuilds the block from a clean
checkout to GDS, repairs the routed database on sign-off's parasitics and
runs the whole `signoff run` in both modes and the project's checks. Its
last run (run 05) passed 25 checks and ended in SIGNOFF FAIL on three:
slack (setup at SS -3.8 ps on 4 endpoints, hold at FF -4.1 ps on 6 scan
inputs), ir (static drop 7.5% against 3%) and routing (one marker beside a
memory). Every miss is listed with its figure in
`tb/pending`, and the runs are described in `runs/`.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, 943 ps at SS with 5% OCV | no violation | -3.8 ps, 4 endpoints, TNS -7.7 ps (`tracker.slot_readers`); TT +145.3 ps, FF +209.4 ps; shift mode +7.03 ns | run 05, sign-off |
| Hold, every corner and mode | no violation | SS +14.0 ps, TT +10.4 ps, FF -4.1 ps (6 scan inputs, TNS -12.4 ps), the same in both modes | run 05, sign-off |
| Output budgets | no violation | setup +57.9 ps, hold +51.4 ps (worst corners) | run 05, sign-off |
| Slew and capacitance | Liberty's limits | no pin over (77 at SS before the repair) | run 05, sign-off |
| Clock slew at registers | 60 ps at TT | 57.2 ps (79.2 ps before the repair) | run 05, sign-off |
| Sustained rows per cycle (64 lanes) | at least 0.8 | 0.8334 (hit rate 0.80) | run 05, sign-off bench `test=workload` |
| Stall path | single cycle, no exception | +22.6 ps setup at SS, +24.4 ps hold at FF; at most 5 buffers, 6 cells | run 05, `make check-stall` |
| `ctl_clk` insertion against `clk` | within 30 ps (plan) | +21.1 ps at SS, +8.6 ps at FF; `clk` mean 402.4 ps at SS, skew 80.8 ps | run 05, `make check-clocks` |
| SLVT share | at most 28% of cells | 0.43% (322 of 74,935) | run 05, `make check-vt` |
| Cells | about 48,000 (ceiling 96,000) | 62,407 synthesized, 74,935 final (about 9,600 hold buffers) | run 05 |
| Utilization | 54% at the floorplan | 54.08% at the floorplan, 61.2% final | run 05 |
| Area | outline height 1.25 x width | die 165.456 x 205.200 um (33,952 um2), core 161.136 x 200.880 um | run 05 |
| Global-route overflow | none before detailed routing | 76, cleared by the detailed router | run 05 |
| Router and rule markers | none | 1 (M2 spacing of one net to `cache[0].memory.ram`) | run 05, sign-off routing |
| DRC deck | no violation | passes | run 05, sign-off drc |
| LVS | no open, short or port fault | passes | run 05, sign-off lvs |
| Static IR drop | 3% per rail | VDD 7.19% (50.3 mV), VSS 7.54% (52.8 mV), at the queue register file | run 05, sign-off ir; grid trials in run 06 |
| Power | (recorded) | 86.8 mW at TT, 47.2 mW of it in the macros | run 05, sign-off power |
| Coverage | 90% of lines and branches | 99.2% and 99.0% | run 05, sign-off coverage |
| Mutants | 85% of 30, 70% of 20 in control | 90% and 80% | run 05, sign-off mutants |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL (slack, ir, routing) | run 05 |

## RTL freeze

The RTL is frozen at commit d1bea50, the last commit that changed `rtl/`.
The databases of runs 01 to 07 are built from it. From
now on an RTL change needs a reason from a report, a review or a failing
test, written in its commit message, and coverage runs on every landing.
At the freeze the testbench reached 99.2% of the RTL's lines and 99.0% of
its branches, and caught 27 of 30 drawn mutants and 16 of 20 in control
logic (`signoff run --only lock,design,bench,coverage,mutants`, testbench
commit 716bc0a).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog RTL, one module per file; `rtl/macros/` holds the project's models of the four SRAM types |
| `sim/` | simulation model of the ASAP7 clock-gate cell for the project's own Icarus runs |
| `tb/` | self-checking top-level testbench; `tb/pending` lists its open items |
| `model/` | reference model, case generator and Murphi models |
| `tests/cases/` | test cases written by `model/make_cases.py` |
| `flow/` | ORFS synthesis settings, constraints by mode and the project's own Tcl stages |
| `checks/` | the project's own checks: scan shift, four-state reset, Vt share, stall path, clock insertion, utilization |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `doc/` | specification (reStructuredText) |
| `runs/` | table of runs and records of the runs that decided something |

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only `SIGNOFF PASS` is signed off. It also uses OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, Yosys,
Verilator, Icarus Verilog, KLayout, Python 3 and, for `make model` only,
the Debian package `rumur`.

## Commands

The test command, which `.ci/run` calls on every landing:

    make ci

It runs the reference model's self-tests, the four-state reset check, the
testbench, coverage and mutants through
`signoff run --only lock,design,bench,coverage,mutants`, the flow through
detailed placement, `signoff run --early` on the placed database and the
floorplan and scan check. A clean clone took 30 minutes (1,772 s) on this
machine with a sign-off run beside it, above the 20 minutes aimed at:
global placement alone takes about 15 minutes and the mutants about 9.

| Command | What it does |
|---|---|
| `make place` | synthesis, floorplan, pins, macros, taps, grid, scan swap, placement and scan stitch under `build/ebp/` |
| `make bench` | the testbench runs through `signoff` |
| `make model` | the Murphi models (outside CI, about 11 minutes) |
| `make signoff` | everything: GDS, sign-off's extraction (`build/signoff-pre`), the routed-database repair (`make eco`, `build/ebp/eco`), sign-off's extraction of it (`build/signoff-eco`), the threshold-only repair (`make eco-vt`, `build/ebp/eco_vt`, the final layout), the hand-off views, the whole `signoff run` (`build/signoff-full`) and the project's checks on the final database; `EBP_RECORD=--record` renews `runs/signoff.csv` |
| `signoff run signoff/ebp.toml` | sign-off of the final layout; `-D layout=build/ebp` or `-D layout=build/ebp/eco` judges an earlier one |
| `make checks EBP_DB=... EBP_SPEF_SS=... EBP_SPEF_FF=...` | the project's own checks on a database, with sign-off's parasitics |
| `make routed-picture` | the layout picture of the final layout |
| `make times` | gives a fresh checkout its commit times, so a kept `build/` rebuilds only stages whose inputs changed |

A whole `make signoff` took 3 hours 46 minutes on this machine for run 05
(8 threads): 1 hour 34 minutes to the first GDS, 32 minutes for sign-off's
extraction and timing of the routed database, 40 minutes for the repair,
39 minutes for the final sign-off run and 10 for the project's checks.

`build/` is not committed. Every result is rebuilt from committed files.
