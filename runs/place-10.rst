Tenth placement: two head registers in turn (not landed)
=======================================================

place-10 tried a word queue whose head is a pair of decoded registers that
take turns, so that no load enable of the queue waits for the merger's pop,
together with a hold repair after the tree that keeps 1 ns of setup slack.
It ran ``make signoff`` at five threads from an empty build folder, on the
RTL of commit cfd17af with that change (a checkout outside main), and was
stopped during the global route stage. Neither change is on main.

.. list-table::
   :header-rows: 1

   * - figure
     - place-8 (303def3)
     - place-9 (cfd17af)
     - place-10
   * - cells in the flat netlist
     - 61,166
     - 65,534
     - 72,522
   * - flip-flops
     - 12,713
     - 14,471
     - 16,229
   * - core (um)
     - 3,450 x 1,659.2
     - 3,450 x 1,686.4
     - 3,450 x 1,713.6
   * - setup WNS at ss, placement parasitics, after repair
     - -0.629 ns (TNS -180 ns)
     - -0.316 ns (TNS -18 ns)
     - -5.109 ns (TNS -3,876 ns)
   * - global route overflow, wire length
     - 0, 7.28 m
     - 61, 9.21 m
     - 257, 11.01 m
   * - setup WNS at ss, global-route parasitics
     - -2.91 ns (TNS -513 ns)
     - -4.13 ns (TNS -641 ns)
     - -8.59 ns (TNS -6,330 ns)

Diagnosis: the second head adds 1,756 flip-flops and a 1,756-bit select in
the middle of the front end, whose wires the west region has no room for. The
placement needs 1.8 m more wire than place-9, and the worst paths at global
route are the lane timers' position and count loops (-8.59 ns), whose cells
the added registers pushed apart. The change was dropped. place-9's queue
keeps one decoded head, whose slice gates still wait for the pop, and the
hold repair setting was not judged on its own.
