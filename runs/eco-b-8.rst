B-stepping ECO eco-b-8 on route-21 and its sign-off run signoff-b-7
=====================================================================

eco-b-8 is ``make eco-gds THREADS=14 ECO_THREADS=12`` on route-21 (the
build folder of signoff-21, the RTL of a600567), with the stage script of
8ecddde (``eco/b_stepping.tcl``). The A stages were up to date, so only the
ECO and its stream ran. Against eco-b-7 (runs/eco-b-7.rst, stage script of
fa9e239, on route-18) the stage differs in two ways:

- Every slew buffer is chosen against its driver's drive budget from the ss
  Liberty: the load at which the driver's output reaches the stage's target
  of 0.72 ns at its present input transition, and at most 90% of its
  max_capacitance. Where the planned buffers exceed that, the largest
  buffer that fits stands beside the driver and the net is split from there.
- After the closing round, up to two timing steps size for setup on the
  extracted wires of the last route, repair what is left, and route and
  extract again, so that the stage ends on routed slack. In this run no
  timing step was due.

Its sign-off run is signoff-b-7, ``make signoff-run-b THREADS=13
SIGNOFF_ARGS=--record``, with ``make check-holdshare-b`` before it and the
project checks of the A stepping run on the B database beside it.

.. image:: eco-b-8.png

The picture is the stage's own (build/sdt_b/reports/final.png): the B
database with the power grid hidden.

Stage
-----

eco-b-8 took 9,995 s, and the stream 39 s. From the stage's log and file
times:

.. list-table::
   :header-rows: 1

   * - step
     - what it found and did
     - minutes
   * - load, round 1 (every net routed)
     - 475 nets over 0.8 ns on route-21; 1,154 drivers resized, of which
       620 would have moved and were put back; 313 nets left for buffers;
       no net over a capacitance limit; 6 hold buffers; 10 cells sized and
       3 pin swaps for setup; 76,907 wires taken off; router 0 violations
       after its passes
     - 45
   * - round 2 (changed nets)
     - 88 signal nets over 0.8 ns, 12 over a capacitance limit, hold
       +0.019 ns, setup -1.594 ns (func, ss) by round 1's extraction; 232
       resized, 129 put back, 48 nets left for buffers, 10 nets over a
       capacitance limit split, 3 hold buffers, 25 sized for setup; 535
       wires taken off
     - 23
   * - antenna passes (ratio margins 10, 20, 20, 20%)
     - by round 2's extraction no signal net over 0.8 ns or a capacitance
       limit, hold +0.019 ns, setup +0.076 ns, so no third round; 163, 15,
       14 and 1 nets over the ratio; 735, 573, 74 and 12 diodes
     - 60
   * - closing round (changed nets)
     - 1 net over 0.8 ns after the diodes, hold +0.021 ns, setup +0.049
       ns; 47 resized, 22 put back, 4 nets left for buffers, 1 hold
       buffer, 1 sized for setup; 132 wires taken off
     - 20
   * - closing antenna passes
     - 3 nets over the ratio, 4 diodes; then none
     - 14
   * - fill, database, netlist, report
     - no signal net over 0.8 ns or a capacitance limit, hold +0.021 ns,
       setup +0.053 ns: no timing step due
     - 4

The stage's report (build/sdt_b/reports/eco_report.txt): 2,780 instances
added (1,398 diodes, 729 buf_2, 64 buf_4, 8 buf_6, 533 buf_8, 1 buf_12, 37
buf_16, 10 dlygate4sd3_1), 639 resized, 31 moved (farthest 6.15 um), no
macro and no clock cell moved or resized. In the sign-off's formula (diodes
left out) that is 1,382 added, 639 resized and 31 moved: 2.50% of 81,988.
No driver is loaded over its drive budget by the buffers put on its net.
Hold share 2.33%. By the stage's own extraction at the end: no signal net
over 0.8 ns or a capacitance limit, hold +0.021 ns (flow constraints, ff),
setup +0.053 ns and TNS 0 at ss in functional mode (A: +0.061 ns).

Round 1 and the global route
----------------------------

Round 1 left 88 nets over 0.8 ns and setup at -1.594 ns by its own
extraction, where its repair had ended at -0.152 ns (flow constraints)
before the route. The worst path, u_edge.u_queue.g_read[43].slot[3] to
u_merge.last_event, runs through eco_slew_66111323, a buf_2 that round 1
put beside a nand3_2, at 1.466 ns into 0.260 pF. Round 2's capacitance scan
lists ten nets over a limit, each driven by a buf_2 that round 1 put beside
the original driver (limit 0.199 pF, loads 0.20 to 0.43 pF). A session on
round 1's database and extraction read two of these nets:
eco_slew_net_75811419 and eco_slew_net_30410965 each reach four loads
within a box about 110 um wide, and their routed capacitance is 0.428 and
0.35 pF; the first one's loads had 0.042 pF of net on route-21, which a
buf_2 drives well within the target. The guide of that net runs from x =
552 um to 1,152 um and up to y = 1,511 um, some 2 mm round its pins. Of the
1,128 nets named eco_slew_net* or hold* in round 1's extraction, 237 came
out over 0.094 pF (what a buf_2 drives within the target) and 39 over 0.2
pF. Routed alone in a session on route-21 (the same buffer beside the same
driver, the same incremental global route), that net's guide stays within
its pins' box. So the detours come from round 1's incremental global route
of all its new and changed nets at once in the crowded rows round the
merger, not from the buffers' sizes or budgets. Round 2 found those nets in
the extraction, put a larger buffer beside each overloaded buf_2, routed
the 535 changed nets, and left no net over a limit; setup came back to
+0.076 ns. The stage does not look for such detours itself: a net that one
leaves slow or overloaded is found only by the next round's scan, as here.

Sign-off
--------

signoff-b-7 (``make signoff-run-b THREADS=13 SIGNOFF_ARGS=--record``, about 56
minutes, beside the project checks at two threads) ended ``SIGNOFF FAIL sdt_b
(not signed off): 28 passed; failed: slack, electrical``. Each of the two
failed on one item only, its pending row: "nothing fails under the pending
row sdt_b:slack (sdt_b:electrical): remove the row"; every timing and
electrical item passed. The rows sdt_b:slack and sdt_b:electrical, which
stated eco-b-7's misses, are removed, and the whole B configuration runs
again on the same database as signoff-b-8 (below).

.. list-table::
   :header-rows: 1

   * - figure
     - eco-b-7, signoff-b-6 (on route-18)
     - eco-b-8, signoff-b-7 (on route-21)
   * - instances touched, sign-off's goal (at most 3%)
     - 2.57% (1,471 added, 639 resized, 17 moved)
     - 2.50% (1,382 added, 639 resized, 31 moved)
   * - farthest move (at most 10 um, the stage's report)
     - 8.16 um
     - 6.15 um
   * - setup at ss, func
     - -0.048 ns, 3 endpoints, -0.117 ns in all
     - +0.053 ns (u_merge.g_sample[0].bits[3] to
       u_merge.g_sample[4].bits[0]); A on route-21: +0.061 ns
   * - hold with 60 ps at ss, tt, ff (both modes)
     - +209, +39, +5 ps
     - +267, +57, +21 ps (worst u_edge.g_lane[16].u_timer.position[0] to
       u_edge.u_queue.g_ring[3].entry[764] at ff)
   * - pins over 0.8 ns
     - 84 at ss, 10 at tt, 2 at ff; worst _90744_/Y 2.629 ns at ss
     - none at any corner in either mode; worst _73386_/A 0.793 ns at ss
   * - pins over a capacitance limit
     - 4 at ss (worst _90744_/Y 20.84 fF against 10.08 fF)
     - none; worst u_engine.u_context2.u_macro/dout1[17] 21.99 fF against
       27.56 fF at ss
   * - antenna nets
     - none
     - none
   * - port skew at ss (func), clock-pin slew at tt
     - not read
     - 0.325 ns (0 of 679 over), 116 ps
   * - frozen clock tree, ports, logic, pins, pin order, outline
     - unchanged
     - unchanged (0 changes each)
   * - equivalence with the A netlist, routing, DRC, LVS, IR, power
     - pass
     - pass; IR 0.54% (estimate), power 113.7 mW (estimate)
   * - hold-buffer share (project check)
     - 2.50%
     - 2.33% (2,296 hold buffers, 22,908 of 981,961 um2)

Each figure of signoff-b-6 that the B stepping must meet is met on
signoff-b-7, and each check that passed there passes here.

signoff-b-8 is ``make signoff-run-b THREADS=14 SIGNOFF_ARGS=--record`` on
the same database with the two rows removed, 3,402 s: ``SIGNOFF PASS sdt_b:
30 passed; not applicable: rebuilt, levels, faults, record``. Its figures
are signoff-b-7's (setup +0.053468 ns, hold +0.020847 ns, instances touched
2.5028%, cell area 981,961 um2, power 113.67 mW), and ``--record`` wrote
them to runs/signoff.csv. The power and IR
figures rest on the SRAMs' typical-only Liberty and are estimates.

Project checks on the B database
--------------------------------

``make check-holdshare-b THREADS=2`` passes with 2.33%. The A stepping's
project checks, each run as ``make check-NAME THREADS=2
CHECKS=build/sdt_b/checks CHECK_ODB=build/sdt_b/final.odb
CHECK_NETLIST=build/sdt_b/final.v`` beside signoff-b-7, all pass on the B
database:

- floorplan: outline, macro corridor and gap, layers, power sources and the
  eight scan chains as planned.
- fourstate: 0 unknown control outputs in 10,140 samples after reset on the
  B netlist.
- scan: 8 chains, 14,788 flops, flush and random streams out after exactly
  each chain's length on the B netlist.
- utilization: 45.58% of the core (limit 47.0%).
- holdshare: 2.33%.
- clocks: 0 of 42 SRAM clock pin arrivals over 0.5 ns at three corners,
  worst u_engine.u_context3.u_macro/clk0 +0.353 ns from the clk_acq mean at
  ss.
- eco-misses: 0 nets over 0.8 ns and 0 endpoints under 0.02 ns of hold
  slack with the base uncertainty.
