Place-24: the merger's sample copies, and the tree stage's port leaves
=====================================================================

place-24 is the placement of faf992b (copies of u_merge.current_sample for
the request select, one for each half of each group of four samples), built
from an empty build folder at seven threads beside place-23
(runs/signoff-15.rst), with the stage scripts of 4e457e6 (place), dc856b9
(tree) and 62f74ee (route). Its route stage was still running when this
record was written; no routed figure of faf992b is recorded here.

Place stage
-----------

The first place run (stage script of 77a87ee) failed after about 85
minutes: its global route for the placement report stopped in round 4 of 30
on GRT-0228, a horizontal edge usage of 65,535, where the stage caught only
the vertical GRT-0229. With 4e457e6 the stage routes again with the rounds
before the failing one on either error; the second run met GRT-0228 in round
4 again and routed with three rounds (4,627 s).

.. list-table::
   :header-rows: 1

   * - figure (setup at ss, func unless named)
     - place-23 (77a87ee RTL)
     - place-24 (faf992b RTL)
   * - placement, on the placement's global route
     - -2.196 ns
     - -1.848 ns
   * - tree stage after its repair (placement parasitics)
     - -0.011 ns
     - -0.052 ns
   * - port registers off the mean after the tree stage, ss / ff
     - 0.180 / 0.083 ns (tree stage of f7c431f)
     - 0.179 / 0.069 ns (tree stage of dc856b9)
   * - global route after its repair, overflow
     - -0.079 ns, none
     - -0.276 ns, none
   * - worst endpoints at global route after repair (flow constraints)
     - u_merge.current_sample[15] -0.07 ns
     - u_microcode1 addr0[4] -0.28, u_merge.m1_point[4] -0.24, lane timers
       31 and 30 -0.18 ns

At global route the copies did not show a gain over place-23: m1_point is
again among the worst endpoints, at -0.24 ns. Placement differs between the
two netlists, and the route stage's repair is still to come.

Tree stage of da04de0 and its fix
---------------------------------

The first tree stage on place-24 (stage script of da04de0) ended its port
rounds with every port register within 0.144 ns of the mean at ss, and its
own clock report after the stage found u_edge.word_samples[500] 0.717 ns
late. The clock path read from the stage's database::

   u_engine.u_config.u_macro_clk0_delay_1 .. _3       (three SRAM delay stages)
   u_engine.u_config.u_macro_clk0_buffer              (the SRAM pin's buffer)
   port_leaf_37_delay_3_1, port_leaf_37               (a port leaf on that buffer's net)
   u_edge.word_samples[500]/CLK                       6.153 ns at ss

port_leaf_37 had joined the SRAM pin buffer's net in the rounds, and the
next step put three delay stages in front of that buffer. The global route
on that tree missed by 0.533 ns at u_merge.last_event (on placement
parasitics the path to it starts at the read slot g_read[37] and passes the
ring's mux). With dc856b9 nets that reach a macro pin
are no taps for the port rounds. Run again on the same placement at four
threads (outside the flow's build folder), the rounds ended at 0.135 ns and
the report found 0.179 ns; u_engine.u_config's clk0 stayed 0.323 ns early
after the four delay stages then allowed, so up to six are put in. The tree
stage of dc856b9 in the build folder left it 0.134 ns early after five.
