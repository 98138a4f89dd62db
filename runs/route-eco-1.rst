First trial of the ECO stage on a routed database
================================================

route-eco-1 ran flow/route_eco.tcl (the ``route_eco`` stage) once on
route-6's routed database (RTL of commit cfd17af), in a scratch build folder,
at six threads, with the flow's repair margins (hold 0.06 ns, slew 35%) and
twelve router passes. The stage reads the route stage's extraction, repairs
slew, capacitance and hold, legalises only the new and resized cells, takes
every wire off and routes all nets again along the guides that the
incremental global route has brought up to date, then runs up to two antenna
rounds. It took about an hour.

.. list-table::
   :header-rows: 1

   * - figure
     - route-6 (route stage)
     - after route-eco-1
   * - cells added or resized
     - none
     - 1,257 (108 buffers on 233 nets, 150 hold buffers, the rest resized)
   * - router violations after the last pass
     - 357
     - 167 after the main route; 474 after the two antenna rounds (398
       diodes)
   * - nets over an antenna ratio (check_antennas)
     - 38
     - 6
   * - setup WNS at ss, TNS
     - -2.48 ns, -906 ns
     - -8.07 ns, -976 ns
   * - hold WNS at ss / ff
     - +0.141 / -0.009 ns
     - +0.224 / +0.027 ns
   * - worst slew at ss
     - 3.30 ns (wire3144/A)
     - 10.84 ns (wire1730/A)

Two earlier attempts stopped in the detailed route. Taking off only the wires
of changed nets left pins of unchanged nets (reset pins of flops) without an
access point (DRT-1231), other pins at each of three attempts; keeping new
cells one site from their neighbours did not change that. The antenna round's
own global route, run without allowing the overflow, made the router refuse
its guides (DRT-0352).

Diagnosis: hold at ff and the antenna count come out as intended, but the
full reroute of route-6, whose global route overflows, ends with more router
violations than it started with, and one net (wire1730, into lane 25's
timer) comes out with a 10.84 ns edge that sets the worst setup paths
(-8.07 ns on u_edge.arm_late and lane 25's counter). This was not diagnosed
further. The stage therefore stays off the way to ``finish`` until it has
run on a database that routes clean.
