Sixth whole sign-off run
========================

signoff-6 judges route-6 (runs/route-6.rst), the clean ``make signoff
THREADS=5 SIGNOFF_ARGS=--record`` of the RTL of commit cfd17af, in a checkout
of c490d68 whose signoff/ still held route-5b's pending rows. The whole make
took 252 minutes, of which the sign-off run about 30 and the project checks
about 8.
runs/signoff.csv now holds its figures.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure or cause
   * - 22 checks
     - pass
     - bench, coverage (lines 100%, branches 99.7%), mutants (96.7%),
       equivalence, gate-level simulation, IR drop 0.48%, power 111.5 mW
       (estimate) among them
   * - routing
     - fail
     - 168 router-checker violations and 16 shorts, all at u_config's upper
       west corner
   * - lvs
     - fail
     - 216 wires touching u_config's inner met1, one short with the
       supplies, in the same cluster
   * - drc
     - open
     - 64 markers (55 m1.2, 5 m2.2, 4 m4.2), same cluster
   * - antenna
     - open
     - 38 nets over the ratio (worst 724 against 400 on met2)
   * - slack
     - open, 42 of 45 items pass
     - setup -2.48 ns at ss on 196 of 29,477 endpoints (lane timer position
       to the ring's gate enables); tt +2.61 ns, ff +3.61 ns; hold -8.6 ps
       at ff on 2 endpoints (head to a ring entry's scan input), met at ss
       and tt
   * - clocks
     - open, 13 of 16
     - port skew 0.584 ns at ss (16 of 680), clock-pin slew up to 839 ps at
       tt on 592 of 14,471 pins, the lane timers' gated registers
   * - electrical
     - open, 9 of 19
     - 39 slew pins at ss (worst 3.30 ns), 6 at tt, 1 at ff; 6 capacitance
       pins at ss

.. code-block:: text

   SIGNOFF FAIL sdt (not signed off): 22 passed; failed: routing, lvs; open: antenna, drc, slack,
        clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

Against signoff-5 (the old netlist), setup at ss improves from -3.91 ns to
-2.48 ns and utilization from 43.6% to 44.8%, inside the plan's window; the
routing, LVS and DRC faults and the clock-pin slew at tt are new. Project
checks: floorplan, fourstate, scan (8 chains, 14,471 flops), utilization
(44.83%), holdshare (2.35%), clock-slew and B-stepping misses (902 against
2,629) pass; clocks fails on u_context2's clk0 (-0.782 ns at ss) and
u_config's clk0 (+0.506 ns), against a 0.5 ns budget. signoff/pending now
holds these rows.
