r05: ECO on the extracted route, notch-edge stage, and sign-off
===============================================================

Run: ``make layout-picture THREADS=8`` after r04, which reran only the new
stages: extraction of the route (``flow/extract.tcl``, 18 s) and the ECO
(``flow/eco.tcl``, 2,222 s), then final and GDS. Then
``signoff run signoff/icc.toml -j 12 --record``, which wrote
``runs/signoff.csv``. The shift SDC had its crossing exception by then. That
run left one router marker, so a notch-edge stage followed
(``flow/edge.tcl``, 1,733 s), then final, GDS, ``make views check-final`` and
a third sign-off run, ``signoff run signoff/icc.toml -j 12``, at commit
6e102ce. That run gives SIGNOFF PASS.

.. image:: pictures/r05_final_layout.png
   :width: 600

ECO
---

The round reads the parasitics extracted from the routed database, which
sign-off extracts with the same rules. Then:

- 35 hold buffers on failing setup paths were removed, each where hold at FF
  still held without it. Among them is one of the two buffers on the
  ``rs0_valid`` stem. Setup went from -50.7 to -2.3 ps.
- Repair resized 18 cells for setup, inserted 255 hold buffers (the two macro
  pins of r04 among their loads) and fixed slew on 7 nets.
- 11,183 nets were routed again: those of the 277 new or changed cells, those
  whose pins changed, and those of every cell within a row and 3 um of a
  changed cell. A first try without the neighbours stopped on a pin without
  an access point (DRT-1231 on ``base[21]/SE``), and one without the nets of
  removed buffers left three nets open (DRT-0206). Both are handled in the
  script now.

From ``reports/7_1_eco_slack.txt`` and ``reports/8_final_slack.txt``::

    extracted route          setup ss    -50.7 ps  tns ss  -913.1 ps  hold ff  -9.1 ps
    hold buffers removed     setup ss     -2.3 ps  tns ss   -12.1 ps  hold ff  -9.1 ps
    extracted (final)        setup ss     -7.7 ps  tns ss   -31.0 ps  hold ff   6.5 ps

Sign-off
--------

SIGNOFF FAIL: 28 checks passed and routing failed, on the same single marker
as in r04 (M6 spacing between ``net7873`` and the die edge at the notch's
inner corner, 173.197 x 124.176 um).

.. list-table::
   :header-rows: 1

   * - Figure
     - r04
     - r05
   * - setup slack, func SS / TT / FF
     - -29.8 / +80.7 / +138.9 ps
     - +12.7 / +116.4 / +167.1 ps
   * - hold slack, func SS / TT / FF
     - +29.1 / +17.7 / -9.1 ps
     - +33.2 / +21.9 / +6.0 ps
   * - hold slack, shift SS / TT / FF
     - -167.4 / -127.9 / -112.7 ps
     - +33.2 / +21.9 / +6.0 ps
   * - slew over the limit
     - 7 pins at SS, 20 at FF
     - none
   * - placed cells, cell area (no taps)
     - 61,279, 7,419.9 um²
     - 61,506, 7,437.1 um²
   * - clock latency, skew, port skew
     - 333.5, 66.2, 43.1 ps
     - 333.5, 69.8, 46.4 ps
   * - power, IR drop
     - 67.6 mW, 2.64%
     - 67.6 mW, 2.64% (16.6 mV)
   * - router markers
     - 1
     - 1

The worst setup paths at SS run from the context select register of
history group 0 to the coefficient registers of lanes 3 and 4 (+12.7 and
+12.9 ps), then from ``rs0_valid`` (+16.5 ps). The worst hold at FF is
``rs0_data[21]`` into its skid-buffer flop (+6.0 ps), then the write-data
registers of context 2 into their macros (+6.5 ps).

The own checks on the final layout (``make check-final``): the floorplan
check passes (52.9% utilization, open area at 53.7%, SLVT 10.3%, eight chains
of 713 to 714 flops), the clock window passes at SS and FF on the extracted
parasitics (worst port register 46.4 ps from the mean, window 47.2 ps), and
the scan flush passes on ``final.v`` at all three clock offsets. The floorplan
check first reported the chains of the final layout as "not stitched" and
still passed: ``scan_in[3]`` now reaches its first flop through eight
buffers, deeper than the check looked. It now looks 32 deep and fails on a
chain that reaches no scan output.

Notch edge
----------

The marker lay between an M6 wire of ``net7873`` and the outside of the die,
69 nm from the notch's west-facing edge, and the ECO's route had put the wire
back in the same place. The notch-edge stage lays a 0.2 um strip of M6
obstruction along both inner edges of the notch (the LLR pins there are on M4
and M5) and routes again every net whose pins, widened by 5 um, reach a strip
(4,598 nets), with the marker's net among them. The router ended with no
marker (``reports/7_2_edge_summary.txt``), and the extracted slack moved by
less than 1 ps::

    extracted (final)        setup ss     -7.8 ps  tns ss   -31.6 ps  hold ff   6.3 ps

Third sign-off run
------------------

SIGNOFF PASS: 30 checks passed, and frozen, antenna (the kit has no antenna
rules), rebuilt and levels had nothing to judge. The record check compared the
figures with ``runs/signoff.csv`` from the second run and passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func SS / TT / FF
     - +13.9 / +117.1 / +167.5 ps
   * - hold slack, func and shift, SS / TT / FF
     - +33.2 / +21.9 / +5.9 ps
   * - setup slack, shift SS
     - +4,430.9 ps
   * - clock latency, skew, port skew, clock slew
     - 333.7 ps, 70.3 ps, 46.6 ps, 47.9 ps
   * - power, of which macros
     - 67.6 mW, 49.1 mW
   * - static IR drop
     - 2.64% (16.6 mV), limit 3%
   * - placed cells, cell area without taps
     - 61,506, 7,437.1 um²
   * - wire length, vias
     - 511 mm, 660,537
   * - router markers, DRC markers beyond the stock cells'
     - 0, 0

``make check-final`` on this layout: FLOORPLAN PASS with eight chains of 713
to 714 flops, the clock check passes, and the scan flush passes on
``final.v``. ``make views`` wrote the LEF, one Liberty view per corner (each in
a session of its own), the netlist, SPEF and SDCs.

What failed or went unchecked
-----------------------------

- Setup margin at SS is 13.9 ps, hold at FF 5.9 ps, and the worst port
  register lies 46.6 ps from the mean arrival against a window of 47.2 ps.
  Each passes with little room.
- The flow's own extraction still reads setup about 21 ps worse than sign-off
  (-7.8 against +13.9 ps); the ECO repairs to the flow's figure, so it errs on
  the safe side.
- The macro has a typical view only, so paths through it are estimates, as
  sign-off notes.
- The views were written but are not compared with committed copies: no
  ``[[rebuilt]]`` entry lists them yet.
