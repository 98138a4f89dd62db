Antlion-SDT interface
=====================

``sdt_top`` receives the sample bus on its west edge, sends decoded-field and
trigger records from its east edge, and has a register port, the clocks, the
resets and scan on its north edge. Every output port is driven by a flip-flop,
and every input port except scan_en, test_mode, scan_in and the resets goes to
a flip-flop first. The parameter ``COMPARATORS`` sets the number of
comparators. It may range from 16 to 32, and the delivered block uses 16. The
register addresses and widths below are given for 16 where they depend on it.
The function behind the ports is given in Antlion-SDT specification.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 10 59

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - clk_acq
     - in
     - 1
     -
     - Sample clock, 12.8 ns
   * - clk_reg
     - in
     - 1
     -
     - Register port clock, 40 ns, asynchronous to clk_acq
   * - rst_acq_n
     - in
     - 1
     -
     - clk_acq reset, active low, asynchronous assert
   * - rst_reg_n
     - in
     - 1
     -
     - clk_reg reset, active low, asynchronous assert
   * - smp_valid
     - in
     - 1
     - clk_acq
     - The word on smp_data is valid
   * - smp_data
     - in
     - 512
     - clk_acq
     - Sample s of lane l at bit ``16*l + s``, sample 0 oldest
   * - trg_valid
     - out
     - 1
     - clk_acq
     - Trigger record valid
   * - trg_time
     - out
     - 32
     - clk_acq
     - Timestamp of the record that fired
   * - trg_fired
     - out
     - 4
     - clk_acq
     - Bit t set when trigger t fired
   * - trg_comparator
     - out
     - 20
     - clk_acq
     - Bits ``[5t+4:5t]``, the comparator that completed trigger t
   * - fld_valid
     - out
     - 1
     - clk_acq
     - Field record valid
   * - fld_data
     - out
     - 64
     - clk_acq
     - Decoded field, right aligned
   * - fld_context
     - out
     - 7
     - clk_acq
     - Context of the record
   * - fld_type
     - out
     - 4
     - clk_acq
     - Field type
   * - fld_time
     - out
     - 32
     - clk_acq
     - Timestamp of the record
   * - reg_req
     - in
     - 1
     - clk_reg
     - Request, four-phase
   * - reg_write
     - in
     - 1
     - clk_reg
     - 1 write, 0 read
   * - reg_addr
     - in
     - 16
     - clk_reg
     - Word address
   * - reg_wdata
     - in
     - 32
     - clk_reg
     - Write data
   * - reg_ack
     - out
     - 1
     - clk_reg
     - Acknowledge, four-phase
   * - reg_rdata
     - out
     - 32
     - clk_reg
     - Read data, valid while reg_ack is 1
   * - reg_error
     - out
     - 1
     - clk_reg
     - Access refused, valid while reg_ack is 1
   * - scan_en
     - in
     - 1
     -
     - Scan shift enable, also the test enable of every clock gate
   * - test_mode
     - in
     - 1
     -
     - Bypasses the reset synchronizers
   * - scan_in
     - in
     - 8
     -
     - Chains 0 to 6 on clk_acq, chain 7 on clk_reg
   * - scan_out
     - out
     - 8
     -
     - Chains 0 to 6 on clk_acq, chain 7 on clk_reg

In the application scan_en and test_mode are tied low and scan_in is unused.

Port timing
~~~~~~~~~~~

The budgets count from the mean arrival of the clock at the registers of the
block.

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - Ports
     - Clock
     - Budget outside the block
   * - smp_valid, smp_data
     - clk_acq
     - Input delay 5.1 ns
   * - trg_*, fld_*
     - clk_acq
     - Output delay 6.4 ns, 20 fF load
   * - reg_req, reg_write, reg_addr, reg_wdata
     - clk_reg
     - Input delay 18 ns
   * - reg_ack, reg_rdata, reg_error
     - clk_reg
     - Output delay 18 ns, 20 fF load
   * - scan_in, scan_out
     - clk_acq or clk_reg by chain
     - 40% of the period each way, in shift mode at 40 ns

West port
---------

The block registers smp_valid and smp_data at every rising edge of clk_acq and
has no backpressure. A word with smp_valid = 1 is decoded. A word with
smp_valid = 0 is ignored. It carries no events, and the lane timers and the
previous-sample registers hold their state across it, while time goes on
counting. The deserializer is expected to keep smp_valid high while buses are
decoded, because a timer point that falls in an ignored word is delayed by the
length of the gap. A word whose events meet a full queue is dropped and sets
``STATUS.overflow``. While rst_acq_n is low the port is ignored.

The word captured at the edge at which the internal cycle counter reads C has
the timestamps ``{C, s}`` for its samples s. The counter reads 1 at the first
edge after the clk_acq reset is released, so software and the timebase learn
the offset from the first record.

East ports
----------

Both record types are registered at one clk_acq edge (F2), six cycles after
the issue of their event, and are valid for one cycle. There is no
backpressure, and at most one record of each type appears per cycle. With no
events queued, a record appears at the eleventh clk_acq edge after the edge that
captured its word. The delay from issue is constant, so a backlog delays a
record by exactly the cycles that its event waited before issue.

Field record
~~~~~~~~~~~~

Every field that the bit engine emits appears once, in issue order.

.. list-table::
   :header-rows: 1
   :widths: 16 10 74

   * - Port
     - Bits
     - Content
   * - fld_valid
     - 1
     - 1 for one cycle per record
   * - fld_data
     - 64
     - The shift register of the context after the step that emitted the
       record, right aligned. For ERR_STUFF, the shift register before the
       step
   * - fld_context
     - 7
     - Context number
   * - fld_type
     - 4
     - Field type: 0 ADDR, 1 DATA, 2 ID, 3 CTRL, 4 CRC, 5 SYNC, 6 BREAK,
       7 PID, 8 CHECKSUM, 9 ACK, 12 ERR_PARITY, 13 ERR_FRAME, 14 ERR_CRC,
       15 ERR_STUFF (10 and 11 reserved)
   * - fld_time
     - 32
     - Timestamp ``{C[27:0], s[3:0]}`` of the event that emitted the record

While fld_valid is 0, fld_data, fld_context, fld_type and fld_time hold the
last record.

Trigger record
~~~~~~~~~~~~~~

A trigger record comes with the field record on which one or more triggers
fire, in the same cycle, so trg_valid is never 1 without fld_valid.

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - Port
     - Bits
     - Content
   * - trg_valid
     - 1
     - 1 for one cycle when at least one trigger fires
   * - trg_fired
     - 4
     - Bit t set for every trigger t that fires on this record
   * - trg_comparator
     - 20
     - ``[5t+4:5t]``: the lowest-numbered comparator that hit on this record
       within the mask of trigger t, when t fires, otherwise 0. The value is
       below ``COMPARATORS``
   * - trg_time
     - 32
     - Timestamp of the record, equal to fld_time

While trg_valid is 0, trg_fired and trg_comparator are 0 and trg_time holds the
time of the last trigger record. While rst_acq_n is low every east output is 0.

Register port
-------------

Protocol
~~~~~~~~

The port is a four-phase handshake synchronous to clk_reg.

1. With reg_ack low, the host drives reg_write, reg_addr and reg_wdata and
   raises reg_req. It holds all four until reg_ack rises.
2. The block registers the request, passes it to clk_acq, performs it in the
   pipeline and passes the answer back.
3. The block raises reg_ack with reg_rdata and reg_error, which are valid while
   reg_ack is 1.
4. The host drops reg_req. The block drops reg_ack one clk_reg cycle after the
   edge that registers reg_req low, and reg_rdata and reg_error keep their
   values until the next answer.
5. The host may raise reg_req for the next access once reg_ack is low.

reg_rdata is defined for reads only. reg_error is 1 only for an access that
was refused because the clk_acq side was in reset. A refused access returns
reg_rdata = 0 and has no effect (see `Resets and transfers`_). An address
outside the register map reads 0, ignores writes and does not set reg_error.

Timing
~~~~~~

Counted from the clk_reg edge r1 that registers reg_req high:

.. list-table::
   :header-rows: 1
   :widths: 56 44

   * - Step
     - Time
   * - Request held, request toggle changes
     - r1 + 1 clk_reg cycle
   * - Toggle synchronized into clk_acq, request handed to the merger
     - 3 to 4 clk_acq edges later
   * - Operation registered at M2
     - next clk_acq edge, or one more for a context read held after an
       event of its context
   * - Operation at F2, then answer toggle changes
     - 7 and 8 clk_acq edges after M2
   * - Answer toggle synchronized into clk_reg, reg_ack rises
     - 3 to 4 clk_reg edges later

reg_ack therefore rises 7 to 10 clk_reg cycles after r1 (280 ns to 400 ns),
whatever the traffic on the sample bus, because a register operation takes the
next issue slot ahead of any queued event.

Register map
------------

Addresses are 16-bit word addresses. The last column gives the stage at which
an operation acts. A write takes effect at that clk_acq edge of its slot, and
a read returns the value just before it.

.. list-table::
   :header-rows: 1
   :widths: 18 22 9 17 12 22

   * - Address
     - Name
     - Access
     - Reset
     - Acts at
     - Content
   * - 0x0000
     - ID
     - RO
     - 0x5344_5401
     - M2
     - Block identity
   * - 0x0001
     - STATUS
     - RW1C
     - 0
     - M2
     - Sticky error bits
   * - 0x0002
     - PARAMS
     - RO
     - COMPARATORS
     - M2
     - Build parameters
   * - 0x0100 + l
     - LANE_MAP[l], l = 0 to 31
     - RW
     - 0
     - M2
     - Context of lane l
   * - 0x0120 + l
     - LANE_CTRL[l], l = 0 to 31
     - RW
     - 0
     - M2, used at X2
     - Lane enable, edges, timer
   * - 0x0140 + p
     - PROFILE[p], p = 0 to 7
     - RW
     - 0x0000_0020
     - M2, used at X2
     - Timing profile
   * - 0x0200 to 0x03FF
     - CONTEXT
     - RW
     - kept
     - I to E3
     - Context words (SRAM)
   * - 0x0400 to 0x04FF
     - CONFIG
     - RW
     - kept
     - I
     - Configuration words (SRAM)
   * - 0x0800 to 0x0BFF
     - MICROCODE
     - RW
     - kept
     - E2
     - Microword halves (SRAM)
   * - 0x0C00 to 0x0C3F
     - COMPARATOR
     - RW
     - 0
     - F1
     - Comparator registers
   * - 0x0D00 to 0x0D07
     - TRIGGER
     - RW
     - 0
     - F2
     - Trigger registers

"kept" marks SRAM contents, which no reset changes and which are undefined at
power-up. Bits not listed below read 0 and ignore writes, except in the SRAM
words, which store all 32 bits as written.

ID, STATUS and PARAMS
~~~~~~~~~~~~~~~~~~~~~

ID reads 0x5344_5401 and PARAMS reads the value of ``COMPARATORS``. Writes to
either are ignored.

.. list-table:: STATUS
   :header-rows: 1
   :widths: 10 16 74

   * - Bit
     - Name
     - Meaning
   * - 0
     - overflow
     - A word with events met a full queue and was dropped. Sticky, cleared by
       writing 1
   * - 1
     - arm_late
     - A phase-switch arm arrived when its target was one of the last 32
       points generated on its lane. Sticky, cleared by writing 1

Lane registers
~~~~~~~~~~~~~~

.. list-table:: LANE_MAP[l]
   :header-rows: 1
   :widths: 10 16 74

   * - Bits
     - Name
     - Meaning
   * - 6:0
     - context
     - Context that receives the events of lane l

.. list-table:: LANE_CTRL[l]
   :header-rows: 1
   :widths: 10 16 74

   * - Bits
     - Name
     - Meaning
   * - 0
     - enable
     - Lane takes part in decoding. With 0 it gives no edges and no timer points
   * - 1
     - rising
     - Rising edges are events
   * - 2
     - falling
     - Falling edges are events
   * - 3
     - timer enable
     - Lane timer generates bit sample points
   * - 6:4
     - nominal
     - Profile of the nominal phase
   * - 9:7
     - data
     - Profile of the CAN FD data phase
   * - 10
     - idle level
     - Level of the idle bus
   * - 15:11
     - idle bits
     - Points at the idle level after which the timer stops, 0 never

.. list-table:: PROFILE[p]
   :header-rows: 1
   :widths: 10 16 74

   * - Bits
     - Name
     - Meaning
   * - 15:0
     - bit period
     - Bit period in samples. A value below 32 is stored, and reads back, as
       32
   * - 31:16
     - sample point
     - Samples from an edge to the first point. Reads back as written, and a
       value below 16 acts as 16

SRAM windows
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - Window
     - Address bits
     - Word
   * - CONTEXT
     - [8:2] context, [1:0] word
     - Context word as laid out in Antlion-SDT specification, section Context
       and configuration words
   * - CONFIG
     - [7:0] macro row
     - Rows 0 to 127 hold cfg0 of that context, rows 128 to 255 cfg1 of
       context row - 128
   * - MICROCODE
     - [9:1] row, [0] half
     - Half 0 holds bits 31:0 of the microword, half 1 bits 63:32

Comparators and triggers
~~~~~~~~~~~~~~~~~~~~~~~~

Comparator n is at 0x0C00 + 4n with address bits [1:0] selecting the register.
The comparator window 0x0C00 to 0x0C7F has room for 32 comparators. Numbers
from ``COMPARATORS`` up (0x0C40 to 0x0C7F in the delivered block) are absent.
Their addresses behave as unmapped ones: they read 0, ignore writes and do not
set reg_error. An absent comparator never hits, and a write to it leaves every
present comparator unchanged.

.. list-table:: COMPARATOR[n]
   :header-rows: 1
   :widths: 14 10 76

   * - Offset
     - Bits
     - Meaning
   * - 0 value
     - 31:0
     - Compare value
   * - 1 mask
     - 31:0
     - Bits of ``fld_data[31:0]`` that take part
   * - 2 qualifier
     - 6:0
     - Context
   * - 2 qualifier
     - 7
     - Any context
   * - 2 qualifier
     - 11:8
     - Field type
   * - 2 qualifier
     - 12
     - Any type
   * - 2 qualifier
     - 13
     - Enable
   * - 3
     -
     - Reads 0

Trigger t is at 0x0D00 + 2t.

.. list-table:: TRIGGER[t]
   :header-rows: 1
   :widths: 14 14 72

   * - Offset
     - Bits
     - Meaning
   * - 0 mask
     - 15:0
     - Comparators that take part, bit n for comparator n. Bits from
       ``COMPARATORS`` up read 0 and ignore writes
   * - 1 control
     - 6:0
     - Context of the trigger
   * - 1 control
     - 7
     - AND mode (0 fires on any hit, 1 when every comparator of the mask has
       hit within one frame)
   * - 1 control
     - 8
     - Enable

Requests that meet
------------------

Every register operation takes one issue slot at M2 and acts at the stage of
its register, in order with the events around it. Where an operation meets an
event on one resource, the outcome is defined by their order of issue, as
below. The slot that an access lands in depends on the request synchronizer,
which can take one clk_acq cycle more or less. For a request started at a
given clk_reg edge the slot is therefore one of two neighbouring slots, and
where an event that uses the resource falls between them, the order is free and
both outcomes are allowed. Everything else follows exactly.

Context write and events
~~~~~~~~~~~~~~~~~~~~~~~~

A write to word j of context c is ordered with the events of c by issue.
Every event of c issued before the write reads and leaves word j without the
written value, and every event of c issued after it starts from the written
value of word j and from the other three words as left by the events before.
The result is the same as performing the operations one at a time in issue
order, word by word. This holds for every spacing, including a write one slot
before an event and a write between two events of c two slots apart. The write
does not stall events, and an event of c may issue in the very next slot.

Context read and events
~~~~~~~~~~~~~~~~~~~~~~~

A read of word j of context c returns the word as left by every operation on c
issued before it, never a partial update. A read in the slot directly after an
event of c waits one slot, and the event behind it waits too. With respect to
an event of c near the read, the value is either that before or that after the
event.

Lane map write and a toggling lane
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``LANE_MAP[l]`` changes at the M2 edge of the slot of the write. Every event of
lane l registered at M2 before that edge goes to the old context, and every
later event goes to the new context, including the remaining events of a word
that is already queued. An event already issued finishes on its old context.
A given event near the write goes to either the old or the new context, never
to both and never to a third.

Lane control write and a toggling lane
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``LANE_CTRL[l]`` changes at the M2 edge m of the slot of the write. Every word
is processed at X2 with the lane control in force there, and the selection is
queued with the word. Words captured at edge m or later use the new value, and
earlier words the old value, even when their events issue after the write. A
given word near the write uses either the old or the new value for lane l,
never a mix. Snapshot levels do not depend on lane control. Enabling a lane
never creates a false edge, because the previous-sample register follows every
valid word. Clearing enable or timer enable stops the timer at the first word
with the new value, and setting them starts it at the next transition.

Profile write and running timers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``PROFILE[p]`` changes at the M2 edge m of the slot of the write. A lane timer
computes the position of its next point at the X2 of the word that holds a
point or a transition. Positions computed for words captured at edge m or
later use the new values, while a position computed before keeps its place.
A running timer therefore generates its next point where it was scheduled and
applies the new period or sample point from then on. A profile write never
adds or removes a point at a scheduled position. A given word near the write
uses either the old or the new profile.

STATUS clear and a new overflow
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A write of 1 to a STATUS bit acts at the M2 edge m of its slot. An overflow or
late arm at edge m itself sets the bit and wins over the clear, so the bit
stays 1. After the write the bit is 1 exactly when a word was dropped (or an
arm was late) at edge m or later. A read returns STATUS as it was just before
its M2 edge. A drop near the write is either cleared or kept.

Configuration write and events
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A configuration word is written into the macro at the I edge of the slot of the
write, when no event reads the macro. Events issued before the write read the
old word and events issued after it read the new one. An event reads cfg0 and
cfg1 of its context at its own issue, so an event issued between a write of
cfg0 and a write of cfg1 of its context sees the new cfg0 with the old cfg1.
A context whose configuration is being changed normally has its lanes
disabled.

Microcode write and events
~~~~~~~~~~~~~~~~~~~~~~~~~~

A microcode half is written into its macro at the E2 edge of the slot of the
write. Events issued before the write execute the old half and events issued
after it the new half. A microword takes two writes, so an event issued between
them executes a microword with one new half and one old half. Software writes a
microword only while no running context can reach its row.

Comparator and trigger writes and records in flight
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A comparator register changes at the F1 edge of the slot of the write, and a
trigger register at the F2 edge. Records of events issued before the write are
compared and combined with the old value, and records of events issued after it
with the new value. The value, mask and qualifier of a comparator are separate
writes, so a record between two of them sees one new and one old register. A
trigger write does not change the sticky hits of the trigger, which are cleared
only by the frame flags of the context of the trigger (see Antlion-SDT
specification, section Comparators and triggers). A trigger is normally
disabled while its mask or context changes, and enabled between frames.

Resets and transfers
~~~~~~~~~~~~~~~~~~~~

The register port accepts no transfer while the logic behind it is in reset.
The rules below hold for each reset alone and for both together, at every
length from the minimum up and at every point of a transfer.

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - Case
     - Outcome
   * - Access answered before rst_acq_n falls
     - Normal
   * - reg_req rises while rst_acq_n is low, and reg_ack rises while it is
       still low
     - Refused: reg_error = 1, reg_rdata = 0, no effect
   * - reg_req rises after rst_acq_n has risen, including in the first
       clk_reg cycle after the rise
     - Normal
   * - Any other access, which overlaps an edge of rst_acq_n
     - Either normal or refused
   * - rst_reg_n falls during an access
     - Abandoned: reg_ack is held low. The operation is performed if its
       request had reached the clk_acq side (a write takes effect, read data
       is discarded), and otherwise not. Both are allowed
   * - reg_req rises and falls while rst_reg_n is low
     - Ignored
   * - reg_req is high when the clk_reg side leaves its reset, including a
       request raised in the first clk_reg cycle after rst_reg_n rises
     - Registered (r1) at the third clk_reg edge after the rise, or the
       fourth when the reset synchronizer's first flop goes metastable, and
       completed normally

A refused access has no effect, with one exception. A write already in the
pipeline when rst_acq_n falls is lost and answered with reg_error, but if it
had already reached its SRAM word (context, configuration or microcode) the
word keeps the written value. The word is then wholly old or wholly new, never
corrupted. Registers written by a lost write are cleared by the reset anyway.

No access is replayed. Every access is performed at most once and answered at
most once, and no access is performed that the host did not request. No access
is lost. Every access that the host starts while rst_reg_n is high is answered
unless rst_reg_n falls first. A host that keeps reg_req high through rst_reg_n
starts a new access when the clk_reg side leaves reset, so the access may be
performed twice (once before the reset and once after). A host that must not
repeat it drops reg_req while rst_reg_n is low.

Each reset must be held for at least its minimum length, 32 clk_acq cycles for
rst_acq_n and 12 clk_reg cycles for rst_reg_n, as derived in Antlion-SDT
specification, section Minimum reset lengths. After rst_acq_n every lane is
disabled, every lane maps to context 0, STATUS, the profiles, the comparators
and the triggers are at their reset values, and the SRAM contents are
unchanged. After rst_reg_n alone, nothing but the clk_reg side of the port has
changed.
