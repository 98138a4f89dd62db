Fifth trial of the ECO stage: no clock edits, every net routed again
====================================================================

route-eco-5 ran flow/route_eco.tcl of commit 53d4e9e (clock edits off, every
net routed again) once on route-7's routed database (runs/route-7.rst) in a
scratch build folder, at six threads beside signoff-8's sign-off run, with
the flow's margins (hold 0.06 ns, slew 35%), 1,000 setup moves and twelve
router passes. Its figures are the stage's own, from the route stage's
extraction rules, which gave sign-off's figures exactly on route-7; it has
not been through sign-off.

.. list-table::
   :header-rows: 1

   * - figure
     - route-7
     - after route-eco-5
     - signoff-8 (clock edits on)
   * - cells changed
     - none
     - 1,783 (2 npc.2 pairs parted)
     - 1,919
   * - router violations, antenna nets
     - 0, 8
     - 0, 1
     - 0, 2
   * - setup WNS at ss
     - -0.857 ns
     - -2.202 ns (u_merge.m1_levels)
     - -2.475 ns
   * - hold WNS at ss, tt, ff
     - -0.018, -0.097, -0.088 ns
     - +0.079, +0.008, -0.013 ns
     - -0.969, -0.576, -0.365 ns
   * - port registers over 0.5 ns at ss
     - 161 (worst 0.601 ns)
     - 161 (worst 0.587 ns)
     - 31 (worst 0.762 ns)
   * - slew and capacitance misses at ss (flow constraints)
     - 2 slew, 34 capacitance
     - 186 slew (worst 4.24 ns on a comparator net), 49 capacitance
     - 240, 50 (sign-off)

Diagnosis: without the clock edits the stage repairs hold at all three
corners to within 13 ps (one endpoint at ff), but its full reroute costs the
merger's search 1.3 ns of setup and leaves slew and capacitance misses on
nets that it lengthened, which its repair had judged on route-7's wires or on
wire-load models. A repair round on the stage's own extraction after its
route is what it lacks.
