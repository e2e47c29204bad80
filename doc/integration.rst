ICC integration notes
=====================

ICC is delivered as one flat hard block, ``icc``, in ASAP7. It takes the retry
reads of all eight channel engines on two read streams, hands 4-bit LLRs to the
soft LDPC decoder, and is set up by firmware over APB. Two variants share the
outline, pins, port budgets and latencies. Both are signed off in release 1.1 (commit 7310e20, run r13,
one uninterrupted build from a clean checkout), which adds spare cells for metal-only changes (section Spare
cells) and keeps the clock tree's buffers among their loads; releases 1.0.1 (run r12) and 1.0 (run r09) are
superseded. Release 1.2 (commit 919c591, run r14) hands off their metal revisions A1 and B1, whose LLR range
is -7 to +7 (ICC interface specification), with A0 and B0 of release 1.1 as their bases; the chip takes A1
or B1, and the base's outline, pins, LEF, budgets and latencies stand for it. B0 adds
a lower-neighbor term to every lane, reads the state below each cell from beat
bits 127:80 and has eight more registers. Both netlists use the cell name
``icc``, so the chip takes one variant at a time.

The ICC interface specification gives every port, register and behaviour, and
the ICC design plan gives the derivations. These notes collect what the chip
needs from them.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Clock
     - Period
     - Use
   * - ``clk``
     - 943 ps
     - core clock, 1.06 GHz, for streams, LLR output and registers
   * - ``pclk``
     - 10 ns
     - APB clock, 100 MHz

The two clocks have no phase or frequency relation, and the chip's constraints
must treat them as asynchronous. The block carries every signal between them
through its own synchronizers. In scan shift the tester drives both at 10 ns.
Either clock may run at a longer period than in the table, at any ratio to the
other, as long as ``presetn`` meets its minimum in both clocks (section
Resets), and ``pclk`` may stop between transfers while ``presetn`` is high.

Port budgets
------------

Every output is driven from a flop. Every input goes straight into a flop
except ``llr_ready``, which drives the output register's load enable and the
queue pop directly, because a valid/ready sender must advance at the edge of
the transfer. Its outside budget is the LLR port's.

The budgets are the delays the chip may spend outside the block, with 0 as the
minimum. They hold in both variants.

.. list-table::
   :header-rows: 1
   :widths: 40 12 16 32

   * - Ports
     - Clock
     - Outside
     - Drive and load in the SDC
   * - ``rs0_*``, ``rs1_*``
     - ``clk``
     - 470 ps
     - BUFx2_ASAP7_75t_R, 10 fF
   * - ``llr_*``
     - ``clk``
     - 330 ps
     - BUFx2_ASAP7_75t_R, 5 fF
   * - ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - ``clk``
     - 471.5 ps
     - BUFx2_ASAP7_75t_R, 10 fF
   * - ``apb_*``, ``presetn``
     - ``pclk``
     - 5 ns
     - BUFx2_ASAP7_75t_R, 10 fF
   * - every port in shift mode
     - its own
     - 5 ns
     - BUFx2_ASAP7_75t_R, 10 fF

The read streams get 470 ps because the channel engines are across the die,
and the LLR port 330 ps because the decoder's input buffers sit in the notch.
The other ports get half a period.

Clock reference
~~~~~~~~~~~~~~~

A budget counts from the mean clock arrival at the block's registers, not from
the ``clk`` or ``pclk`` pin. The SDCs give it with ``at_mean_arrival``, a
procedure of the sign-off command's ``/opt/signoff/sdc.tcl``, which both
SDCs source::

    set outside [at_mean_arrival clk]
    set_input_delay {*}$outside -max 470 $stream_inputs

Before the clock tree it returns ``-clock clk`` alone, so the ports are timed
against ideal clocks. After the tree, with ``clock_tree_built`` set and the
clocks propagated, it returns ``-clock clk -reference_pin`` with the clock pin
of the register that lies nearest the mean of all register arrivals at every
corner (macros and clock gates left out). The flow sources the SDC again after
the tree and reads it on the parasitics it times. The tree stage moves a
port register whose leaf arrives more than 30 ps from the mean at SS onto a
leaf within 20 um that arrives nearer the mean, and sign-off holds every port
register within 5% of the period (47.2 ps) of the mean.

The chip must therefore do the following:

- Balance its tree so that the registers on the far side of each port (channel
  engines, decoder, APB master) see the clock together with the block's mean
  register arrival. That is the arrival at the ``clk`` or ``pclk`` pin plus the
  block's own insertion delay, which sign-off reports for each variant as its
  clock latency. Any difference counts against the outside budget.
- Time the block with its Liberty views. They are written with the tree
  propagated, so their arcs count from the clock pins and carry the insertion
  delay.
- Not read the block's SDCs into the chip's constraints. They time the block
  alone on its own netlist and SPEF, need ``/opt/signoff/sdc.tcl`` to be
  present, and find the reference pin again in every session.

Pins
----

The pins are the same in A0 and B0. B0's sign-off compares its outline, pins
and pin order with A0's final database. Vertical edges take pins on horizontal
layers and horizontal edges on vertical layers. Every pin is 0.288 um long, on
a track of its layer, and the LEF gives the exact positions. The outline is
266.49 x 177.66 um with the notch's inner corner at (173.232, 106.650), as the
floorplan note gives.

.. list-table::
   :header-rows: 1
   :widths: 16 28 10 10 36

   * - Edge
     - Start and direction
     - Layer
     - Pitch
     - Pins in order
   * - west
     - y 88.83 (the middle), outward. Stream 0 runs south, stream 1 north.
     - M6
     - 0.192 um
     - for each stream ``rsN_valid``, ``rsN_ready``, ``rsN_tag[0]`` to
       ``rsN_tag[27]``, ``rsN_data[0]`` to ``rsN_data[127]``
   * - south
     - x 120.59, east to x 169.04
     - M5, M7 alternating
     - 0.48 um
     - ``scan_en``, ``scan_in[0]`` to ``scan_in[7]``, ``presetn``,
       ``pclk``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
       ``apb_paddr[0]`` to ``apb_paddr[11]``, ``apb_pwdata[0]`` to
       ``apb_pwdata[31]``, ``apb_prdata[0]`` to ``apb_prdata[31]``,
       ``apb_pready``, ``apb_pslverr``, ``clk``, ``rst_n``,
       ``scan_out[0]`` to ``scan_out[7]``
   * - notch, south-facing
     - 2 um east of the inner corner, eastward
     - M5
     - 0.96 um
     - ``llr_valid``, ``llr_ready``, ``llr_data[0]`` to ``llr_data[31]``
       (lanes 0 to 7)
   * - notch, west-facing
     - 2 um north of the inner corner, northward
     - M4
     - 0.96 um
     - ``llr_tag[0]`` to ``llr_tag[13]``, ``llr_data[32]`` to
       ``llr_data[63]`` (lanes 8 to 15)

The west pins use M6 only, because the macros at that edge block M4. They span
y 58.6 to 119.1. The south pins sit on vertical layers so that their wires can
cross the macros. ``rs0_data[80]`` to ``rs0_data[127]`` and the same bits of
stream 1 carry the state below each cell in B0 and are ignored by A0, so the
chip can wire them for both. Signals inside the block use M2 to M7. The supply
pins are the M9 straps of the block's mesh.

Power
-----

The block's grid has rails on M1 and M2, straps on M5 and M6, and a mesh on
M8 and M9. The M9 straps run vertically, 1.6 um wide at 10.8 um for each net,
with VDD and VSS alternating, and carry the supply pins.

Sign-off computes power at SS in the functional mode with the testbench's
workload activity. It adds 2.5 mW for each of the 18 macros on top of the power
their Liberty gives, 45 mW in all. The static IR drop is limited to 3% of the
supply on each rail, 18.9 mV at 0.63 V, and is read with the M9 straps fed
only at points spaced as the chip grid's: 54 um apart along each rail, the two
rails offset by 27 um. The points, listed under ``[power]`` in the sign-off
configuration and the same for both variants, are these (um, from the die's
lower left corner):

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Rail
     - x
     - y
   * - VDD
     - 9.18, 63.18, 117.18, 171.18
     - 27.0, 81.0, 135.0
   * - VDD
     - 225.18
     - 27.0, 81.0
   * - VSS
     - 36.18, 90.18, 144.18
     - 27.0, 81.0, 135.0
   * - VSS
     - 198.18, 252.18
     - 27.0, 81.0

Points that would fall in the notch are left out. The chip's grid must feed
the M9 straps at these points or more densely. The 3% is the block's own
share, so the chip keeps its drop down to the block's pins within the rest of
its budget.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Variant
     - Static IR drop and run
   * - A0
     - 2.66% (16.7 mV) at 67.6 mW, run r13 (2.65% at 67.5 mW in r10 to r12, 2.62% at 67.7 mW in r07 to r09)
   * - B0
     - 2.86% (18.0 mV) on VDD and 2.33% on VSS at 68.8 mW, run r13 (2.66% and 2.45% at 68.7 mW in r11 and
       r12, 2.65% and 2.44% at 68.6 mW in r09)
   * - A1
     - 2.66% (16.7 mV) at 67.5 mW, run r14 (as in r14t)
   * - B1
     - 2.86% (18.0 mV) at 68.7 mW, run r14 (as in r14t)

Registers
---------

Registers sit in the ``clk`` domain and are reached through an APB3 slave
without ``PSTRB`` or ``PPROT``. Every transfer has wait states. A register
access normally completes in the fifth or sixth cycle of its access phase, and
``COEF_CMD`` can take two cycles more, so the master must accept any number.
Addresses are byte addresses and every register is 32 bits. Reset values are
those after ``rst_n``. ``presetn`` changes no register.

.. list-table::
   :header-rows: 1
   :widths: 15 26 8 51

   * - Address
     - Register
     - Access
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - [31:16] 0x1CC0, [15:8] 0xA0 for A0 and 0xB0 for B0, [7:0]
       ``COUPLING_CLASSES``, 16 in A0 and 8 in B0
   * - 0x004
     - ``CTRL``
     - RW
     - [0] ``ENABLE``, beats are accepted only while it is 1
   * - 0x008
     - ``STATUS``
     - RO
     - [0] ``BUSY``, [1] ``HEAD0``, [2] ``HEAD1``
   * - 0x010 to 0x01C
     - ``RETENTION0`` to ``RETENTION3``
     - RW
     - [7:0] retention factor of each context, unsigned
   * - 0x020
     - ``COEF_CMD``
     - RW
     - [7:0] ``ROW``, [8] ``WRITE``. A write starts a row access.
   * - 0x040 to 0x05C
     - ``COEF_DATA0`` to ``COEF_DATA7``
     - RW
     - staging buffer of one coefficient row
   * - 0x100 to 0x27C
     - ``BASE0`` to ``BASE95``
     - RW
     - [5:0] base LLR, signed, at n = 32 page + 4 state + soft
   * - 0x300 to 0x31C
     - ``LOWER0`` to ``LOWER7``
     - B0 RW
     - B0 only, in the table below

Every register resets to 0 except ``ID``. B0 adds the lower-neighbor table,
one signed 6-bit coefficient in bits [5:0] of each register, read back as
written and cleared by ``rst_n``:

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Address
     - Register
     - Coefficient for a state below of
   * - 0x300
     - ``LOWER0``
     - 0 (erased)
   * - 0x304
     - ``LOWER1``
     - 1
   * - 0x308
     - ``LOWER2``
     - 2
   * - 0x30C
     - ``LOWER3``
     - 3
   * - 0x310
     - ``LOWER4``
     - 4
   * - 0x314
     - ``LOWER5``
     - 5
   * - 0x318
     - ``LOWER6``
     - 6
   * - 0x31C
     - ``LOWER7``
     - 7

A transfer is answered with ``apb_pslverr``, read data 0 and no effect when
its address is outside the map (A0 answers 0x300 to 0x31C this way), when
``apb_paddr[1:0]`` is not 0, when it writes ``ID`` or ``STATUS``, or while
``rst_n`` holds the core. A transfer answered OKAY has taken its full effect.

Resets
------

Both resets are synchronous and active low. ``rst_n`` is timed to ``clk`` and
``presetn`` to ``pclk``, and each acts on its own domain only.

- At power-up both must be applied with their clocks running. ``rst_n`` must
  stay low until ``presetn`` has been high for 3 ``pclk`` cycles, because the
  core's copy of ``presetn`` is not defined before then.
- ``rst_n`` must be low for at least 4 ``clk`` cycles, and ``presetn`` for at
  least 4 ``pclk`` cycles and at least 22 ``clk`` cycles. At the rated periods
  the 4 ``pclk`` cycles are the longer.
- After power-up either can be applied alone at its minimum length, and the
  two may overlap in any order.
- ``rst_n`` drops every beat in flight and every queued LLR and returns the
  registers, the staging buffer and the row registers to their reset values,
  with ``CTRL.ENABLE`` at 0. In B0 it also clears ``LOWER0`` to ``LOWER7`` and
  both streams' copies of the table. History and coefficient rows keep their
  contents. A channel engine drops a beat that it offers and that has not
  transferred by the edge after ``rst_n`` is sampled low, and the decoder drops
  the beat whose ``llr_valid`` falls then without a transfer.
- ``presetn`` clears the APB half only and leaves registers and streams alone.
  No transfer completes while it is low.

``rs0_ready`` and ``rs1_ready`` rise one edge after ``rst_n`` is sampled high,
so the first beat can transfer an edge later.

Firmware
--------

After power-up firmware runs these steps:

1. Read ``ID`` until it answers OKAY (it answers with an error while ``rst_n``
   holds the core), and check ``ID[31:8]``, 0x1CC0A0 for A0 or 0x1CC0B0 for B0.
2. Write ``BASE0`` to ``BASE95`` and ``RETENTION0`` to ``RETENTION3``.
3. B0: write ``LOWER0`` to ``LOWER7``, with ``LOWER0`` at 0.
4. For each coefficient row in use, write ``COEF_DATA0`` to ``COEF_DATA7`` and
   then ``COEF_CMD`` with ``WRITE`` = 1 and the row number. The transfer
   completes once the row is in the memories. Rows are written for the number
   of classes in ``ID[7:0]``, so A0's rows do not carry over to B0.
5. Set ``CTRL.ENABLE``.
6. Start the streams. The first codeword on each context carries restart,
   because history is not defined after power-up.

In operation these rules apply:

- A coefficient row may be rewritten at any time. A codeword sees either the
  whole old row or the whole new one, because a stream loads its row only on
  word 0.
- ``RETENTION`` and ``BASE`` change only while no beat can be accepted. Firmware
  clears ``CTRL.ENABLE``, waits for ``STATUS.BUSY`` to read 0, writes the
  values and sets ``CTRL.ENABLE`` again.
- B0: ``LOWER0``, the coefficient for an erased cell below, is the reference
  of the term and stays at 0. A channel engine that has no state below (word
  line 0, or an engine that does not fill bits 127:80) sends 0, and its cells
  then get A0's LLRs.
- B0: a single ``LOWER`` write may go during traffic and takes effect at the
  next word-0 beat of each stream. To change several entries together,
  firmware writes them with ``CTRL.ENABLE`` at 0, because a codeword whose
  word 0 falls between two writes uses the table as it stood between them.

``rst_n`` is applied by firmware, or firmware is told of every ``rst_n``,
since the block keeps no flag of it. After ``rst_n`` firmware:

1. waits for ``ID`` to answer OKAY,
2. writes ``BASE`` and ``RETENTION`` again, and in B0 ``LOWER0`` to
   ``LOWER7``,
3. stages a row again in ``COEF_DATA0`` to ``COEF_DATA7`` before any
   ``COEF_CMD`` write. The reset clears the staging buffer, and a
   ``COEF_CMD`` write without new staging writes a row of zeros and is
   answered OKAY,
4. sets ``CTRL.ENABLE``,
5. starts every stream again at word 0, and restarts every context that had an
   unfinished committing codeword, or commits or LLRs in flight, when the
   reset came. It sends that context's codewords again from its first word
   line, the first codeword with restart.

After ``presetn`` alone the core has kept running. A transfer that the reset
cut off may or may not have been carried out, with its full effect or none, so
firmware repeats it.

Scan
----

The block has eight scan chains from ``scan_in[k]`` to ``scan_out[k]``,
balanced to within one flop. They shift with ``scan_en`` high and both clocks
at 10 ns (100 MHz) from the tester. The stitching stage lists the chains in
``reports/scan_chains.txt`` of each build.

- The flops are SDFH cells with only a QN output, so every flop inverts the
  shifted bit and a chain of odd length delivers its input inverted.
- The few ``pclk`` flops sit at the head of one chain, followed by a lockup
  latch before its first ``clk`` flop. The latch is open while ``pclk`` is low
  and holds the bit for half a cycle against skew between the tester clocks.
- The memories are idle while ``scan_en`` is high. There is no test-mode pin,
  and in functional use ``scan_en`` must be held at 0.
- In capture cycles and after ``scan_en`` falls, the flops hold shifted values
  until the resets act and may write the memories. After a scan test both
  resets are applied as at power-up, and history and coefficient rows are not
  defined, so firmware runs its power-up steps.

The shift SDC (``icc_shift.sdc``) sets both clocks to 10 ns, holds ``scan_en``
at 1 by case analysis and gives every port half the period. Its one exception
concerns the functional crossings between the domains. They end on D pins,
which ``scan_en`` deselects in every flop while shifting, so their hold is not
checked in shift and their setup stays bounded by the shift period. The
chain's own step from ``pclk`` to ``clk`` goes through the lockup latch and
ends on an SI pin, so it keeps both checks. The chip's shift constraints need
the same exception, limited to the D pins.

Spare cells
-----------

Both variants carry 65 clusters of 17 spare cells, placed in a regular
pattern over every logic region, so that every register has a cluster within
24 um (floorplan note, section Spare cells). A functional fix after the base
layers are taped out is made by rewiring them, without adding, moving or
removing a cell.

- The spares are found by name. ``spare_NN_*`` is cluster NN, for example
  ``spare_12_aoi21_0`` or ``spare_12_flop_1``, and ``get_cells spare_*``
  lists them all. The floorplan check prints the farthest register from a
  cluster, and a cluster's cells lie within 4 um of its centre.
- Every input of an unused spare is on ``spare_NN_low``, driven by
  ``spare_NN_tie_lo_0``. To use a gate, disconnect the inputs it needs from
  that net and connect them to the change's nets. Inputs that the new function
  does not use stay on the low net, or move to the cluster's TIEHI
  (``spare_NN_tie_hi_0``) where they must be high.
- A spare flop has CLK, D, SE and SI on the low net. To use one, connect its
  CLK to the leaf net of the nearest register of its clock, so the tree is
  not changed. If it is to be scanned, connect SE to ``scan_en`` and splice it
  into the chain of that leaf's register, then update the chain lengths in
  the test program.
- The gates, ties and tie nets carry dont_touch. The change clears it on the
  cells it uses and on the cluster's low net, whose pins cannot be
  disconnected otherwise, and sets it again on the net afterwards.
- A spare gate with its detour costs about 35 to 80 ps at SS (an estimate
  on placement parasitics). The worst path classes have 4 to 27 ps of setup
  slack, so a change must land on a path with at least 80 ps to spare. A term
  on a lane path is added one stage earlier, or registered in a spare flop.
  A change of two or three gates per bit costs more, because it also loads
  the nets that it taps: release 1.2's NOR2 and AO21 took 28 to 285 ps per
  lane (trial run r14t).
- The flops of the clusters at the far ends of the two west channels lie 29
  to 32 um from the nearest leaf buffer, beyond the 25 um that the tree
  stage allows. A change that needs a flop there takes one from the next
  cluster along the channel.
- The changed nets are then routed incrementally on the final database
  (global route in incremental mode, the touched nets' wires removed,
  detailed route), and the result is signed off with a ``[frozen]`` table
  that keeps ``base_layers``. That check requires the same cells in the same
  places, fill included, so only wires and vias may differ.
  ``flow/spare_eco.tcl`` does this from a change file written with its
  procedures (``spare_nearest``, ``spare_take``, ``eco_connect``), and fails
  if the change adds, removes, moves or resizes a cell or if the router
  leaves a marker; ``flow/final.tcl`` then writes the change's final
  database, netlist and extraction.
- The change is proved against its new RTL with sign-off's ``equiv`` check,
  with ``files.synth`` the resynthesized netlist. Synthesis appends every
  spare to that netlist under its old name, so the spares that the change
  used must be left out of it there, or the used flop takes its RTL
  register's name. Otherwise a used spare flop is compared with its unused
  namesake. This was not tried with a flop.
- Release 1.2 makes its change this way, as metal revisions A1 and B1 of A0
  and B0 (ICC design plan, section A1 and B1). One change file,
  ``eco/symmetric_llr.tcl``, finds the lane results' nets by query from the
  output queue, takes a spare NOR2 and AO21 (or AOI21 and INV) per lane from
  the nearest cluster that has them, and fails if a lane's net reaches
  anything but its queue entries. ``make a1`` and ``make b1`` run it on the
  base's final database, ``make a1-views`` and ``make b1-views`` write the
  views and a picture of the changed metal, and ``make a1-signoff`` and
  ``make b1-signoff`` sign the revision off with every check. In trial run
  r14t and in release run r14 (the same layouts) each revision took 38 spares in ten clusters and routed 112 nets
  again, and no cell was added, removed, moved or resized. The router also
  changed the wires of 17 other nets in A1 and 77 in B1, clock nets among
  them (``reports/8_final_changed_nets.txt``), so a change must expect more
  rerouted nets than its own and be timed on the new extraction.
- ``ICC_SPARE_CHECK_ONLY=1`` runs a change file and the cell check without
  routing, in under a minute, which is how the faults of A1's sign-off
  test the stage.

Hand-off views
--------------

The views are built from the routed database by make. None is committed. A
release to the chip carries a record that lists every file below with its size
and checksum. A0 is built with ``make views``, B0 with ``make b0-views``, and
the synthesized netlist with ``make synth`` or ``make b0-synth``. B0's files
have the same names under ``build/b0``. The metal revisions A1 and B1 are built
with ``make a1-views`` and ``make b1-views``, under ``build/a1`` and
``build/b1``, and their ``1_synth.v`` is the synthesis of their patched RTL,
the reference of the equivalence check. Their GDS differs from the base's in
M1 to M7 and V1 to V6 alone.

.. list-table::
   :header-rows: 1
   :widths: 20 32 48

   * - View
     - A0 file
     - Contents
   * - GDS
     - ``build/icc/8_final.gds``
     - layout of the block, macros as instances
   * - synthesized netlist
     - ``build/icc/1_synth.v``
     - Yosys netlist before the scan swap, as sign-off reads it
   * - final netlist
     - ``build/icc/views/icc.v``
     - routed netlist with the chains stitched, without taps and fillers
   * - SDC, functional
     - ``build/icc/views/icc_func.sdc``
     - constraints of the functional mode
   * - SDC, shift
     - ``build/icc/views/icc_shift.sdc``
     - constraints of scan shift
   * - SPEF
     - ``build/icc/views/icc_ss.spef``, ``icc_tt.spef``, ``icc_ff.spef``
     - parasitics of the routed block. The kit has one set of extraction
       rules, so the three files are the same.
   * - LEF
     - ``build/icc/views/icc.lef``
     - abstract with pins, obstructions and supply pins
   * - Liberty
     - ``build/icc/views/icc_ss.lib``, ``icc_tt.lib``, ``icc_ff.lib``
     - timing model at each corner, from the functional SDC on the final
       parasitics

Each Liberty view is written in an OpenROAD session that holds only its own
corner, because with several corners loaded every view took the slow corner's
clock-to-output. The model leaves out the SDC's driving cells, which would
otherwise count the clock port's driver into every arc. ``make views`` also
draws the unit and congestion pictures in ``reports/``, which are not part of
the hand-off.

Known limits
------------

- The macro's Liberty, ``fakeram_256x128``, is typical only, and every corner
  of the block's Liberty reads that same view. The SDCs derate the macro by
  10% early and late, against 5% on cells and nets. Every figure that rests on
  it is an estimate: paths into and out of the macros, the macro power and so
  the IR drop.
- The margins are small, and they differ by path class. The worst setup and
  hold endpoints of the final timing, grouped by the units they connect
  (``make path-classes``), give:

  ==============================  ==========  ==========
  Class (A0, run r07)             setup SS    hold FF
  ==============================  ==========  ==========
  history to lanes                +14.9 ps    +15.9 ps
  reset fan-out                   +19.3 ps    +31.0 ps
  lane arithmetic                 +20.7 ps    +15.1 ps
  APB bridge                      +37.5 ps    +14.5 ps
  stream ports and skid buffers   +42.8 ps    +14.6 ps
  output queue                    +81.4 ps    +15.0 ps
  writes into macros              +156.6 ps   +0.7 ps
  ==============================  ==========  ==========

  A0's final timing in run r13 (release 1.1, equal to r13t;
  ``build/icc/reports/8_final_path_classes.txt``, the flow's figures):
  setup worst in history to lanes (+25.5 ps), then stream ports and skid
  buffers (+26.5 ps), coefficient store to lanes (+33.2 ps), lane arithmetic
  (+40.3 ps) and the APB bridge (+51.6 ps); hold worst on a scan shift path
  between two coefficient write registers (+14.9 ps), every other class at
  +15.0 ps or more. Sign-off gave +25.5 ps setup and +14.8 ps hold. In
  release 1.0.1 (runs r10 to r12) setup was worst in coefficient store to
  lanes (+7.6 ps) and hold in the APB bridge (+5.3 ps).

  B0's final timing in run r13 (release 1.1, equal to r13t's second build;
  ``build/b0/reports/8_final_path_classes.txt``, worst of each class among
  the 20 worst endpoints over 120 and 80 reported paths; a class not among
  the 20 shows its worst reported path; blank where the report lists none):

  ==============================  ==========  ==========
  Class (B0, r13)                 setup SS    hold FF
  ==============================  ==========  ==========
  history to lanes                +25.8 ps    +15.2 ps
  APB bridge                      +28.3 ps    +15.5 ps
  lane arithmetic                 +29.2 ps    +6.0 ps
  reset fan-out                   +32.8 ps
  coefficient store to lanes      +35.2 ps    +15.0 ps
  stream ports and skid buffers               +14.6 ps
  writes into macros                          +15.0 ps
  coefficient store                           +15.0 ps
  output queue                                +15.0 ps
  history groups and update                   +15.2 ps
  ==============================  ==========  ==========

  B0's hold at +6.0 ps is a scan shift path, lane 15's
  ``combined_product_e4[10]`` into lane 0's ``back_coef_e3[4]``, whose
  capture clock comes 24.7 ps later. In release 1.0.1 (runs r11 and r12) B0
  was worst in history to lanes for setup (+27.3 ps) and in writes into
  macros for hold (+7.4 ps).

- B0 takes eight coupling classes, where A0 has 16, to fit A0's outline. It
  synthesizes to 52,545 logic cells and 6,600.8 um² of cells, 5.1% more cell
  area than A0, and scaled by cell area the plan estimates about 55.6% in the
  frozen outline until B0 is placed and routed (ICC design plan, section B0,
  Size). B0's layout of release 1.0 (run r09) had 8,029 um² of cells, 55.4%,
  and signed off with setup +25.7 ps at SS and hold +5.1 ps at FF; release
  1.0.1's layout (r11 and r12) had 8,063 um², 55.7%, setup +27.3 ps and
  hold +7.4 ps, and release 1.1's (r13), with the spare cells, has
  8,132.5 um², 56.1%, setup +25.8 ps and hold +6.0 ps. B0's final floorplan check
  (``make b0-check-final``) fails when utilization lies more than one point
  from 56%.
