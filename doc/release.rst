ICC release 1.1
===============

Release 1.1 hands off two variants of ICC in one outline, A0 and B0, at
commit 7310e20. It rests on run r13: a fresh clone of 7310e20 with an empty
``build/`` ran one uninterrupted ``make -j 2 signoff SIGNOFF_ARGS=--record``
(``THREADS`` and ``B0_THREADS`` 8), in which sign-off gave SIGNOFF PASS for
A0 (29 passed) and B0 (30 passed), and ``signoff run --release``
on that build then gave SIGNOFF PASS for A0 (30 passed) and B0
(31 passed). Nothing was pulled into the clone, and no stage was
stopped, held or built outside the make. A second fresh clone of 7310e20
matched the first through global route for both variants: the same
checkpoints to the tree stage, byte for byte, and the same step digests and
reports through global route. Later commits change documents, the run
record, ``runs/signoff.csv`` (written by that run's ``--record``) and
``flow/macro_m6_wires.py``, an analysis that no stage reads.

What changed from 1.0.1
-----------------------

The RTL of both variants, the constraints, the pins and the outline are
release 1.0.1's. The layout changed from global placement on:

- Spare cells for metal-only changes: 65 clusters of 17 cells (two scan
  flops, XOR2, AO21, OA21, AOI21, OAI21, two each of NAND2, NOR2, BUF and
  INV, a TIELO and a TIEHI), one at the centre of each cell of at most
  24 x 24 um over every logic region, written into the synthesized netlist
  by ``flow/spares.tcl`` and fixed before global placement. Inputs are tied
  low, outputs are open, and the spare flops take no clock until a change
  uses one. The floorplan check fails on a cluster that is missing,
  incomplete, moved or not fixed, and on a register farther than 24 um from
  every cluster. The integration notes, section Spare cells, say how a
  metal-only change uses them.
- Clock leaves: the tree stage moves every tree buffer with a load beyond
  its reach (25 um of wire to a clock pin, 70 um to a tree buffer) among its
  loads, splitting it where they do not fit, gives each macro clock gate a
  BUFx12 of its own, and fails beyond those bounds or above 45 ps of
  clock-pin slew at SS.
- A0 keeps back 15% of M4 to M7 in global route, as B0 did already.
- Sign-off's faults check plants three more faults, each of which the
  floorplan check must fail: a spare cluster removed, a cluster moved off
  its site, and the east strip's clusters removed from the legal
  placement.
- B0 only: global placement keeps the band's top rows at the notch's inner
  corner to 80% of their sites, since B0's placement had packed lane
  registers there and global route was left one track short (ICC floorplan
  note, section Notch corner screen).

Release 1.0.1 (commit 800c15d, run r12) is superseded. Release 1.0 (commit
6ca1954, run r09) was superseded by 1.0.1.

Variants
--------

.. list-table::
   :header-rows: 1

   * - Variant
     - Contents
   * - A0
     - The corrector as specified in the ICC design plan and the ICC interface
       specification: two read streams, string-state history in sixteen
       macros, coefficient rows in two, sixteen lanes with back-pattern and
       lateral terms at 16 coupling classes, retention scaling, the LLR
       output queue and the APB register file. ``ID`` reads 0x1CC0_A010.
   * - B0
     - A0 with the lower-neighbor term: the state below each cell from beat
       bits 127:80, the ``LOWER0`` to ``LOWER7`` table at 0x300, a table copy
       per stream loaded with the coefficient row, and 8 coupling classes so
       that it fits A0's outline. ``ID`` reads 0x1CC0_B008. It is built from
       A0's frozen RTL and the patches in ``eco/b0/``.

Figures
-------

From run r13 (runs/r13_release_run.rst), sign-off's figures; release
1.0.1's in parentheses where 1.1 changed them.

A0:

- setup +25.5 ps at SS (+7.6), hold +14.8 ps at FF (+5.3), in func
  and shift
- port registers within 16.5 ps of the mean arrival (37.5; window
  47.2 ps, release 1.1's target 30 ps), clock-pin slew 20.8 ps at TT
  (54.3; limit 60 ps, release 1.1's target 45 ps)
- 67.6 mW, static IR drop 2.66% (16.7 mV) from the chip grid's
  feed points
- 61,252 placed cells, of which 1,105 spare cells (1.8%), in 65
  clusters; farthest register 21.5 um from a cluster
- 53.5% utilization (52.5%), SLVT 10.4%, die 47,344.6 um²
- no router marker, DRC deck clean, LVS passed
- coverage 98.7% of lines and 98.6% of branches, mutants
  90% and 85%, 1,024 cycles a codeword

B0:

- setup +25.8 ps at SS (+27.3), hold +6.0 ps at FF (+7.4), in func
  and shift
- port registers within 16.0 ps of the mean arrival (26.4), clock-pin
  slew 17.3 ps at TT (41.5)
- 68.8 mW, static IR drop 2.86% (18.0 mV; 2.66%)
- 64,936 placed cells, of which 1,105 spare cells (1.7%), in
  the same 65 clusters; farthest register 21.2 um from a cluster
- 56.1% utilization (55.7%), SLVT 10.3%, in A0's outline and pins
  (frozen check: no change)
- no router marker, DRC deck clean, LVS passed
- coverage 100% and 100%, mutants 86.7% and 85%,
  1,024 cycles a codeword

B0's setup and hold are 1.5 ps and 1.4 ps short of release 1.0.1's. Its
worst hold endpoint is a scan shift path from lane 15 to lane 0, whose
capture clock comes 24.7 ps later, and the ECO repairs setup and hold only
below zero, so it does not take them back up. Both meet their limits.

Open items
----------

- B0's static IR drop rose from 2.66% to 2.86% of the 3% limit, at the
  same average drop; B0's M6 over the coefficient macros is full in 4.98%
  of the gcells after global route, against the global-route stage's bound
  of 5%. Neither cause was traced beyond what r13's record gives.
- A metal-only change that uses a spare flop was not tried (ICC design
  review, case S5). Release 1.2's change uses spare gates at the output
  queue's write (section Release 1.2 in preparation).
- The flow gives one layout but not one file at every stage: from global
  route on, two builds' databases differ in bytes (r10 traced the first to
  the masters' pin-access data), while their step digests, logs, reports,
  DEF and netlists agree. The SPEF files differ between builds in their
  ``*DATE`` line.
- The release runs r10 to r13 were made on an Intel Xeon with AVX-512; no
  stage after the tree was compared with an AMD machine.
- The macro's Liberty is typical only, so the paths into and out of the
  macros, the power and the IR drop are estimates.

Release 1.2 in preparation
--------------------------

Release 1.2 will hand off the metal revisions A1 and B1, with A0 and B0 of
this release as their bases. Their LLR range is -7 to +7: a lane result of
-8 is written to the output queue as -7 (ICC design plan, section A1 and
B1). The change is one file on the spare cells of the final databases, with
no cell added, removed, moved or resized. Trial run r14t made it on copies
of r13's final databases and signed off both revisions with every check
(runs/r14t_trial.rst). No release run of 1.2 has been made, so this
release, 1.1, stays the one to use.

Rebuilding
----------

From a clean checkout, with the tools listed in the README on the path::

    ln -s /some/scratch/folder build      # optional, keeps the build off the checkout
    make -j 2 signoff THREADS=8 B0_THREADS=8 SIGNOFF_ARGS=--record
    signoff run signoff/icc.toml --release
    signoff run signoff/icc_b0.toml --release

``make signoff`` builds A0 into ``build/icc`` and B0 into ``build/b0``, each
to GDS with its ECO, writes the hand-off views, runs the project's own checks
and then ``signoff run`` on ``signoff/icc.toml`` and ``signoff/icc_b0.toml``.
Sign-off takes ``--record`` and ``--release`` in separate runs.
B0's stages run with ``B0_THREADS``, and B0's detailed route waits for A0's
last ECO round so that the two detailed routes never share the machine's
memory. ``THREADS`` and ``B0_THREADS`` are part of every stage's command,
and the release runs r09 to r13 used 8 for both. The views of each variant
are:

.. list-table::
   :header-rows: 1

   * - View
     - A0
     - B0
   * - GDS
     - ``build/icc/8_final.gds``
     - ``build/b0/8_final.gds``
   * - synthesized netlist, with the spare cells
     - ``build/icc/1_synth.v``
     - ``build/b0/1_synth.v``
   * - final netlist, LEF, Liberty (SS, TT, FF), SPEF (SS, TT, FF), SDCs
     - ``build/icc/views/``
     - ``build/b0/views/``

None of them is committed. The run records list each file with its size and
SHA-256: r13 those of release 1.1, r12 those of release 1.0.1, r09 to r11
earlier ones.
