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

The picture is run 11's final layout with the flip-flops coloured by unit
and the other cells dimmed (lookup red and unpacker orange in the north-west and along the west edge, the miss tracker green in the channel east of cache macro 0 and across the south half, the accumulator lanes blue over the east half, the consume stage purple and the pass-through registers white in the band between the macro rows, the queue's registers yellow at the band's west end, and the register file pink at the north edge). The macros are grey with their pin
edges in yellow: the tag and queue macros and cache macro 0 in the west, the
other cache macros as a facing pair and a single one in the north half, and
the two staging macros in the south half, with the pass-through band between
the rows.

**Status: signed off (SIGNOFF PASS).** Release 1.0 (see `doc/release.rst`)
hands over the views of run 11, a whole `make signoff` from a clean
checkout whose sign-off run ended in SIGNOFF PASS with 29 checks passed:
setup and hold at every corner in both modes, port skew, clock slew,
routing, DRC, LVS, static IR drop, power, the rebuilt views and the goals.
The project's own checks all pass, and the release run
(`signoff run --release`) passed too, with all 10 planted faults caught.
Two closure aims that no check judges
stay open: `clk`'s mean insertion (341.2 ps against 300 ps) and its skew
(77.3 ps against 50 ps), both listed below and in `tb/pending`.

## Targets

Figures are from run 11 (the flow of commit 06c4640, see
`runs/11-release.rst`) unless the row names another run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, 943 ps at SS with 5% OCV | no violation | SS +5.6 ps, TT +161.3 ps, FF +206.4 ps; shift mode +7.08 ns | run 11, sign-off |
| Hold, every corner and mode | no violation | SS +11.4 ps, TT +12.9 ps, FF +4.9 ps, the same in both modes | run 11, sign-off |
| Port register skew | 5% of the period | 27.4 ps at SS, 20.7 ps at TT, 21.9 ps at FF against 47.15 ps | run 11, sign-off clocks |
| Slew and capacitance | Liberty's limits | no pin over | run 11, sign-off |
| Clock slew at registers | 60 ps at TT | 35.1 ps | run 11, sign-off |
| Sustained rows per cycle (64 lanes) | at least 0.8 | 0.8334 (hit rate 0.80) | run 11, sign-off bench `test=workload` |
| Stall path | single cycle, no exception | setup +137.9 ps at SS and +477.5 ps at FF, hold +37.4 ps at SS and +12.7 ps at FF; at most 5 buffers and inverters on a worst path | run 11, `make check-stall` |
| `clk` insertion | 300 ps at SS, 50 ps of skew (closure aims) | 341.2 ps mean, 317.0 to 394.4 ps (skew 77.3 ps); 227.5 ps at FF (skew 38.2 ps); run 10: 348.6 ps, skew 38.6 ps | run 11, `make check-clocks` |
| `ctl_clk` insertion against `clk` | within 30 ps (plan) | -6.9 ps at SS, -28.9 ps at FF | run 11, `make check-clocks` |
| SLVT share | at most 28% of cells | 3.83% (2,687 of 70,141) | run 11, `make check-vt` |
| Cells | about 48,000 (ceiling 96,000) | 62,407 synthesized, 70,141 final, 3,649 of them hold buffers (run 10: 3,856; run 09: 8,342); 52,575 at 32 lanes, synthesis only (run 10) | run 11 |
| Utilization | 54% at the floorplan | 54.52% at the floorplan, 61.1% final | run 11 |
| Area | die at most 33,952 um2, height 1.25 x width | die 164.160 x 205.200 um (33,686 um2, 1.2500), core 159.840 x 200.880 um | run 11 |
| Global-route overflow | none before detailed routing | 0 | run 11 |
| Router markers | none | 0 after each detailed route and on the final layout | run 11, flow logs and sign-off routing |
| DRC deck | no violation | 0 | run 11, sign-off drc |
| LVS | no open, short or port fault | clean, 0 GDS wires missing | run 11, sign-off lvs |
| Static IR drop | 3% per rail | VDD 1.47% (10.3 mV), VSS 1.85% (12.9 mV); run 10: 5.82% and 2.37% | run 11, sign-off ir |
| Power | (recorded) | 88.7 mW at TT, 47.2 mW of it in the memories (their Liberty power and the specification's 20 mW); clock tree 17.1 mW, hold buffers 0.4 mW | run 11, sign-off power |
| Timing models | within 3 ps of flat timing | 2.56 ps at SS and 2.08 ps at FF at worst, 30 of 30 checks within 3 ps at each | run 11, `make check-model` |
| Coverage | 90% of lines and branches | 99.2% and 99.0% | run 11, sign-off coverage |
| Mutants | 85% of 30, 70% of 20 in control | 90% and 80% | run 11, sign-off mutants |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed | run 11 |

## Closed and open

Closed in this release: sign-off as a whole (SIGNOFF PASS); router markers
and DRC on the final layout (29,408 and 17,201 in run 10 to 0), since the
repair's extraction now runs in sessions that write no database; the GDS
wire ends (11 to 0), since the stream writes the router's short end
segments as the database reads them; the static drop on `VDD` (5.82% to
1.47%), since no row stands in a channel between two macros narrower than
2 um; the hold rounds' threshold, now in picoseconds; and, from earlier
runs, setup and hold at every corner and mode, port skew, clock slew,
global-route overflow, the hold buffers (8,342 in run 09 to 3,649), the
timing models' agreement with flat timing, the outline's shape and the
hand-off views with their pin order.

Open, each with its best figure and what limits it:

- `clk` insertion 341.2 ps against the closure's aim of 300 ps (run 11;
  run 10 read 348.6 ps): the register tree is padded to the gate tree,
  whose deepest branches set the latency.
- `clk` skew 77.3 ps at SS against the closure's aim of 50 ps (run 11; run
  10 read 38.6 ps): placement left lane 9's eight row registers in two
  groups 48 um apart, one in each lane channel, and the tree builder put
  the root of their gate's tree 43 um from the gate and one leaf buffer
  45 um from its registers, so five of them see the edge about 25 ps after
  the next latest. Port skew, the sign-off bar, is 27.4 ps. Keeping each
  lane's registers together, or building the small gated trees from the
  gate's position, was not tried.
- `LANES` stays at 64, although 32 lanes would synthesize to 52,575 cells
  against 62,415 and come nearer the 48,000 estimate; the specification
  plans 64 and its limits hold the sustained run to 0.8 rows per cycle.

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
floorplan and scan check. A clean clone of 69a11fc, the commit that
recorded release 1.0, took 21 minutes (1,278 s) on this machine with an
empty HOME.

| Command | What it does |
|---|---|
| `make place` | synthesis, floorplan, pins, macros, taps, grid, scan swap, placement and scan stitch under `build/ebp/` |
| `make bench` | the testbench runs through `signoff` |
| `make model` | the Murphi models (outside CI, about 11 minutes) |
| `make signoff` | everything: GDS, sign-off's extraction of the routed database (`build/signoff-pre`), the routed-database repair on those parasitics, with up to three further hold rounds and an SLVT swap on the flow's own extraction of its routing, each extraction in a session that writes no database (`make eco`, `flow/scripts/eco.sh`, `build/ebp/eco`, the final layout), the GDS streamed with the router's short end segments written as the database reads them, the hand-off views (`make views`, `build/ebp/views`), the whole `signoff run` on the final layout (`build/signoff-full`) and the project's checks on it; `EBP_RECORD=--record` renews `runs/signoff.csv` |
| `make views` | the hand-off views of the final layout; `make views-commit` copies the text views into `views/` |
| `signoff run signoff/ebp.toml` | sign-off of the final layout; `-D layout=build/ebp` judges the routed database before the repair |
| `make checks EBP_DB=... EBP_SPEF_SS=... EBP_SPEF_FF=...` | the project's own checks on a database, with sign-off's parasitics |
| `make hold-report` | hold buffers by the kind of endpoint they serve |
| `make units-picture` | the README's picture from the final layout |
| `make routed-picture` | the signal layers of the final layout |
| `make times` | gives a fresh checkout its commit times, so a kept `build/` rebuilds only stages whose inputs changed |

A whole `make signoff` ran in about 2 hours of stages for
run 11 (8 threads, beside a repair trial): 12 minutes to placement, 26 from
the tree to the first GDS, 14 for sign-off of the routed database, 32 for
the repair (one round, no further round needed, and the SLVT swap), 4 for
the views, 25 for the final sign-off run and 7 for the project's checks.

`build/` is not committed. Every result is rebuilt from committed files.
