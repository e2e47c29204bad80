r14: the release run of 919c591
===============================

Release 1.2 hands off the metal revisions A1 and B1, whose LLR range is
symmetric, -7 to +7, made in metal alone on the spare cells of release
1.1's layouts (ICC design plan, section A1 and B1). Trial run r14t judged
the change on copies of r13's final databases and signed off both
revisions. This run builds commit 919c591 from a fresh clone with an empty
build: A0 and B0 from release 1.1's scripts, then the change on each final
database, and signs off all four configurations with ``--record`` and then
``--release`` on that build.

919c591 differs from r13's commit (7310e20) in the stages that A0 and B0
build only by the make fragments and scripts of the metal revisions, which
no A0 or B0 stage reads, and in ``flow/spare_eco.tcl``, which A0 and B0 do
not run. Every A0 and B0 stage ran under r13's stamps but for the ones
whose command or inputs changed; their checkpoints are listed below.

The machine is the one of r10 to r14t (15 cores, 47 GB, an Intel Xeon with
AVX-512). Sign-off is ``signoff`` 1.6d.

The release run
---------------

A fresh clone of 919c591, ``build/`` a link to an empty folder, then at
19:32:08 on 26 December ``make -j 2 signoff SIGNOFF_ARGS=--record``
(``THREADS`` and ``B0_THREADS`` at their default of 8, ``SIGNOFF_CORES`` at
8), started by a wrapper script that ran each configuration's ``signoff run
signoff/NAME.toml --release -j 7 --out build/signoff/NAME_release`` once
that configuration's ``--record`` verdict stood in the make's log. Nothing
was pulled into the clone. Beside the run, two OpenROAD runs of two threads
read A1's and B1's final databases for the changed paths
(``flow/change_slack.tcl``, ended 23:47 and 00:53), and ``make
a1-bench-on-a0`` (00:38 to 00:44) and ``make b1-bench-on-b0`` (00:49 to
01:02) ran sign-off's gate simulation on the base netlists on four cores
each, into ``build/signoff/a1-bench-on-a0`` and ``b1-bench-on-b0`` of the
same build (section Bench on the base netlists); nothing else ran on the
machine.

The make did not end as one run. At 00:00:44 the kernel's out-of-memory
killer ended B1's change stage (``7_4_spare.odb``), 24 minutes in, in the
first pass of its detailed route at 22.9 GB. Beside it ran A1's ``--record``
sign-off, which the make had started, and B0's ``--release`` sign-off, which
the wrapper had started, both in their timing checks; the machine's used
memory, sampled every 10 s, read 48.3 GB at 00:00:43. The make's
``A1_AFTER`` and ``B1_AFTER`` keep any two detailed routes apart, but not a
route from two sign-off runs, and r13's peak (37.2 GB) had been one route
beside two sign-off runs of the same variant at different stages. The make
then finished A1's sign-off and ended at 00:09:28 with the error of B1's
change stage::

    7_4_spare.odb failed, see build/b1/logs/7_4_spare.log
    make[1]: *** [flow/metal_eco.mk:25: spare-change] Error 1
    make: *** [flow/metal_eco.mk:88: b1] Error 2

The wrapper was stopped by its process id at 00:09, before it started any
further run. A
second wrapper started A1's ``--release`` at 00:09:49, waited for B0's
``--release`` to end, and then, at 00:19:05, ran a second make in the same build,
``make b1-signoff SIGNOFF_ARGS=--record``, which found every A0, B0 and A1
stage up to date and built and signed off B1; A1's ``--release`` was the
only sign-off beside B1's change stage. B1's ``--release`` started once
B1's ``--record`` sign-off had started (00:54:06), beside it. So A0, B0 and A1 come
from the one make, and B1 from the second make in the same build, started
at once after the first; B1's ``--release`` ran beside its ``--record`` run
rather than after it, and its ``record`` check compared B1's figures with
the rows that trial run r14t had written to ``runs/signoff.csv``.

A0 and B0 in the release run
----------------------------

The make built A0 and B0 from synthesis to views without a failure. Their
layouts are release 1.1's: the final DEFs equal r13's byte for byte
(A0 ``87c865ed...``, B0 ``8130a1c0...``), and so do the final netlists, the
GDS, the LEF and the three Liberty views of each. Every checkpoint from
synthesis to the tree stage is r13's byte for byte; from global route on
the databases differ in bytes, as between any two builds since r10 (A0's
``6_groute.odb`` is ``0431a0bd...`` here and ``23ed81cc...`` in r13), while
the final DEF and netlists agree.

- A0: global route 962 s, detailed route 3,067 s, ECO 1,998 s (the rounds
  7_2_eco and 7_3_eco passed the database on), final 111 s.
- B0: global route 1,812 s, detailed route 3,166 s beside A0's two sign-off
  runs, ECO 1,844 s (no second or third round), final 84 s.

The own checks passed as in r13: A0's floorplan check ("spare cells: 65
clusters of 17, farthest register 21.5 um from a cluster
(``g_lane[7].u_lane.base_e4[4]``), reach 24.0 um"), clock window (worst port
register 16.5 ps from the mean, none outside), tree check (33.3 ps at SS)
and scan flush (8 chains, 1,444 edges, three clock offsets); B0's (21.2 um,
16.0 ps, 33.7 ps, 1,528 edges); the four-state runs of all four variants
and A0's macro activity counts (11 runs) at the make's start.

Sign-off in the make::

    SIGNOFF PASS icc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS icc_b0: 30 passed; not applicable: antenna, rebuilt, levels, record

A0's ended at 22:05:55 and B0's at 23:42:18. Both wrote their 18 figures
to ``runs/signoff.csv`` with the values of the committed rows, so the file
did not change. Then, on the same build::

    signoff run signoff/icc.toml --release -j 7 --out build/signoff/icc_release
    PASS  slack        36 of 36 items passed, 594 s
    PASS  clocks       16 of 16 items passed, 951 s
    PASS  drc          3 of 3 items passed, 1162 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS icc: 30 passed; not applicable: frozen, antenna, rebuilt, levels

    signoff run signoff/icc_b0.toml --release -j 7 --out build/signoff/icc_b0_release
    PASS  frozen       3 of 3 items passed, 151 s
    PASS  slack        36 of 36 items passed, 1328 s
    PASS  clocks       16 of 16 items passed, 1604 s
    PASS  drc          3 of 3 items passed, 2117 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS icc_b0: 31 passed; not applicable: antenna, rebuilt, levels

which ended at 22:32:35 (A0) and 00:19:01 (B0). Every sign-off figure of A0 and
B0 is r13's: A0 setup +25.5 ps at SS, hold +14.8 ps at FF, 67.6 mW, static
IR drop 2.66%; B0 +25.8 ps, +6.0 ps, 68.8 mW, 2.86%.

A1 in the release run
---------------------

A1's change stage started at 23:02, when B0's final database stood, and
ran ``eco/symmetric_llr.tcl`` through ``flow/spare_eco.tcl`` on A0's
``8_final.odb``, in 1,719 s with a memory peak of 24.0 GB. The detailed
router's violations by iteration were 441, 33, 23, 1, 1 and 0, as in the
trial. A1's final DEF, final netlist, GDS, spares report
(``reports/7_4_spare_spares.txt``), changed-nets report
(``reports/8_final_changed_nets.txt``) and the picture of the changed metal
are r14t's byte for byte, and its extraction equals r14t's but for the
``*DATE`` line. The figures of r14t's record therefore hold for A1 as
built here: 38 spares in 10 clusters (16 NOR2, 10 AO21, 6 AOI21, 6 INV),
112 nets routed again and 17 other nets with new wires, 10 of them clock
nets. ``flow/change_slack.tcl`` on this build's final database and
extraction printed r14t's lines: the worst path through the change keeps
+357.4 ps of setup at SS (lane 9, bit 3, through ``spare_53``'s AOI21 and
INV) and +64.7 ps of hold at FF (lane 2, ``spare_61``), against +509.7 ps
and +42.3 ps from the E5 registers into the queue in A0.

.. image:: pictures/r14t_a1_change.png

A1's own checks (``make a1-check-final``) passed: floorplan check with the
spare-cell pattern (21.5 um), clock window (16.4 ps from the mean), tree
check (33.3 ps) and scan flush through A0's chains (1,444 edges, three
offsets). A1's ``--record`` sign-off ended at 00:09::

    PASS  frozen       9 of 9 items passed, 145 s
    PASS  slack        36 of 36 items passed, 845 s
    PASS  clocks       16 of 16 items passed, 1120 s
    PASS  drc          3 of 3 items passed, 1179 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS icc_a1: 30 passed; not applicable: antenna, rebuilt, levels, record

Every figure equals r14t's sign-off at 31bb39d, and the rows of
``runs/signoff.csv`` did not change. Then::

    signoff run signoff/icc_a1.toml --release -j 7 --out build/signoff/icc_a1_release
    PASS  frozen       9 of 9 items passed, 114 s
    PASS  slack        36 of 36 items passed, 614 s
    PASS  clocks       16 of 16 items passed, 985 s
    PASS  drc          3 of 3 items passed, 1105 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS icc_a1: 31 passed; not applicable: antenna, rebuilt, levels

which ended at 00:29:11, ten minutes into B1's change stage.

B1 in the release run
---------------------

B1's first change stage started at 23:36, when A1's GDS stood, and was
ended by the out-of-memory killer at 00:00:44 (section The release run);
the stage wrote no database, and its log stops in the router's first
optimization pass. The second make ran it again from 00:19 on B0's
``8_final.odb``, in 1,620 s with a memory peak of 24.3 GB, beside A1's
``--release`` run. The router's violations by iteration were 609, 52, 35,
17, 17 and 0, which the trial's log no longer held in full (it kept 609, 17,
17 and 0). B1's final DEF, final netlist, GDS, extraction (but for
``*DATE``), spares report, changed-nets report and picture of the changed
metal are r14t's byte for byte, so r14t's figures hold for B1 as built
here: 38 spares in 10 clusters of the same kinds as A1's, 112 nets routed
again and 77 other nets with new wires, 11 of them clock nets.
``flow/change_slack.tcl`` on this build's final database and extraction
printed r14t's lines: the worst path through the change keeps +249.1 ps of
setup at SS (lane 0, bit 2, through ``spare_22``'s NOR2 and AO21) and
+75.6 ps of hold at FF (lane 11, ``spare_21``), against +448.2 ps and
+44.0 ps from the E5 registers into the queue in B0.

.. image:: pictures/r14t_b1_change.png

B1's own checks (``make b1-check-final``) passed: floorplan check with the
outline frozen (21.2 um), clock window (15.9 ps from the mean), tree check
(33.7 ps) and scan flush through B0's chains (1,528 edges, three offsets).
B1's ``--record`` sign-off then ended at 01:26:39::

    PASS  frozen       9 of 9 items passed, 148 s
    PASS  slack        36 of 36 items passed, 1072 s
    PASS  clocks       16 of 16 items passed, 1609 s
    PASS  drc          3 of 3 items passed, 1939 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS icc_b1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every figure equals r14t's sign-off at 31bb39d, and the rows of
``runs/signoff.csv`` did not change.

Then, from 00:54:06 beside it::

    signoff run signoff/icc_b1.toml --release -j 7 --out build/signoff/icc_b1_release
    PASS  frozen       9 of 9 items passed, 142 s
    PASS  slack        36 of 36 items passed, 1424 s
    PASS  clocks       16 of 16 items passed, 1902 s
    PASS  drc          3 of 3 items passed, 1968 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS icc_b1: 30 passed; not applicable: antenna, rebuilt, levels, faults

which ended at 01:27:34. B1 lists no faults, as in r14t.

Bench on the base netlists
--------------------------

``make a1-bench-on-a0`` and ``make b1-bench-on-b0`` ran the revisions'
benches, with the final patches, on this build's base netlists (A0's and
B0's synthesized and final netlists, release 1.1's byte for byte): SIGNOFF
FAIL, as they must, with gatesim 2 of 22 items passed on A0 and 2 of 24 on
B0. Only ``test=reset +phase=sweep``, which makes no -8, passed. The first
mismatches are r14t's::

    fail synth/test=lanes: ... BENCH FAIL LLR mismatch stream 0 context 0 word 0 row 200 page 1 commit 0
      restart 1: expected 7f99eb990779a999, got 7f88eb880778a988 (expected/actual: lane0=-7/-8 lane1=-7/-8
      lane4=-7/-8 lane8=-7/-8 lane9=-7/-8 lane12=-7/-8 lane13=-7/-8)
    fail synth/test=lower: ... row 80 page 0 commit 1 restart 1: expected 79797999a997999d,
      got 78787888a887888d (B0)

Figures
-------

Sign-off's figures of the four configurations in this run (``--release``
runs; the ``--record`` runs gave the same).

.. list-table::
   :header-rows: 1

   * - Figure
     - A0
     - B0
     - A1
     - B1
   * - sign-off with ``--release``
     - PASS, 30 passed
     - PASS, 31 passed
     - PASS, 31 passed
     - PASS, 30 passed
   * - setup at SS
     - +25.5 ps
     - +25.8 ps
     - +25.8 ps
     - +26.0 ps
   * - hold at FF, func and shift
     - +14.8 ps
     - +6.0 ps
     - +14.9 ps
     - +5.9 ps
   * - power, static IR drop
     - 67.6 mW, 2.66% (16.7 mV)
     - 68.8 mW, 2.86% (18.0 mV)
     - 67.5 mW, 2.66% (16.7 mV)
     - 68.7 mW, 2.86% (18.0 mV)
   * - clock-pin slew at TT, port registers from the mean
     - 20.8 ps, 16.5 ps
     - 17.3 ps, 16.0 ps
     - 20.8 ps, 16.4 ps
     - 17.3 ps, 15.9 ps
   * - placed cells, wire
     - 61,252, 498.2 mm
     - 64,936, 531.3 mm
     - 61,252, 499.5 mm
     - 64,936, 533.1 mm
   * - frozen: cells added, removed, resized, moved; nets rerouted
     - not judged
     - outline and pins kept (B0 is a new layout in A0's outline)
     - 0, 0, 0, 0; 128
     - 0, 0, 0, 0; 188
   * - router markers, DRC deck, LVS
     - 0, clean, passed
     - 0, clean, passed
     - 0, clean, passed
     - 0, clean, passed
   * - lines and branches; mutants, all and control
     - 98.7%, 98.6%; 90%, 85%
     - 100%, 100%; 86.7%, 85%
     - 98.7%, 98.6%; 90%, 85%
     - 100%, 100%; 86.7%, 85%
   * - codeword cycles
     - 1,024
     - 1,024
     - 1,024
     - 1,024

Views
-----

Size in bytes and SHA-256. The TT and FF SPEF equal the SS one. The LEF is
the same file for all four. A0's and B0's files, the SDCs and the LEF are
r13's byte for byte but for the SPEF's ``*DATE`` line; A1's and B1's are
r14t's likewise::

    build/icc/8_final.gds                86149350  8ead477c0a3f39772b92addfdb27dfee097bb9eda8e9be900e40273f6dd6e0df
    build/icc/8_final.def                75825381  87c865ed1a44e8e938d3d61f172cc4f7b7dea002d03b6d5bcfd3a3c72b378bbf
    build/icc/1_synth.v                   7234113  720ec1c601c7769b0232fac2b98c5e29beb5ca7a17a6bb90528e8c8e0c965097
    build/icc/views/icc.v                 7313682  205d950ee8df011fc86137c1ca33f1245866585c373bb47880611c8a94d14c66
    build/icc/views/icc.lef                 78538  23b2523e7931294d25624893206efbda58992aadd4dbf16371bb2cfda8ea9965
    build/icc/views/icc_ss.lib             302435  69e6d43d6ad02327578f4ebaf291683fdd08499258fa62f7f7154acd6129c323
    build/icc/views/icc_tt.lib             302054  f2e71239bacbf20b20dd9b2c601df4daff615da71c08d28b0a86786d91309ce0
    build/icc/views/icc_ff.lib             301815  def77d08e82f97a35abccc79233a9d2f06f498877fd73d00b64f5dec463fa1a0
    build/icc/views/icc_ss.spef         101143036  3f3e271d60af4f9667a19f5ae3f00c3cc3990a4f67be4dd7842490ce196459b7
    build/icc/views/icc_func.sdc             3549  d4d869ea36e2a789c9f513a28ea173c75c41bf3d868e54ab8b0ec8ad650e7677
    build/icc/views/icc_shift.sdc            2738  42f2e2a3fd07d745ff46c197d16e679224c1fbe57542b6226ad409898d2f8350
    build/b0/8_final.gds                 89273218  1c86f29f1e9f741802fabdb09608ca8964b589c0c06026c6ef2b32642e0d1e79
    build/b0/8_final.def                 78369683  8130a1c03193eb2b1ad21574d0db1756e497142e8dde57f5f748fba5970a82da
    build/b0/1_synth.v                    7424955  07f15583d2f4a753e5e58bacf9204739be8c40ead3b8df49b55555dbcebb2a27
    build/b0/views/icc.v                  7668463  299ae073764d182fa923ef25539cd4ca2e75eb72fadb38590b517b78cc4be803
    build/b0/views/icc.lef                  78538  23b2523e7931294d25624893206efbda58992aadd4dbf16371bb2cfda8ea9965
    build/b0/views/icc_ss.lib              348661  549ff55c522cfd048f03c6b3f5966f4501a2e577fec94cd1b107f9be1d13c94f
    build/b0/views/icc_tt.lib              348250  2ee2c4c8b137be1848f1d19b610569cfc5c9280c5862d892d801762b19ce9872
    build/b0/views/icc_ff.lib              348001  8f1d5f271392320f1b8f81b20fc478b2b0791a9936a72a11227b58fc4aab2bf3
    build/b0/views/icc_ss.spef          105193382  1efa8c5e4d26de49399714734cef3ecf45f1518082b3beb143f0155f18691dab
    build/b0/views/icc_func.sdc              3549  d4d869ea36e2a789c9f513a28ea173c75c41bf3d868e54ab8b0ec8ad650e7677
    build/b0/views/icc_shift.sdc             2738  42f2e2a3fd07d745ff46c197d16e679224c1fbe57542b6226ad409898d2f8350
    build/a1/8_final.gds                 86283548  506316112995328d8a2b8bc359c2ff64bb104f8b1188549b6c4b9f9921ff8e81
    build/a1/8_final.def                 75923808  33b8a13af9222a44bc52eb34d594479b173ac4bad4f0fb1e5ab358a34e9df194
    build/a1/1_synth.v                    7224739  417a48137e3d380fe4daf96ce7b156afca43d8a86756d7f876dabd8567c595c8
    build/a1/views/icc.v                  7316198  0b6c0bd96323af9460353fd7453c7d8ece9ad9aaa3913ba7aac9ed7e8d833ea8
    build/a1/views/icc.lef                  78538  23b2523e7931294d25624893206efbda58992aadd4dbf16371bb2cfda8ea9965
    build/a1/views/icc_ss.lib              302429  ad6da538de68a1f0b48901bd63c98aae215449f12efd3f6631eb3da9b9b49ff9
    build/a1/views/icc_tt.lib              302052  59a7576b587a4fe9fdfe883a2e0f801141e2baed5f63df905929132259add31b
    build/a1/views/icc_ff.lib              301814  dcff185d071a554302a9c25566df260ca95d71e33f6b2e89a4e9ef78f26b8b87
    build/a1/views/icc_ss.spef          101412800  b5d6285197f18047d1e10b78bb62784fce04921c2bba2d241869cbbf5a80b1e7
    build/a1/views/icc_func.sdc              3549  d4d869ea36e2a789c9f513a28ea173c75c41bf3d868e54ab8b0ec8ad650e7677
    build/a1/views/icc_shift.sdc             2738  42f2e2a3fd07d745ff46c197d16e679224c1fbe57542b6226ad409898d2f8350
    build/b1/8_final.gds                 89423200  677fd1151412cd12bdcc7b1d6f1180c022a93d359e8c2813fa181b912f8f85a6
    build/b1/8_final.def                 78479257  e3fd9fa29fbaea9cc9eeb59a33bd99ec1af49b0581b9b4ba5183e0970e0abc6b
    build/b1/1_synth.v                    7405106  44b86677abdd9488cddba2940ce6041063c816fdcd82a0b09e6c5e468b75220a
    build/b1/views/icc.v                  7670946  e02d22748e3ca6c9df75708fb2b062d2479dff739b253dad0c536ef2d35a06df
    build/b1/views/icc.lef                  78538  23b2523e7931294d25624893206efbda58992aadd4dbf16371bb2cfda8ea9965
    build/b1/views/icc_ss.lib              348661  d8ffce373e81af291911f7f69a80c210759a69fcac809fd6a585fab1415f717f
    build/b1/views/icc_tt.lib              348250  5ff7f14cbf7160ac099569f8e75cf36c2828db40f4f5ed00e7f4fb44a349acd0
    build/b1/views/icc_ff.lib              347999  7944f82a22c09d4e5d45b0eb9fe3a417794fc835f5da0ca5d66f930e534755e2
    build/b1/views/icc_ss.spef          105469220  395d9315b2d612ad2a09bea6351d12816f28b5329a214d55092942ca7062df4c
    build/b1/views/icc_func.sdc              3549  d4d869ea36e2a789c9f513a28ea173c75c41bf3d868e54ab8b0ec8ad650e7677
    build/b1/views/icc_shift.sdc             2738  42f2e2a3fd07d745ff46c197d16e679224c1fbe57542b6226ad409898d2f8350

Stage by stage
--------------

Wall time in seconds and the first 16 hex digits of each checkpoint's
SHA-256 (``reports/stage_times.txt``), against r13 for A0 and B0 and r14t
for A1 and B1. The ECO rounds' and the final stage's databases are the
first round's, passed on; a revision's ``8_final.odb`` is its change
stage's. A ``.spef`` file carries the time of its writing.

A0 (r13: release 1.1)::

    stage                           s  checkpoint        r13
    1_synth.v                      52  720ec1c601c7769b  equal
    1_1_scan.v                     24  c5bd60b2c8d2f419  equal
    2_floorplan.odb                14  7eb0f3af2906cd4c  equal
    3_pdn.odb                      59  327a9026f632e794  equal
    4_1_gpl.odb                   480  2777744a6c743d1a  equal
    4_2_scan.odb                    4  ec972c72225520de  equal
    4_place.odb                   123  6bc52bb47b6ef7c2  equal
    5_cts.odb                     199  67ea6dfcbc284f5a  equal
    6_groute.odb                  962  0431a0bdd12aef97  23ed81cc...
    7_route.odb                 3,067  3c7e1abc120bd685  e1c3a9ec...
    7_route.spef                   18  44fa4e3897e4f6b9  e3c4fd46...
    7_1_eco.odb                 1,998  0f30d22a52d2ee56  9e95d169...
    7_1_eco.spef                   26  0e756815c778f632  58af6e87...
    7_2_eco.odb                    51  0f30d22a52d2ee56  9e95d169...
    7_2_eco.spef                   18  b2b057e13aa12ca4  2a85f9a8...
    7_3_eco.odb                    53  0f30d22a52d2ee56  9e95d169...
    8_final.odb                   111  0f30d22a52d2ee56  9e95d169...
    8_final.gds                     7  8ead477c0a3f3977  equal
    icc.lef                         5  23b2523e7931294d  equal
    icc_ss.lib                     30  69e6d43d6ad02327  equal
    icc_tt.lib                     36  f2e71239bacbf20b  equal
    icc_ff.lib                     40  def77d08e82f97a3  equal
    8_final_pictures.npz           12  59becdf90ebf951f  equal
    8_final_path_classes.txt        0  63c2d3d0cdcf749a  equal
    8_final_units.png               3  a981d1a487c4e857  equal
    8_final_congestion.png          4  25048056468d572f  equal

B0 (r13)::

    stage                           s  checkpoint        r13
    1_synth.v                      48  07f15583d2f4a753  equal
    1_1_scan.v                     46  df3e5b211372c62e  equal
    2_floorplan.odb                25  e39834f64b9c67b5  equal
    3_pdn.odb                      45  5d0da543ec123ad9  equal
    4_1_gpl.odb                   447  bce9fd651b0d3ac9  equal
    4_2_scan.odb                    4  75373e39be65c309  equal
    4_place.odb                   108  73f984691f296e81  equal
    5_cts.odb                     198  94be041411891ccd  equal
    6_groute.odb                1,812  1500baa002aec499  c530586e...
    7_route.odb                 3,166  48fb117aaa461d81  ff6bdeaa...
    7_route.spef                   32  20d04ec5bf40f8fa  5329a2ca...
    7_1_eco.odb                 1,844  1f5a67485fcffbbb  c4b5893b...
    7_1_eco.spef                   23  4ca16f89ae0a4bca  941dc80a...
    7_2_eco.odb                    76  1f5a67485fcffbbb  c4b5893b...
    7_2_eco.spef                   25  fc9c494ddea60b16  fed1cc86...
    7_3_eco.odb                    65  1f5a67485fcffbbb  c4b5893b...
    8_final.odb                    84  1f5a67485fcffbbb  c4b5893b...
    8_final.gds                     6  1c86f29f1e9f7418  equal
    icc.lef                         5  23b2523e7931294d  equal
    icc_ss.lib                     28  549ff55c522cfd04  equal
    icc_tt.lib                     27  2ee2c4c8b137be18  equal
    icc_ff.lib                     27  8f1d5f271392320f  equal
    8_final_pictures.npz           11  0e6e99ced7dd2153  equal
    8_final_units.png               2  5bc84a00ae100226  equal
    8_final_congestion.png          3  e5c5e6fa4db43918  equal
    8_final_path_classes.txt        0  ab0309b77e7c10c8  equal

A1 (r14t: the trial)::

    stage                           s  checkpoint        r14t
    1_synth.v                      37  417a48137e3d380f  equal
    7_4_spare.odb               1,719  ffe5b1194a26acb2  08ae166b...
    8_final.odb                   124  ffe5b1194a26acb2  08ae166b...
    8_final.gds                     8  506316112995328d  equal
    icc.lef                         6  23b2523e7931294d  equal
    icc_ss.lib                     44  ad6da538de68a1f0  equal
    icc_tt.lib                     34  59a7576b587a4fe9  equal
    icc_ff.lib                     27  dcff185d071a5543  equal
    8_final_pictures.npz           12  98444b991742a888  equal
    8_final_units.png               2  c88fac63a848d18d  deed902c...
    8_final_congestion.png          4  571380bf9482a4db  c05c86b0...
    8_final_change.png             55  9e0e2b91c266d093  not kept
    8_final_path_classes.txt        0  0b631acf31fc533d  equal
    8_final_changed_nets.txt        1  184b874c6c1be97f  not kept

B1 (r14t; its ``7_4_spare.odb`` entry remains in the trial's stage list, though the file was removed)::

    stage                           s  checkpoint        r14t
    1_synth.v                      37  44b86677abdd9488  equal
    7_4_spare.odb               1,620  fbcac356ef5896ad  7d5b8932...
    8_final.odb                    99  fbcac356ef5896ad  7d5b8932...
    8_final.gds                     7  677fd1151412cd12  equal
    icc.lef                         4  23b2523e7931294d  equal
    icc_ss.lib                     28  d8ffce373e81af29  equal
    icc_tt.lib                     29  5ff7f14cbf7160ac  equal
    icc_ff.lib                     27  7944f82a22c09d4e  equal
    8_final_pictures.npz           11  78d575d8cdcba8fe  equal
    8_final_units.png               2  99778689b6ea0c52  equal
    8_final_congestion.png          3  144ad77cbfebe907  equal
    8_final_change.png             54  4d0a58bd5b745ec0  equal
    8_final_path_classes.txt        0  dd9d24e1699e0b7a  not kept
    8_final_changed_nets.txt        1  ce7798d2f06d832c  not kept

A1's unit and congestion pictures differ from the trial's files, which
were drawn under another command (the trial's stamps differ), from the same
picture data (``8_final_pictures.npz`` is equal).

The first make took 4 h 37 min 20 s (19:32:08 to 00:09:28), and ended with
B1's error. The second took 1 h 7 min 42 s (00:19:05 to 01:26:47), and the last
``--release`` run, B1's, ended at 01:27:34. The machine's used memory, sampled every 10 s, peaked at
48.3 GB at 00:00:43, which ended B1's first change stage; in the second
part of the run it peaked at 29.4 GB at 00:27:42, in B1's change stage
beside A1's ``--release`` run.

Pending rows
------------

``signoff/pending`` held no row at 919c591, and no item of any
configuration failed.

Open items
----------

- B1's first change stage was ended by the out-of-memory killer, and B1 was
  built and signed off by a second make in the same build. The make keeps
  detailed routes apart but not a route from sign-off runs; the release
  procedure starts no ``--release`` run beside a change stage's route.
- B1's ``--release`` ran beside its ``--record`` run, so its ``record``
  check compared with r14t's rows, which the ``--record`` run then wrote
  again with the same values.
- Deliverable of the change: only the changed nets were to be routed again.
  The router also changed 17 other nets in A1 and 77 in B1 (section A1
  and B1 above; r14t's record, section Other nets).
- No second clone was built; A0's and B0's layouts equal r13's and r13t's,
  A1's and B1's r14t's.
- From global route on, the databases of two builds differ in bytes while
  the final DEF, netlists and reports agree; which bytes, and why, was not
  traced beyond r10's finding.
- The run was made on an Intel Xeon with AVX-512, like r10 to r13, not on
  an AMD machine of the project's kind.
