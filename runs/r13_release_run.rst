r13: the release run of 7310e20
===============================

Release 1.1 adds spare cells to both variants and keeps the clock tree's
buffers among their loads (ICC design plan, section Spare cells and clock
leaves). Trial run r13t built both variants with the change in the working
build folder and signed them off, but over stages of earlier tries, so
neither trial layout was the committed scripts' layout byte for byte. This
run builds commit 7310e20 from a fresh clone with an empty build, in one
uninterrupted make, and signs off both variants with ``--release`` on that
build. A second fresh clone of the same commit was built beside it through
global route for the comparison of builds.

7310e20 differs from r13t's last commit for B0 (abb195b) in
``flow/eco.tcl`` and ``flow/backend.tcl`` (the ECO round's wire removal
moved, unchanged, into a procedure of ``flow/backend.tcl`` that
``flow/spare_eco.tcl`` shares), in files that no stage of the release build
reads (``flow/spare_eco.tcl``, ``flow/spare_example.mk``,
``flow/window_density.tcl``, ``eco/spare_example/``), in ``signoff/pending`` (its last row, A0's wire length
against release 1.0.1's record, went in 7310e20 itself, so that this run
writes its own rows) and in documents. A0's global placement command gained
``ICC_CORNER_SCREEN=100``, which lays nothing.

The machine is the one of r10 to r13t (15 cores, 47 GB, an Intel Xeon with
AVX-512).

The release run
---------------

A fresh clone of 7310e20, ``build/`` a link to an empty folder, then at
08:20:26 on 26 December ``make -j 2 signoff SIGNOFF_ARGS=--record``
(``THREADS`` and ``B0_THREADS`` at their default of 8, ``SIGNOFF_CORES`` at
8), started by a wrapper script that ran ``signoff run signoff/icc.toml
--release -j 7 --out build/signoff/icc_release`` once A0's ``--record``
sign-off had printed its verdict, and ``signoff run signoff/icc_b0.toml
--release -j 8 --out build/signoff/icc_b0_release`` once the make had
ended. Nothing was pulled into the clone, and no process of the make was
stopped or held. The make shared the machine with the second clone of this
commit (below), at CPU priority 19 from 08:20 to 09:06, and with OpenROAD
runs of one thread that read r12's and r13t's final databases for the M6
figures below.

The second clone
----------------

A second fresh clone of 7310e20, ``build/`` empty, ran ``make -j 2 groute
b0-groute`` at CPU priority 19 from 08:20:31 to 09:06:01, beside the first
clone's make (a memory guard would have ended it below 6 GB available; it
did not act). Compared with the first clone:

- every checkpoint from synthesis to the tree stage is byte for byte the
  first clone's, for both variants (``reports/stage_times.txt``);
- every step digest of the place, tree and global-route stages is equal
  (``4_place_digests.txt``, ``5_cts_digests.txt``,
  ``6_groute_digests.txt``), and so are the tree stage's clock-tree and
  summary reports and the global-route stage's slack, summary, electrical
  and macro-track reports;
- the global-route logs are equal but for the thread, time and memory lines;
- the ``6_groute.odb`` files differ in bytes, as between any two builds
  since r10: A0 ``23ed81cc...`` in the first clone and ``397ae472...`` in
  the second, B0 ``c530586e...`` and ``c9b16e7e...``.

Against the trial builds of r13t in the working build folder: A0's
checkpoints from synthesis to the tree stage, and A0's second-clone
global-route database, are r13t's byte for byte. B0's checkpoints from
synthesis to the scan stitch are r13t's second build's; its
``4_place.odb`` (``73f98469...`` in both clones) differs in bytes from
r13t's (``edd59a24...``, with the same stage stamp), and so do the later
databases built from it, while every step
digest of the place, tree and global-route stages and every report of
those stages equals r13t's. The trial's place stage read the same inputs
under the same command; which bytes differ was not traced.

A0 in the release run
---------------------

``make`` built A0 from synthesis to views without a failure. Every
checkpoint is the trial's (r13t) byte for byte where the trial's file is
still in its build folder, from synthesis to the final stage, although the
stages from the tree on ran under new stamps: ``flow/backend.tcl``, which
they all read, gained the wire-removal procedure that the ECO round now
calls in place of the same lines of its own. The global-placement stage's
new stamp (the command's ``ICC_CORNER_SCREEN=100``) gave r13t's database as
well:

- global route: no congested gcell, +21.8 ps setup and +14.5 ps hold after
  the first round, 3.4% of the M6 gcells over the coefficient macros full
  (279 of 8,120), 985 s;
- detailed route: no violation, 3,029 s on eight threads beside B0's global
  route; ``7_route.odb`` is r13t's (``e1c3a9ec...``);
- ECO, first round: setup pass +25.6 ps and hold pass +15.0 ps on the
  read-back wires, four ``pclk`` leaf buffers moved to their sinks' centre,
  126 cells changed, 266 nets routed again, no marker, 1,996 s;
  ``7_1_eco.odb`` is r13t's (``9e95d169...``); the rounds 7_2_eco and
  7_3_eco found +25.5 ps and +14.9 ps on the extraction and passed the
  database on;
- final: 61,122 cells in the flow's summary (sign-off counts 61,252 with
  the 130 spare ties), 7,743.6 um² of cells, utilization 53.5%, SLVT 10.4%,
  no fill, no router marker; ``8_final.def``, the final netlist and the GDS
  are r13t's byte for byte.

A0's own checks passed: the floorplan check on the final database
("spare cells: 65 clusters of 17, farthest register 21.5 um from a cluster
(``g_lane[7].u_lane.base_e4[4]``), reach 24.0 um"), the clock window (worst
port register 16.5 ps from the mean, window 47.2 ps, none outside), the
scan flush at three clock offsets (8 chains, 1,444 edges) and the tree
check on the final database (worst clock-pin slew 33.3 ps at SS, at
``u_coef.u_sram_back.u_macro/clk``). The four-state run and the macro
activity counts (11 runs), which read the RTL, passed at the make's start. A0's ``--record`` sign-off ended at
11:01::

    SIGNOFF PASS icc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

It wrote A0's 18 figures to ``runs/signoff.csv`` (committed with this
record; the file is written by sign-off's ``--record``). Then::

    signoff run signoff/icc.toml --release -j 7 --out build/signoff/icc_release
    ...
    PASS  slack        36 of 36 items passed, 838 s
    PASS  clocks       16 of 16 items passed, 1050 s
    PASS  drc          3 of 3 items passed, 1219 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS icc: 30 passed; not applicable: frozen, antenna, rebuilt, levels

which ended at 11:27.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - r12 (release 1.0.1)
     - r13 (equal to r13t)
   * - setup at SS
     - +7.6 ps
     - +25.5 ps
   * - hold at FF
     - +5.3 ps
     - +14.8 ps
   * - port registers from the mean (window 47.2 ps, 1.1: 30 ps)
     - 37.5 ps
     - 16.5 ps
   * - clock-pin slew at TT (limit 60 ps, 1.1: 45 ps)
     - 54.3 ps
     - 20.8 ps
   * - synthesized, logic and placed cells
     - 54,197, 49,601, 61,219
     - 55,237, 50,446, 61,252 (1,105 spare cells, 1.8%)
   * - utilization, SLVT, cell area
     - 52.5%, 10.3%, 7,604.2 um2
     - 53.5%, 10.4%, 7,743.6 um2 (7,521.3 um2 in sign-off's count)
   * - wire
     - 486.6 mm
     - 498.2 mm
   * - power, IR drop
     - 67.5 mW, 2.65% (16.7 mV) on VDD
     - 67.6 mW, 2.66% (16.7 mV) on VDD
   * - router markers, DRC deck, LVS
     - 0, clean, passed
     - 0, clean, passed

A0's hand-off views (size in bytes, SHA-256; the TT and FF SPEF equal the
SS one). The final DEF, the netlist, the GDS, the LEF and the three Liberty
views are r13t's byte for byte::

    build/icc/8_final.gds                86149350  8ead477c0a3f39772b92addfdb27dfee097bb9eda8e9be900e40273f6dd6e0df
    build/icc/8_final.def                75825381  87c865ed1a44e8e938d3d61f172cc4f7b7dea002d03b6d5bcfd3a3c72b378bbf
    build/icc/1_synth.v                   7234113  720ec1c601c7769b0232fac2b98c5e29beb5ca7a17a6bb90528e8c8e0c965097
    build/icc/views/icc.v                 7313682  205d950ee8df011fc86137c1ca33f1245866585c373bb47880611c8a94d14c66
    build/icc/views/icc.lef                 78538  23b2523e7931294d25624893206efbda58992aadd4dbf16371bb2cfda8ea9965
    build/icc/views/icc_ss.lib             302435  69e6d43d6ad02327578f4ebaf291683fdd08499258fa62f7f7154acd6129c323
    build/icc/views/icc_tt.lib             302054  f2e71239bacbf20b20dd9b2c601df4daff615da71c08d28b0a86786d91309ce0
    build/icc/views/icc_ff.lib             301815  def77d08e82f97a35abccc79233a9d2f06f498877fd73d00b64f5dec463fa1a0
    build/icc/views/icc_ss.spef         101143036  47c62af154a48e8bc108008fb6aa8cfbcc36aac4ca7864f1bda7fb31f8d4419d
    build/icc/views/icc_func.sdc             3549  d4d869ea36e2a789c9f513a28ea173c75c41bf3d868e54ab8b0ec8ad650e7677
    build/icc/views/icc_shift.sdc            2738  42f2e2a3fd07d745ff46c197d16e679224c1fbe57542b6226ad409898d2f8350

A0's small pictures (``reports/8_final_units_small.png``,
``reports/8_final_congestion_small.png``) have the SHA-256 of r13t's, which
``pictures/r13t_a0_units.png`` and ``pictures/r13t_a0_congestion.png``
show:

.. image:: pictures/r13t_a0_units.png

.. image:: pictures/r13t_a0_congestion.png
