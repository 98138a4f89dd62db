Fourth route
============

route-4 is the first routed database on the new floorplan: the netlist and
placement of place-7 (RTL of commit 14693ae) with the tree stage of commit
437aef9, routed by the split route stages of commit f8ffe1a. It ran as
``make signoff THREADS=7 GLOBAL_REPAIR=0 ROUTE_PASSES=6 SIGNOFF_ARGS=--record``
in a checkout of f8ffe1a whose build folder held place-7's stages up to the
placement and the tree that 437aef9's stage had built on it (f8ffe1a leaves
that stage unchanged), so that a routed database and a whole sign-off run
were reached within the session: no repair at global route, six router passes, then one
antenna round with three more. Stage times: tree 725 s, global route with
antenna repair 863 s, detailed route 3,651 s, finish 13 s, GDS 16 s.

Global route and antennas
-------------------------

Overflow 5,953 after fifteen rounds, as in the probe cts-8
(runs/route-probes.rst). Before any repair, with the global route's
parasitics:

.. code-block:: text

   ss_100C_1v60  setup wns -9.814 ns  tns -2837.199 ns   hold wns -2.029 ns  tns -12.476 ns
   ff_n40C_1v95  setup wns  0.438 ns  tns     0.000 ns   hold wns -1.589 ns  tns -30.084 ns

Detailed route
--------------

.. list-table::
   :header-rows: 1

   * - router run
     - violations after each pass
     - elapsed per pass
   * - first, six passes
     - 87,722, 39,673, 35,549, 8,423, 3,799, 3,144, 3,003
     - 10 min 18 s, 7 min 20 s, 7 min 59 s, 6 min 28 s, 3 min 2 s,
       2 min 3 s, 1 min 29 s
   * - after antenna repair, three passes
     - 42,667, 16,631, 15,059, 8,581
     - 3 min 26 s, 1 min 55 s, 1 min 27 s, 4 min 37 s

After the first run the checker found 406 nets and 523 pins over the antenna
rules. The repair's five rounds put in 1,660 diodes (the tool warns that a
repair on detailed routes should run one round, GRT-0121), and the router
then had to redo much of the layout: its three passes ended at 8,581
violations against 3,003 before the repair. The antenna round after detailed
routing is therefore a cost, not a cleanup, on a layout that still overflows.

.. code-block:: text

   global route overflow 5953
   router violations 8581
   antenna violations 60
   ss_100C_1v60 setup wns -14.721 ns, tns -6065.389 ns, hold wns -3.498 ns
   ff_n40C_1v95 setup wns 1.826 ns, tns 0.000 ns, hold wns -1.308 ns
   B-stepping misses: 452 endpoints under 20 ps of hold slack (under 60 ps without the 40 ps uncertainty), 2515 nets over 0.8 ns of transition

The worst setup path ends at lane 7's timer (``position[3]``, -14.72 ns at
ss), and the worst hold path at lane 25's count register (``count[15]`` scan
input, -3.50 ns at ss), whose clock arrives late through the overflowing west
region. Both are in the netlist that commit 303def3 replaced, whose profile
broadcast was the main routing load (runs/place-8.rst).

.. image:: route-4.png
