Fifth route
===========

route-5 is the route of place-8 (runs/place-8.rst), the netlist of commit
303def3 with its per-lane profile copies: ``make signoff THREADS=5
SIGNOFF_ARGS=--record`` in a checkout of commit 53af396, which continued
place-8's build folder with the committed defaults (repair at global route,
twelve router passes, an antenna round of three). Stage times: global route
with antenna repair and repair 3,207 s, detailed route 2,885 s, finish and
GDS under a minute.

Global route and repair
-----------------------

.. code-block:: text

   Total          2760776        877271           31.78%             5 /  8 / 337
   Total wirelength: 7811766 um
   Global routing runtime = 00:01:59

   antenna repair: 1,451 violations, 3,697 diodes in the first round, 25 left after five

.. list-table::
   :header-rows: 1

   * - with the global route's parasitics
     - setup at ss (TNS)
     - hold at ss / ff
   * - before repair
     - -4.660 ns (-912.6 ns)
     - -0.505 / -0.200 ns
   * - after repair
     - -2.764 ns (-630.3 ns)
     - +0.070 / +0.055 ns

``repair_design`` resized 1,326 cells and inserted 337 buffers on 268 nets
(20 minutes). Setup repair stopped at -2.50 ns after 1,224 moves on the word
queue's clock-gate enables. Hold repair found 889 endpoints under the 60 ps
margin and closed them with 38 buffers and resizing.

Detailed route
--------------

.. list-table::
   :header-rows: 1

   * - router run
     - violations after each pass
     - elapsed per pass
   * - first
     - 52,125, 19,895, 17,978, 2,044, 166, 25, 14, 14, 0
     - 7 min 12 s, 7 min 54 s, 7 min 39 s, 4 min 57 s, 1 min 5 s, 31 s,
       2 s, 1 s, 30 s
   * - after antenna repair, three passes
     - 14,345, 2,608, 2,044, 197
     - 2 min 32 s, 2 min 15 s, 1 min 3 s, 1 min 10 s

The router cleared the layout completely in nine passes. The checker then
found 306 nets and 364 pins over the antenna rules; the repair put in 1,567
diodes over five rounds (the tool warns that a repair on detailed routes
should run one round), and the three passes that follow left 197 violations
and 33 antenna nets. As on route-4, the round after detailed routing undoes
more than it mends when its passes are bounded.

.. code-block:: text

   global route overflow 337
   router violations 197
   antenna violations 33
   ss_100C_1v60 setup wns -3.944 ns, tns -1002.335 ns, hold wns 0.143 ns
   ff_n40C_1v95 setup wns 3.695 ns, tns 0.000 ns, hold wns 0.007 ns
   B-stepping misses: 3 endpoints under 20 ps of hold slack (under 60 ps without the 40 ps uncertainty), 723 nets over 0.8 ns of transition

Hold is met at both corners on the routed wires, and the B stepping's count
falls from 2,694 (route-4) to 726. The worst setup endpoints are the word
queue's clock-gate enables (``u_edge.u_queue.g_ring[1].g_slice[3].u_gate``,
-3.94 ns): the enable is formed from every lane's activity in the cycle of
the capture and must reach a gate whose clock is taken about 2 ns ahead of
the registers' mean, so the fix is in the RTL (an enable known a cycle
earlier) rather than in repair.

.. image:: route-5.png

route-5b
--------

route-5b repeated the route stage alone from route-5's global route database
(same inputs, five threads, a checkout of 2745056 with the change below not
yet committed): one antenna repair round after the first router run instead
of five, and up to twelve passes after it (``ANTENNA_ROUTE_PASSES=12``).

.. code-block:: text

   first router run      52,125 ... 14, 14, 0            (as route-5)
   antenna repair        306 nets, 933 diodes in one round
   after the repair      13,755, 2,365, 1,882, 126, 16, 4, 4, 0   (7 min 40 s)

   global route overflow 337
   router violations 0
   antenna violations 40
   ss_100C_1v60 setup wns -3.913 ns, tns -990.824 ns, hold wns 0.139 ns
   ff_n40C_1v95 setup wns 3.701 ns, tns 0.000 ns, hold wns 0.011 ns

Commit 83dfb2e makes this the route stage's default. The 40 nets over the
antenna rule are left for a repair at global route with some margin. No
sign-off run has judged route-5b.
