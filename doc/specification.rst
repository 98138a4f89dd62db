Antlion-SDT specification
=========================

Design
------

The serial-bus decode trigger (SDT) is the block of the acquisition ASIC that
decodes serial buses on its 32 logic lanes while they are sampled. In every
cycle of clk_acq (12.8 ns) it receives 16 samples of each lane, turns every
selected lane transition and every bit sample point of an asynchronous protocol
into an event, and steps one of 128 protocol contexts by one event per cycle in
a microcoded bit engine. The programs in the microcode memory decode I2C, SPI,
UART, LIN and CAN FD. Every completed field is compared against a bank of
masked comparators, four triggers combine the hits within a frame, and the
block sends decoded-field and trigger records east to the timebase and the
acquisition memory. The block is one flat hard block, ``sdt_top``, in the sky130
high-density standard cells with seven SRAM macros. It is configured through a
four-phase register port on its own clock, clk_reg. The ports and registers,
and the outcome wherever two requests meet, are given in Antlion-SDT
interface.

Units and data flow
-------------------

Data flows west to east through six units. The SRAM macros, clock gates and
synchronizers are instantiated only inside the wrappers ``sdt_sram_256x32``,
``sdt_sram_512x32``, ``sdt_clock_gate``, ``sdt_sync`` and ``sdt_reset_sync``.

.. list-table::
   :header-rows: 1
   :widths: 18 32 50

   * - Unit
     - Module (instance)
     - Contents
   * - Edge extractor
     - ``sdt_edge_extract`` (``u_edge``)
     - Capture register, cycle counter, transition detection, lane control,
       eight timing profiles, 32 lane timers, word queue, STATUS
   * - Event merger
     - ``sdt_event_merge`` (``u_merge``)
     - Priority select on the head word, snapshot mux, lane map, stall,
       register-operation insertion
   * - Bit engine
     - ``sdt_bit_engine`` (``u_engine``)
     - Context, configuration and microcode macros, execute stage, bypass
       network, write-back, field records, phase-switch arms
   * - Comparator bank
     - ``sdt_comparator_bank`` (``u_comparators``) of ``sdt_comparator``
     - ``COMPARATORS`` masked 32-bit comparators (16, legal range 16 to 32)
   * - Trigger unit
     - ``sdt_trigger`` (``u_trigger``)
     - Four triggers with sticky hits per frame, east output registers
   * - Register interface
     - ``sdt_reg_if`` (``u_reg_if``)
     - clk_reg port logic, request and answer crossings

A word of 512 samples enters the capture register from the west bus. The edge
extractor compares it with the last sample of the previous word, applies the
enable and edge selection of each lane, advances the lane timers, and queues
the word if it holds at least one event. The merger takes the events of the
oldest queued word one per cycle in time order, looks up the context of each
lane and issues the event to the bit engine. The bit engine reads the context
and its configuration, fetches the microword addressed by the context state
and the event class, executes it and writes the context back. A microword can
emit a field record, which passes the comparator bank and the trigger unit on
its way to the east ports. Register operations from the north port take issue
slots in the merger and travel down the same pipeline, so each one acts in a
defined order against the events around it.

Time base
---------

A 28-bit cycle counter beside the capture register holds 0 while the clk_acq
reset is asserted and increments at every clk_acq edge after the release. The
capture register stores the counter value C with each word, and sample s of
that word has the 32-bit timestamp ``{C[27:0], s[3:0]}``. The word captured at
the first edge after the release has C = 1. Every event, field record and
trigger record carries the timestamp of its event. The timestamp wraps every
2\ :sup:`28` cycles (3.44 s).

Pipeline
--------

Each stage is named after the clk_acq edge at which its results are registered.
The word is captured at edge k, and the table gives the path of an event that
finds the queue empty.

.. list-table::
   :header-rows: 1
   :widths: 8 10 82

   * - Stage
     - Edge
     - Work
   * - X1
     - k
     - Capture register (smp_valid, smp_data, cycle counter)
   * - X2
     - k+1
     - Transitions against the last sample of the previous word, lane enable
       and edge selection, lane timers, queue write
   * - H
     - k+2
     - Head load: event requests decoded, first sample with requests and the
       merger's search state registered
   * - M1
     - k+3
     - Priority select on the head word, snapshot mux
   * - M2
     - k+4
     - Lane map lookup, stall decision, register-operation insertion. Lane
       map, lane control, profile and STATUS operations act at this edge
   * - I
     - k+5
     - Issue. The context macros capture the context number on their read
       port (port 1) and the configuration macro on both ports
   * - E1
     - k+6
     - Context (128 bits) and configuration (2 x 32 bits) registered straight
       from the macro outputs
   * - E2
     - k+7
     - Event class from the E1 registers, state from the context or the
       bypass. The microcode macros capture the address ``{state, class}``
   * - E3
     - k+8
     - Microword (64 bits) registered, with the context after the bypass
       select and the sampled data bit
   * - E4
     - k+9
     - Execute. The next state also drives the E2 address mux of the event two
       cycles behind. Result, field record and phase-switch arm registered
   * - W
     - k+10
     - Context write-back, captured by port 0 of the context macros
   * - F1
     - k+10
     - Comparators, hit vector registered with the field record
   * - F2
     - k+11
     - Trigger combine, trg_* and fld_* output registers

The macros give read data after the falling edge of their clock, and every
macro output goes straight into a register, so every path out of a macro has
about half a period. No stage after I can stall, so the delay from issue to the
east ports is constant.

Events
------

Edges and timer points
~~~~~~~~~~~~~~~~~~~~~~

Sample s of lane l (``smp_data[16*l + s]``, sample 0 oldest) is an edge when it
differs from sample s-1, where the last sample of the previous valid word
stands in for sample -1. That sample is held in a register per lane, which
follows every valid word whether or not the lane is enabled and is 0 after
reset, so a lane that is high in the first word after reset shows a rising edge
at its sample 0. An edge is selected when ``LANE_CTRL[l].enable`` is set and
either the new level is 1 and ``rising`` is set, or the new level is 0 and
``falling`` is set. Only selected edges become events. A timer point is a bit
sample point generated by a lane timer (see `Lane timers and timing
profiles`_), and every timer point is an event.

A word with smp_valid = 0 carries no events. The lane timers and the
previous-sample registers hold their state across it, while the cycle counter
goes on counting.

Every event carries the fields below, registered at M2.

.. list-table::
   :header-rows: 1
   :widths: 16 10 74

   * - Field
     - Bits
     - Content
   * - kind
     - 1
     - 0 edge, 1 timer point
   * - lane
     - 5
     - Lane of the edge or timer point
   * - context
     - 7
     - ``LANE_MAP[lane]`` at M2
   * - time
     - 32
     - Timestamp of the sample of the event
   * - levels
     - 32
     - Raw sample of every lane at the sample of the event, so the lane of an
       edge shows its new level
   * - point
     - 6
     - Point number of a timer point, 0 for an edge

Levels always come from the raw samples queued with the word, never from the
selected edges, so a disabled lane or a lane that selects one edge direction
still shows its true level in every snapshot.

Issue order and stalls
~~~~~~~~~~~~~~~~~~~~~~

All events of a word issue before those of the next word. Within a word they
issue by sample index, then by lane number, because a lane never has an edge
and a timer point on the same sample (see `Timer state and point generation`_).
At most one event issues per cycle. The merger selects the first pending event
of the head word at M1 and pops the head at the edge at which its last event is
registered at M1.

An event waits at M1 for one cycle, and a bubble is issued in its place, when
its context is that of the event issued in the previous slot. A register read
of a context word waits the same way after an event of that context, and the
event behind it waits as well. These are the only stalls. A register operation
that reaches the merger takes the next slot in place of an event, which waits.
One register operation is in flight at a time.

Lane timers and timing profiles
-------------------------------

Profiles
~~~~~~~~

Eight timing profiles ``PROFILE[p]`` each hold a bit period P and a sample point
S in samples. Every lane selects one profile for the nominal phase
(``LANE_CTRL.nominal``) and one for the CAN FD data phase (``LANE_CTRL.data``).
The profiles are registers beside the timers, not rows of the configuration
macro, because all 32 timers use them in every cycle and a macro port gives one
read per cycle.

A bit period below 32 is stored as 32, and a sample point below 16 acts as 16.
With S at least 16, the first point after an edge always lies in a later word
than the edge, so the timer never has to generate a point after the last edge
of the word it is working on. S must also lie inside the bit, and with P at
least 32 the smallest profile (P = 32, S = 16) samples in the middle of its
bit. Two points of one lane are therefore at least 16 samples apart, and a lane
has at most one timer point in a word. The queue entry, the event and the timer
logic rely on this.

Each timer holds a copy of the two profiles that its lane selects, with the
sample point rule already applied, and reads only that copy. A profile write
loads the new value into the copy of every lane that selects the profile, at
the edge at which the profile register takes it. A lane control write loads the
copies of the two profiles that the new value selects, at the edge at which the
lane control takes it, from one profile select shared by all lanes. The copies
therefore equal the selected profiles in every cycle, and the one-cycle reload
of a timer picks between two local values instead of eight profiles wired to
every lane. After reset every lane selects profile 0, and its copies hold the
reset value of profile 0 (P = 32, S = 16).

Timer state and point generation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane timer holds a running flag, a phase (0 nominal, 1 data), the position
of its next point, a 6-bit point counter that wraps, a 5-bit idle count and one
armed phase switch (pending, target point number, direction). For a lane with
both ``enable`` and ``timer enable`` set, every valid word is processed at X2
as follows.

1. A point due at sample N of this word is generated when the timer is running
   and no edge of the lane lies at or before N in this word. Every transition
   counts here, selected or not, so an edge at N blocks the point and step 4
   starts the next series from the edge.
2. A generated point takes the value of the point counter, which then
   increments. The idle count increments when the level of the lane at N
   equals ``LANE_CTRL.idle level`` and restarts at 0 otherwise. When the
   count equals a nonzero ``LANE_CTRL.idle bits`` (a count above a lowered
   limit counts on and wraps at 32), the timer stops, returns to the nominal
   phase and clears the idle count.
3. When the number of a generated point equals the target of the armed switch,
   the switch is applied (see `Phase switch`_) and the arm is used up. An
   idle stop at the same point wins, and the phase becomes nominal.
4. If the lane has transitions in this word, the timer runs and its next point
   is the last transition plus S of the phase after step 3. Otherwise, if a
   point was generated, the next point is N plus P of that phase.

A stopped timer starts at the next transition of its lane. When the lane or its
timer is disabled, the timer stops, returns to the nominal phase, clears its
idle count and generates no points. The point counter and a pending arm are
kept.

Phase switch
~~~~~~~~~~~~

CAN FD switches to the data bit rate at the sample point of BRS when BRS is
recessive, and returns at the CRC delimiter. The bit engine arms the switch
ahead of time by naming an absolute point number, because the timer keeps
generating points while the arming event is still in the pipeline. An arm
carries a lane, a target point number and a direction. A switch to the data
phase is applied at the target point only if the level of the lane there is 1
(recessive), so a frame with BRS dominant stays at the nominal rate. A return
to the nominal phase is unconditional. Either way the next point is N plus the
period of the new phase.

An arm replaces any pending arm of its lane. It is late when the point counter
of the lane minus the target, modulo 64, lies in 1 to 32, counting a point
generated at the edge at which the arm arrives. Otherwise it is pending, also
for a target generated over 32 points earlier, which only a backlog that drops
words can cause. A late arm is dropped, leaves the lane with no pending arm,
and sets the sticky ``STATUS.arm_late`` bit, so software can see
that a frame was sampled at the wrong rate.

The arm is registered at E4 and reaches the lane timers one cycle later, at
edge I+5 of the arming event. A point generated at that edge does not see it,
so the target must be generated at edge I+6 or later. Let the arming point lie
at sample n of the word captured at edge k, let the target be the next point,
B samples later at the nominal period, and let the arming event issue Q cycles
later than it would with an empty queue (queued events, stalls and register
slots all count). The target is generated at edge
``k + 1 + floor((n + B) / 16)`` and the arming event issues at edge
``k + 5 + Q``, so the arm is in time when

.. code-block:: text

   Q <= floor((n + B) / 16) - 10

The res bit arms the switch at BRS in this way, so it tolerates a backlog of at
least ``floor(B / 16) - 10`` cycles (the worst case n = 0). At 1 Mbit/s nominal
(B = 1,250 samples) this is 68 cycles. A larger backlog is reported through
``arm_late``, as a lost word is through ``overflow``. The bound assumes that the
target falls at its nominal position, and a resynchronizing edge that arrives e
samples early moves it e samples earlier. An arm for a target m points ahead,
with points P samples apart, tolerates ``floor((n + m*P) / 16) - 10`` cycles,
so a return at the CRC delimiter can be armed several data bits ahead where the
data period is short.

Word queue and overflow
-----------------------

The word queue has four entries, the head included. Every queued word is
written behind the head and enters the head at the next edge at the earliest,
so a word that finds the queue empty is in the head one cycle after X2. A word
is queued only when it holds at least one
event, a selected edge or a timer point. An entry holds:

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Field
     - Bits
     - Content
   * - Cycle count
     - 28
     - Counter value C of the word
   * - Samples
     - 512
     - The raw word
   * - Previous samples
     - 32
     - Last sample of the previous valid word, per lane
   * - Selection
     - 3 x 32
     - Enable, rising and falling in force at X2, per lane
   * - Timer points
     - 32 x 11
     - Per lane: valid, 4-bit sample index, 6-bit point number

A word with events is dropped when all four entries are occupied at X2 and the
head is not popped in the same cycle, and the sticky ``STATUS.overflow`` bit is
set. The lane timers and the previous-sample registers advance as if the word
had been queued, so the points of a dropped word are numbered and lost, and
decoding goes on from the next queued word with every affected context in
whatever state it had reached.

The three entries behind the head are stored in a ring of four slots. Every
captured word is written into the free slot and is kept there only when it
has events and is queued, so the enables of the entry clock gates wait
neither for the lanes' activity nor for the merger's pop. The head loads only
from the ring. It holds the word in decoded form: the cycle count, the raw
samples, the timer point numbers and the 1,024 event requests in issue order
(an edge and a timer point per lane and sample), decoded as the word enters
the head.

The merger's search state is loaded with the head. It holds the current
sample, a mask of that sample's slots after the last winner, the later
samples that have requests, the samples with two or more, and whether the
next event is the word's last. The word's first sample with requests and its
last-event flag are decoded on the way into the head. Each select masks the
winner and the slots before it out of the current sample, or moves to the next
sample with requests when the winner was the current sample's last, and works
out from these registers whether the event after it is the last. The pop,
which enables the clock gates of the head, therefore follows from registers,
and no search over the head word lies between one pop and the next.

Bit engine
----------

Event classes
~~~~~~~~~~~~~

At E2 the event is given a 3-bit class from ``cfg0`` and the event fields. The
clock level clk is ``levels[cfg0.clock lane]``, or 1 when ``cfg0.async`` is
set, and lvl is ``levels[lane]``. The roles are checked in the order of the
table, and the first match gives the class.

.. list-table::
   :header-rows: 1
   :widths: 52 10 38

   * - Event
     - Class
     - Typical use
   * - Timer point on the data lane
     - 0
     - UART, LIN and CAN FD bit
   * - Timer point on any other lane
     - 5
     - Ignored
   * - Edge on the clock lane, ``cfg0.async`` clear, lvl equal to
       ``cfg0.sample level``
     - 1
     - Sampling clock edge
   * - Edge on the clock lane, ``cfg0.async`` clear, other level
     - 2
     - Shifting clock edge
   * - Falling edge on the data lane with clk = 1
     - 3
     - I2C start, UART start bit
   * - Rising edge on the data lane with clk = 1
     - 4
     - I2C stop
   * - Edge on the data lane with clk = 0
     - 5
     - Ignored
   * - Edge on the aux lane, lvl equal to ``cfg0.aux active``
     - 6
     - Chip select asserted
   * - Edge on the aux lane, other level
     - 7
     - Chip select released
   * - Anything else
     - 5
     - Ignored

The class uses raw levels, and ``cfg0.invert`` applies only to the data bit.

Microcode addressing
~~~~~~~~~~~~~~~~~~~~

The microcode holds 512 microwords of 64 bits. The row executed by an event is
``{state[5:0], class[2:0]}``, so each of the 64 states has one microword for
each class. Microcode macro 0 holds bits 31:0 of every microword and macro 1
bits 63:32.

Microword format
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 12 78

   * - Bits
     - Name
     - Meaning
   * - 5:0
     - next0
     - Next state when the condition is false
   * - 11:6
     - next1
     - Next state when the condition is true
   * - 15:12
     - cond
     - Branch condition (see `Conditions`_)
   * - 16
     - shift
     - Take the data bit d. MSB first ``sr := {sr[62:0], d}``, LSB first
       ``sr[bitcnt] := d`` (no bit is written while bitcnt is 64 or more).
       Then ``bitcnt += 1`` and ``parity ^= d``
   * - 17
     - lsb
     - LSB-first insertion for shift
   * - 18
     - clear
     - At the end of the step ``sr := 0``, ``bitcnt := 0``, ``parity := 0``
   * - 19
     - crc
     - Step crc17 and crc21 with d
   * - 20
     - crc_init
     - Before the step ``crc17 := 1 << 16`` and ``crc21 := 1 << 20``
   * - 21
     - sum
     - LIN checksum ``crc21[7:0] := fold(crc21[7:0] + sr[7:0])``, with sr after
       the shift of this step
   * - 22
     - sum_init
     - Before the sum ``crc21 := 0``
   * - 23
     - emit
     - Emit a field record with data sr after the shift of this step and type
       ftype
   * - 27:24
     - ftype
     - Field type (see `Field types`_)
   * - 28
     - fstart
     - Frame start, before the record of this step
   * - 29
     - fend
     - Frame end, after the record of this step
   * - 30
     - stuff
     - Dynamic bit stuffing applies to this bit (CAN FD)
   * - 31
     - run_init
     - Start a run, ``run length := 1`` and ``run level := d``. Step 1 of
       `Order of operations in one step`_ comes first, so a step that also
       sets stuff can be a stuff bit
   * - 33:32
     - limsel
     - Limit of LAST: 1 ``cfg0.word length``, otherwise imm
   * - 35:34
     - fop
     - Field counter: 0 none, 1 decrement, 2 load ``cfg1.data length``, 3 load
       ``dlc_bytes(sr[3:0])`` with sr after the shift
   * - 37:36
     - arm
     - 0 none, 1 switch to the data phase if recessive, 2 switch to the
       nominal phase (3 acts as 2). Sent only when the condition is true
   * - 45:38
     - imm
     - 8-bit immediate (limit, byte compare, arm offset)
   * - 63:46
     - reserved
     - Written 0

``fold(x)`` is ``x[7:0] + x[8]``, an 8-bit sum with end-around carry.
``dlc_bytes`` maps the CAN FD data length codes 0 to 8 to themselves, and 9 to
15 to 12, 16, 20, 24, 32, 48 and 64. The data bit is
``d = levels[cfg0.data lane] ^ cfg0.invert``, sampled at E3.

Conditions
~~~~~~~~~~

Values "after the step" are those after steps 1 to 4 of
`Order of operations in one step`_, before clear.

.. list-table::
   :header-rows: 1
   :widths: 8 10 82

   * - Code
     - Name
     - True when
   * - 0
     - TRUE
     - Always
   * - 1
     - D
     - d = 1
   * - 2
     - LAST
     - bitcnt after the step equals the limit chosen by limsel
   * - 3
     - FZERO
     - fieldcnt after the step is 0
   * - 4
     - CRC17
     - crc17 after the step is 0
   * - 5
     - CRC21
     - crc21 after the step is 0
   * - 6
     - PAR
     - d equals parity before this step XOR ``cfg1.parity odd`` (the parity
       bit is correct)
   * - 7
     - SUM
     - ``fold(crc21[7:0] + sr[7:0])`` is 0xFF after the step (the LIN checksum
       is correct)
   * - 8
     - BYTE
     - ``sr[7:0]`` equals imm after the step
   * - 9
     - DLC21
     - ``sr[3:0]`` is above 10 after the step (CAN FD frame with CRC-21)
   * - 10
     - OPTA
     - ``cfg1.option A``
   * - 11
     - OPTB
     - ``cfg1.option B``
   * - 12
     - OPTC
     - ``cfg1.option C``
   * - 13
     - CLK
     - Clock level clk, as in the class
   * - 14
     - SAME
     - d equals run level before this step
   * - 15
     - AUX
     - ``levels[cfg0.aux lane]`` equals ``cfg0.aux active``

Order of operations in one step
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The execute stage applies one microword to one context in this order.

1. Stuff bit. When stuff is set and the run length is 5, this bit is a stuff
   bit. If d equals the run level, it is a stuff error. A record of type
   ERR_STUFF is then emitted with data sr and fend, the state becomes
   ``cfg0.idle state``, and nothing else changes. Otherwise the run restarts
   (``run length := 1``, ``run level := d``) and crc17 and crc21 are stepped
   with d, because CAN FD counts stuff bits in its CRC. State, counters and sr
   are unchanged, and there is no record, no frame flag and no arm. In both
   cases the step ends here.
2. Run. If run_init is set, ``run length := 1`` and ``run level := d``.
   Otherwise, if stuff is set, the run length increments when d equals the run
   level and restarts at 1 when it does not, and ``run level := d``. The count
   needs no saturation, because a run length of 5 forces a stuff bit.
3. crc_init, then the CRC step if crc is set. sum_init, then the shift, then
   the sum.
4. The field counter operation fop. The condition is evaluated on the values
   after steps 1 to 4.
5. The record (emit), the frame flags, and the arm if the condition is true and
   arm is nonzero.
6. clear. The state becomes next1 when the condition is true and next0
   otherwise.

Context and configuration words
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A context is 128 bits in four words. Context macro j holds word j of every
context at the row of its context number (0 to 127), and rows 128 to 255 are
unused.

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - Word
     - Bits
     - Field
   * - 0
     - 5:0
     - state
   * - 0
     - 12:6
     - bitcnt
   * - 0
     - 19:13
     - fieldcnt
   * - 0
     - 22:20
     - run length
   * - 0
     - 23
     - run level
   * - 0
     - 29:24
     - crc17[16:11]
   * - 0
     - 30
     - parity
   * - 0
     - 31
     - reserved, written 0 by the engine
   * - 1
     - 20:0
     - crc21 (the LIN checksum in bits 7:0)
   * - 1
     - 31:21
     - crc17[10:0]
   * - 2
     - 31:0
     - sr[31:0]
   * - 3
     - 31:0
     - sr[63:32]

The configuration macro holds two words per context, cfg0 at row c and cfg1 at
row 128 + c. Both are read at I, cfg0 on port 0 and cfg1 on port 1.

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - Word
     - Bits
     - Field
   * - cfg0
     - 4:0
     - clock lane
   * - cfg0
     - 9:5
     - data lane
   * - cfg0
     - 14:10
     - aux lane
   * - cfg0
     - 15
     - async (no clock lane, clk reads 1)
   * - cfg0
     - 16
     - sample level of the clock lane
   * - cfg0
     - 17
     - aux active level
   * - cfg0
     - 18
     - invert the data bit
   * - cfg0
     - 24:19
     - idle state, entered on a stuff error
   * - cfg0
     - 31:25
     - word length, 1 to 64
   * - cfg1
     - 6:0
     - data length in bytes
   * - cfg1
     - 7
     - option A (parity enable)
   * - cfg1
     - 8
     - parity odd
   * - cfg1
     - 9
     - option B (two stop bits)
   * - cfg1
     - 10
     - option C (protocol option, for example the LIN enhanced checksum)
   * - cfg1
     - 31:11
     - reserved, not used by the engine

CRC and checksum
~~~~~~~~~~~~~~~~

The two CRCs are those of ISO 11898-1 for CAN FD. CRC-17 has the polynomial
0x3685B and CRC-21 the polynomial 0x302899, and crc_init loads 1 << 16 and
1 << 20 respectively. Both step MSB first, with w the width:

.. code-block:: text

   crc := ((crc << 1) ^ ((crc[w-1] ^ d) ? poly : 0)) truncated to w bits

A frame CRC is correct when the register is 0 after the received CRC bits have
been stepped in, which CRC17 and CRC21 test, and DLC21 chooses between them.
The LIN checksum uses ``crc21[7:0]`` as its accumulator, cleared by sum_init.

Bit stuffing
~~~~~~~~~~~~

A CAN FD program sets run_init, with stuff clear, on SOF and stuff on every
later bit of the dynamically stuffed part. The run length counts equal bits, and
after five of them the next bit is a stuff bit, handled by step 1 of `Order of
operations in one step`_ without any microcode. A stuff bit uses up its timer
point and leaves the state unchanged, so the program never sees it.

Arm
~~~

An arm names the lane ``cfg0.data lane`` and the point number of the arming
event plus imm, modulo 64. For a switch to the data phase one more is added
when the next bit will be a stuff bit (stuff set and run length 5 after this
step), because a stuff bit also takes a point. Only a timer point carries a
point number (an edge carries 0), so arms are sent from timer point steps.

Field types
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 24 12 24

   * - Type
     - Name
     - Type
     - Name
   * - 0
     - ADDR
     - 8
     - CHECKSUM
   * - 1
     - DATA
     - 9
     - ACK
   * - 2
     - ID
     - 10, 11
     - reserved
   * - 3
     - CTRL
     - 12
     - ERR_PARITY
   * - 4
     - CRC
     - 13
     - ERR_FRAME
   * - 5
     - SYNC
     - 14
     - ERR_CRC
   * - 6
     - BREAK
     - 15
     - ERR_STUFF
   * - 7
     - PID
     -
     -

Bypass network
--------------

A context result is written back at W, five cycles after issue, so an
operation issued two to five cycles after an operation A of the same context
would read a stale word from the macro. An event never follows an event of its
own context one cycle later, because of the stall, but a register write can.

At E2 the state that addresses the microcode comes from the newest of these
sources, in this order: a register write of word 0 issued one cycle earlier, a
register write of word 0 issued two cycles earlier, the next state that E4
computes in the same cycle for an event issued two cycles earlier, the results
of the operations issued three to five cycles earlier, and the E1 register.
The path from E4 through the address mux to the microcode pins is the bypass
loop. It holds one microcode read and one execute cycle, and it sets the clock
period. At E3 the whole context is selected word by word from the same sources,
by then all registered, so for each word the newest operation in issue order
wins.

A register write of a context word is forwarded from its issue cycle with only
its own word valid, because its data is known at issue. Events issued before
the write see the old word and events issued after it see the new one, word by
word, while the other words flow on from the events before. The write reaches
the macro at its own W, after the write-back of every event issued before it.
A register read of a context word takes the same selection at E3, so it
returns the word as left by every operation issued before it.

Comparators and triggers
------------------------

The bank holds ``COMPARATORS`` comparators, numbered from 0. The parameter may
range from 16 to 32, and the delivered block uses 16. A comparator costs about
320 cells, and 16 is the allowed value that comes nearest to the estimated size
of the block, about 36,000 cells (run record First synthesis at full size).
Absent comparator numbers are described in Antlion-SDT interface, section
Comparators and triggers.

Each comparator n holds a 32-bit value, a 32-bit mask and a qualifier
(``[6:0]`` context, ``[7]`` any context, ``[11:8]`` field type, ``[12]`` any
type, ``[13]`` enable). For every emitted record f it computes:

.. code-block:: text

   hit[n] = enable
            && (any context || context == f.context)
            && (any type || type == f.type)
            && ((f.data[31:0] ^ value) & mask) == 0

Trigger t (0 to 3) holds a mask over the comparators and a control word
(``[6:0]`` context, ``[7]`` AND mode, ``[8]`` enable), and a sticky hit vector
S\ :sub:`t`. A step of context c can carry a record, frame flags or both, and a
stuff error carries fend. For every such step:

1. If fstart is set and c is the context of the trigger, S\ :sub:`t` is cleared
   before the record.
2. ``h = hit & mask`` for a record of the context of the trigger, otherwise 0.
3. The trigger fires when it is enabled, h is nonzero, and either the AND mode
   bit is clear or ``((S_t | h) & mask) == mask``.
4. ``S_t := S_t | h``. Then, if fend is set and c is the context of the
   trigger, S\ :sub:`t` is cleared.

S\ :sub:`t` collects hits whether or not the trigger is enabled. A trigger in
AND mode fires at the record that completes its set of comparators within one
frame of its context, however far apart the fields are.

Records
-------

Every emitted record appears on the fld_* ports, and a record on which at least
one trigger fires also appears on the trg_* ports in the same cycle. Both are
registered at F2, six cycles after the issue of their event, and carry the
timestamp of the event. A step with frame flags and no record produces no
output. At most one record leaves the block per cycle, and the east ports have
no backpressure. The record formats are given in Antlion-SDT interface, section
East ports.

Throughput and latency
----------------------

The merger issues one event per cycle, 78.125 M events/s over all lanes. The
only stall is one cycle between two events of one context in consecutive
slots, and a register operation takes one slot. The word queue absorbs bursts.
The saturated workload run of the testbench prints
``FIGURE events_per_kcycle``, 1,000 times the events issued in a saturated
window divided by the cycles of the window less the allowed stall cycles, and
the target is 1,000.

With no events queued, a word captured at edge k gives its record at the east
output registers at edge k+11, eleven cycles later, against a limit of 12. From
issue the delay is six cycles for every event, whatever the backlog, because
nothing after stage I stalls, so the timebase can subtract it. The testbench
samples the east ports at the falling edge of clk_acq and prints
``FIGURE latency_cycles``, the smallest number of clk_acq edges from the edge
that captures a word to the edge that registers a trigger of an event in that
word, over the workload run. An event that finds the queue empty gives 11, so
the figure is 11 whenever one triggering event of the run found the queue
empty.

Resets
------

Both resets are active low, asserted asynchronously and released through a
synchronizer in their own clock domain. Each can be asserted alone.

rst_acq_n clears every clk_acq register: the lane map (every lane then maps to
context 0), the lane control registers (every lane disabled), the profiles,
STATUS, the lane timers, the word queue, the pipeline, the bypass, the
comparators, the triggers with their sticky hits, the east output registers and
the cycle counter. The contents of the context, configuration and microcode
macros survive. The east output registers clear as soon as rst_acq_n falls.
Every other clk_acq register is cleared through a two-flop synchronizer of
rst_acq_n, just after the second clk_acq edge after the fall, or the third when
the synchronizer's first flop goes metastable. Until then the block runs on
normally behind east outputs that are already 0. The flip-flops that drive
macro pins (address, chip select, write enable and data) take a fully
synchronous reset from the same synchronizer, which acts at the next edge.
The clear therefore starts after a clock edge and ends before the next one,
like any clocked signal, so no register ever loads from one in mid-clear, an
asserting reset never changes a macro pin between clock edges, and a write in
progress is either completed or never started. A register operation in flight
when the clear takes effect is lost and its access completes with
reg_error. A write lost in this way may or may not have reached its macro, but
a macro word is always either wholly old or wholly new. Because every lane is
disabled after the reset and a context may have been left in the middle of a
frame, software rewrites the contexts of a bus before it enables the lanes of
the bus again.

rst_reg_n clears the clk_reg side of the register interface. Its outputs fall
at once, and its other registers clear through a two-flop synchronizer of
rst_reg_n, two or three clk_reg edges after the fall, so the held request and
its toggle never load from a register in mid-clear. A request registered in
that window could be taken by the clk_acq side no earlier than 65.6 ns after
the fall (one clk_reg cycle to its toggle, then the request synchronizer and
one edge), and that side follows the reset (below) from 51.2 ns at the latest,
so the request is answered there and never performed. The decode is not
disturbed. An operation that the clk_acq side
has already taken completes there and its answer is discarded, and a request
that it has not taken is dropped.

The two sides of the register interface pass a request toggle and an answer
toggle. While the clk_acq side is in reset, or sees the clk_reg side in reset
through a two-flop synchronizer of the raw rst_reg_n, it copies the
synchronized request toggle into its answer toggle at every edge. When the copy
changes the toggle, the answer data is set to 0 and reg_error to 1 if the
clk_acq side itself is in reset. The answer is rewritten only together with the
toggle, because an answer still crossing to clk_reg must stay stable. The
answer toggle and the synchronizers have no asynchronous reset. The clk_reg
side clears its request toggle two clk_reg cycles into its reset, when the
clk_acq side is already following it. Only the clk_acq toggle follows, so with
both resets asserted the toggles cannot chase each other round the loop and
start a phantom access. No access is replayed or lost, and the rules as seen at
the port are given in Antlion-SDT interface, section Resets and transfers.

.. list-table:: What survives a reset
   :header-rows: 1
   :widths: 46 27 27

   * - State
     - rst_acq_n alone
     - rst_reg_n alone
   * - Context, configuration and microcode macros
     - kept
     - kept
   * - Lane map, lane control, profiles, STATUS
     - cleared
     - kept
   * - Lane timers, queue, pipeline, bypass
     - cleared
     - kept, decoding goes on
   * - Comparators, triggers, sticky hits
     - cleared
     - kept
   * - Cycle counter
     - cleared
     - kept
   * - Register operation in flight
     - lost, answered with reg_error
     - completed if taken, answer discarded
   * - clk_reg side of the register port
     - kept
     - cleared

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

A reset must last until every synchronizer behind it has passed it on and
every transfer between the clocks that it must clear has settled. A two-flop
synchronizer passes a change at the second edge of its own clock after it, or
at the third when the first flop goes metastable.

For rst_acq_n, the synchronous reset must reach the flip-flops that drive the
macro pins and the follow logic of the register interface, which act on it at
the next edge, 4 clk_acq edges in all. The asynchronous clear of the other
clk_acq registers comes from the same synchronizer and needs no more. The reset
should also outlast a request that the clk_reg side had already registered when
it asserted, so that the follow logic answers it inside the reset. Its toggle
takes one clk_reg cycle (40 ns), the request synchronizer 3 clk_acq cycles
(38.4 ns), and the answer one more edge, 91.2 ns in all or 8 clk_acq cycles.
The minimum length is set at 32 clk_acq cycles (409.6 ns), four times that.

For rst_reg_n, the clk_acq side must still be following when the cleared
request toggle arrives. Otherwise it would take the change for a new request
and repeat the previous access with the data still held.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step after rst_reg_n falls
     - Worst case
   * - clk_acq side starts following (synchronizer, then one edge)
     - 4 clk_acq, 51.2 ns
   * - clk_reg side clears the request toggle (its two-flop synchronizer of
       the reset, then one edge)
     - 4 clk_reg, 160 ns
   * - Cleared toggle passes the request synchronizer
     - 3 clk_acq, 38.4 ns
   * - clk_acq side stops following after rst_reg_n rises
     - at least 1 clk_acq, 12.8 ns

rst_reg_n must therefore stay low for at least 160 + 38.4 - 12.8 = 185.6 ns,
that is 5 clk_reg cycles. An operation that the clk_acq side took before it
began to follow can still finish after the release, but its answer is ignored,
because following clears the record of the operation in flight, and a new
request needs at least four clk_reg cycles after the release to start. The
minimum length is set at 12 clk_reg cycles (480 ns), more than twice the need,
which also covers a complete transfer between the clocks (at most 10 clk_reg
cycles). The testbench applies both resets at these minimum lengths.

test_mode
~~~~~~~~~

With test_mode set, the raw reset ports drive every asynchronous reset
directly, in place of the two reset synchronizers (``sdt_reset_sync``) and of
the two-flop synchronizers that time the clear of the other registers, so the
tester controls them during scan. The synchronous reset of the macro pin
flip-flops and the follow logic of the register interface still come from
their synchronizers, whose flip-flops are in the scan chains. test_mode is 0 in
functional operation, and the rules of Antlion-SDT interface, section Resets
and transfers, hold only then: with test_mode set, the clk_reg side leaves
its reset before its request toggle clear, and a request held through the
release of rst_reg_n can be answered without being performed.

Clocks, clock gates and scan
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 16 56

   * - Clock
     - Period
     - Pin
     - Use
   * - clk_acq
     - 12.8 ns
     - West, middle
     - Everything except the clk_reg side of the register interface
   * - clk_reg
     - 40 ns
     - North
     - Register port logic and its synchronizers

The clocks are asynchronous to each other. They meet only in the register
interface, where the request and answer toggles pass through two-flop
synchronizers and the request and answer data are held stable from the toggle
until the far side has taken them. The raw rst_reg_n enters clk_acq through a
third two-flop synchronizer. The clk_acq tree places the SRAM clock pins near
the mean flip-flop arrival, because the half-period macro read paths and the
bypass loop end at macro pins. Every clock net of both trees is built to
0.5 ns of slew at ss on placement estimates, because the B stepping keeps the
tree and holds every pin, clock pins included, to 0.8 ns.

Clock gates (``sdt_clock_gate``, a ``sky130_fd_sc_hd__sdlclkp_2`` whose test
enable is scan_en) gate the word queue entries, the lane control and profile
registers, the profile copies and position registers of the lane timers, the
comparator registers, the bypass entries, the write-back data and the field
record and arm registers of E4. With scan_en set every gate passes its clock.

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 64

   * - Mode
     - scan_en
     - test_mode
     - Clocks
   * - func
     - 0
     - 0
     - clk_acq 12.8 ns, clk_reg 40 ns
   * - shift
     - 1
     - 1
     - both 40 ns

Every flip-flop becomes a scan flip-flop. Scan is inserted after placement and
stitched into eight chains, each within one clock domain, so no lockup latch
is needed. Chains 0 to 6 are clocked by clk_acq and chain 7 by clk_reg, each on
the scan_in and scan_out bits of its number. scan_out is tied low in the RTL
and connected by the stitching.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 16 22 20 21 21

   * - Memory
     - Macro (instance)
     - Organisation
     - Port 0
     - Port 1
   * - Context file
     - ``sky130_sram_1kbyte_1rw1r_32x256_8`` (``u_context0`` to
       ``u_context3``)
     - 128 contexts x 4 words, rows 128 to 255 unused
     - Writes at W (write-back and register writes)
     - Reads at I for events and register reads, data at E1
   * - Configuration
     - ``sky130_sram_1kbyte_1rw1r_32x256_8`` (``u_config``)
     - cfg0 at row c, cfg1 at row 128 + c
     - Reads cfg0 at I, or a register write or read in its own slot
     - Reads cfg1 at I
   * - Microcode
     - ``sky130_sram_2kbyte_1rw1r_32x512_8`` (``u_microcode0``,
       ``u_microcode1``)
     - 512 microwords, bits 31:0 and 63:32
     - Reads at E2, register writes and reads at E2 in their own slot
     - Disabled

Each macro is wrapped (``sdt_sram_256x32``, ``sdt_sram_512x32``) with both
ports on clk_acq, active-high enables and every byte mask set. The lane map
lives in registers in the merger, because it is read for every event and
written while lanes run. The SRAM Liberty models are characterized at the
typical corner only. Timing through the macros is therefore taken from the
typical model with a 10% derate, and every figure that depends on it is an
estimate.

Floorplan
---------

Outline
~~~~~~~

Utilization is the area of the standard cells, taps included, plus the macros,
over the core area, measured on the final routed database without fill or
decap cells. The plan counts about 36,000 cells, about 0.45 mm\ :sup:`2` of
cells after the clock tree and repair, and 1.523 mm\ :sup:`2` of macros (five
macros of 479.78 um x 397.5 um and two of 683.1 um x 416.54 um). At the target
of 46% the core is (0.45 + 1.523) / 0.46 = 4.29 mm\ :sup:`2`, and with the long
side west to east at 2:1 it is about 2,930 um by 1,465 um. The figure is set
from the trial synthesis. Its cell area, with an allowance for the taps, the
clock tree and repair that follow, gives the outline by the same calculation.
The die adds a narrow margin around the core. The measured figures are kept
with the run records.

Regions
~~~~~~~

Regions follow the data from west to east.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Region
     - Width
     - Contents
   * - West
     - 1,450 um
     - Capture register beside the smp_* pins, lane timers, word queue and
       merger. The configuration macro stands at the region's east end above
       the south corridor's west end, one macro gap west of context 2, with
       rows and logic on both of its long edges. The register interface sits
       at the north edge under the north pins
   * - Middle
     - 1,830 um
     - The six engine macros in a north and a south row, with the bit engine
       in the channel between them
   * - East
     - 170 um
     - Comparator bank, trigger unit and the east pins

The first plan gave the west region 700 um and the east region 400 um. The
front end holds about three quarters of the trial netlist's cells, and a trial
global route of the globally placed netlist with the west region at 24% of the
core width and the east region at 14% overflowed by 44,583 in the west region
and the west end of the channel. With 42% and 5% it overflowed by 1,038, so the
regions are set at those shares of the core width (run records, floorplan
trials).

The configuration macro first stood in the middle of the west region's width.
There it lay inside the front end's logic: on route-6 the global route after
the tree overflowed most on and around its upper west corner, the detailed
route's, LVS and DRC faults of sign-off lay in the same place, and legalising
moved gated clock buffers of the lane timers out of its footprint, up to
580 um from their registers. At the east end it heads the south row, with a
channel like the others between it and context 2 (run records, route-6 and
signoff-6). The corridor first ran on
under it, which left no room for a buffer beside its dout0 pins, and those
exceeded the SRAM's capacitance limit (run records, signoff-7); the corridor
now starts at context 2, with rows under the configuration macro, which took
those misses away and the global route after the tree to no overflow (run
records, place-13).

The north row holds context 0, context 1 and microcode 0, and the south row
context 2, context 3 and microcode 1. A row is 479.78 + 479.78 + 683.1 =
1,642.7 um of macros, which leaves about 62 um at each of the three gaps of the
middle region (half a gap at each end). Each row stands about 95 um off the core edge, which leaves a
routing corridor behind it, so the channel between the context macros is
1,465 - 2 x 95 - 2 x 397.5 = 480 um, and 442 um between the taller microcode
macros.

The context macros turn their read port edge (dout1, on the top edge of the
macro) to the channel, so they are mirrored (MX) in the north row and upright
(R0) in the south row. Their write port (din0, wmask0 and addr0 on the bottom
and west edges) and part of the read address (addr1 on the bottom and east
edges) then face the corridor. The microcode macros turn their port 0 edge
(din0 and dout0, on the bottom edge) to the channel, upright in the north row
and mirrored in the south row. The corridors carry hard placement blockages and
the gaps between macros soft ones. Macro orientation, gaps and corridors are
confirmed by the first global route and the pin access, and the floorplan finds
the macros by master name.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - Pins
   * - West
     - smp_valid, smp_data, and clk_acq at the middle of the edge
   * - East
     - trg_* and fld_*
   * - North
     - reg_*, clk_reg, rst_acq_n, rst_reg_n, scan_en, test_mode, scan_in,
       scan_out
   * - South
     - none

Power grid and layers
~~~~~~~~~~~~~~~~~~~~~

The grid has met1 rails along the standard cell rows, met4 straps over the cell
areas, and met5 straps across the whole die. A met5 strap that crosses a macro
drops onto the met4 bars of the ring of that macro. Supply enters at the ends of
the met5 straps on the west and east die edges, not over every strap, so the
static drop is judged as the block will see it in the chip. The limit is 2% of
the supply per rail, with 6 mW for each SRAM. Signals are routed on met1 to
met4, and met5 carries power only.

B stepping
----------

The B stepping ships under the industrial part's aging rule, which checks hold
with 60 ps of clock uncertainty instead of 40 ps and every signal net against a
transition of 0.8 ns instead of 1.2 ns. It is the routed A database with a hold
and transition ECO. Function, the clock tree, the macros and the pins are the A
stepping's, and setup must keep the A stepping's slack.

The ECO may add and resize cells. At most 3% of the A database's instances
(fill, decap and taps not counted) are added, resized or moved, and no cell
moves more than 10 um. It works against the A stepping's extracted parasitics
at ss, tt and ff, in this order:

1. The driver of each net over the transition target takes the smallest larger
   size of its own cell family that brings the net under the target without
   taking its own input nets over it. Such a resize keeps the net and its
   parasitics.
2. Resized cells are legalised with every other cell locked. One that finds
   no room within 10 um takes its old size and place back, and so does one
   that the legaliser moves at all, since a cell that is resized and moved
   counts twice against the 3%, and a buffer on its net once. A cell of drive
   0 keeps its move, since even the smallest buffer beside it leaves its net
   slow.
3. A net that neither resizing nor room repairs is cut by buffers. Where the
   driver's own pin is already slow, one buffer beside the driver takes every
   load: the smallest of buf_2, buf_4, buf_8 and buf_16 that drives the net's
   load within the target at ss. Otherwise the wire is too long: the loads
   are split into groups no wider than 250 um, and each group's buffer (a
   buf_8, or a buf_16 for more than 16 loads) stands halfway between the
   driver and the group's centre. Every buffer is chosen against the load
   that its driver can take: the load at which the driver's transition at ss
   reaches the target, at the transition on its inputs, and at most 90% of
   its max_capacitance, by the ss Liberty, with 0.2 fF for each um of wire
   to the buffer (10 um for a buffer beside the driver). Where the buffers
   that a net needs load the driver more, the largest buffer that the driver
   can take stands beside it with every load, and the net beyond that buffer
   is split as above. The group buffers beyond that first buffer are not
   chosen again against its own budget: where they exceed it, the ECO report
   lists the driver, and the next round's scans find the net if it is slow
   or overloaded. Clock nets are left as they are.
4. Hold is repaired at all three corners with the B stepping's uncertainty, in
   functional and shift paths alike, and the new cells are legalised. A net
   that the hold buffers leave slow or overloaded is repaired by the next
   round or timing step. From the legalisation of step 2 to the end of the
   hold repair every placed cell is locked, since the resizer's buffer
   insertion may legalise the whole block, and only the new cells may move.
   Setup is then repaired by sizes to a margin of 0.05 ns in functional
   mode.
5. In the first round every net is routed again along its guide; in the
   later rounds, which run in the session whose router laid every wire, only
   the nets of new, resized or moved cells. The layout is extracted again
   after each route. Up to two more rounds repair what the routed wires of
   the round before still miss.
6. Antenna violations are repaired by diodes, in up to four passes, each
   followed by a route. Every other cell is locked while the diodes go in.
7. While a signal net is over the transition limit or a capacitance limit,
   or a slack misses, after the diodes, one closing round repeats steps 1 to
   5 on the changed nets, and diode passes follow it.
8. While any of these still misses on the extracted wires, up to two timing
   steps follow. Each sizes drivers up for setup to the same margin on the
   extracted wires of the last route, where a size changes only its pins'
   loads, and legalises them within 10 um; then repairs slow and overloaded
   nets as in steps 1 to 3, repairs hold again, routes the changed nets,
   extracts them and repairs antennas. The stage thus ends on the slack of
   routed, extracted wires.

The transition target is 10% under the limit, since the routes of resized
drivers' nets change, and the hold repair adds 20 ps of margin. The B
stepping's constraints are the A stepping's with the aging rule's hold
uncertainty and transition limit. Its sign-off configuration has the A
stepping's limits, compares the B netlist with the A netlist for equivalence,
scan included, and holds the ports, logic, clock tree, pins and outline to the
A database.
