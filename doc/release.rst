ICC release 1.2
===============

Release 1.2 hands off the metal revisions A1 and B1 at commit 919c591, with
A0 and B0 of release 1.1 as their bases. A1 is A0 and B1 is B0 with the LLR
range made symmetric, -7 to +7, in metal alone on the spare cells of release
1.1's layouts (ICC design plan, section A1 and B1). It rests on run r14 (runs/r14_release_run.rst): a fresh clone of 919c591
with an empty ``build/`` ran ``make -j 2 signoff SIGNOFF_ARGS=--record``
(``THREADS`` and ``B0_THREADS`` 8), which built A0 and B0 from release
1.1's scripts, made the change on A0's final database and gave SIGNOFF PASS
for A0 (29 passed), B0 (30) and A1 (30). Its B1 change stage was ended by
the kernel's out-of-memory killer, beside two sign-off runs, and a second
make in the same build, ``make b1-signoff SIGNOFF_ARGS=--record``, started
once the first had ended, built B1 and gave SIGNOFF PASS (29 passed).
``signoff run --release`` on that build gave SIGNOFF PASS for A0 (30
passed), B0 (31), A1 (31) and B1 (30); B1's ran beside its ``--record``
run. Nothing was pulled into the clone. A0's and B0's final DEFs equal
release 1.1's (run r13) byte for byte, and A1's and B1's sign-off passed
``[frozen]`` against them with the base layers kept. A1's and B1's layouts
are those of trial run r14t byte for byte. Later commits change documents and
the run record. The run's ``--record`` sign-offs wrote every row of
``runs/signoff.csv`` with its committed value, so the file did not change.

What changed from 1.1
---------------------

- The LLR range of A1 and B1 is -7 to +7: where A0 or B0 returns -8
  (4'b1000), a saturated low sum or a rounded sum of exactly -8, A1 or B1
  returns -7 (4'b1001). Every other value, the tags, the order, the
  handshake, the latency and the throughput are the base's (ICC interface
  specification, ports and LLR formula).
- The change is made at the output queue's write, where release 1.1 had the
  most setup slack: per lane, bit 0 of the value written is
  b0 | (b3 & ~b2 & ~b1) of the lane's E5 register. It is the patch
  ``eco/a1/01_rtl.patch`` to ``icc_llr_out``, applied by make to a copy of
  A0's RTL for A1 and of B0's patched RTL for B1; A0's RTL and ``eco/b0/``
  are unchanged.
- The layout is one change file, ``eco/symmetric_llr.tcl``, for both
  revisions, run by ``flow/spare_eco.tcl`` on the base's final database: per
  lane a spare NOR2 and AO21, or AOI21 and INV, 38 spares in ten clusters in
  each revision. No cell is added, removed, moved or resized, the fill stays,
  and the wires that changed lie on M1 to M7 and V1 to V6; the front-end
  layers, V7 to V9, M8 and M9 are the base's.
- The bench and model take the change as patches (``eco/a1/02_tb.patch``,
  ``eco/b1/02_tb.patch``), with directed beats that reach -8 both ways in
  several lanes of one beat and, in B1, through the lower-neighbor term
  alone. The new benches fail on A0's and B0's netlists (trial run r14t).
- Sign-off configurations ``signoff/icc_a1.toml`` and
  ``signoff/icc_b1.toml`` with the same limits and a ``[frozen]`` table on the
  base's final database.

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
       Release 1.1's layout, the base of A1.
   * - B0
     - A0 with the lower-neighbor term: the state below each cell from beat
       bits 127:80, the ``LOWER0`` to ``LOWER7`` table at 0x300, a table copy
       per stream loaded with the coefficient row, and 8 coupling classes so
       that it fits A0's outline. ``ID`` reads 0x1CC0_B008. It is built from
       A0's frozen RTL and the patches in ``eco/b0/``. Release 1.1's layout,
       the base of B1.
   * - A1
     - A0 with the LLR range -7 to +7, in metal on A0's layout. ``ID`` reads
       as A0's.
   * - B1
     - B0 with the LLR range -7 to +7, in metal on B0's layout. ``ID`` reads
       as B0's.

Figures
-------

From run r14 (runs/r14_release_run.rst), sign-off's figures and those of
``flow/change_slack.tcl``; the base's in parentheses.

A1 (A0's figures of release 1.1 in parentheses):

- LLR range -7 to +7 (-8 to +7)
- frozen: 0 cells added, removed, resized or moved, base layers, outline,
  pins, pin order, V7 to V9, M8 and M9 kept; 128 nets rerouted in
  sign-off's count (the change routed 112 again, and the router changed the
  wires of 17 more)
- 38 spares used in 10 clusters: 16 NOR2, 10 AO21, 6 AOI21 and 6 INV
- worst path through the change: setup +357.4 ps at SS, hold +64.7 ps at
  FF (into the queue before the change: +509.7 ps and +42.3 ps)
- setup +25.8 ps at SS (+25.5), hold +14.9 ps at FF (+14.8), in func and
  shift
- 67.5 mW (67.6), static IR drop 2.66% (16.7 mV)
- port registers within 16.4 ps of the mean arrival (16.5), clock-pin slew
  20.8 ps at TT
- no router marker, DRC deck clean, LVS passed
- coverage 98.7% of lines and 98.6% of branches, mutants 90% and 85%,
  1,024 cycles a codeword

B1 (B0's figures of release 1.1 in parentheses):

- LLR range -7 to +7 (-8 to +7)
- frozen: 0 cells added, removed, resized or moved, the same layers, outline
  and pins kept; 188 nets rerouted in sign-off's count (112 by the change,
  and 77 more whose wires the router changed)
- 38 spares used in 10 clusters, of the same kinds as A1's
- worst path through the change: setup +249.1 ps at SS, hold +75.6 ps at
  FF (into the queue before the change: +448.2 ps and +44.0 ps)
- setup +26.0 ps at SS (+25.8), hold +5.9 ps at FF (+6.0), in func and
  shift
- 68.7 mW (68.8), static IR drop 2.86% (18.0 mV)
- port registers within 15.9 ps of the mean arrival (16.0), clock-pin slew
  17.3 ps at TT
- no router marker, DRC deck clean, LVS passed
- coverage 100% of lines and branches, mutants 86.7% and 85%, 1,024 cycles
  a codeword

Open items
----------

- Only the changed nets were to be routed again. The change routed 112 nets
  again in each revision, and the detailed router also changed the wires of
  17 other nets in A1 and 77 in B1, clock nets among them
  (``reports/8_final_changed_nets.txt``); sign-off counts 128 and 188 nets
  rerouted. All of it lies on M1 to M7, and sign-off passed. The router has
  no setting here that holds the other nets' wires.
- After the change, 552 of A1's 1,313 queue registers and 331 of B1's have
  no spare AO21 left within 24 um, and the change took clusters up to 34 um
  (A1) and 36 um (B1) from a lane (ICC design review, M4). No check bounds
  that distance for a revision.
- ``ID`` reads the same in A1 as in A0 and in B1 as in B0, so firmware can
  tell them apart only by the LLRs.
- A metal-only change that uses a spare flop has not been made (ICC design
  review, case S5).
- The open items of release 1.1 below stand for all four variants.

Rebuilding
----------

From a clean checkout, with the tools listed in the README on the path::

    ln -s /some/scratch/folder build      # optional, keeps the build off the checkout
    make -j 2 signoff THREADS=8 B0_THREADS=8 SIGNOFF_ARGS=--record
    signoff run signoff/icc.toml --release
    signoff run signoff/icc_b0.toml --release
    signoff run signoff/icc_a1.toml --release
    signoff run signoff/icc_b1.toml --release

``make signoff`` builds A0 into ``build/icc`` and B0 into ``build/b0``, each
to GDS with its ECO, then A1 into ``build/a1`` and B1 into ``build/b1`` from
those final databases, writes the hand-off views, runs the project's own
checks and then ``signoff run`` on the four configurations. Sign-off takes
``--record`` and ``--release`` in separate runs. B0's stages and B1's run
with ``B0_THREADS``. B0's detailed route waits for A0's last ECO round, A1's
change for B0's final database and B1's for A1's GDS, so that no two
detailed routes share the machine's memory. ``THREADS`` and ``B0_THREADS``
are part of every stage's command, and the release runs r09 to r14 used 8
for both. ``make metal-signoff`` builds and signs off A1 and B1 alone, on
the bases' databases in the same build. The views of each variant are:

.. list-table::
   :header-rows: 1

   * - View
     - A0
     - B0
     - A1
     - B1
   * - GDS
     - ``build/icc/8_final.gds``
     - ``build/b0/8_final.gds``
     - ``build/a1/8_final.gds``
     - ``build/b1/8_final.gds``
   * - synthesized netlist (A0, B0 with the spare cells; A1, B1 the patched
       RTL's, the reference of equivalence)
     - ``build/icc/1_synth.v``
     - ``build/b0/1_synth.v``
     - ``build/a1/1_synth.v``
     - ``build/b1/1_synth.v``
   * - final netlist, LEF, Liberty (SS, TT, FF), SPEF (SS, TT, FF), SDCs
     - ``build/icc/views/``
     - ``build/b0/views/``
     - ``build/a1/views/``
     - ``build/b1/views/``

None of them is committed. The run records list each file with its size and
SHA-256: r14 those of release 1.2 (A0 and B0 as in r13), r13 those of
release 1.1, r12 those of release 1.0.1, r09 to r11 earlier ones.

Release 1.1, the base
---------------------

Release 1.1 handed off two variants of ICC in one outline, A0 and B0, at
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
~~~~~~~~~~~~~~~~~~~~~~~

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

Figures
~~~~~~~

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
~~~~~~~~~~

- B0's static IR drop rose from 2.66% to 2.86% of the 3% limit, at the
  same average drop; B0's M6 over the coefficient macros is full in 4.98%
  of the gcells after global route, against the global-route stage's bound
  of 5%. Neither cause was traced beyond what r13's record gives.
- A metal-only change that uses a spare flop was not tried (ICC design
  review, case S5). Release 1.2's change uses spare gates at the output
  queue's write (section 