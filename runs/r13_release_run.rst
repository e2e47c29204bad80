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

B0 in the release run
---------------------

``make`` built B0 from synthesis to views without a failure:

- global route: every step digest and every report of the stage equal to
  r13t's second build (the first round repaired to +20.6 ps setup and
  +11.3 ps hold, no second round), no congested gcell, 404 of the 8,120 M6
  gcells over the coefficient macros full (4.98%, bound 5%), 1,845 s;
- detailed route: no violation, 3,722 s on eight threads beside A0's two
  sign-off runs; the route log equals r13t's in every line but the thread,
  time and memory lines, and the database differs from r13t's in bytes
  (``ff6bdeaa...`` against ``8e7777a7...``);
- ECO, first round: setup pass +26.2 ps and hold pass +15.0 ps on the
  read-back wires, four ``pclk`` leaf buffers moved to their sinks' centre,
  no register moved to a nearer leaf, one net over the slew limit split,
  164 cells changed, 336 nets routed again, no marker, 1,990 s; the rounds
  7_2_eco and 7_3_eco found +25.8 ps and +6.0 ps on the extraction and
  passed the database on;
- final: 64,806 cells in the flow's summary, 8,132.5 um² of cells,
  utilization 56.1% (target 56.0%), SLVT 10.3%, no fill, no router marker;
  ``8_final.def``, the final netlist and the GDS are r13t's second build's
  byte for byte, although the route databases differ.

B0's own checks passed: the final floorplan check ("spare cells:
65 clusters of 17, farthest register 21.2 um from a cluster
(``g_lane[14].u_lane.llr_e5[1]``), reach 24.0 um"; utilization 56.1%
against 56.0%, macros at A0's places), the clock window (worst port
register 16.0 ps from the mean, none outside), the tree check on the final
database (worst clock-pin slew 33.7 ps at SS, at
``u_coef.u_sram_back.u_macro/clk``), the scan flush at three clock offsets
(8 chains, 1,528 edges) and the four-state run.
B0's ``--record`` sign-off then ended::

    PASS  frozen       3 of 3 items passed, 166 s
    PASS  slack        36 of 36 items passed, 1511 s
    PASS  clocks       16 of 16 items passed, 1774 s
    PASS  drc          3 of 3 items passed, 1950 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS icc_b0: 30 passed; not applicable: antenna, rebuilt, levels, record

It wrote B0's 18 figures to ``runs/signoff.csv``. The make ended at
12:40:31 with exit 0, 4 h 20 min 5 s after it started. The wrapper's ``--release``
run on the same build then ran from 12:40 to 13:10::

    signoff run signoff/icc_b0.toml --release -j 8 --out build/signoff/icc_b0_release
    ...
    PASS  slack        36 of 36 items passed, 571 s
    PASS  clocks       16 of 16 items passed, 1339 s
    PASS  drc          3 of 3 items passed, 1732 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS icc_b0: 31 passed; not applicable: antenna, rebuilt, levels

With A0's ``--release`` run above, release 1.1 is signed off at 7310e20.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - r12 (release 1.0.1)
     - r13
   * - setup at SS
     - +27.3 ps
     - +25.8 ps
   * - hold at FF
     - +7.4 ps
     - +6.0 ps
   * - port registers from the mean (window 47.2 ps, 1.1: 30 ps)
     - 26.4 ps
     - 16.0 ps
   * - clock-pin slew at TT (limit 60 ps, 1.1: 45 ps)
     - 41.5 ps
     - 17.3 ps
   * - synthesized, logic and placed cells
     - 56,033, 51,963, 64,897
     - 57,073, 52,808, 64,936 (1,105 spare cells, 1.7%)
   * - utilization, SLVT, cell area
     - 55.7%, 11.0%, 8,062.6 um2
     - 56.1%, 10.3%, 8,132.5 um2
   * - wire
     - 535.1 mm
     - 531.3 mm
   * - power, IR drop
     - 68.7 mW, 2.66% (16.7 mV) on VDD
     - 68.8 mW, 2.86% (18.0 mV) on VDD
   * - router markers, DRC deck, LVS, frozen outline and pins
     - 0, clean, passed, unchanged
     - 0, clean, passed, unchanged
   * - coverage, mutants
     - 100% and 100%, 86.7% and 85%
     - 100% and 100%, 86.7% and 85%

B0's setup and hold are 1.5 ps and 1.4 ps short of r12's, as in r13t. The
worst hold endpoint is a scan shift path, lane 15's
``combined_product_e4[10]`` QN straight into lane 0's ``back_coef_e3[4]``
SI, whose capture clock comes 24.7 ps later; the worst setup path runs from
history 1's ``select_e2`` to lane 13's ``back_coef_e3[3]``. The ECO repairs
setup and hold only where they are below zero, so it takes neither back up
to r12's figures; both meet their limits.

B0's hand-off views (size in bytes, SHA-256; the TT and FF SPEF equal the SS
one; the LEF equals A0's). The final DEF, the netlist, the GDS, the LEF and
the three Liberty views are r13t's second build's byte for byte::

    build/b0/8_final.gds                 89273218  1c86f29f1e9f741802fabdb09608ca8964b589c0c06026c6ef2b32642e0d1e79
    build/b0/8_final.def                 78369683  8130a1c03193eb2b1ad21574d0db1756e497142e8dde57f5f748fba5970a82da
    build/b0/1_synth.v                    7424955  07f15583d2f4a753e5e58bacf9204739be8c40ead3b8df49b55555dbcebb2a27
    build/b0/views/icc.v                  7668463  299ae073764d182fa923ef25539cd4ca2e75eb72fadb38590b517b78cc4be803
    build/b0/views/icc.lef                  78538  23b2523e7931294d25624893206efbda58992aadd4dbf16371bb2cfda8ea9965
    build/b0/views/icc_ss.lib              348661  549ff55c522cfd048f03c6b3f5966f4501a2e577fec94cd1b107f9be1d13c94f
    build/b0/views/icc_tt.lib              348250  2ee2c4c8b137be1848f1d19b610569cfc5c9280c5862d892d801762b19ce9872
    build/b0/views/icc_ff.lib              348001  8f1d5f271392320f1b8f81b20fc478b2b0791a9936a72a11227b58fc4aab2bf3
    build/b0/views/icc_ss.spef          105193382  cc0fb0dd5a6af4c029f3effccb823834f77dc7b2b410266089c00fc8374e31dc
    build/b0/views/icc_func.sdc              3549  d4d869ea36e2a789c9f513a28ea173c75c41bf3d868e54ab8b0ec8ad650e7677
    build/b0/views/icc_shift.sdc             2738  42f2e2a3fd07d745ff46c197d16e679224c1fbe57542b6226ad409898d2f8350

B0's small pictures have the SHA-256 of r13t's second build's, which
``pictures/r13t_b0_units.png`` and ``pictures/r13t_b0_congestion.png``
show:

.. image:: pictures/r13t_b0_units.png

.. image:: pictures/r13t_b0_congestion.png

Stage by stage
--------------

Wall time in seconds and the first 16 hex digits of each checkpoint's
SHA-256 (``reports/stage_times.txt``). "clone 2" compares with the second
clone of 7310e20, "r13t" with the trial's files where its build folder
still holds them (A0's trial, B0's second build). A ``.spef`` file carries
the time of its writing in its ``*DATE`` line, so its checksum differs
between any two builds; the ECO rounds' and the final stage's databases are
the first round's, passed on.

A0::

    stage                       s  checkpoint        clone 2                r13t
    1_synth.v                  37  720ec1c601c7769b  equal                  equal
    1_1_scan.v                 15  c5bd60b2c8d2f419  equal                  equal
    2_floorplan.odb             7  7eb0f3af2906cd4c  equal                  equal
    3_pdn.odb                  25  327a9026f632e794  equal                  equal
    4_1_gpl.odb               532  2777744a6c743d1a  equal                  equal
    4_2_scan.odb                4  ec972c72225520de  equal                  equal
    4_place.odb               126  6bc52bb47b6ef7c2  equal                  equal
    5_cts.odb                 183  67ea6dfcbc284f5a  equal                  equal
    6_groute.odb              985  23ed81cca5faf48a  397ae472...            397ae472...
    7_route.odb             3,029  e1c3a9ec8fcbb6c0  not built              equal
    7_route.spef               27  e3c4fd46e963ccc1  not built              ad9d74a2...
    7_1_eco.odb             1,996  9e95d1696a9eab86  not built              equal
    7_1_eco.spef               17  58af6e874362abad  not built              940e5fd9...
    7_2_eco.odb                63  9e95d1696a9eab86  not built              equal
    7_2_eco.spef               34  2a85f9a827d91eba  not built              6aa0c0bb...
    7_3_eco.odb                80  9e95d1696a9eab86  not built              equal
    8_final.odb                90  9e95d1696a9eab86  not built              equal
    8_final.gds                 6  8ead477c0a3f3977  not built              equal
    icc.lef                     5  23b2523e7931294d  not built              equal
    icc_ss.lib                 36  69e6d43d6ad02327  not built              equal
    icc_tt.lib                 40  f2e71239bacbf20b  not built              equal
    icc_ff.lib                 42  def77d08e82f97a3  not built              equal

B0::

    stage                       s  checkpoint        clone 2                r13t
    1_synth.v                  33  07f15583d2f4a753  equal                  equal
    1_1_scan.v                 18  df3e5b211372c62e  equal                  equal
    2_floorplan.odb            12  e39834f64b9c67b5  equal                  equal
    3_pdn.odb                  26  5d0da543ec123ad9  equal                  equal
    4_1_gpl.odb               498  bce9fd651b0d3ac9  equal                  equal
    4_2_scan.odb                5  75373e39be65c309  equal                  equal
    4_place.odb               113  73f984691f296e81  equal                  edd59a24...
    5_cts.odb                 189  94be041411891ccd  equal                  a8e9b976...
    6_groute.odb            1,845  c530586ebee34798  c9b16e7e...            8275e531...
    7_route.odb             3,722  ff6bdeaac3e398c4  not built              8e7777a7...
    7_route.spef               29  5329a2ca0174e5ad  not built              42b702ae...
    7_1_eco.odb             1,990  c4b5893ba5c1bfc8  not built              872a0ffc...
    7_1_eco.spef               19  941dc80af315b220  not built              d4803760...
    7_2_eco.odb                46  c4b5893ba5c1bfc8  not built              872a0ffc...
    7_2_eco.spef               18  fed1cc863897aca3  not built              92fe3e4d...
    7_3_eco.odb                48  c4b5893ba5c1bfc8  not built              872a0ffc...
    8_final.odb                90  c4b5893ba5c1bfc8  not built              872a0ffc...
    8_final.gds                 6  1c86f29f1e9f7418  not built              equal
    icc.lef                     5  23b2523e7931294d  not built              equal
    icc_ss.lib                 26  549ff55c522cfd04  not built              equal
    icc_tt.lib                 27  2ee2c4c8b137be18  not built              equal
    icc_ff.lib                 26  8f1d5f271392320f  not built              equal

The whole make took 4 h 20 min 5 s (08:20:26 to 12:40:31). A0's detailed route
and ECO took 1 h 27 min and B0's 1 h 37 min, one after the other, B0's
beside A0's two sign-off runs. The machine's used memory, sampled every
10 s from the start to the end of the wrapper, peaked at 37.2 GB at 11:08,
in B0's detailed route beside A0's two sign-off runs; the figure counts
every process on the machine.

What was read beside the run
----------------------------

Two figures of B0 that moved in release 1.1 were read further, in OpenROAD
runs of one thread on the final databases and in sign-off's IR reports,
without a change to the design.

M6 over the coefficient macros. The global-route stage counts the M6 gcells
over the pair whose tracks are all used. B0 has 404 of 8,120 full (4.98%)
against 202 (2.5%) in release 1.0.1, and nearly all of them over
``u_coef.u_sram_lateral`` (348 of 4,060, 8.6%, at 75.1% use; r12 146, 3.6%,
at 71.7%). On the routed databases, the M6 wire over that macro is 9,237 um
on 604 nets in this run's B0 against
8,504 um on 595 nets in r12's B0 (``flow/macro_m6_wires.py``, run by hand
on each final database): 109 bits of the macro's own read data
``coef_read_lateral`` cross it against 91 (+295 um), and nets with
generated names, from synthesis (``_N_``) and from the flow's buffering
(``netN``), add 332 um and 149 um. A0 has 9,122 um on 601 nets (r12: 8,948 um on 580). So the
extra use is the macro's own read data and logic nets that cross the macro
in release 1.1's placement; which change of the placement sends them across
was not traced.

Static IR drop. B0's worst VDD drop rose from 16.7 mV (2.66%) to
18.0 mV (2.86%), with the average drop the same, 13.4 mV. In both
releases the worst node is the supply pin of a last-level tree buffer
(BUFx12) at the east end of the rows at x 60.2 um, beside the macro column:
``clkbuf_6_13__f_clk`` at y 119.1 um in r12, ``clkbuf_6_12__f_clk`` at
y 113.1 um in r13 (as in r13t), among hold buffers in the same rows. The spot's rail
current is small; why it drops 1.3 mV more was not traced. VSS's worst drop
fell from 2.45% to 2.33%.

Pending rows
------------

``signoff/pending`` held no row at 7310e20: its last row (A0's wire length
against release 1.0.1's record) went in that commit, before the run, and
the run's ``--record`` sign-offs wrote both variants' rows anew. No item of
either variant failed.

Open items
----------

- The second clone of 7310e20 was built through global route only; no
  second detailed route, ECO or final stage of either variant was made at
  this commit. A0's final DEF, netlist and GDS are r13t's byte for byte.
- From global route on, the databases of two builds differ in bytes while
  step digests, logs, reports and (where compared) DEF and netlists agree.
  Which bytes, and why, was not traced beyond r10's finding.
- B0's setup and hold are 1.5 ps and 1.4 ps short of release 1.0.1's, its
  static IR drop and its M6 use over the coefficient macros rose; the reads
  above give where, not why.
- The run was made on an Intel Xeon with AVX-512, like r10 to r12, not on
  an AMD machine of the project's kind.
