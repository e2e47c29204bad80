r11: what the ECO's route took back, ECO rounds, and the release run
===================================================================

In r10 (2a6975d) B0 passed every sign-off check but setup at SS, which it
missed by 10.7 ps on one endpoint. Its ECO had read +22.7 ps on the wires it
read back before its route; A0's ECO had likewise read +25.6 ps and signed
off at +7.6 ps. This record covers where the difference came from, what was
changed (commits 7f99670 and 271df01), and the release run made at 271df01.

The machine is the one of r10 (15 cores, 47 GB, an Intel Xeon with
AVX-512).

What the ECO's route took back
------------------------------

The worst path of r10's B0 was timed by hand on three databases of r10's
build, each with the parasitics named (OpenSTA in OpenROAD, SS, read with
the flow's constraints):

.. list-table::
   :header-rows: 1

   * - Database and parasitics
     - Worst setup
     - Wire from ``place8843/Y`` to ``_089075_``
     - ``_089075_`` (``OAI22x1``), input to ``Y``
     - Arrival at ``_089076_/Y``
   * - 7_route.odb, its extraction (the ECO's start)
     - -4.4 ps
     - to ``B1``: 66.5 ps, 205.6 ps of slew at the pin
     - 81.2 ps
     - 753.2 ps
   * - 7_1_eco.odb, 7_route.spef read back (the ECO's last view)
     - +22.7 ps
     - to ``B2``: 0.0 ps, 70.2 ps of slew at the pin
     - 65.2 ps
     - 669.3 ps
   * - 8_final.odb, its extraction (sign-off's figure)
     - -10.7 ps
     - to ``B2``: 73.8 ps, 226.7 ps of slew at the pin
     - 100.4 ps
     - 781.2 ps

``place8843`` drives the 37 loads of context 0's history select. The ECO's
setup passes (``repair_timing``) had swapped pins on six instances in the
first pass and five in the second, and ``_089075_`` was among them: the
select moved from its ``B1`` to its ``B2``. After each pass the extracted
parasitics of the first route were read back, in which the select's wire
ends at ``B1``; ``B2`` had no wire there, so OpenSTA timed it with 0 ps of
wire delay and the driver's slew, where the ECO's route then gave 73.8 ps and
226.7 ps. The passes read +22.7 ps on a path that the wires give -10.7 ps,
and the swap itself made the path 26.5 ps slower at ``_089075_/Y`` than it
had been on the first route. Resized cells keep their pins, and the read-back
wires then stay right; a pin swap, a removed or inserted buffer or a cloned
gate changes a net's pins and does not.

Changes
-------

- (7f99670, after r10) The global-route stage runs a second round of setup,
  hold and slew repair where its first ends below zero at SS. On r10's B0
  tree-stage database it ended at +17.2 ps setup and +11.8 ps hold with no
  violator (-30.8 ps after the first round).
- (271df01) The ECO's setup passes resize cells and swap their threshold
  only (``repair_timing -skip_pin_swap -skip_buffer_removal -skip_buffering
  -skip_gate_cloning``), so that every net keeps the pins of its read-back
  wire. Hold repair still inserts buffers.
- (271df01) Two more ECO rounds follow the first, as stages of their own
  (``7_2_eco.odb``, ``7_3_eco.odb``). Each extracts the round before it
  (``7_1_eco.spef``, ``7_2_eco.spef``, with the extraction rules of the first
  route's) and times it; where setup at SS and hold at FF are both zero or
  more, it repairs nothing and passes its input on byte for byte; otherwise
  it runs the ECO again from that extraction. The final stage takes
  ``7_3_eco.odb``, and B0's detailed route waits for A0's last round.

Before the release run, the round stage was run by hand on r10's ECO
databases in a scratch folder (8 threads). A first B0 attempt stopped after
its legalization with ``incomplete command at end of file``, since
``flow/eco.tcl`` had been edited while it ran and OpenROAD reads its script
as it goes; it was run again from a clean clone of 271df01:

- A0 (``7_1_eco.odb`` of r10): its own extraction gave setup +7.6 ps and
  hold +5.3 ps, the figures of r10's sign-off; the round repaired nothing
  and wrote its input unchanged.
- B0: its own extraction gave -10.7 ps and +6.1 ps, again sign-off's
  figures. The round repaired: one setup pass resized 9 instances (7 up,
  2 in threshold) and read +25.8 ps on the read-back wires, one hold pass
  inserted 18 buffers (+15.0 ps). Its detailed route was then ended in the
  first iteration by the scratch run's own memory guard, when the release
  run's A0 route had started beside it; how the round's route came out was
  not seen there.

The release run
---------------

A fresh clone of commit 271df01, ``build/`` a link to an empty folder, then
at 06:04:33 ``make -j 2 signoff SIGNOFF_ARGS=--record`` (``THREADS`` and
``B0_THREADS`` at their default of 8, ``SIGNOFF_CORES`` at 8), started by a
wrapper script that ran ``signoff run signoff/icc.toml --release -j 7 --out
build/signoff/icc_release`` once A0's ``--record`` sign-off had printed its
verdict, and ``signoff run signoff/icc_b0.toml --release -j 8 --out
build/signoff/icc_b0_release`` once the make had ended. Nothing was pulled
into the clone, and no process of the make was stopped or held. The make
shared the machine with the scratch round above (until 06:37), a second
clone of the same commit (below, at CPU priority 19 and 10) and a CI run of
271df01 at CPU priority 19 (07:27 to 07:49; 11 passed, 0 failed).

A0
~~

``make`` built A0 from synthesis to views without a failure. Its global
route ended its first round of repair at +21.0 ps setup and +15.0 ps hold,
so it took no second round; 2.7% of the M6 gcells over the coefficient
macros were full, none over. The ECO's first round read -10.9 ps setup and
+1.2 ps hold on the extracted route; its setup pass resized 8 instances
(+25.6 ps on the read-back wires) and its hold pass inserted 292 buffers
(+15.0 ps). The rounds 7_2_eco and 7_3_eco found +7.6 ps and +5.3 ps on the
extraction and passed the database on unchanged. A0's ``--record`` sign-off
passed (29 passed, five not applicable; the 18 figures it wrote to
``runs/signoff.csv`` equal the committed ones), and then::

    signoff run signoff/icc.toml --release -j 7 --out build/signoff/icc_release
    ...
    SIGNOFF PASS icc: 30 passed; not applicable: frozen, antenna, rebuilt, levels

A0's first route, ECO database, final database, DEF and netlists are byte
for byte those of r10, whose global-route database differed from this
run's (``7635e195...`` against ``a221a9a4...``: the stage's script gained
the second round, which A0 does not take, and the library section's
pin-access data differ between builds as r10 found). The figures are
therefore r10's:

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - r11 (equal to r10)
   * - setup at SS
     - +7.6 ps
   * - hold at FF
     - +5.3 ps
   * - port skew (window 47.2 ps)
     - 37.5 ps
   * - clock-pin slew
     - 54.3 ps (sign-off's ``clock_slew_ps``; limit 60)
   * - synthesized, logic and placed cells
     - 54,197, 49,601, 61,219
   * - wire
     - 486.6 mm
   * - power, IR drop
     - 67.5 mW, 2.65% (16.7 mV) on VDD, 2.13% on VSS
   * - router markers, DRC deck, LVS
     - 0, clean, passed

The hand-off views of A0 (size in bytes, SHA-256; the TT and FF SPEF equal
the SS one). All but the GDS and the SPEF equal r10's; the SPEF differs from
r10's in its ``*DATE`` line alone, and the GDS in the date fields that
KLayout writes into the library and every cell (942 bytes; see below)::

    build/icc/8_final.gds            84823570  a40d236cb66630c9d15d26d611276175b130ac28b7abc2ab23936eff557b3f52
    build/icc/1_synth.v               7140903  919124ac8664fc482120e2b8d86161d8302e4bbe9b202152b51b025c6581ac48
    build/icc/views/icc.v             7303416  4ef84aee7c4bd21b18c977fb118c198b21a7d8a40095ab5169917f8baee8e337
    build/icc/views/icc.lef             78538  23b2523e7931294d25624893206efbda58992aadd4dbf16371bb2cfda8ea9965
    build/icc/views/icc_ss.lib         302465  16ba744f1950c338c4497fb95b9f23d0907247b961e9fddd73c66dffd22d2b5c
    build/icc/views/icc_tt.lib         302235  2a09d220f6424fd87e81795ca5988defb08e8001dfe0500f4ca70086d4c4a538
    build/icc/views/icc_ff.lib         302051  be93f9a8e8e8f2bafb002e0fe8205986ba7a359d5036accfb31b750880673382
    build/icc/views/icc_ss.spef      98964894  5be0316f89a3d5036cb59e9302f86b9023405ee3a61e64a177d71c07139360ce
    build/icc/views/icc_func.sdc         3549  d4d869ea36e2a789c9f513a28ea173c75c41bf3d868e54ab8b0ec8ad650e7677
    build/icc/views/icc_shift.sdc        2738  42f2e2a3fd07d745ff46c197d16e679224c1fbe57542b6226ad409898d2f8350

A0's pictures of this run (``8_final_units.png``, ``8_final_congestion.png``)
have the SHA-256 of r10's, which ``pictures/r10_a0_units.png`` and
``pictures/r10_a0_congestion.png`` show.

B0
~~

``make`` built B0 from synthesis to views without a failure; its own checks
passed (utilization over the L less the macros 55.7% against 56.0%, SLVT
11.0%, port registers within 26.4 ps of the mean at SS, worst clock-pin slew
54.3 ps at SS at ``u_history.g_context[1].u_group.g_bank[3].u_sram.u_macro/clk``,
frozen outline unchanged, scan flush, four-state).

- Global route: -57.1 ps setup after the route, -30.8 ps after the first
  round of repair, and +17.2 ps setup and +11.8 ps hold after the second
  round, with no violator and 2.5% of the M6 gcells over the coefficient
  macros full (the figures of the scratch run of 7f99670 on r10's tree-stage
  database, which is this run's too: ``887c89bd...``).
- First route: no marker; -11.2 ps setup and +5.8 ps hold on its extraction.
- ECO, first round: one setup pass resized 29 instances (9 up, 20 in
  threshold) and read +25.3 ps on the read-back wires; one hold pass
  inserted 164 buffers (+15.0 ps); one net over the slew limit was split;
  417 nets were routed again, with no marker.
- Rounds 7_2_eco and 7_3_eco: +27.3 ps setup and +7.4 ps hold on the
  extraction of the first round, so both passed the database on unchanged.
  The first round's route gave 2.0 ps more than its passes had read, where
  r10's took 33.4 ps back.

B0's ``--record`` sign-off then ended::

    FAIL  slack        36 of 37 items passed, 796 s
            fail pending/setup/func/SS: nothing fails under the pending row
            icc_b0:slack:setup/func/SS: remove the row
    ...
    SIGNOFF FAIL icc_b0 (not signed off): 29 passed; failed: slack; not applicable: antenna, rebuilt, levels, record

Every timing item passed, setup at SS at +27.3 ps
(``u_history.g_context[0].u_group.old_entries_e2[34]`` to
``g_lane[4].u_lane.lateral_coef_e3[3]``). The failed item is the row that
r10 had added to ``signoff/pending`` for B0's setup miss: sign-off fails a
pending row under which nothing fails, and the row was still in the commit
that the run built. It should have been taken out before the run; it is
removed in a3a1234. The make ended at 09:51:37 with make's error on
``b0-signoff``; every other target had been built. The wrapper then ran
B0's ``--release`` sign-off at 271df01, which carries the same row; it
ended at 10:24 with ``SIGNOFF FAIL icc_b0 (not signed off): 30 passed;
failed: slack; not applicable: antenna, rebuilt, levels``, on that row
alone.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - r10
     - r11
   * - setup at SS
     - -10.7 ps (one endpoint)
     - +27.3 ps
   * - hold at FF
     - +6.1 ps
     - +7.4 ps
   * - port skew (window 47.2 ps)
     - 25.5 ps
     - 26.4 ps
   * - clock-pin slew at TT (limit 60 ps)
     - 45.6 ps
     - 41.5 ps
   * - synthesized, logic and placed cells
     - 56,033, 51,963, 64,876
     - 56,033, 51,963, 64,897
   * - wire
     - 534.8 mm
     - 535.1 mm
   * - power, IR drop
     - 68.7 mW, 2.66%
     - 68.7 mW, 2.66% (16.7 mV) on VDD, 2.45% on VSS
   * - router markers, DRC deck, LVS, frozen outline and pins
     - 0, clean, passed, unchanged
     - 0, clean, passed, unchanged
   * - coverage, mutants
     - 100% and 100%, 86.7% and 85%
     - 100% and 100%, 86.7% and 85%

``runs/signoff.csv`` takes B0's rows from this ``--record`` run (it writes
its figures whatever the verdict).

B0's views (size in bytes, SHA-256; the TT and FF SPEF equal the SS one,
and the LEF equals A0's)::

    build/b0/8_final.gds             90149678  7ae78744e07c123e2f31e540fb975943bef65311ad6512f1ca7f74581946fa9f
    build/b0/1_synth.v                7331745  6608ee87624cb7e102164221ab9a1ce043228613e8e6fc8c83364bb0a8226271
    build/b0/views/icc.v              7659658  84f82e5f13ae00a8076923bb20df34dc293cca39e3ea4a180d66ddddcfa6c5f2
    build/b0/views/icc.lef              78538  23b2523e7931294d25624893206efbda58992aadd4dbf16371bb2cfda8ea9965
    build/b0/views/icc_ss.lib          348568  4cb2c043d39e4bd3c2b48492f702c0a8c47326b32354acbeceff8cae4118ac22
    build/b0/views/icc_tt.lib          348233  41eb832eeaec95bd8db22b1e8b7862c22e72aa37ff4f1f49f3d579262fa13cdc
    build/b0/views/icc_ff.lib          347924  b692dc8f0328f1021807551010f68f8db2e4c45e614f641ba46c52eea02b07bf
    build/b0/views/icc_ss.spef      106674094  1689b284d8e2ca258030f3186623ba6035ad6f3284bc828a273cc65b95d0a977

.. image:: pictures/r11_b0_units.png

B0's final layout by unit (``make unit-picture``, run r11).

.. image:: pictures/r11_b0_congestion.png

B0's routed wire over free tracks, M2 to M7 (``make congestion-picture``,
run r11).

Stage by stage
--------------

Wall time in seconds under the load named above, and the first 16 hex
digits of each checkpoint's SHA-256 (``reports/stage_times.txt``). "r10"
compares A0 with r10's build of 2a6975d; "clone 2" with the second clone
below. A ``.spef`` file carries the time of its writing in its ``*DATE``
line, so its checksum differs between any two builds.

A0::

    stage                        s  checkpoint        r10          clone 2
    1_synth.v                   32  919124ac8664fc48  equal        equal
    1_1_scan.v                  14  87fba6b2ca1f1bb6  equal        equal
    2_floorplan.odb              7  60811cf4c9890e4a  equal        equal
    3_pdn.odb                   26  b524d69551411061  equal        equal
    4_1_gpl.odb                327  ae129da0947e51ae  equal        equal
    4_2_scan.odb                 2  5d0390791b4084ea  equal        equal
    4_place.odb                 75  8025d6616eb9d90c  equal        equal
    5_cts.odb                  153  11b32df9d4ee7b2c  equal        equal
    6_groute.odb               826  a221a9a40227974d  7635e195...  df47f9bc... (step digests equal)
    7_route.odb              3,298  808c04865d64e152  equal        not built
    7_1_eco.odb              1,859  e8d8290efe88ff67  equal        not built
    7_2_eco.odb, 7_3_eco.odb    48, 45  e8d8290efe88ff67  (new)    not built
    8_final.odb                 87  e8d8290efe88ff67  equal        not built
    8_final.gds                  5  a40d236cb66630c9  4ac005a4... (date fields)  not built

B0::

    stage                        s  checkpoint        clone 2
    1_synth.v                   32  6608ee87624cb7e1  equal
    1_1_scan.v                  14  2c0d7f21fa472691  equal
    2_floorplan.odb             12  ec3dbcf52d57e2ec  equal
    3_pdn.odb                   25  c2550efeb7412bd3  equal
    4_1_gpl.odb                303  fbd566dacafe5a58  equal
    4_2_scan.odb                 2  e6f406a7fd4221f1  equal
    4_place.odb                 88  08849d345b4824be  equal
    5_cts.odb                  147  887c89bda9a7aa5f  equal
    6_groute.odb             1,725  f7f10922fa0e2c28  eb74113f... (step digests equal)
    7_route.odb              2,630  bec6ab4014d87070  a0c9cd90... (DEF equal)
    7_1_eco.odb              1,693  d385902296c5dafa  faa719f8... (DEF equal)
    7_2_eco.odb, 7_3_eco.odb    48, 48  d385902296c5dafa  faa719f8... (DEF equal)
    8_final.odb                 82  d385902296c5dafa  faa719f8... (DEF and netlist equal)
    8_final.gds                  5  7ae78744e07c123e  36a33937... (date fields; equal without)

The whole make took 3 h 47 min (06:04:33 to 09:51:37), of which A0's
detailed route and ECO took 1 h 26 min and B0's 1 h 12 min, one after the
other.

The second clone
----------------

A second fresh clone of 271df01, ``build/`` empty, ran
``make -j 2 groute b0-groute`` at CPU priority 19 from 06:41 (after the
scratch round had been ended, so that the memory sufficed) to 07:25. Both
variants' checkpoints were byte-identical to the first clone's from
synthesis to the tree stage, and every step digest of the place, tree and
global-route stages was equal, B0's second round of global-route repair
included (+17.2 ps and +11.8 ps in both). Both ``6_groute.odb`` files differ
from the first clone's byte for byte, as in r10.

Once the first clone's make had no detailed route left to run, the second
clone built B0 on from its global route (``make b0 B0_ROUTE_AFTER=`` at CPU
priority 10). The first attempt, from 09:20, was ended at 10:07:38 in its
detailed route by its own memory guard (5.8 GB left beside two B0 sign-off
runs), and the make was started again at 10:11 and ended by the guard
again at 10:17:01. At 10:35, with the sign-off runs over, B0's first
detailed route alone was started (the ``route`` stage in ``build/b0``,
8 threads, CPU priority 10, beside a CI run): it ended at 11:17 with a ``7_route.odb`` of
``a0c9cd90...`` against the first clone's ``bec6ab40...``. The two files have
one size and differ in 102,548 bytes, the first at byte 865,115; every
figure of the two routes' logs (violations after each step of each
iteration, wire by layer, 685,801 vias) is equal, and the DEF that OpenROAD
writes from each database (``read_db``, ``write_def``, run by hand) is byte
for byte the same (``e6023906...``). The two detailed routes are therefore
one route; the databases differ outside what the DEF holds, as the
global-route databases do.

After the run, the second clone built B0 on from
that route (``make gds netlist`` in ``build/b0``, 8 threads, CPU priority
19, from 11:45 to 12:20 on 25 December, beside the next release run's
first stages). Its ECO rounds logged the same lines as the first clone's
(every line but the thread and time lines compared): the first round
resized 29 instances and inserted 164 hold buffers, and the rounds
7_2_eco and 7_3_eco passed the database on. Its ``7_1_eco.odb`` and
``8_final.odb`` (``faa719f8...``) differ from the first clone's
(``d3859022...``) in 100,306 bytes, as the first routes did, while:

- ``8_final.def`` is byte-identical (``130dcacf...``);
- the final netlist, ``final.v`` and ``views/icc.v``, is byte-identical
  (``84f82e5f...``);
- the sign-off-side reports of the final stage (``8_final_slack.txt``,
  ``8_final_summary.txt``) and of the rounds are byte-identical;
- ``8_final.spef`` differs in its ``*DATE`` line alone;
- the GDS files, written at 271df01 with KLayout's time stamps, differ in
  1,062 bytes; written again from each clone's ``8_final.def`` by the
  ``flow/gds.py`` of 8c463ad, which writes none, both give one file
  (90,149,678 bytes, SHA-256 ``1c772380...``).

So two builds of 271df01 give B0 byte-identical final netlists and, without
time stamps, GDS.
A0's route was not built in the second clone; A0's first route, ECO and
final database came out equal in r10 and r11 from global-route databases
that differ in the same way.

GDS and SPEF
------------

A0's GDS of r10 and r11 differ in 942 bytes, all inside the date fields of
the library header and of each cell's header, which KLayout fills with the
time of writing. ``flow/gds.py`` writes no time stamps from 8c463ad on; run
with it on both builds' ``8_final.def``, it gave one file for both
(SHA-256 ``db2c8da4...``). The release run's GDS files were written at
271df01, with time stamps. The SPEF files differ between builds in their
``*DATE`` line alone (5 bytes in A0's).

B0's sign-off after the pending row
-----------------------------------

After the make, ``signoff/pending`` lost the row of r10's setup miss
(a3a1234, which changes that file and ``runs/signoff.csv`` only). A fresh
clone of a3a1234, its ``build/`` a link to the first clone's build folder
(no stage was run there), then ran at 09:54::

    signoff run signoff/icc_b0.toml --release -j 6 --out build/signoff/icc_b0_release_a3a1234
    ...
    PASS  slack        36 of 36 items passed, 1432 s
    ...
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS icc_b0: 31 passed; not applicable: antenna, rebuilt, levels

This is B0's layout of r11 signed off with ``--release``, but not a release
run: the sign-off's commit is not the one that the make built, and the
build was not made from a clean checkout of a3a1234.

Open items
----------

- Release 1.0.1 is not declared. The next release run starts from a commit
  whose ``signoff/pending`` holds no row that the build no longer fails;
  ``signoff run --only slack`` with its own ``--out`` on the build shows
  that before the rest runs.
- A0's second build of one commit was not routed in this run. B0's second
  build, completed afterwards, gives the first clone's final netlist and DEF
  byte for byte, and its GDS when both are written without time stamps.
- A0's clock-pin slew (54.3 ps at TT, limit 60) and port skew (37.5 ps,
  window 47.2 ps) are r10's; the causes were not looked into.
- The run was made on an Intel Xeon with AVX-512, not on an AMD machine of
  the project's kind; r10 showed for B0 that the mirroring in a process of
  its own gives that machine's tree-stage checkpoint, and no stage after it
  was compared with that machine.
