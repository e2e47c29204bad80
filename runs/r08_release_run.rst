r08: A0 release at one commit, B0 sign-off and its far clock sink
====================================================================

A0
--

Run: a fresh clone of commit e478f27 with ``build/`` empty, then
``make -j 2 signoff THREADS=8 B0_THREADS=6 SIGNOFF_CORES=6 SIGNOFF_ARGS=--release``
at 10:58. From this commit B0's detailed route waits for A0's ECO, so the two
detailed routes no longer share the machine's 47 GB. A0 was built from
synthesis to views in that one make, and its sign-off ran with ``--release``:

::

    PASS  slack        36 of 36 items passed, 621 s
    PASS  clocks       16 of 16 items passed, 802 s
    PASS  drc          3 of 3 items passed, 1018 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS icc: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The project's own checks passed in the same make: four-state, macro activity
(11 runs), the final floorplan check (52.9%), the clock window (27.3 ps of
47.2) and the scan flush on the final netlist at three clock offsets.

Every A0 figure equals r07's (setup +14.9 ps at SS, hold +0.7 ps at FF, 61,504
cells, 518,402 um of wire, 664,453 vias, 67.7 mW, 2.62% IR drop), and so do the
netlists, LEF and Liberty files byte for byte. Only the GDS, whose header
carries a date, and the SPEF, whose header carries one too, have new
checksums. The flow repeats exactly at a pinned thread count.

Hand-off views, built by this run (size in bytes, SHA-256); none is
committed. The three SPEF files are one extraction::

    build/icc/8_final.gds    87454004  ca842e58863744cfe2409ee1ef6dab10b36716315dfcd8c2951e744591d73ea6
    build/icc/1_synth.v       7140903  919124ac8664fc482120e2b8d86161d8302e4bbe9b202152b51b025c6581ac48
    views/icc.v               7327126  5af58343337e0fc88b7f79f14f77eba1ba6724e6a77e63972ca54e3475bce2f7
    views/icc.lef               78538  23b2523e7931294d25624893206efbda58992aadd4dbf16371bb2cfda8ea9965
    views/icc_ss.lib           302492  265d8466dd245c725a8b2e1ac6a27ba5bd54a35978e4f6e9faa78a54f5e8e2d4
    views/icc_tt.lib           302225  885c502d2712cc00311d8bccb1140ff804ae086ff96b864393c683b4dae2d033
    views/icc_ff.lib           301985  328acd298138d2a84099cd9e98ab37a1cdb7016ac2c3418e30c8cf8523b3bc27
    views/icc_ss.spef       103851378  3e58c37d48f4ef9690be07b4e05ae295c9705e1382a91b8ef1d4bcd8522bca31
    views/icc_tt.spef       103851378  3e58c37d48f4ef9690be07b4e05ae295c9705e1382a91b8ef1d4bcd8522bca31
    views/icc_ff.spef       103851378  3e58c37d48f4ef9690be07b4e05ae295c9705e1382a91b8ef1d4bcd8522bca31
    views/icc_func.sdc           3549  d4d869ea36e2a789c9f513a28ea173c75c41bf3d868e54ab8b0ec8ad650e7677
    views/icc_shift.sdc          2738  42f2e2a3fd07d745ff46c197d16e679224c1fbe57542b6226ad409898d2f8350

After B0's ECO step was added (f7f8f51), A0's ECO stage has a new stamp. It
was run again on this run's A0 route in a clone at dd66ee5 with
``FAR_SINKS`` at 0: the final netlist, LEF and the three Liberty files have
the same checksums as above, the SPEF is the same below its dated header, and
the flow's final slack is again +14.9 and +0.7 ps. On that build, ``signoff run
signoff/icc.toml -j 6 --release`` at 796b849 gave SIGNOFF PASS again (30
checks, record compared).

Stage times in this run (8 threads): global placement 389 s, clock tree 159 s,
global route 1,364 s, detailed route 3,149 s, ECO 1,411 s, sign-off (-j 6)
about 1,040 s. The pictures are r07's, since the layout is the same.

B0
--

B0 in the third attempt's settings (8 coupling classes, 15% of M4 to M7 kept
back) now reaches a final layout, and sign-off passes it on all but one item
of the clock check. Its layout was made three times:

.. list-table::
   :header-rows: 1

   * - Build
     - ECO
     - Result
   * - attempt 3, clone at 04a845f (r07)
     - 8 leaf buffers moved, 156 cells changed, 303 nets routed again
     - no router marker; flow setup +25.4 ps, hold +3.1 ps; sign-off FAIL on
       clock-pin slew at TT (below) and on the record, which had no B0 row;
       the other 29 checks passed
   * - this run, at e478f27
     - 8 leaf buffers moved, 211 cells changed, 431 nets routed again
     - 2 router markers; flow setup +1.5 ps, hold +6.0 ps; worst clock-pin
       slew 111.9 ps at SS, at the same register; stopped before sign-off
   * - this run's route, ECO again at f7f8f51 (``FAR_SINKS``)
     - 8 leaf buffers and 7 registers moved, 209 cells changed, 438 nets
     - 2 router markers; flow setup -0.2 ps, hold +6.8 ps; worst clock-pin
       slew 54.4 ps at SS, now at a macro

Attempt 3 and this run have the same stamps up to the detailed route, yet
their routes differ (3,261 s against 3,479 s, different ECO counts), so the
two ECOs started from different wires. Attempt 3 ran from copies of r07's
databases up to the clock tree. We have not found which stage differs; A0,
by contrast, repeated r07 exactly.

Clock-pin slew
~~~~~~~~~~~~~~

Sign-off on attempt 3::

    FAIL  clocks       14 of 16 items passed, 2402 s
          fail slew/func/TT: 65.614 ps (at most 60), u_history.g_context[3].u_group.select_e2$_SDFF_PN0_/CLK; 1 of 6042 pins over

The tree hung this history register on ``clknet_leaf_517_clk``, whose buffer
and five other sinks (APB read-data registers) lie 54 um away. The ECO's
leaf rule compares the buffer with the centre of all its sinks, which the one
far register pulls only 4.9 um away, under the rule's 5 um, so the buffer
stayed. Moving the buffer could not help in any case. B0's ECO now also moves
a register whose clock pin sees more than 50 ps at SS and which lies more than
20 um from its leaf buffer to the leaf of its clock within 20 um whose sinks
arrive closest to its own arrival (``flow/eco_far_sinks.tcl``, 1 in B0 only,
because A0's frozen scripts must rebuild A0's database). On this run's route it
moved seven registers::

    eco: u_history.g_context\[3\].u_group.select_e2$_SDFF_PN0_/CLK moved from clknet_leaf_517_clk to clknet_leaf_49_clk, whose sinks arrive 23.0 ps from it
    eco: no leaf of pclk within 20 um of apb_pslverr$_SDFF_PN0_/CLK
    eco: 7 registers moved to a nearer clock leaf

and the worst clock-pin slew fell from 111.9 ps to 54.4 ps at SS.

What is left
~~~~~~~~~~~~

After the ECO at f7f8f51 the flow's final report shows two items:

- Setup at SS is -0.2 ps on one endpoint, from ``select_e2`` of history group
  0 through a 37-load buffer and an ``OAI22x1`` at 160 ps of slew to
  ``g_lane[9].u_lane.lateral_coef_e3[0]``. The ECO repairs setup to its
  margin before it routes again, and the final extraction left this endpoint
  0.2 ps short.
- Two metal-spacing markers between a rerouted net and obstructions at
  x = 173 um, on M4 (net ``_005337_``) and M6 (net ``_007362_``). Both ECOs on
  this run's route left these same two, at the same places.

B0's sign-off on this layout (``signoff run signoff/icc_b0.toml -j 8 --record``
in a clone at dd66ee5) passed 27 checks, clock-pin slew among them (43.4 ps at
TT), and failed three, routing (the two markers), slack and electrical::

    SIGNOFF FAIL icc_b0 (not signed off): 27 passed; failed: routing, slack, electrical; not applicable: antenna, rebuilt, levels, record

The lines of the two timing checks::

    FAIL  electrical   7 of 13 items passed, 603 s
          fail slew/func/SS: 70 pins over; worst _083312_/C 0.3929 ns (at most 0.32), _083308_/C 0.3928 ns (at most 0.32)
    FAIL  slack        35 of 36 items passed, 603 s
          fail setup/func/SS: -0.00016 ns (at least 0), u_history.g_context[0].u_group.select_e2$_SDFF_PN0_/QN to g_lane[9].u_lane.lateral_coef_e3[0]$_DFF_P_/D; 1 of 14585 endpoints miss

- The slew misses sit on one net, ``net16783``, which a repair buffer
  (``wire16810``, BUFx16f) drives to 60 gate inputs. This run's global-route
  stage already ended with it (396.8 ps in ``6_groute_electrical.txt``), and
  neither ECO repaired it, although the flow's final report lists it.
  Attempt 3's global route had no such net. The global-route stage does not
  fail on a slew miss, so the run went on.

A second ECO round on the routed database would take the setup miss and the
markers, and the slew miss needs the ECO's slew repair to see this net. None
of that was run: each round costs a full pass of the detailed router (2,409 s
here).

.. image:: pictures/r08_b0_units.png
   :width: 700

.. image:: pictures/r08_b0_congestion.png
   :width: 700

====================================  =====================  =====================
Figure                                attempt 3 (04a845f)    ECO at f7f8f51
====================================  =====================  =====================
setup SS (flow, extracted)            +25.4 ps               -0.2 ps
hold FF (flow, extracted)             +3.1 ps                +6.8 ps
worst clock-pin slew at SS (flow)     71.9 ps                54.4 ps
router markers                        0                      2
cells, cell area                      64,523, 8,029 um2      64,849, 8,055 um2
utilization, SLVT                     55.4%, 10.5%           55.6%, 10.8%
power, IR drop (sign-off)             68.7 mW, 2.65%         see above
sign-off                              FAIL: clocks, record   FAIL: electrical, slack, see above
====================================  =====================  =====================

That run's power was 68.7 mW and its IR drop 2.66% (16.7 mV). It wrote B0's
rows into ``runs/signoff.csv`` in that clone, but they are not committed,
because a failing layout is no baseline for the release comparison.

Not done: a second ECO round on B0, and with it B0's passing sign-off and its
``--record`` and ``--release`` runs. Release 1.0 is not declared.
