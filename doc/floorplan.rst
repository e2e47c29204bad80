Floorplan
=========

The block is an L: a 3:2 box whose north-east corner, 35% of the width by 40%
of the height, is left to the decoder's input buffers. Eighteen
``fakeram_256x128`` macros stand upright in pins-to-pins pairs, six pairs
along the south edge from the west corner and three at the west end of the
north edge. The logic fills the rest of the west arm, the band under the notch
and the east end of the south band, and centres on the notch's inner corner.
Everything below is built by ``flow/floorplan.tcl``, ``flow/pins.tcl`` and
``flow/pdn.tcl`` and held to its rules by ``flow/check_floorplan.tcl``.

Outline
-------

Utilization is standard-cell area (taps, ties and buffers in, fill and decap
out) over the core L less the macros, with a target of 52% for the A0
netlist. The core is the die inset by 1.08 um (four rows) on every edge, so
pins and the ends of the supply straps never meet.

The macro is 16.72 x 84 um, so the eighteen take 25,281 um². With a cell
area A the core L must hold A / 0.52 + 25,281 um². For a box of height H the
core L is 1.29 H² - 5 m H + 4 m², where 1.29 = 1.5 x 0.86, 5 H is the
perimeter and m is the inset. We solve for H, round it up to whole rows and
take the width and the notch from it.

The cell area is the one variable, at the top of ``flow/floorplan.tcl``. The
first full pass placed 6,998 um² on the previous outline and 6,909 um² on this
one, taps and repair buffers included. The clock tree and hold repair will add
some percent, so we plan with 7,500 um² and set the figure again from the
measured area when the outline is frozen.

====================================  ===================
Item                                  A = 7,500 um²
====================================  ===================
core L needed                         39,704 um²
box (die)                             266.49 x 177.66 um
notch                                 93.258 x 71.010 um
notch inner corner                    (173.232, 106.650)
core L after rounding                 39,768 um²
free area (core L less macros)        14,487 um²
cells at 52%                          7,533 um²
====================================  ===================

Each 1,000 um² of cells moves the height by about 4.2 um.

The die is a true six-vertex polygon, not a rectangle with a blocked corner.
Rows, supply straps and routing stay inside it, and the DEF carries it as the
die area. Global placement spreads cells over the bounding box, so the notch
(with the core inset around it) also carries a placement blockage.

Why the south band no longer holds seven pairs
----------------------------------------------

The first arrangement was sized for an estimate of 8,800 um² of cells. It put
seven upright pairs along the whole south edge and two at the west end of the
north edge. Seven pairs need 7 x (2 x 16.72 + c) + 2 x 1.08 um of die width,
which is 267.74 um at the narrowest channel we accept (c = 4.5 um).

=====================  ==============  ======================================
Cell area              Box width       Seven pairs at c = 4.5 um
=====================  ==============  ======================================
8,800 um² (estimate)   274.59 um       fit, with c = 5.48 um
7,500 um² (planning)   266.49 um       1.25 um short
6,998 um² (placed)     263.25 um       4.49 um short
=====================  ==============  ======================================

Seven pairs fit only above 7,730 um² of cells (8,280 um² at c = 5 um). So the
arrangement was redesigned for the measured area before anything else was
traded, and the outline target stays as it is.

Macro arrangement
-----------------

The macro is upright only. ASAP7 is a FinFET process, so a macro may be
mirrored or turned by 180 degrees (R0, R180, MX, MY) but never turned by 90.
Its LEF blocks M1 to M4, with every signal pin on the long left edge in R0
(M4, 0.288 um pitch). Read data sits in the lower 37 um of that edge, write
data above it, and address, enables and clock in the top 6 um.

Two macros face pins to pins across a 5.0-um channel, and pairs stand back to
back with no gap, so a pair is 38.44 um wide. Six pairs along the south edge
take 230.64 um of the 264.33-um core width and leave a strip 33.69 um wide at
the east end. Three pairs on the north edge take 115.32 um of the 171.07-um
core width of the west arm.

Two upright rows that overlap in x leave H - 2 m - 168 um between them, 7.46 um
at 7,500 um² once the north row is set on its M4 tracks. The corridor takes
the whole change of height, about 4.2 um for every 1,000 um² of cells, so it
bounds the arrangement. The script stops when it falls below 3 um, which
happens under about 6,480 um². The rows overlap only over the west 116 um, and
the corridor meets the west edge at its middle, where the read streams enter.

Macros are found by master and instance name, and each group's banks go to
its two pairs, banks 0 and 1 in the first, 2 and 3 in the second. South
macros use MY and R0, which keep the control pins at the top, next to the
corridor and the logic. North macros use R180 and MX, which bring them down to
the corridor.

=========  ============================  ===============  =========
Slot       Macros (left, right)          x of left macro  y
=========  ============================  ===============  =========
north 0    history 0, banks 0 and 1      1.080            92.568
north 1    history 0, banks 2 and 3      39.520           92.568
north 2    coefficient back, lateral     77.960           92.568
south 0    history 1, banks 0 and 1      1.080            1.104
south 1    history 1, banks 2 and 3      39.520           1.104
south 2    history 2, banks 0 and 1      77.960           1.104
south 3    history 2, banks 2 and 3      116.400          1.104
south 4    history 3, banks 0 and 1      154.840          1.104
south 5    history 3, banks 2 and 3      193.280          1.104
=========  ============================  ===============  =========

The right macro of each pair sits 16.72 + 5.0 = 21.72 um east of the left
one. The y positions put the macro's M4 pins on the M4 tracks.

The slots are given out by the wires that each pair exchanges with the
logic. A history group keeps its macros' write data and read data inside its
two channels, because its write register and read register sit there. Only
the read register's 128 bits leave, one byte to each lane, and that stage
(E2 to E3, through the class selection and the coefficient multiplexers) is
the block's longest. The coefficient pair exchanges 512 bits with the logic:
256 bits of write data from the staging buffer, and 256 bits of read data to
the row registers and back to the staging buffer. So the coefficient pair
takes north 2, next to the logic block, and the row registers stand at the
block's west edge from where they fan out to every lane. History 0 takes the
two far north slots and history 1 the two far south slots.

We ran both assignments of the north slots on the same netlist, outline and
macro places, with the same scripts.

==========================================  ================  ================
Figure                                      coefficient in    coefficient in
                                            north 0           north 2
==========================================  ================  ================
setup WNS at SS after placement             +70.0 ps          +62.0 ps
setup WNS before ``repair_timing``          +4.9 ps           -1.5 ps
worst group read register to lane           +74.2 ps          +62.0 ps
global-route wirelength                     648,595 um        552,950 um
M5 and M6 usage at global route             24%, 35%          17%, 26%
global-route time                           6 min 26 s        2 min 10 s
setup WNS on global-route parasitics        -48.7 ps          +52.5 ps
setup TNS on global-route parasitics        -156.4 ps         0
==========================================  ================  ================

With the coefficient pair in the far corner, its 512 wires cross about 100 um of
macros on M5 and M6, and the routed estimate loses 100 ps. Moving history 0
one slot west costs its lanes 12 ps at placement, which placement repair
makes up. We keep the coefficient pair in north 2. With the routing stage's
tighter layer adjustments (below), the assignment with the coefficient pair in
north 0 also left 68 overflowed edges on its placement before scan stitching,
at the notch's inner corner and over the south 4 macros.

Two other arrangements were weighed and not run:

- Five pairs south and four north leave the same overlap between the rows (at
  least 9 x 38.44 - 264.33 = 81.6 um) and put a pair in the north-east part of
  the west arm, where the lanes are.
- Six pairs south set flush against the east edge move history 1 33.69 um
  nearer the lanes but split the free area. The 2,830 um² strip would then
  sit at the south-west corner, away from the lanes and the output queue,
  which takes the east strip in the run below.

Logic regions
-------------

===============================  =========================  ============
Region                           Extent (um)                Area
===============================  =========================  ============
logic block (west arm)           x 116.4 to 172.2,          5,100 um²
                                 y 85.1 to 176.6
band under the notch             x 172.2 to 265.4,          1,909 um²
                                 y 85.1 to 105.6
east strip                       x 231.7 to 265.4,          2,831 um²
                                 y 1.1 to 85.1
corridor                         x 1.1 to 116.4,            860 um²
                                 y 85.1 to 92.6
nine channels                    5.0 x 84 each              3,780 um²
===============================  =========================  ============

In the placement below the data flow runs as follows:

- The skid buffers sit by the stream pins, in the west channels and the
  corridor (stream 0 near (18, 69), stream 1 near (18, 106)). The arbiter and
  tracker sit in the corridor at (54, 87), among the history groups, and the
  accepted beat reaches all sixteen history macros with 401 ps to spare.
- Each group's read register sits in the channel of its pair nearer the
  lanes (x 58.7 for history 0 and 1, 135.6 for history 2, 174.1 for
  history 3).
- The lanes fill the logic block and the band under the notch and centre on
  (186, 109), just east of the inner corner.
- The row registers stand along the west edge of the logic block, beside the
  coefficient pair.
- The output queue (1,313 flops) fills the east strip, and the output slice
  drives the pins on the notch's two inner edges.
- The APB slave and bridge sit in the channel of south 2, about 30 um west of
  their pins.

Channel and open-area density
-----------------------------

A channel holds its two macros' input hold buffers after the clock tree (138
inputs each with about five buffers, near 100 um² for the pair), half of its
group's read and write registers (128 flops, 37 um²) and the bank
multiplexers. At placement, before any hold repair, the nine channels hold
1,550 um², 41.0% of their area, and the open area (free area less channels,
10,707 um²) is at 50.0%. If hold repair adds its 900 um² in the channels, they
reach 65% of their area (82% of their rows) and the open area stays at 50%.
If it all lands in the open area instead, that reaches 56%. Placed in this
outline with 16 coupling classes, B0 had its open area at 58.5% before the
clock tree and hold repair, against A0's 50.0% at the same stage, so B0 takes
eight classes (ICC design plan, section B0, Size).

``flow/check_floorplan.tcl`` reports both densities. It fails when the open
area is above 60%, in A0 and in B0. Until the outline is frozen it fails when
utilization is above 60%, and once the outline is frozen it fails when
utilization is more than one point from its target.

Notch corner screen (B0)
------------------------

The band's top rows beside the notch's inner corner lose horizontal tracks
to the grid: the strip that the grid stage lays along the notch's
south-facing edge (M2 and M6) and an M6 VDD strap in the same gcell row
(y 104.92 to 105.21 um). Nets from the west arm turn into the band there.
B0's first trial build with spare cells (run r13t) stopped in global route on
the gcell (173.85, 104.88) to (174.42, 105.45) um, 1.7 um east of the core's
corner, one track over its summed capacity (19 against 20). After the tree,
cells covered the band's top rows near the corner as follows (cell area over
window area, taps left out, read from the tree-stage databases by
``flow/window_density.tcl``):

=====================================  ===========  ===========  ===========
Rows y 101.0 to 105.6 um, x (um)       A0 (r13t)    B0 (r13t)    B0, screen
=====================================  ===========  ===========  ===========
160 to 166                             52.6%        60.2%        56.9%
168 to 174                             52.6%        65.8%        64.1%
174 to 180                             52.0%        72.6%        52.2%
180 to 186                             54.6%        67.1%        53.7%
200 to 206                             59.4%        58.4%        66.1%
=====================================  ===========  ===========  ===========

In B0's first build 34 of the cells between x 174 and 180 um were scan
flops of four lanes' product and base registers (12.4 of 27.6 um²), where A0
has gates. B0 therefore lays a partial placement blockage over the corner
for global placement: from 6 um west to 14 um east of the core's corner and
5.4 um (20 rows) deep, at 80% of the sites (``CORNER_SCREEN`` in
``flow/b0.mk``, laid and removed in ``flow/global_place.tcl``). Global
placement fills a fifth of the sites there with fixed dummies; legalization
and the later stages do not see it. With it, B0's global route left no
congested gcell and ended at +20.6 ps setup and +11.3 ps hold after repair
(run r13t, second B0 build; release run r13 gave the same step digests and
figures in both of its clones). A0 lays none, since its corner rows stand at
the other rows' density.

Rows and taps
-------------

Rows stop 0.5 um short of every macro edge, which leaves room for access to
the M4 pins. Rows in a channel are 3.94 um wide. The kit's endcap is its tap
cell, so every row, even in a channel, has a tap at both ends. Along the
longer rows taps stand every 50 um, offset by 25 um from one row to the next,
so no cell is more than 25 um from a tap in its own row, inside the 30 um tap
distance.

Signal routing is limited to M2 to M7 (clock M4 to M7), and the floorplan
database carries that setting forward.

Spare cells
-----------

Both variants carry clusters of spare cells, so that a small functional
change after the base layers are taped out can be made in metal alone. The
clusters are written into the synthesized netlist (``flow/spares.tcl``,
called from ``flow/synth.tcl``), so A0's frozen RTL and B0's patches stay as
they are and equivalence finds the spares in both netlists. Global placement
starts with every cluster placed and fixed at its site, and the logic flows
round them.

The mix follows the cells that the netlist uses most. In A0's final netlist
of release 1.0.1 these are AO21x1 (9,432), BUFx2 (9,099), SDFHx1 (5,658),
NOR2x1 (4,824), NAND2x1 (4,487), INVx1 (4,182), OA21x2 (2,975), AOI21x1
(2,895), OAI21x1 (2,795) and XOR2x2 (2,772). A cluster holds:

=========  ======  ==========================================
Cell       Count   Use
=========  ======  ==========================================
SDFHx1     2       a register, which can also join a chain
XOR2x2     1       parity, comparison
AO21x1     1       AND-OR, the commonest gate of the netlist
OA21x2     1       OR-AND
AOI21x1    1       inverted AND-OR
OAI21x1    1       inverted OR-AND
NAND2x1    2       any small function, with the others
NOR2x1     2
BUFx2      2       repair of a slow net, a delay
INVx1      2       polarity
TIELOx1    1       holds every input of the cluster low
TIEHIx1    1       a constant 1 for a change that needs one
=========  ======  ==========================================

The 17 cells take 7.34 um of row and 1.98 um². They stand in three rows
about 2.5 um wide, which fit between the end taps of a channel's 3.94 um
rows. The cells are named ``spare_NN_ROLE_K`` (``spare_07_nand2_1``, say),
and the tie net is ``spare_NN_low``.

- Every input, the flops' CLK, D, SE and SI included, is on the cluster's
  TIELO. A flop with its clock held low adds no load to the tree and never
  switches, and with SE low it stays out of scan. It gets a clock only when a
  change uses it, from the nearest leaf net.
- Outputs are left open.
- The gates, ties and tie nets are marked dont_touch, so repair never sizes,
  buffers or removes them. The flops are not, because a dont_touch flop stops
  the tree builder, and with no clock and no timed path repair leaves them
  alone anyway.

The regions are taken from the macro rows, the core and the notch, and each
is cut into the fewest equal cells no larger than the pitch, 24 um, with a
cluster at each cell's centre. A register lies at most half a cell's width
plus half its height from the centre (Manhattan).

=======================  =====================  ======  ========  ========
Region                   Extent (um)            Grid    Clusters  Farthest
=======================  =====================  ======  ========  ========
nine channels            5.00 x 84.00 each      1 x 4   36        13.0 um
corridor                 115.32 x 7.46          5 x 1   5         15.3 um
logic block (west arm)   55.75 x 91.48          3 x 4   12        20.7 um
band under the notch     93.26 x 20.47          4 x 1   4         21.9 um
east strip               33.69 x 84.02          2 x 4   8         18.9 um
total                                                   65
=======================  =====================  ======  ========  ========

So every register of the logic has a cluster within 24 um. The 65 clusters hold 1,105 cells, 1.8% of the placed
cells, and 129 um², which adds 0.9 points of utilization over the free
14,487 um² (A0 about 53.4% and B0 about 56.6%, estimated from the layouts
of release 1.0.1). Release 1.1 (run r13) has 53.5% in A0 and 56.1% in B0, with the
farthest register 21.5 um (A0) and 21.2 um (B0) from a cluster. The one-point rule of the frozen outline binds B0, whose
target is 56%. A0's outline was frozen at 52.9% with A0's own netlist, and
A0's final check holds only the 60% ceiling.

``flow/check_floorplan.tcl`` holds the pattern. Every cluster must be complete,
with each cell of the mix, fixed, within 4 um across and centred within 3 um
of its site. Once cells are on rows, every register must lie within 24 um of a
cluster's centre. The faults ``spare_cluster_removed``,
``spare_cluster_moved`` and ``spare_region_bare`` (the east strip stripped of
its clusters) each fail it.

Pins
----

Vertical edges take pins on horizontal layers and horizontal edges on
vertical layers. Every pin is on a track of its layer, 0.288 um long.

================  ===============  =========  =======  ============================
Edge              Start            Direction  Layers   Pitch
================  ===============  =========  =======  ============================
west              middle (88.83)   outward    M6       0.192 um
south             x 120.59         east       M5, M7   0.48 um, alternating layers
notch, south      corner + 2 um    east       M5       0.96 um
notch, west       corner + 2 um    north      M4       0.96 um
================  ===============  =========  =======  ============================

The west pins are on M6 only, because the macros at the edge block M4. They
run from y 58.6 to 119.1, over the two west macros and the corridor between
them.

West edge, from the middle outward. Stream 0 runs south and stream 1 north,
each in the order of the beat fields.

=====  ===================================================================
Order  Pins
=====  ===================================================================
1      ``rsN_valid``
2      ``rsN_ready``
3      ``rsN_tag[0]`` to ``rsN_tag[27]`` (word, context, row, page,
       commit, restart, channel, sequence)
4      ``rsN_data[0]`` to ``rsN_data[79]`` (cell 0 state and soft,
       then cells 1 to 15)
5      ``rsN_data[80]`` to ``rsN_data[127]`` (reserved in A0, the state
       below each cell in B0)
=====  ===================================================================

Notch inner edges, from the inner corner outward. Each lane's four bits are
together, bit 0 nearest the corner.

===========  ==============================================================
Edge         Pins
===========  ==============================================================
south        ``llr_valid``, ``llr_ready``, ``llr_data[0]`` to
             ``llr_data[31]`` (lanes 0 to 7)
west         ``llr_tag[0]`` to ``llr_tag[13]``, ``llr_data[32]`` to
             ``llr_data[63]`` (lanes 8 to 15)
===========  ==============================================================

South edge, west to east, centred under the logic block (x 120.59 to
169.04, over south 3 and south 4).

===================================================================
Pins
===================================================================
``scan_en``, ``scan_in[0]`` to ``scan_in[7]``
``presetn``, ``pclk``
``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[0]`` to
``apb_paddr[11]``, ``apb_pwdata[0]`` to ``apb_pwdata[31]``,
``apb_prdata[0]`` to ``apb_prdata[31]``, ``apb_pready``, ``apb_pslverr``
``clk``, ``rst_n``
``scan_out[0]`` to ``scan_out[7]``
===================================================================

Power grid
----------

=========  ===========  ==========  ==========  ===============================
Layer      Width (um)   Pitch (um)  Direction   Role
=========  ===========  ==========  ==========  ===============================
M1, M2     0.018        0.54        horizontal  rails on the rows
M5         0.12         3.456       vertical    straps over cells and macros
M6         0.288        5.4         horizontal  straps
M7         pads only                            landing pads of the M5 to M8
                                                stacks
M8         1.6          10.8        horizontal  mesh
M9         1.6          10.8        vertical    mesh, block supply pins
=========  ===========  ==========  ==========  ===============================

The pitch is that of one net, and VDD and VSS alternate. The M5 pitch is set
by the channel rows. A row 3.94 um wide must cross one strap of each net, and
a VDD and VSS pair spans 0.31 um, so the pitch must stay below 3.63 um. The
M5 offset of 1.2 um keeps every strap clear of the macros' edges, where a
strap that only grazes a macro's M4 rail gets no via. The macro places do not
depend on the cell area, so the offset holds when the outline is recomputed.

The connections are M1 to M2, M2 to M5, M5 to M6, M5 to M8 and M8 to M9, and
the macros' M4 rails join the M5 straps above them. M6 does not connect
straight to M8, because the two run in the same direction. The M5 to M8
stacks are two cuts tall, so M7 keeps its signal tracks and M6 loses few.
Every via above M5 is laid at a cut pitch of 0.114 um, which holds the
deck's V6 and V8 spacing. ``flow/pdn.tcl`` runs ``check_power_grid`` on VDD
and VSS and fails when either has an unconnected shape.

The grid is sized for 2.5 mW for each macro on top of the Liberty's own
clock power.

Placement and global route
--------------------------

Floorplan redesign run, build from commit 31767f0. The A0 scan netlist was
taken through the flow's floorplan, power grid, global placement, scan
stitching and placement stages, and then through global routing without a
clock tree. The first column is the previous floorplan (seven south pairs) on
the same netlist. This run repeats the chosen assignment of the comparison
above with that commit's scan stitching, which moves its figures by a few
picoseconds.

==========================================  ==================  ================
Figure                                      Seven south pairs   Redesign
==========================================  ==================  ================
box                                         274.59 x 183.06     266.49 x 177.66
standard-cell area at placement             6,998 um²           6,909 um²
utilization over the L less the macros      41.2%               47.7%
open-area density                           43.0%               50.0%
channel density                             35.6%               41.0%
setup WNS at SS after placement             +64.1 ps            +62.4 ps
setup WNS before ``repair_timing``          +12.5 ps            +2.0 ps
setup TNS at SS after placement             0                   0
group read register to lane                 +64.1 ps            +62.4 ps
``llr_ready`` to the output credits         +153.7 ps           +76.7 ps
accepted beat to history macro address      +300.1 ps           +401.6 ps
coefficient macro read data to register     +464.6 ps           +520.7 ps
global-route overflow                       0                   0
global-route wirelength                     532,714 um          552,128 um
setup WNS on global-route parasitics        +41.6 ps            +47.2 ps
==========================================  ==================  ================

Utilization reads 47.7% at placement because the outline is sized for the
7,500 um² expected after the clock tree and hold repair. Placement repairs
setup only to 60 ps above zero, so its WNS shows that margin more than the
floorplan. The path figures are the worst of each kind after placement. The
``llr_ready`` path has lost 77 ps because the credit counter now sits with the
tracker in the corridor, about 140 um from the pin at the inner corner. It
stays inside the 585-ps budget of that exception. Global routing here keeps
the kit's quarter of every layer back (M2 to M7 at 0.25).

The worst paths after placement are the tracker's slot to history 3's read
register (``u_accept.slot2_word[0]`` to
``u_history.g_context[3].u_group.old_entries_e2[0]``, +62.4 ps) and history 0's
read register to lane 0 (``u_history.g_context[0].u_group.old_entries_e2[1]``
to ``g_lane[0].u_lane.lateral_coef_e3[0]``, +62.4 ps). On global-route
parasitics the worst are lane 0's retention register to lane 8's product
(``g_lane[0].u_lane.retention_e3[3]`` to
``g_lane[8].u_lane.lateral_product_e4[15]``, +47.2 ps), where synthesis shares
one register between lanes, and the tracker to history 3 (+48.1 ps).

Global routing used 43% of M2, 42% of M3, 24% of M4, 17% of M5, 26% of M6 and
3% of M7, with no overflow on any layer after ten extra iterations. Away from
the macros, whose blocked layers read as full on the map, it is heaviest where
the corridor opens into the logic block and along the band under the notch
next to the inner corner. The north part of the logic block and the east
strip stay light.

With the tighter adjustments that the routing stage applies (M2 0.50, M3 0.35,
M4 to M7 0.25), global routing of the same placement also ended with no
overflow, in 3 min 50 s and 567,137 um. Its parasitics put the worst endpoint
at +10.8 ps (history 0's select register to lane 2), with no negative slack.
That run had no clock tree and no pin-access step, which the routing stage
has.

================  ==========
Stage             Time
================  ==========
floorplan         7 s
power grid        25 s
global placement  336 s
scan stitching    3 s
placement         91 s
global route      143 s
================  ==========

Not run in this pass: the clock tree, hold repair, the repair after global
routing and detailed routing, so the channel density after hold repair is the
estimate above.
