Second trial of the ECO stage: on route-7
=========================================

route-eco-2 ran flow/route_eco.tcl of commit 04b2485 once on route-7's
routed database (runs/route-7.rst), in a scratch build folder, at five
threads, with the flow's margins (hold 0.06 ns, slew 35%) and twelve router
passes, beside signoff-7. It took about an hour; it has not been through
sign-off, and the figures below are the stage's own, from the route stage's
extraction rules.

.. list-table::
   :header-rows: 1

   * - figure
     - route-7 (route stage)
     - after route-eco-2
   * - cells added or resized
     - none
     - 1,441 (199 buffers on 230 nets, 244 hold buffers, the rest resized)
   * - router violations after the last pass
     - 0
     - 0 (main route and both antenna rounds)
   * - nets over an antenna ratio (check_antennas)
     - 8
     - 2, after 185 on the main route, 314 diodes and then 15
   * - setup WNS at ss, TNS
     - -0.857 ns, -584 ns
     - -1.116 ns, -568 ns (u_merge.slot_after, a head slice's gate enable)
   * - hold WNS at ss / ff
     - -0.018 / -0.088 ns
     - +0.070 / -0.015 ns
   * - slew and capacitance misses at ss
     - 2 slew, 34 capacitance
     - 27 slew (worst 2.97 ns on diode pins of one antenna-repaired net),
       39 capacitance (18 on u_config's dout0, the rest on new buffers)

Diagnosis: on a database that routes clean the stage routes clean again and
takes hold at ss to +70 ps and the antenna nets from 8 to 2, but hold at ff
still misses by 15 ps, setup at ss loses 0.26 ns, and slew and capacitance
misses grow: the full reroute lengthens nets that the stage's repair had
judged on the old wires, and the antenna round puts many diodes on some of
them. The stage stays off the way to ``finish``; a repair after its own
route, or a reroute limited to the changed nets once DRT-1231 is understood,
is what it needs next.
