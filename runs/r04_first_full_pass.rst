r04: first full pass to GDS and the first full sign-off run
===========================================================

Run: ``make layout-picture THREADS=8`` from an empty build folder at commit
f3bb333, on the floorplan of six upright macro pairs south and three north in
a 266.49 x 177.66 um box. Then ``signoff run signoff/icc.toml -j 10`` on the
final database, with the sign-off configuration of commit 80af4ea. The flow
had no ECO stage yet, so this is the layout as detailed routing left it.

.. image:: pictures/r04_final_layout.png
   :width: 600

Stage times on 8 threads: synthesis 26 s, global placement 202 s, detailed
placement 52 s, clock tree 98 s, global route 937 s, detailed route 2,490 s,
final 77 s, GDS 7 s. The whole sign-off run took about 13 minutes.

Flow results
------------

From ``reports/*_slack.txt`` (setup at SS, hold at FF)::

    placement                setup ss     62.4 ps
    after the tree           setup ss    -17.5 ps  hold ff    -78.8 ps  tns ff  -42491.8 ps
    after legalization       setup ss      5.2 ps  hold ff      4.2 ps
    after global route       setup ss   -187.2 ps  hold ff    -17.6 ps
    after repair             setup ss     18.3 ps  hold ff     -5.9 ps
    extracted                setup ss    -50.7 ps  tns ss  -913.1 ps  hold ff  -9.1 ps

From ``reports/8_final_summary.txt`` and ``reports/8_final_clocks.txt``::

    cells 61279
    SLVT 6316 (10.3%)
    cell area 7642.2 um2
    utilization 52.8% of 14487.0 um2 (core 39767.7 um2 less macros 25280.6 um2)
    router markers 1 (7_route)
    clock clk, scene ss: registers 5620, mean 333.5 ps, spread 66.2 ps
      port window 47.2 ps, worst 43.1 ps, 0 outside

Global route ended with no congested cell. The map below shows the macros as
full (their obstructions cover M1 to M4) and the logic in the west arm, the
corridor and under the notch without overflow.

.. image:: pictures/r04_groute_congestion.png
   :width: 600

Sign-off
--------

Verdict SIGNOFF FAIL: 26 checks passed, and routing, slack, electrical and
record failed. Figures from ``report.json``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func SS / TT / FF
     - -29.8 / +80.7 / +138.9 ps
   * - hold slack, func SS / TT / FF
     - +29.1 / +17.7 / -9.1 ps
   * - hold slack, shift SS / TT / FF
     - -167.4 / -127.9 / -112.7 ps
   * - clock latency, skew, port skew, clock slew
     - 333.5 ps, 66.2 ps, 43.1 ps, 47.9 ps
   * - power (workload, SS)
     - 67.6 mW, of which 49.1 mW in the macros
   * - static IR drop
     - 2.64% (16.6 mV), limit 3%
   * - DRC, LVS
     - no marker beyond the stock cells' own; LVS passed on traced metal
   * - cell area (no taps), wire length
     - 7,419.9 um², 511 mm
   * - coverage, mutants
     - 98.7% lines, 98.6% branches; 90% and 85%

The misses, and their causes as read from the reports:

- Setup at SS, -29.8 ps, 23 endpoints. Every one is a skid-buffer data flop of
  stream 0 behind ``rs0_valid``. The port net carries two hold buffers that the
  tree stage inserted (63.5 ps at SS), and the long branch through the load
  enable (fanout 62) shares them with the short branch into ``head_valid``.
  After routing, that short branch still met hold at FF by 42.8 ps.
- Hold at FF, -9.1 ps, two macro write-data pins (``wd_in[33]`` of two history
  macros), which the first route left just short of the repair margin.
- Hold in shift mode, -167 ps at SS, 47 endpoints. All are functional crossings
  from ``pclk`` flops to D pins of ``clk`` flops (the request toggle, the held
  ``presetn``, the request address and data). The shift SDC times the two tester
  clocks together and the ``clk`` tree is about 200 ps longer than the ``pclk``
  tree. While shifting, ``scan_en`` deselects every D pin, so these paths do not
  exist in that mode. The chain's own step between the domains, through the
  lockup latch to SI, met hold by 4.9 ns.
- Slew, 7 pins at SS and 20 at FF, at most 9.5 ps over the 320 ps limit, on
  nets that routing made longer than the global route's estimate.
- One router marker, M6 spacing between ``net7873`` and the die edge at the
  notch's inner corner (173.197, 124.176 um).
- record: no row in ``runs/signoff.csv`` yet.

Fixes for the next run
----------------------

- A scripted ECO stage on the extracted route (``flow/eco.tcl``): hold buffers
  on failing setup paths come out where hold still holds without them, then
  setup, hold and slew are repaired, and the changed nets and the nets with a
  router marker are routed again.
- The shift SDC takes hold off the D pins of crossings between the two
  clocks, with the reason written beside it. Setup on them stays timed.

What failed or went unchecked
-----------------------------

- The flow's own extraction read setup 21 ps worse than sign-off did
  (-50.7 against -29.8 ps); both agree on hold (-9.1 ps).
- The outline was not rebuilt. The freeze outline is stated in doc/plan.rst
  from the final cell area of the next run.
