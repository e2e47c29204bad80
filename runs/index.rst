Runs
====

Each row is one run of the flow on A0 or B0 that decided something. Figures come
from the flow's own reports under ``build/icc/reports`` at the commit named in
the record. Slack is at the SS corner with 5% OCV and 28 ps setup uncertainty,
with ideal clocks before the tree. Hold is at FF. Area is standard-cell area
with taps, ties and buffers, without fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - `r01 <r01_synthesis_size.rst>`_ synthesis and sizing
     - synthesis
     - +236.6 (no wires)
     - 0
     - not run
     - not run
     - not run
     - 6,280
   * - `r02 <r02_first_placement.rst>`_ first placement
     - detailed placement
     - +64.1
     - 0
     - -13.9 (ideal clocks, not repaired)
     - not run
     - not run
     - 6,998
   * - `r03 <r03_clock_tree_groute.rst>`_ clock tree and global route
     - global route, repaired
     - +2.3
     - 0
     - +14.4
     - none (no congested cells)
     - not run
     - not recorded
   * - `r04 <r04_first_full_pass.rst>`_ first full pass and sign-off
     - detailed route, GDS, full sign-off (FAIL)
     - -29.8 (sign-off), -50.7 (flow)
     - -913.1 (flow)
     - -9.1 func, -167.4 shift
     - none (no congested cells)
     - 1 router marker; DRC deck clean
     - 7,642
   * - `r05 <r05_eco_and_signoff.rst>`_ ECO, notch edge and sign-off
     - final, GDS, full sign-off (PASS)
     - +13.9 (sign-off), -7.8 (flow)
     - 0 (sign-off)
     - +5.9 (func and shift FF)
     - none (no congested cells)
     - 0 router markers; DRC deck clean
     - 7,659
   * - `r06 <r06_clean_run.rst>`_ A0 from a clean checkout
     - final, GDS, full sign-off (FAIL: clock-pin slew at TT)
     - +15.3 (sign-off and flow)
     - 0
     - +0.4 (func and shift FF)
     - none (no congested cells)
     - 0 router markers; DRC deck clean
     - 7,665
   * - `r07 <r07_release_run.rst>`_ release run, A0
     - final, GDS, views, full sign-off (PASS)
     - +14.9 (sign-off and flow)
     - 0
     - +0.7 (func and shift FF)
     - none (no congested cells)
     - 0 router markers; DRC deck clean
     - 7,665
   * - `r07 <r07_release_run.rst>`_ release run, B0 attempt 2
     - global route (FAIL)
     - not reached
     - not reached
     - not reached
     - 175 in 125 gcells
     - not run
     - not recorded
   * - `r07 <r07_release_run.rst>`_ B0 attempt 3
     - global route, repaired
     - +11.6
     - 0
     - +5.1
     - none (no congested cells)
     - not run
     - 8,018
   * - `r08 <r08_release_run.rst>`_ release run, A0 at one commit
     - final, GDS, views, full sign-off with ``--release`` (PASS)
     - +14.9 (sign-off and flow)
     - 0
     - +0.7 (func and shift FF)
     - none (no congested cells)
     - 0 router markers; DRC deck clean
     - 7,665
   * - `r08 <r08_release_run.rst>`_ B0 attempt 3, final
     - final, GDS, views, full sign-off (FAIL: clock-pin slew at TT on one pin, record)
     - +25.4 (sign-off and flow)
     - 0
     - +3.1 (func and shift FF)
     - none (no congested cells)
     - 0 router markers; DRC deck clean
     - 8,029
   * - `r08 <r08_release_run.rst>`_ B0 on the release run's route, ECO with far clock sinks moved
     - final, GDS, views, full sign-off (FAIL: routing, slack, electrical)
     - -0.2 (flow), -0.16 (sign-off)
     - -0.2
     - +6.8 (flow)
     - none (no congested cells)
     - 2 router markers
     - 8,055
   * - `r09 <r09_release_run.rst>`_ release 1.0, A0
     - final, GDS, views, full sign-off with ``--release`` (PASS)
     - +14.9 (sign-off and flow)
     - 0
     - +0.7 (func and shift FF)
     - none (no congested cells)
     - 0 router markers; DRC deck clean
     - 7,665
   * - `r09 <r09_release_run.rst>`_ release 1.0, B0 with the routed-repair ECO
     - final, GDS, views, full sign-off with ``--record`` (PASS), then ``--release``
     - +25.7 (sign-off and flow)
     - 0
     - +5.1 (func and shift FF)
     - none (no congested cells)
     - 0 router markers; DRC deck clean
     - 8,029
   * - `r10 <r10_release_run.rst>`_ uninterrupted rebuild at 2a6975d, A0
     - final, GDS, views, full sign-off with ``--record`` and ``--release`` (PASS)
     - +7.6 (sign-off)
     - 0
     - +5.3 (func and shift FF)
     - none (no congested cells; 2.7% of M6 gcells over the coefficient macros full)
     - 0 router markers; DRC deck clean
     - 7,604
   * - `r10 <r10_release_run.rst>`_ uninterrupted rebuild at 2a6975d, B0
     - final, GDS, views, full sign-off with ``--record`` (FAIL: slack)
     - -10.7 (sign-off, one endpoint)
     - -10.7
     - +6.1 (func and shift FF)
     - none (no congested cells; 2.5%)
     - 0 router markers; DRC deck clean
     - 8,060
   * - `r11 <r11_release_run.rst>`_ uninterrupted rebuild at 271df01, A0 (layout equal to r10's)
     - final, GDS, views, full sign-off with ``--record`` and ``--release`` (PASS)
     - +7.6 (sign-off)
     - 0
     - +5.3 (func and shift FF)
     - none (no congested cells; 2.7% of M6 gcells over the coefficient macros full)
     - 0 router markers; DRC deck clean
     - 7,604
   * - `r11 <r11_release_run.rst>`_ uninterrupted rebuild at 271df01, B0
     - final, GDS, views, full sign-off with ``--record`` (FAIL: slack, on the stale pending row only)
     - +27.3 (sign-off)
     - 0
     - +7.4 (func and shift FF)
     - none (no congested cells; 2.5%)
     - 0 router markers; DRC deck clean
     - 8,063
   * - `r12 <r12_release_run.rst>`_ release 1.0.1 at 800c15d, A0 (layout equal to r10's and r11's)
     - final, GDS, views, full sign-off with ``--record`` and ``--release`` (PASS)
     - +7.6 (sign-off)
     - 0
     - +5.3 (func and shift FF)
     - none (no congested cells; 2.7%)
     - 0 router markers; DRC deck clean
     - 7,604
   * - `r12 <r12_release_run.rst>`_ release 1.0.1 at 800c15d, B0 (layout equal to r11's)
     - final, GDS, views, full sign-off with ``--record`` and ``--release`` (PASS)
     - +27.3 (sign-off)
     - 0
     - +7.4 (func and shift FF)
     - none (no congested cells; 2.5%)
     - 0 router markers; DRC deck clean
     - 8,063
   * - `r13t <r13t_trial.rst>`_ trial of spare cells and clock leaves, A0
     - final, GDS, views, own final checks, sign-off without ``--record``
     - +25.5 (flow, extracted)
     - 0
     - +14.9 (flow, extracted)
     - none (no congested cells; 3.4%)
     - 0 router markers
     - 7,744
   * - `r13t <r13t_trial.rst>`_ trial of spare cells and clock leaves, B0, first build
     - global route (failed on one gcell in the 2D report)
     - +3.2 (global route, after repair)
     - 0
     - +5.1
     - 1 gcell, one track over, at the notch's inner corner
     - not run
     - not run
   * - `r13t <r13t_trial.rst>`_ trial of spare cells and clock leaves, B0, second build with the corner screen (abb195b)
     - final, GDS, views, own final checks, sign-off without ``--record`` (PASS)
     - +25.8 (sign-off)
     - 0
     - +6.0 (func and shift FF)
     - none (no congested cells; 5.0%)
     - 0 router markers; DRC deck clean
     - 8,133
   * - `r13 <r13_release_run.rst>`_ release 1.1 at 7310e20, A0 (layout equal to r13t's)
     - final, GDS, views, full sign-off with ``--record`` and ``--release`` (PASS)
     - +25.5 (sign-off)
     - 0
     - +14.8 (func and shift FF)
     - none (no congested cells; 3.4%)
     - 0 router markers; DRC deck clean
     - 7,744
   * - `r13 <r13_release_run.rst>`_ release 1.1 at 7310e20, B0 (layout equal to r13t's second build)
     - final, GDS, views, full sign-off with ``--record`` and ``--release`` (PASS)
     - +25.8 (sign-off)
     - 0
     - +6.0 (func and shift FF)
     - none (no congested cells; 5.0%)
     - 0 router markers; DRC deck clean
     - 8,132
   * - `r14t <r14t_trial.rst>`_ trial of the metal revision A1 on r13's A0 database
     - change on spare cells, final, GDS, views, own final checks, full sign-off
       with ``--record`` (PASS)
     - +25.8 (sign-off)
     - 0
     - +14.9 (func and shift FF)
     - not reported (the incremental global route of 112 nets wrote no report)
     - 0 router markers; DRC deck clean
     - 7,744 (A0's cells)
   * - `r14t <r14t_trial.rst>`_ trial of the metal revision B1 on r13's B0 database
     - change on spare cells, final, GDS, views, own final checks, full sign-off
       with ``--record`` (PASS)
     - +26.0 (sign-off)
     - 0
     - +5.9 (func and shift FF)
     - not reported (the incremental global route of 112 nets wrote no report)
     - 0 router markers; DRC deck clean
     - 8,132 (B0's cells)
   * - `r14 <r14_release_run.rst>`_ release 1.2 at 919c591, A0 (layout equal to r13's)
     - final, GDS, views, full sign-off with ``--record`` and ``--release`` (PASS)
     - +25.5 (sign-off)
     - 0
     - +14.8 (func and shift FF)
     - none (no congested cells; 3.4%)
     - 0 router markers; DRC deck clean
     - 7,744
   * - `r14 <r14_release_run.rst>`_ release 1.2 at 919c591, B0 (layout equal to r13's)
     - final, GDS, views, full sign-off with ``--record`` and ``--release`` (PASS)
     - +25.8 (sign-off)
     - 0
     - +6.0 (func and shift FF)
     - none (no congested cells; 5.0%)
     - 0 router markers; DRC deck clean
     - 8,132
   * - `r14 <r14_release_run.rst>`_ release 1.2 at 919c591, A1 (layout equal to r14t's)
     - change on spare cells, final, GDS, views, own final checks, full sign-off
       with ``--record`` and ``--release`` (PASS)
     - +25.8 (sign-off)
     - 0
     - +14.9 (func and shift FF)
     - not reported (the incremental global route of 112 nets wrote no report)
     - 0 router markers; DRC deck clean
     - 7,744 (A0's cells)
   * - `r14 <r14_release_run.rst>`_ release 1.2 at 919c591, B1 (layout equal to r14t's), by a second make in the same build
     - change on spare cells, final, GDS, views, own final checks, full sign-off
       with ``--record`` and ``--release`` (PASS)
     - +26.0 (sign-off)
     - 0
     - +5.9 (func and shift FF)
     - not reported (the incremental global route of 112 nets wrote no report)
     - 0 router markers; DRC deck clean
     - 8,132 (B0's cells)
