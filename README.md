# ICC: inter-cell interference corrector

ICC sits ahead of the soft LDPC decoder of an SSD controller. It takes TLC
reads from two channel-engine streams, 16 cells a beat, looks up each bit
line's string-state history, corrects a base LLR for back-pattern and lateral
coupling with the coefficients of the codeword's row, scales by retention, and
returns 16 four-bit LLRs a beat. History is read and written back for every
committed beat in sixteen 256x128 macros, and two more hold the coefficient
rows. The block is flat in ASAP7 at 1.06 GHz, with APB on its own 100 MHz
clock. Variant A0 is the design as first specified; B0 adds a lower-neighbor
term in A0's frozen outline and pins, as a patch set in `eco/b0/`.

![A0's final layout of release 1.0.1, cells coloured by unit (run r10; r11 and r12 give the same file), drawn by `make unit-picture`](runs/pictures/r10_a0_units.png)

## Targets and results

Release 1.1 is in progress on main, and is not signed off. It adds spare
cells for metal-only changes to both variants (65 clusters of 17 cells on a
24 um grid over every logic region; doc/floorplan.rst, section Spare cells) and
keeps the clock tree's buffers among their loads. Trial run r13t
(runs/r13t_trial.rst) built A0 with both to the GDS: sign-off passed every
check but `record` (wire length 2.4% over release 1.0.1's row of
`runs/signoff.csv`), with setup +25.5 ps, hold +14.8 ps, 20.8 ps of
clock-pin slew at TT and port registers within 16.5 ps of the mean. B0's
first trial build stopped in global route on one gcell at the notch's inner
corner, where its placement had packed lane registers; with a partial
placement blockage there for global placement (doc/floorplan.rst, section
Notch corner screen; B0 only), B0's second build routed and gave SIGNOFF
PASS (31 passed, without `--record`), with setup +25.8 ps, hold +6.0 ps,
17.3 ps of clock-pin slew at TT and port registers within 16.0 ps of the
mean. A trial metal-only change on A0's final layout of r13t (one spare
inverter, `make spare-example`) passed sign-off's frozen check with the base
layers kept, equiv against its resynthesized RTL, lvs, drc, routing and
slack. Release 1.1 will be declared from one uninterrupted run of both
variants. The rest of this section gives release 1.0.1.

Release 1.0.1 is declared at commit 800c15d, from run r12
(runs/r12_release_run.rst): a fresh clone with an empty `build/` ran one
uninterrupted `make -j 2 signoff SIGNOFF_ARGS=--record`, in which A0 and B0
each gave SIGNOFF PASS, and then `signoff run --release` on that build gave
SIGNOFF PASS for A0 (30 passed) and for B0 (31 passed). Both layouts are
byte for byte those of run r11 (271df01): the same final DEF and netlist,
and the same GDS once both are written without time stamps. The table
gives r12's sign-off figures.

Release 1.0 (commit 6ca1954, run r09) rested on one build put together at
three commits, and a clean rebuild of it stopped in A0's global route with
setup -32.8 ps and 13 congested gcells over the coefficient macro
`u_coef.u_sram_lateral`. Run r10 (runs/r10_release_run.rst) found where
builds parted (the cell mirroring late in the clock-tree stage's OpenROAD
run, which now runs in a process of its own) and gave M6 over the macros
room (at most 15% kept back, and the global-route stage fails when more than
5% of the M6 gcells over the coefficient macros are full); A0 signed off
there, and B0 missed setup by 10.7 ps. Run r11 (runs/r11_release_run.rst)
found that B0's ECO had swapped pins while the wires that it read back
ended at the old pins, hiding 74 ps of wire; the ECO's setup passes now
only resize, and two more ECO rounds extract the round before and repair
where it misses setup or hold. In r11 both variants met every check, and
B0's sign-off failed only on a stale row of `signoff/pending`, removed
before r12.

| Target | Specification | A0 (r12, 800c15d; equal to r10 and r11) | B0 (r12, 800c15d; equal to r11) |
|---|---|---|---|
| Core clock at SS, setup | 943 ps, 28 ps uncertainty, 5% OCV | +7.6 ps (sign-off, extracted) | +27.3 ps (sign-off, extracted) |
| Hold at FF | 10 ps uncertainty | +5.3 ps (func and shift) | +7.4 ps (func and shift) |
| Throughput | 1,024 cycles a codeword | 1,024 (workload and lone stream) | 1,024 (workload and lone stream) |
| Cells | about 50,000 (A0), 54,000 (B0) | 49,601 logic, 54,197 synthesized, 61,219 placed | 51,963 logic, 56,033 synthesized, 64,897 placed |
| Coupling classes | 8 to 16 | 16 | 8 |
| Utilization over the L less macros | 52% (A0), about 56% (B0) | 52.5% | 55.7% |
| Die area | at most 47,345 um2 | 47,344.6 um2 | same outline (frozen check passed) |
| SLVT share | at most 28% of cells | 10.3% | 11.0% |
| Port budgets | streams 470 ps, LLR 330 ps, APB 5 ns | met; worst port register 37.5 ps from the mean (window 47.2) | met; 26.4 ps from the mean |
| Clock-pin slew at TT | at most 60 ps | 54.3 ps | 41.5 ps |
| Release 1.1: clock-pin slew at TT | at most 45 ps | 20.8 ps (r13t, sign-off) | 17.3 ps (r13t second build, sign-off) |
| Release 1.1: port registers from the mean | within 30 ps | 16.5 ps (r13t, sign-off) | 16.0 ps (r13t second build, sign-off) |
| Release 1.1: spare cells | a cluster near every register | 65 clusters of 17 (1,105 cells, 1.8% of 61,252 placed), 24 um grid, farthest register 21.5 um (r13t) | the same 65 clusters (1.7% of 64,936 placed), farthest register 21.2 um (r13t second build) |
| Release 1.1: setup and hold at sign-off | no worse than release 1.0.1 | +25.5 ps, +14.8 ps (r13t) | +25.8 ps, +6.0 ps (r13t second build; 1.5 and 1.4 ps short of r12) |
| Signals on M1 to M7 | M7 top | M2 to M7 | M2 to M7 |
| Static IR drop | 3% per rail | 2.65% (16.7 mV) at 67.5 mW | 2.66% (16.7 mV) at 68.7 mW |
| DRC, LVS | clean | deck clean, LVS passed, no router marker | deck clean, LVS passed, no router marker |
| Coverage | 90% lines and branches | 98.7% and 98.6% | 100% and 100% |
| Mutants | 85% of 30, 70% of 20 in control | 90% and 85% | 86.7% and 85% |

## What is closed and what is open

Closed: the specifications of A0 and B0 (doc/plan.rst, doc/interface.rst),
the design review with B0's rows (doc/design_review.rst), the Murphi models
(`make model`), the A0 RTL with all 18 macros (frozen at 62be087), the
testbench, the constraints by mode, and the flow from RTL to GDS under make:
synthesis, scan swap and stitching, floorplan with the notch keep-out, grid,
placement, clock tree with port registers held near the mean arrival, global
and detailed route, a scripted ECO on the extracted route, final, GDS, the
hand-off views and pictures, and release 1.0.1: A0 and B0 signed off with
`--release` on one uninterrupted build of 800c15d from a clean checkout
(r12). Release 1.0 (r09, 6ca1954) signed off both but did not rebuild.
The own checks (four-state,
macro activity, scan flush on the final netlist, floorplan, clock window) pass
and were each seen to fail on a planted input (doc/verification.rst). B0's
RTL, model and bench patches pass sign-off's function checks in CI. B0's
closure took three layout attempts (r07, r08) and then an ECO step
(`flow/eco_far_sinks.tcl`, `flow/eco_routed.tcl`): far clock sinks moved to
a nearer leaf, slow nets split, setup and hold repaired in passes on the
extracted wires, and the router kept off the notch edges' last tracks; from
r10 on A0's ECO takes the same routed repair.

Open:

- Release 1.1 (spare cells and clock leaves) has no release run yet. Both
  variants signed off in trial builds (r13t), each in the working build
  folder over stages of earlier tries, so neither trial layout is yet the
  committed scripts' layout byte for byte. B0's setup and hold there are
  1.5 ps and 1.4 ps short of release 1.0.1's (the ECO repairs only below
  zero), its static IR drop rose to 2.86% (limit 3%), and its M6 over the
  coefficient macros is full in 4.98% of the gcells against the global-route
  stage's bound of 5%; none of the three causes was traced.
- The flow gives one layout, but not one file at every stage. Two clones of
  one commit give byte-identical checkpoints up to the clock tree and equal
  step digests through global route. From global route on their databases
  differ in bytes (r10 traced the first difference to the masters'
  pin-access data), while the logs, reports, DEF and netlists agree:
  A0's final DEF and netlist are one file in r10, r11 and r12, and B0's in
  both clones of r11 and in r12. The second clone of 800c15d matched the
  first through global route for both variants; it then built A0 to the GDS, whose final
  netlist, DEF and GDS are the first clone's byte for byte. B0 was not
  routed there. Which bytes differ, and why, was not traced further.
- The GDS of r11 and earlier carries KLayout's write time in its date
  fields; from 8c463ad the flow writes none, and the GDS of all builds of
  each variant are then one file. The SPEF files differ between builds in
  their `*DATE` line.
- A0's clock-pin slew (54.3 ps at TT, limit 60) and port skew (37.5 ps,
  window 47.2 ps) in release 1.0.1 came from clock tree buffers that stood
  up to 79 um from the loads they drive. The tree stage now keeps them among
  their loads, and A0's trial gave 20.8 ps and 16.5 ps at sign-off (r13t);
  release 1.0.1 itself is unchanged.
- The release runs r10 to r12 were made on one machine, an Intel Xeon
  with AVX-512; no stage after the tree was compared with an AMD machine
  of the project's kind.
- The hand-off views are built by make and listed with checksums in r10, r11 and r12, but
  no `[[rebuilt]]` entry compares them with committed copies, since the
  requirements keep them out of the repository.
- The macro's Liberty is typical only, so paths at the macros, power and IR
  drop are estimates.

## Use

The test command, which CI runs:

    make test

It runs sign-off's lock, design, bench, coverage and mutant checks beside the
flow through placement, for A0 and for B0, then `signoff run --early`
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
release runs r10, r11 and r12 used 8 for both, and CI uses 4 so that both flows fit beside the two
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
their sites (`CORNER_SCREEN`; A0 100, none laid). `make spare-example` makes
a small functional change on A0's final layout with a spare inverter
(`eco/spare_example`, `flow/spare_eco.tcl`) and signs off the checks that
judge a metal-only change (frozen with the base layers kept, equiv against
the resynthesized RTL, lvs, drc, routing, slack). The tree stage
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

The place, tree and global-route stages write a digest of the cells and their
connections after each step (`build/icc/reports/*_digests.txt`), and
`build/icc/reports/stage_times.txt` gives each stage's wall time with the
checksums of its checkpoint and stamp, so that two builds can be compared step
by step. `tests/repeat_stage.sh place|cts|groute` runs one stage twice on one
input database and names the first step whose result differs.

## Tools

- `signoff` 1.6, the project's sign-off command, installed on the machine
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
| eco/spare_example/ | a trial metal-only change on A0's spare cells: RTL patch, change file, design file, sign-off configuration |
| tests/ | the project's own simulations (four-state, scan flush); `tests/cases/` holds the planted faults |
