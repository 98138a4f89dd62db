Third route (stopped)
=====================

Two route stages ran on place-7's tree (runs/place-7.rst), from the build
folder of the clean ``make signoff`` run of commit 14693ae at seven threads,
in a checkout of b4f84d1 (run records only since 14693ae). Neither finished.

* The stage as committed, with repair at global route, was stopped after
  36 minutes in ``repair_design``: route-2 had needed about 90 minutes to
  reach hold repair and then over two hours in it, and the global route of
  this tree read hold misses at both corners again (runs/route-probes.rst).
* route-3 ran the stage with ``GLOBAL_REPAIR=0`` (``make signoff THREADS=7
  GLOBAL_REPAIR=0``), to reach a routed database and the whole sign-off run
  first and repair afterwards. It was stopped in its twelfth router pass,
  two hours and ten minutes in, once the probes had found the cause of the
  timing gap and route-4 had started on the fixed tree.

Global route and antennas
-------------------------

Overflow 5,801 after fifteen rounds (runs/route-probes.rst has the layer
table). Antenna repair at global route:

.. code-block:: text

   Found 2607 antenna violations.   Inserted 5542 diodes.
   Found 408 antenna violations.    Inserted 1146 diodes.
   Found 95 antenna violations.     Inserted 474 diodes.
   Found 39 antenna violations.     Inserted 291 diodes.
   Found 26 antenna violations.     Inserted 219 diodes.
   [WARNING GRT-0243] Unable to repair antennas on net with diodes.

Timing at global route, before any repair:

.. code-block:: text

   ss_100C_1v60  setup wns -7.701 ns  tns -27930.484 ns   hold wns -1.651 ns  tns  -364.750 ns
   ff_n40C_1v95  setup wns  2.044 ns  tns      0.000 ns   hold wns -1.256 ns  tns -1849.716 ns

Detailed route
--------------

.. list-table::
   :header-rows: 1

   * - pass
     - violations after it
     - elapsed
   * - 0
     - 88,282
     - 9 min 23 s
   * - 1
     - 39,233
     - 8 min 0 s
   * - 2
     - 36,627
     - 7 min 41 s
   * - 3
     - 8,158
     - 6 min 23 s
   * - 4 to 7
     - 3,580, 2,932, 2,730, 2,612
     - 2 min 54 s, 2 min 57 s, 1 min 57 s, 1 min 3 s
   * - 8 to 11
     - 2,423, 2,223, 2,074, 1,836
     - 5 min 44 s, 13 min 14 s, 4 min 22 s, 20 min 44 s
   * - 12
     - 1,649 at 70% of the pass
     - over 25 min when stopped

The router took the layout from 88,282 to under 3,000 violations in five
passes, then cleared about a tenth of the rest each pass at a growing cost.
The leftover violations sit where the global route overflowed. After twelve
passes the stage would have repaired antennas once more and run up to twelve
passes again, about two more hours, so commit f8ffe1a bounds that round to
three passes and splits the stage in two, global route with its repair
(``groute``) and detailed route (``route``), each with its own database.

The figures above come from the stage's log and reports. The old stage wrote
its routed database only at its end, so route-3 left none.
