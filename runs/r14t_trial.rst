r14t: trial of the metal revisions A1 and B1
============================================

Release 1.2 makes the LLR range symmetric (-7 to +7) as a metal-only change
on release 1.1's layouts: A1 is A0 and B1 is B0 with the change (ICC design
plan, section A1 and B1). This run judged the change on the cached release
1.1 databases before a release run. It is a trial, not a release run: the
change stages, views and sign-off ran in a working build folder at commits
ae8dbed to 31bb39d (the last sign-off at 31bb39d), at ``THREADS`` 8, on the machine of r10 to r13.

The build folder held copies of run r13's ``build/icc`` and ``build/b0``.
Their final DEFs are r13's, byte for byte: A0 ``87c865ed...`` and B0
``8130a1c0...`` (r13's record, section Checksums). Make found every A0 stage
up to ``8_final.odb`` up to date against the committed scripts.

The changed metal, over the revision's cells (``flow/change_picture.py``, the
XOR of the base's and the revision's GDS on M1 to M7 and V1 to V6, grown by
0.4 um so that short wires show):

.. image:: pictures/r14t_a1_change.png

.. image:: pictures/r14t_b1_change.png

Register stage
--------------

``flow/change_slack.tcl`` on r13's final databases and extractions
(functional mode, SS setup, FF hold) gave the stage (ICC design plan, section
Register stage):

==========================================  ===========  ===========
Endpoints, setup at SS                      A0           B0
==========================================  ===========  ===========
E5 register inputs                          +174.1 ps    +29.2 ps
queue data inputs (1,024 LLR bits)          +320.7 ps    +344.9 ps
E5 registers into the queue                 +509.7 ps    +448.2 ps
output register inputs                      +106.8 ps    +91.8 ps
==========================================  ===========  ===========

B0's lanes leave 29.2 ps at E5, where one spare gate costs 35 to 80 ps, and
the output register's worst path starts at ``llr_ready``. The change went to
the queue's write.

The change
----------

``make a1`` and ``make b1`` ran ``eco/symmetric_llr.tcl`` through
``flow/spare_eco.tcl`` on the base's ``8_final.odb``. For every lane the
query found one inverter output per bit feeding the 16 entry muxes, so one
change file served both variants. Where a lane's bit 0 ran through buffers
after its inverter, the change took over the inverter's one load (the first
buffer); where it did not, it took over the 16 mux inputs.

==============================  ===========================  ===========================
Figure                          A1                           B1
==============================  ===========================  ===========================
spares used                     38 in 10 clusters            38 in 10 clusters
  by kind                       16 NOR2, 10 AO21,            16 NOR2, 10 AO21,
                                6 AOI21, 6 INV               6 AOI21, 6 INV
  by region                     east 16, channels 15,        east 22, channels 12,
                                band 7                       band 2, block 2
farthest gate from its lane     34.2 um (lane 13,            36.2 um (lane 14,
                                cluster 21)                  cluster 61)
nets routed again               112 (38 new)                 112 (38 new)
router violations by iteration  441, 33, 23, 1, 1, 0         609, not kept, not kept,
                                                             17, 17, 0
other nets with new wires       17                           77
stage time, memory peak         1,963 s, 24.2 GB             1,511 s, not kept
router markers                  0                            0
==============================  ===========================  ===========================

B1's first attempt at the change stage ended in a Tcl error after its
detailed route (29 min, peak 23.9 GB), because ``flow/spare_eco.tcl`` was
edited while the stage ran and OpenROAD read the rest of the script from the
edited file. The edit was put back and the stage ran again from the start.
A later make then started B1's change stage once more by mistake; it was
stopped at once, but it had removed ``build/b1/7_4_spare.odb`` and replaced
the stage log, so B1's iterations 1 and 2 and its memory peak are not kept.
``8_final.odb``, which final wrote from that database, and its reports were
not touched.

The spares per lane (cluster, distance from the mean of the lane's four
inverters, cells):

====  =============================================  =============================================
Lane  A1                                             B1
====  =============================================  =============================================
0     60, 6.5 um, NOR2 AO21                          22, 16.9 um, NOR2 AO21
1     61, 11.5 um, NOR2 AO21                         22, 7.7 um, NOR2 AOI21 INV
2     61, 13.6 um, NOR2 AOI21 INV                    23, 13.1 um, NOR2 AO21
3     62, 21.8 um, NOR2 AO21                         57, 8.4 um, NOR2 AO21
4     22, 3.9 um, NOR2 AO21                          58, 6.0 um, NOR2 AO21
5     56, 16.4 um, NOR2 AO21                         58, 8.6 um, NOR2 AOI21 INV
6     53, 18.0 um, NOR2 AO21                         23, 20.1 um, NOR2 AOI21 INV
7     23, 5.9 um, NOR2 AO21                          64, 17.7 um, NOR2 AO21
8     63, 7.6 um, NOR2 AO21                          57, 9.4 um, NOR2 AOI21 INV
9     53, 13.9 um, NOR2 AOI21 INV                    63, 24.0 um, NOR2 AO21
10    22, 7.3 um, NOR2 AOI21 INV                     46, 12.0 um, NOR2 AO21
11    23, 17.1 um, NOR2 AOI21 INV                    21, 24.2 um, NOR2 AO21
12    21, 27.7 um, NOR2 AO21                         63, 29.7 um, NOR2 AOI21 INV
13    21, 34.2 um, NOR2 AOI21 INV                    55, 14.5 um, NOR2 AO21
14    63, 9.2 um, NOR2 AOI21 INV                     61, 36.2 um, NOR2 AO21
15    64, 14.0 um, NOR2 AO21                         61, 7.4 um, NOR2 AOI21 INV
====  =============================================  =============================================

What is left per region (``reports/7_4_spare_spares.txt``), for the kinds
that the change used:

===========  ==================  ==================  ==================  ==================
Region       AO21 (A1 / B1)      AOI21               NOR2                INV
===========  ==================  ==================  ==================  ==================
east         3 / 3 of 8          6 / 4 of 8          9 / 7 of 16         14 / 12 of 16
band         2 / 3 of 4          3 / 4 of 4          5 / 7 of 8          7 / 8 of 8
channels     33 / 33 of 36       33 / 34 of 36       66 / 67 of 72       69 / 70 of 72
block        12 / 11 of 12       12 / 12 of 12       24 / 23 of 24       24 / 24 of 24
corridor     5 / 5 of 5          5 / 5 of 5          10 / 10 of 10       10 / 10 of 10
===========  ==================  ==================  ==================  ==================

Other nets
----------

``flow/changed_nets.py`` compares the revision's final DEF with the base's.
In A1, 74 nets have new connections and 38 are new, all among the 112 that
the change routed again. 17 more have the same connections and new wires:
five signal nets near the change (``_015540_``, ``_020508_``, ``_046438_``,
``_049288_``, ``_051585_``), ``net4618``, ``net5761``, and ``clk``,
``pclk`` and eight nets of the top of the two clock trees. In the DEF,
``clknet_0_clk`` differs in two wire ends at pins moved by 36 nm, and
``_015540_`` has a new detour of a few um. Neither the change file nor the
stage touches these nets, so the detailed router changed them, while it
cleared its violations or rebuilt its pin access; which of the two changed
each net was not traced. In B1, 77 other nets changed: 66 signal nets, among
them the outputs of lane 0's ``llr_e5[2]`` and ``llr_e5[3]``, and 11 clock
nets, among them the leaf nets ``clknet_6_57__leaf_clk`` and
``clknet_leaf_305_clk``, most of them near the notch's inner corner. Sign-off
counts 128 nets rerouted in A1 and 188 in B1 (``nets_rerouted``). The
review of the change (ICC design review, M7) timed them: the clock arrival at
every register moved by at most 0.4 ps in A1 and 0.6 ps in B1.

Changed paths
-------------

``flow/change_slack.tcl`` on the revisions' final databases and
extractions. The worst path through the change's nets:

=================================  ==========================  ==========================
Figure                             A1                          B1
=================================  ==========================  ==========================
setup at SS, E5 into the queue     +509.7 ps before            +448.2 ps before
                                   (lane 6, bit 0)             (lane 0, bit 0)
setup at SS through the change     +357.4 ps (lane 9 bit 3     +249.1 ps (lane 0 bit 2
                                   through ``spare_53``'s      through ``spare_22``'s
                                   AOI21 and INV)              NOR2 and AO21)
hold at FF, E5 into the queue      +42.3 ps before             +44.0 ps before
hold at FF through the change      +64.7 ps (lane 2,           +75.6 ps (lane 11,
                                   ``spare_61``)               ``spare_21``)
queue data inputs, setup at SS     +320.7 ps (write pointer)   +249.1 ps (the change)
=================================  ==========================  ==========================

B1's path through the change starts at a lane register whose output drives
20 fF (slew 269 ps at SS) before its inverter, and its NOR2 and AO21 add 94
ps. It is B1's worst queue input now, and it keeps 249 ps.

Bench on the base netlists
--------------------------

``make a1-bench-on-a0`` and ``make b1-bench-on-b0`` ran sign-off's gate
simulation with the new benches (the patches of 4778b2b, before the restart
run's change of 31bb39d) on the base's synthesized and final netlists (``build/signoff/a1-bench-on-a0``, ``b1-bench-on-b0``): SIGNOFF FAIL
with gatesim 2 of 22 items passed on A0 and 2 of 24 on B0. Every run failed
from all four starts except ``test=reset +phase=sweep``, which makes no -8.
``test=lanes`` failed at the first directed beat on both::

    BENCH FAIL LLR mismatch stream 0 context 0 word 0 row 200 page 1 commit 0 restart 1:
      expected 7f99eb990779a999, got 7f88eb880778a988 (expected/actual: lane0=-7/-8
      lane1=-7/-8 lane4=-7/-8 lane8=-7/-8 lane9=-7/-8 lane12=-7/-8 lane13=-7/-8)

B0's ``test=lower`` failed at row 80 (expected ``79797999a997999d``, got
``78787888a887888d``).

A survivor and a better test
----------------------------

A1's first full sign-off passed its mutant bar (26 of 30, 17 of 20) with one
survivor that A0's draw never held: bit 0 of the saturated count stuck at 0
on the count mux in ``icc_history_update`` (context 2, lane 2), so that a
count at 31 falls back to 30 on the next high commit. The restart run
committed every context's word 36 times on a row of -16, where counts 30 and
31 give -7 and -8 at a base of 0. With the symmetric range both give -7, and
the lane's random base hid the rest. Both bench patches now write page 2's
bases to +1 before that check (counts 30 and 31 give -6 and -7). The mutant,
written by hand into a copy of A1's RTL and run with Verilator as sign-off
builds the bench, passed ``test=restart`` with the earlier patch (BENCH
PASS) and failed with the new one::

    BENCH FAIL LLR mismatch stream 0 context 2 word 7 row 30 page 2 commit 1 restart 0:
      expected 9999999999999999, got 9999999999999a99 (expected/actual: lane2=-7/-6)

Sign-off
--------

Each revision was signed off twice with every check (``signoff run
signoff/icc_a1.toml``, ``icc_b1.toml``). The first runs, with the earlier
bench patches, passed every check but ``record``, which had no row for the
new configurations yet: A1 30 passed, B1 29 passed. The second runs, at
31bb39d with ``--record`` (which wrote the rows of ``runs/signoff.csv``), gave
SIGNOFF PASS for A1 (30 passed; not applicable: antenna, rebuilt, levels,
record) and B1 (29 passed; also faults, since B1 lists none):

==============================  ======================  ======================
Figure                          A1                      B1
==============================  ======================  ======================
frozen                          9 of 9 (base layers,    9 of 9
                                outline, pins, pin
                                order, V7 to V9, M8,
                                M9)
cells added, removed,           0, 0, 0, 0              0, 0, 0, 0
resized, moved
nets rerouted                   128                     188
equiv, rtl                      passed                  passed
setup at SS                     +25.8 ps (A0 +25.5)     +26.0 ps (B0 +25.8)
hold at FF, func and shift      +14.9 ps (A0 +14.8)     +5.9 ps (B0 +6.0)
power, static IR drop           67.5 mW, 2.66%          68.7 mW, 2.86%
                                (16.7 mV)               (18.0 mV)
clock-pin slew at TT            20.8 ps                 17.3 ps
worst port register             16.4 ps from the mean   15.9 ps
DRC, LVS, routing               clean, passed, passed   clean, passed, passed
bench, gatesim                  15 of 15, 22 of 22      16 of 16, 24 of 24
coverage (lines, branches)      98.7%, 98.6%            100%, 100%
mutants (all, control)          27 of 30, 17 of 20      26 of 30, 17 of 20
faults                          2 of 2                  none listed
==============================  ======================  ======================

A1's survivors are A0's kinds (chip enable, a bank's read enable, two clock
gate mutants, the APB toggle reset, the bridge load), and B1's are B0's
seven. One of A1's drawn mutants sits in the new logic (a constant bit of
the 4'b1000 compare) and was caught. The project's own final checks passed
on both: the floorplan check (B1 with the frozen outline at 56%), the clock
window on the extraction, the scan flush through the base's eight chains
and the four-state simulation. They were run by hand with the commands of
``make a1-check-final`` and ``b1-check-final``, because the check-only lines
added to ``flow/spare_eco.tcl`` after the change stages would have made make
run those stages again.

Views
-----

``make a1-views`` and ``make b1-views`` wrote the hand-off views of the trial
build. They are not a release's: the release run writes its own list.

::

    build/a1/8_final.gds               86283548  506316112995328d8a2b8bc359c2ff64bb104f8b1188549b6c4b9f9921ff8e81
    build/a1/8_final.def               75923808  33b8a13af9222a44bc52eb34d594479b173ac4bad4f0fb1e5ab358a34e9df194
    build/a1/1_synth.v                  7224739  417a48137e3d380fe4daf96ce7b156afca43d8a86756d7f876dabd8567c595c8
    build/a1/views/icc.v                7316198  0b6c0bd96323af9460353fd7453c7d8ece9ad9aaa3913ba7aac9ed7e8d833ea8
    build/a1/views/icc.lef                78538  23b2523e7931294d25624893206efbda58992aadd4dbf16371bb2cfda8ea9965
    build/a1/views/icc_ss.lib            302429  ad6da538de68a1f0b48901bd63c98aae215449f12efd3f6631eb3da9b9b49ff9
    build/a1/views/icc_tt.lib            302052  59a7576b587a4fe9fdfe883a2e0f801141e2baed5f63df905929132259add31b
    build/a1/views/icc_ff.lib            301814  dcff185d071a554302a9c25566df260ca95d71e33f6b2e89a4e9ef78f26b8b87
    build/a1/views/icc_ss.spef        101412800  04c8b7b27e0a666da902c1d272cb91e4cde638ce4af2bf9a16b7a91013ff16b4
    build/a1/views/icc_func.sdc            3549  d4d869ea36e2a789c9f513a28ea173c75c41bf3d868e54ab8b0ec8ad650e7677
    build/a1/views/icc_shift.sdc           2738  42f2e2a3fd07d745ff46c197d16e679224c1fbe57542b6226ad409898d2f8350
    build/b1/8_final.gds               89423200  677fd1151412cd12bdcc7b1d6f1180c022a93d359e8c2813fa181b912f8f85a6
    build/b1/8_final.def               78479257  e3fd9fa29fbaea9cc9eeb59a33bd99ec1af49b0581b9b4ba5183e0970e0abc6b
    build/b1/1_synth.v                  7405106  44b86677abdd9488cddba2940ce6041063c816fdcd82a0b09e6c5e468b75220a
    build/b1/views/icc.v                7670946  e02d22748e3ca6c9df75708fb2b062d2479dff739b253dad0c536ef2d35a06df
    build/b1/views/icc.lef                78538  23b2523e7931294d25624893206efbda58992aadd4dbf16371bb2cfda8ea9965
    build/b1/views/icc_ss.lib            348661  d8ffce373e81af291911f7f69a80c210759a69fcac809fd6a585fab1415f717f
    build/b1/views/icc_tt.lib            348250  5ff7f14cbf7160ac099569f8e75cf36c2828db40f4f5ed00e7f4fb44a349acd0
    build/b1/views/icc_ff.lib            347999  7944f82a22c09d4e5d45b0eb9fe3a417794fc835f5da0ca5d66f930e534755e2
    build/b1/views/icc_ss.spef        105469222  9eb2a6c7015a66e510d5d500238a31caeeb8fd17888722e47d001f611d538e37
    build/b1/views/icc_func.sdc            3549  d4d869ea36e2a789c9f513a28ea173c75c41bf3d868e54ab8b0ec8ad650e7677
    build/b1/views/icc_shift.sdc           2738  42f2e2a3fd07d745ff46c197d16e679224c1fbe57542b6226ad409898d2f8350

The LEF of A1 and B1 is A0's and B0's, byte for byte, since the change moves
no pin or obstruction. ``icc_tt.spef`` and ``icc_ff.spef`` are copies of
``icc_ss.spef``.

What was not run
----------------

- No release run: the revisions were built from cached copies of r13's
  databases, not from a fresh clone.
- The requirement that only the changed nets are routed again is not met
  (section Other nets). The router has no setting here that holds the other
  nets' wires.
- ``flow/spare_eco.tcl`` gained the check-only mode (``ICC_SPARE_CHECK_ONLY``)
  and a corrected header after both change stages had run, so the trial's
  ``7_4_spare.odb`` files come from the script without those lines.
- The revisions were not compared with a second build.
