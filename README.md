# ebp: embedding-bag pooling unit

`ebp` sums embedding rows into pooled vectors for a recommendation inference
accelerator. It takes bag end offsets and row indices on two AXI4-Stream
inputs, looks each row up in a direct-mapped cache of 256 rows, fetches
misses over an AXI4 read master with up to 32 reads outstanding, sums the
rows of each bag in 64 lanes of 24-bit adders and sends each pooled vector
as three 512-bit beats. A 256-bit pass-through bus crosses the block in two
cycles. It is built as one flat hard macro on ASAP7 at 1.06 GHz (943 ps)
with eight SRAM macros, and the chip carries 16 copies.

![placed ebp](doc/images/placed.png)

The picture is the placed design of run 01 (cache data macros in two facing
pairs in the north half, staging macros in the south half, tag and queue
macros in the west strip, the pass-through band between the macro rows).

**Status: not signed off.** Run 02 took the design through clock trees,
routing (no router markers after seven passes), fill and GDS
(`doc/images/routed.png`), and the first `signoff run` on it failed on
setup slack (-92.2 ps), output setup (-21.1 ps), one hold path (-1.7 ps),
slew and two faults of the final database that are fixed in the flow but not
yet rebuilt. Every miss is listed with its figure in `tb/pending` and
described in `runs/02-first-route.rst`.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS, 943 ps with 5% OCV | no violation | -92.2 ps, 74 endpoints, TNS -1.515 ns (`tracker.slot_readers`) | run 02, sign-off |
| Output budgets | no violation | -21.1 ps on `m_out_tdata`, 17 endpoints | run 02, sign-off |
| Hold at SS and FF | no violation | FF passes; SS -1.7 ps on `scan_in[3]` | run 02, sign-off |
| Placed slack before routing | within 5% of the period (-47 ps) | +12.6 ps (ideal clocks) | run 01 |
| Sustained rows per cycle (64 lanes) | at least 0.8 | 0.8333 (hit rate 0.80) | sign-off bench `test=workload`, run 02 |
| Stall path | single cycle, no exception | +89.3 ps, 14 cells, 2 buffers (placed, SS) | run 01, `make check-stall` |
| SLVT share | at most 28% of cells | 0.2% (168 of 75,101) | run 02, final database |
| Cells | about 48,000 (ceiling 96,000) | 62,415 synthesized, 75,101 final (9,833 hold buffers) | runs 01 and 02 |
| Utilization at floorplan | 54% | 54.08% (61% final) | runs 01 and 02 |
| Outline | height 1.25 x width | core 161.136 x 200.880 um | run 01 |
| Router markers | none | 0 | run 02 |
| LVS | no open, short or port fault | pass | run 02, sign-off |
| Static IR drop | 3% per rail | not measured (power check could not read the final netlist) | run 02 |
| Coverage | 90% of lines and branches | 99.2% and 99.0% | sign-off coverage, run 02 |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 16 of 20 | `make function`, commit 716bc0a |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL | run 02 |

## RTL freeze

The RTL is frozen at commit d1bea50, the last commit that changed `rtl/`.
The placed and routed databases of runs 01 and 02 are built from it. From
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
floorplan and scan check. A clean clone took 41 minutes on this machine
with other runs beside it, above the 20 minutes aimed at: global placement
alone takes about 12 minutes and the mutants about 9.

| Command | What it does |
|---|---|
| `make place` | synthesis, floorplan, pins, macros, taps, grid, scan swap, placement and scan stitch under `build/ebp/` |
| `make bench` | the testbench runs through `signoff` |
| `make model` | the Murphi models (outside CI, about 11 minutes) |
| `make signoff` | rebuild to GDS, the hand-off views, the whole `signoff run` and the project's checks on the final database |
| `make times` | gives a fresh checkout its commit times, so a kept `build/` rebuilds only stages whose inputs changed |

`build/` is not committed. Every result is rebuilt from committed files.
