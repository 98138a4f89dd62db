Fifth whole sign-off run: clean rebuild of commit 217e312
=========================================================

signoff-5 is ``make signoff THREADS=5 SIGNOFF_ARGS=--record`` in a new
checkout of commit 217e312 with an empty build folder: synthesis, floorplan,
power grid, placement, tree, global route with its repair, detailed route,
GDS, hand-off views, the whole sign-off run and every project check. It took
191 minutes: place 35 min, tree 21 min, global route 54 min, detailed route
43 min, GDS and hand-off views 3 min, the sign-off run 25 min and the project
checks 7 min.

Every stage reproduced its earlier run: the placed database's reports match
place-8, the global route's match route-5 (setup -2.764 ns at ss after
repair, overflow 337), the route summary matches route-5b (0 router
violations, 40 antenna nets, setup -3.913 ns and TNS -990.824 ns at ss), and
``--record`` wrote a runs/signoff.csv identical to signoff-4's.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure or cause
   * - 24 checks, routing and lvs among them
     - pass
     - routing and LVS find no fault, as in signoff-4
   * - drc
     - open
     - 1 marker (npc.2)
   * - antenna
     - open
     - 40 nets over the ratio
   * - slack
     - open, 44 of 45 items pass
     - setup -3.913 ns at ss in func mode; tt +2.704 ns, ff +3.701 ns; hold
       +0.011 ns worst (ff), met in both modes at every corner
   * - clocks
     - open, 13 of 16
     - port skew and clock-pin slew as in signoff-4
   * - electrical
     - open, 11 of 19
     - slew and capacitance misses as in signoff-4

.. code-block:: text

   SIGNOFF OPEN sdt (not signed off): 24 passed; open: antenna, drc, slack, clocks, electrical;
        not applicable: frozen, rebuilt, levels, faults, record

Project checks: floorplan fails on utilization alone (43.6% routed, window
44 to 48%) and clocks on u_config's clk0 alone (+0.590 ns at ss, budget
0.5 ns); fourstate, scan (8 chains, 12,713 flops), utilization (43.60%),
holdshare (2.50%), clock-slew and B-stepping misses (721 against 2,433)
pass. ``make signoff`` therefore ends with two failures, which stand in
signoff/pending.
