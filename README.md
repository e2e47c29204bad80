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

![A0's final layout, cells coloured by unit (run r07), drawn by `make unit-picture`](doc/units.png)

## Targets and results

Release 1.0 was declared at commit 6ca1954 from run r09, and it does not
rebuild: a clean rebuild of 14b85ab (documents only changed since 6ca1954)
stopped in A0's global route with setup -32.8 ps and 13 congested gcells over
the coefficient macro `u_coef.u_sram_lateral`, where r09's build of the same
stage had +19.1 ps and none. The design is not signed off, and
`signoff/pending` carries the miss as `release-rebuild`.

Run r10 (runs/r10_release_run.rst) found where builds part (the cell
mirroring late in the clock-tree stage's OpenROAD run, which now runs in a
process of its own) and gave M6 over the macros room (at most 15% kept back,
and the global-route stage fails when more than 5% of the M6 gcells over the
coefficient macros are full). From a fresh clone of 2a6975d A0 signed off
there; B0 missed setup by 10.7 ps on one endpoint.

Run r11 (runs/r11_release_run.rst) found why: B0's ECO had swapped pins,
and the extracted wires that it read back ended at the old pins, so the
swapped ones were timed with no wire (74 ps of wire delay hidden on the
failing path). The ECO's setup passes now only resize, and two more ECO
rounds extract the round before and repair where it misses setup or hold.
Both variants were then rebuilt from a fresh clone of 271df01 in one
uninterrupted `make -j 2 signoff SIGNOFF_ARGS=--record`. A0's layout came out
byte for byte as r10's and gave SIGNOFF PASS with `--record` and with
`--release`. B0 met every check, setup at +27.3 ps, but its sign-off failed
on one item: `signoff/pending` at 271df01 still held the row for r10's setup
miss, and sign-off fails a pending row under which nothing fails. The row is
removed at a3a1234, where B0's `--release` sign-off of r11's build gave
SIGNOFF PASS (31 passed), run by hand in a clone of a3a1234 on the first
clone's build rather than by a make from a clean checkout. Release 1.0.1 is
not declared: no one commit has yet given
SIGNOFF PASS with `--release` for both variants from one uninterrupted make,
and `release-rebuild` stays open.

| Target | Specification | A0 (r11, 271df01; equal to r10) | B0 (r11, 271df01) |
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
hand-off views and pictures. In r11's uninterrupted build at 271df01 A0
signs off with `--record` and `--release` (its layout equal to r10's), and
B0 meets every check but fails sign-off on a stale pending row (above).
Release 1.0 (r09, 6ca1954) signed off both but does not rebuild.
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

- Release 1.0.1 waits for one uninterrupted `make signoff` at one commit
  that gives SIGNOFF PASS with `--release` for both variants. r11 (271df01)
  gave it for A0; B0's sign-off failed only on the pending row of r10's
  setup miss, which the commit still held.
- Two builds of one commit give equal checkpoints up to the clock tree and
  equal step digests through global route; their global-route databases
  differ in the masters' pin-access data. A0's detailed route, ECO, final
  database, DEF and netlist came out byte for byte equal in r10 and r11
  from two such differing databases. B0's second build of 271df01 gave the
  first build's final DEF and netlist byte for byte, and its GDS when both
  are written without time stamps (runs/r11_release_run.rst). A0's second
  route of one commit was not built.
- The GDS of r11 and earlier carries KLayout's write time in its date
  fields; from 8c463ad the flow writes none, and A0's GDS of r10 and r11,
  written again from their DEFs, are then equal. The SPEF files differ
  between builds in their `*DATE` line.
- A0's clock-pin slew rose to 54.3 ps (limit 60) and its port skew to 37.5 ps
  (window 47.2 ps) in r10, and r11's equal layout has the same; the own
  report puts the worst clock pin at the lateral coefficient macro
  (61.6 ps at SS). The causes were not looked into.
- The hand-off views are built by make and listed with checksums in r10 and r11, but
  no `[[rebuilt]]` entry compares them with committed copies, since the
  requirements keep them out of the repository.
- The macro's Liberty is typical only, so paths at the macros, power and IR
  drop are estimates.

## Use

The test command, which CI runs:

    make test

It runs sign-off's lock, design, bench, coverage and mutant checks beside the
flow through global placement, for A0 and for B0, then `signoff run --early`
on each placed database, the floorplan check, the scan flush, the four-state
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
release runs r10 and r11 used 8 for both, and CI uses 4 so that both flows fit beside the two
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
stages. B0 keeps back 15% of M4 to M7 from its global router where A0 keeps a
quarter (`UPPER_LAYER_ADJUSTMENT`), and both keep back at most 15% of M6, the
only layer that crosses the macros from east to west. The global-route stage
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
| tests/ | the project's own simulations (four-state, scan flush); `tests/cases/` holds the planted faults |
