Second route (unfinished)
=========================

route-2 is the route stage of the clean ``make signoff`` run whose placement
and clock tree are place-6 (runs/place-6.rst): the checkout of commit ffb0a03
at eight threads, stage by stage from an empty build folder (the synthesis,
floorplan, power grid and global placement were run at 1aacd96, the place
stage at 64965a5 and the tree at 99bb3b7, and each later commit left those
stages' inputs unchanged). It runs the whole route stage: global route,
antenna repair, repair at global route with a 35% slew margin and a 60 ps
hold margin, then up to twelve router passes. It had not finished when this
record was written; the figures below are the stage's own, from its log and
reports.

The route stage of the earlier commits stopped twice in the antenna repair's
reroute, single-threaded for over 20 minutes (here, and on place-5 before
route-1), because the repair's reroute and the later incremental global route
were not allowed to leave the overflow that the first global route had left.
Commit ffb0a03 gives both ``-allow_congestion`` and the global route fifteen
rounds instead of five; the stage was restarted on it.

Global route and antennas
-------------------------

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            693633        316110           45.57%             2 /  1 / 378
   met2            758513        367161           48.41%             1 /  3 / 351
   met3            784541        322138           41.06%             2 /  1 / 796
   met4            532136        180091           33.84%             1 /  3 / 242
   Global routing runtime = 00:06:48

   antenna repair: 2,126 violations, then 278, 76, 38 and 21 after five rounds;
   580 + 39 + 3 + 3 jumpers and 4,864 + 947 + 465 + 289 + 181 diodes

Timing at global route
----------------------

Before repair, with the global route's parasitics and the tree propagated:

.. code-block:: text

   ss_100C_1v60  setup wns -7.821 ns  tns -23473.623 ns   hold wns -2.532 ns  tns -4547.308 ns
   ff_n40C_1v95  setup wns  3.841 ns  tns      0.000 ns   hold wns -1.378 ns  tns -3484.374 ns

repair_design then resized 1,816 cells and inserted 483 buffers against
2,059 slew and 41 capacitance misses. Setup repair stopped after 1,270 of its
3,000 moves with no gain, at -4.647 ns (TNS -5,062 ns, 13,927 endpoints), led
by the merger's search (``u_merge.m1_point``, ``m1_lane``, ``slot_after``).
Hold repair found 5,703 endpoints; the worst, the word queue's ring entry 1
(``u_edge.u_queue.g_ring[1].entry[789]``, -1.888 ns), is clocked through the
gate of all 1,020 bits of that entry, whose subtree the global route made
about 3.5 ns later than the tree stage had estimated.

When this record was written, hold repair had run about 4,300 iterations in
2 hours and added 1.2% of area; the worst hold slack read -1.704 ns and the
total -364 ns, both at ss. Detailed routing had not started. Commit 14693ae
slices those gates (runs/place-7.rst), after which the tree stage's hold
repair leaves no miss.
