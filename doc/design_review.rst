Antlion-SDT design review
=========================

The plan was reviewed before any design work by reviewers who had no part in
it and who worked concrete cases through it. Every finding below was shown with
a failing case and is fixed in the specification. DR-1 to DR-12 come from the
review of the first plan, and DR-13 to DR-17 from the review of the revised
plan. A covering test is a run of the testbench, named by its run, or a run
record of the flow.

.. list-table::
   :header-rows: 1
   :widths: 7 31 9 31 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A UART sample point on lane 2 and an SCL edge on lane 0 in one word. A
       single queue mask marked the sample point like an edge, so its kind was
       unknown and lane 2 read inverted for the rest of the word.
     - high
     - The queue entry keeps the edges apart from one timer point per lane,
       and an edge on the sample of a timer point of its lane blocks that
       point.
     - uart, canfd
   * - DR-2
     - With SPI at 20 MHz an event of the same context follows the last bit of
       a field two cycles later, but the field end is known only at E4, too late
       to hold the second event before issue.
     - high
     - No new-field stall. The last microword of a field holds the entry state
       of the next field.
     - spi, workload
   * - DR-3
     - A CAN FD frame with BRS dominant. The unconditional switch moved the
       timer to the data rate at BRS, so ESI was sampled 156 samples later
       instead of 1,250.
     - high
     - The switch to the data phase is armed with a condition and applied only
       if the lane is recessive at the target point. The return is
       unconditional. The backlog bound for arming is stated.
     - canfd
   * - DR-4
     - A context write issues one cycle before an event of that context. The
       event fetched the microword of the old state and then executed it on
       the new state.
     - high
     - A context write is forwarded from its issue with a valid bit per word,
       and the newest operation wins word by word.
     - regsweep
   * - DR-5
     - Remapping a lane while it toggles. The lane map write and the lane map
       read met on one row of the configuration macro, and the read corrupted
       an unrelated context.
     - high
     - The lane map is in registers in the merger. The configuration macro is
       written only in a register slot.
     - remap
   * - DR-6
     - rst_acq_n pulses alone after a completed write. The cleared request
       toggle differed from the held one after the release, and the write was
       performed again.
     - high
     - Under either reset the clk_acq toggle follows the synchronized request
       toggle, a refused access ends with reg_error, and each reset has a
       stated minimum length and a list of what survives.
     - resets
   * - DR-7
     - An undecoded lane carrying 50 MHz gives 100 M edges/s against 78.125 M
       slots/s. The queue filled and the words of a decoded I2C bus were
       dropped.
     - medium
     - Lane enable and edge selection act at X2, so a disabled lane takes no
       queue entry and no issue slot.
     - overflow, workload
   * - DR-8
     - An I2C trigger on address 0x50 and data 0xAA. The two fields end nine
       clocks apart, so an AND within one field never fired, and two triggers
       firing on one field could report only one.
     - medium
     - Sticky hits per trigger from frame start to frame end of its context,
       four fired bits and one comparator number per trigger.
     - triggers
   * - DR-9
     - The last CRC bit of a CAN frame. The whole bypass loop in one cycle
       came to 13.08 ns with OCV and uncertainty, 0.28 ns over the period.
     - high
     - Bypass select and bit sample move to E3 and are registered, so E4 starts
       from registers.
     - Run record: placed timing at ss from the E3 registers through E4 to the
       microcode address pins
   * - DR-10
     - Each context macro has about 55 signals on its far edges. The three gaps
       came to 87 um in a 1,730 um middle region, and macros flush with the
       core edge left no corridor.
     - high
     - Middle region of 1,830 um, gaps of at least 60 um, rows 95 um off the
       core edge with a corridor, a channel of 480 um, the configuration macro
       off the core edge.
     - Run record: first global route, with its congestion map
   * - DR-11
     - 3% of 36,000 cells is 1,080 instances, but small cells legal at 1.2 ns
       exceed 0.8 ns at ss, and hold fixes left with 0 to 20 ps of slack at
       40 ps fail at 60 ps.
     - medium
     - The slew and hold repair margins of the A database are set from a count
       of B misses on its first routed database.
     - Run record: count of B misses on the first routed database, and the
       ECO report
   * - DR-12
     - 32 lanes with their own two periods and sample points need about 3,800
       flip-flops against 1,872 for 24 comparators, which moved utilization
       from 46% to about 48%.
     - medium
     - Eight timing profiles selected per lane, and the outline sized from the
       trial synthesis. Each timer now also keeps a copy of the two profiles
       that its lane selects (2,048 flip-flops in all), which takes the
       256-bit profile broadcast out of the timers' reload loop for 0.7% more
       cell area.
     - Run record: cell count by unit at the first synthesis; the lanes run
       (rewrite phases) for the copies
   * - DR-13
     - A lane that is disabled or selects one edge direction. Levels rebuilt
       from the queued edge mask missed its transitions, so its snapshot level
       was wrong.
     - high
     - Snapshot levels come from the raw samples queued with the word.
     - i2c, spi
   * - DR-14
     - The CAN FD switch was armed as a count of points, which the engine and
       the timer started counting at different moments, so the switch landed
       on the wrong bit.
     - high
     - Timer points carry the number of a 6-bit counter in their event, and
       the arm names an absolute point number.
     - canfd
   * - DR-15
     - rst_acq_n asserts during an SRAM write. The asynchronous reset changed
       the address pins between edges, and the macro could write a partial
       address.
     - high
     - Flip-flops that drive macro pins take a fully synchronous reset.
     - resets
   * - DR-16
     - Both resets asserted together. Each toggle followed the other, so the
       toggles could circulate and start an access that the host never made.
     - high
     - Only the clk_acq toggle follows, and the clk_reg toggle clears two
       clk_reg cycles into its reset.
     - resets
   * - DR-17
     - A short sample point after an edge, or a short period, put two timer
       points of one lane into one word, and the entry holds only one.
     - medium
     - Minimum sample point of 16 samples and minimum period of 32 samples.
     - uart, canfd

Changes after the RTL freeze
----------------------------

A change to the frozen RTL that alters the pipeline is worked through the same
kind of cases before the RTL follows, and is listed here with the report that
called for it.

.. list-table::
   :header-rows: 1
   :widths: 7 31 9 31 22

   * - Change
     - Case
     - Severity
     - Fix
     - Covered by
   * - CH-1
     - Setup at ss_100C_1v60 on the routed block (signoff-11) missed by
       1.598 ns in one loop. The pop came from the merger's search over the
       head word, through the last-event test, and enabled the head's clock
       gates, whose clock arrives about 2.6 ns before that of their registers.
       The search from the head registers to M1 missed by 0.73 ns as well, and
       the head's load path from the lane timers, through the bypass of an
       empty queue, had 12 ps left.
     - high
     - The head loads only from the ring, one cycle after the queue write, and
       the word's first sample, its later samples with requests and whether
       its first event is also its last are decoded on the way in. The merger
       keeps the current sample, a mask of its slots after the last winner and
       the last-event flag in registers and works out the flag for the next
       event one cycle ahead,
       so the pop follows from registers. The latency from capture to the east
       ports grows from 10 to 11 cycles (limit 12) and the arm backlog bound
       by one cycle. Throughput and the drop rule are unchanged, since a word
       waits behind the head exactly as long as before once the queue is busy.
     - workload (throughput, latency), overflow, lanes (arms, register slots),
       every vector run
