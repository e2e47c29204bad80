ICC design review
=================

Each finding below is a failing case that was worked through the plan before
design work, in ordinary operation (O), at limits, errors and mode changes (L)
and against the budgets (B). Cases R1 to R4 came from a later reading of the
plan and the requirements. Each row gives the severity, the fix or the reason
for none, and the test or run that covers it.

B1 and R1 together changed the floorplan. B1 replaced the two rows of upright
pairs by one south band, with the fourth history group turned on its side. R1
then ruled out any 90-degree macro, so every macro now stands upright. The
measured cell area later shrank the box until seven pairs no longer fit along
the south edge, and the macros now stand as six pairs south and three north. Two
proposals of the reviewers were not taken, and the B1 and B2 rows give the
reasons.

Ordinary operation
------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - With the write at E6 (W - R = 5), a lone stream after a gap met its own
       write on a bank and settled into four beats in six cycles, 1,536
       cycles a codeword.
     - serious
     - Write at E4, so W - R = 3 is below the four banks of a context.
     - ``test=solo`` (solo phase after alternation and with spaced gaps,
       codeword_cycles stays 1,024), ``test=workload``
   * - O2
     - ``llr_ready`` taken into a flop told the output register of a transfer
       one edge late, so a beat was repeated or valid dropped every other
       cycle, 2,048 cycles a codeword.
     - serious
     - ``llr_ready`` drives the load enable and the queue pop directly, a
       stated exception with a 585-ps budget.
     - ``test=workload`` (``llr_ready`` high, no beat repeated or lost),
       ``test=random`` (random ``llr_ready``), full sign-off run for the
       budget
   * - O3
     - A tracker of the last accepted beats that shifted only on acceptance
       lost the distance after a gap and missed a read of bank 0 on the edge
       of word 0's write.
     - minor
     - One slot for each of the last three cycles, shifted every cycle.
     - ``test=hazard`` (lone stream with gaps on one bank), ``make model``,
       ``test=model`` (the models' cases)
   * - O4
     - A write register at E4 in front of the macro moved the write to E5, so
       W - R changed without notice.
     - minor
     - Write register at E3 and write at E4. The tracker's constants derive
       from W - R in one place.
     - ``make model``, and an assertion in every bench run that no macro sees
       a read and a write at one edge
   * - O5
     - The lane formula parsed with the base inside the shift, and unsigned
       count and retention made the products unsigned (bp = -1 and count = 1
       gave +255).
     - minor
     - Formula bracketed. Count and retention are zero-extended to signed
       operands.
     - ``test=lanes`` (negative coefficients, full-scale count and retention,
       against the model)
   * - O6
     - The Murphi model's words 0 and 1 lay on different banks, so the bank
       stall was never reached.
     - minor
     - Words 0 and 4 on one bank. A read and a write on one macro at one edge
       is a model error.
     - ``make model``, ``test=model``

Limits, errors and mode changes
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - After a write left request and acknowledge at 1, ``rst_n`` cleared the
       acknowledge and the core repeated the old write when the reset ended.
       ``presetn`` after an odd number of transfers made the core access with
       stale address and data.
     - serious
     - The core half follows. While either reset holds it, it copies the
       request into the acknowledge as dropped and makes no access. Its
       ``presetn`` synchronizer is fed from the port register, so it follows
       before the request clears.
     - ``test=reset`` (each reset alone after an odd and an even number of
       transfers, then an access in the first cycle after it)
   * - L2
     - A coefficient write landed, then ``rst_n`` cleared the acknowledge
       before the APB half saw it, and the transfer ended with an error for a
       write that had taken effect.
     - serious
     - A response bit travels with the acknowledge, and ``apb_pslverr`` comes
       from it alone.
     - ``test=reset +phase=sweep`` (``rst_n`` in each cycle of a write
       transfer, row checked against the answer)
   * - L3
     - As O2.
     - serious
     - As O2.
     - As O2.
   * - L4
     - With ``scan_en`` held at 1 in shift, no edge passed the clock gates'
       test pins, so the flow left gated flops unrepaired for hold in shift,
       where sign-off times them. The further claim that sign-off fails an
       enable held at 0 in func and 1 in shift does not hold, since that rule
       fails only a port held at one value in every mode.
     - serious
     - The flow's constraints leave ``scan_en`` free. Sign-off holds it by
       case analysis in each mode. The first full run (r04) also showed the
       functional crossings into D pins failing hold in shift, where the two
       tester clocks are timed together; the shift SDC takes hold off those
       D pins, which ``scan_en`` deselects, with its reason.
     - full sign-off runs r04 and r05 (shift mode hold +6.0 ps at FF in r05)
   * - L5
     - The planned ``rst_n`` minimum of 40 cycles fell short of the plan's own
       bound of about 53 (three ``pclk`` cycles and a two-flop synchronizer).
     - minor
     - The APB half no longer needs to see ``rst_n``. Each minimum is derived
       from the stage counts, 4 ``clk`` cycles for ``rst_n`` and 4 ``pclk``
       cycles for ``presetn``.
     - ``test=reset`` (each reset at exactly its minimum),
       ``test=reset +phase=sweep`` (the edge of ``rst_n`` swept against
       ``pclk``)
   * - L6
     - ``rst_n`` dropped queued LLRs whose history writes had landed, and a
       retry with commit counted those cells twice.
     - minor
     - Firmware restarts every context with commits in flight, widened by R4.
     - ``test=restart``
   * - L7
     - ``rs*_ready`` stayed high for up to three edges after ``rst_n`` was
       sampled, because the reset came through registered copies.
     - minor
     - Port-facing flops take their reset from the port register, and the
       specification gives the latency of one edge.
     - ``test=reset`` (no transfer after the stated latency)
   * - L8
     - B0 is synthesized again, so a frozen placement fails on the first
       removed cell, and no frozen kind covers macros alone. A0 leaves 96
       reserved inputs unread, which the structure check fails.
     - minor
     - B0 keeps outline, pins and pin order. The floorplan check compares
       macro places and orientations with A0's. A0 lists the reserved inputs
       as unread, with the B0 reason.
     - ``make check-floorplan``, B0's full sign-off run
   * - L9
     - Word-0 beats without commit on both streams in every cycle kept the
       coefficient macros busy, so an APB coefficient access never got a slot
       and the bus hung.
     - minor
     - An access that has waited 16 cycles holds one word-0 beat back for a
       cycle.
     - ``test=apb`` (coefficient access under back-to-back word-0 beats)

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - Four upright pairs north and five south needed 355 to 391 um in a
       271-um box. The rows overlapped and left a 13-um corridor, which closes
       if the cells come out near 5,800 um².
     - serious
     - Upright pairs only (R1), six along the south edge and three at the
       west end of the north edge, with a 7.5-um corridor between the rows.
       The first fix, one band of seven pairs along the south edge, no longer
       fit once the measured cell area shrank the 52% box to 266.5 um. Taking
       the outline back to the customer was proposed and not taken, because
       the target stands.
     - ``make check-floorplan``, runs/ record of the first placement (lanes
       fit, global route without overflow, height of the logic band)
   * - B2
     - Channels of 8 um took 36% of the free area and held cells on 22% of
       it, so the open area ran at 69% in A0 and 75% in B0.
     - serious
     - Channels of 5 to 6 um. The utilization definition stays, and the
       floorplan check also reports the density of the open area. Counting
       the channels as halo was proposed and not taken, because it would move
       the target.
     - ``make check-floorplan``, runs/ record of the first placement (density
       map)
   * - B3
     - The macro Liberty charges clock energy on every edge whatever the chip
       enable, and sign-off adds 2.5 mW on top, so each macro counted about
       5.5 mW, 99 mW for 18 against the 45 mW of the requirements.
     - serious
     - Each wrapper gates its macro's clock with the chip enable, and the grid
       is sized for 2.5 mW a macro plus the Liberty's part for the macros
       that are accessed.
     - full sign-off run (power and IR drop)
   * - B4
     - As L5.
     - serious
     - As L5.
     - As L5.
   * - B5
     - As L7, and the APB half learned of a core reset 20 to 30 ns late, so a
       transfer could complete OKAY while ``rst_n`` was low.
     - minor
     - As L1 and L7. The follower answers dropped while the core is in reset.
     - ``test=reset``

Later cases
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The fourth history group turned by 90 degrees cannot be made in a
       FinFET process, where fins and gates run one way, although the
       abstract places, routes and passes DRC and LVS. The four macros do not
       fit the south band, whose seven pairs take 269 of 271 um.
     - serious
     - Macros only in R0, R180, MX and MY. The fourth history group stands
       upright as two pairs, and the logic is arranged around it before the
       outline is frozen.
     - ``make check-floorplan`` (orientations), runs/ record of the first
       placement
   * - R2
     - A row takes at least eight 32-bit transfers, and a word-0 beat between
       them loaded a half-written row (new back-pattern, old lateral) for a
       whole codeword.
     - serious
     - Rows pass through a staging buffer, and ``COEF_CMD`` writes both macros
       at one edge, so a codeword sees the whole old or the whole new row.
     - ``test=apb`` (row rewritten while codewords use it, each codeword
       checked against one whole row)
   * - R3
     - ``rst_n`` just after the acknowledge toggled with OKAY could change the
       response bit before the APB half sampled it, giving an error for a
       write that had landed, or OKAY with cleared read data.
     - serious
     - ``rst_n`` does not reset acknowledge, response bit and read data. They
       change only to answer an unanswered request and hold until the next.
     - ``test=reset +phase=sweep`` (``rst_n`` in each cycle of a transfer,
       after the acknowledge too)
   * - R4
     - A committing codeword paused after word 500 with nothing in flight,
       then ``rst_n`` came. Resuming at word 501 used a cleared row register,
       and sending it again from word 0 committed words 0 to 500 twice. The
       recovery rule covered only commits in flight.
     - minor
     - After ``rst_n`` every stream starts at word 0, and firmware restarts
       every context with an unfinished committing codeword as well as those
       with commits or LLRs in flight.
     - ``test=restart``
