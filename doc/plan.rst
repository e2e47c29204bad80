ICC design plan
===============

ICC, the inter-cell interference corrector, sits ahead of the soft LDPC decoder
of the SSD controller and serves the retry reads of all eight flash channels.
It turns TLC reads into 4-bit LLRs, corrected for back-pattern coupling from
the word lines above and for lateral charge migration along the string, and
scaled by retention. The block is flat in ASAP7, one level named ``icc`` with
top module ``icc``, about 50,000 cells and 18 ``fakeram_256x128`` macros, with
the core on ``clk`` at 1.06 GHz and APB on ``pclk`` at 100 MHz.

A0 is the design we build now. B0 adds a lower-neighbor term later, as a patch
in A0's outline and pins (see `B0`_). All sizes here are estimates until the
first synthesis. Ports, formats, registers and the exact results are specified
in the ICC interface specification.

Function
--------

Each beat carries 16 cells of one word line, a 3-bit state and a 2-bit soft
value for each. A codeword of 16,384 cells is 1,024 beats, words 0 to 1,023 in
order on one stream, and covers the bit lines of one context (a block of one
plane). The block holds four contexts.

The string-state history keeps, for each bit line of each context, the last
committed state and a count of high states (4 to 7) committed before it,
saturating at 31. A committed beat replaces the last state of each of its 16
bit lines by its own state and adds one to the count where that state is high.
A beat without commit reads the history and leaves it unchanged. A beat with
restart sees an empty history (count 0, erased state 0), and with commit it
also starts each entry afresh from its own state. A beat sees every update of
the committed beats accepted before it on its context, from either stream, in
acceptance order.

A codeword's word-0 beat names a coefficient row, which its stream keeps in a
row register for the rest of the codeword. Sixteen lanes, one per cell, choose
a back-pattern class from the count and a lateral class from the difference
between the last state and the cell's state, multiply the two selected
coefficients by the count and by the context's retention factor, round, add a
base LLR chosen by page, state and soft value, and saturate to 4 bits.

.. list-table::
   :header-rows: 1
   :widths: 34 20 46

   * - Instance
     - Module
     - Job
   * - ``u_stream_in0``, ``u_stream_in1``
     - ``icc_stream_in``
     - two-entry input buffer, registered ready
   * - ``u_accept``
     - ``icc_accept``
     - arbiter, hazard tracker, output credits, accept register
   * - ``u_history``
     - ``icc_history``
     - four context groups, address and enable decode
   * - ``u_history.g_context[c].u_group``
     - ``icc_history_group``
     - four banks, read register, write register
   * - ``...u_group.u_update``
     - ``icc_history_update``
     - new history word
   * - ``...u_group.g_bank[b].u_sram``
     - ``icc_sram_256x128``
     - history macro of context c, bank b, with its clock gate
   * - ``u_coef``
     - ``icc_coef``
     - coefficient macros ``u_sram_back`` and ``u_sram_lateral``, row
       registers, APB slot
   * - ``g_lane[i].u_lane``
     - ``icc_lane``
     - class selection, multiplies, base lookup, sum, saturation
   * - ``u_llr_out``
     - ``icc_llr_out``
     - 16-entry output queue and output register
   * - ``u_apb``
     - ``icc_apb``
     - APB slave and the ``pclk`` half of the handshake
   * - ``u_bridge``
     - ``icc_bridge``
     - ``clk`` half of the handshake and both synchronizers into ``clk``
   * - ``u_regs``
     - ``icc_regs``
     - registers, staging buffer

Every macro sits behind ``icc_sram_256x128``, every clock gate behind
``icc_clock_gate`` and every synchronizer behind ``icc_sync`` (two flops).

Pipeline
--------

Edges count from the acceptance edge E0. Nothing stalls after acceptance.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - Edge
     - History path
     - Lanes
   * - E0
     - beat enters the accept register
     -
   * - E1
     - history macro samples the read (every beat reads, restart beats too).
       On word 0 the coefficient macros read the row.
     -
   * - E2
     - history word in the group's read register. On word 0 the stream's row
       register loads.
     -
   * - E3
     - new history word in the group's write register
     - selected coefficients, count, retention and base registered
   * - E4
     - history macro samples the write (commit beats only)
     - both products registered
   * - E5
     -
     - saturated LLR registered
   * - E6
     -
     - result enters the output queue

The read is at R = 1 and the write at W = 4, inside the requirement that a
history word returns to its macro at most 6 cycles after acceptance. The
constants of the tracker derive from W - R in one place in the package.

A committed beat accepted at edge A writes its bank at A + 4. A beat accepted at
edge C reads at C + 1, so the two meet on a macro only when C = A + 3. For a
stream alone that sends its words in order, the head three edges after a beat
on word w carries word w + 1, w + 2 or w + 3, never w + 4, and reads another
bank. Since W - R = 3 is below the four banks of a context, a lone stream never
stalls on itself, whatever gaps its channel engine leaves.

With W - R = 5 the meeting point would be C = A + 5, and in five cycles a
stream with one gap moves on exactly four words, onto the same bank. The stall
then acts as the next gap and the pattern repeats. This trace of committed
beats shows a lone stream after one gap at edge 3:

.. list-table::
   :header-rows: 1

   * - Edge
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
     - 16
     - 17
   * - Word
     - gap
     - 3
     - stall
     - 4
     - 5
     - 6
     - stall
     - 7
     - stall
     - 8
     - 9
     - 10
     - stall
     - 11
     - stall

From edge 6 on it accepts four beats in every six cycles, so a codeword takes
1,024 x 6 / 4 = 1,536 cycles.

A codeword's word-0 beat loads its stream's row register at its E2 and selects
from it before its E3. The stream's previous beat, accepted at least one edge
earlier, registers its coefficients at its own E3, which is at the latest the
edge at which the row register loads, so it still takes the old row.

Hazard tracker and acceptance order
-----------------------------------

The tracker keeps one slot for each of the last three cycles, holding valid,
commit, context and word of the beat accepted at that edge. It shifts every
cycle, accepted or not. A head that would be accepted at edge t is checked
against the slots as follows.

.. list-table::
   :header-rows: 1
   :widths: 10 18 24 48

   * - Slot
     - Accepted at
     - Blocks a head with the same
     - Because the head would
   * - 1
     - t - 1
     - context and word
     - read at t + 1, before the slot's write at t + 3
   * - 2
     - t - 2
     - context and word
     - read at t + 1, before the slot's write at t + 2
   * - 3
     - t - 3
     - context and bank
     - read its bank at t + 1, the edge of the slot's write

A slot blocks only if its beat has commit. The head's own commit and restart
play no part, since every beat reads and the rule stays the same for all of
them. The arbiter is round-robin among the eligible heads, so a hazard on one
stream never holds the other. After stream s is accepted, stream 1 - s has
priority, and after ``rst_n`` stream 0 has it. The decision compares two heads
with three slots and is built to fit in one cycle.

Every beat writes exactly four edges after its acceptance, so writes reach the
macros in acceptance order. Together with the three slot rules this gives the
ordering rule, since a beat then reads a history word only after every earlier
committed write to it has landed. We worked these cases through, with A
accepted at edge t and B later.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - A commits context 0 word 4, B reads word 4 next
     - Without a stall B would read at t + 2 or t + 3, before A's write at
       t + 4, or at t + 4, on the edge of the write. Slots 1, 2 and 3 hold B
       until t + 4. B reads at t + 5 and sees A.
   * - A reads word 4 without commit, B commits word 4 at t + 1
     - No stall. A reads at t + 1, B at t + 2 and writes at t + 5. A sees the
       history from before B, which is the acceptance order.
   * - A commits word 0, B reads word 4 at t + 3
     - Both on macro 0, B's read at t + 4 with A's write. Slot 3 holds B for
       one cycle.
   * - A commits word 0, B reads word 4 at t + 1 or t + 2
     - No stall. B reads at t + 2 or t + 3, A writes at t + 4, and B's own
       write, if any, lands at t + 5 or t + 6.
   * - A commits word 0, nothing is accepted at t + 1 and t + 2, B reads word
       4 at t + 3
     - A tracker that shifted only on acceptance would hold A as the last
       beat and miss the distance. With one slot per cycle A sits in slot 3,
       and B waits one cycle.
   * - A and B both commit word 4 and both heads are eligible at edge t
     - The arbiter takes one, say A. B waits three cycles while A's stream
       goes on with words on other banks. At t + 4 B's stream has priority.
   * - A commits word 4, B has restart on word 4
     - B ignores what it reads, but it still reads, and its own write must
       follow A's. B waits like any other beat.

The rule is model-checked in Murphi before the tracker's RTL is written, with
two models that ``make model`` runs. One follows the beats, acceptances and
history updates as messages, and treats a message that a state does not expect
as an error. The other follows the pipeline cycle by cycle with the tracker
table and only the stalls above, at two streams, one context and two words on
one bank (0 and 4). A read and a write on one macro at one edge is an error in
that model. Both check data (every read returns the last committed write in
acceptance order), order and deadlock. They stand for the contents of a
history word by the count of committed updates since its last restart, and
leave out the lanes, the coefficients and APB. The models, their sizes and the
cases they produced for the testbench are described in the model note.

Throughput
----------

The block accepts one beat per cycle, so a codeword of 1,024 beats takes 1,024
cycles, 965.6 ns at 943 ps. It stalls only on these:

- a same-context hazard or bank conflict from the tracker,
- no free output credit,
- a word-0 beat held back for one cycle for a waiting coefficient access,
- ``CTRL.ENABLE`` at 0.

With both streams on distinct contexts the tracker never blocks. A beat holds
its credit from acceptance until its result moves into the output register,
which is at E7 at the earliest. At one beat per cycle with ``llr_ready`` high,
about eight credits are in use, well below the 16 that the queue has. The
hold-back costs a cycle only after a coefficient access has waited 16 cycles,
which needs a word-0 beat at E1 in every one of them. A normal stream has one
word-0 beat in 1,024.

The workload run of the testbench prints ``FIGURE codeword_cycles N``. With S
the number of ``clk`` cycles from the edge of the first LLR transfer to the edge
of the last, both counted, and C the number of codewords whose 1,024 LLR beats
all left in that span, N is S / C rounded up. Since nothing stalls after
acceptance and ``llr_ready`` is held high in that run, the LLR port repeats the
acceptance timing eight edges later, so S is also the span of acceptance. The
target is 1,024.

Lanes
-----

Class maps
~~~~~~~~~~

``COUPLING_CLASSES`` (N, 8 to 16) sets the classes of each term. The
back-pattern class is floor(count x N / 32) and the lateral class is
min(max(d + floor(N / 2), 0), N - 1), where d = last state - state (-7 to +7).
The table gives both maps for three values of N.

.. list-table::
   :header-rows: 1

   * - Class
     - count, N = 8
     - count, N = 12
     - count, N = 16
     - d, N = 8
     - d, N = 12
     - d, N = 16
   * - 0
     - 0 to 3
     - 0 to 2
     - 0, 1
     - -7 to -4
     - -7, -6
     - none
   * - 1
     - 4 to 7
     - 3 to 5
     - 2, 3
     - -3
     - -5
     - -7
   * - 2
     - 8 to 11
     - 6, 7
     - 4, 5
     - -2
     - -4
     - -6
   * - 3
     - 12 to 15
     - 8 to 10
     - 6, 7
     - -1
     - -3
     - -5
   * - 4
     - 16 to 19
     - 11 to 13
     - 8, 9
     - 0
     - -2
     - -4
   * - 5
     - 20 to 23
     - 14, 15
     - 10, 11
     - 1
     - -1
     - -3
   * - 6
     - 24 to 27
     - 16 to 18
     - 12, 13
     - 2
     - 0
     - -2
   * - 7
     - 28 to 31
     - 19 to 21
     - 14, 15
     - 3 to 7
     - 1
     - -1
   * - 8
     -
     - 22, 23
     - 16, 17
     -
     - 2
     - 0
   * - 9
     -
     - 24 to 26
     - 18, 19
     -
     - 3
     - 1
   * - 10
     -
     - 27 to 29
     - 20, 21
     -
     - 4
     - 2
   * - 11
     -
     - 30, 31
     - 22, 23
     -
     - 5 to 7
     - 3
   * - 12
     -
     -
     - 24, 25
     -
     -
     - 4
   * - 13
     -
     -
     - 26, 27
     -
     -
     - 5
   * - 14
     -
     -
     - 28, 29
     -
     -
     - 6
   * - 15
     -
     -
     - 30, 31
     -
     -
     - 7

With N = 16 the lateral coefficient 0 is never selected. N changes only the
row registers (16 N bits for each stream) and the lane multiplexers, never the
macros, the pipeline or the throughput. It is set once at the first synthesis,
to the value that brings the cell count nearest 50,000, and ``ID[7:0]`` reports
it. B0 sets it again for its own size (see `B0`_).

Arithmetic
~~~~~~~~~~

Each lane works in two's complement at these widths. Count and retention are
zero-extended by one bit before the multiplies, so both products are signed.
With unsigned operands the products would be unsigned, and bp = -1 with
count = 1 would give +255. The base is added after the shift, never shifted
with the sum.

.. list-table::
   :header-rows: 1
   :widths: 8 30 14 48

   * - Edge
     - Value
     - Width
     - Range
   * - E3
     - bp, lat
     - signed 8
     - -128 to 127
   * - E3
     - count as ``{1'b0, count}``
     - signed 6
     - 0 to 31
   * - E3
     - ret as ``{1'b0, ret}``
     - signed 9
     - 0 to 255
   * - E3
     - base
     - signed 6
     - -32 to 31
   * - E4
     - bp x count
     - signed 14
     - -3,968 to 3,937
   * - E4
     - lat x ret
     - signed 17
     - -32,640 to 32,385
   * - E5
     - acc, the sum of both products
     - signed 18
     - -36,608 to 36,322
   * - E5
     - corr = (acc + 32) >>> 6
     - signed 12
     - -572 to 568
   * - E5
     - base + corr
     - signed 12
     - -604 to 599
   * - E5
     - LLR, saturated
     - signed 4
     - -8 to 7

The shift is 6, and adding 32 first rounds halves up (-0.5 goes to 0, +0.5 to
1). The sum needs 17 bits, in B0 too (-44,768 to 44,227 with the lower term),
so the 18-bit accumulator has a bit to spare.

Coefficient store
-----------------

The coefficients sit in two macros, ``u_coef.u_sram_back`` and
``u_coef.u_sram_lateral``. Row r is at address r, with coefficient k at bits
8k+7:8k. The macros are read at E1 of every word-0 beat, and the stream that
sent the beat loads its row register at E2.

APB reaches a row only through the staging buffer in the ``clk`` domain. A
write of ``COEF_CMD`` writes the whole staged row into both macros at one edge,
so a codeword sees either the whole old row or the whole new one. The new row
takes effect at the row's next word-0 read, and a codeword that has already
loaded the row keeps the old one to its end. Firmware may therefore rewrite a
row that is in use.

The access takes an edge at which no word-0 beat reads a row. After 16 cycles
of waiting, the arbiter accepts no word-0 beat in the next cycle, so the edge
after it is free and the access lands within 18 cycles. For a write, the
access and the answer to the bridge happen at one edge, and the macros'
enables are gated by the core reset, so under ``rst_n`` a row write either
lands together with its OKAY or does not land and is answered with an error.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Clock
     - Period
     - Use
   * - ``clk``
     - 943 ps
     - everything but the APB slave
   * - ``pclk``
     - 10 ns
     - APB slave and the ``pclk`` half of the handshake, asynchronous to
       ``clk``

Both resets are synchronous and active low, ``rst_n`` to ``clk`` and
``presetn`` to ``pclk``. Each is registered at its port and fanned out through
one level of registered copies. The port-facing flops (``rs*_ready``,
``llr_valid``, ``llr_data`` and ``llr_tag``, or ``apb_pready``, ``apb_pslverr``
and ``apb_prdata``) take their reset from the port register, so they fall at
the edge after the reset is sampled. All other flops take it from the copies.

``rst_n`` alone clears every flop of the ``clk`` domain: input buffers,
arbiter, tracker, pipeline, credits, output queue and register, row registers,
registers and staging buffer. It leaves the macros, the bridge's acknowledge,
response bit and read data, and the two synchronizers into ``clk``. While the
core is in reset the bridge answers every request at once with an error and
makes no access.

``presetn`` alone clears the ``pclk`` half: request toggle, pending flag,
``apb_pready``, ``apb_pslverr`` and ``apb_prdata``. It leaves the held address,
write flag and data, so that a core access that is still running uses the
values it was given. The core follows the cleared request (see
`Clock-domain crossing`_), and registers and streams are not touched.

rst_n minimum
~~~~~~~~~~~~~

The table follows a reset of four cycles, with the pin low at edges 1 to 4.

.. list-table::
   :header-rows: 1
   :widths: 10 20 20 25 25

   * - Edge
     - Port register
     - Copies
     - Port-facing flops
     - Other flops
   * - 1
     - low
     -
     -
     -
   * - 2
     - low
     - low
     - reset
     -
   * - 3
     - low
     - low
     - reset
     - reset
   * - 4
     - low
     - low
     - reset
     - reset
   * - 5
     - high
     - low
     - reset
     - reset
   * - 6
     - high
     - high
     - released, ready rises
     - reset
   * - 7
     - high
     - high
     -
     - released

The reset passes three stages, so it reaches the last flops at edge 3. The pin
must still be low at that edge so that every stage and every flop is in reset
at once, which gives three cycles. We specify four, one cycle of margin, and
the testbench applies exactly four. The minimum no longer depends on ``pclk``,
since the bridge answers for the core while it is in reset and the APB half
need not see that reset.

presetn minimum
~~~~~~~~~~~~~~~

The table follows a reset of four ``pclk`` cycles, with the pin low at edges 1
to 4 (edges a to a + 3 of the interface specification, so edge 5 is b). T is
the ``clk`` period, P the ``pclk`` period and d = 943 ps the bound on every
path between the clocks, clock-to-output and setup included (see
`Clock-domain crossing`_). A change that crosses into ``clk`` arrives within d,
meets a ``clk`` edge within T, takes one more edge when the first flop resolves
late, and one edge through the second flop.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Edge
     - APB half
     - ``clk`` half
   * - 1
     - port register low
     - the ``presetn`` synchronizer is low within d + 3T. From then on ack
       follows the synchronized request, once an access already handed to
       the registers is done.
   * - 2
     - copies low, ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` reset
     -
   * - 3
     - request toggle and pending flag cleared
     - the cleared request reaches the follower and ack follows it within
       d + 4T
   * - 5
     - port register high
     - the ``presetn`` synchronizer stays low two or three ``clk`` cycles
       longer
   * - 6
     - copies high. The ack synchronizer has held the cleared acknowledge
       since edge 5.
     -
   * - 7
     - the APB half takes transfers again and toggles the request of the
       first
     -

Three edges clear the request (port register, copy, request flop), and the
fourth cycle lets the cleared request cross. Two conditions on the clocks make
four cycles enough:

1. The cleared request. ack follows it at most d + 4T after edge 3 and must
   cross (d) into the APB half's synchronizer before edge 5, so that the
   capture at edge 7 finds the synchronized acknowledge equal to the request:
   4T + 2d <= 2P. At the rated periods, 5.7 ns <= 20 ns.
2. A ``COEF_CMD`` access handed to the registers just before the
   synchronized ``presetn`` fell, at most d + 3T after edge 1. It completes,
   and the follower copies the request into ack only then, up to 19 ``clk``
   cycles later: 16 cycles of waiting, two until the hold-back frees the
   memory slot, and one more for a row read into the staging buffer. So ack
   settles at most d + 22T after edge 1. That must come before the request of
   the first transfer after the reset reaches the follower, which is toggled
   at edge 7 and passes two synchronizer edges, at least 6P + T after edge 1.
   Otherwise that transfer is answered with the old access's answer and never
   made: 21T + d <= 6P. At the rated periods, 20.7 ns <= 60 ns.

Under the first condition the ``presetn`` synchronizer is low before the
cleared request reaches the follower (d + 3T <= 2P + T) and stays low until
ack has followed it, so the follower never takes the cleared request for a
new one and never makes a stale access.

For a pin low at K edges the conditions read 4T + 2d <= (K - 2)P and
21T + d <= (K + 2)P. Both hold when the pin is low for at least 4 ``pclk``
cycles and at least 22 ``clk`` cycles, since KP >= 22T and d <= T (T is at
least 943 ps) give (K + 2)P > 22T >= 21T + d and (K - 2)P >= KP / 2 >= 11T >=
4T + 2d. That is the minimum in the interface specification. At the rated
periods 4 ``pclk`` cycles are 40 ns and 22 ``clk`` cycles 20.7 ns, so the
``pclk`` cycles govern. At K = 4 the two conditions hold directly while P is
at least 4T, so the rule is simple rather than tight.

Recovery after rst_n
~~~~~~~~~~~~~~~~~~~~

``rst_n`` clears the row registers, so a stream that resumed in the middle of a
codeword would run with zero coefficients. Every stream therefore starts again
at word 0.

A beat writes its history at E4 and its LLR beat leaves at E8 at the earliest.
At full rate the last four beats before a reset can have written their history
without delivering their LLRs, and with ``llr_ready`` low the 17 beats in the
queue and output register can as well. A retry of such a codeword with commit
would count their high cells twice.

Beats in flight are not the only case. Suppose a committing codeword on
context 0 has sent words 0 to 500 and its channel engine then pauses. All
writes have landed and all LLRs have left when ``rst_n`` comes. If the engine
resumes at word 501, the row register is zero and the rest of the LLRs are
wrong. If it sends the codeword again from word 0, words 0 to 500 commit twice.

Firmware therefore restarts every context that had an unfinished committing
codeword, or commits or LLR beats in flight, when ``rst_n`` came. It sends
that context's codewords again from its first word line, the first codeword
with restart, so every entry is rebuilt from its own states. The registers
return to their reset values as well, so firmware writes ``BASE``,
``RETENTION`` and ``CTRL.ENABLE`` again. Coefficient rows survive.

Clock-domain crossing
---------------------

All registers live in the ``clk`` domain, and APB reaches them through a
toggle handshake.

.. list-table::
   :header-rows: 1
   :widths: 36 12 12 40

   * - Signal
     - From
     - To
     - Scheme
   * - request toggle
     - ``pclk``
     - ``clk``
     - two-flop synchronizer
   * - held write flag, address and data
     - ``pclk``
     - ``clk``
     - held, read only after the synchronized toggle
   * - ``presetn`` port register
     - ``pclk``
     - ``clk``
     - two-flop synchronizer
   * - acknowledge toggle
     - ``clk``
     - ``pclk``
     - two-flop synchronizer
   * - response bit and read data
     - ``clk``
     - ``pclk``
     - held, read only after the synchronized acknowledge

The APB half takes a transfer at the first edge of its access phase when no
request is pending, holds write flag, address and data, and toggles the
request. When the synchronized acknowledge equals the request, it loads
``apb_prdata`` and ``apb_pslverr`` from the response bit and read data and
raises ``apb_pready`` for one cycle. It never changes a request because of the
core's reset, and ``apb_pslverr`` comes from the response bit alone.

The ``clk`` half is the follower. When the synchronized request differs from
its acknowledge:

- if the synchronized ``presetn`` is low, or the core is in reset, it copies
  the request into the acknowledge at once with the response "dropped" (an
  error) and read data 0, and makes no access,
- otherwise it makes the access (one cycle for a register, the memory slot for
  ``COEF_CMD``) and then toggles the acknowledge with OKAY or error and the
  read data.

An access already handed to the registers when the synchronized ``presetn``
falls (a ``COEF_CMD`` access waiting for its memory slot) completes with its
full effect, and the follower copies the request into the acknowledge only
then. The APB half has cleared its pending flag, so that answer meets no
transfer as long as the reset meets its minimum (see `presetn minimum`_).

The acknowledge, response bit and read data change only when they answer a
request that is still unanswered, and they hold until the next one. ``rst_n``
does not reset them. A reset that comes after the answer therefore cannot turn
an OKAY into an error. An access that has reported done is answered OKAY or
error, and one that has not is answered dropped, so a write answered OKAY took
effect and a write answered with an error did not.

The synchronizers are reset by neither reset and flush in two edges. While the
synchronized ``presetn`` is low the follower copies whatever the request
synchronizer shows, and the APB half compares the acknowledge only while a
request is pending, so neither reads a stale value.

Every path between the clocks is bounded in the constraints by a maximum delay
of one ``clk`` period (943 ps) without clock latency, in both directions, and
its hold check is cut. The held signals are then stable at least one cycle of
the receiving clock before the synchronized toggle lets them be read.

Scan and modes
--------------

Scan uses eight chains stitched in placement and balanced to within one flop.
The project's own odb script swaps the flops for SDFH cells, since the tool's
scan replacement crashes on this kit. The SDFH has only a QN output, so every
flop inverts the shifted bit. A chain of odd length delivers its input
inverted, and the scan simulation expects that.

- The few ``pclk`` flops sit at the head of one chain, followed by a lockup
  latch before the first ``clk`` flop. The latch is open while ``pclk`` is
  low, which holds the bit for half a cycle against skew between the two
  tester clocks.
- No chain ends on a synchronizer's first stage, and each first stage is
  followed in its chain by its own second stage. In functional mode the first
  stage then feeds only the second, and no ``scan_out`` comes from a flop that
  can go metastable.
- The memories are idle while ``scan_en`` is high. Their chip enables are held
  low, and the clock gates' test enable keeps the gated flops clocked.

.. list-table::
   :header-rows: 1
   :widths: 12 16 72

   * - Mode
     - ``scan_en``
     - Clocks and budgets
   * - func
     - 0
     - ``clk`` 943 ps, ``pclk`` 10 ns, port budgets below
   * - shift
     - 1
     - ``clk`` and ``pclk`` both at 10 ns from the tester, scan ports at half
       the period

There is no test-mode pin. The flow's own constraints leave ``scan_en`` free,
so that shift paths through the clock gates' test pins get hold repair.
Sign-off holds it by case analysis in each mode.

Timing budgets
--------------

Setup is timed at SS (0.63 V, 100 C) and hold at FF too, with 28 ps of setup
and 10 ps of hold uncertainty, a 5% derate early and late on cells and nets,
and 10% on the macros, whose view is typical only. Port budgets count from the
mean clock arrival at the port registers.

.. list-table::
   :header-rows: 1
   :widths: 38 14 14 34

   * - Path
     - Outside
     - Inside
     - Derivation
   * - ``rs*_valid``, ``rs*_data``, ``rs*_tag`` into the input buffer
     - 470 ps
     - 445 ps
     - 943 - 470 - 28
   * - ``rs*_ready`` out
     - 470 ps
     - 445 ps
     - 943 - 470 - 28
   * - ``llr_valid``, ``llr_data``, ``llr_tag`` out
     - 330 ps
     - 585 ps
     - 943 - 330 - 28
   * - ``llr_ready`` to the output register's load enable and the queue pop
     - 330 ps
     - 585 ps
     - 943 - 330 - 28
   * - ``rst_n`` to its port register
     - 471.5 ps
     - 443.5 ps
     - 943 - 471.5 - 28
   * - APB ports and ``presetn``
     - 5 ns
     - 4,972 ps
     - 10,000 - 5,000 - 28
   * - scan ports in shift
     - 5 ns
     - 4,972 ps
     - 10,000 - 5,000 - 28

``llr_ready`` is the one input that does not go straight into a flop. A
valid/ready sender must advance at the edge of the transfer, so ``llr_ready``
drives the output register's load enable and the queue pop directly. Taken into
a flop, it would tell the output register of a transfer one edge late, and the
port would repeat a beat or drop valid every other cycle. This is a stated
timing exception with its own 585-ps budget.

The macro's clock-to-output is 218 ps and its setup and hold are 50 ps, from
the kit's typical-only view. The 10% derate makes the clock-to-output 240 ps,
and we budget the setup at 55 ps as well, for margin.
The read path from E1 to the group's read register then has 943 - 28 - 240 =
675 ps for wire and the register's setup. The write path from the write
register to the macro has 943 - 28 - 55 = 860 ps for the register's
clock-to-output and wire. Each macro input needs room for about five hold
buffers, which the channel between a macro pair holds. These figures rest on
the typical-only model and are estimates.

Cells are at most 28% SLVT, with LVT unrestricted. Signals use M1 to M7.

Power and IR drop
-----------------

The requirements take 2.5 mW for each macro, all active, 45 mW for the 18.
Sign-off adds that to each macro on top of the power that the Liberty gives for
the workload. The kit's Liberty charges clock energy on every edge whether the
macro is enabled or not, so each wrapper gates its macro's clock with the chip
enable. The Liberty's part then counts only in the cycles in which a macro is
accessed. A beat reads one history macro and, with commit, writes the same one
three cycles later, and the coefficient macros are read once a codeword.

Static IR drop is at most 3% on each rail, 18.9 mV at 0.63 V. The block is
flat, so this is the block's own share, and the chip's grid down to the block's
pins adds its drop to it. Rails are on M1 and M2, straps on M5 and M6, and a
mesh on M8 and M9 carries the supply pins. M7 carries vias only where the stack
needs them, and the macros' M4 rails join M5. The IR run feeds the M9 straps at
points spaced as the chip grid's, which we take as 54 um on each rail (every
fifth strap of a net, 54 um apart along it), with the two rails offset by
27 um. The points are listed under ``[power]`` in the sign-off configuration. Macro power rests on the typical-only view,
so the drop is an estimate until sign-off.

Floorplan
---------

The core is an L, a 3:2 box less its north-east corner, 35% of the width by
40% of the height, which holds the decoder's input buffers. The L is
1 - 0.35 x 0.40 = 86% of the box.

Utilization is standard-cell area, with taps, ties and buffers and without fill
and decap, over the L less the macros. The A0 netlist at 52% fixes the
outline. B0's utilization in this outline is given under `B0`_.

The macros are 16.72 x 84 um, 25,281 um² for all 18. With an estimated
8,800 um² of cells at 52%, the free area is 16,923 um², the L 42,204 um² and the
box 49,074 um², so the box is about 271 x 181 um. Each 1,000 um² less of cells
takes about 4 um off the height. The outline is recomputed from the first full
pass and frozen at RTL freeze. If the measured cell area shrinks the box until
the arrangement no longer fits, the plan will say so with the numbers, and the
arrangement is redesigned before anything else is traded.

That has happened. The first full pass placed 6,998 um² of cells, and we plan
with 7,500 um² to leave room for the clock tree and hold repair. At 52% the
box is then 266.5 x 177.7 um. The first arrangement stood seven upright pairs
along the south edge, which need 267.7 um of width even with 4.5-um channels,
so it no longer fits. The macros now stand as six pairs along the south edge
and three at the west end of the north edge, with 5-um channels and a corridor
of 7.5 um between the two rows.

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The routed A0 layout after its ECO (run r05) has 7,659.4 um² of standard
cells, taps, ties, tree and repair buffers in, fill and decap out. At 52% over
the L less the macros that gives:

=============================  =======================================
Item                           Value
=============================  =======================================
box (die)                      267.732 x 178.470 um, 47,782 um²
notch                          93.690 x 71.280 um
layout's outline               266.490 x 177.660 um, 47,345 um²
difference                     +0.47% in width and height, +0.92% area
utilization in the layout      52.9%
=============================  =======================================

The computed box is within 2% of the layout's, so the floorplan is not rebuilt
and the layout's outline of 266.49 x 177.66 um, with its notch of
93.258 x 71.010 um, is the one frozen. The arrangement of six pairs south and
three north fits it with the 5-um channels and the 7.5-um corridor. B0's
utilization in this outline is given under `B0`_. The die area of
47,345 um² is a goal of the locked limits from RTL freeze on.

Cell count
~~~~~~~~~~

The specification estimates about 50,000 instances for A0 and 54,000 for B0.
The locked limits set ``cells = 100000`` as a ceiling at twice the estimate,
because synthesis settings alone move the count by half, and sign-off's size
check applies its own ratio to that ceiling. We measure the count against the
estimate in the run records. Synthesis in run r01 gave 49,601 logic cells
(54,197 with buffers and ties), and the routed layout in run r05 has 61,506
placed cells with taps, tree and repair buffers.

Changes after RTL freeze
~~~~~~~~~~~~~~~~~~~~~~~~

A0's RTL was frozen at commit 62be087. An RTL change after that names its
reason (a report, a review finding or a failing test) here and in its commit
message. There has been none.

- Macros stand upright only, in R0, R180, MX or MY. In a FinFET process the
  fins and gates run in one direction across the die, so a macro turned by 90
  degrees could not be made, although its abstract would place and route.
- The macro LEF blocks M1 to M4, and M5 to M7 cross the macros. The pins sit on
  one long edge on M4. Macros are paired pins to pins across a channel of 5 to
  6 um, which holds the group's registers and the hold buffers.
- The read streams sit on the west edge, ordered as the beat fields. The LLR
  port sits on the notch's two inner edges, with the lanes running away from
  the inner corner. The output queue is placed at the east end of the south
  band, below the notch. APB, clocks, resets and
  scan sit on the south edge, on vertical layers so that they can cross the
  macros.

The arrangement, its coordinates and the pin order are given in the floorplan
note. The first placement must show that the lanes fit and that global routing
has no overflow.

Spare cells and clock leaves
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 changes the layout of both variants, not their RTL.

- Spare cells. The block carries 65 clusters of 17 spare cells (two scan
  flops, XOR2, AO21, OA21, AOI21, OAI21, two each of NAND2, NOR2, BUF and INV,
  and a TIELO and a TIEHI), so that a late functional fix can be made in metal
  alone. Every logic region (the nine channels, the corridor, the logic block,
  the band under the notch and the east strip) is cut into equal cells of at
  most 24 x 24 um with a cluster at each centre, so every register has a
  cluster within 24 um (Manhattan). The clusters are 1,105 cells, 1.8% of the
  placed cells, and 129 um², which adds 0.9 points of utilization. They are
  written into the synthesized netlist, fixed at their sites before global
  placement, inputs tied low and outputs open, and the spare flops take no
  clock. The floorplan note derives the pattern, and the integration notes
  say how a metal-only change uses them. In release 1.1 (run r13) the
  farthest register lies 21.5 um from a cluster in A0 and 21.2 um in B0,
  and the spares are 1.8% of A0's 61,252 placed cells and 1.7% of
  B0's 64,936.
- Clock leaves. The last two levels of the ``clk`` tree stand among their
  loads. A clock pin takes its edge from at most 25 um of wire and a tree
  buffer its input from at most 70 um, and the tree stage fails beyond either
  bound or above 45 ps of clock-pin slew at SS. A leaf buffer whose loads do
  not fit within its reach is split into copies fed from the same net. Each
  macro clock gate is an ICGx8DC at its macro's clock pin, driven by a
  BUFx12 of its own from the nearest branch net, so the macro is clocked one
  gate delay after the registers. The targets at sign-off are a worst
  clock-pin slew of 45 ps at TT and every port register within 30 ps of the
  mean arrival. Release 1.1 (run r13) signed off A0 at 20.8 ps and 16.5 ps and
  B0 at 17.3 ps and 16.0 ps (release 1.0.1: 54.3 ps and 37.5 ps, 41.5 ps and
  26.4 ps).
- B0's notch corner. With the spare cells, B0's placement packed lane
  registers into the band's top rows beside the notch's inner corner, where
  the grid takes horizontal tracks, and global route was left one track
  short there. B0's global placement holds those rows to 80% of their sites
  (floorplan note, section Notch corner screen); A0 needs no such screen.

B0
--

B0 is a patch to the frozen A0 RTL, model and testbench. Each lane adds
lower[state below] x ret, with a signed 6-bit coefficient from an 8-entry APB
table (``LOWER0`` to ``LOWER7``) indexed by the state below the cell, as a
fourth input to its sum. The requirements put that at about 8% more logic.
B0 is synthesized and laid out again on A0's floorplan and keeps A0's
outline, pins and pin order, and the floorplan check holds its macro places
and orientations to A0's. To fit that outline B0 takes eight coupling classes
(see `Size`_).

Everything in this section is B0 only. A0 stays as the sections above
describe it. The register, beat and result rules of B0 are in the interface
specification.

Data path
~~~~~~~~~

The beat carries the state below cell i in bits 80+3i+2:80+3i. It comes from
the beat alone, never from the history, so history, hazards, restart and
commit are as in A0. The 48 bits travel with the beat:

- The input buffers and the accept register carry all 128 data bits instead
  of 80, so each buffer entry is 156 bits wide with its tag.
- Each lane delays its own 3 bits to E2 beside the soft value.
- ``u_regs`` holds the live table, 8 x 6 bits, at APB addresses 0x300 to
  0x31C. ``ID[15:8]`` reads 0xB0.
- ``u_coef`` keeps a 48-bit copy of the table for each stream beside its row
  registers, and loads it from the live table at the same E2 edge, on the same
  condition (a word-0 beat of that stream). ``rst_n`` clears the live table
  and both copies.

State 0 below, an erased cell, is the reference of the term. A channel engine
that has no state below sends 0, on word line 0 and whenever it does not fill
the field, and firmware keeps ``LOWER0`` at 0. Such beats then get A0's LLRs
whatever the other entries hold.

Because the copy loads exactly where the row register does, the argument of
`Pipeline`_ holds for it unchanged. A word-0 beat selects from the new copy
before its E3, and the stream's previous beat has already registered its
coefficient from the old one. A ``LOWER`` write needs no macro slot, so it
never holds back a word-0 beat, and the throughput stays at 1,024 cycles a
codeword. No stage is added, so the port latency is A0's.

With 156-bit entries, ``rs*_valid`` and the arbiter's pop would reach every
load enable of the spare entry through its load condition (push, head full
and no pop). A0 signs off ``rs0_valid`` to the spare entry at +16.6 ps (run
r05), and B0 at 16 classes lost 66 ps on that path at placement (ICC design
review, B0 lower-neighbor term, N3). The spare entry therefore loads the
port's beat in every cycle in which it is empty, and only its valid flop waits
for the push, which sets it when the head is full and not popped
(``eco/b0/05_spare_entry.patch``). Ready is low in every cycle in which the
spare is full, so a beat copied into the empty spare counts only once that
flop is set. Pop still loads the head entries, and B0's layout run gives the
slack of that path.

Lane term
~~~~~~~~~

The lateral and lower terms share the factor ret, and lat x ret + low x ret
equals (lat + low) x ret exactly in integers. Each lane therefore adds the two
coefficients and multiplies once. It keeps A0's two multipliers, the one for
ret taking a 9-bit coefficient instead of 8 bits, and A0's three-operand E5
sum.

.. list-table::
   :header-rows: 1
   :widths: 8 34 14 44

   * - Edge
     - Value
     - Width
     - Range
   * - E3
     - low, entry ``below`` of the stream's copy (8:1 multiplexer)
     - signed 6
     - -32 to 31
   * - E3 to E4
     - lat + low, ahead of the multiplier (not registered)
     - signed 9
     - -160 to 158
   * - E4
     - (lat + low) x ``{1'b0, ret}``
     - signed 17
     - -40,800 to 40,290
   * - E5
     - sum of both products, ``base << 6`` and 32
     - signed 17
     - -46,784 to 46,243
   * - E5
     - LLR, saturate(sum >>> 6)
     - signed 4
     - -8 to 7

The coefficients are added after the E3 register, never before it. The E2
path from the history read data through the class to the coefficient select
is the block's most critical one (run r05), and the 8:1 select of low runs
beside the lateral select without lengthening it. The adder lengthens the
lane's own E3 to E4 path instead, and B0's layout run gives that path's
slack. With every ``LOWER`` coefficient at 0, lat + low is lat and B0's LLRs
equal A0's for any beat.

Firmware writes the ``LOWER`` table before it sets ``CTRL.ENABLE``, and
recovery after ``rst_n`` is as in A0 with the table written again in the same
order. A word-0 beat accepted before the table is written would load a zero
copy and keep it for its whole codeword.

Size
~~~~

B0 adds these flops:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Where
     - Flops
   * - input buffers, 2 streams x 2 entries x 48
     - 192
   * - accept register
     - 48
   * - state below at E1 and E2, 16 lanes x 2 x 3
     - 96
   * - live table and two stream copies
     - 144
   * - low at E3, 16 x 6
     - 96
   * - wider product at E4, 16 x 1
     - 16
   * - total
     - 592

The table counts against A0 at the same number of classes. With eight classes
the row registers lose 128 flops for each stream, so B0 has 6,041 flops
against A0's 5,705.

The logic grows by a 9-bit adder, one more partial-product row and an 8:1
multiplexer of 6 bits in each of the 16 lanes, the wider data path of the
input buffers and the accept register, and the register decode. A first B0
RTL multiplied low x ret on its own in every lane and added it as a fourth
operand at E5. It grew by 19%, so it was replaced by the combined product.

``make synth`` with A0's flow and settings (those of run r01) gives these
figures from ``reports/synth_stat.txt``. Cells are counted without the 18
macros. The timing rows are the estimate of ``make scan`` (SS, ideal clocks,
no wires) and an OpenSTA query on the same netlist for the product
registers. The 16-class columns come from the RTL before the spare-entry
change. The eight-class column is ``make b0-synth`` with all five patches of
``eco/b0``, and its timing rows were not run. At 16 classes the worst paths
came from the read stream inputs, which the spare-entry change addresses, and
the lane's E3 to E4 path lost about 110 ps of slack to the adder.

.. list-table::
   :header-rows: 1
   :widths: 24 15 21 20 20

   * - Item
     - A0 (run r01)
     - B0, 16 classes, separate product
     - B0, 16 classes
     - B0, 8 classes
   * - cells
     - 54,197
     - 64,466 (+19.0%)
     - 61,777 (+14.0%)
     - 56,706 (+4.6%)
   * - logic cells
     - 49,601
     - 59,307 (+19.6%)
     - 56,936 (+14.8%)
     - 52,545 (+5.9%)
   * - flops
     - 5,705
     - 6,505
     - 6,297
     - 6,041
   * - SLVT cells
     - 9,463
     - 12,694
     - 10,128
     - 8,825
   * - cell area (um²)
     - 6,279.9
     - 7,489.3 (+19.3%)
     - 7,080.6 (+12.7%)
     - 6,600.8 (+5.1%)
   * - setup WNS at SS (``make scan``)
     - +236.6 ps
     - +237.7 ps
     - +226.8 ps
     - not run
   * - worst setup slack into the E4 products
     - +377.3 ps
     - +371.6 ps
     - +264.7 ps
     - not run

The requirements expect about 8% more logic and about 56% utilization, and
allow 8 to 16 coupling classes. With 16 classes B0 was placed in the frozen
outline of 266.49 x 177.66 um at 55.3% utilization with the open area at
58.5%, against A0's 47.7% and 50.0% at the same stage. It would have ended
near 60.5% with the open area near 62%, above the floorplan check's ceiling
of 60%, and its global route still had overflow after 47 of 50 extra
iterations, where A0's route clears after 18 (ICC design review, B0
lower-neighbor term, N1). B0 therefore takes eight classes
(``eco/b0/04_classes.patch``). Scaling the utilization of A0's routed layout
(52.9%, run r05) by the ratio of cell areas then gives about 55.6%, and the
lateral select on the block's worst path is 8:1 instead of 16:1. This stays
an estimate until B0 is placed and routed. ``ID[7:0]`` reads 8, and firmware
writes B0's rows for eight classes, since A0's rows select other coefficients
under B0's class maps.

The flops that hold bits 127:80 in the input buffers are port registers of
``clk``. At 16 classes the design review counted 732 port registers against
A0's 543 (N2), and two of them lay outside the 47.2-ps window around the mean
arrival at SS (worst 50.5 ps). The clock-tree stage now moves a port register
whose leaf arrives more than 30 ps from the mean at SS to the leaf net within
20 um that arrives closest to the mean (``flow/cts.tcl``), and B0's tree at
16 classes then had its worst port register 26.5 ps from the mean. The
eight-class tree is checked in B0's layout run.

B0 reads every data bit of both streams, so its sign-off configuration has no
unread-input allowance for bits 127:80.

A1 and B1
---------

Release 1.2 makes the LLR range symmetric, -7 to +7, as a metal-only change
on the release 1.1 layouts: A1 is A0 and B1 is B0 with the change. A lane
result of -8 (4'b1000) is written to the output queue as -7 (4'b1001), so the
port never shows -8. The lane registers still hold -8, and every other value,
the tags, the order, the handshake, the latency and the throughput are A0's
and B0's. ``ID`` is unchanged, so firmware cannot tell A1 from A0 by reading
it.

The figures of this section come from trial run r14t. Release run r14 built
both revisions again from a clean checkout, and their final DEFs, netlists
and GDS are r14t's byte for byte, so the figures hold for release 1.2.

Register stage
~~~~~~~~~~~~~~

The change could sit at three register stages: the E5 registers' inputs in
the lanes, the queue's write, or the output register's input. We read the
slack of each on the release 1.1 final databases of run r13
(``flow/change_slack.tcl``, functional mode, SS for setup, FF for hold).

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Endpoints
     - A0 setup
     - B0 setup
     - Worst path
   * - E5 register inputs (64)
     - +174.1 ps
     - +29.2 ps
     - the lane's sum and saturation
   * - queue data inputs (1,024 LLR bits)
     - +320.7 ps
     - +344.9 ps
     - write pointer or valid to the load enable
   * - paths from the E5 registers into the queue
     - +509.7 ps
     - +448.2 ps
     - lane result through the buffer tree to an entry
   * - output register inputs (64)
     - +106.8 ps
     - +91.8 ps
     - ``llr_ready`` or the read pointer through the head mux

A spare gate with its detour costs about 35 to 80 ps at SS (an estimate of the
integration notes, section Spare cells), so B0's lanes cannot take it at E5.
The output register would put it on the ``llr_ready`` path, which has the
port's outside budget. The queue's write has the most slack in both
variants, and the gates add delay to the hold paths from the E5 registers
into the queue (+42.3 ps in A0, +44.0 ps in B0). The change is therefore made
at the queue's write, in
``icc_llr_out`` for both revisions (``eco/a1/01_rtl.patch``), and sign-off's
equivalence check compares the queue entries register by register.

Logic and spares
~~~~~~~~~~~~~~~~

For lane i the queue takes bit 0 as b0 | (b3 & ~b2 & ~b1), where bk is bit k
of the lane's E5 register. The netlist carries each bk from the register's
inverted output through one inverter, and buffers after it, to the load muxes
of the 16 queue entries. The change takes its inputs after those inverters, so
the registers' outputs, which also carry the scan chains, keep their loads.
Each lane takes a spare NOR2 for ~b2 & ~b1 and a spare AO21 for the
new bit 0, which takes over every load of the old bit 0 net. Where the nearest
cluster's AO21 is already taken, its AOI21 and an INV stand in, and where no
near cluster has the gates left, the next one that has them serves, however
far. The change file (``eco/symmetric_llr.tcl``) finds these nets by query
from the queue side and fails if a lane's bit 0 reaches anything but its 16
entry muxes. The query checks structure only. A bit that synthesis had stored
inverted, with one inverter to the muxes, would pass it, so sign-off's
equivalence check against the patched RTL is what proves the function.

One change file serves both variants, because A0's and B0's netlists carry
the lane results to the queue in the same way. The lanes' results reach the
queue from inverters spread over the east strip, the band and the channels
next to it, so the change takes 38 spares in ten clusters in each variant
(16 NOR2, 10 AO21, 6 AOI21 and 6 INV) and leaves every cluster's flops, XOR2,
OA21, OAI21, NAND2 and BUF unused. The east strip, which holds the output
queue, keeps 3 of its 8 AO21 and 9 of its 16 NOR2 in A1 (7 in B1). Where a
lane's nearest clusters were taken by other lanes, its gates sit up to 34 um
(A1) or 36 um (B1) from its inverters, beyond the 24 um that the spare plan
promises for a register of A0 and B0.

Each lane loses 28 to 250 ps of setup slack into the queue in A1 and 91 to
285 ps in B1 (trial run r14t). That is more than the integration notes' 35 to
80 ps for one gate, because the change also loads the nets that it taps, which
slows bits 1 to 3 into the queue as well. The worst path through the change
keeps +357.4 ps in A1 and +249.1 ps in B1, so no nearer spare is needed and
the spare plan needs no change for this release. Hold into the queue rises by
8 to 11 ps at its worst, while single paths move by about 10 ps either way.

After the change, 552 of the 1,313 queue registers of A1 and 331 of B1 have
no cluster with an AO21 left within 24 um (at most 57.1 um and 42.2 um), and
a second change of this form would land beyond 24 um for 104 and 327 of them.
Every register still has some spare within 21.6 um. A later change near the
queue therefore uses the AOI21, OAI21 and NAND2 forms that remain there, and is
budgeted with the losses above.

The detailed router keeps the other nets' wires through its first
iterations, but clears its last violations by taking up some neighbouring
nets, and it can move wire ends at pins. In trial run r14t that changed 17
other nets in A1 (seven signal nets and ten clock nets, among them ``clk``,
``pclk`` and the top of both trees) and 77 in B1 (66 signal nets, among them
the outputs of lane 0's ``llr_e5[2]`` and ``llr_e5[3]``, and 11 clock nets,
among them two leaf nets of ``clk``). The clock arrival at every register moved
by at most 0.6 ps. All of it stays on M1 to M7, the layers that the change may
use, so the base layers and the power mesh are kept, but more nets changed
than the 112 that the change routed again.
