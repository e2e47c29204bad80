r12: the release run of 800c15d
===============================

Run r11 (271df01) built both variants in one uninterrupted make; A0 signed
off, and B0 met every check but failed on a row of ``signoff/pending`` that
nothing failed under any more. That row went at a3a1234. This run builds
commit 800c15d, from a fresh clone with an empty build, in one
uninterrupted make, and signs off both variants with ``--release`` on that
build. A second fresh clone of the same commit was built beside it for the
comparison of builds.

800c15d differs from 271df01 in ``flow/gds.py`` (the GDS is written without
KLayout's time stamps, 8c463ad), in ``signoff/pending`` and
``runs/signoff.csv`` (a3a1234), and in documents. Every other file that a
stage reads is r11's. ``signoff/pending`` at 800c15d holds one row,
``release-rebuild``, under a key without a colon, which names no sign-off
item; no other row was left that the build might no longer fail.

The machine is the one of r10 and r11 (15 cores, 47 GB, an Intel Xeon with
AVX-512).

The release run
---------------

A fresh clone of 800c15d, ``build/`` a link to an empty folder, then at
11:45:29 on 25 December ``make -j 2 signoff SIGNOFF_ARGS=--record``
(``THREADS`` and ``B0_THREADS`` at their default of 8, ``SIGNOFF_CORES`` at
8), started by a wrapper script that ran ``signoff run signoff/icc.toml
--release -j 7 --out build/signoff/icc_release`` once A0's ``--record``
sign-off had printed its verdict, and ``signoff run signoff/icc_b0.toml
--release -j 8 --out build/signoff/icc_b0_release`` once the make had
ended. Nothing was pulled into the clone, and no process of the make was
stopped or held. The make shared the machine with:

- the second clone of r11 (271df01), which built B0 from its first route
  to the GDS at CPU priority 19 from 11:45 to 12:20 (r11's record);
- the second clone of this commit (below), at CPU priority 19 to global
  route from 12:23 to 13:03, and at CPU priority 10 for A0's route and ECO
  once the make had no detailed route left;
- OpenROAD runs of one thread that read r11's A0 clock tree and wrote
  DEF files of two routed databases for comparison.

A0
~~

``make`` built A0 from synthesis to views without a failure, and every
step came out as in r11:

- global route: every step digest equal to r11's (``6_groute_digests.txt``),
  its report and its macro-track report equal; no congested gcell, 2.7% of
  the M6 gcells over the coefficient macros full;
- first route: the route log equal to r11's in every line but the
  thread, time and memory lines; the database differs from r11's in
  253 bytes, and the DEF that OpenROAD writes from each (``read_db``,
  ``write_def``, run by hand) is one file (``5298ce4c...``);
- ECO, first round: -10.9 ps setup and +1.2 ps hold on the extraction; its
  setup pass read +25.6 ps on the read-back wires and its hold pass +15.0 ps;
  614 nets routed again, no marker; the rounds 7_2_eco and 7_3_eco found
  +7.6 ps and +5.3 ps and passed the database on;
- final: ``8_final.def`` and the final netlist byte for byte r11's (and so
  r10's), the final stage's slack, summary and clock reports equal.

A0's ``--record`` sign-off ended at 14:07::

    SIGNOFF PASS icc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

It wrote the 18 figures of the committed ``runs/signoff.csv`` unchanged.
Then::

    signoff run signoff/icc.toml --release -j 7 --out build/signoff/icc_release
    ...
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS icc: 30 passed; not applicable: frozen, antenna, rebuilt, levels

which ended at 14:36, with the figures of the ``--record`` run.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - r12 (equal to r11 and r10)
   * - setup at SS
     - +7.6 ps
   * - hold at FF
     - +5.3 ps
   * - port skew (window 47.2 ps)
     - 37.5 ps
   * - clock-pin slew at TT (limit 60 ps)
     - 54.3 ps
   * - synthesized, logic and placed cells
     - 54,197, 49,601, 61,219
   * - utilization, SLVT, cell area
     - 52.5%, 10.3%, 7,604.2 um2 (7,381.9 um2 in sign-off's count)
   * - wire
     - 486.6 mm
   * - power, IR drop
     - 67.5 mW, 2.65% (16.7 mV) on VDD
   * - router markers, DRC deck, LVS
     - 0, clean, passed

A0's hand-off views (size in bytes, SHA-256; the TT and FF SPEF equal the
SS one). All equal r11's but the SPEF, which differs in its ``*DATE`` line
alone; the GDS, written without time stamps, is the file that r10's and
r11's DEFs give with the same writer::

    build/icc/8_final.gds            84823570  db2c8da43f94896e93cdc3ee7b13d764d091651f73e26df7d5ac0bab075b110b
    build/icc/8_final.def           74948539  3b0194a108c65470bae9d5afd58275c54c639d48bb081f4d4ce3dd9f0bd54c8b
    build/icc/1_synth.v               7140903  919124ac8664fc482120e2b8d86161d8302e4bbe9b202152b51b025c6581ac48
    build/icc/views/icc.v             7303416  4ef84aee7c4bd21b18c977fb118c198b21a7d8a40095ab5169917f8baee8e337
    build/icc/views/icc.lef             78538  23b2523e7931294d25624893206efbda58992aadd4dbf16371bb2cfda8ea9965
    build/icc/views/icc_ss.lib         302465  16ba744f1950c338c4497fb95b9f23d0907247b961e9fddd73c66dffd22d2b5c
    build/icc/views/icc_tt.lib         302235  2a09d220f6424fd87e81795ca5988defb08e8001dfe0500f4ca70086d4c4a538
    build/icc/views/icc_ff.lib         302051  be93f9a8e8e8f2bafb002e0fe8205986ba7a359d5036accfb31b750880673382
    build/icc/views/icc_ss.spef      98964894  bd2b43aa9fdde8e01dcb3e4153ec597dd2b3ab7b504e80455e2dec6bff657059
    build/icc/views/icc_func.sdc         3549  d4d869ea36e2a789c9f513a28ea173c75c41bf3d868e54ab8b0ec8ad650e7677
    build/icc/views/icc_shift.sdc        2738  42f2e2a3fd07d745ff46c197d16e679224c1fbe57542b6226ad409898d2f8350

A0's pictures (``8_final_units.png``, ``8_final_congestion.png``) have the
SHA-256 of r10's and r11's, which ``pictures/r10_a0_units.png`` and
``pictures/r10_a0_congestion.png`` show.

B0
~~

``make`` built B0 from synthesis to views without a failure, and again
every step came out as in r11:

- global route: every step digest equal to r11's, with the second round of
  repair (+17.2 ps setup and +11.8 ps hold, no violator);
- first route: the route log equal to r11's but for thread, time and memory
  lines;
- ECO: the logs of the first round, of the rounds 7_2_eco and 7_3_eco and of
  the final stage equal to r11's in the same lines. The first round resized
  29 instances and inserted 164 hold buffers; the rounds found +27.3 ps and
  +7.4 ps on the extraction and passed the database on;
- final: ``8_final.def`` and the final netlist byte for byte r11's (both
  clones of 271df01); the databases differ (r12's ``8_final.odb`` is 16
  bytes longer);
- the GDS, written without time stamps, is the file that both r11 clones'
  DEFs give with the same writer (``1c772380...``).

B0's own checks passed (the final floorplan check: utilization 55.7%
against 56.0%, SLVT 11.0%, macros at A0's places; the scan flush at three
clock offsets; the four-state run).
B0's ``--record`` sign-off then ended::

    PASS  frozen       3 of 3 items passed, 180 s
    ...
    PASS  slack        36 of 36 items passed, 1513 s
    ...
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS icc_b0: 30 passed; not applicable: antenna, rebuilt, levels, record

It wrote the committed B0 rows of ``runs/signoff.csv`` unchanged. The make
ended at 15:55:13 with exit 0, 4 h 9 min 44 s after it started. The
wrapper's ``--release`` run on the same build then ran from 15:55 to
16:29::

    signoff run signoff/icc_b0.toml --release -j 8 --out build/signoff/icc_b0_release
    ...
    PASS  slack        36 of 36 items passed, 1023 s
    ...
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS icc_b0: 31 passed; not applicable: antenna, rebuilt, levels

With A0's ``--release`` run above, release 1.0.1 is signed off at 800c15d.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - r12 (equal to r11)
   * - setup at SS
     - +27.3 ps
   * - hold at FF
     - +7.4 ps
   * - port skew (window 47.2 ps)
     - 26.4 ps
   * - clock-pin slew at TT (limit 60 ps)
     - 41.5 ps
   * - synthesized, logic and placed cells
     - 56,033, 51,963, 64,897
   * - utilization, SLVT, cell area
     - 55.7%, 11.0%, 8,062.6 um2
   * - wire
     - 535.1 mm
   * - power, IR drop
     - 68.7 mW, 2.66% (16.7 mV) on VDD
   * - router markers, DRC deck, LVS, frozen outline and pins
     - 0, clean, passed, unchanged
   * - coverage, mutants
     - 100% and 100%, 86.7% and 85%

B0's hand-off views (size in bytes, SHA-256; the TT and FF SPEF equal the SS
one, which differs from r11's in its ``*DATE`` line alone; the LEF equals
A0's)::

    build/b0/8_final.gds               90149678  1c772380529eebbc88a67c52a2bee7ae55ac733374870dd6d024d8e10189dd65
    build/b0/8_final.def               78991019  130dcacfe9c653fb9623fd96f15e36ef196eab0fd852c11d7dc93d6f2896a2d3
    build/b0/1_synth.v                  7331745  6608ee87624cb7e102164221ab9a1ce043228613e8e6fc8c83364bb0a8226271
    build/b0/views/icc.v                7659658  84f82e5f13ae00a8076923bb20df34dc293cca39e3ea4a180d66ddddcfa6c5f2
    build/b0/views/icc.lef                78538  23b2523e7931294d25624893206efbda58992aadd4dbf16371bb2cfda8ea9965
    build/b0/views/icc_ss.lib            348568  4cb2c043d39e4bd3c2b48492f702c0a8c47326b32354acbeceff8cae4118ac22
    build/b0/views/icc_tt.lib            348233  41eb832eeaec95bd8db22b1e8b7862c22e72aa37ff4f1f49f3d579262fa13cdc
    build/b0/views/icc_ff.lib            347924  b692dc8f0328f1021807551010f68f8db2e4c45e614f641ba46c52eea02b07bf
    build/b0/views/icc_ss.spef        106674094  88f627dfbaeaa39dfddbadb0e9683f36663f10d896d8f784211c40c0b74dec2b
    build/b0/views/icc_func.sdc            3549  d4d869ea36e2a789c9f513a28ea173c75c41bf3d868e54ab8b0ec8ad650e7677
    build/b0/views/icc_shift.sdc           2738  42f2e2a3fd07d745ff46c197d16e679224c1fbe57542b6226ad409898d2f8350

B0's pictures have the SHA-256 of r11's, which ``pictures/r11_b0_units.png``
and ``pictures/r11_b0_congestion.png`` show.

Stage by stage
--------------

Wall time in seconds and the first 16 hex digits of each checkpoint's
SHA-256 (``reports/stage_times.txt``). "r11" compares with r11's first
clone (271df01), "clone 2" with the second clone of 800c15d below. A
``.spef`` file carries the time of its writing in its ``*DATE`` line, so
its checksum differs between any two builds; the rounds' and the final
stage's databases are the first round's, passed on.

A0::

    stage                        s  checkpoint        r11                       clone 2
    1_synth.v                   36  919124ac8664fc48  equal                     equal
    1_1_scan.v                  16  87fba6b2ca1f1bb6  equal                     equal
    2_floorplan.odb              8  60811cf4c9890e4a  equal                     equal
    3_pdn.odb                   23  b524d69551411061  equal                     equal
    4_1_gpl.odb                373  ae129da0947e51ae  equal                     equal
    4_2_scan.odb                 2  5d0390791b4084ea  equal                     equal
    4_place.odb                 96  8025d6616eb9d90c  equal                     equal
    5_cts.odb                  196  11b32df9d4ee7b2c  equal                     equal
    6_groute.odb               871  91afb847e1eecfda  a221a9a4... (digests eq.)  212a794c... (digests eq.)
    7_route.odb              2,729  558d5985327f6fb3  808c0486... (DEF equal)   4c253192... (log equal)
    7_1_eco.odb              1,733  18156fb07786fb29  e8d8290e...               85914709... (log equal)
    7_2_eco.odb, 7_3_eco.odb    52, 57  18156fb07786fb29  e8d8290e...           85914709...
    8_final.odb                116  18156fb07786fb29  e8d8290e... (DEF, netlist equal)  85914709... (DEF, netlist equal)
    8_final.gds                  7  db2c8da43f94896e  equal written without time stamps  equal

B0::

    stage                        s  checkpoint        r11                       clone 2
    1_synth.v                   33  6608ee87624cb7e1  equal                     equal
    1_1_scan.v                  15  2c0d7f21fa472691  equal                     equal
    2_floorplan.odb             11  ec3dbcf52d57e2ec  equal                     equal
    3_pdn.odb                   24  c2550efeb7412bd3  equal                     equal
    4_1_gpl.odb                388  fbd566dacafe5a58  equal                     equal
    4_2_scan.odb                 2  e6f406a7fd4221f1  equal                     equal
    4_place.odb                110  08849d345b4824be  equal                     equal
    5_cts.odb                  210  887c89bda9a7aa5f  equal                     equal
    6_groute.odb             1,527  d936cfe7d9c0721b  f7f10922... (digests eq.)  dd373c60... (digests eq.)
    7_route.odb              3,162  bc132fd68528a240  bec6ab40... (log equal)   not built
    7_1_eco.odb              2,409  cfa7b876aeacb3cb  d3859022...               not built
    7_2_eco.odb, 7_3_eco.odb    85, 81  cfa7b876aeacb3cb  d3859022...           not built
    8_final.odb                163  cfa7b876aeacb3cb  d3859022... (DEF, netlist equal)  not built
    8_final.gds                 10  1c772380529eebbc  equal written without time stamps  not built

The whole make took 4 h 9 min (11:45:29 to 15:55:13), 22 min more than
r11's; A0's detailed route and ECO took 1 h 18 min and B0's 1 h 37 min,
one after the other, and the second clone's A0 route ran beside B0's
sign-off.

The second clone
----------------

A second fresh clone of 800c15d, ``build/`` empty, ran ``make -j 2 groute
b0-groute`` at CPU priority 19 from 12:23 to 13:03. Both variants'
checkpoints were byte-identical to the first clone's from synthesis to the
tree stage, and every step digest of the place, tree and global-route
stages was equal, B0's second round of global-route repair included. The
``6_groute.odb`` files differ in bytes, as between any two builds since r10.

Once the first clone's make had written B0's last ECO round, the second
clone built A0 on from its global route (``make gds netlist``, 8 threads,
CPU priority 10, from 15:08), beside the first clone's sign-off runs:

- first route (from 15:08, 3,526 s): its log equal to the first clone's in
  every line but the thread, time and memory lines; the database differs in
  796 bytes;
- ECO: ended at 16:19:58 by the second clone's own memory guard (5.5 GB
  left beside B0's ``--release`` sign-off), and started again at 16:30,
  once that sign-off had ended, it ran 1,963 s. Its logs, and those of the
  rounds 7_2_eco and 7_3_eco and of the final stage, equal the first
  clone's in every line but the thread, time and memory lines; the final
  databases differ in 1,106 bytes;
- final: ``8_final.def`` (``3b0194a1...``), the final netlist
  (``4ef84aee...``) and the GDS (``db2c8da4...``) are byte for byte the
  first clone's. The make ended at 17:06:48.

So two builds of 800c15d give A0 byte-identical final netlists, DEF and
GDS.

B0's route, ECO and final stage were not built in the second clone of
800c15d: the first clone's detailed routes held the machine's memory until 15:08,
and B0's route and ECO would have needed about 1 h 40 min more after A0's. B0's second
build is the second clone of 271df01 (r11), whose stage inputs from the
first route on equal 800c15d's, and all three builds of B0 give one final
DEF, one final netlist and one GDS:

.. list-table::
   :header-rows: 1

   * - Variant, file
     - r11 clone 1 (271df01)
     - r11 clone 2 (271df01)
     - r12 clone 1 (800c15d)
     - r12 clone 2 (800c15d)
   * - A0 ``8_final.def``
     - ``3b0194a1...``
     - not built
     - ``3b0194a1...``
     - ``3b0194a1...``
   * - A0 final netlist
     - ``4ef84aee...``
     - not built
     - ``4ef84aee...``
     - ``4ef84aee...``
   * - A0 GDS, no time stamps
     - ``db2c8da4...`` (written again from the DEF)
     - not built
     - ``db2c8da4...``
     - ``db2c8da4...``
   * - B0 ``8_final.def``
     - ``130dcacf...``
     - ``130dcacf...``
     - ``130dcacf...``
     - not built
   * - B0 final netlist
     - ``84f82e5f...``
     - ``84f82e5f...``
     - ``84f82e5f...``
     - not built
   * - B0 GDS, no time stamps
     - ``1c772380...`` (written again from the DEF)
     - ``1c772380...`` (written again from the DEF)
     - ``1c772380...``
     - not built

Where the databases differ
~~~~~~~~~~~~~~~~~~~~~~~~~~

From global route on, every build's databases differ in bytes while the
DEF, the netlist, the logs and the reports agree: A0's first routes of r11
and r12 in 253 bytes, B0's final databases of r11's two clones in 100,306
bytes, and r12's B0 final database is 16 bytes longer than r11's. r10
traced the global-route difference to the masters' pin-access data in the
library section. No figure, report or hand-off view of any stage reads those
bytes, and no command was found whose result differs; the difference was
not traced further.

What sets A0's clock-pin slew and port skew
-------------------------------------------

A0's clock-pin slew (54.3 ps at TT against 60) and its worst port register
(37.5 ps from the mean against a 47.2 ps window) rose in r10 and have stayed
there since, the layout being the same. They were read on r11's final
database (equal to this run's by its DEF) with its extraction, at SS, in
OpenROAD runs of one thread (the driver of each clock net back to the
root, the slew at each pin, the place of each cell):

- The worst clock pin is ``u_coef.u_sram_lateral.u_macro/clk``, 61.6 ps at
  SS; ``u_coef.u_sram_back.u_macro/clk`` beside it has 59.1 ps. Each is
  driven by its wrapper's ``ICGx5`` at about (86, 91) um, 13.7 um west of
  the macro's pin, whose output edge is 79.5 ps. The gates' clock input has
  122.8 ps of slew: the clock-tree stage hangs each macro clock gate on the
  net one level above the leaf buffer of its nearest register, and that net
  here, ``clknet_6_15__leaf_clk``, is driven by ``clkbuf_6_15__f_clk`` at
  (97.4, 12.2) um, 74 to 79 um south of all its eight loads (six leaf
  buffers and the two gates, at y 86 to 91 um). Its loads see 113 to 123 ps
  of slew at SS.
- The worst port register, ``u_stream_in0.spare_beat[98]``, is on
  ``clknet_leaf_13_clk`` at the west edge (x 3.4 um). Its leaf buffer's
  input hangs on ``clknet_6_1__leaf_clk``, driven from (44.8, 90.2) um to
  18 loads between x 2.9 and 21.0 um, so the leaf at the west end is 41 um
  of wire from its driver, with 116.6 ps of slew at its input; the
  registers on it are clocked late.

Both come from the tree builder's last level before the leaves, whose
buffers stand far from the groups that they drive. Neither is a miss, and
no change was made for this release; a change in the tree stage would
change every later stage of both variants. Remedies that the reading
suggests, not tried: hang the macro clock gates on a leaf-level net, or put
a buffer beside each gate; limit the wire of the tree's last levels.

Pending rows
------------

``signoff/pending`` loses its ``release-rebuild`` row after this run, since
release 1.0.1 meets what the row waited for; it then holds no row, as it
did before r07. The row's key has no colon and names no sign-off item; the
sign-off runs above passed with it in the file, and were not run again
without it.

Open items
----------

- B0 was not routed in the second clone of 800c15d; B0's second build
  through the final stage is r11's second clone of 271df01.
- From global route on, the databases of two builds differ in bytes that no
  log, report, DEF or netlist shows. Which bytes, and why, was not traced
  beyond r10's finding in the global-route database's library section.
- A0's clock-pin slew and port skew, read above, were left as they are.
- The run was made on an Intel Xeon with AVX-512, like r10 and r11, not on
  an AMD machine of the project's kind.
