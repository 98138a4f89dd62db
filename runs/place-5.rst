Fifth placement and its clock tree
==================================

The fifth run places the netlist of commit 8f4067b (16 comparators, the
shorter merger and lane timer logic, ABC target 6,518 ps; runs/synth-2.rst)
with the flow of place-4, and builds the clock tree at commit 6fbe811. It is
the run that route-1 continues. Stage times at seven threads: synthesis
107 s, global placement 92 s, place 6,388 s, clock tree 483 s.

.. list-table::
   :header-rows: 1

   * - figure
     - place-4 (24 comparators)
     - place-5
   * - buffers from repair_design
     - 9,294 (+9.4% area)
     - 9,127 (+8.9% area)
   * - setup WNS at ss, placement parasitics
     - -5.99 ns
     - -4.62 ns (TNS -4,595 ns)
   * - setup WNS at ss, global-route parasitics
     - -12.78 ns
     - -15.89 ns
   * - hold WNS at ff, ideal clocks
     - +0.066 ns
     - +0.066 ns
   * - global route overflow
     - 46,457
     - 42,947
   * - routing usage, met1 to met4
     - 66.9%
     - 63.2%

.. code-block:: text

   met1            713064        525815           73.74%             7 /  2 / 14574
   met2            778309        560897           72.07%             2 /  8 / 12377
   met3            805053        484234           60.15%            10 /  2 / 12416
   met4            545716        225984           41.41%             3 /  4 / 3580
   Total          2842142       1796930           63.22%            22 / 16 / 42947

With placement parasitics the worst families at ss are the lane timers'
count loops (-4.62 ns, 255 endpoints), recovery of the asynchronous reset
into the comparators and the trigger (-4.53 ns), the lane timers' position
registers (-4.33 ns) and the merger's ``sample_after`` (-3.76 ns). The
bypass loop of review finding DR-9, from ``e3_context`` to the microcode
address pins, misses by 3.38 ns, against 1.52 ns in place-3, because the
engine's cells spread with the rest. Item 8 of the trial netlist's targets
(placed WNS no worse than -0.64 ns) is not met.

Clock tree
----------

The tree takes the SRAM clock pins off the nets, builds the register trees,
moves each clock gate and each macro pin onto the tap nearest its target
arrival, and repairs setup and hold against the constraints read again with
the tree built.

.. code-block:: text

   clk_acq ss_100C_1v60: 10524 registers, mean 6.067 ns
     free   3406 registers, 5.686 to 6.553 ns, mean 6.186 ns
     gated  7118 registers, 5.309 to 6.426 ns, mean 6.010 ns
     spread 1.244 ns
     port registers 685, worst 0.583 ns off the mean (u_edge.g_profile[2].bit_period[10]), limit 0.500 ns
     macro u_engine.u_context1.u_macro/clk1 5.452 ns, -0.615 ns from the mean
   clk_reg ss_100C_1v60: 141 registers, mean 1.063 ns, spread 0.022 ns
   hold buffers 1479, 14804 um2 of 914961 um2 cell area (1.62%), hold margin 0.06 ns

After repair, setup at ss reads -5.83 ns on clk_acq (the queue's ring clock
gate enables, then the lane timers' counts), hold +0.301 ns at ss and
+0.057 ns at ff. The group WNS of -10.50 ns belongs to a false path: the
gate that now ends each scan chain made scan_en a combinational input of
scan_out, and the flow constraints bounded it at 12.8 ns less scan_out[7]'s
16 ns output delay. Setup repair spent its 3,000 moves there. The flow
constraints now exclude that path (commit 9f919b8), after this tree was
built.

Insertion delay is about 6 ns at ss, because one tree spans the 3.4 mm
channel from the north clock pin, and the spread of 1.24 ns comes from the
gated branches. One port register lies 0.58 ns from the mean, over the
0.50 ns that sign-off allows, and two macro clock pins lie 0.48 and 0.62 ns
early.
