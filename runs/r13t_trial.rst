r13t: trial of spare cells and clock leaves
===========================================

Release 1.1 adds spare cells to both variants and keeps the clock tree's
buffers among their loads (ICC design plan, section Spare cells and clock
leaves). Both change every stage from global placement on, so they were
judged at placement, the tree and global route first, and A0 was then taken
on to sign-off. This run is a trial, not a release run. It was built in the
working build folder, with stages rebuilt as the commits below changed their
inputs, at ``THREADS`` 8 from global route on (6 and 4 in the first tries
of the tree and global route), on the machine of r10 to r12.

A0's final layout by unit, with the spare clusters in black, and its routed
track use (``make unit-picture``, ``make congestion-picture``):

.. image:: pictures/r13t_a0_units.png

.. image:: pictures/r13t_a0_congestion.png

The trial took in these commits, in order:

=========  ==============================================================
Commit     Change
=========  ==============================================================
c8d11db    spare cells in synthesis, placement and the floorplan check
b0c0847    tree stage: buffers among their loads, macro gates on their
           own buffers, clock tree check
e20e234    tree stage: every tree buffer that misses its reach follows its
           loads, deepest level first
2977ef8    A0 keeps back 15% of M4 to M7 in global route, as B0 does
3b174a9    the second round's whole reroute of 666a6c9 taken out again
7fa0f11    the unit picture's small legend fits the spare cells' line
abb195b    B0 only: a screen at the notch corner for global placement
           (B0's second build)
=========  ==============================================================

Spare cells
-----------

Synthesis appends 65 clusters of 17 cells (1,105 cells) to the netlist, and
global placement starts with them fixed. Everything else in the synthesized
netlist is r12's, line for line.

==============================  ===============  ===============
Figure (placement)              A0               B0
==============================  ===============  ===============
clusters, complete and fixed    65               65
farthest register from one      21.5 um          20.5 um
                                (``g_lane[7]``)  (``base[317]``)
standard cells placed           54,687           57,343
  (r12)                         (53,285)         (56,691)
setup at SS after repair        +61.1 ps         +62.5 ps
  (r12)                         (+62.4 ps)       (+61.0 ps)
==============================  ===============  ===============

The floorplan check passed on both legal placements and failed on each
planted fault: cluster 0 removed ("spare cluster 0 lacks 17 of its 17
cells"), cluster 0 moved 12 um east ("is centred at (32.33, 11.47) um, its
site is (20.30, 11.60) um") and the east strip's eight clusters removed
("1344 of 5706 registers lie more than 24.0 um from a cluster", farthest
62.2 um). ``signoff run --early`` passed on A0's global placement, and
``signoff run --only structure,equiv,rtl`` on A0's placed database (a
configuration that names it in place of the final one, not committed)
passed all three: the spare flops, their tied clocks and the constant
outputs needed no entry.

Clock tree
----------

The tree builder by default moves a branch point that lands on a macro, and
every point whose parent moved, back onto the branch length around its
parent. On this floorplan that put 30 of the 64 last-level buffers of r12's
tree more than 7 um from where the clustering had them, up to 84 um, in the
macro channels, and the macro clock gates, hung one level above their
nearest register's leaf, inherited those far drivers. The stage now builds
the tree without that step, moves every tree buffer with a load beyond its
reach among its loads (splitting it where they do not fit), puts each macro
clock gate (an ICGx8DC) at its macro's clock pin with a BUFx12 of its own,
and fails beyond 25 um to a clock pin, 70 um to a tree buffer or 45 ps of
clock-pin slew at SS.

The first version moved only the leaf buffers and their drivers, from the
root down. A0 passed, and B0 failed its own check twice: first on
``clkbuf_6_44__f_clk`` (three leaf buffers 81 to 89 um away), then, with
those drivers split as well, one level up (``clkbuf_3_5_0_clk`` to
``clkbuf_5_22_0_clk``, 91.8 um). Taken from the deepest level up, B0's tree
passes with 12 buffers moved and 29 copies.

========================================  =========  =========  =========  =========
Tree stage, placement parasitics           A0 r12     A0 r13t    B0 r12     B0 r13t
========================================  =========  =========  =========  =========
worst register clock-pin slew, SS          70.0 ps    28.8 ps    67.1 ps    28.7 ps
worst macro clock-pin slew, SS             65.2 ps    32.4 ps    53.0 ps    32.4 ps
longest wire to a clock pin                90.6 um    24.8 um    91.2 um    23.7 um
longest wire to a tree buffer              104.4 um   62.6 um    140.8 um   65.4 um
port registers, worst from the mean, SS    35.4 ps    19.9 ps    29.7 ps    23.6 ps
port registers, worst from the mean, FF    31.3 ps    15.5 ps    30.0 ps    19.3 ps
macro clock pins from the mean, SS         +12.7 to   +17.5 to   +10.0 to   +19.1 to
                                           +63.7 ps   +38.7 ps   +50.5 ps   +34.8 ps
register spread, SS                        64.5 ps    60.0 ps    76.3 ps    88.4 ps
setup at SS after legalization             +5.2 ps    -13.7 ps   +9.0 ps    +22.9 ps
hold at FF after legalization              +4.2 ps    +9.0 ps    +13.8 ps   +10.6 ps
========================================  =========  =========  =========  =========

r12's figures are those of its databases, with the tree check run on them
(A0: "128 loads beyond their reach and 98.0 ps worst clock pin slew", which
is the check failing on a bad input). A0's setup at the end of the stage
went from +7.1 ps after hold repair to -13.7 ps after legalization, on the
``rs1_valid`` input path into ``u_stream_in1.spare_beat[94]`` through two hold
buffers (the skid buffer's spare entry, not a spare cell); global route
repairs it.

Global route
------------

A0 first failed global route twice on one or four gcells near the notch's
inner corner, left over after the repair's incremental route, with A0's
quarter of M4 to M7 kept back. Each full global route in those runs, the
whole reroute after the repair included, reported no overflow on any layer,
but the congestion report, which the global router writes from its 2D grid,
kept one gcell one track over its summed capacity (capacity 14, usage 15, at
(171.6, 99.2) um). A0 used at most 33% of any of M4 to M7, so it now keeps
back 15% there, as B0 has since r07. With that, A0's global route passed
first time:

===================================  ===========  ===========
A0, global route                     r12          r13t
===================================  ===========  ===========
setup at SS after global route       -48.1 ps     -84.1 ps
after the first round                +21.0 ps     +21.8 ps
hold at FF after repair              +15.0 ps     +14.5 ps
congested gcells                     0            0
M6 gcells full over the coefficient  2.7%         3.4%
macros (limit 5%)
stage time                           871 s        734 s
===================================  ===========  ===========

A0's detailed route, ECO and final
----------------------------------

A0 went on from that global route in the same make:

- detailed route: no violation and no antenna violation, 3,204 s on
  eight threads beside B0's global route and a CI run;
- ECO, first round: -8.4 ps setup and +5.6 ps hold on the extraction; its
  setup pass read +25.6 ps on the read-back wires and its hold pass
  +15.0 ps; 126 cells changed, four ``pclk`` leaf buffers moved to their
  sinks' centre, no marker; the rounds 7_2_eco and 7_3_eco found +25.5 ps
  and +14.9 ps and passed the database on;
- final: 61,252 placed cells (sign-off's count; the flow's summary leaves
  out the 130 spare ties), 1,105 of them spare cells (1.8%), 7,743.6 um² of
  cells, utilization 53.5% (r12: 61,219 cells, 7,604.2 um², 52.5%), no fill
  needed, no router marker.

================================================  ==========  ==========
A0, final layout, the flow's own checks            r12         r13t
================================================  ==========  ==========
setup at SS, extracted                             +7.6 ps     +25.5 ps
hold at FF, extracted                              +5.3 ps     +14.9 ps
worst clock-pin slew (``slew_max``, SS)            61.6 ps     33.3 ps
port registers, worst from the mean, SS            37.5 ps     16.5 ps
port registers, worst from the mean, FF            32.4 ps     13.0 ps
farthest register from a spare cluster             (none)      21.5 um
open-area density                                  53.4%       54.9%
channel density                                    49.9%       49.5%
================================================  ==========  ==========

The floorplan check, the clock window on the extraction and the scan flush
of the final netlist (8 chains, 1,444 edges) passed. The make stopped once at
the unit picture, whose legend with the spare cells' line ran 1.1 um past the
notch in its small version; the small legend's line spacing went from 17 to
16 points. When the make was started again it began A0's global route anew,
because 3b174a9 had changed ``flow/groute.tcl`` after A0's global route had
run. That run was stopped at once, and the make's last steps (pictures,
final checks, four-state, macro activity, sign-off) were run by hand on the
final database. A0's global route took its first round only, so the lines
that 3b174a9 took out never ran there, but the layout is not yet the
committed scripts' byte for byte: the release run rebuilds it.

A0's sign-off
-------------

``signoff run signoff/icc.toml -j 8`` on that final database, without
``--record``, from 02:16 to 02:43:

::

   PASS  slack        36 of 36 items passed, 568 s
   PASS  clocks       16 of 16 items passed, 866 s
   PASS  faults       13 of 13 items passed, 393 s
   FAIL  record       19 of 20 items passed, 0 s
           fail wire_length_um: 4.9816e+05, recorded as 4.8664e+05 (within 9.73e+03)
   SIGNOFF FAIL icc (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels

==========================================  ==============  ==============
A0, sign-off                                r12             r13t
==========================================  ==============  ==============
setup at SS                                 +7.6 ps         +25.5 ps
hold at FF                                  +5.3 ps         +14.8 ps
clock-pin slew at TT (60 ps, 1.1: 45 ps)    54.3 ps         20.8 ps
port registers from the mean (47.2 ps,      37.5 ps         16.5 ps
1.1: 30 ps)
placed cells                                61,219          61,252
wire length                                 486,640 um      498,161 um
power                                       67.5 mW         67.6 mW
static IR drop                              2.65%           2.66%
==========================================  ==============  ==============

The record check compares with release 1.0.1's rows of
``runs/signoff.csv``, and the wire length is 2.4% over them, beyond its
2%. That row stands in ``signoff/pending`` until the release run writes its
own. The faults check ran the three new spare-cell faults with the others,
and each failed the floorplan check as planted. The four-state simulation and
the macro activity counts passed (RTL, unchanged).

B0's global route
-----------------

B0's global route failed. Its first round ended at -56.1 ps after a whole
reroute for one gcell left by the incremental route, and its second round's
incremental route again left one gcell at the notch's inner corner
((173.9, 104.9) um, capacity 19, usage 20) in the 2D report, with no
overflow on any layer in any of its full routes. A whole reroute in the
second round (666a6c9) was tried in that run, and its result is not a clean
measurement: ``flow/groute.tcl`` was edited (comment lines added at the top)
while the run read it, and the run ended on a Tcl parse error. That change
was taken out again (3b174a9).

B0's global route was run again with 3b174a9's script, outside the make, on
the same tree database. Its first round again routed the whole design for
one gcell left by the incremental route and ended at -56.1 ps, and the
second round repaired setup to +3.2 ps and hold to +5.1 ps with no pin over
its slew, capacitance or fanout limit. The stage then failed on the same
gcell, one track over in the 2D report:

::

   groute: second round, 0 pins over their slew, capacitance or fanout limits
   Error: groute.tcl, 162 global route after repair left 1 congested cells
   violation type: Horizontal congestion
   comment: capacity:19 usage:20 overflow:1
   bbox = (173.8500, 104.8800) - (174.4200, 105.4500) on Layer -

The gcell lies in the band's top row, 1.7 um east of the notch's inner
corner, under the LLR pins of the notch's south edge. Its capacity (19
tracks) is below its neighbours' (21). The corner was already the most used spot of A0's
routed layout in release 1.0.1 (``runs/pictures/r10_a0_congestion.png``), and
A0's trial layout uses it a little more (above). Why the 2D report keeps it
over while every 3D report has no overflow was not traced, and no detailed route of
B0 was run. B0 is the open item of this trial.

B0's second build: a screen at the notch corner
-----------------------------------------------

The gcell lies in the top rows of the band, where B0's placement had packed
lane registers: between x 174 and 180 um and y 101 and 105.6 um the cells
covered 72.6% of the area after the tree (A0: 52.0%, and 47 to 60% in the
rows around; the placement target is 62%), 34 of them scan flops of four
lanes' product and base registers (``flow/window_density.tcl`` on both
tree-stage databases). The global router's own pass or fail, without
``-allow_congestion``, is decided on its 2D grid as well (GRT-0118), so the
stage's check stays as it is. abb195b gives B0 a partial placement blockage
for global placement only: 6 um west to 14 um east of the core's corner,
5.4 um deep, at 80% of the sites (doc/floorplan.rst, section Notch corner
screen). A0 lays none: at its setting of 100 the step is skipped. A0's
stages were not run again after that change.

B0 was built again from global placement in the same build folder at
``THREADS`` 8 (``make b0-groute``, then B0's own make to the views), with no
other run beside it:

===================================  ============  ============
B0                                   first build   second build
===================================  ============  ============
corner rows after the tree           72.6%         52.2%
setup at SS after the tree           +22.9 ps      +21.4 ps
hold at FF after the tree            +10.6 ps      +12.8 ps
setup at SS after global route       -176.6 ps     -162.2 ps
after the first round                -56.1 ps      +20.6 ps
after repair (setup, hold)           +3.2, +5.1    +20.6, +11.3
congested gcells                     1             0
M6 gcells full over the coefficient  (not reached) 5.0% (404 of
macros (limit 5%)                                  8,120)
global-route stage time              (failed)      1,382 s
===================================  ============  ============

The first round ended without a whole reroute, so no second round ran. The M6
check over the coefficient macros passed with 404 full gcells of 8,120
(4.98%), 2 gcells under its bound; ``u_coef.u_sram_lateral`` has 348 of them
(8.6%), A0 279 in all (3.4%). That margin is thin, and its cause was not
traced.

- detailed route: no violation and no antenna violation, 2,871 s on eight
  threads, 530,987 um and 678,412 vias;
- ECO, first round: +9.0 ps setup and +9.4 ps hold on the extraction; its
  setup pass read +26.2 ps on the read-back wires and its hold pass
  +15.0 ps; 164 cells changed, four ``pclk`` leaf buffers moved to their
  sinks' centre, no register moved to a nearer leaf, 336 nets routed again,
  no marker; 7_2_eco and 7_3_eco found +25.8 ps and +6.0 ps and passed the
  database on;
- final: 64,806 cells in the flow's summary, 8,132.5 um², utilization 56.1%
  (target 56.0%), no fill, no router marker; the floorplan check, the clock
  check, the scan flush (8 chains, 1,528 edges) and the four-state run
  passed; the farthest register from a spare cluster is 21.2 um away
  (``g_lane[14].u_lane.llr_e5[1]``).

B0's final layout by unit and its routed track use (the corner stays the
most used spot, and routed without a marker):

.. image:: pictures/r13t_b0_units.png

.. image:: pictures/r13t_b0_congestion.png

B0's sign-off
-------------

``signoff run signoff/icc_b0.toml -j 8`` on that final database, without
``--record``, from 05:51 to 06:23:

::

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS icc_b0: 31 passed; not applicable: antenna, rebuilt, levels

==========================================  ==============  ==============
B0, sign-off                                r12             r13t
==========================================  ==============  ==============
setup at SS                                 +27.3 ps        +25.8 ps
hold at FF                                  +7.4 ps         +6.0 ps
clock-pin slew at TT (60 ps, 1.1: 45 ps)    41.5 ps         17.3 ps
port registers from the mean (47.2 ps,      26.4 ps         16.0 ps
1.1: 30 ps)
placed cells                                64,897          64,936
wire length                                 535,124 um      531,305 um
power                                       68.7 mW         68.8 mW
static IR drop                              2.66%           2.86%
==========================================  ==============  ==============

Setup and hold are 1.5 ps and 1.4 ps short of r12's. The worst hold
endpoint is a scan shift path, lane 15's ``combined_product_e4[10]`` QN
straight into lane 0's ``back_coef_e3[4]`` SI, whose capture clock comes
24.7 ps later; the worst setup path runs from history 1's
``select_e2`` to lane 13's ``back_coef_e3[3]``. The ECO repairs setup and
hold only where they are below zero, so it takes neither back up to r12's
figures. The static IR drop rose from 2.66% to 2.86% of the 3% limit; the
spare cells draw no current of note, and the cause was not traced.
Frozen (outline, pins and pin order kept from A0's final database), LVS,
equivalence, DRC, mutants and the bench passed as in r12. The record
check passed against release 1.0.1's B0 rows.

A trial metal-only change
-------------------------

A small functional change was made on A0's final database of this trial with
a spare cell only, and signed off as a metal-only change would be
(``eco/spare_example``, ``flow/spare_eco.tcl``, ``make spare-example``; the
steps were run by hand here, since the working build's A0 stages are older
than abb195b's change to the global-placement command, and ``make`` would
have built A0 again; the wire removal of ``flow/spare_eco.tcl`` has since
moved, unchanged, into a procedure of ``flow/backend.tcl`` that the ECO
round shares). The change: the APB write data's bit 0 is written
inverted (``eco/spare_example/rtl.patch``). The patched RTL was synthesized
by the flow's synthesis (42 s). The change file puts the nearest unused
spare inverter between the net of ``apb_pwdata[0]``'s input buffer and the
AO21 that loads ``req_wdata[0]``:

::

   spare eco: spare_09_inv_0 is the nearest unused inv to (97.04, 38.20) um, 6.2 um away
   spare eco: spare_09_inv_0/A to net7291 (was spare_09_low)
   spare eco: net spare_eco_pwdata0 made
   spare eco: _079977_/A1 to spare_eco_pwdata0 (was net7291)
   spare eco: spare_09_inv_0/Y to spare_eco_pwdata0 (was open)
   spare eco: 3 nets to route again: spare_09_low net7291 spare_eco_pwdata0

The detailed router took 27 minutes on eight threads at 21 GB, since it
reads the whole design, and ended with no marker (41 violations after its
first pass, none after its fourth). ``flow/final.tcl`` then added no fill and
gave +25.8 ps setup and +14.9 ps hold on the extraction. ``signoff run
eco/spare_example/icc_spare.toml --only frozen,equiv,lvs,drc,routing,slack``:

::

   PASS  equiv        6 of 6 items passed, 130 s
   PASS  frozen       4 of 4 items passed, 138 s
   PASS  slack        36 of 36 items passed, 142 s
   PASS  lvs          7 of 7 items passed, 226 s
   PASS  routing      5 of 5 items passed, 363 s
   PASS  drc          3 of 3 items passed, 586 s
   SIGNOFF PARTIAL icc_spare (not signed off): 6 passed; not run: ...

``frozen`` kept the base layers (the same cells in the same places, fill
included), the outline, the pins and the pin order against A0's final
database. Two runs on bad inputs: the same sign-off configuration with A0's
unchanged synthesized netlist failed ``equiv`` on the changed register
(``fail registers: 1 of 5853 registers' next states differ from the
synthesised netlist: req_wdata[0]``), and a change file that resized the
spare inverter stopped the stage (``spare eco: the change moved or resized
spare_09_inv_0``). The APB path has nanoseconds to spare, so the trial says
nothing about a gate's cost on a lane path (design review S1), and no spare
flop was used (S5). The bench and the other checks were not run on the
changed design.

Not run or not checked
----------------------

- B0's first build was not routed; the second build (with the corner screen)
  was, in the same build folder.
- A second build or a fresh clone: the trial was built in the working
  build folder, over stages of earlier tries.
- A metal-only change on a lane path or with a spare flop (design review
  S1 and S5); the trial above used one inverter on an APB path.
- The placement and tree checkpoints of A0 and B0 are one file at four, six
  and eight threads (``4_place.odb`` and ``5_cts.odb`` digests in
  ``reports/stage_times.txt``), which is all that was compared between
  thread counts.
