Layout route-20: the flow with synthesis in a fixed order, from an empty build folder
===================================================================================

route-20 is ``make handoff THREADS=14`` at commit 8ecddde (the RTL of
a600567; the flow of route-18 with the kept-wire buffers of synthesis named
in a fixed order, 5062633), from an empty build folder. It is a new
layout: route-18's database is not kept, and its synthesis order cannot be
made again (runs/route-19.rst).

Stage times at fourteen threads (stage log): synthesis 180 s, global
placement 479 s, placement 4,791 s, placement timing 32 s, tree 1,812 s,
global route 932 s (the place stage shared the machine with a second place
stage and with a CI run).

Placement timing at ss in functional mode (build/sdt/reports/
place_timing.txt): setup WNS -1.787 ns, hold +0.322 ns.

Tree stage, on placement estimates (build/sdt/reports/cts_clock.txt):

.. list-table::
   :header-rows: 1

   * - figure
     - route-18
     - route-20
   * - clk_acq spread at ss
     - 2.045 ns
     - 1.142 ns
   * - port registers off the register mean at ss
     - 0.336 ns (u_trigger.fld_valid)
     - 0.196 ns (u_edge.word_samples[500])
   * - SRAM clock pins from the register mean at ss
     - -0.096 to +0.338 ns
     - -0.011 to +0.346 ns (u_context2 clk0 latest)
   * - worst register clock-pin slew at ss / ff
     - not compared
     - 0.211 ns (11 pins over 0.150 ns) / 0.105 ns

Global route (build/sdt/reports/route_global.txt, route_timing.txt): no
overflow after 15 rounds against it (route-18: 210 left to the detailed
router); functional setup at ss with the flow constraints -1.270 ns before
the stage's repair and -0.287 ns after it (route-18: -1.56 and -0.30 ns);
hold +0.001 ns at ff after it.

Route stage (build/sdt/logs/route.log): 5,752 s, two repair rounds;
functional setup at ss -0.075 ns after round 1 and +0.104 ns after round
2. The stage's last antenna check found 2 nets over the ratio and the
stage ended with them (build/sdt/reports/route_antennas.txt).

Sign-off run signoff-20
-----------------------

``make signoff-run THREADS=8 SIGNOFF_ARGS=--record`` on route-20, beside
the B stage at seven threads, 3,370 s: SIGNOFF FAIL, 27 checks pass,
antenna and clocks fail, and frozen, rebuilt, levels, faults and record do
not apply to the A configuration. The project checks were queued after it
and are not recorded here.

- antenna: 2 nets break the rule, u_edge.g_lane[18].u_timer.prior[4] on
  met1 at u_edge.u_queue.g_ring[1].entry[319] D (ratio 706.95 against
  400) and net4965 on met4 at u_engine.u_context2.u_macro/din0[18] (ratio
  15,460 against 11,676): the route stage's antenna passes stop after a
  fixed number and leave what is left.
- clocks: port skew at ss in func mode 0.513 ns against 0.5 ns, one of 679
  port registers over (u_edge.g_lane[0].u_timer.data_point[12] at 5.198 ns
  against a mean of 5.711 ns); the tree stage's estimate had every port
  register within 0.196 ns.
- Passing: slack in both modes at every corner (setup +0.104 ns at ss,
  hold +45 ps), electrical (no pin over 1.2 ns or a capacitance limit),
  LVS, IR drop, equivalence, and the rest.

Figures written by ``--record`` to runs/signoff.csv: setup +0.104 ns, hold
+0.045 ns, cell area 962,762 um2, wire length 5,599,720 um, power 113.5 mW.
