# ICC: inter-cell interference corrector

ICC sits ahead of the soft LDPC decoder of an SSD controller. It takes TLC
reads from two channel-engine streams, 16 cells a beat, looks up each bit
line's string-state history, corrects a base LLR for back-pattern and lateral
coupling with the coefficients of the codeword's row, scales by retention, and
returns 16 four-bit LLRs a beat. History is read and written back for every
committed beat in sixteen 256x128 macros, and two more hold the coefficient
rows. The block is flat in ASAP7 at 1.06 GHz, with APB on its own 100 MHz
clock. Variant A0 is the design as first specified; B0 adds a lower-neighbor
term in A0's frozen outline and pins, as a patch set in `eco/b0/`. A1 and B1
are metal revisions of A0 and B0 whose LLR range is symmetric, -7 to +7,
made on spare cells of the release 1.1 layouts with the base layers kept
(`eco/a1/`, `eco/b1/`, `eco/symmetric_llr.tcl`).

![A0's final layout of release 1.1, cells coloured by unit, spare cells in black (run r13, whose picture is r13t's file byte for byte), drawn by `make unit-picture`](runs/pictures/r13t_a0_units.png)

![A1's metal-only change on A0: wires and vias that differ from A0's GDS, over A0's cells (trial run r14t; release run r14 drew the same file byte for byte), drawn by `flow/change_picture.py`](runs/pictures/r14t_a1_change.png)

## Targets and results

Release 1.2 is declared at commit 919c591, from run r14
(runs/r14_release_run.rst). It hands off A1 and B1, with A0 and B0 of
release 1.1 as their bases. A fresh clone with an empty `build/` ran
`make -j 2 signoff SIGNOFF_ARGS=--record`, which built A0 and B0 from
release 1.1's scripts (final DEFs equal to r13's, byte for byte), made the
change on A0's final database and gave SIGNOFF PASS for A0, B0 and A1. Its
B1 change stage was ended by the out-of-memory killer, and a second make in
the same build (`make b1-signoff SIGNOFF_ARGS=--record`), started once the
first had ended, built B1 and gave SIGNOFF PASS. `signoff run --release` on
that build then gave SIGNOFF PASS for A0 (30 passed), B0 (31), A1 (31) and
B1 (30), with `[frozen]` passed against each base's final database and its
base layers kept. A1's and B1's layouts are those of trial run r14t
(runs/r14t_trial.rst), which had judged the change on copies of r13's
databases, byte for byte. Sign-off's figures of r14:

| Figure | A1 (r14), on A0 | B1 (r14), on B0 |
|---|---|---|
| LLR range | -7 to +7 (A0: -8 to +7) | -7 to +7 (B0: -8 to +7) |
| Register stage of the change | the output queue's write | the output queue's write |
| Cells added, removed, resized, moved | 0, 0, 0, 0 (sign-off's frozen check, base layers kept) | 0, 0, 0, 0 |
| Nets rerouted | 128 (sign-off); the change routed 112 again, and the router changed the wires of 17 more, 10 of them clock nets | 188 (sign-off); 112 by the change and 77 more, 11 of them clock nets |
| Spares used | 38 in 10 clusters: 16 NOR2, 10 AO21, 6 AOI21, 6 INV | 38 in 10 clusters, the same kinds |
| Worst path through the change | setup +357.4 ps at SS, hold +64.7 ps at FF | setup +249.1 ps, hold +75.6 ps |
| Setup at SS, hold at FF (sign-off) | +25.8 ps, +14.9 ps (A0: +25.5, +14.8) | +26.0 ps, +5.9 ps (B0: +25.8, +6.0) |
| Static IR drop | 2.66% (16.7 mV) at 67.5 mW | 2.86% (18.0 mV) at 68.7 mW |
| DRC, LVS | deck clean, LVS passed, no router marker | deck clean, LVS passed, no router marker |
| Coverage, mutants | 98.7% and 98.6%, 90% and 85% | 100% and 100%, 86.7% and 85% |
| Bench on the base's netlists | fails in 20 of 22 runs (A0; r14t and r14) | fails in 22 of 24 runs (B0; r14t and r14) |

Release 1.1 (commit 7310e20, run r13) is the base of release 1.2. It was declared from run r13
(runs/r13_release_run.rst): a fresh clone with an empty `build/` ran one
uninterrupted `make -j 2 signoff SIGNOFF_ARGS=--record`, in which A0 and B0
each gave SIGNOFF PASS, and then `signoff run --release` on that build gave
SIGNOFF PASS for A0 (30 passed) and for B0 (31 passed). Release
1.1 adds spare cells for metal-only changes to both variants (65 clusters of
17 cells on a 24 um grid over every logic region; doc/floorplan.rst, section
Spare cells) and keeps the clock tree's buffers among their loads, which
took the worst clock-pin slew at TT from 54.3 ps to 20.8 ps in A0 and
the worst port register from 37.5 ps to 16.5 ps from the mean. B0's
global placement keeps the band's top rows at the notch's inner corner to
80% of their sites (doc/floorplan.rst, section Notch corner screen). A
second fresh clone of 7310e20 matched the first through global route for
both variants. The table gives r13's sign-off figures, and release 1.0.1's
where the release changed them.

Release 1.0.1 (commit 800c15d, run r12, runs/r12_release_run.rst) is
superseded. Its layouts had no spare cells, and A0's clock-pin slew and port
skew stood closest to their limits, set by tree buffers up to 79 um from the
loads that they drove. Release 1.0 (commit 6ca1954, run r09) rested on one
build put together at three commits, and a clean rebuild of it stopped in
A0's global route. Runs r10 and r11 (runs/r10_release_run.rst,
runs/r11_release_run.rst) removed the causes: the tree stage's cell
mirroring runs in a process of its own, M6 over the coefficient macros has
room (at most 15% kept back, and the global-route stage fails when more than
5% of its gcells there are full), and the ECO's setup passes only resize,
with two more ECO rounds that extract the round before and repair again.

| Target | Specification | A0 (r13, 7310e20) | B0 (r13, 7310e20) |
|---|---|---|---|
| Core clock at SS, setup | 943 ps, 28 ps uncertainty, 5% OCV | +25.5 ps (sign-off, extracted; 1.0.1: +7.6) | +25.8 ps (sign-off, extracted; 1.0.1: +27.3) |
| Hold at FF | 10 ps uncertainty | +14.8 ps (func and shift; 1.0.1: +5.3) | +6.0 ps (func and shift; 1.0.1: +7.4) |
| Throughput | 1,024 cycles a codeword | 1,024 (workload and lone stream) | 1,024 (workload and lone stream) |
| Cells | about 50,000 (A0), 54,000 (B0) | 50,446 logic, 55,237 synthesized, 61,252 placed, of which 1,105 spare cells (1.8%) | 52,808 logic, 57,073 synthesized, 64,936 placed, of which 1,105 spare cells (1.7%) |
| Spare cells | a cluster within reach of every register | 65 clusters of 17 on a 24 um grid over every logic region; farthest register 21.5 um from a cluster (limit 24) | the same 65 clusters; farthest register 21.2 um |
| Coupling classes | 8 to 16 | 16 | 8 |
| Utilization over the L less macros | 52% (A0), about 56% (B0) | 53.5% (spare cells 0.9 points) | 56.1% |
| Die area | at most 47,345 um2 | 47,344.6 um2 | same outline (frozen check passed) |
| SLVT share | at most 28% of cells | 10.4% | 10.3% |
| Port budgets | streams 470 ps, LLR 330 ps, APB 5 ns | met; worst port register 16.5 ps from the mean (window 47.2 ps; 1.0.1: 37.5) | met; 16.0 ps from the mean (1.0.1: 26.4) |
| Port registers from the mean (release 1.1) | within 30 ps | 16.5 ps | 16.0 ps |
| Clock-pin slew at TT | at most 60 ps; release 1.1: 45 ps | 20.8 ps (1.0.1: 54.3) | 17.3 ps (1.0.1: 41.5) |
| Signals on M1 to M7 | M7 top | M2 to M7 | M2 to M7 |
| Static IR drop | 3% per rail | 2.66% (16.7 mV) at 67.6 mW | 2.86% (18.0 mV) at 68.8 mW |
| DRC, LVS | clean | deck clean, LVS passed, no router marker | deck clean, LVS passed, no router marker |
| Coverage | 90% lines and branches | 98.7% and 98.6% | 100% and 100% |
| Mutants | 85% of 30, 70% of 20 in control | 90% and 85% | 86.7% and 85% |

## What is closed and what is open

Closed: the specifications of A0 and B0 (doc/plan.rst, doc/interface.rst),
the design review with B0's rows and those of release 1.1
(doc/design_review.rst), the Murphi models (`make model`), the A0 RTL with
all 18 macros (frozen at 62be087), the testbench, the constraints by mode,
and the flow from RTL to GDS under make: synthesis with the spare cells,
scan swap and stitching, floorplan with the notch keep-out, grid, placement
around the fixed spare clusters, clock tree with its buffers among their
loads and port registers held near the mean arrival, global and detailed
route, a scripted ECO on the extracted route, final, GDS, the hand-off views
and pictures, the metal revisions A1 and B1 (specification, RTL and bench
patches, one change file on the spare cells for both, their views and
sign-off configurations), release 1.2: A0, B0, A1 and B1 signed off with
`--release` on one build of 919c591 from a clean checkout (r14; B1 by a
second make in that build, see Open), and release 1.1 (r13, 7310e20), its
base. Releases 1.0.1 (r12, 800c15d) and 1.0 (r09, 6ca1954) are superseded.
The own checks (four-state, macro activity, scan flush on the final netlist,
floorplan with the spare-cell pattern, clock tree, clock window) pass and
were each seen to fail on a planted input (doc/verification.rst). B0's RTL,
model and bench patches pass sign-off's function checks in CI. B0's closure
took three layout attempts (r07, r08) and then an ECO step
(`flow/eco_far_sinks.tcl`, `flow/eco_routed.tcl`): far clock sinks moved to
a nearer leaf, slow nets split, setup and hold repaired in passes on the
extracted wires, and the router kept off the notch edges' last tracks; from
r10 on A0's ECO takes the same routed repair.

Open:

- Release 1.2's run was not one make. In r14 the kernel's out-of-memory
  killer ended B1's change stage (at 48.3 GB used, its detailed route beside
  A1's `--record` and B0's `--release` sign-off runs), so B1 was built and
  signed off by a second make in the same build, started once the first had
  ended, and B1's `--release` ran beside its `--record` run
  (runs/r14_release_run.rst). The make keeps two detailed routes apart
  (`A1_AFTER`, `B1_AFTER`) but not a route from two sign-off runs.
- The change routed 112 nets again in each revision, but the detailed router
  also changed the wires of 17 other nets in A1 and 77 in B1, clock nets of
  both trees among them (`reports/8_final_changed_nets.txt`), so "only the
  changed nets are routed again" does not hold. The router keeps routed
  nets only through its first iterations and rebuilds its pin access; it has
  no setting here that holds them. All of it stays on M1 to M7 and passed
  sign-off, and the clock arrivals moved by at most 0.6 ps (ICC design
  review, M7).
- After the change, 552 of A1's 1,313 queue registers and 331 of B1's have no
  spare AO21 left within 24 um, and the change itself took clusters up to
  34 um (A1) and 36 um (B1) from a lane (ICC design review, M4). No check
  bounds that distance for a revision.
- `ID` reads the same in A1 as in A0 and in B1 as in B0, so firmware can tell
  them apart only by the LLRs.
- B0's hold at sign-off (+6.0 ps) is 1.4 ps short of release 1.0.1's
  (+7.4 ps), and its setup (+25.8 ps) 1.5 ps short of +27.3 ps. The
  worst hold endpoint is a scan shift path from lane 15 to lane 0 whose
  capture clock comes 24.7 ps later; the ECO repairs setup and hold only
  below zero, so it takes neither back up. Both meet their limits.
- B0's static IR drop is 2.86% against the 3% limit (1.0.1: 2.66%), with
  the same average drop (13.4 mV); the worst point moved to another tree
  buffer at the same row end (runs/r13_release_run.rst). Why that spot
  drops 1.3 mV more was not traced.
- B0's M6 over the coefficient macros is full in 404 of 8,120 gcells after
  global route (4.98%), two gcells inside the global-route stage's bound of
  5%. More of the macros' read data and of the logic's nets cross
  `u_coef.u_sram_lateral` on M6 than in release 1.0.1 (r13's record); why
  the placement routes them that way was not traced.
- A metal-only change with a spare flop was not tried (doc/design_review.rst,
  S5); release 1.2's change uses gates only, at the queue's write rather than
  on a lane path.
- The flow gives one layout, but not one file at every stage. Two clones of
  one commit give byte-identical checkpoints up to the clock tree and equal
  step digests and reports through global route, while their global-route
  databases differ in bytes (r10 traced the first difference to the
  masters' pin-access data). A0's final DEF, netlist and GDS in r13 are the
  trial r13t's byte for byte, as A0's were in r10 to r12; which bytes differ
  in the databases, and why, was not traced. The second clone of 7310e20
  was built through global route only.
- The SPEF files differ between builds in their `*DATE` line.
- The release runs r10 to r14 were made on one machine, an Intel Xeon with
  AVX-512; no stage after the tree was compared with an AMD machine of the
  project's kind.
- The hand-off views are built by make and listed with checksums in r10 to
  r14, but no `[[rebuilt]]` entry compares them with committed copies,
  since the requirements keep them out of the repository.
- The macro's Liberty is typical only, so paths at the macros, power and IR
  drop are estimates.

## Use

The test command, which CI runs:

    make test

It runs sign-off's lock, design, bench, coverage and mutant checks beside the
flow through placement, for A0 and for B0 (and the same function checks and
the four-state simulation on A1's and B1's patched RTL, once the flows are
done), then `signoff run --early`
on each globally placed database, the floorplan check (on the stitched and on
the legal placement, where the spare cells' reach is judged), the scan flush, the four-state
simulation and the macro activity check. Other targets: `make synth`,
`make place`, `make check-floorplan`, `make model` (needs Debian's rumur,
which it installs), `make bench`, `make macro-activity`, `make views` (GDS,
LEF, Liberty by corner, netlist, SPEF, SDCs, pictures), `make path-classes`,
`make check-final`, and `make signoff`, which builds A0 and B0 to GDS, runs
the own checks and then sign-off on each (`make -j 2 signoff` builds the two
side by side, with B0's detailed route waiting for A0's last ECO round; `make signoff-a0` does A0 alone). `make` alone builds A0 to GDS
and the hand-off views. `SIGNOFF_ARGS` reaches both sign-off runs:
`--record` writes `runs/signoff.csv`, and `--release` must then run on its
own, since sign-off takes the two in separate runs. Stages keep checkpoints in
`build/icc` and rerun only when the content of their inputs or their command
changes. `THREADS` (default 8) pins the thread count of each OpenROAD run and
`B0_THREADS` that of B0's (default `THREADS`). They are part of every
stage's command, so another value rebuilds from the first OpenROAD stage. The
release runs r10 to r14 used 8 for both, and CI uses 4 so that both flows fit beside the two
function runs.

B0 is an ECO on the frozen A0 RTL, which stays as it is; the flow's scripts
serve both variants, and a change to them rebuilds and signs off both.
`make b0-src` copies `rtl/`, `tb/` and `tests/` to `build/b0/src` and applies
every patch in `eco/b0/` in name order, and `eco/b0/design.json` names the
patched files. The B0 targets run A0's stages again in `build/b0` on that
copy: `make b0-synth`, `make b0-floorplan`, `make b0-ci-flow`,
`make b0-place`, `make b0` (to GDS), `make b0-views`, `make b0-check-final`,
`make b0-bench` and `make b0-signoff`, which runs `signoff/icc_b0.toml`.
B0's floorplan stage takes A0's floorplan database (die, rows, tracks, taps,
pins, macro places and the notch blockage), so the power grid comes out as
A0's, and the floorplan check fails on any macro that is not where A0 placed
it. Run one B0 target at a time, because each runs a second make on the same
stages. Both variants keep back 15% of M4 to M7 from the global router
(`UPPER_LAYER_ADJUSTMENT`; A0 kept a quarter until release 1.1), including M6, the
only layer that crosses the macros from east to west. Synthesis appends 65 clusters of spare cells to the netlist (`flow/spares.tcl`),
and global placement starts with them fixed at their sites. B0's global
placement holds the band's top rows at the notch's inner corner to 80% of
their sites (`CORNER_SCREEN`; A0 100, none laid). The tree stage
moves every clock buffer with a load beyond its reach (25 um to a clock pin,
70 um to a tree buffer) among its loads, splitting it where they do not fit,
gives each macro clock gate a buffer of its own, and fails beyond those
bounds or above 45 ps of clock-pin slew at SS (`flow/clock_tree_check.tcl`,
also `make check-clocks`). The global-route stage
fails on overflow, on a slew, capacitance or fanout violator, and when more than 5% of
the M6 gcells over the coefficient macros are full (`flow/macro_tracks.tcl`).
Both variants' detailed routes keep the last track along the notch edges free,
with gaps at the LLR pins (`flow/keepouts.tcl`). B0's ECO moves a register
that hangs far from its clock leaf to a nearer one (`FAR_SINKS`). The ECO of
both (`ROUTED_REPAIR`, default 1, `flow/eco_routed.tcl`) splits the loads of
nets that are over the slew limit on the extracted route, repairs setup and
hold in passes that read the extracted wires back after each pass, and keeps
the router off the notch edges' last track and off the spots where the route
left a marker against an obstruction, with one more router pass for markers
that remain. Its setup passes only resize cells and swap their threshold, so
that every net keeps the pins of the wire read back for it. Two more ECO
rounds follow (`7_2_eco.odb`, `7_3_eco.odb`): each extracts the round before
it, passes that database on unchanged where setup at SS and hold at FF are
both zero or more on that extraction, and otherwise runs the ECO again from
it. The final stage takes the last round's database.

A1 and B1 are metal revisions of A0's and B0's final layouts
(`flow/metal_eco.mk`). `make a1-src` applies `eco/a1/*.patch` to a copy of
`rtl/`, `tb/` and `tests/` in `build/a1/src`, and `make b1-src` applies B0's
patches, then `eco/a1/01_rtl.patch` and `eco/b1/*.patch`, in `build/b1/src`.
`make a1` and `make b1` synthesize the patched RTL as the reference for
equivalence, run `eco/symmetric_llr.tcl` through `flow/spare_eco.tcl` on the
base's `8_final.odb` (no cell added, removed, moved or resized; the changed
nets routed again) and write the revision's final database, netlist,
extraction and GDS in `build/a1` or `build/b1`. `make a1-views` and
`make b1-views` add the views and a picture of the changed metal, and
`make a1-signoff` and `make b1-signoff` run the floorplan, clock and scan
flush checks on the final layout and then `signoff/icc_a1.toml` or
`signoff/icc_b1.toml` with every check, including `[frozen]` against the
base's final database. `make a1-bench-on-a0` and `make b1-bench-on-b0` run
the revision's bench on the base's netlists, where it must fail. `make signoff`
signs off all four variants, and `make metal-signoff` A1 and B1 alone. A1's
change waits for B0's final database and B1's for A1's GDS (`A1_AFTER`,
`B1_AFTER`), because each change's detailed route takes about 24 GB.

The place, tree and global-route stages write a digest of the cells and their
connections after each step (`build/icc/reports/*_digests.txt`), and
`build/icc/reports/stage_times.txt` gives each stage's wall time with the
checksums of its checkpoint and stamp, so that two builds can be compared step
by step. `tests/repeat_stage.sh place|cts|groute` runs one stage twice on one
input database and names the first step whose result differs.

## Tools

- `signoff` 1.6, the project's sign-off command, installed on the machine (1.6d in run r14)
- Yosys 0.69 with the built-in `read_slang`
- OpenROAD 26Q2
- Verilator 5.046, Icarus Verilog 13
- KLayout 0.30 with its Python module, for pictures and GDS
- the ASAP7 kit under the OpenROAD flow's platforms folder, used in place
  (`FLOW_HOME`, default `/opt/orfs/flow`)
- rumur (Debian), for `make model` only

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; `rtl/models/` holds the exact macro model |
| tb/ | testbench and reference model |
| constraints/ | sign-off SDCs for `func` and `shift`, and the flow's SDC |
| flow/ | Yosys and OpenROAD scripts, one per stage, and their make fragments |
| model/ | Murphi models |
| signoff/ | sign-off configuration and the locked limits |
| doc/ | plan, interface, floorplan, integration, model, verification, design review |
| runs/ | run table and records |
| eco/b0/ | B0's patches to A0's RTL, model and testbench, and its design file |
| eco/a1/, eco/b1/ | the metal revisions' RTL and bench patches and design files; `eco/symmetric_llr.tcl` is their change on spare cells |
| tests/ | the project's own simulations (four-state, scan flush); `tests/cases/` holds the planted faults |
