ICC release 1.0
===============

Release 1.0 hands off two variants of ICC in one outline, built in one clone
of this repository by ``make -j 2 signoff`` (run r09). It was declared at commit 6ca1954, where ``signoff run --release`` gave SIGNOFF PASS for A0 and for B0.

.. warning::

   Release 1.0 rests on r09's build alone, and it does not rebuild. A clean
   rebuild of 14b85ab (documents only changed since 6ca1954), with an empty
   ``build/`` and ``make -j 2 signoff SIGNOFF_ARGS=--release`` at 8 threads,
   stopped after 1 h 55 min in A0's global-route stage: after repair, setup
   was -32.8 ps at SS (TNS -74.1 ps) and 13 gcells were congested (capacity
   6, usage 7), eleven of them in one gcell row over the coefficient macro
   ``u_coef.u_sram_lateral``, where r09's build of the same stage had ended
   at +19.1 ps with none.

   Run r10 then rebuilt both variants from a fresh clone of 2a6975d in one
   uninterrupted make: A0 passed, B0 missed setup at SS by 10.7 ps. Run r11
   made the ECO's setup passes resize only (pin swaps had left the wires
   that the ECO read back without the swapped pins) and added two ECO rounds
   that extract and time the round before, and rebuilt both variants from a
   fresh clone of 271df01 in one uninterrupted
   ``make -j 2 signoff SIGNOFF_ARGS=--record``. A0 passed with ``--record``
   and with ``--release``, its layout byte for byte r10's. B0 met every
   check (setup +27.3 ps, hold +7.4 ps) and failed sign-off on one item: the
   commit's ``signoff/pending`` still held the row of r10's setup miss, and
   sign-off fails a row under which nothing fails. The row is removed at
   a3a1234. Release 1.0.1 is not declared until one uninterrupted
   ``make signoff`` from a clean checkout passes with ``--release`` for
   both variants; ``signoff/pending`` carries ``release-rebuild``.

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

Both from run r09 (a fresh clone with an empty build; the steps and commits
are listed in the run record).

A0, sign-off with ``--release`` passed at 61d738c and again at 6ca1954; the
figures, netlists and views equal r07's and r08's:

- setup +14.9 ps at SS, hold +0.7 ps at FF, in func and shift
- port skew 27.3 ps against the 47.2-ps window, clock-pin slew 35.1 ps at TT
- 67.7 mW, static IR drop 2.62% (16.5 mV) from the chip grid's feed points
- 61,504 placed cells, 52.9% utilization, SLVT 10.3%, die 47,344.6 um²
- no router marker, DRC deck clean, LVS passed
- coverage 98.7% of lines and 98.6% of branches, mutants 90% and 85%

B0, sign-off with ``--record`` passed at 7ce26a6 (rows committed at 6ca1954),
then ``--release`` at 6ca1954:

- setup +25.7 ps at SS, hold +5.1 ps at FF, in func and shift
- port skew 23.0 ps against the 47.2-ps window, clock-pin slew 36.5 ps at TT
- 68.6 mW, static IR drop 2.65% (16.7 mV)
- 64,525 placed cells, 55.4% utilization, SLVT 10.5%, in A0's outline and
  pins (frozen check: no change)
- no router marker, DRC deck clean, LVS passed
- coverage 100% and 100%, mutants 86.7% and 85%, 1,024 cycles a codeword

Open items
----------

- The flow does not yet repeat bit for bit in every file: two builds of one
  commit give equal checkpoints up to the clock tree and equal step digests
  through global route, but global-route databases that differ in the
  masters' pin-access data. From two such databases A0's detailed route,
  ECO, final database, DEF and netlist came out equal in r10 and r11, and
  two builds of 271df01 gave B0 one final DEF and netlist, and one GDS
  when written without time stamps (r11, second clone). The
  GDS files differ in KLayout's date fields (none written from 8c463ad on),
  the SPEF files in their ``*DATE`` line.
- B0's ECO changed during r09 and its first ECO was stopped; the closing
  make found all stages up to date by content (r09).
- In r11 A0's hold at FF is +5.3 ps and setup +7.6 ps (r09: +0.7 ps and
  +14.9 ps); B0's are +7.4 ps and +27.3 ps.
- The macro's Liberty is typical only, so the paths into and out of the
  macros, the power and the IR drop are estimates.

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
last ECO round so that the two detailed routes never share the machine's memory. ``THREADS`` and ``B0_THREADS`` are part of every stage's
command, and the release runs r09, r10 and r11 used 8 for both. The views of each variant are:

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

None of them is committed. The run records (r09, and r10 for A0's rebuild)
list each file with its size and SHA-256; r11 lists both variants' views of 271df01.
