ICC release 1.0
===============

Release 1.0 is to hand off two variants of ICC in one outline, built from one
commit of this repository by ``make -j 2 signoff``. It is not declared yet:
A0 signs off with ``--release``, and B0 has not signed off (run r08). Both are flat in ASAP7 at
1.06 GHz with 18 ``fakeram_256x128`` macros, in the frozen L-shaped outline of
266.49 x 177.66 um, with the same pins and pin order.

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

A0, from run r08 at commit e478f27 (``make -j 2 signoff SIGNOFF_ARGS=--release``
from a fresh clone, SIGNOFF PASS with ``--release``; the same figures as r07):

- setup +14.9 ps at SS, hold +0.7 ps at FF, in func and shift
- port skew 27.3 ps against the 47.2-ps window, clock-pin slew 35.1 ps at TT
- 67.7 mW, static IR drop 2.62% (16.5 mV) from the chip grid's feed points
- 61,504 placed cells, 52.9% utilization, SLVT 10.3%, die 47,344.6 um²
- no router marker, DRC deck clean, LVS passed
- coverage 98.7% of lines and 98.6% of branches, mutants 90% and 85%

B0, from its best final layout (attempt 3 in run r08, commit 04a845f), whose
sign-off passed every check but one item:

- setup +25.4 ps at SS, hold +3.1 ps at FF
- clock-pin slew at TT 65.6 ps on one register of 6,042, against 60 (the miss)
- 68.7 mW, static IR drop 2.65% (16.7 mV)
- 64,523 placed cells, 55.4% utilization, SLVT 10.5%, in A0's outline and pins
- no router marker, DRC deck clean, LVS passed
- coverage 100% and 100%, mutants 86.7% and 85%, 1,024 cycles a codeword

Open items
----------

- B0's clock-pin slew miss. The ECO's fix for it, run on the release run's
  route, left setup at -0.16 ps on one endpoint, slew misses on one
  repair-buffered net that global route had left, and two metal-spacing
  markers, so a second ECO round, B0's sign-off and its ``--record`` and
  ``--release`` runs are open.
- B0's global-route stage does not fail on a slew miss that its repair
  leaves, and B0's detailed routes differed between two clones with the same
  stamps.
- A0's hold at FF at the macros' write-data pins is +0.7 ps.
- The macro's Liberty is typical only, so the paths into and out of the
  macros, the power and the IR drop are estimates.

Rebuilding
----------

From a clean checkout, with the tools listed in the README on the path::

    ln -s /some/scratch/folder build      # optional, keeps the build off the checkout
    make -j 2 signoff THREADS=8 B0_THREADS=6 SIGNOFF_ARGS=--record
    signoff run signoff/icc.toml --release
    signoff run signoff/icc_b0.toml --release

``make signoff`` builds A0 into ``build/icc`` and B0 into ``build/b0``, each
to GDS with its ECO, writes the hand-off views, runs the project's own checks
and then ``signoff run`` on ``signoff/icc.toml`` and ``signoff/icc_b0.toml``.
Sign-off takes ``--record`` and ``--release`` in separate runs.
B0's stages run with ``B0_THREADS``, and B0's detailed route waits for A0's
ECO so that the two detailed routes never share the machine's memory. ``THREADS`` and ``B0_THREADS`` are part of every stage's
command, and the release run used 8 and 6. The views of each variant are:

.. list-table::
   :header-rows: 1

   * - View
     - A0
     - B0
   * - GDS
     - ``build/icc/8_final.gds``
     - ``build/b0/8_final.gds``
   * - synthesized netlist
     - ``build/icc/1_synth.v``
     - ``build/b0/1_synth.v``
   * - final netlist, LEF, Liberty (SS, TT, FF), SPEF (SS, TT, FF), SDCs
     - ``build/icc/views/``
     - ``build/b0/views/``

None of them is committed. The release run record lists each file with its
size and SHA-256.
