Fourth placement
================

The fourth run keeps the RTL of place-3 (commit eb74f46, 24 comparators,
56,974 cells) and changes the flow at commit 0716a04. Global placement now
weighs routing demand (``-routability_driven``) and is its own stage, the
wire capacitances are 1.4 times the earlier estimates (the extracted
figures of a routed trial), and the place stage repairs setup after
repair_design.

.. list-table::
   :header-rows: 1

   * - figure
     - place-3
     - place-4
   * - cell area added by routing demand in global placement
     - none
     - +40% (+53.8% with padding)
   * - wire length after legalization (HPWL)
     - 6.37 m
     - 9.21 m
   * - buffers from repair_design
     - 4,199
     - 9,294 (+9.4% area)
   * - setup WNS at ss, placement parasitics, after repair
     - -5.60 ns
     - -5.99 ns (higher wire capacitance)
   * - setup WNS at ss, global-route parasitics
     - -16.08 ns
     - -12.78 ns
   * - hold WNS at ff
     - +0.063 ns
     - +0.066 ns
   * - global route overflow
     - 70,542
     - 46,457
   * - routing usage, met1 to met4
     - 50.4%
     - 66.9%
   * - utilization after placement
     - 40%
     - 42%
   * - place stage time
     - 3,740 s
     - 6,736 s

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            722906        531339           73.50%             8 /  2 / 18132
   met2            792124        600056           75.75%             2 /  6 / 11543
   met3            817921        505857           61.85%             7 /  2 / 11619
   met4            555470        293723           52.88%             2 /  4 / 5163
   Total          2888421       1930975           66.85%            19 / 14 / 46457

   Iter | Removed | Resized | Inserted | Cloned | Pin | Area  |   WNS  |   StTNS |   EnTNS | Viol | Worst
   final|       8 |    2212 |      278 |      0 | 101 | +0.3% | -5.990 | -6474.7 | -7212.4 | 3344 | u_edge.g_lane\[4\].u_timer.count\[5\]

Routing demand cut the overflow by a third but did not remove it, and it
spread the front end over the whole channel. The flops of one lane timer lie
up to 2.0 mm apart (lane 9 from x = 450 to 2,427 um), against 0.5 to
1.3 mm in place-3, and the queue's ring entries run from x = 12 to 3,283 um.
Wire length rose by 45%, so usage rose while overflow fell. Setup repair
at placement made 3,500 moves without changing WNS: the worst paths are the
lane timers' count loops, whose nets cross the channel, and no sizing or
buffering shortens them.

The cause is the front end's structure on a flat netlist. Every lane timer
writes into every ring entry of the 1,020-bit queue, the merger reads the
whole head entry, and the 256 bits of the timing profiles reach all 32
lanes, so nothing ties a lane's cells to one place. A timing-driven global
placement on the netlist of place-5 (one net reweighting at 40% overflow)
gave the same placement to the micrometre.

Next: keep the front end's hierarchy through synthesis and place the lane
timers, the queue and the merger in regions of the west region and the
channel by data flow, and route the placement with the fewest overflows
only once the regions hold.
