B-stepping ECO eco-b-7 on route-18 and its sign-off run signoff-b-6
===================================================================

eco-b-7 is ``make eco-gds THREADS=10 ECO_THREADS=14`` on route-18 (the
build folder of signoff-18, the RTL of a600567), with the stage script of
fa9e239. Against eco-b-6 (runs/eco-b-6.rst) the stage changed in four ways:

- A slew driver whose larger size the legaliser would move is put back in
  its old size and place, and its net gets a buffer instead: a cell that is
  resized and moved counts twice in the sign-off's goal, a buffer once.
- The first round routes every net again; the later rounds take off only
  the wires of the nets on new, resized or moved cells, in the session whose
  router laid every wire, as the antenna passes did before.
- Setup is repaired by sizes to a margin of 0.05 ns after the round's
  buffers, where eco-b-6 sized before them with no margin.
- A closing round follows the antenna passes when a signal net is over
  0.8 ns or a slack misses, with its own antenna passes.

Its sign-off run is signoff-b-6, ``make signoff-run-b THREADS=13
SIGNOFF_ARGS=--record``, with ``make check-holdshare-b`` beside it.

Stage
-----

eco-b-7 took 9,820 s (eco-b-6: 19,001 s at ten threads). From the stage's
log and file times:

.. list-table::
   :header-rows: 1

   * - step
     - what it found and did
     - minutes
   * - load, round 1 (every net routed)
     - 490 nets over 0.8 ns on route-18; 1,151 drivers resized, of which
       629 would have moved and were put back; 289 nets left for buffers;
       2 nets over a capacitance limit; 12 hold buffers; 6 cells sized for
       setup; 77,555 wires taken off; router 0 violations after its passes
     - 38
   * - round 2 (changed nets)
     - 63 signal nets over 0.8 ns, hold -0.012 ns, setup -0.031 ns (func,
       ss) by round 1's extraction; 201 resized, 133 put back, 55 nets
       left for buffers, 4 hold buffers, 5 sized for setup; 446 wires taken
       off
     - 19
   * - round 3 (changed nets)
     - 40 nets, hold -0.017 ns, setup -0.062 ns; 73 resized, 60 put back,
       2 nets left for buffers, 3 hold buffers, 11 sized for setup; 144
       wires taken off
     - 16
   * - antenna passes (ratio margins 10, 20, 20, 20%)
     - 160, 15, 16 and 3 nets over the ratio; 705, 681, 113 and 11 diodes
     - 56
   * - closing round (changed nets)
     - 45 nets, hold +0.008 ns, setup -0.045 ns; 87 resized, 71 put back,
       5 nets left for buffers, 3 hold buffers, 5 sized for setup; 154
       wires taken off
     - 16
   * - closing antenna passes
     - 2 nets over the ratio, 3 diodes; then none
     - 12
   * - fill, database, netlist, report
     -
     - 4

The rounds after the first routed only the changed nets in the same
session, and every one of them ended with 0 router violations; each took
about a quarter of the first round's time. Their route was clean, and
sign-off's routing, DRC and LVS checks pass on the result.

The stage's report: 2,984 instances added (1,513 diodes, 983 buf_16, 461
buf_8, 5 buf_12, 22 dlygate4sd3_1), 639 resized, 17 moved (farthest 8.16
um), no macro and no clock cell moved or resized. In the sign-off's
formula (diodes left out) that is 1,471 added, 639 resized and 17 moved:
2.57% of 82,917. Hold share 2.50%. By the stage's own extraction, 42 nets
over 0.8 ns at ss, hold +0.005 ns and setup -0.048 ns (TNS -0.117 ns) at
the end.

Sign-off
--------

signoff-b-6 (3,668 s) ended ``SIGNOFF FAIL sdt_b (not signed off): 26
passed; failed: antenna, goals; open: slack, electrical``.

.. list-table::
   :header-rows: 1

   * - figure
     - eco-b-6, signoff-b-5
     - eco-b-7, signoff-b-6
   * - instances touched, sign-off's goal (at most 3%)
     - 3.17% (513 added, 1,382 resized, 731 moved): fails
     - 2.57% (1,471 added, 639 resized, 17 moved): passes
   * - antenna nets
     - 2
     - none
   * - setup at ss, func
     - -0.012 ns, 1 endpoint
     - -0.048 ns, 3 endpoints, -0.117 ns in all (worst
       u_edge.u_queue.g_read[37].slot[1] to u_merge.last_event)
   * - hold with 60 ps at ss, tt, ff
     - +200, +17, +9 ps
     - +209, +39, +5 ps
   * - pins over 0.8 ns
     - 28 at ss
     - 84 at ss, 10 at tt, 2 at ff; worst _90744_/Y 2.629 ns at ss
   * - pins over a capacitance limit
     - none
     - 4 at ss (worst _90744_/Y 20.84 fF against 10.08 fF)
   * - frozen clock tree, ports, logic, pins, pin order, outline
     - unchanged
     - unchanged
   * - equivalence, routing, DRC, LVS, IR, clocks, power
     - pass
     - pass (power 119.3 mW)
   * - hold-buffer share (project check)
     - 2.56%
     - 2.50%

The antenna and goals checks failed only on their pending rows, which had
nothing under them: check_antennas finds no violation, and the instances
touched meet the goal. Both rows are removed. Slack and electrical stay
open under their rows, rewritten for this run.

Slow pins. The stage's last scan and the sign-off agree: in eco-b-6 the
stage's 4 nets over 0.8 ns were the sign-off's 28 pins (22 of them diodes
on two context2 data nets), and in eco-b-7 the stage's 42 nets are the
sign-off's 84 pins, a driver and a buffer input on each. Nearly all are
nets from a driver to a buf_16 that a round put beside it, where the
driver's larger size would have moved: a2111oi_0, a2111oi_1, o311ai_1 and
like gates, 8 to 26 um from their buffer, drive its 13.3 fF of input at ss
(worst a2111oi_0 _90744_ to eco_slew_144712375, 25.8 um, 2.629 ns). The
buffer beside a driver was a buf_16 whatever the driver's strength, so
the put-back rule, which made more such buffers, raised the slow pins from
28 to 84.

Setup. Each round's sizing met its 0.05 ns margin before its route, but the
routed slack of the same endpoints came out 0.05 to 0.1 ns lower: the new
nets are timed with the wire load model until they are routed and
extracted. By the stage's last timing report (flow constraints) the three
endpoints that miss are u_merge.last_event (-0.05 ns), u_edge.arm_late
(-0.04 ns) and u_edge.g_lane[11].u_timer.counter[5] (-0.03 ns); their paths
were not read in this run.

Two context2 data nets (din0[16] and din0[21]) had 22 diodes each on
eco-b-6, placed 240 um from their pins: the pins face the strip under the
macros, which is a placement blockage, so the diodes stand in the channel
west of the macro. On eco-b-7 they are not among the slow nets.
