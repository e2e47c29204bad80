ICC release 1.0.1
=================

Release 1.0.1 hands off two variants of ICC in one outline, A0 and B0, at
commit 800c15d. It rests on run r12: a fresh clone of 800c15d with an empty
``build/`` ran one uninterrupted ``make -j 2 signoff SIGNOFF_ARGS=--record``
(``THREADS`` and ``B0_THREADS`` 8), in which sign-off gave SIGNOFF PASS for
A0 (29 passed) and B0 (30 passed), and ``signoff run --release`` on that
build then gave SIGNOFF PASS for A0 (30 passed) and B0 (31 passed). Nothing
was pulled into the clone, and no stage was stopped, held or built outside
the make.

Both layouts are those of run r11 (271df01), whose stage inputs equal
800c15d's but for the GDS writer: the same final DEF and netlist, byte for
byte, and the same GDS once both are written without time stamps. A
second fresh clone of 800c15d built A0 again to a byte-identical final
netlist, DEF and GDS; B0's second build is r11's second clone, with the same
three files.

Release 1.0 (commit 6ca1954, run r09) is superseded: it rested on one build
put together at three commits, and a clean rebuild of it stopped in A0's
global route (setup -32.8 ps and 13 congested gcells over the coefficient
macro ``u_coef.u_sram_lateral``). Runs r10 and r11 found and removed the
causes (the tree stage's cell mirroring in a process of its own, room for
M6 over the macros with the global-route stage holding it, and an ECO whose
setup passes keep every pin of the wires that they read back, with rounds
that extract and repair again).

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

From run r12 (runs/r12_release_run.rst), sign-off's figures.

A0:

- setup +7.6 ps at SS, hold +5.3 ps at FF, in func and shift
- port skew 37.5 ps against the 47.2-ps window, clock-pin slew 54.3 ps at TT
- 67.5 mW, static IR drop 2.65% (16.7 mV) from the chip grid's feed points
- 61,219 placed cells, 52.5% utilization, SLVT 10.3%, die 47,344.6 um²
- no router marker, DRC deck clean, LVS passed
- coverage 98.7% of lines and 98.6% of branches, mutants 90% and 85%,
  1,024 cycles a codeword

B0:

- setup +27.3 ps at SS, hold +7.4 ps at FF, in func and shift
- port skew 26.4 ps against the 47.2-ps window, clock-pin slew 41.5 ps at TT
- 68.7 mW, static IR drop 2.66% (16.7 mV)
- 64,897 placed cells, 55.7% utilization, SLVT 11.0%, in A0's outline and
  pins (frozen check: no change)
- no router marker, DRC deck clean, LVS passed
- coverage 100% and 100%, mutants 86.7% and 85%, 1,024 cycles a codeword

Open items
----------

- The flow gives one layout but not one file at every stage: from global
  route on, two builds' databases differ in bytes (r10 traced the first to
  the masters' pin-access data), while their logs, reports, DEF and
  netlists agree. A0's final DEF and netlist are one file in r10, r11 and
  r12, B0's in both clones of r11 and in r12. The SPEF files differ between
  builds in their ``*DATE`` line.
- A0's clock-pin slew (54.3 ps at TT, limit 60) and port skew (37.5 ps,
  window 47.2 ps) have the least margin of its figures. r12's record reads
  their cause in the clock tree's last level before the leaves; nothing was
  changed for it.
- The release runs r10 to r12 were made on an Intel Xeon with AVX-512; no
  stage after the tree was compared with an AMD machine.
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
command, and the release runs r09 to r12 used 8 for both. The views of each variant are:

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

None of them is committed. The run records list each file with its size and
SHA-256: r12 those of release 1.0.1, r11 both variants' of 271df01, r09 and
r10 earlier ones.
