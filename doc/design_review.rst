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

B0 lower-neighbor term
----------------------

Cases N1 to N7 come from a review of the B0 text of the plan and the
interface specification against A0's. The layout figures come from B0's RTL
at 16 classes taken through the project's own synthesis, floorplan, power
grid, global placement, scan stitching, placement and clock-tree scripts in
the frozen outline, next to A0 taken through the same scripts. Unless a row
says otherwise, a placement figure is setup slack at SS on placement
parasitics after global placement, before any repair. The B0 layout run
named in the last column is B0's build in run r12, the release run of
1.0.1: an uninterrupted build from a fresh clone of 800c15d
(runs/r12_release_run.rst), whose layout equals r11's byte for byte in its
DEF and netlist: utilization over the L less the macros 55.7% with the
frozen check passed, no overflow after global route, port registers within
26.4 ps of the mean (window 47.2 ps), setup at SS +27.3 ps (history to lane
4's lateral coefficient; the worst lane-arithmetic path, N5's E3 to E4
product, at +33.4 ps, and N3's stream paths not among the 20 worst), hold
+7.4 ps, and SIGNOFF PASS with ``--record`` and with ``--release``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N1
     - With 16 classes B0 synthesized to +14.8% logic cells and +12.7% cell
       area, where the requirements expect about 8%. Placed, it held 8,013 um² of
       cells, 55.3% against A0's 47.7% at the same stage, with the open area
       at 58.5% against 50.0%. A0 gained 750 um² and 3.7 points of open-area
       density after placement, which takes B0 to about 60.5% with the open
       area near 62%, above the floorplan check's 60% ceiling. Its global
       route still had overflow after 47 of 50 extra iterations, where A0's
       clears after 18. A0's worst path, a history read register to a lane's
       coefficient register (+13.9 ps at sign-off), fell from -2.7 to
       -17.4 ps.
     - serious
     - B0 takes eight coupling classes (``eco/b0/04_classes.patch``), which
       the requirements allow. It synthesizes to 56,706 cells, 52,545 of
       them logic cells, and 6,600.8 um² (+5.1% against A0's 6,279.9 um²),
       about 55.6% in the frozen outline, and the lateral select on the
       worst path shrinks from 16:1 to 8:1. ``ID[7:0]`` reads 8, and
       firmware writes B0's rows for eight classes.
     - ``make b0-synth`` (size), ``test=lanes`` (every class of both terms
       at the N that ``ID[7:0]`` reads), B0 layout run (release run) with
       ``make b0-check-final`` (utilization within one point of 56%, open
       area at most 60%), its global route (overflow) and setup at SS
   * - N2
     - B0 at 16 classes had 6,297 flops against A0's 5,705, and bits 127:80
       of the input-buffer entries take the port registers of ``clk`` from
       543 to 732. Through the same clock-tree stage the port-register
       spread grew from 57.2 to 75.6 ps, and two port registers lay outside
       the 47.2-ps window (worst ``u_llr_out.storage[11][12]``, 50.5 ps), so
       ``make check-clocks`` failed. A0 stays within 44.5 ps there and signs
       off at 46.6 ps.
     - serious
     - In the flow. After the tree, a port register whose leaf arrives more
       than 30 ps from the mean at SS moves to the leaf net within 20 um
       that arrives closest to the mean (``flow/cts.tcl``, PORT REGISTERS).
       B0's tree at 16 classes then had its worst port register 26.5 ps
       from the mean.
     - B0 layout run (release run) with ``make b0-check-final`` (port
       registers within the window on extracted parasitics) and B0's
       sign-off (port skew)
   * - N3
     - Each input-buffer entry grows from 108 to 156 bits. ``rs*_valid`` and
       the arbiter's pop reached every bit of the spare entry through its
       load enable (push, head valid and no pop), and pop every bit of the
       head entry. In A0 ``rs0_valid`` to ``u_stream_in0.spare_beat[74]`` is
       the second worst path at sign-off, +16.6 ps. In B0 at 16 classes the
       spare entries fell from +133.3 to +67.3 ps (stream 0) and from +117.9
       to +67.7 ps (stream 1), and the head entries from +128.6 to
       +29.3 ps. A loss of 17 ps takes A0's sign-off figure below zero.
     - serious
     - ``eco/b0/05_spare_entry.patch``. The empty spare entry loads the
       port's beat in every cycle, and only its valid flop waits for the
       push. Ready is low while the spare is full, so a beat copied into the
       empty spare counts only once that flop is set, and neither
       ``rs*_valid`` nor pop reaches the spare's 156 load enables. Pop still
       loads the head entries, whose slack B0's layout run gives.
     - ``test=random`` (random valid, gaps and ``llr_ready``, no beat lost or
       repeated), ``test=workload``, ``test=lower`` part ``traffic``, the
       buffer's assertion in every run that a push never meets a full spare,
       B0 layout run (release run) with setup at SS from ``rs*_valid`` and
       the arbiter's pop
   * - N4
     - Channel engines drive bits 127:80 as zero today, and 0 is a valid
       state below (erased), so B0 applies ``LOWER0`` to every cell of such a
       beat. With ``LOWER0`` = 3 and ``RETENTION`` = 160, acc gains 480 and
       corr 8, so a cell with base -6 reads +2 instead, on every beat of an
       engine that does not yet send the field. The specification gave no
       value for word line 0, which has no cell below, and no rule for
       ``LOWER0``.
     - serious
     - In the specification only. ``LOWER0`` is the coefficient for an
       erased cell below, the reference state of the lower term. An engine
       that has no state below (word line 0, or an engine that does not fill
       the field) sends 0, and firmware keeps ``LOWER0`` at 0, so such beats
       get A0's LLRs whatever the other entries hold. The interface states
       it under Beat format, Lane result and the ``LOWER`` registers, the
       plan in its B0 data path.
     - A0's bench runs, with bits 127:80 random and, outside ``test=apb``
       and ``test=random``, the table at zero. ``test=lower`` part
       ``states`` (every lane with every state below, 0 included, against
       its entry) and part ``zero`` (``LOWER0`` at 0, the other entries
       nonzero with -32 and +31 among them, beats with bits 127:80 at zero
       on both streams, every LLR equal to the model's and to that of the
       table at zero).
   * - N5
     - The plan puts the 9-bit add of lat and low in series with the
       multiply and accepts about 110 ps less slack on the E3 to E4 path at
       synthesis. A0 signs off at +48.3 ps on that path, from the retention
       register that synthesis shares between all 16 lanes to
       ``lateral_product_e4``. In B0 at 16 classes the E4 product fell from
       +104.8 to +3.2 ps, and placement started its repair with 583
       endpoints below its 60-ps margin and a TNS of -442.9 ps, against 33
       and 0 in A0. The same loss at sign-off leaves about -62 ps.
     - serious
     - The combined product stays, with A0's one retention register for all
       16 lanes and no copies for groups of lanes. The separate form was not
       taken, since it costs 11.3% more cell area even with eight classes.
       B0's layout run gives the E3 to E4 slack, and the plan says so.
     - ``test=lanes``, ``test=lower`` parts ``extremes`` and ``saturation``
       (full-scale coefficients and retention, sum extremes, against the
       model), B0 layout run (release run) with E3 to E4 setup at SS
   * - N6
     - The rule for a ``LOWERj`` write against a codeword rested on the edge
       at which a word-0 beat is accepted, which the ports do not show once
       the input buffer holds a beat or ``llr_ready`` is low. A word-0 beat
       transferred before the write completed and accepted after it had to
       get the new value, which a testbench cannot check. The register row
       also said that the coefficient reads back as written, where bits 31:6
       read as 0 (a written 0xFFFF_FFFB reads 0x0000_003B).
     - minor
     - The rule is stated on the transfer edge, as for ``COEF_CMD``, and the
       register row no longer says "as written". An update of several
       coefficients during traffic can still give a codeword a table between
       the old and the new one. The interface states that limit and has
       firmware write such updates with ``CTRL.ENABLE`` at 0.
     - ``test=lower`` part ``traffic`` (single writes under traffic on both
       streams, word-0 copies on both sides of the window, each codeword
       against one table), part ``apb`` (read-back with bits 31:6 set and
       clear)
   * - N7
     - After ``rst_n`` the recovery writes ``BASE``, ``RETENTION``,
       ``CTRL.ENABLE`` and the ``LOWER`` table in no stated order. If
       ``CTRL.ENABLE`` comes first, a word-0 beat accepted before the
       ``LOWER`` writes loads a zero copy and its codeword runs all 1,024
       beats without the term.
     - minor
     - The plan and the interface say that firmware writes the ``LOWER``
       table before it sets ``CTRL.ENABLE``.
     - ``test=lower`` part ``apb`` (``rst_n`` clears the table and both
       copies, and beats without word 0 after it take no lower term). The
       order itself is a firmware rule that no bench run checks.

Spare cells and clock leaves
----------------------------

Cases S1 to S5 and C1 come from a review of the plan's section on spare cells
and clock leaves, the floorplan note and the integration notes, against the
requirements. They were worked on the trial builds of both variants with the
spare cells (run r13t) and on the layouts of release 1.0.1 (run r12), with
OpenSTA on placement parasitics at SS and FF. Timing figures are estimates,
and those at the macros rest on the typical-only view.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - B0's tree failed the stage's 70 um bound to a tree buffer. With only
       the leaf buffers and their drivers following their loads,
       ``clkbuf_6_44__f_clk`` reached three leaf buffers over 81 to 89 um (70
       ps at their inputs at SS). With the drivers of leaf buffers split as
       well, the miss moved one level up, ``clkbuf_3_5_0_clk`` to
       ``clkbuf_5_22_0_clk`` over 91.8 um, because the upper levels were
       taken from the root down.
     - serious
     - Every tree buffer with a load beyond its reach follows its loads and
       splits the same way, taken from the deepest level up, so that each
       driver sees where its loads went.
     - the tree stage's clock tree check (no load beyond its reach) in both
       variants, trial run r13t and release run r13
   * - S1
     - One spare gate costs more than the lanes' margin. A fix worked as
       D' = D AND Q (the spare AO21 with B low, an inverter and a spare flop)
       on ``g_lane[7].u_lane.base_e4[4]``, the register farthest from a
       cluster (21.5 um), took 78 ps from a path with 810 ps to spare. On
       the worst lane endpoint, ``g_lane[2].u_lane.back_coef_e3[7]`` at
       +2.9 ps with a cluster 6.9 um away, the AO21 took 76.9 ps behind a
       221 ps input edge and the path fell to -30.8 ps. Distance is not the
       limit there.
     - moderate
     - None in the layout. The integration notes say that a spare gate costs
       35 to 80 ps at SS, that a change must land on a path with 80 ps to
       spare, and that a term on a lane path is added one stage earlier or
       registered in a spare flop.
     - not covered by a run. The one trial metal-only change (run r13t,
       ``make spare-example``) used a spare inverter on an APB path with
       nanoseconds to spare, not a lane path
   * - S2
     - The integration notes' procedure stopped at its first step, because a
       pin on a dont_touch net cannot be disconnected (ODB-0372 on
       ``spare_53_ao21_0/A1``). The notes cleared dont_touch only on the
       cells.
     - minor
     - The notes clear dont_touch on the cluster's low net too, and set it
       again afterwards.
     - ``tests/cases/remove_spare_cluster.tcl`` clears it on the net before
       it removes a cluster (fault ``spare_cluster_removed``); the trial
       metal-only change of run r13t (``make spare-example``, whose
       ``spare_take`` clears and restores it)
   * - S3
     - The flops of the clusters at the far ends of the two west channels
       (``spare_00`` and ``spare_27``) lie 28.8 and 32.4 um from the nearest
       leaf buffer of A0's tree, so a change that clocks one of them from the
       nearest leaf breaks the tree stage's 25 um bound, and a metal-only
       change cannot add a buffer.
     - minor
     - None in the tree. The integration notes say that a change which needs
       a flop there takes one from the next cluster along the channel.
     - not covered by a run
   * - S4
     - The spare cells add 0.9 points of utilization. A0 goes from 52.5% to
       53.5% (run r13t), 1.5 points from the 52% target, where the floorplan note
       says that a frozen outline fails beyond one point. A0's final check
       runs without the frozen-outline rule, so only the 60% ceiling applies.
     - minor
     - The floorplan note says that the one-point rule binds B0 (56%) and
       gives A0's figure against the 52.9% at which its outline was frozen.
     - ``make check-final`` and ``make b0-check-final`` in release run r13
       (A0 53.5%, B0 56.1%)
   * - S5
     - For a metal-only change, sign-off's ``equiv`` takes the resynthesized
       netlist as ``files.synth``. Synthesis appends all spares to it under
       their names, so a spare flop that the change used would be compared
       with its unused namesake.
     - unverified
     - The integration notes say that the used spares are left out of that
       netlist, or that the used flop takes its RTL register's name.
     - for a gate, the trial metal-only change of run r13t: ``equiv``
       passed against the resynthesized RTL with a spare inverter in use,
       and failed on ``req_wdata[0]`` against the unchanged RTL; a spare
       flop was not tried

The cases that held were worked with their numbers as well. Every register
lies within the plan's distance (21.5 um in A0, 20.6 um in B0, against the
derived 13.0 to 21.9 um by region). Four clusters add 1.9 points to a
channel's density. A TIELO drives 34 pins (20 to 28 fF) with no limit in the
Liberty, and global route reported no electrical violator. No chain holds a
spare flop. On B0 after the tree, the macro clock pins arrive 22 to 31 ps
after the register mean at SS and 8 to 17 ps at FF. Against release 1.0.1 at
the same stage the read setup went from +424.5 to +414.6 ps, the write setup
from +296.2 to +263.2 ps, the write hold from +8.0 to +12.2 ps and the
clock-gate enable hold from +85.8 to +57.9 ps, with 32.4 ps of slew at the
macro clock pins at SS. Routed timing, TT, the macros' pin access and
sign-off were not part of the review.

Case C2 did not come from that review: B0's first trial build met it in
global route.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C2
     - B0's global route with spare cells left one gcell at the notch's inner
       corner, (173.85, 104.88) um, one track over its summed capacity (19
       against 20). B0's placement had packed lane registers into the band's
       top rows there: 72.6% of the area between x 174 and 180 um after the
       tree, against A0's 52.0% and the 62% target. Those rows lose tracks to
       the grid's strip along the notch edge and to an M6 strap.
     - serious
     - B0 lays a partial placement blockage at 80% of the sites over the
       corner for global placement only (doc/floorplan.rst, section Notch
       corner screen). The rows then held 52.2%, and global route left no
       congested gcell.
     - the global-route stage's congestion check in B0, trial run r13t
       (second B0 build, signed off) and release run r13 (both clones)

Metal revisions A1 and B1
-------------------------

Cases M1 to M8 come from a review of the A1 and B1 text of the interface
specification and the plan, the change file ``eco/symmetric_llr.tcl``, the
RTL patch and the bench patches. They were worked on the final databases,
netlists and extractions of A1 against A0 and of B1 against B0. Timing is
OpenSTA on the final extraction with the project's SDC, setup at SS and hold
at FF. The queue's write was evaluated gate by gate on the final netlists,
and the bench figures come from the patched RTL benches of A1 and B1 built
with Verilator from a copy of the sources.
The databases were trial run r14t's. Release run r14 built A1 and B1 again
from a clean checkout with the same final DEFs, netlists and GDS, byte for
byte, so where a row names trial run r14t the same checks passed in r14's
sign-off.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - A beat whose 16 lanes all saturate low must leave with 4'b1001 in every
       lane, whichever cluster serves a lane and however its bit 0 was
       buffered. The D pin of each of the 1,024 LLR bits of the queue was
       evaluated over its whole input cone with all 64 E5 registers at 4'b1000,
       in A1's and in B1's final netlist. Every entry takes 4'b1001 in every
       lane when written and holds its value otherwise, and the 15 other
       register values are stored unchanged. Each D pin depends only on its own
       lane's four E5 registers, its own entry and the write enable. The
       clusters that serve two lanes (21, 22, 23, 53, 61 and 63 in A1, 22, 23,
       57, 58, 61 and 63 in B1) give each lane its own NOR2 and its own AO21,
       or AOI21 and INV, with no input shared. Three lanes in each revision (0,
       1 and 3 in A1, 3, 4 and 5 in B1) drive all 16 entry muxes straight from
       the spare AO21x1. In A1 that is 13.5 to 18.8 fF at 122 to 190 ps of slew
       at SS, against the library's 320 ps. The directed beats of
       ``test=lanes`` reach 8, 8 and 9 lanes at -7 (and 11 in B1's lower-term
       beat), none all 16. The full A1 bench wrote the queue with all 16 E5
       registers at -8 in 37 beats of ``test=workload``, 43 of ``test=solo``,
       24 of ``test=restart`` and 3 of ``test=lanes``, and passed.
     - none, the case holds
     - None needed.
     - ``test=workload``, ``test=solo`` and ``test=restart`` on RTL and on the
       final netlists, sign-off's ``equiv`` on A1 and B1, trial run r14t
   * - M2
     - Hold at FF through the changed nets, in the functional and the scan
       shift mode. The worst path through the ``llr_symmetric`` nets is at
       +64.7 ps in A1 in both modes (lane 2, ``llr_e5[0]`` to
       ``storage[14][8]``, AOI21 and INV of cluster 61), since the D pins stay
       timed in shift. B1's is +75.6 ps (lane 11) in the functional mode, and
       its shift mode was run for the scan steps only. From the E5 registers
       into the queue the worst hold rose from +42.3 to +53.7 ps in A1 and from
       +44.0 to +52.3 ps in B1. It did not rise on every path, as A1's lane 6
       bit 0 fell from +121.7 to +112.2 ps. The E5 registers keep the same
       loads in both revisions and, in A1, the same wires. Their scan steps
       keep a worst hold in shift of +15.0 ps in A1 (A0 +15.0 ps) and +15.1 ps
       in B1 (B0 +15.0 ps), each within 2 ps of its base.
     - minor
     - The plan says that the worst hold into the queue rises by 8 to 11 ps and
       that single paths move by about 10 ps either way, rather than that the
       hold only grows.
     - sign-off's hold check at FF in the func and shift modes, trial run
       r14t
   * - M3
     - Setup at SS through the changed nets, against the plan's 35 to 80 ps for
       a spare gate with its detour. In A1 the worst path through the change is
       lane 9 at +357.4 ps (``llr_e5[3]`` to ``storage[1][36]``, AOI21 and INV
       of cluster 53, 13.9 um away), where A0 had +607.2 ps to the same
       entries. The loss per lane runs from 27.5 ps (lane 6) to 249.8 ps (lane
       9), and 11 of the 16 lanes lose more than 80 ps. In B1 the worst is lane
       0 at +249.1 ps (NOR2 and AO21 of cluster 22, 16.9 um away) against B0's
       +448.2 ps, and every lane loses 90.9 to 284.5 ps (lane 7, cluster 64).
       Much of the loss lies in the nets that the change taps. A1's lane 9 bit
       3 inverter now also reaches cluster 53 and carries 13.0 fF at 164 ps of
       slew, so the lane's paths from bits 1 to 3 into the queue lose 83.3 ps
       as well (+587.8 to +504.5 ps). In A1's lane 0 that inverter drives 17
       loads at 242 ps of slew.
     - minor
     - The margin stays above 240 ps, so the layouts need no change. The plan
       gives the measured loss per lane (28 to 250 ps in A1, 91 to 285 ps in
       B1) and says that a spare's cost includes the load it adds to the nets
       it taps, which slows those bits as well. The integration notes' 80-ps
       rule is stated per lane for a change of two or three gates.
     - sign-off's setup check at SS, trial run r14t
   * - M4
     - A second late change at the queue or in the lanes after release 1.2.
       Each revision's change took 38 cells in 10 clusters. A1 used 21, 22 and
       23 in the channel, 53 and 56 in the band and 60 to 64 in the east strip.
       B1 used 21, 22 and 23 in the channel, 46 in the block, 55 in the band
       and 57, 58, 61, 63 and 64 in the east strip. Each keeps 3 AO21s in the
       east strip (57, 58 and 59 in A1, all in its southern half, and 59, 60
       and 62 in B1) and 2 or 3 in the band. In A1, 552 of the 1,313 registers
       of ``u_llr_out`` and 172 of the 1,176 lane registers no longer have a
       cluster with a full set, or with any AO21, within 24 um. The farthest,
       ``u_llr_out.storage[5][53]`` at (263.9, 66.3) um, is 57.1 um from
       cluster 59. In B1 that is 331 queue and 246 of 1,384 lane registers, up
       to 42.2 um in the queue (``u_llr_out.valid_delay[1]``) and 43.2 um in
       the lanes. A change of this one's form (NOR2 with AO21, or with AOI21
       and INV) lies beyond 24 um for 104 queue and 61 lane registers in A1 and
       327 and 91 in B1, up to 42.4 um in A1 and 38.5 um in B1. Every register
       and macro still has some spare, a flop included, within 21.6 um. The
       change itself went beyond 24 um for A1's lanes 12 and 13 (27.7 and 34.2
       um) and B1's lanes 11, 12 and 14 (24.2, 29.7 and 36.2 um, measured from
       the lane's inverters), where the plan says only that the nearest
       cluster's AOI21 and INV stand in.
     - moderate
     - The plan's spare section gives, for A1 and B1, the spares left by region
       and the farthest register from each kind of gate, and keeps the 24-um
       promise for A0 and B0 only. It also says that the change file moves on
       to the next cluster that has the gates, however far. A later change near
       the queue uses the AOI21, OAI21 and NAND2 forms that remain there, and
       is budgeted with the losses of M3.
     - not covered. The change stage's spares report lists what is left, and no
       check bounds the distance.
   * - M5
     - In B1 a sum that only the lower term (low x ret) takes to -8 must also
       leave as -7. The change sits at the queue's write, after the lane's
       single rounding of all three products and its saturation, so it sees
       only the 4-bit result and cannot tell how it was reached. The B1 bench's
       beat "range, lower term" (retention 32, lat -1) has lanes 1 and 15 at
       exactly -8 through the shared rounding alone (base -7, low -1, acc -64,
       corr -1, where each product alone rounds to 0), lane 3 at -8 with low
       -3, and lanes 4, 5, 10 and 13 below -8. It expects -7 in 11 lanes. The
       patched B1 RTL bench passed ``test=lanes``, ``test=lower``,
       ``test=workload`` and ``test=random`` with seed 1, and wrote 120 queue
       entries with all 16 lanes at -8 in ``test=lower``.
     - none, the case holds
     - None needed.
     - ``test=lanes`` (beat "range, lower term") and ``test=lower`` in B1's
       bench, on RTL and on B1's final netlist
   * - M6
     - The change file finds each bit by structure, not by function. If
       synthesis had carried bit 0 through two inverters, or fed the entry
       muxes straight from the register, no root has the register's output as
       its input, so ``lane_roots`` stops with an error that names the lane,
       bit and entry, and no change is made. The query does not check the
       register's polarity, however. Had synthesis stored a bit inverted (D =
       ~bk, so QN = bk) and fed the muxes through one inverter, every root
       would still pass as one inverter from QN. The change would then form bit
       0 from inverted values without any error. A1 and B1 store the right
       value for every register value (M1), so neither is affected.
     - minor
     - The plan states that the change file checks structure only and that
       sign-off's ``equiv`` against the patched RTL is the check of the
       function, in both revisions.
     - sign-off's ``equiv`` on A1 and B1. The fault ``root_extra_load`` covers
       only a root with an extra load.
   * - M7
     - The plan, the integration notes and the change file say that only the
       changed nets are routed again and that the E5 registers' outputs keep
       their wires. Cells and places equal the base's in both revisions, but
       the DEF differs on more nets than the 112 that each change routed again.
       In A1 there are 17 more. Seven are signal nets, whose worst setup and
       hold moved by at most 0.9 ps except ``net5761``, the buffer output of
       lane 11's bit 3 behind a tapped root (setup +686.5 to +655.6 ps, hold
       +48.8 to +60.7 ps). Ten are clock nets. Seven of them (``pclk``,
       ``clknet_0_clk``, ``clknet_0_pclk`` and four ``clknet_1`` and
       ``clknet_2`` nets of ``clk``) have wires routed again, and three only
       lost the TAPER mark on their M1 and M2 pin access. In B1 there are 77
       more, 66 signal nets and 11 clock nets, among them two leaf nets of
       ``clk`` (``clknet_6_57__leaf_clk`` and ``clknet_leaf_305_clk``) and the
       outputs of lane 0's ``llr_e5[2]`` and ``llr_e5[3]``, all near the
       notch's inner corner at (172, 105) um. On B1's signal nets the worst
       hold moved by at most 0.9 ps, and the worst setup by at most 23 ps apart
       from those two E5 outputs, which now carry the change's own paths. The
       clock arrival at every register pin moved by at most 0.4 ps in A1 and
       0.6 ps in B1, and the two E5 scan steps by at most 0.3 ps.
     - moderate
     - The spare stage's header already says that the router can take up a few
       other nets, and ``flow/changed_nets.py`` lists them. The plan, the
       integration notes and the change file's header say the same, and drop
       the claim that the E5 outputs keep their wires. The clock nets that lost
       the TAPER mark keep their 18-nm width, but the clock rule's 36-nm
       spacing now applies to them, so sign-off's DRC must pass with that rule.
     - ``8_final_changed_nets.txt`` of each revision, sign-off's ``frozen``,
       ``drc`` and timing checks in trial run r14t
   * - M8
     - A reader checking B1 from the specification alone. In the interface
       specification the sentence "B1 stands to A1 as B0 to A0" comes just
       before "These B0 cases", and the table gives B1's value only for a sum
       far below the range (acc -8,160). No case shows the lower term taking a
       sum to exactly -8, where B0 returns -8 and B1 returns -7.
     - minor
     - The B1 sentence moves after the table, and the table gains a row with
       low -1, lat -1, ret 32, acc -64 and corr -1, noting that a base of -7
       gives -8 in B0 and -7 in B1, while each product alone rounds to 0.
     - ``test=lanes`` in B1's bench (beat "range, lower term")
