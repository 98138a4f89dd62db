Eleventh whole sign-off run: route-10, with the router's patches kept
====================================================================

signoff-11 is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on commit
1549d3d, whose route stage extracts in a child session so that the router's
min-area patches stay in its database (runs/signoff-10.rst). It ran in a
copy of signoff-9's build folder after its sign-off: every stage before
``route`` was current (same commands and inputs as the empty-folder make of
signoff-9), so the make began at the route stage. Its routed database,
route-10, is the run of the flow's path, and runs/signoff.csv holds its
figures.

route-10 repeated route-9 in every router pass before the repair round and
in the round itself (105 setup endpoints, 169 cells resized, pin swaps on
108, 10 hold buffers, 210 cells changed, 69 moved); its incremental route
started from 6,693 violations after the first pass and ended clean, and the
antenna round left 8 nets. Its timing in the stage's own extraction equals
route-9's: setup -1.598 ns at ss, hold +0.214, +0.085 and +0.046 ns at ss,
tt and ff, 825 nets over 0.8 ns and no hold endpoint under 20 ps.

.. list-table::
   :header-rows: 1

   * - check
     - signoff-9 (route-8, no repair round)
     - signoff-10 (route-9)
     - signoff-11 (route-10)
   * - verdict
     - FAIL, 24 passed
     - FAIL, 23 passed
     - FAIL, 24 passed
   * - routing, drc
     - clean, clean
     - 3,640 router-checker markers, 3,686 DRC markers
     - clean, clean
   * - electrical
     - clean
     - clean
     - clean
   * - setup at ss, func
     - -1.486 ns, 105 endpoints
     - -1.598 ns, 102 endpoints
     - -1.598 ns, 102 endpoints, TNS -44.68 ns
   * - hold at ss, tt, ff
     - +0.181, +0.032, -0.004 ns
     - +0.214, +0.085, +0.046 ns
     - +0.214, +0.085, +0.046 ns
   * - antenna
     - 12 nets
     - 8 nets
     - 8 nets, all at SRAM data inputs on met4
   * - port skew at ss, clock-pin slew at tt
     - 0.592 ns, 260 ps
     - 0.590 ns, 258 ps
     - 0.590 ns (155 of 680 over), 258 ps (469 pins)
   * - power, IR drop, wire
     - 114.1 mW, 0.54%, 7.61 m
     - 114.1 mW, 0.54%, 7.62 m
     - 114.1 mW, 0.54%, 7.62 m (estimates)

The verdict is FAIL only because DRC and the electrical check found nothing
under the pending rows sdt:drc and sdt:electrical, which the run's checkout
still held from signoff-7; both rows are removed after it, which leaves the
run OPEN on antenna, slack and clocks. The project's checks all pass: utilization 44.57%, hold buffers 1.22% of
cell area, SRAM clock pins within 0.294 ns of the clk_acq mean at every
corner, scan flush and random streams through all eight chains, no unknown
control output after reset in the four-state simulation, and 824 B-stepping
misses (824 nets over 0.8 ns, no endpoint under 20 ps of hold slack) against
a budget of 2,622. The make failed on the sign-off run's verdict alone.

What is left: setup at the head slices' gate enables and in the merger's
search (runs/signoff-9.rst gives the clock arrivals along the worst path),
the antenna ratio at SRAM data inputs, and port skew and clock-pin slew on
the long gated leaf nets. The layout picture is runs/signoff-11.png.
