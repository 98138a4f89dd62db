Seventh whole sign-off run
==========================

signoff-7 judges route-7 (runs/route-7.rst): ``make signoff THREADS=8
SIGNOFF_ARGS=--record`` on the content of commit 5d0ad1b (RTL of ef08d6a,
the frozen RTL), started from an empty build folder. The first attempt
stopped in the place stage on GRT-0229 (runs/place-12.rst); the make was
started again in the same folder once the global routes fell back on fewer
rounds, so synthesis, floorplan, power grid and global placement come from
the first attempt, unchanged in content, and every later stage from the
second. The second make took 214 minutes, of which the sign-off run about
32 and the project checks about 9. The checkout still held signoff-6's
pending rows, so the routing and LVS checks fail only on rows that no longer
have a fault under them. runs/signoff.csv now holds its figures.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure or cause
   * - 21 checks
     - pass
     - bench, coverage (lines 100%, branches 99.7%), mutants (96.7%),
       equivalence, gate-level simulation, placement, grid, IR drop 0.53%
       (estimate), power 113.5 mW (estimate) among them
   * - routing
     - fail on a stale pending row only
     - 0 router violations; "nothing fails under the pending row
       sdt:routing: remove the row"
   * - lvs
     - fail on a stale pending row only
     - clean; "nothing fails under the pending row sdt:lvs"
   * - drc
     - open, 3 of 4 items pass
     - 2 npc.2 markers, each between an o21ai_0 and an abutting and2_0
   * - antenna
     - open
     - 8 nets over the ratio (worst 1,903 against 400 on met1 at an output
       buffer's input)
   * - slack
     - open, 38 of 45 items pass
     - setup -0.857 ns at ss on 157 of 29,478 endpoints (head to the
       merger's m1_levels); tt +2.96 ns, ff +3.81 ns; hold on scan inputs
       of the lane timers' control registers: -18 ps at ss, -97 ps at tt,
       -88 ps at ff, in both modes
   * - clocks
     - open, 13 of 16
     - port skew 0.601 ns at ss (161 of 680), clock-pin slew up to 323 ps
       at tt on 286 of 14,471 pins
   * - electrical
     - open, 11 of 19
     - 34 capacitance pins at ss on u_config's dout0 (worst 83.6 fF against
       27.6 fF), 2 slew pins at ss on u_config's din0 (1.218 ns)

.. code-block:: text

   SIGNOFF FAIL sdt (not signed off): 21 passed; failed: routing, lvs; open: antenna, drc, slack,
        clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

Project checks: floorplan, fourstate, scan (8 chains, 14,471 flops),
utilization (44.55%), holdshare (1.45%), clocks (42 SRAM clock pin arrivals
within budget at three corners, worst microcode 0's clk1 -0.400 ns), clock
slew (no clock-path limit in the SDC) and B-stepping misses (958 against
2,621) pass.

Against signoff-6: setup at ss -2.48 to -0.857 ns, the routing, LVS and
DRC cluster at u_config gone (DRC 64 to 2 markers), antenna nets 38 to 8,
clock-pin slew at tt 839 to 323 ps and 592 to 286 pins, every SRAM clock pin
within budget; worse are port skew (0.584 to 0.601 ns, 16 to 161 port
registers), hold (-8.6 ps at ff on 2 endpoints to up to -97 ps on 21) and
capacitance (6 to 34 pins, u_config's dout0 facing the corridor).
signoff/pending now holds these rows; the routing and LVS rows are gone.
