Thirteenth placement: rows back under the configuration macro
=============================================================

place-13 is ``make cts THREADS=4`` from an empty build folder on commit
04b2485 with one change to flow/floorplan.tcl, not committed: the south
corridor's hard blockage starts at context 2 again, so that rows and logic
stand under the configuration macro at the west region's east end, while
the soft blockage in the gap between it and context 2 stays. Its reason is
signoff-7's 34 capacitance misses on u_config's dout0 pins, which face that
corridor. It ran at four threads beside signoff-7 and route-eco-2. Stage
times: global placement 361 s, place 4,707 s, tree 1,131 s.

.. list-table::
   :header-rows: 1

   * - figure
     - place-12 (corridor under the macro)
     - place-13 (rows under the macro)
   * - setup WNS at ss after placement repair, placement parasitics
     - -0.503 ns (TNS -9 ns)
     - -0.360 ns (TNS -5 ns)
   * - placement's global route: rounds, overflow, wire
     - 2 of 30 (GRT-0229 in round 3), 179, 8.72 m
     - 0 of 30 (GRT-0229 in round 1, at gcell (469, 141) in the channel's
       east end), 16,668, 8.66 m
   * - capacitance misses on u_config's dout0 in the placement's timing
       report
     - 19
     - none
   * - setup at ss with the tree, after repair
     - -0.189 ns (TNS -2.1 ns)
     - -0.990 ns (TNS -116 ns), u_merge.m1_point and sample_same
   * - clk_acq spread at ss, port registers off the mean at ss
     - 1.156 ns, 0.441 ns
     - 0.893 ns, 0.491 ns
   * - hold buffers after the tree
     - 1,391 (1.44%)
     - 1,019 (1.05%)

Diagnosis: rows under the macro take away the dout0 capacitance misses at
placement, as expected, but this placement's tree repair ends 0.8 ns worse
in the merger's search, and the global router's fault (GRT-0229) struck in
the first round, so the placement's congestion figure is of an unrepaired
route and says little. Two placements that differ only in this corridor
differ this much in the merger's setup, so the change is not judged on one
run; the global route after the tree and a routed run are still to come.

Global route after the tree
---------------------------

The same build folder then ran ``make groute THREADS=4`` (24 minutes, beside
signoff-8), with flow/groute.tcl as of 04b2485, unchanged since.

.. list-table::
   :header-rows: 1

   * - figure
     - place-12 (route-7's global route)
     - place-13
   * - rounds against overflow, total overflow
     - 30 rounds, 565
     - 15 of 15, 0
   * - setup at ss before repair, WNS and TNS
     - not recorded here
     - -1.929 ns, -765 ns
   * - setup at ss after repair, WNS and TNS
     - -0.468 ns, -82.7 ns
     - -0.937 ns (a head slice's gate enable), -16.5 ns
   * - hold after repair, ss and ff
     - +0.157 ns, -0.035 ns
     - +0.367 ns, +0.047 ns
   * - capacitance misses after repair at ss
     - u_config's dout0 among them (34 at sign-off)
     - 8, none on u_config's dout0 (SRAM dout pins 0.03 pF against 0.03)

The floorplan change was committed on these figures (b7ec171): the dout0
misses are gone, the global route has no overflow and the summed setup miss
is a fifth, while the worst path, into a head slice's clock gate enable, is
0.47 ns worse and is not one that the ECO stage's useful skew reaches. It
has not been routed in detail.
