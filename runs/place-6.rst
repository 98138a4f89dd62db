Sixth placement
===============

The sixth run places the netlist of runs/synth-2.rst (commit 8f4067b's
RTL, unchanged since) on the floorplan that runs/floorplan-trials.rst chose:
west region 42% of the core width, east region 5%, routability-driven
global placement at a target density of 0.45, and an outline sized for 6
points of utilization growth. It is the placement of the whole run of
``make signoff`` from a clean checkout (commit 99bb3b7, eight threads) that
route-2 and signoff-2 continue. Stage times: synthesis 152 s, floorplan
12 s, power grid 9 s, global placement 168 s, place 3,445 s, placement
timing report 25 s.

.. list-table::
   :header-rows: 1

   * - figure
     - place-5
     - place-6
   * - die
     - 3,424 x 1,735 um
     - 3,470 x 1,681 um
   * - buffers from repair_design
     - 9,127 (+8.9% area)
     - 6,644 (+6.7% area)
   * - setup WNS at ss, placement parasitics, after repair
     - -4.62 ns (TNS -4,595 ns)
     - -0.555 ns (TNS -300.6 ns, 710 endpoints)
   * - global route overflow after thirty rounds
     - 42,947
     - 90
   * - global route wire length
     - not recorded
     - 10.17 m (12 min 19 s)
   * - setup WNS at ss, global-route parasitics
     - -15.89 ns
     - -10.18 ns (TNS -1,987 ns)
   * - hold WNS, global-route parasitics, ideal clocks
     - +0.066 ns at ff
     - +0.323 ns at ss, +0.066 ns at ff

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            693682        309413           44.60%             1 /  0 / 20
   met2            758513        367023           48.39%             0 /  1 / 10
   met3            784541        313625           39.98%             1 /  0 / 56
   met4            532136        173733           32.65%             0 /  1 /  4

Diagnosis: with the front end beside the west pins (picture below) the
lane timers' flops no longer spread over the channel, and the timing repair
brought the placed setup to -0.555 ns against -4.62 ns on place-5. The
remaining misses are the lane timers' count loops and the merger's
``slot_after``. The -10.18 ns with global-route parasitics comes from single
nets that the global route made long: on the worst path one NOR2 drives
0.559 pF (9.4 ns of slew) from ``u_edge.word_samples[475]`` into lane 29's
count loop. The route stage's repair at global route buffers such nets.

.. image:: place-6.png

Clock tree
----------

The tree stage of commit 99bb3b7 (which first notes each SRAM clock pin's
clock, since buffering the port's wire renames the net it came from) took
818 s.

.. code-block:: text

   clk_acq ss_100C_1v60: 10524 registers, mean 5.647 ns
     free   3406 registers, 5.397 to 6.375 ns, mean 5.829 ns
     gated  7118 registers, 4.823 to 6.283 ns, mean 5.559 ns
     spread 1.552 ns
     port registers 683, worst 0.681 ns off the mean (u_edge.word_samples[29]), limit 0.500 ns
   clk_acq ff_n40C_1v95: mean 2.252 ns, spread 0.664 ns, port registers worst 0.288 ns off the mean
   clk_acq: worst register clock pin slew 0.633 ns (ss, placement parasitics)
   clk_reg ss_100C_1v60: 141 registers, mean 1.185 ns, spread 0.027 ns
   SRAM clock pins at ss: u_engine.u_context1.u_macro/clk1 -0.222 ns to u_engine.u_config.u_macro/clk0 +0.420 ns from the mean
   hold buffers 1945, 19578 um2 of 903894 um2 cell area (2.17%), hold margin 0.06 ns, slew margin 35%

With the tree built and before repair, setup at ss read -7.81 ns: the
clock gates of the word queue's three ring entries each clock 1,020 flops,
so the tree below them is about 3 ns deep and their clock pins are joined
that much earlier than the registers that drive their enables (6.69 ns
source latency against 2.83 ns at the gate). After repair, setup reads
-3.84 ns at ss (TNS -5,491 ns), led by the merger's ``slot_after`` and
``m1_point``, and hold -0.127 ns at ss and -0.193 ns at ff on two endpoints,
which the route stage's hold repair takes up. Port registers stand up to
0.681 ns off the mean at ss, over the 0.5 ns that sign-off allows.
