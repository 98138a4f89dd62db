Twelfth whole sign-off run: route-11, the merger's search state in registers
=============================================================================

signoff-12 is the whole sign-off of route-11, the first routed database after
the RTL freeze: place-16 (RTL of commit 5c3dd29, CH-1 in the design review
with one read-slot copy per ring slice), the tree stage of commit 946b7ab and
the global route of e22a9d3 with its SRAM input buffers. It was built from an
empty build folder by ``make place`` and ``make route``, then ``make
handoff``, ``make signoff-run SIGNOFF_ARGS=--record`` and each project check,
all at eight threads; the B-stepping items of ``make signoff`` were not run.
Stage times: tree 1,041 s, global route with repair 1,977 s, route 3,314 s.

.. image:: signoff-12.png

The loop of signoff-11 is gone: no failing path starts at the merger's old
position registers or runs through a search into the pop. Of the 78
endpoints that still miss setup at ss, 64 are the head load into
u_merge.current_requests, the first sample's 64 requests selected out of the
decoded load, which commit 7a42f98 removes from the load (place-17, not
routed):

.. code-block:: text

   endpoints                                   count  worst (ns)
   u_merge.current_requests (head load)           64  -1.215
   u_merge.last_event, current_sample (load)       3  -0.629
   u_comparators.hit_op_rdata (write-back row)     2  -0.364
   u_microcode1 addr0 (bypass loop)                1  -0.236
   head slices' gate enables (M2 stall, pop)       8  -0.191

The gate enables now miss only through the M2 stall: the issued context is
compared with the whole lane map and selected by the M1 lane before the
event may leave M1, and that decision reaches the pop and the gates, whose
clock still arrives about 2.4 ns ahead of their registers. Registering the
lane-map compare a cycle ahead would take it off that path.

.. list-table::
   :header-rows: 1

   * - check
     - signoff-11 (route-10, ef08d6a)
     - signoff-12 (route-11, 5c3dd29)
   * - verdict
     - FAIL, 24 passed
     - FAIL, 25 passed; antenna and clocks fail only on their stale pending rows
   * - setup at ss, func
     - -1.598 ns, 102 endpoints, TNS -44.68 ns
     - -1.215 ns, 78 endpoints, TNS -36.3 ns
   * - hold at ss, tt, ff
     - +0.214, +0.085, +0.046 ns
     - +0.296, +0.094, +0.045 ns
   * - antenna
     - 8 nets at SRAM data inputs
     - none (the route stage's router check also none)
   * - port skew at ss, clock-pin slew at tt
     - 0.590 ns (155 of 680 over), 258 ps (469 pins over)
     - 0.445 ns (none of 679 over), 88 ps (none of 14,451 over)
   * - electrical
     - clean
     - one capacitance miss: u_context0's dout1[13] drives 29.8 fF at ss,
       28.3 fF at tt (limit 27.56 fF)
   * - routing, DRC, LVS
     - clean
     - clean
   * - cells after synthesis, placed cells, cell area
     - 65,536, not recorded, 1,005,560 um2
     - 63,051, 78,267, 952,551 um2
   * - utilization, wire
     - 44.6%, 7.62 m
     - 43.7%, 6.01 m
   * - power, IR drop (estimates)
     - 114.1 mW, 0.54%
     - 110.1 mW, 0.53%
   * - hold buffers, B-stepping misses on the routed database
     - 1.22%, 825 nets over 0.8 ns
     - 1.53%, 499 nets over 0.8 ns, no hold endpoint under 20 ps

Project checks: scan (8 chains, 14,451 flops), four-state, utilization
(43.66%, limit 47%), hold-buffer share, SRAM clock pins (worst +0.366 ns
from the mean, budget 0.5 ns), clock-path slew (no clock-path limit in the
constraints) and the B-stepping misses (498 nets over 0.8 ns and no hold
endpoint, against 2,348) pass; the floorplan check fails on its utilization
window, 43.7% against 44 to 48%, since the smaller netlist now meets the
floorplan script's known height fault (the core is taller than the plan asks
for).

The capacitance miss is the macro output itself: dout1[13] of context 0
drives its E1 register over a longer wire than its neighbours. No stage
repairs capacitance on macro output nets after routing; a register placed
beside the pin, or a buffer in front of a distant one, is the next step.
