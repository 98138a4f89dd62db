Eighth placement and its clock tree
===================================

place-8 is the clean ``make`` run of the RTL of commit 303def3, in which each
lane timer keeps copies of the two timing profiles that its lane selects
instead of picking them from the 256-bit profile broadcast inside its reload
loop, with the tree stage of commit 437aef9 (clock port buffers every 300 um,
a second setup pass). It ran at five threads from an empty build folder, in
a checkout of 437aef9 with the RTL of 303def3, through the tree stage; the
checkout then moved to 53af396, whose stages up to the tree have the same
inputs, and ``make signoff`` continued it (route-5). Stage times: synthesis
73 s, global placement 106 s, place 2,496 s, tree 1,375 s.

.. list-table::
   :header-rows: 1

   * - figure
     - place-7 (14693ae)
     - place-8 (303def3)
   * - cells in the flat netlist
     - 68,013
     - 61,166
   * - flip-flops, clock gates
     - 10,665, 125
     - 12,713, 189
   * - standard-cell area at synthesis
     - 558,173 um2
     - 561,923 um2
   * - setup WNS at ss, placement parasitics, after repair
     - -1.485 ns (TNS -1,488 ns)
     - -0.629 ns (TNS -180 ns)
   * - global route overflow after thirty rounds
     - 954
     - 0
   * - global route wire length, usage
     - 12.09 m, 50.3%
     - 7.28 m, 29.6%
   * - setup WNS at ss, global-route parasitics
     - -11.90 ns (TNS -3,011 ns)
     - -2.91 ns (TNS -513 ns)
   * - utilization after placement
     - 41.7%
     - 41%
   * - clk_acq insertion at ss, mean of the registers
     - 4.818 ns
     - 5.157 ns
   * - clk_acq spread at ss / ff
     - 1.258 / 0.504 ns
     - 1.470 / 0.602 ns
   * - port registers off the mean at ss (limit 0.5 ns)
     - 0.598 ns
     - 0.409 ns
   * - SRAM clock pins off the mean at ss, worst
     - -0.417 ns
     - +0.424 ns (u_config clk1)
   * - setup at ss with the tree, before repair
     - -6.49 ns (TNS -33,489 ns)
     - -6.01 ns (TNS -25,805 ns)
   * - setup at ss with the tree, after repair
     - -2.54 ns (TNS -2,263 ns)
     - -0.811 ns (TNS -103 ns)
   * - hold after repair, ss / ff
     - +0.303 / +0.057 ns
     - +0.235 / +0.053 ns
   * - hold buffers
     - 1,251, 1.37% of cell area
     - 1,416, 1.63% of cell area

Diagnosis: the profile broadcast was about two fifths of the block's routing
demand. With 256 bits wired to each of the 32 timers gone, the global route
of the placed netlist needs 7.28 m of wire instead of 12.09 m and ends
without overflow, the front end packs into the west region with room to
spare (runs/place-8.png), and setup at global route improves by 9 ns. The
port registers now stand within sign-off's 0.5 ns of the mean arrival. After
the tree the worst clk_acq endpoints are the merger's (``u_merge.m1_levels``,
``m1_point``, -0.81 ns) and the arm-late status (-0.78 ns); scan_en into the
scan-enable pins of lane 28's timer misses by 0.32 ns in the flow's
constraints, which leave scan_en free in both modes.
