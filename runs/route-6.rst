Ninth placement and sixth route: spare ring slot and decoded head
=================================================================

place-9 and route-6 are the clean ``make signoff THREADS=5
SIGNOFF_ARGS=--record`` of commit cfd17af from an empty build folder, in a
checkout that moved to c490d68 (power sources of the new outline, read only
by the checks) before the sign-off stage. Commit cfd17af writes every word
with events into a free slot of a four-slot ring, keeps the 1,024 event
requests decoded in the head, and has the merger pick between candidates
formed ahead of the last comparison. Its reason was route-5b's worst paths:
3.6 ns from the head's enable bits to the first search gate (ideal clocks)
and the ring's gate enables behind the merger's pop.

.. list-table::
   :header-rows: 1

   * - figure
     - place-8 and route-5b (303def3)
     - place-9 and route-6 (cfd17af)
   * - cells in the flat netlist, flip-flops
     - 61,166, 12,713
     - 65,534, 14,471
   * - core
     - 3,450 x 1,659.2 um
     - 3,450 x 1,686.4 um
   * - setup WNS at ss, placement parasitics, after repair
     - -0.629 ns (TNS -180 ns, 318 endpoints)
     - -0.316 ns (TNS -18 ns, 171 endpoints)
   * - placement's global route: overflow, wire, setup WNS
     - 0, 7.28 m, -2.91 ns
     - 61, 9.21 m, -4.13 ns
   * - after the tree and its repair, ss
     - -0.811 ns (TNS -103 ns)
     - -0.746 ns (TNS -134 ns)
   * - port registers off the mean at ss (limit 0.5 ns)
     - 0.409 ns
     - 0.533 ns
   * - hold buffers after the tree
     - 1,416 (1.63%)
     - 2,024 (2.06%)
   * - global route, before repair, ss
     - -4.660 ns (TNS -913 ns)
     - -3.786 ns (TNS -1,622 ns)
   * - global route, after repair, ss
     - -2.764 ns (TNS -630 ns)
     - -2.414 ns (TNS -104 ns)
   * - global route overflow
     - 337
     - 899
   * - detailed route: router violations after twelve passes, antenna nets
     - 0, 40
     - 357, 38
   * - routed setup at ss, WNS and TNS (flow)
     - -3.913 ns, -990.8 ns
     - -2.480 ns, -906.5 ns
   * - routed hold, ss / ff
     - +0.139 / +0.011 ns
     - +0.141 / -0.009 ns
   * - B-stepping misses (route summary)
     - 723
     - 907

Diagnosis: the merger's search no longer limits the cycle. After repair at
global route the worst endpoints are the ring's clock-gate enables
(``g_ring[0].g_slice[2]``, -2.41 ns), which now follow only write_valid, the
OR of all 32 lanes' activity in the capture cycle, against a gate clock about
2 ns ahead of the registers. A gate enable formed from the capture register's
valid bit alone (every captured word written into the free slot, kept only
when it has events) removes that path. Commit ef08d6a makes that change, and
place-11 carries it through the tree at -0.041 ns. The added registers cost wire: the placement's global route
needs 9.21 m instead of 7.28 m, and the front end overflows it where the head's
request bits cross into the merger's two orders of search (by sample and by
slot).

The detailed router stopped at 357 violations after its twelve passes
(21,512 after the initial pass, 419 after the fourth). Sign-off's router
checker (168 violations, 16 shorts), LVS and DRC find faults only in one
cluster at u_config's upper west corner (x 497 to 651 um, y 423 to 502 um),
inside the global route's overflow of the front end (signoff-6). The global route stage took 58 minutes and the
detailed route stage 54.
