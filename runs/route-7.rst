Seventh routed database: the frozen RTL with the configuration macro moved
==========================================================================

route-7 is the route stage of the whole run on place-12 (runs/place-12.rst):
``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from an empty build folder
on the content of commit 5d0ad1b, the RTL of ef08d6a. The route stage took
2,487 s, with two antenna rounds after the main route (commit 61dffd7).

.. image:: route-7.png

.. list-table::
   :header-rows: 1

   * - figure
     - route-6 (cfd17af, macro in the middle of the west region)
     - route-7 (ef08d6a, macro at its east end)
   * - global route overflow after the tree
     - 899
     - 565
   * - router violations after the last pass
     - 357 (twelve passes)
     - 0: the main route clean after 10 passes, the antenna rounds' routes
       after 6 and 5
   * - antenna nets after the rounds (check_antennas)
     - 38 after one round
     - 362 after the main route, 28 after the first round (932 diodes),
       8 after the second (130 diodes)
   * - wire, vias
     - not recorded
     - 7.54 m, 778,417
   * - setup at ss, route stage's extraction
     - -2.48 ns (TNS -906 ns)
     - -0.857 ns (TNS -584 ns), u_merge.m1_levels, the merger's search
   * - hold at ss / ff
     - +0.141 / -0.009 ns
     - -0.018 / -0.088 ns, scan inputs of the lane timers' control
       registers
   * - utilization (cells, taps and macros over the core)
     - 44.8%
     - 44.5%
   * - B-stepping misses (endpoints under 60 ps of hold, nets over 0.8 ns)
     - 11 endpoints, 896 nets
     - 36 endpoints, 924 nets

Diagnosis: with the configuration macro out of the front end's logic the
detailed route is clean, for the first time on the decoded head's RTL, and
the second antenna round leaves 8 nets of 362. Setup at ss misses by
0.86 ns on the merger's search into m1_levels, and hold at ff by up to 88 ps
on scan inputs of the lane timers' control registers, chain neighbours whose
hold buffers from the repair at global route (+0.031 ns there) did not hold
once the cells were legalised and the nets routed; nothing repairs timing
after the route stage on the way to the GDS.
