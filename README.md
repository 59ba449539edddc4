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

The picture is run 09's final layout with the flip-flops coloured by unit
and the other cells dimmed (lookup red and unpacker orange in the north-west and along the west edge, the miss tracker green in the channel east of cache macro 0 and across the south half, the accumulator lanes blue over the east half, the consume stage purple and the pass-through registers white in the band between the macro rows, the queue's registers yellow at the band's west end, and the register file pink at the north edge). The macros are grey with their pin
edges in yellow: the tag and queue macros and cache macro 0 in the west, the
other cache macros as a facing pair and a single one in the north half, and
the two staging macros in the south half, with the pass-through band between
the rows.

**Status: not signed off.** Release 1.0 (see `doc/release.rst`) hands over
the views of run 09, a whole `make signoff` from a clean checkout. Its
sign-off verdict was SIGNOFF FAIL: 26 checks passed, and three failed, on hold at FF (-6.3 ps on one scan input), on port skew at SS (49.4 ps against 47.15 ps on 15 port registers) and on the committed views, which were run 05's until the release commit replaced them with run 09's. Every miss is listed with its figure in
`tb/pending` and below.

## Targets

Figures are from run 09 (commit 2958d09 and the flow of 1576c79 to
a5a40d4, see `runs/09-release.rst`) unless the row names another run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, 943 ps at SS with 5% OCV | no violation | SS +23.4 ps, TT +155.2 ps, FF +195.6 ps; shift mode +7.04 ns | run 09, sign-off |
| Hold, every corner and mode | no violation | SS +17.5 ps, TT +14.3 ps, FF -6.3 ps on one scan input (`tracker.response_id[0]`), the same in both modes | run 09, sign-off |
| Port register skew | 5% of the period | 49.4 ps against 47.15 ps at SS on 15 registers; TT and FF pass | run 09, sign-off clocks |
| Slew and capacitance | Liberty's limits | no pin over (24 to 30 before the repair) | run 09, sign-off |
| Clock slew at registers | 60 ps at TT | 46.6 ps | run 09, sign-off |
| Sustained rows per cycle (64 lanes) | at least 0.8 | 0.8334 (hit rate 0.80) | run 09, sign-off bench `test=workload` |
| Stall path | single cycle, no exception | +51.2 ps setup and +59.3 ps hold at SS; at most 6 buffers and inverters, 11 cells | run 09, `make check-stall` |
| `clk` insertion | 300 ps at SS (closure aim) | 352.6 ps mean, 264.7 to 383.2 ps (skew 118.5 ps); 233.5 ps at FF (run 05: 402.4 ps, skew 80.8 ps) | run 09, `make check-clocks` |
| `ctl_clk` insertion against `clk` | within 30 ps (plan) | +6.4 ps at SS, -20.9 ps at FF | run 09, `make check-clocks` |
| SLVT share | at most 28% of cells | 3.98% (2,977 of 74,849) | run 09, `make check-vt` |
| Cells | about 48,000 (ceiling 96,000) | 62,407 synthesized, 74,849 final, 8,342 of them hold buffers (run 05: 9,603) | run 09 |
| Utilization | 54% at the floorplan | 54.08% at the floorplan, 61.4% final | run 09 |
| Area | die at most 33,952 um2, height 1.25 x width | die 165.456 x 205.200 um (33,952 um2), core 161.136 x 200.880 um | run 09 |
| Global-route overflow | none before detailed routing | 156, all at the south edge, cleared by the router | run 09 |
| Router and rule markers | none | 0 before and after the repair | run 09, sign-off routing |
| DRC deck | no violation | passes | run 09, sign-off drc |
| LVS | no open, short or port fault | passes | run 09, sign-off lvs |
| Static IR drop | 3% per rail | VDD 2.04% (14.3 mV), VSS 2.07% (14.5 mV) | run 09, sign-off ir |
| Power | (recorded) | 90.1 mW at TT, 47.2 mW of it in the memories (their Liberty power and the specification's 20 mW) | run 09, sign-off power |
| Timing models | within 3 ps of flat timing | up to 7.4 ps apart, 16 of 30 checks over at SS and 3 of 30 at FF | run 09, `make check-model` |
| Coverage | 90% of lines and branches | 99.2% and 99.0% | run 09, sign-off coverage |
| Mutants | 85% of 30, 70% of 20 in control | 90% and 80% | run 09, sign-off mutants |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL (slack, clocks, rebuilt) | run 09 |

## Closed and open

Closed in this release: setup at every corner and mode, slew, clock slew,
the static drop (7.5% to 2.1%, a dense M8 and M9 mesh under a stated bump
model), router markers, DRC and LVS, the agreement of the flow's own
routed timing with sign-off's (-231.0 ps and -231 ps on run 09's routed
database), and the hand-off views with their pin order.

Open, each with its best figure and what limits it:

- Hold at FF, -6.3 ps on one scan input (run 09). The repair's 10 ps margin
  on the estimate was lost when the touched nets were routed again; another
  repair round on sign-off's parasitics of the final layout is the next step.
- Port register skew at SS, 49.4 ps against 47.15 ps (run 09). The lane
  registers behind their gates are clocked up to 88 ps before the mean,
  because the tree builder pads the gate branches to the deepest one, the
  AXI4 input register's; that gate's tree is the thing to reshape.
- `clk` insertion 352.6 ps against the closure's aim of 300 ps, and skew
  118.5 ps against 50 ps (run 09), for the same cause.
- Global-route overflow, 156 at the south edge (run 09), beside the AXI4
  read data pins and their 1,622 hold buffers; the input ports' minimum
  delay of 0 at the mean arrival sets those buffers.
- Timing models within 7.4 ps of flat timing, not 3 ps (run 09):
  `write_timing_model` leaves the derate out and writes one clock-to-output
  arc; the views add both, and the rest is an offset of about 5.5 ps on the
  output arcs.
- The planted faults of the project's checks run only at a release, which
  an open item stops; each was run by hand on run 05's data.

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
floorplan and scan check. A clean clone of a4169e4 took 32 minutes
(1,898 s) on this machine beside run 09, above the 20 minutes aimed at.

| Command | What it does |
|---|---|
| `make place` | synthesis, floorplan, pins, macros, taps, grid, scan swap, placement and scan stitch under `build/ebp/` |
| `make bench` | the testbench runs through `signoff` |
| `make model` | the Murphi models (outside CI, about 11 minutes) |
| `make signoff` | everything: GDS, sign-off's extraction of the routed database (`build/signoff-pre`), the routed-database repair on those parasitics (`make eco`, `build/ebp/eco`, the final layout), the hand-off views (`make views`, `build/ebp/views`), the whole `signoff run` on the final layout (`build/signoff-full`) and the project's checks on it; `EBP_RECORD=--record` renews `runs/signoff.csv` |
| `make views` | the hand-off views of the final layout; `make views-commit` copies the text views into `views/` |
| `signoff run signoff/ebp.toml` | sign-off of the final layout; `-D layout=build/ebp` judges the routed database before the repair |
| `make checks EBP_DB=... EBP_SPEF_SS=... EBP_SPEF_FF=...` | the project's own checks on a database, with sign-off's parasitics |
| `make hold-report` | hold buffers by the kind of endpoint they serve |
| `make units-picture` | the README's picture from the final layout |
| `make routed-picture` | the signal layers of the final layout |
| `make times` | gives a fresh checkout its commit times, so a kept `build/` rebuilds only stages whose inputs changed |

A whole `make signoff` took 3 hours 57 minutes on this machine for run 09 (8
threads, beside CI and other runs): 1 hour 36 minutes to the first GDS, 35 minutes for sign-off of the routed database, 51 minutes for the repair, 7 minutes for the views, 48 minutes for the final sign-off run and about 12 for the project's checks.

`build/` is not committed. Every result is rebuilt from committed files.
