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

The picture is run 12's final layout with the flip-flops coloured by unit
and the other cells dimmed (lookup red and unpacker orange in the north-west and along the west edge, the miss tracker green in the channel east of cache macro 0 and across the south half, the accumulator lanes blue over the east half, the consume stage purple and the pass-through registers white in the band between the macro rows, the queue's registers yellow at the band's west end, and the register file pink at the north edge). The macros are grey with their pin
edges in yellow: the tag and queue macros and cache macro 0 in the west, the
other cache macros as a facing pair and a single one in the north half, and
the two staging macros in the south half, with the pass-through band between
the rows.

**Status: signed off (SIGNOFF PASS).** Release 1.0.1 (see `doc/release.rst`)
hands over the layout and views of run 12, a `make signoff` from a clean
clone of commit 29f85c9 with an empty `build/` at 8 threads, into which no
commit was pulled while it ran. A second clean run of that commit beside
it (run 12b) gave the same fingerprint at every stage, final database
included. Sign-off of run 12's final layout at bd21e8d, the commit that
adds run 12's views, ended in SIGNOFF PASS with 29 checks passed: setup and
hold at every corner in both modes, port skew, clock slew, routing, DRC,
LVS, static IR drop, power, the rebuilt views and the goals; the project's
own checks all pass on it, and the release run (`signoff run --release`
at 2e2da00, which adds the record) passed too, with 31 checks and all 10 planted faults caught. Run 12's own
sign-off run was killed by the kernel's out-of-memory killer while three
sign-off runs shared the machine, and run 12b's failed only `rebuilt`,
since the commit they ran held release 1.0's views (see run 12's record).

Run 13, a clean `make signoff` of e7e5b35 (run 12's views committed, the
Liberty timing groups in a fixed order) with nothing pulled in, ended in
SIGNOFF PASS by itself with 30 checks passed and all project checks
passing; every stage's fingerprint equals run 12's, and its views equal
the committed ones. Its release run (`signoff run --release` at e7e5b35) also ended in
SIGNOFF PASS, 31 checks passed, 10 of 10 planted faults caught.

Release 1.0 (run 11) was not a whole clean `make signoff`: later commits
were pulled into its clone between stages, and a clean run of the commit
after it did not reproduce it. Run 12 found why: the checkout's path in net
names, settings that followed the make goal, and OpenROAD's detailed
placement giving two flip-flops another orientation on the same input.

Two closure aims that no check judges stay open: `clk`'s mean insertion
(340.6 ps against 300 ps) and its skew (77.8 ps against 50 ps), both
listed below and in `tb/pending`.

## Targets

Figures are from run 12 (commit 29f85c9, see `runs/12-rebuild.rst`):
sign-off's figures from the sign-off run of run 12's final layout at
bd21e8d, the project's checks from run 12's `make signoff`, unless the row
names another run. Run 11's figure follows in brackets where it differs.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, 943 ps at SS with 5% OCV | no violation | SS +6.6 ps, TT +157.6 ps, FF +191.3 ps at register endpoints, outputs +49.5 ps at SS; shift mode +7.05 ns at SS (run 11: +5.6, +161.3, +206.4 ps; +7.08 ns) | run 12, sign-off |
| Hold, every corner and mode | no violation | SS +10.8 ps, TT +13.9 ps, FF +7.4 ps, the same in both modes (+11.4, +12.9, +4.9) | run 12, sign-off |
| Port register skew | 5% of the period | 27.0 ps at SS, 20.4 ps at TT, 18.3 ps at FF against 47.15 ps | run 12, sign-off clocks |
| Slew and capacitance | Liberty's limits | no pin over | run 12, sign-off |
| Clock slew at registers | 60 ps at TT | 34.0 ps (35.1) | run 12, sign-off |
| Sustained rows per cycle (64 lanes) | at least 0.8 | 0.8334 (hit rate 0.80) | run 12, sign-off bench `test=workload` |
| Stall path | single cycle, no exception | setup +141.1 ps at SS and +478.9 ps at FF, hold +38.1 ps at SS and +13.1 ps at FF; at most 5 buffers and inverters on a worst path | run 12, `make check-stall` |
| `clk` insertion | 300 ps at SS, 50 ps of skew (closure aims) | 340.6 ps mean, 315.9 to 393.7 ps (skew 77.8 ps); 226.9 ps at FF (skew 34.8 ps); run 11: 341.2 ps, skew 77.3 ps; run 10: 348.6 ps, skew 38.6 ps | run 12, `make check-clocks` |
| `ctl_clk` insertion against `clk` | within 30 ps (plan) | -5.9 ps at SS, -28.3 ps at FF | run 12, `make check-clocks` |
| SLVT share | at most 28% of cells | 3.83% (2,687 of 70,123) | run 12, `make check-vt` |
| Cells | about 48,000 (ceiling 96,000) | 62,407 synthesized, 70,123 final, 3,631 of them hold buffers (run 11: 3,649; run 09: 8,342); 52,575 at 32 lanes, synthesis only (run 10) | run 12 |
| Utilization | 54% at the floorplan | 54.52% at the floorplan, 61.1% final | run 12 |
| Area | die at most 33,952 um2, height 1.25 x width | die 164.160 x 205.200 um (33,686 um2, 1.2500), core 159.840 x 200.880 um | run 12 |
| Global-route overflow | none before detailed routing | 0 | run 12 |
| Router markers | none | 0 after each detailed route and on the final layout | run 12, flow logs and sign-off routing |
| DRC deck | no violation | 0 | run 12, sign-off drc |
| LVS | no open, short or port fault | clean, 0 GDS wires missing | run 12, sign-off lvs |
| Static IR drop | 3% per rail | VDD 1.47% (10.3 mV), VSS 1.85% (12.9 mV); run 10: 5.82% and 2.37% | run 12, sign-off ir |
| Power | (recorded) | 88.8 mW at TT, 47.2 mW of it in the memories (their Liberty power and the specification's 20 mW); clock tree 17.1 mW, hold buffers 0.35 mW | run 12, sign-off power |
| Timing models | within 3 ps of flat timing | 2.56 ps at SS and 2.07 ps at FF at worst, 30 of 30 checks within 3 ps at each | run 12, `make check-model` |
| Coverage | 90% of lines and branches | 99.2% and 99.0% | run 12, sign-off coverage |
| Mutants | 85% of 30, 70% of 20 in control | 90% and 80% | run 12, sign-off mutants |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed, on run 12's layout at bd21e8d; release run at 2e2da00 SIGNOFF PASS, 31 checks passed | run 12 |

## Closed and open

Closed in release 1.0.1: a clean rebuild of one commit. The netlist no
longer carries the checkout's path in net names; every stage's settings
depend on the stage alone, not on the make goal; every stage writes a
fingerprint beside its database, and two clean runs of one commit gave the
same fingerprint at every stage; the repair checks every signal pin's
access point with the router's own analysis before it routes, pads and
legalizes again a cell whose pin has none, and routes a cell's and its
neighbours' nets again should the router still stop on a pin without one.
After the release commit (e7e5b35), the Liberty views' timing groups are
written in a fixed order, since the writer's order of one pin's arcs
changed between two runs of one commit.

Closed in release 1.0: sign-off as a whole (SIGNOFF PASS); router markers
and DRC on the final layout (29,408 and 17,201 in run 10 to 0), since the
repair's extraction runs in sessions that write no database; the GDS
wire ends (11 to 0); the static drop on `VDD` (5.82% to 1.47%), since no
row stands in a channel between two macros narrower than 2 um; the hold
rounds' threshold in picoseconds; and, from earlier runs, setup and hold
at every corner and mode, port skew, clock slew, global-route overflow,
the hold buffers (8,342 in run 09 to 3,631 in run 12), the timing models'
agreement with flat timing, the outline's shape and the hand-off views
with their pin order.

Open, each with its best figure and what limits it:

- `clk` insertion 340.6 ps against the closure's aim of 300 ps (run 12;
  run 11 read 341.2 ps, run 10 348.6 ps): the register tree is padded to
  the gate tree, whose deepest branches set the latency.
- `clk` skew 77.8 ps at SS against the closure's aim of 50 ps (run 12; run
  11 read 77.3 ps, run 10 38.6 ps). On run 11's layout, where the cause was
  read (not again on run 12's), placement left lane 9's eight row registers in two
  groups 48 um apart, one in each lane channel, and the tree builder put
  the root of their gate's tree 43 um from the gate and one leaf buffer
  45 um from its registers, so five of them see the edge about 25 ps after
  the next latest. Port skew, the sign-off bar, is 27.0 ps. Keeping each
  lane's registers together, or building the small gated trees from the
  gate's position, was not tried.
- A clean `make signoff` of a commit whose committed views come from an
  earlier layout fails `rebuilt`: the views of a layout can only be
  committed after it is built. Run 12b failed so; the views were then
  committed (bd21e8d) and sign-off of the same layout passed, and run 13,
  a clean run of e7e5b35 whose committed views are run 12's, passed by
  itself. A flow change that moves the layout needs the same two steps.
- Not reproduced on this machine: the release check's stop in the repair's
  route (DRT-1231 on `accumulate.lane[39].unit.holding[0]`'s scan input).
  Its database was not here; the check before routing and the second route
  are in place, and run 12 needed neither.
- Seen once and not explained: run 11's detailed placement gave two
  flip-flops an orientation that four later runs of that stage on the same
  input did not; and one of six runs of the tree's repair wrote a database
  of the same content in other bytes.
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
| `checks/` | the project's own checks: scan shift, four-state reset, Vt share, stall path, clock insertion, utilization, timing models, pin order; the probe of the repair's pin access check |
| `views/` | the committed hand-off views: LEF, Liberty at SS and FF, SDC by mode, pin order of the west and east edges |
| `signoff/` | sign-off configuration and the specification's limits |
| `tools/` | the bump model's source points, the checkout's file times and the comparison of two runs' stage fingerprints |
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
floorplan and scan check. A clean clone of 8e81410, the commit that
records release 1.0.1, took 20 minutes (1,211 s) on this machine with an
empty HOME, beside run 13.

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
| `make probe-pin-access` | the repair's pin access check on a routed database (`EBP_PROBE_DB`, by default the final one): it must find every pin reachable as written and name a cell's pin that nothing can reach |
| `tools/compare_fingerprints.sh A B` | compares the stage fingerprints (`NAME.fingerprint` beside each database: cells, nets, name-free placement hash, names hash, wire encoding, worst slack by corner, database hash) of two build folders, stage by stage |

A whole `make signoff` ran in about 1 hour 57 minutes of stages for run
12 (8 threads, beside run 12b): 13 minutes to placement, 31 from the tree
to the first GDS, 14 for sign-off of the routed database, 30 for the
repair (one round, no further round needed, and the SLVT swap), 4 for the
views, 20 for the final sign-off run (the one at bd21e8d) and 5 for the
project's checks. A clean clone's files are newer than any build folder,
so `make` in a clone whose `build/` points at another clone's build
rebuilds from synthesis: run such a target with `make times` first, or
call its script directly.

`build/` is not committed. Every result is rebuilt from committed files.
