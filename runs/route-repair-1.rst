First trial of the repair on the routed wires
=============================================

route-repair-1 ran the route stage of commit 136e4a2 with a repair round
added after its antenna rounds, on route-7's global route (runs/route-7.rst)
in a scratch build folder, at six threads beside the make of signoff-9. It
took 71 minutes. The first part of the stage repeated route-7 exactly (the
same violation counts in every router pass, the same 8 antenna nets and the
same timing), so the figures before the repair are route-7's own.

The round extracts at ss, tt and ff, runs repair_design with the flow's 35%
slew margin, repairs setup at ss in functional mode (scan_en and test_mode
held at 0) by resizing and pin swaps, 300 moves, repairs hold at all three
corners with the 60 ps margin, legalises the changed cells beside locked
ones, and routes incrementally in the same OpenROAD session, with one
antenna round after it. A diagnostic run before it had shown that a new
session cannot do this: with the wires of 329 nets taken off route-7 and no
cell changed, its router stopped on DRT-1231 (pins without access beside
kept wires), with and without an incremental global route.

What the round did: repair_design resized 992 cells and put 199 buffers on
230 nets (1,188 slew and 34 capacitance misses against the margin), setup
repair resized 206 cells and swapped pins on 127, hold repair put in 244
buffers; 1,625 cells changed, 514 of them moved by the legaliser. The
incremental route began with 43,880 violations after its first pass and
ended with none after six, in 12 minutes; the antenna round after it took
67 nets to 4.

.. list-table::
   :header-rows: 1

   * - figure (the stage's own extraction)
     - route-7
     - route-repair-1
   * - setup WNS at ss, flow constraints
     - -0.857 ns
     - -0.977 ns (a head slice's gate enable, u_merge.m1_point)
   * - hold WNS at ss, tt, ff
     - -0.018, -0.097, -0.088 ns
     - +0.068, +0.001, -0.017 ns (u_edge.g_lane[0].u_timer.control[15] at ff)
   * - nets over 1.2 ns at ss
     - 2 pins (u_config din0)
     - 13 nets, up to 2.83 ns
   * - antenna nets, router violations
     - 8, 0
     - 4, 0
   * - B-stepping misses (endpoints under 20 ps of hold slack, nets over 0.8 ns)
     - 958
     - 2 and 97
   * - design area
     - 2,591,790 um2
     - 2,600,512 um2

Diagnosis: hold and the B-stepping count come right once the repair sees
the routed wires, and the incremental route in the router's session
converges. Every net over 1.2 ns is driven by a buffer that repair_design
put in during the round, mostly buf_1 on nets of 550 to 620 um: the new
nets have no extraction and are judged on wire-load models (EST-0027), so
their drivers were sized for almost no wire. The setup loss is likely the
same cause, since two of those buffers drive nets of 34 and 56 sinks over
1 mm, but that was not traced path by path. The committed round
(e092e9b) leaves repair_design out, and repairs hold once more when the
extraction after the round still shows a miss. The committed form has not
been run on route-7; it ran on place-14's global route as route-9 and
route-10 (runs/signoff-10.rst, runs/signoff-11.rst).
