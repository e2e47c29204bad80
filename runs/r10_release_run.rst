r10: where builds part, room over the coefficient macros, and the release run
==============================================================================

Release 1.0 (6ca1954) rested on r09's build alone. A clean rebuild of 14b85ab,
with ``build/`` empty and ``make -j 2 signoff SIGNOFF_ARGS=--release`` at 8
threads on a machine of the project's kind (AMD EPYC, AVX2, no AVX-512),
stopped in A0's global route: after repair, setup -32.8 ps and 13 congested
gcells (capacity 6, usage 7), eleven in one gcell row over
``u_coef.u_sram_lateral``. This run record covers what was found and changed,
and the release run made afterwards.

The machine of this record is of the project's kind in cores and memory (15
cores, 47 GB) but has an Intel Xeon with AVX-512.

Where builds part
-----------------

Stage outputs of the clean rebuild (from its report) against r09's build of
the same stamps, by the first 16 hex digits of their SHA-256:

.. list-table::
   :header-rows: 1

   * - Stage
     - A0 clean rebuild
     - A0 r09
     - B0 clean rebuild
     - B0 r09
   * - 4_2_scan.odb
     - 5d0390791b4084ea
     - 5d0390791b4084ea
     - e6f406a7fd4221f1
     - e6f406a7fd4221f1
   * - 4_place.odb
     - c6e3258a14f5eba3
     - 8025d6616eb9d90c
     - a5d47aed0b2c1f90
     - a5d47aed0b2c1f90
   * - 5_cts.odb
     - 87eca239801aa6e1
     - 11b32df9d4ee7b2c
     - 887c89bda9a7aa5f
     - 9e654a486f095526

Synthesis, scan, floorplan, grid and global placement gave the same bytes in
both builds. Each later stage was then run again here on one input database
(scratch folders, the stage scripts of 14b85ab, 8 threads unless noted):

- Placement on A0's ``4_2_scan.odb``, four times, two of them with glibc's
  processor features masked (``GLIBC_TUNABLES`` without AVX-512, and without
  AVX, AVX2 and FMA): all four gave r09's ``8025d661...``.
- The tree stage on B0's ``4_place.odb``, twice side by side, with a digest
  of cells and connections written after each step: equal through
  ``clock_tree_synthesis``, both ``repair_timing`` calls and the detailed
  placement, then different after ``optimize_mirroring`` (25,592 and 25,593
  cells mirrored; HPWL 438,476.5 and 438,476.7 um). Neither gave r09's
  checkpoint.
- ``optimize_mirroring`` alone on a freshly read database (B0's r09
  ``5_cts.odb``), three processes at one thread and three at eight: the same
  4,377 cells mirrored and the same digest in all six.
- The global-route stage on A0's r09 ``5_cts.odb``, twice side by side: every
  step digest and every set of guides equal, and the written DEF equal, but
  the two ``6_groute.odb`` files differ in size and content. Instance, net,
  pin, guide, gcell-usage, marker and preferred access-point tables read back
  from both were equal; what differs was not found. ``pin_access`` alone,
  twice at 8 threads on the same input, wrote equal databases.

So the command that varies on one machine is ``optimize_mirroring`` late in
a stage's OpenROAD run; from a freshly read database it repeats. Its result in
the tree stage reaches every later stage; in the place stage it does not,
since the tree stage's legalization sets each cell's orientation from its
row again (B0's tree stage gave equal digests from step 3 on, from r09's and
from this run's placement). A0's clean rebuild left its tree stage with the
same slack as r09 (setup +5.2 ps, hold +4.2 ps after legalization) and as
many cells mirrored (23,735), yet another checkpoint, and its first global route differed from r09's by 1 um
of 627,634 um; the repair after it then went to -32.8 ps where r09's went to
+19.1 ps. The whole-database checksums are no guide on their own: databases
with equal content can differ byte for byte (the global-route pair above, and
B0's placement, which has two checksums across builds and equal digests from
the tree stage on).

Changes (commit 5c9aafd):

- The place and tree stages write their database before mirroring, mirror it
  in an ``openroad`` run of its own (``flow/mirror.tcl``), and apply the
  orientations that it writes, sorted by cell name (``mirror_cells`` in
  ``flow/load.tcl``).
- The place, tree and global-route stages append a digest of cells (name,
  master, origin, orientation, status) and connections (each net's sorted
  pins), each sorted by name, after each step to
  ``reports/<stage>_digests.txt``.
- ``reports/stage_times.txt`` takes each stage's wall time with the first 16
  hex digits of its checkpoint's SHA-256 and of its stamp.
- ``tests/repeat_stage.sh place|cts|groute`` runs one stage twice side by
  side on a copy of one input and names the first step whose digest differs.
  On B0's placement of the release run below it passed for the tree stage;
  with ``optimize_mirroring`` put back into the stage's own OpenROAD run it failed at
  the mirroring step (5_cts.odb ``bfa0a771...`` against ``a370184e...``).

With the change, two tree-stage runs on one B0 placement gave equal digests
and equal checkpoints (``887c89bd...``, which is also the clean rebuild's B0
tree-stage checkpoint).

Room over the coefficient macros
--------------------------------

The macros obstruct M1 to M4, and M5 and M7 run vertically, so M6 is the only
layer that crosses a macro from east to west. At x = 108 um, 541 nets
crossed ``u_coef.u_sram_lateral`` on M6 in r09's A0 global route: 125
``coef_read_back`` and 121 ``coef_read_lateral`` bits (the pair's own read
data on its way to the lanes, whose pins face the channel between the two
macros), 12 ``coef_write_lateral`` bits, and the rest buffered nets, among
them context 0's history buses, whose macros lie west of the pair. A 0.57 um
gcell holds 8 or 9 M6 tracks, and a quarter kept back takes two of either, so
rows with 8 tracks had 6 for signals. In r09's A0 route 7.6% of the M6 gcells
over the pair were full (13.6% over the lateral macro alone); the clean
rebuild went one over in 11 of them. M7, vertical, was 7% used.

Changes (commit bc61171):

- M6 keeps back at most 15% (one track) in both variants; M4, M5 and M7 keep
  A0's quarter (B0 15% as before).
- After the last timing repair, slew, capacitance and fanout are timed again
  on the final route and repaired up to three times; an incremental route
  that leaves overflow is followed by one route of the whole design.
- The stage fails on overflow, on any slew, capacitance or fanout violator,
  and when more than 5% of the M6 gcells over the coefficient pair are full
  or any is over (``flow/macro_tracks.tcl``, which writes
  ``reports/6_groute_macro_tracks.txt``). r09's A0 database fails it (7.6%).

A0's r09 tree-stage database through the new stage, at 4 threads in a
scratch folder and at 8 in the release run below (equal digests at every
step):

.. list-table::
   :header-rows: 1

   * - Figure
     - r09 (quarter on M6)
     - 15% on M6
   * - extra iterations of the first global route
     - 21
     - 10
   * - wire of the first global route
     - 627,634 um
     - 586,058 um
   * - setup / hold before repair
     - -137.0 / -14.2 ps
     - -48.1 / -1.1 ps
   * - setup / hold after repair
     - +19.1 / +4.6 ps
     - +21.0 / +15.0 ps
   * - slew violators left
     - 54
     - 0
   * - M6 gcells over the pair full
     - 7.6%
     - 2.7%

The margin the flow now keeps over the coefficient macros: one M6 track in
each gcell held back from the global router for the detailed router, and at
most 5% of the pair's M6 gcells with no track beyond that (2.7% in A0, 2.5%
in B0 here).

ECO fixes moved to their stage
------------------------------

(commit 2a6975d) The last-track keep-outs along the notch edges, with their
gaps at the LLR pins, are laid for the first detailed route of both variants
and again for the ECO's route (``flow/keepouts.tcl``), and removed before the
database is written. Slew misses left by the global route's repair now fail
that stage or are repaired there (above); the ECO keeps its split of slow
nets for what the extracted route shows. ``ROUTED_REPAIR`` is 1 for both
variants, so A0's ECO also repairs setup in passes on the extracted wires,
and hold is now repaired in up to three passes that read the extracted wires
back, until the worst hold at FF is 10 ps.

The release run
---------------

A fresh clone of commit 2a6975d, ``build/`` a link to an empty folder, then
at 01:12:58 ``make -j 2 signoff SIGNOFF_ARGS=--record`` (``THREADS`` and
``B0_THREADS`` at their default of 8, ``SIGNOFF_CORES`` at 8). Nothing was
pulled into the clone, and no process of the make was stopped or held. The
commits after 2a6975d change documents and ``tests/`` only. The make was
started by a wrapper script that would have run both ``--release`` sign-offs
one after the other once the make ended; so that A0's could run while B0
was still being built, the wrapper was ended at 03:55, after A0's
``--record`` sign-off, and
the make process ran on by itself. Each
``signoff run --release`` was then started by hand in the same clone with an
``--out`` of its own. The make shared the machine with a second clone of the
same commit (below, at CPU priority 19), a CI run of 2a6975d (01:13 to
01:42) and scratch runs of the tree and global-route stages.

A0
~~

``make`` built A0 from synthesis to views without a failure. A0's
``--record`` sign-off passed (29 passed, five not applicable; it wrote A0's
rows of ``runs/signoff.csv``), and then, started at 03:55::

    signoff run signoff/icc.toml --release -j 7 --out build/signoff/icc_release
    ...
    PASS  faults       10 of 10 items passed
    SIGNOFF PASS icc: 30 passed; not applicable: frozen, antenna, rebuilt, levels

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - r09
     - r10
   * - setup at SS
     - +14.9 ps
     - +7.6 ps
   * - hold at FF
     - +0.7 ps
     - +5.3 ps
   * - port skew (window 47.2 ps)
     - 27.3 ps
     - 37.5 ps
   * - clock-pin slew
     - 35.1 ps
     - 54.3 ps (sign-off's ``clock_slew_ps``; limit 60)
   * - placed cells
     - 61,504
     - 61,219
   * - wire
     - 518.4 mm
     - 486.6 mm
   * - power, IR drop
     - 67.7 mW, 2.62%
     - 67.5 mW, 2.65% (16.7 mV)
   * - router markers, DRC deck, LVS
     - 0, clean, passed
     - 0, clean, passed

The own checks in the make: utilization over the L less the macros 52.5%
(target 52.0%), SLVT 10.3%, port registers within 37.5 ps of the mean at SS
(0 outside the window), worst clock-pin slew 61.6 ps at SS at
``u_coef.u_sram_lateral.u_macro/clk``, scan flush and four-state passed.

Stage by stage (wall time in seconds under the load above; first 16 hex
digits of the checkpoint's SHA-256):

.. list-table::
   :header-rows: 1

   * - Stage
     - A0 s
     - A0 checkpoint
     - A0 second clone
   * - 1_synth.v
     - 30
     - 919124ac8664fc48
     - equal
   * - 1_1_scan.v
     - 16
     - 87fba6b2ca1f1bb6
     - equal
   * - 2_floorplan.odb
     - 7
     - 60811cf4c9890e4a
     - equal
   * - 3_pdn.odb
     - 27
     - b524d69551411061
     - equal
   * - 4_1_gpl.odb
     - 361
     - ae129da0947e51ae
     - equal
   * - 4_2_scan.odb
     - 3
     - 5d0390791b4084ea
     - equal
   * - 4_place.odb
     - 97
     - 8025d6616eb9d90c
     - equal
   * - 5_cts.odb
     - 174
     - 11b32df9d4ee7b2c
     - equal
   * - 6_groute.odb
     - 844
     - 7635e195c4671321
     - 08150821f1e86527; every step digest equal
   * - 7_route.odb
     - 4,026
     - 808c04865d64e152
     - not built
   * - 7_1_eco.odb
     - 1,573
     - e8d8290efe88ff67
     - not built

A0's route had no marker, and its ECO none. On the extracted route setup was
-10.9 ps before the ECO; one setup pass reached +25.6 ps and one hold pass
+15.0 ps on the read-back wires, and sign-off read +7.6 ps and +5.3 ps after
the ECO's route. Hold at the macros' write-data pins is no longer the worst
(+0.7 ps in r09), but the ECO's route still takes back about 10 ps of hold and
18 ps of setup from what its passes read, since the nets it routes again come
back with other wires than the ones read back.

Hand-off views of A0 (size in bytes, SHA-256; none is committed, and the
three SPEF files are one extraction)::

    build/icc/8_final.gds          84823570  4ac005a42265dcef6c048fc2db77f2ad1ed7c478fbad24732e4bc2a9094eeaed
    build/icc/1_synth.v             7140903  919124ac8664fc482120e2b8d86161d8302e4bbe9b202152b51b025c6581ac48
    build/icc/views/icc.v           7303416  4ef84aee7c4bd21b18c977fb118c198b21a7d8a40095ab5169917f8baee8e337
    build/icc/views/icc.lef           78538  23b2523e7931294d25624893206efbda58992aadd4dbf16371bb2cfda8ea9965
    build/icc/views/icc_ss.lib       302465  16ba744f1950c338c4497fb95b9f23d0907247b961e9fddd73c66dffd22d2b5c
    build/icc/views/icc_tt.lib       302235  2a09d220f6424fd87e81795ca5988defb08e8001dfe0500f4ca70086d4c4a538
    build/icc/views/icc_ff.lib       302051  be93f9a8e8e8f2bafb002e0fe8205986ba7a359d5036accfb31b750880673382
    build/icc/views/icc_ss.spef    98964894  07fa717126c9232778edfe417684f13a18424b8da01b9f5bac38c268011f14a6
    build/icc/views/icc_tt.spef    98964894  07fa717126c9232778edfe417684f13a18424b8da01b9f5bac38c268011f14a6
    build/icc/views/icc_ff.spef    98964894  07fa717126c9232778edfe417684f13a18424b8da01b9f5bac38c268011f14a6
    build/icc/views/icc_func.sdc       3549  d4d869ea36e2a789c9f513a28ea173c75c41bf3d868e54ab8b0ec8ad650e7677
    build/icc/views/icc_shift.sdc       2738  42f2e2a3fd07d745ff46c197d16e679224c1fbe57542b6226ad409898d2f8350

B0
~~

``make`` built B0 from synthesis to views without a failure; its own checks
passed (utilization over the L less the macros 55.6% against 56.0%, SLVT
10.8%, port registers within 25.5 ps of the mean, worst clock-pin slew
54.7 ps at SS, frozen outline unchanged, scan flush, four-state). B0's LEF
equals A0's (``23b2523e...``).

B0's global-route stage ended its repair at -30.8 ps setup and -2.8 ps hold
on the global-route estimates (r09: +11.6 ps and +5.1 ps). The same stage of
14b85ab, run on this run's tree-stage database in a scratch folder, gave the
same -30.8 ps, so the loss does not come from this run's changes to the
stage: this tree-stage database is the one that a mirroring in a process of
its own gives (``887c89bd...``, also the clean rebuild's), where r09's B0 had
another. Setup repair there ended at +17.2 ps, and the hold repair (473
buffers), the slew repair (121 buffers) and legalization after it took it to
-30.8 ps. The first route had no marker. On the extracted route setup was
-4.4 ps and hold -0.2 ps; two setup passes of the ECO reached +22.7 ps and one
hold pass +15.0 ps on the read-back wires, and the ECO's route left no
marker.

B0's ``--record`` sign-off failed one item::

    FAIL  slack        35 of 36 items passed
        fail setup/func/SS: -0.01073 ns (at least 0),
        u_history.g_context[0].u_group.select_e2$_SDFF_PN0_/QN to
        g_lane[9].u_lane.lateral_coef_e3[0]$_DFF_P_/D; 1 of 14585 endpoints miss

The path starts at context 0's history group, west of the coefficient
macros, and reaches lane 9 through three repair buffers and an ``OAI22x1``
that drives 9.9 fF at 163 ps of slew (174 ps of delay). The ECO read +22.7 ps
on this view before its route; the nets that its route laid again came back
with other wires than the ones read back, as in A0 (18 ps there). B0's
``--release`` run was not made, since the ``--record`` run had failed.

The make ended at 05:12 with make's error on ``b0-signoff`` (B0's sign-off
had failed); every other target had been built. Stage wall times and
checkpoints of B0 (s, first 16 hex digits; the second clone's column as for
A0): synthesis 41 ``6608ee87624cb7e1``, scan 18 ``2c0d7f21fa472691``,
floorplan 14 ``ec3dbcf52d57e2ec``, grid 29 ``c2550efeb7412bd3``, global
placement 320 ``fbd566dacafe5a58``, scan stitching 3 ``e6f406a7fd4221f1``,
placement 117 ``08849d345b4824be``, tree 158 ``887c89bda9a7aa5f`` (all equal
in the second clone), global route 1,507 ``40239c3acaf35f27`` (second clone
``60992a64a79431e0``, step digests equal), detailed route 2,960
``4c191da73e3e490b``, ECO 1,918 ``b1bdfb03222eb11c``.

B0's views (size in bytes, SHA-256; the TT and FF SPEF equal the SS one)::

    build/b0/8_final.gds           90012908  964be5cb809617683d700107b10cccd0a60c11a5566b0e36879aa27ebd7a5dad
    build/b0/1_synth.v              7331745  6608ee87624cb7e102164221ab9a1ce043228613e8e6fc8c83364bb0a8226271
    build/b0/views/icc.v            7657784  51ff06603f201e2c687702af3fada3d9184a48cf65a8b1dd2d928d80397eaca8
    build/b0/views/icc.lef            78538  23b2523e7931294d25624893206efbda58992aadd4dbf16371bb2cfda8ea9965
    build/b0/views/icc_ss.lib        348558  e868c6d243909df8833d581d203e59a840fb2b6393e9ad2b1985d3680d886d32
    build/b0/views/icc_tt.lib        348223  bb08c18d00f21d610d339be89e2a2499d62dc96e9a428740c224df811767de0f
    build/b0/views/icc_ff.lib        347932  d5db1220b43fa9c7ce9c270ee89bd6a300ba3e979cca9078597bff4c7e7af939
    build/b0/views/icc_ss.spef    106455010  1cdebfb3c9a8322e756346205c8c5bec6763ce9d59ea44315002e3b70e22fd90

``runs/signoff.csv`` takes A0's rows from this run's ``--record`` sign-off;
B0's rows stay those of its last passing sign-off (r09), and B0's figures
of this run are the ones above.

.. image:: pictures/r10_a0_units.png

A0's final layout by unit (``make unit-picture``, run r10).

.. image:: pictures/r10_a0_congestion.png

A0's routed wire over free tracks, M2 to M7 (``make congestion-picture``,
run r10).

.. image:: pictures/r10_b0_units.png

B0's final layout by unit (run r10).

After the run, a second round of repair in the global-route stage where the
first ends below zero (commit 7f99670) took this tree-stage database to
+17.2 ps setup and +11.8 ps hold with no violator (scratch folder, 4 threads).
It is not part of r10.

The second clone
----------------

A second fresh clone of 2a6975d, ``build/`` empty, ran
``make -j 2 groute b0-groute`` at CPU priority 19 from 01:53 beside the first
(its detailed routes would not have fit the machine's memory beside the
first's). Both variants' checkpoints were byte-identical to the first
clone's from synthesis to the tree stage, and every step digest of the place,
tree and global-route stages was equal. Both ``6_groute.odb`` files differ
from the first clone's byte for byte (A0 ``08150821...``, B0
``60992a64...``), as in the two scratch runs above. Read back and written
again, two such databases still differ, first inside the library section's
entry of ``NOR2x2_ASAP7_75t_L``, which holds the masters' pin-access data;
whether the detailed router reads that data, and so whether the routes of two
builds can differ from there, is not known. The second clone's detailed
routes, ECOs and sign-off were not run.

Open items
----------

- B0 misses setup at SS by 10.7 ps on one endpoint (above); release 1.0.1 is
  not declared, and ``signoff/pending`` lists the miss.
- The ECO's route takes back 18 ps (A0) and 33 ps (B0) of the setup that its
  passes read on the wires read back; the ECO does not extract its own route.
- The global-route databases of two builds differ in their masters'
  pin-access data (above), and the detailed routes of two builds were not
  compared.
- A0's clock-pin slew at sign-off rose from 35.1 to 54.3 ps (limit 60), and
  its port skew from 27.3 to 37.5 ps (window 47.2 ps). Their causes were not
  looked into.
- The clean rebuild's machine (AMD EPYC, no AVX-512) was not available here,
  so that its tree stage with the mirroring in a process of its own gives the
  same checkpoint is shown for B0 (``887c89bd...`` in both) and not for A0.
