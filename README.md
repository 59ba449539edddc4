# ebp: embedding-bag pooling unit

`ebp` sums embedding rows into pooled vectors for a recommendation inference
accelerator. It takes bag end offsets and row indices on two AXI4-Stream
inputs, looks each row up in a direct-mapped cache of 256 rows, fetches
misses over an AXI4 read master with up to 32 reads outstanding, sums the
rows of each bag in 64 lanes of 24-bit adders and sends each pooled vector
as three 512-bit beats. A 256-bit pass-through bus crosses the block in two
cycles. It is built as one flat hard macro on ASAP7 at 1.06 GHz (943 ps)
with eight SRAM macros, and the chip carries 16 copies.

![ebp by unit](doc/images/units.png)

The picture is run 10's final layout with the flip-flops coloured by unit
and the other cells dimmed (lookup red and unpacker orange in the north-west and along the west edge, the miss tracker green in the channel east of cache macro 0 and across the south half, the accumulator lanes blue over the east half, the consume stage purple and the pass-through registers white in the band between the macro rows, the queue's registers yellow at the band's west end, and the register file pink at the north edge). The macros are grey with their pin
edges in yellow: the tag and queue macros and cache macro 0 in the west, the
other cache macros as a facing pair and a single one in the north half, and
the two staging macros in the south half, with the pass-through band between
the rows.

**Status: not signed off.** Release 1.0 (see `doc/release.rst`) hands over
the views of run 10, a whole `make signoff` from a clean checkout. Its sign-off verdict was SIGNOFF FAIL: 25 checks passed, including setup
and hold at every corner in both modes, port skew, clock slew and the
rebuilt views. Three failed and one is open. The repair stage extracts
parasitics in the sessions that write the final database, which drops every
patch wire of the router, so `routing` (29,408 markers) and `drc` (17,201)
fail. The GDS lacks 11 M2 wire ends (`lvs`, open), and the static drop on
`VDD` is 5.82% on one row piece in the west strip (`ir`).
Every open item is listed with its figure in `tb/pending` and below.

## Targets

Figures are from run 10 (the flow of commit 34acfc5 with the pending list
of cc3ff12, see `runs/10-release.rst`) unless the row names another run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, 943 ps at SS with 5% OCV | no violation | SS +7.5 ps, TT +166.0 ps, FF +216.0 ps; shift mode +7.02 ns | run 10, sign-off |
| Hold, every corner and mode | no violation | SS +4.8 ps, TT +4.8 ps, FF +2.9 ps, the same in both modes | run 10, sign-off |
| Port register skew | 5% of the period | 24.2 ps at SS, 18.9 ps at TT, 16.2 ps at FF against 47.15 ps (run 09: 49.4 ps at SS) | run 10, sign-off clocks |
| Slew and capacitance | Liberty's limits | no pin over | run 10, sign-off |
| Clock slew at registers | 60 ps at TT | 44.1 ps | run 10, sign-off |
| Sustained rows per cycle (64 lanes) | at least 0.8 | 0.8334 (hit rate 0.80) | run 10, sign-off bench `test=workload` |
| Stall path | single cycle, no exception | setup +127.3 ps at SS and +461.4 ps at FF, hold +40.1 ps at SS and +14.2 ps at FF; at most 6 buffers and inverters, 7 cells | run 10, `make check-stall` |
| `clk` insertion | 300 ps at SS, 50 ps of skew (closure aims) | 348.6 ps mean, 324.2 to 362.8 ps (skew 38.6 ps); 230.9 ps at FF (skew 28.6 ps) | run 10, `make check-clocks` |
| `ctl_clk` insertion against `clk` | within 30 ps (plan) | +11.3 ps at SS, -18.5 ps at FF | run 10, `make check-clocks` |
| SLVT share | at most 28% of cells | 3.81% (2,688 of 70,531) | run 10, `make check-vt` |
| Cells | about 48,000 (ceiling 96,000) | 62,407 synthesized, 70,531 final, 3,856 of them hold buffers (run 09: 8,342); 52,575 at 32 lanes, synthesis only | run 10 |
| Utilization | 54% at the floorplan | 54.52% at the floorplan, 61.2% final | run 10 |
| Area | die at most 33,952 um2, height 1.25 x width | die 164.160 x 205.200 um (33,686 um2, 1.2500), core 159.840 x 200.880 um | run 10 |
| Global-route overflow | none before detailed routing | 0 (run 09: 156) | run 10 |
| Router markers | none | 0 after each of the four detailed routes; 29,408 on the final layout, whose patch wires the repair's extraction dropped | run 10, flow logs and sign-off routing |
| DRC deck | no violation | 17,201 markers, from the same missing patch wires | run 10, sign-off drc |
| LVS | no open, short or port fault | 11 M2 wire ends missing from the GDS (open) | run 10, sign-off lvs |
| Static IR drop | 3% per rail | VDD 5.82% (40.8 mV) on one row piece at (19 to 26, 129.87) um, VSS 2.37% (run 09: 2.04% and 2.07%) | run 10, sign-off ir |
| Power | (recorded) | 88.5 mW at TT, 47.2 mW of it in the memories (their Liberty power and the specification's 20 mW); clock tree 16.9 mW, hold buffers 0.4 mW | run 10, sign-off power |
| Timing models | within 3 ps of flat timing | 2.31 ps at SS and 2.85 ps at FF at worst, 30 of 30 checks within 3 ps | run 10, `make check-model` |
| Coverage | 90% of lines and branches | 99.2% and 99.0% | run 10, sign-off coverage |
| Mutants | 85% of 30, 70% of 20 in control | 90% and 80% | run 10, sign-off mutants |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL (routing, ir, drc; lvs open) | run 10 |

## Closed and open

Closed in this release: setup and hold at every corner and mode, port
skew (49.4 to 24.2 ps at SS), clock slew, the clock tree's skew (118.5 to
38.6 ps), global-route overflow (156 to 0), the hold buffers (8,342 to
3,856), the timing models' agreement with flat timing (7.4 to 2.85 ps), the
outline's shape (1.240 to 1.2500) and the hand-off views with their pin
order.

Open, each with its best figure and what limits it:

- Router markers and DRC on the final layout (29,408 and 17,201, run 10).
  Each detailed route ended with 0 markers, but the repair's hold rounds
  and its SLVT swap run `extract_parasitics` in the session that then
  writes the database, and the extraction drops the router's patch wires.
  Each extraction needs a session of its own that writes nothing, with the
  patches and swaps applied in the next session.
- GDS wire ends (11, run 10): the repair's router left M2 paths that end in
  a 3 nm segment with no extension, which the GDS stream's DEF reader joins
  away. Those nets need routing again before the stream.
- Static drop on `VDD`, 5.82% on the row in the 4.4 um gap between the
  queue register file and the tag macro (run 10), whose rail reaches the
  grid only through a 32 nm wide M6 piece that the grid generator clipped
  between the two macros' grids. Run 09's wider die read 2.04%. That gap
  needs a full-width strap or no cells.
- `clk` insertion 348.6 ps against the closure's aim of 300 ps (run 10):
  the register tree is padded to the gate tree, whose deepest branch is the
  AXI4 input register's gate.
- The hold rounds take endpoints under 0 ps, not the 6 ps meant, because
  their threshold is passed in seconds to a session timed in picoseconds
  (run 10). They ended at +2.9 ps at FF all the same.
- `LANES` stays at 64, although 32 lanes would synthesize to 52,575 cells
  against 62,415 and come nearer the 48,000 estimate; the specification
  plans 64 and its limits hold the sustained run to 0.8 rows per cycle.
- The planted faults of the project's checks run only at a release, which
  an open item stops; each was run by hand on earlier data.

## RTL freeze

The RTL is frozen at commit d1bea50, the last commit that changed `rtl/`,
and every run since run 03 is built from it. An RTL change needs a reason
from a report, a review or a failing test, written in its commit message,
and coverage runs on every landing. The testbench reaches 99.2% of the
RTL's lines and 99.0% of its branches, and catches 27 of 30 drawn mutants
and 16 of 20 in control logic.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog RTL, one module per file; `rtl/macros/` holds the project's models of the four SRAM types |
| `sim/` | simulation model of the ASAP7 clock-gate cell for the project's own Icarus runs |
| `tb/` | self-checking top-level testbench; `tb/pending` lists the open items |
| `model/` | reference model, case generator and Murphi models |
| `tests/cases/` | test cases written by `model/make_cases.py` |
| `tests/faults/` | planted faults of the project's own checks, run by a release |
| `flow/` | ORFS synthesis settings, constraints by mode, the project's own Tcl stages, the repair and the views |
| `checks/` | the project's own checks: scan shift, four-state reset, Vt share, stall path, clock insertion, utilization, timing models, pin order |
| `views/` | the committed hand-off views: LEF, Liberty at SS and FF, SDC by mode, pin order of the west and east edges |
| `signoff/` | sign-off configuration and the specification's limits |
| `tools/` | the bump model's source points and the checkout's file times |
| `doc/` | specification, interface, integration notes, design review, release |
| `runs/` | table of runs and records of the runs that decided something |

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only `SIGNOFF PASS` is signed off. It also uses OpenROAD, OpenSTA and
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
floorplan and scan check. A clean clone of the release commit 68d6353
took 15 minutes (911 s) on this machine with an empty HOME.

| Command | What it does |
|---|---|
| `make place` | synthesis, floorplan, pins, macros, taps, grid, scan swap, placement and scan stitch under `build/ebp/` |
| `make bench` | the testbench runs through `signoff` |
| `make model` | the Murphi models (outside CI, about 11 minutes) |
| `make signoff` | everything: GDS, sign-off's extraction of the routed database (`build/signoff-pre`), the routed-database repair on those parasitics, with further hold rounds and SLVT swaps on the flow's own extraction of its routing (`make eco`, `build/ebp/eco`, the final layout), the hand-off views (`make views`, `build/ebp/views`), the whole `signoff run` on the final layout (`build/signoff-full`) and the project's checks on it; `EBP_RECORD=--record` renews `runs/signoff.csv` |
| `make views` | the hand-off views of the final layout; `make views-commit` copies the text views into `views/` |
| `signoff run signoff/ebp.toml` | sign-off of the final layout; `-D layout=build/ebp` judges the routed database before the repair |
| `make checks EBP_DB=... EBP_SPEF_SS=... EBP_SPEF_FF=...` | the project's own checks on a database, with sign-off's parasitics |
| `make hold-report` | hold buffers by the kind of endpoint they serve |
| `make units-picture` | the README's picture from the final layout |
| `make routed-picture` | the signal layers of the final layout |
| `make times` | gives a fresh checkout its commit times, so a kept `build/` rebuilds only stages whose inputs changed |

A whole `make signoff` ran in about 3 hours of stages for run 10 (8
threads, beside trials and CI): 12 minutes to placement, 35 from the tree
to the first GDS, 16 for sign-off of the routed database, 79 for the repair
with its three hold rounds and its SLVT swap, 6 for the views, 22 for the
final sign-off run and 6 for the project's checks. With its pauses for
trials and restarts it took from 02:40 to 07:05.

`build/` is not committed. Every result is rebuilt from committed files.
