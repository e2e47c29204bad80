Verification
============

The testbench ``tb/icc_tb.sv`` drives the top level only. Its reference model
``tb/icc_model_pkg.sv`` was written from the interface specification, bit for
bit on the history update, the class maps and the lane arithmetic. The model
keeps its own history store of 4 contexts by 1,024 words and applies updates
in acceptance order, which the bench reads off the LLR tags (stream 0 sends
channels 0 to 3 and stream 1 channels 4 to 7). Every LLR beat is checked on
data and tag, and in phases with ``llr_ready`` high the bench also predicts
the exact edge of each output.

Runs
----

Sign-off's bench check builds the bench with Verilator and runs these, in
about 40 seconds together including the build.

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
   * - ``test=workload``
     - two streams on distinct contexts, two codewords each, prints
       ``FIGURE codeword_cycles``; the activity for power
   * - ``test=solo``
     - a lone stream after alternation, and a lone stream with one- and
       two-cycle gaps
   * - ``test=hazard``
     - every cycle example of the interface, both streams on one word, the
       bank conflict three cycles back, a lone stream on one bank
   * - ``test=lanes``
     - arithmetic corners: negative coefficients, count 31, retention 255,
       exact halves, saturation, every page, state and soft value
   * - ``test=random +seed=1``, ``+seed=2``
     - random valid, gaps and ``llr_ready``, shared contexts, rows and
       retention rewritten under traffic
   * - ``test=apb``
     - every register, error answers, the coefficient window, whole-row
       updates, coefficient accesses under back-to-back word-0 beats
   * - ``test=reset``
     - each reset alone in traffic after odd and even transfer counts, both
       together at their minimum lengths from a random state, accesses in the
       first cycle after each reset, the port latencies
   * - ``test=reset +phase=sweep``
     - ``rst_n`` in each ``clk`` cycle of a coefficient write, a register
       write and a read; ``presetn`` in each ``pclk`` cycle of a transfer
   * - ``test=restart``
     - commit and restart, recovery after ``rst_n`` with a partly committed
       codeword, count saturation on every context
   * - ``test=model``
     - the eight cases of the model note

Results
-------

From ``signoff run signoff/icc.toml --only lock,design,bench,mutants,coverage``
at commit a9b1b61:

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - bench runs
     - 11 of 11 pass
   * - ``codeword_cycles`` (workload)
     - 1,024
   * - solo phase
     - 1,024
   * - lines covered
     - 98.7%
   * - branches covered
     - 98.6%
   * - mutants caught, all modules
     - 27 of 30 (90%), with one more proved equivalent and replaced
   * - mutants caught, control logic
     - 17 of 20 (85%)

The two branches left uncovered are the lateral class clamps in
``icc_lane``. At 16 classes, ``last - state + 8`` lies between 1 and 15, so
neither clamp can be reached. They matter only at fewer classes.

Surviving mutants
-----------------

Each survivor was read against the RTL. None can be seen at the ports.

- The macro's chip enable held at 1 (``icc_sram_256x128``). The clock gate
  in front of the macro already stops every edge that the enable would
  block, except in scan shift, where the macro then reads at every edge.
- The read enable of one history bank held at 1 (``icc_history_group``).
  The macro then reads in idle cycles too, and nothing samples those reads.
- A clock gate's enable or latched enable held at 1 (``icc_clock_gate``,
  two mutants). The macro then sees edges with its chip enable low, which
  changes its power but not its data.
- The request toggle left out of the ``presetn`` reset (``icc_apb``). The
  core follows the toggle while the APB side is in reset, so after the
  reset both agree on either value.
- The bridge's request registers loaded in every cycle but the one of a new
  request (``icc_bridge``). The APB side holds address and data unchanged
  while a request is open, so the registers end up with the same value.

The first three kinds change only the macros' activity, and the macro
activity check below catches each of them (both gate mutants leave the
latched enable at 1). Sign-off still counts them as survivors, because its
bench may not reach inside the design. A run of ``signoff run
signoff/icc.toml --only design,bench,mutants`` with the check in place drew
the same mutants and gave the same verdicts, 27 of 30 and 17 of 20.

Three survivors of earlier runs of the same draw led to better tests. A count that wrapped
instead of saturating, and a saturated count that lost its low bit, went
unseen until the restart run committed one word 36 times on every context,
with coefficients at which counts 30 and 31 give different LLRs. An APB side
that completed before the synchronized acknowledge returned went unseen,
because register answers arrive well before the next ``pclk`` edge. A read
of a nonzero register just before each coefficient write under word-0
traffic now shows it.

B0
--

B0's bench is A0's with ``eco/b0/02_tb.patch`` applied by ``make b0-src``. The
model adds the lower term exactly as the interface specification gives it,
``floor((bp x count + lat x ret + low x ret + 32) / 64)`` before saturation,
with the state below cell i read from beat bits ``80+3i+2:80+3i``. Every A0
run is kept, with bits 127:80 random in every beat. Two of them change with
B0's behaviour: ``test=apb`` expects OKAY at 0x300 to 0x31C and reads the
table back, and ``test=random`` also writes the table under traffic.

Each ``LOWERj`` write makes a new version of the whole table. A codeword's
word-0 beat may take every version that the specification allows there, and
the bench keeps only the versions that match every beat of the codeword, so a
codeword that mixes two tables has none left and fails. Copies never go back
to an older table in acceptance order, and ``rst_n`` clears the table and both
copies.

Sign-off allows 12 bench runs, so B0's new cases share one run,
``test=lower``, in six parts (``+part=`` runs one alone):

.. list-table::
   :header-rows: 1

   * - Part
     - What it covers
   * - ``apb``
     - reset values, ID variant 0xB0, all eight entries written and read
       back with bits 31:6 set and clear, neighbouring and aliased addresses
       still answered with an error, ``presetn`` alone keeps the table,
       ``rst_n`` clears the table and the stream copies, an access in the
       first cycle after each reset
   * - ``states``
     - the specification's worked examples, every state below in every lane
       with eight distinct values, then the complemented table and random
       tables with all terms active
   * - ``zero``
     - ``LOWER0`` at 0 and the other seven entries nonzero, -32 and +31
       among them, while both streams send beats with bits 127:80 at zero.
       Every such LLR is checked against the model and against the LLR of
       the table at zero, and in every lane some other entry would have
       changed it. One swept codeword per stream then shows the nonzero
       entries in use.
   * - ``extremes``
     - -32 and +31 at retention 0 and 255 against back-pattern, lateral and
       base extremes, the exact sum extremes 46,243 and -46,784
   * - ``saturation``
     - the fourth input pushing the sum out of range (to 8 and -9) and
       pulling it back in (to 7 and -8), and swinging it across the range
   * - ``traffic``
     - table writes while both streams send short codewords; both outcomes
       of the window in which either table is allowed occur; a table write
       takes no cycle from word-0 beats

Each part fails if any of its named cases is not reached. Eleven planted
faults in the B0 RTL were each seen to fail the bench in scratch copies,
among them lanes reading the live table or the other stream's copy, copies
not cleared by ``rst_n``, the state below taken from the next lane, and the
lower product zero-extended or cut to 13 bits.
Part ``zero`` was seen to fail on two more, lanes that take ``LOWER3``
for a state below of 0, and a ``LOWER0`` towards the lanes taken from
``LOWER5``. Both stop at the model check on the first beat. With the first
fault planted in the model as well, the comparison with the table at zero
stops the run on that beat.

From ``signoff run signoff/icc_b0.toml --only lock,design,bench,coverage,mutants``
on B0 with eight coupling classes, at commit 917dd1a. CI's run at dd66ee5,
with part ``zero`` added, gave the same figures and the same seven survivors:

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - bench runs
     - 12 of 12 pass, ``codeword_cycles`` 1,024
   * - lines covered
     - 100%
   * - branches covered
     - 100%
   * - mutants caught, all modules
     - 26 of 30 (86.7%)
   * - mutants caught, control logic
     - 17 of 20 (85%)

At eight classes ``last - state + 4`` spans -3 to 11, so both lateral class
clamps of ``icc_lane`` are reached, which A0's 16 classes cannot do. Six of the
seven survivors are A0's own kinds (chip enable, history read enable, two
clock-gate mutants, the APB toggle reset, the bridge load; see below). The
seventh holds ``sum[16]`` at 0 in the range check, which changes the result
only below -65,024, while B0's sum reaches -46,784 at least, so no input can
show it. CI runs B0's coverage and mutants beside A0's.

A1 and B1
---------

The benches of the metal revisions are A0's and B0's with
``eco/a1/02_tb.patch`` and ``eco/b1/02_tb.patch`` applied by ``make a1-src``
and ``make b1-src``, after the RTL change ``eco/a1/01_rtl.patch``. The model
saturates at -7 and +7, so a sum below -8 and a rounded sum of exactly -8 both
give -7. Independently of the model, the bench fails whenever ``llr_data``
shows 4'b1000 in any lane while ``llr_valid`` is high.

The run list stays A0's and B0's, so the directed beats go first in
``test=lanes``. Each is a word-0 restart beat without commit (count 0, so the
back-pattern term is 0), with one lateral coefficient in every class and a
base entry of its own for each lane. Each beat is checked against the model
and against a fixed 16-lane result.

.. list-table::
   :header-rows: 1

   * - Beat
     - Sum
     - Lanes that reach -8
   * - A
     - lateral -3, retention 48: corr -2
     - exactly -8 in lanes 0, 8 and 12, below -8 in lanes 1, 4, 9 and 13
   * - B
     - lateral -1, retention 32: acc -32 rounds up to corr 0
     - exactly -8 (base -8) in lanes 1 and 8, below -8 in lanes 4 and 12
   * - C
     - lateral -1, retention 33: corr -1
     - exactly -8 in lanes 0, 6, 10 and 13, below -8 in lanes 1, 4, 8 and 12
   * - D (B1)
     - as B, with ``LOWER`` {0, -1, -3, -32, 2, 0, 0, 0}
     - only through the lower term: exactly -8 in lanes 1, 3 and 15, below -8
       in lanes 4, 5, 10 and 13. Lanes 0 and 2 carry no lower term and give -7
       and -6 from the same bases.

Beat D writes the ``LOWER`` table back to 0 afterwards, so the rest of the
run is B0's. No beat has all 16 lanes at -7 (beat D has 11).

The new benches fail on the base designs. ``make a1-bench-on-a0`` and ``make
b1-bench-on-b0`` run sign-off's gate simulation with the revision's bench on
the base's synthesized and final netlists (``-D netlists=icc`` or ``b0``).
In trial run r14t, 20 of A0's 22 netlist runs and 22 of B0's 24 failed, every
run but ``test=reset +phase=sweep``, which makes no -8. ``test=lanes`` failed
at beat A on both: "expected 7f99eb990779a999, got 7f88eb880778a988
(expected/actual: lane0=-7/-8 lane1=-7/-8 lane4=-7/-8 lane8=-7/-8 lane9=-7/-8
lane12=-7/-8 lane13=-7/-8)". Release run r14 ran both targets again, with
the final bench patches, on its own base netlists (those of release 1.1, byte
for byte), beside the second make: again 20 of A0's 22 runs and 22 of B0's 24
failed, every run but ``test=reset +phase=sweep``, with the same first
mismatches in ``test=lanes`` and B0's ``test=lower``. Beat D alone was seen to fail on B0's RTL in a
copy that skipped beats A to C (lanes 1, 3, 4, 5, 7, 10, 13 and 15 gave -8). The
port check alone and the fixed-result check alone were each seen to fail on
A0's RTL with the model put back to -8.

The restart run's check that counts saturate at 31 used a row of -16 with
random bases, where counts 30 and 31 give -7 and -8 at a base of 0. The
symmetric range makes both -7 there, and A1's first full sign-off in trial
run r14t left a mutant that lets a saturated count fall back to 30 (``pin B``
of the count mux in ``icc_history_update``, bit 0 stuck at 0, in context 2)
as a survivor. Both bench patches now write page 2's bases to +1 before that
check, so that counts 30 and 31 give -6 and -7. The same mutant, written by
hand into a copy of A1's RTL for context 2 and lane 2, passed
``test=restart`` with the earlier patch and failed with the new one
("lane2=-7/-6").

From the full sign-off of trial run r14t at 31bb39d:

.. list-table::
   :header-rows: 1

   * - Figure
     - A1
     - B1
   * - bench runs
     - 11 of 11 pass, ``codeword_cycles`` 1,024
     - 12 of 12 pass, ``codeword_cycles`` 1,024
   * - lines and branches covered
     - 98.7% and 98.6% (A0's two lateral class clamps)
     - 100% and 100%
   * - mutants caught, all modules
     - 27 of 30 (90%)
     - 26 of 30 (86.7%)
   * - mutants caught, control logic
     - 17 of 20 (85%)
     - 17 of 20 (85%)

The survivors are A0's and B0's kinds, listed above. CI runs A1's and B1's
function checks once the flows are done.

Macro activity
--------------

The power and IR figures rest on how often each macro is clocked and
accessed, which the ports do not show. ``make macro-activity`` builds the
bench with ``tests/macro_probe.sv``, which binds a probe into every
``fakeram_256x128`` instance, and repeats all eleven bench runs with
``+macro_activity``. Sign-off's design check fails a bench that binds into the
design, so sign-off's own bench runs carry no probes and compare nothing.

Each probe counts the rising edges at its macro's clock pin, and the reads and
writes (chip enable high at an edge). The bench derives the expected counts
from what it sent:

- every beat transferred in reads the history macro of its context and bank
  (word mod 4), restart beats too, and a committed beat also writes it,
- a word-0 beat reads both coefficient macros,
- a ``COEF_CMD`` write answered OKAY writes both coefficient macros, or reads
  them with ``WRITE`` at 0,
- every access takes exactly one gated edge, and a macro gets no other edge.

The counts are compared at idle points: at the end of each test once
``STATUS`` reads 0, and around the resets of ``test=model`` and
``test=restart``. A reset or a transfer cut by ``presetn`` leaves its window
uncompared. The ``test=reset`` runs end with 64 cycles of ``scan_en`` at 1
between both resets, in which every macro must take all 64 edges through its
gate's test enable and make no access. The workload window holds 8,208
accesses in 13,070 cycles, 512 reads and 512 writes on each history macro of
contexts 0 and 1 and 4 of each on both coefficient macros.

All 11 runs pass on the A0 RTL. We planted the three survivors by hand in a
copy, each in the instance that sign-off drew, and removed the assertion of
``icc_history_group`` as sign-off's mutant runs do:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Failing runs
     - First message
   * - chip enable of the macro of context 1 bank 0 held at 1
     - both ``test=reset`` runs
     - ``macro activity, scan shift: history macro of context 1 bank 0 had 64
       clock edges, 64 reads and 0 writes, expected 64, 0 and 0``
   * - read enable of context 1 bank 2 held at 1
     - all 11
     - ``macro activity, workload: history macro of context 1 bank 2 had 13070
       clock edges, 12558 reads and 512 writes, expected 1024, 512 and 512``
   * - latched enable of the gate of context 2 bank 2 held at 1
     - all 11
     - ``macro activity, workload: history macro of context 2 bank 2 had 13070
       clock edges, 0 reads and 0 writes, expected 0, 0 and 0``

Versions of the three that act on every instance are ``[[fault]]`` entries.
Each failed ``make macro-activity`` in a copy, and the faults check has not
run them yet.
The check does not look at addresses or data on the macro pins, nor at the
cycle of each access within a window. It compares none of the traffic around
the resets of the ``test=reset`` runs, and it runs on the RTL only, since
sign-off's gate-level runs use its bench without probes.

Other checks
------------

- ``make model`` runs the two Murphi models, outside CI (see the model
  note).
- The RTL carries immediate assertions: no history macro is read and written
  at one edge, the output queue never overflows, credits stay within 16, and
  the bridge makes no access while a reset is low. They run in every bench
  run.
- Gate-level simulation, equivalence, crossings and timing with parasitics
  belong to the full sign-off run. Their results are in the run records from
  r04 on.
- ICC is one flat level, so sign-off's timing is already flat timing of the
  whole block, and no separate flat-timing script is needed.

Own checks
----------

The project's own checks cover what sign-off does not measure. Each was seen
to fail on a planted input, and each plant is a ``[[fault]]`` entry of the
sign-off configuration, so that the faults check repeats it on every full run.

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - Planted fault
   * - four-state simulation in Icarus, no control output unknown after reset
     - ``make four-state``
     - ``llr_valid`` left out of its port reset
   * - scan flush through all eight chains
     - ``make scan-flush``, and on the final netlist in ``make check-final``
     - one flop skipped in chain 0
   * - utilization over the L less the macros, open-area density, pin sides
       and order, chain balance, SLVT share, macro orientation
     - ``make check-floorplan``, and on the final layout in ``make check-final``
     - a macro turned by 90 degrees, a flop moved between chains, a stream
       pin on the south edge, 30% of the cells swapped to SLVT
   * - spare cells: every cluster complete, fixed, compact and at its site,
       and every register within 24 um of a cluster once cells are on rows
     - ``make check-floorplan`` and ``make check-place-floorplan``, and on the
       final layout in ``make check-final``
     - cluster 0 removed, cluster 0 moved 12 um east (both on the stitched
       placement), and the east strip's eight clusters removed from the legal
       placement
   * - B0's macro places and orientations equal to A0's floorplan database
     - ``make b0-ci-flow``, and on B0's final layout in ``make b0-check-final``
     - a macro moved 1.08 um south with its designed place moved along, in
       B0's sign-off configuration
   * - clock skew and insertion delay, port registers within the window
     - ``make check-clocks``, and on extracted parasitics in ``make check-final``
     - a port register clocked through eight extra buffers
   * - clock edges, reads and writes of every macro against the beats and
       ``COEF_CMD`` writes that the bench sent
     - ``make macro-activity``
     - a macro's chip enable, a history bank's read enable and a clock
       gate's enable, each held at 1
   * - unclocked register, latch or macro clock pin
     - inside the clock-tree and final stages
     - run once by hand on the tree's database with one flop's clock pin
       disconnected, which stopped with "1 clock pins have no clock"; not a
       ``[[fault]]`` entry
   * - room on M6 over the coefficient macros: no gcell over its tracks and
       at most 5% full (``flow/macro_tracks.tcl``)
     - inside the global-route stage
     - run once by hand on r09's A0 global-route database, whose M6 gcells
       over the pair were 7.6% full; it failed with "7.6% of the M6 gcells
       over the coefficient macros are full". Not a ``[[fault]]`` entry
   * - no slew, capacitance or fanout violator left after global route
     - inside the global-route stage
     - the stage's count run once by hand on r09's A0 global-route database
       found 54 slew violators (356.7 ps against 320 ps at worst), on which
       the stage would stop. Not a ``[[fault]]`` entry
   * - one stage run twice on one input database gives equal step digests
       and an equal checkpoint
     - ``tests/repeat_stage.sh place|cts|groute``
     - ``optimize_mirroring`` put back into the tree stage's own OpenROAD run, in a
       scratch copy: on B0's placement of run r10 the two runs differed first
       after the mirroring step (run by hand; not a ``[[fault]]`` entry). The
       same command on the committed scripts passed
   * - ECO rounds 7_2_eco and 7_3_eco: setup at SS and hold at FF on the
       extraction of the round before, a round repairing where either is
       below zero
     - inside the ECO round stages (``flow/eco.tcl`` with
       ``ICC_ECO_SKIP_MET``)
     - run once by hand on run r10's ECO databases: on B0's (setup -10.7 ps,
       sign-off's figure) the round repaired; on A0's (+7.6 ps, +5.3 ps) it
       passed its input on unchanged. Not a ``[[fault]]`` entry
   * - a metal-only change adds, removes, moves or resizes no cell, and the
       router leaves no marker
     - inside ``flow/spare_eco.tcl`` (``make a1``, ``make b1``)
     - fault ``change_resizes_spare`` of A1's sign-off: the change file also
       resizes ``spare_00_inv_0``, and the stage (``ICC_SPARE_CHECK_ONLY``)
       stops with "the change moved or resized spare_00_inv_0"
   * - each lane's bit 0 after its inverter reaches only its 16 queue entries
     - inside ``eco/symmetric_llr.tcl``
     - fault ``root_extra_load`` of A1's sign-off: a spare inverter is added
       as a load of lane 0's bit 0, and the change stops with "lane 0 bit 0's
       root _048949_ also feeds spare_00_inv_0"
