Route-13: read-slot copies per 16 bits and kept prefixes
========================================================

route-13 is ``make place`` and ``make route`` at seven threads from an
empty build folder on commit 140a40b, beside route-12: the RTL of da76cd4
(a read-slot copy for every 16 bits of the ring's mux, the load's sample
prefix kept step by step) and of 140a40b (the merger's 64-slot request
prefix kept step by step), with the SRAM output buffers of abefaa4 in the
global route stage. Its placement is place-21. It was stopped after the
route stage; no sign-off run was made on it. Stage times: global placement
141 s, place 2,923 s, tree 625 s, global route with repair 600 s.

.. list-table::
   :header-rows: 1

   * - figure
     - route-12 (092b4d9)
     - route-13 (140a40b)
   * - cells after synthesis
     - 61,368
     - 63,123
   * - setup WNS / TNS at ss on the placement's global route (ideal clocks)
     - -1.783 / -121.6 ns
     - -1.526 / -150.8 ns
   * - hold buffers after the tree stage
     - 982 (1.10% of cell area)
     - 2,118 (2.28%)
   * - global route after its repair: setup WNS / TNS at ss, overflow
     - -0.607 / -123.1 ns, 82
     - -0.716 / -6.6 ns, none
   * - SRAM pins buffered at global route
     - 186 inputs
     - 186 inputs, 45 outputs
   * - route stage's summary at ss: setup WNS / TNS
     - -0.299 / -4.45 ns
     - -0.771 / -3.51 ns
   * - hold at ss, tt, ff (route stage)
     - +0.142, +0.104, +0.059 ns
     - +0.283, +0.109, +0.048 ns
   * - B-stepping misses (route stage's count)
     - 481 nets over 0.8 ns
     - 515 nets over 0.8 ns

Every endpoint that fails on route-13 is u_merge.m1_point. A probe of the
routed database with the route stage's ss extraction and the func
constraints grouped the worst paths by start and end:

.. code-block:: text

   start -> end                                         worst (ns)  count
   u_merge.current_sample -> u_merge.m1_point              -0.771       6
   u_merge.current_sample -> u_merge.m1_lane               -0.195       2
   u_edge.word_valid -> ring slice gate enables            -0.098       4
   u_engine.e3_context -> u_microcode1 addr0               -0.063       5
   u_edge.u_queue.g_read.slot -> u_merge.last_event        +0.053       1
   u_edge.u_queue.g_read.slot -> u_merge.current_sample    +0.065       4
   u_merge.current_sample -> u_merge.current_sample        +0.201       1

The same probe on route-12 puts the loop from current_sample back to itself
at -0.299 ns and m1_point at -0.265 ns. The kept 64-slot prefix thus took
the loop off the list but made the winner's timer point, which reads the
whole prefix and then a 32-way select, 0.5 ns slower. The read-slot copies
and the load's kept prefix brought every head-load path above zero.

Commit ba6e15b takes the winner's slot and timer point from four groups of
16 slots, each with a kept prefix of four steps, and keeps the 64-slot
prefix for the mask of later slots only. An equivalence proof of the merger
against 140a40b (Yosys equiv_make, equiv_simple -seq 2 and equiv_induct,
after async2sync) proved all 2,308 compared signals.
