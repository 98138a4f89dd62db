Eleventh placement: queue gate enables from the capture's valid bit
===================================================================

place-11 is ``make cts THREADS=4`` from an empty build folder on the RTL of
commit ef08d6a, in which the ring's free slot takes every captured word and a
free head takes a captured word without events, so that no gate enable of
the word queue waits for the lane timers' activity. Its reason is route-6's
worst endpoints after the repair at global route, the ring's gate enables
(-2.41 ns). It ran at four threads beside route-6, so its figures are not
bit for bit comparable with the five-thread runs. Stage times: synthesis
87 s, global placement 105 s, place 3,215 s, tree 605 s.

.. list-table::
   :header-rows: 1

   * - figure
     - place-9 (cfd17af)
     - place-11 (ef08d6a)
   * - cells in the flat netlist
     - 65,534
     - 65,543
   * - setup WNS at ss, placement parasitics, after repair
     - -0.316 ns (TNS -18 ns)
     - -0.338 ns (TNS -6 ns)
   * - placement's global route: overflow, wire, setup WNS
     - 61, 9.21 m, -4.13 ns
     - 1,187, 9.24 m, -5.77 ns
   * - setup at ss with the tree, after repair
     - -0.746 ns (TNS -134 ns)
     - -0.041 ns (TNS -0.15 ns)
   * - hold after repair, ss / ff
     - +0.297 / +0.050 ns
     - +0.231 / +0.054 ns
   * - clk_acq spread at ss, port registers off the mean (limit 0.5 ns)
     - 1.194 ns, 0.533 ns
     - 1.728 ns, 0.891 ns
   * - hold buffers
     - 2,024 (2.06%)
     - 1,816 (1.91%)
   * - global route after the tree: overflow, setup at ss before repair
     - 899, -3.786 ns (TNS -1,622 ns)
     - 3,368, -2.643 ns (TNS -1,373 ns)

Diagnosis: with the queue's gates off the lane timers, setup after the tree
is within 41 ps of closure on placement parasitics. The placement itself is
less routable than place-9's: the same netlist but for the gate enables
overflows the placement's global route 1,187 times instead of 61, in the
front end where the head's request bits cross into the merger's two orders
of search, and the port registers stand 0.891 ns off the mean. Its global
route after the tree overflows 3,368 times against route-6's 899; the repair
at global route was still running when this record was written, and the
detailed route was not run. Routability of the front end is the next work,
ahead of any further RTL change.
