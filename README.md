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

The picture is run 17's final layout (release 1.1) with the flip-flops coloured by unit
and the other cells dimmed (lookup red and unpacker orange in the north-west and along the west edge, the miss tracker green in the channel east of cache macro 0 and across the south half, the accumulator lanes blue over the east half, the consume stage purple and the pass-through registers white in the band between the macro rows, the queue's registers yellow at the band's west end, and the register file pink at the north edge). The macros are grey with their pin
edges in yellow: the tag and queue macros and cache macro 0 in the west, the
other cache macros as a facing pair and a single one in the north half, and
the two staging macros in the south half, with the pass-through band between
the rows.

**Status: release 1.1.2 signed off (SIGNOFF PASS in run 22 and in its release run at a55f7ea): release 1.1.1's layout and views, with the Interface chapter's Control reset section amended and a directed bench for it; releases 1.1.1 (SIGNOFF PASS in run 20, in its release run and in run 21, a clean run of b0f58be), 1.1 and 1.0.1 before it.** Release 1.1 (see `doc/release.rst`)
hands over the layout and views of run 17, a `make signoff` from a clean
clone of commit 8280a5c with an empty `build/` at 8 threads, into which no
commit was pulled while it ran. It plans the gated part of the clock tree
before the tree is built (Clock tree in `doc/plan.rst`): every clock gate's
registers are split into groups of at most 8 within 16 um, each further
group gets a clone of the gate with the same enable and test enable, each
gate stands at its group's centroid and is sized by its load, and the tree
builder builds no tree below a gate and no dummy loads. Run 17's own
sign-off passed 28 checks and failed only `rebuilt`, since its commit held
release 1.0.1's views; the project's checks pass on its layout. Its views
and record were then committed (ce4bcb0), and the release run
(`signoff run --release` at ce4bcb0 on run 17's layout) ended in SIGNOFF
PASS with 31 checks passed, 10 of 10 planted faults caught and 19 of 19
recorded figures within 2%. Run 19, a clean `make signoff` of b209a3f
(ce4bcb0 with documents on top) on another machine, built every text view
byte for byte as committed and ended in SIGNOFF PASS by itself with 30
checks, every recorded figure within 2% and every project check passing.

Since then the shift constraints no longer hold `scan_en` at a constant,
so its paths to the scan enable of every flip-flop and the test enable of
every clock gate are timed in shift mode, and the shift view changed with
them. Run 20 (`make signoff` of b738044 on run 19's layout, which the
change does not touch) ended in SIGNOFF PASS with 29 checks and every
project check passing, and `make check-scan-enable` times all 11,713
enables (`runs/19-scan-enable.rst`). The release run at b0f58be on that
layout ended in SIGNOFF PASS with 31 checks, 11 of 11 planted faults
caught and 19 of 19 recorded figures within 2% (release 1.1.1 in
`doc/release.rst`). Run 21, a clean `make signoff` of b0f58be, gave every
stage fingerprint equal to run 19's (the final database's included) and
SIGNOFF PASS by itself with 30 checks, every project check passing.

Release 1.1.2 changes no view. The Interface chapter's Control reset
section now says that a write with a handshake at the reset's first edge is
not performed, and a directed bench checks it (see Closed and open). Run 22
(`make signoff` of a55f7ea in run 21's build, where only the sign-off run
and the project's checks were redone) ended in SIGNOFF PASS with 30
checks and every project check passing, and the release run at a55f7ea in
SIGNOFF PASS with 31 checks and 13 of 13 planted faults caught
(`runs/22-control-reset.rst`).

Release 1.0.1 (run 12, commit 2e2da00) stays buildable: `doc/release.rst`
says how (a clean `make signoff` of e7e5b35, as run 13 did, gives its
layout with every stage's fingerprint equal to run 12's and SIGNOFF PASS
by itself).

Of release 1.1's clock aims, the mean insertion (272.0 ps against 300 ps
at SS), the clock tree's power (12.85 mW against 14.0 mW) and the hold
buffers (3,121 against 3,631) are met, and total power fell from 88.76 to
84.48 mW. `clk`'s skew is missed at SS (68.8 ps against 50 ps) and at FF
(54.8 ps against 40 ps, worse than release 1.0.1's 34.8 ps); both are in
`tb/pending` and in the open list below.

## Targets

Figures are from run 17 (commit 8280a5c, see `runs/14-gates.rst`):
sign-off's figures from run 17's `make signoff`, the project's checks on
run 17's final database with sign-off's parasitics, unless the row names
another run. Run 12's figure (release 1.0.1) follows in brackets.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, 943 ps at SS with 5% OCV | no violation | SS +25.3 ps, TT +119.7 ps, FF +162.7 ps; shift mode +5.08 ns at SS, at a scan enable (run 12: +6.6, +157.6, +191.3 ps; +7.05 ns with `scan_en` held) | run 17, sign-off; shift run 20 |
| Hold, every corner and mode | no violation | SS +25.9 ps, TT +16.5 ps, FF +8.3 ps, the same in both modes (+10.8, +13.9, +7.4) | run 17, sign-off |
| Scan and test enables in shift | timed, no violation | 11,713 of 11,713 timed; setup +5,083.5 ps at SS, hold +19.2 ps at FF (flip-flops), +41.3 ps at FF (gates) | run 20, `make check-scan-enable` |
| Port register skew | 5% of the period | 43.0 ps at SS, 37.1 ps at TT, 34.2 ps at FF against 47.15 ps (27.0, 20.4, 18.3) | run 17, sign-off clocks |
| Slew and capacitance | Liberty's limits | no pin over; worst slew 288.6 ps at FF against 320 ps | run 17, sign-off |
| Clock slew at registers | 60 ps at TT | 37.9 ps (34.0) | run 17, sign-off |
| Sustained rows per cycle (64 lanes) | at least 0.8 | 0.8334 (hit rate 0.80) | run 17, sign-off bench `test=workload` |
| Stall path | single cycle, no exception | setup +124.0 ps at SS and +463.4 ps at FF, hold +39.8 ps at SS and +13.9 ps at FF, 733 gate enables; at most 8 buffers and inverters on a worst path (run 12: +141.1, +478.9, +38.1, +13.1 ps, 256 enables, 5) | run 17, `make check-stall` |
| `clk` insertion | 300 ps at SS (release 1.1's aim) | 272.0 ps mean, 246.2 to 315.1 ps; 184.9 ps at FF (340.6 ps, 315.9 to 393.7 ps; 226.9 ps) | run 17, `make check-clocks` |
| `clk` skew | 50 ps at SS, 40 ps at FF (release 1.1's aims) | 68.8 ps at SS, 54.8 ps at FF, both missed (77.8, 34.8) | run 17, `make check-clocks` |
| `ctl_clk` insertion against `clk` | within 30 ps (plan) | +12.8 ps at SS, -15.4 ps at FF (-5.9, -28.3) | run 17, `make check-clocks` |
| SLVT share | at most 28% of cells | 1.81% (1,240 of 68,638) (3.83%) | run 17, `make check-vt` |
| Cells | about 48,000 (ceiling 96,000) | 62,407 synthesized, 68,638 final, 3,121 of them hold buffers (70,123 and 3,631); 814 clock gates, 557 of them clones; 52,575 at 32 lanes, synthesis only (run 10) | run 17 |
| Utilization | 54% at the floorplan | 54.52% at the floorplan, 60.6% final (61.1%) | run 17 |
| Area | die at most 33,952 um2, height 1.25 x width | die 164.160 x 205.200 um (33,686 um2, 1.2500), core 159.840 x 200.880 um | run 17 |
| Global-route overflow | none before detailed routing | 0 | run 17 |
| Router markers | none | 0 after each detailed route and on the final layout | run 17, flow logs and sign-off routing |
| DRC deck | no violation | 0 | run 17, sign-off drc |
| LVS | no open, short or port fault | clean, 0 GDS wires missing | run 17, sign-off lvs |
| Static IR drop | 3% per rail | VDD 1.46% (10.2 mV), VSS 1.51% (10.6 mV) (1.47%, 1.85%) | run 17, sign-off ir |
| Power | (recorded; release 1.1's aims: clock at most 14.0 mW, total no higher than 88.76 mW) | 84.48 mW at TT, 47.2 mW of it in the memories (their Liberty power and the specification's 20 mW); clock tree and gates 12.85 mW, hold buffers 0.30 mW (88.76; 17.1 and 0.35 mW) | run 17, sign-off power |
| Timing models | within 3 ps of flat timing | 2.57 ps at SS and 2.03 ps at FF at worst, 30 of 30 checks within 3 ps at each (2.56, 2.07) | run 17, `make check-model` |
| Coverage | 90% of lines and branches | 99.2% and 99.0% | run 17, sign-off coverage |
| Mutants | 85% of 30, 70% of 20 in control | 90% and 80% | run 17, sign-off mutants |
| Sign-off | SIGNOFF PASS | run 17's own sign-off: 28 checks passed, `rebuilt` failed on release 1.0.1's committed views; release run at ce4bcb0 SIGNOFF PASS, 31 checks passed; run 19 (clean, b209a3f) SIGNOFF PASS, 30 checks; run 20 (b738044, amended shift constraints) SIGNOFF PASS, 29 checks; release run at b0f58be SIGNOFF PASS, 31 checks, 11 of 11 planted faults; run 21 (clean, b0f58be) SIGNOFF PASS, 30 checks; run 22 (a55f7ea, Control reset wording and directed bench) SIGNOFF PASS, 30 checks; release run at a55f7ea SIGNOFF PASS, 31 checks, 13 of 13 planted faults | runs 17, 19, 20, 21 and 22 |

## Closed and open

Closed after release 1.1: `scan_en` is timed in shift mode, in the flow's
shift SDC and in the shift view, at every scan enable and clock gate test
enable (0 of 11,713 before, all after, none failing); the floorplan check
holds all eight macros, not six, to their halos and soft keep-outs, fails
on a row in a channel between two macros under `EBP_MIN_CHANNEL` and on a
missing halo or channel setting, and a planted fault (`restored_channel_row`,
run 10's row between the queue and tag macros) that the old check passed
now fails it; and the Interface chapter states the reset, error-response
and set-index behaviour that a testbench needs. Its Control reset section
now also says that a write with its address or data handshake at the
reset's first edge is not performed, as the register block behaves (its
engine reset takes the raw `ctl_rst_n`). The testbench accepts either
outcome for a write that a control reset drops, so a directed bench
(`tests/control_reset_tb.sv`, `make check-control-reset`) places the two
handshakes at each edge around the reset's first edge and reads
`MISS_CAP` after it; sign-off's coverage and mutants checks run it beside
the testbench, and two planted faults of the write channel (a write issued
at that edge, and every write issued an edge late), which the testbench's
`resets`, `registers` and `random` runs pass, fail it. The seven mutants
that survive sign-off's draw are traced in the testbench notes (Surviving
mutants): none can change a port in a run of reasonable length, three of
them because the counters' bits 47 to 32 stay 0 before 2^32 events.

Closed in release 1.1: the clock tree built from the gates' positions. A
stage after placement splits each clock gate's registers into compact
groups with a clone of the gate for each further group (814 gates from
257; none more than 2.3 um from its registers' centroid, against 19 more
than 15 um before), and the builder builds no tree below a gate and no
dummy loads. `clk`'s mean insertion fell from 340.6 to 272.0 ps at SS,
the clock tree's power from 17.1 to 12.85 mW, total power from 88.76 to
84.48 mW and the hold buffers from 3,631 to 3,121. The repair's first hold
round may no longer cost setup, its rounds also run while a pin is over
the slew limit, and its final SLVT swap allows for the offset of the port
delays' reference pin (runs 14 and 15 failed sign-off on these). The
repair's opening of a session is one sourced file, the integration notes
say that no shift-mode timing model is written and what to use instead,
and run records name runs by commit and run number.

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

- `clk` skew 68.8 ps at SS against release 1.1's aim of 50 ps, and 54.8 ps
  at FF against 40 ps (run 17; run 12: 77.8 and 34.8 ps). Three tree-stage
  variants and a fourth without the builder's delay buffer were tried
  (`doc/plan.rst`, Clock tree). The ungated registers see the edge from
  246 ps at SS and the gated ones, through the gate tree and the gates'
  own 17 to 41 ps, up to 315 ps; at FF the paths were not traced.
- Port-skew margin: 4.1 ps at SS (43.0 against 47.15 ps, run 17; run 18,
  with the dummy loads kept, 46.2 ps), against 20.2 ps in run 12. The
  furthest port registers are the AXI4 input register's, behind its gates.
- The scan enable reaches its furthest flip-flop through 24 buffers in
  series, 2.3 ns after the pin at SS (run 20). It serves the 10 ns shift
  mode that the specification asks for, but not an at-speed capture.
- The testbench accepts a write that a control reset drops with the
  register written or not (its known limits in `tb/README.rst`); the rule
  is checked only by the directed bench, which a release does not count
  towards coverage and mutants.
- The repair's slew rounds have been exercised only on a planted fault
  (`make probe-slew-round`, run 23): under a limit tightened to 240 ps,
  162 pins of 7 scan enable nets needed two rounds, since the first
  round's buffers took a neighbouring net over the limit, and setup at SS
  fell from +15.8 to +8.0 ps in the flow's estimate. No hand-off run has
  needed them.
- The repair's sessions load both corners, so the SDC's reference pin for
  the port delays is a compromise between them (5.2 ps from the SS mean in
  run 17, 9.2 ps in run 15); the final swap widens its margin by that
  offset, but hold on port paths is still judged on that pin in the
  rounds.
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
| `tests/control_reset_tb.sv` | directed bench of the write cases of a control reset, run by sign-off beside the testbench and by `make check-control-reset` |
| `tests/faults/` | planted faults of the project's own checks, run by a release |
| `flow/` | ORFS synthesis settings, constraints by mode, the project's own Tcl stages, the repair and the views |
| `checks/` | the project's own checks: scan shift, four-state reset, control-reset writes (with the bench in `tests/`), Vt share, stall path, clock insertion, utilization, timing models, pin order, the scan and test enables in shift; the probes of the repair's pin access check and of its slew rounds |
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
directed control-reset bench, the testbench, coverage and mutants (with
the directed bench beside the testbench) through
`signoff run --only lock,design,bench,coverage,mutants`, the flow through
detailed placement, `signoff run --early` on the placed database and the
floorplan and scan check. A clean clone of fd831cf (release 1.1.2's
record) took 20 minutes (1,206 s) with an empty HOME, beside run 23's
probe; one of b738044 (run 20's commit)
took 23 minutes (1,403 s) on this machine with an empty HOME, at the
lowest scheduling priority beside runs 19 and 20; one of 8280a5c (run 17's
commit) took 34 minutes (2,026 s) beside runs 17 and 18; a clean clone of
8e81410, the commit that records release 1.0.1, took 20 minutes (1,211 s)
beside run 13.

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
| `make probe-slew-round` | the repair's rounds 2 to 4 on the first round's layout under a slew limit tightened to `EBP_PROBE_SLEW_PS` (240 ps); no pin may be over it on the last round's extraction |
| `make probe-pin-access` | the repair's pin access check on a routed database (`EBP_PROBE_DB`, by default the final one): it must find every pin reachable as written and name a cell's pin that nothing can reach |
| `tools/compare_fingerprints.sh A B` | compares the stage fingerprints (`NAME.fingerprint` beside each database: cells, nets, name-free placement hash, names hash, wire encoding, worst slack by corner, database hash) of two build folders, stage by stage |

Run 19, alone on the machine at 8 threads, took 2 hours 15 minutes: 21
minutes to placement, 33 from the gates to the first GDS, 38 for sign-off
of the routed database, 11 for the repair and the views, and 32 for the
final sign-off run and the project's checks. A whole `make signoff` ran in about 3 hours for run 17 (8 threads, beside
run 18): 24 minutes to placement, 53 from the tree to the first GDS, about
22 for sign-off of the routed database, 43 for the repair (one round), 7
for the views, 32 for the final sign-off run and about 10 for the
project's checks. Run 12 (beside run 12b) took about 1 hour 57 minutes: 13 minutes to placement, 31 from the tree
to the first GDS, 14 for sign-off of the routed database, 30 for the
repair (one round, no further round needed, and the SLVT swap), 4 for the
views, 20 for the final sign-off run (the one at bd21e8d) and 5 for the
project's checks. A clean clone's files are newer than any build folder,
so `make` in a clone whose `build/` points at another clone's build
rebuilds from synthesis: run such a target with `make times` first, or
call its script directly.

`build/` is not committed. Every result is rebuilt from committed files.
