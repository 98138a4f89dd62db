First route
===========

The first route takes the clock tree of place-5 through the route stage of
commit 27b81fe, with its repair and antenna steps left out and the router
held to its first two passes (``ROUTE_PASSES=1 ANTENNA_ITERATIONS=0
SETUP_MOVES=0 GLOBAL_REPAIR=0``), then fill, GDS and the hand-off views.
The stage took 2,490 s at seven threads, of which the router took 1,952 s.
The route stage was started three times on the same tree with more of its
steps and stopped. Twice, with antenna repair at global route, one round
(6,211 diodes, 3,873 nets rerouted) ran for over 20 minutes; once, without
it, the incremental global route after the setup and hold repair ran for
over 35 minutes. None would have reached sign-off within the session.

.. list-table::
   :header-rows: 1

   * - figure
     - route-1
   * - global route overflow, five rounds
     - 65,169 (met1 25,862, met2 13,133, met3 19,244, met4 6,930)
   * - router violations after two passes (router's count)
     - 168,094 (243,576 after the first)
   * - antenna violations
     - 2,362 nets, 3,994 pins
   * - wire length
     - 10.89 m (met1 3.23, met2 3.17, met3 3.11, met4 1.38)
   * - setup WNS at ss, extracted, flow constraints
     - -14.35 ns (TNS -81,544 ns), ``u_edge.g_lane[22].u_timer.count[9]``
   * - hold WNS, extracted, flow constraints
     - -1.240 ns at ss, -0.476 ns at ff
   * - reset recovery at ss
     - -2.43 ns (``u_engine.field_data``)
   * - utilization (cells, taps and macros, no fill)
     - 42.9%
   * - B-stepping misses
     - 366 endpoints under 60 ps of hold, 6,322 nets over 0.8 ns

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 243576.
   [INFO DRT-0195] Start 1st optimization iteration.
   [INFO DRT-0199]   Number of violations = 168094.
   [INFO ANT-0002] Found 2362 net violations.
   [INFO ANT-0001] Found 3994 pin violations.

The route stage's summary reads 21,386 router violations, because it counts
the markers in the router's report, which holds at most 10,000 of each kind
(shorts and metal spacing both stop there). The router's own count above is
the figure to use.

Hold fails because the repair at global route was left out: the tree
stage's hold repair saw placement parasitics, and the routed detours add
delay on the launch side of some paths and remove it from others. Setup at ss
is set by the same lane timer loops as at placement, now with the detours
of an overflowing route. The layout is not a candidate for sign-off; it
exists so that the whole sign-off run and the project's checks see every
file that they need.

The netlist of this run carries a flow defect: the clock port's buffer on
clk_acq has an undriven input and the port drives the tree root directly,
because the tree stage renamed the port's net after insert_buffer had
already kept the port's name on it. Commit 1d6ac96 fixes the tree stage;
this database keeps the defect.
