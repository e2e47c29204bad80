ICC interface specification
===========================

ICC turns TLC reads from two channel-engine streams into 4-bit LLRs for the
soft LDPC decoder. A beat carries 16 cells of one word line. For each cell the
block looks up the string-state history of its bit line, corrects a base LLR
for back-pattern and lateral coupling with the coefficients of the codeword's
row, and returns the 16 LLRs as one output beat. Committed beats update the
history. Control and tables are reached over APB, on a clock of their own.

Two variants share this specification. B0 adds a lower-neighbor term to every
lane, a coefficient from an eight-entry table chosen by the state of the cell
below and scaled by retention, and reads that state from bits 127:80 of the
beat. Text and table rows marked B0 apply to B0 only. All other text applies
to both variants, and without the B0 text it is the whole of A0. B0 keeps A0's
ports, port budgets, latencies and throughput.

Release 1.2 adds two metal revisions, A1 of A0 and B1 of B0, whose LLR range
is symmetric, -7 to +7, so that each LLR reads as a sign and a 3-bit
magnitude. Wherever A0 or B0 returns -8 (4'b1000), whether the sum saturated
low or the rounded sum is exactly -8, A1 and B1 return -7 (4'b1001). Text
marked A1 and B1 applies to them only. In all else A1 is A0 and B1 is B0:
ports, registers (``ID`` included), tags, order, handshake, latency and
throughput.

Ports
-----

Every output is driven from a flop, so no output depends on an input in the
same cycle. The budget is the delay outside the block, counted from the clock
edge at the block's registers. The reset value is the value that an output
takes while the reset of its own clock domain is applied (see `Resets`_ for
the latency).

.. list-table::
   :header-rows: 1
   :widths: 16 7 8 10 8 30

   * - Port
     - Width
     - Dir
     - Clock
     - Reset
     - Budget
   * - ``clk``
     - 1
     - in
     -
     -
     - period 943 ps (1.06 GHz)
   * - ``pclk``
     - 1
     - in
     -
     -
     - period 10 ns, asynchronous to ``clk``
   * - ``rst_n``
     - 1
     - in
     - ``clk``
     -
     - 471.5 ps (half the period)
   * - ``presetn``
     - 1
     - in
     - ``pclk``
     -
     - 5 ns (half the period)
   * - ``rs0_valid``
     - 1
     - in
     - ``clk``
     -
     - 470 ps
   * - ``rs0_ready``
     - 1
     - out
     - ``clk``
     - 0
     - 470 ps
   * - ``rs0_data``
     - 128
     - in
     - ``clk``
     -
     - 470 ps
   * - ``rs0_tag``
     - 28
     - in
     - ``clk``
     -
     - 470 ps
   * - ``rs1_valid``, ``rs1_ready``, ``rs1_data``, ``rs1_tag``
     - as stream 0
     -
     - ``clk``
     - 0 (ready)
     - 470 ps
   * - ``llr_valid``
     - 1
     - out
     - ``clk``
     - 0
     - 330 ps
   * - ``llr_ready``
     - 1
     - in
     - ``clk``
     -
     - 330 ps
   * - ``llr_data``
     - 64
     - out
     - ``clk``
     - 0
     - 330 ps
   * - ``llr_tag``
     - 14
     - out
     - ``clk``
     - 0
     - 330 ps
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - 1 each
     - in
     - ``pclk``
     -
     - 5 ns
   * - ``apb_paddr``
     - 12
     - in
     - ``pclk``
     -
     - 5 ns
   * - ``apb_pwdata``
     - 32
     - in
     - ``pclk``
     -
     - 5 ns
   * - ``apb_prdata``
     - 32
     - out
     - ``pclk``
     - 0
     - 5 ns
   * - ``apb_pready``
     - 1
     - out
     - ``pclk``
     - 0
     - 5 ns
   * - ``apb_pslverr``
     - 1
     - out
     - ``pclk``
     - 0
     - 5 ns
   * - ``scan_en``
     - 1
     - in
     -
     -
     - held at 0 in functional use, 5 ns in shift
   * - ``scan_in``
     - 8
     - in
     - shift clock
     -
     - 5 ns in shift
   * - ``scan_out``
     - 8
     - out
     - shift clock
     - 0
     - 5 ns in shift

The periods above are the shortest. Either clock may run at a longer period,
at any ratio to the other, as long as ``presetn`` meets its minimum in both
clocks (see `Resets`_), and ``pclk`` may stop between transfers while
``presetn`` is high.

Read streams
------------

A beat moves into the block at a rising ``clk`` edge at which ``rsN_valid``
and ``rsN_ready`` are both high. The rules for each of the two streams are:

- The sender raises valid without waiting for ready. Once valid is high, the
  sender holds valid, data and tag unchanged until the transfer or ``rst_n``
  (see `Resets`_).
- ``rsN_ready`` is high while the stream's two-entry input buffer can take a
  beat. It may stay low for any number of cycles, and it never depends on
  ``rsN_valid`` in the same cycle.
- The streams are independent ports, and both may transfer at one edge.

A transferred beat waits in its input buffer until the arbiter accepts it into
the pipeline. The arbiter accepts at most one beat per cycle over both streams.
The order of acceptance decides which history updates a beat sees, and the LLR
port returns results in that order.

Beat format
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Bits of ``rsN_data``
     - Field
   * - ``5i+2:5i``
     - state of cell i (i = 0 to 15), 0 for erased up to 7
   * - ``5i+4:5i+3``
     - soft value of cell i, 0 to 3
   * - ``127:80``
     - reserved in A0, which ignores them
   * - ``80+3i+2:80+3i``
     - B0: state below cell i (i = 0 to 15), 0 to 7

Cell i of a beat belongs to bit line 16 w + i of the context, where w is the
beat's word, and is computed by lane i.

In B0 the state below acts only on the beat that carries it. It is not kept in
the history, and commit and restart do not change how it is used. State 0, an
erased cell below, is the reference of the lower term. A channel engine sends
0 where it has no state below, on word line 0 and whenever it does not fill
the field.

Tag format
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Bits of ``rsN_tag``
     - Field
     - Meaning
   * - ``9:0``
     - word
     - beat index in the codeword, and the history word of the context
   * - ``11:10``
     - context
     - history context (a block of one plane)
   * - ``19:12``
     - row
     - coefficient row, read on word 0 only
   * - ``21:20``
     - page
     - 0 lower, 1 middle, 2 upper. The value 3 is taken as upper.
   * - ``22``
     - commit
     - the beat writes its states into the history
   * - ``23``
     - restart
     - the beat sees an empty history
   * - ``26:24``
     - channel
     - returned in the output tag
   * - ``27``
     - sequence
     - returned in the output tag

A codeword is 1,024 beats with words 0 to 1,023, sent in order on one stream,
and covers the 16,384 bit lines of one context. The block acts on each beat by
itself. It does not check that codewords are whole or in order, and the
results below hold for any sequence of beats.

LLR output
----------

An LLR beat moves out at a rising ``clk`` edge at which ``llr_valid`` and
``llr_ready`` are both high.

- Once ``llr_valid`` is high, the block holds ``llr_valid``, ``llr_data`` and
  ``llr_tag`` unchanged until the transfer or ``rst_n``. The next beat can be
  valid in the cycle after the transfer, so with ``llr_ready`` high the port
  moves one beat every cycle.
- ``llr_ready`` may change in any cycle, also while ``llr_valid`` is low.
- Every accepted beat gives exactly one LLR beat, in acceptance order. Only
  ``rst_n`` drops results (see `Resets`_).

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Bits
     - Field
   * - ``llr_data[4i+3:4i]``
     - LLR of lane i, two's complement. A0 and B0: -8 to +7. A1 and B1: -7
       to +7
   * - ``llr_tag[9:0]``
     - word of the beat
   * - ``llr_tag[12:10]``
     - channel of the beat
   * - ``llr_tag[13]``
     - sequence of the beat

When the block is idle, ``CTRL.ENABLE`` is 1 and ``llr_ready`` is high, a
beat that is transferred on a read stream at edge p is accepted at edge p + 1
and ``llr_valid`` is driven high with its LLR beat at edge p + 8, so the
transfer on the LLR port is sampled at edge p + 9 at the earliest. In general a
beat accepted at edge t enters the output queue at t + 6, is driven on the port
at t + 7 and transfers at t + 8 or later.

Results
-------

History
~~~~~~~

The block keeps one history entry for each bit line of each of four contexts
(4 x 16,384 entries). An entry is 8 bits, ``{count[4:0], last_state[2:0]}``.
The entries of cells 0 to 15 of a beat form the history word of its context
and word. History is not defined after power-up, and both resets leave it as
it is. The first codeword on each context after power-up must therefore carry
restart.

For every beat and every lane i, with ``state`` and ``soft`` the cell's fields:

- ``old`` is ``{count 0, last_state 0}`` if the beat has restart. Otherwise it
  is the entry as left by the last beat with commit on the same context and
  word that was accepted before this beat.
- If the beat has commit, the entry becomes
  ``{min(old.count + high, 31), state}``, where ``high`` is 1 for
  ``state`` >= 4 and 0 otherwise.
- A beat without commit leaves the history unchanged.

A beat sees exactly the updates of the committed beats accepted before it, from
either stream, and none of those accepted after it. Since LLR beats leave in
acceptance order, a testbench can apply the updates in the order in which the
LLR beats leave.

Row registers
~~~~~~~~~~~~~

Each stream has a row register with 16 back-pattern and 16 lateral
coefficients. A beat with word 0 loads its stream's row register with the row
named in its tag, as the row stands when that beat reads it (see
`Coefficient write against a row read`_), and uses the new values itself.
Every other beat uses its stream's row register as it stands and ignores its
own row field. ``rst_n`` clears both row registers to zero coefficients.

Lower table copies (B0)
~~~~~~~~~~~~~~~~~~~~~~~

Each stream also keeps its own copy of the whole ``LOWER`` table, eight signed
6-bit coefficients. A beat with word 0 loads its stream's copy from
``LOWER0`` to ``LOWER7`` at the same point at which it loads its row register
(see `Lower table write against a codeword (B0)`_), and uses the new copy
itself. Every other beat uses its stream's copy as it stands. ``rst_n`` clears
both copies to zero, so a stream that resumes after the reset without a
word-0 beat has no lower term.

Lane result
~~~~~~~~~~~

N is the parameter ``COUPLING_CLASSES`` (8 to 16), readable in ``ID[7:0]``.
The arithmetic below is exact integer arithmetic, and floor rounds toward minus
infinity.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Term
     - Definition
   * - count, last
     - ``old.count`` (0 to 31) and ``old.last_state`` (0 to 7)
   * - bp_class
     - floor(count x N / 32), 0 to N - 1
   * - lat_class
     - min(max(last - state + floor(N / 2), 0), N - 1)
   * - bp
     - back-pattern coefficient bp_class of the stream's row register, signed
       8 bits
   * - lat
     - lateral coefficient lat_class of the stream's row register, signed 8
       bits
   * - ret
     - ``RETENTION[context]``, unsigned 8 bits (0 to 255)
   * - below
     - B0: state below the cell, beat bits ``80+3i+2:80+3i`` (0 to 7)
   * - low
     - B0: coefficient ``below`` of the stream's lower table copy, signed 6
       bits (-32 to 31)
   * - acc
     - A0: bp x count + lat x ret. B0: bp x count + lat x ret + low x ret.
   * - corr
     - floor((acc + 32) / 64)
   * - base
     - ``BASE[32 page + 4 state + soft]``, signed 6 bits, with page 3 taken
       as 2
   * - LLR
     - min(max(base + corr, -8), 7). A1 and B1: min(max(base + corr, -7), 7)

Coefficients N to 15 of a row are stored and can be read back, but no class
selects them.

In B0, low x ret lies between -8,160 and 7,905. It enters acc before the
rounding, so the three products are rounded once, together, and the LLR is
saturated as in A0. With every ``LOWER`` coefficient at 0, B0 returns A0's LLR
for every beat, whatever bits 127:80 carry. With ``LOWER0`` at 0 it returns
A0's LLR for every cell whose state below is 0, so for every beat of an engine
that sends no state below, whatever the other entries hold. These B0 cases
have a row of zero coefficients (bp = 0), except where lat is given.

.. list-table::
   :header-rows: 1
   :widths: 10 10 10 12 12 46

   * - low
     - lat
     - ret
     - acc
     - corr
     - Note
   * - 1
     - 0
     - 32
     - 32
     - 1
     - half rounds up
   * - -1
     - 0
     - 32
     - -32
     - 0
     - half rounds up
   * - -1
     - 0
     - 33
     - -33
     - -1
     -
   * - 1
     - 1
     - 16
     - 32
     - 1
     - each product rounded alone would give 0
   * - -32
     - 0
     - 255
     - -8,160
     - -127
     - LLR -8 for every base (B1: -7)
   * - 31
     - 0
     - 255
     - 7,905
     - 124
     - LLR 7 for every base
   * - -1
     - -1
     - 32
     - -64
     - -1
     - each product alone would give 0. Base -7 gives -8 in B0 and -7 in B1

B1 stands to A1 as B0 to A0, so the cases above hold for B1 with -7 in place
of -8.

Acceptance and stalls
---------------------

In each ``clk`` cycle the arbiter accepts the head beat of at most one input
buffer. A stream's head is eligible unless one of these holds:

- ``CTRL.ENABLE`` is 0.
- No output credit is free. There are 16. A credit is taken when a beat is
  accepted and returned when its result moves from the output queue into the
  output register, and can be taken again from the next edge.
- A hazard blocks it (below).
- It is a word-0 beat and a waiting coefficient access holds word-0 beats back
  for this cycle (see `Coefficient write against a row read`_).

When both heads are eligible, the stream that was not accepted last wins. After
``rst_n`` stream 0 wins first. After stream s is accepted, stream 1 - s has
priority the next time both are eligible.

The hazard rules look at the beats accepted in the last three cycles, whether
or not a beat was accepted in between. A head that would be accepted at edge t
is blocked when:

- a beat accepted at edge t - 1 or t - 2 has commit and the same context and
  word, or
- a beat accepted at edge t - 3 has commit and the same context and bank. The
  bank is ``word mod 4``.

No other rule blocks a head. Restart, page and row play no part, and neither
does the head's own commit. Nothing stalls after acceptance.

Throughput
~~~~~~~~~~

A stream alone that sends its words in order is never blocked by a hazard.
The beats accepted in the three cycles before its head carry at most the words
w - 3 to w - 1 of a head on word w, and those lie on other banks. With both
streams valid on distinct contexts, ``CTRL.ENABLE`` set and ``llr_ready`` high,
the block accepts one beat every cycle, so a codeword takes 1,024 cycles. With
``llr_ready`` held low from an idle start the block accepts 17 beats (16
credits, and one more once the first result has moved into the output
register) and then stops until the port moves.

Cycle examples
~~~~~~~~~~~~~~

In each example all beats are on context 0 unless stated, ``CTRL.ENABLE`` is 1
and credits are free. Beat A, from stream 0 with commit, is accepted at edge t.
Beat B comes from stream 1, and its earliest edge is the first edge at which
it could be accepted, one edge after it entered the input buffer. With an
idle output, an LLR beat is driven on the port seven edges after its
acceptance and transfers at the eighth, so the acceptance edges can be seen at
the LLR port.

.. list-table::
   :header-rows: 1
   :widths: 26 12 12 50

   * - Beat B
     - Earliest edge
     - Accepted
     - Why
   * - word 4, A on word 4
     - t + 1
     - t + 4
     - same word at t + 1 and t + 2, same bank at t + 3. B reads after A's
       write and sees A's update.
   * - word 8, A on word 4
     - t + 1
     - t + 1
     - another word, and the bank counts only three edges after A
   * - word 8, A on word 4
     - t + 3
     - t + 4
     - A is three edges back on the same bank
   * - word 5, A on word 4
     - any
     - at once
     - another bank
   * - word 4, A on word 4 without commit
     - t + 1
     - t + 1
     - A blocks nothing, and A sees the history from before B
   * - context 1, any word
     - t + 1
     - t + 1
     - another context

A lone stream with gaps is never blocked, as in this run of committed beats on
stream 0, where no beat three edges back shares a bank with the head:

.. list-table::
   :header-rows: 1

   * - Edge
     - t
     - t + 1
     - t + 2
     - t + 3
     - t + 4
     - t + 5
     - t + 6
   * - Accepted word
     - 0
     - 1
     - 2
     - none (gap)
     - 3
     - 4
     - 5
   * - Word three edges back
     -
     -
     -
     - 0
     - 1
     - 2
     - none

Registers
---------

APB transfers
~~~~~~~~~~~~~

The slave follows APB3 without ``PSTRB`` or ``PPROT``. A transfer starts with
a setup cycle (``apb_psel`` high, ``apb_penable`` low) and continues with an
access phase (both high) until the slave raises ``apb_pready``. The master
holds address, direction and write data through the access phase.

- The slave takes the transfer at the first ``pclk`` edge of its access phase,
  hands it to the ``clk`` domain, and raises ``apb_pready`` for exactly one
  ``pclk`` cycle once the answer has returned. ``apb_prdata`` and
  ``apb_pslverr`` are valid in that cycle.
- Every transfer has wait states. A register access normally completes in the
  fifth cycle of its access phase, or the sixth when a synchronizer resolves
  late. ``COEF_CMD`` waits for its memory slot as well, which adds up to two
  cycles. A testbench must accept any number of wait states.
- ``apb_prdata`` is 0 in the completing cycle of a write and of every
  transfer answered with an error.
- A transfer answered OKAY has taken its full effect when ``apb_pready``
  rises. A transfer answered with ``apb_pslverr`` has had no effect.

Register map
~~~~~~~~~~~~

Addresses are byte addresses. Every register is 32 bits wide. Bits that are
not listed read as 0 and ignore writes. The reset values are those after
``rst_n``, and ``presetn`` does not change any register.

.. list-table::
   :header-rows: 1
   :widths: 15 15 9 14 47

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x1CC0_A0nn, B0: 0x1CC0_B0nn
     - [31:16] 0x1CC0. [15:8] variant, 0xA0 for A0 and 0xB0 for B0. [7:0]
       ``COUPLING_CLASSES`` (nn).
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - [0] ``ENABLE``. The arbiter accepts beats only while it is 1.
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - [0] ``BUSY``, an accepted beat has not yet left on ``llr_*``. [1]
       ``HEAD0`` and [2] ``HEAD1``, the input buffer of stream 0 or 1 holds a
       beat.
   * - 0x010 + 4c
     - ``RETENTION0`` to ``RETENTION3``
     - RW
     - 0
     - [7:0] retention factor of context c, unsigned
   * - 0x020
     - ``COEF_CMD``
     - RW
     - 0
     - [7:0] ``ROW``. [8] ``WRITE``. A write starts a row access. A read
       returns the value last written.
   * - 0x040 + 4k
     - ``COEF_DATA0`` to ``COEF_DATA7``
     - RW
     - 0
     - word k of the staged row (see `Coefficient row layout`_)
   * - 0x100 + 4n
     - ``BASE0`` to ``BASE95``
     - RW
     - 0
     - [5:0] base LLR, signed. n = 32 page + 4 state + soft.
   * - 0x300 + 4j
     - ``LOWER0`` to ``LOWER7``
     - A0: none. B0: RW
     - B0: 0
     - B0: [5:0] lower-neighbor coefficient for a state below of j, signed
       (-32 to 31). Firmware keeps ``LOWER0`` at 0 (see `Beat format`_). A0
       answers with an error.

A transfer is answered with ``apb_pslverr``, read data 0 and no effect when:

- its address is not in the map, including 0x300 to 0x31C in A0,
- ``apb_paddr[1:0]`` is not 0,
- it writes ``ID`` or ``STATUS``,
- ``rst_n`` has it dropped (see `Resets`_).

``STATUS`` is sampled in the ``clk`` domain when the transfer reaches it.

Coefficient row layout
~~~~~~~~~~~~~~~~~~~~~~

A row holds 16 back-pattern and 16 lateral coefficients, each signed 8 bits.
Rows are reached through a 256-bit staging buffer, ``COEF_DATA0`` to
``COEF_DATA7``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Register
     - Contents (byte j at bits 8j+7:8j, j = 0 to 3)
   * - ``COEF_DATAk``, k = 0 to 3
     - back-pattern coefficient 4k + j
   * - ``COEF_DATAk``, k = 4 to 7
     - lateral coefficient 4(k - 4) + j

- Writing ``COEF_CMD`` with ``WRITE`` = 1 copies the whole staging buffer into
  row ``ROW`` at one ``clk`` edge. The transfer completes after that edge.
- Writing ``COEF_CMD`` with ``WRITE`` = 0 loads row ``ROW`` into the staging
  buffer. The transfer completes after the buffer holds it.
- Writing ``COEF_DATAk`` changes the staging buffer only.

Rows are not defined after power-up and both resets leave them as they are.
``rst_n`` clears the staging buffer. A ``COEF_CMD`` write whose access reaches
the core after ``rst_n`` therefore writes the buffer as the reset left it (all
zero), and is answered OKAY. Firmware stages a row again after every ``rst_n``
before it writes ``COEF_CMD``.

Where requests meet
-------------------

Both streams on one context and word
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The beats are ordered by acceptance, and the later beat sees the update of the
earlier one if that one has commit. When both heads are eligible in one cycle,
the priority rule of `Acceptance and stalls`_ picks the first. A committed beat
on a context and word holds back any other beat on that word for three cycles,
as in the first row of `Cycle examples`_.

Bank conflict
~~~~~~~~~~~~~

A committed beat writes its history word three cycles after it reads it. A beat
on the same context and bank, accepted exactly three edges later, would read
that bank in the same cycle, so it waits one cycle (second and third rows of
`Cycle examples`_). A beat from the other stream may take that cycle. Beats
accepted one or two edges after the committed beat on the same bank and another
word go ahead.

Coefficient write against a row read
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A ``COEF_CMD`` access and the row read of a word-0 beat use the same memories,
one per ``clk`` edge, and the row read goes first. The access takes the first
edge at which no word-0 beat reads a row. If it has waited 16 cycles, the
arbiter accepts no word-0 beat in the next cycle, so the access lands within
18 cycles of reaching the ``clk`` domain. A word-0 beat held back this way
loses one cycle, and a beat without word 0 may be accepted in its place.

Because the whole row is written at one edge and a stream loads its row
register only at word 0, a codeword sees either the whole old row or the whole
new one. A row write takes effect at the next word-0 read of that row. A
codeword that has already loaded the row keeps the old values to its end. So
a word-0 beat transferred after the ``COEF_CMD`` write completed gets the new
row, one whose LLR beat left before the transfer began gets the old row, and
one in between gets either.

Retention, base table and enable during traffic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The order of these writes against beats is free. Firmware changes
``RETENTION`` and ``BASE`` only while ``STATUS.BUSY`` is 0 and no beat can be
accepted, for instance with ``CTRL.ENABLE`` at 0. A change during traffic
applies from some accepted beat onward, and every beat accepted after that one
uses the new value. Which beat is first is not specified.

A write of ``CTRL.ENABLE`` likewise takes effect from some cycle after the
write reaches the ``clk`` domain. Clearing it stops acceptance. Beats already
accepted complete and leave, and beats in the input buffers wait there.

A write of ``COEF_DATAk`` has no effect on traffic.

Lower table write against a codeword (B0)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A ``LOWERj`` write changes the table at one ``clk`` edge and uses no memory
slot, so it never holds back a beat. A stream copies the whole table only on
its word-0 beats, so a codeword uses one table from its word 0 to its end,
never a mix of the table before and after a write. A write takes effect at the
next word-0 beat of each stream, and a codeword that has already loaded its
copy keeps the old values to its end. So a word-0 beat transferred after the
``LOWERj`` write completed (``apb_pready`` high) gets the new value, one whose
LLR beat left before the transfer began gets the old value, and one in between
gets either.

Each write changes one coefficient. A codeword whose word 0 comes between two
writes of a larger update uses the table as it stood between them. Firmware
that needs several coefficients to change together writes them while no
word-0 beat can be accepted, for instance with ``CTRL.ENABLE`` at 0.

Resets against APB transfers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A transfer that completes never does so OKAY without its full effect, nor with
``apb_pslverr`` after taking any effect. This holds for either reset in every
cycle of a transfer, while it crosses between the clocks too.

- While ``rst_n`` holds the core, transfers complete with ``apb_pslverr`` and
  no effect. A transfer that overlaps the start or the end of ``rst_n``
  completes in one of the two allowed ways.
- While ``presetn`` is low no transfer completes and ``apb_pready`` stays low.
  A transfer that ``presetn`` cuts off has had its full effect or none, and
  firmware repeats it. A master that holds it through the reset has it taken
  again afterwards as a new transfer.

The latencies are given under `Resets`_.

Resets
------

Each reset acts on its own clock domain only. Both are synchronous and active
low, and both must be applied at power-up with their clocks running. At
power-up ``rst_n`` must stay low until ``presetn`` has been high for 3 ``pclk``
cycles, because the core's copy of ``presetn`` is not defined before the first
``pclk`` edges have loaded the ``presetn`` port register. After power-up either
reset may be applied alone, at its minimum length.

``rst_n``
~~~~~~~~~

Let edge a be the first ``clk`` edge at which ``rst_n`` is low, and edge b the
first edge at which it is high again.

- ``rs0_ready``, ``rs1_ready`` and ``llr_valid`` are low, and ``llr_data``
  and ``llr_tag`` are 0, from edge a + 1. Transfers can still complete at
  edges a and a + 1.
- A sender drops a beat that it offers and that has not transferred by edge
  a + 1 (its valid may fall while ready is low). The LLR receiver drops the
  beat whose ``llr_valid`` falls at edge a + 1 without a transfer.
- ``rs0_ready`` and ``rs1_ready`` rise at edge b + 1, so the first beat after
  the reset can transfer at edge b + 2. ``llr_valid`` stays low until the
  result of a beat accepted after the reset arrives.
- Every beat that has been transferred into the block and whose LLR beat has
  not left by edge a + 1 is dropped. The history writes of the dropped beats
  may or may not have taken place.
- Every register, the staging buffer and both row registers return to their
  reset values. ``CTRL.ENABLE`` is 0 afterwards, so no beat is accepted until
  firmware sets it. History and coefficient rows keep their contents.
- B0: the ``LOWER`` registers and both lower table copies are cleared to 0.
- An APB transfer whose access phase begins and ends while ``rst_n`` is low
  completes with ``apb_pslverr``, read data 0 and no effect. A transfer that
  overlaps the start or the end of ``rst_n`` completes either with
  ``apb_pslverr`` and no effect, or OKAY with its full effect.
- ``rst_n`` must be low for at least 4 ``clk`` cycles.

``rst_n`` is applied by firmware, or firmware is told of every ``rst_n``: the
block keeps no flag of it, and the recovery is firmware's. After ``rst_n``
every stream starts again at word 0. Firmware restarts every context that had
an unfinished committing codeword, or commits or LLR beats in flight, when the
reset came. Restarting a context means sending its codewords
again from its first word line, the first codeword with restart. In B0
firmware writes the ``LOWER`` table before it sets ``CTRL.ENABLE``, since a
word-0 beat accepted before the table is written loads a zero copy for its
whole codeword.

``presetn``
~~~~~~~~~~~

Let edge a be the first ``pclk`` edge at which ``presetn`` is low, and edge b
the first edge at which it is high again.

- ``apb_pready`` and ``apb_pslverr`` are low from edge a + 1 until the next
  transfer completes after the reset. A transfer whose ``apb_pready`` was
  already high completes at edge a or a + 1 with its normal answer.
- No other transfer completes. A transfer cut off this way may or may not have
  been carried out in the ``clk`` domain. If it was a write, it has had either
  its full effect or none.
- From edge b + 2 the slave takes any transfer in its access phase, also one
  that the master has held through the reset, and handles it normally.
- Registers and streams are not affected.
- ``presetn`` must be low for at least 4 ``pclk`` cycles and at least 22
  ``clk`` cycles. At the rated periods the 4 ``pclk`` cycles, 40 ns, are the
  longer.

Both resets
~~~~~~~~~~~

Applied together or overlapping in any order, each reset has the effect above
on its own domain. No transfer completes while ``presetn`` is low, and after
both have ended the first transfer is handled normally.

Scan
----

``scan_en`` is held at 0 in functional use, where ``scan_in`` is ignored and
``scan_out`` carries nothing of use. With ``scan_en`` at 1 the memories are
idle and the flops form eight chains from ``scan_in[k]`` to ``scan_out[k]``,
shifted by ``clk`` and ``pclk`` at 10 ns. In capture cycles and after
``scan_en`` falls, the flops hold shifted values until the resets act and may
write the memories. After a scan test both resets are applied as at power-up,
and history and coefficient rows are not defined.
