B-stepping ECO of commit 854f375 and its sign-off run
=====================================================

eco-b-3 is ``make eco-gds THREADS=8`` with the stage script and settings of
commit 854f375 (groups of at most 24 loads and 250 um, a buf_16 beside a weak
driver that is no buffer and beside nets over a capacitance limit, jumpers
before diodes, a 5% transition margin), in a copy of signoff-11's build
folder in which every A stage was current. It took 83 minutes in two rounds.
Its sign-off run is signoff-b-2.

The first round resized 1,098 drivers (1,451 at eco-b-2's 8% margin), put 34
of them back for want of room, and cut 261 nets; the second resized 212, put
5 back, cut 53 nets and buffered 2 nets over a capacitance limit beside their
driver. The jumper repair inserted no jumper after detailed routing (173 and
125 nets before and after it, each round), so the diodes came as before:

::

  [INFO ANT-0002] Found 173 net violations.
  [INFO GRT-0015] Inserted 455 diodes.
  [INFO ANT-0002] Found 125 net violations.
  [INFO GRT-0015] Inserted 311 diodes.
  [INFO ANT-0002] Found 16 net violations.

.. list-table::
   :header-rows: 1

   * - figure (stage's own extraction)
     - route-10 (A)
     - eco-b-2
     - eco-b-3
   * - nets over 0.8 ns at ss
     - 825
     - 15
     - 14
   * - hold WNS at ss, tt, ff with 60 ps uncertainty
     - +0.194, +0.065, +0.026 ns
     - +0.208, +0.054, +0.019 ns
     - +0.182, +0.063, +0.022 ns
   * - setup WNS, TNS at ss, functional mode
     - -1.598, -44.68 ns
     - -1.705, -46.69 ns
     - -1.807, -48.39 ns
   * - instances added (diodes), resized, moved
     - none
     - 1,259 (738), 1,633, 704
     - 1,315 (766), 1,259, 546
   * - instances touched, each once, diodes included
     - none
     - 2,892 (3.31%)
     - 2,574 (2.94%)
   * - farthest move
     - none
     - 9.59 um
     - 9.53 um
   * - antenna nets after the stage
     - 8
     - 9
     - 16

The smaller margin brought the touched share under 3%, and the group rule
left no net of many loads to a single buffer. Setup lost 0.1 ns more than on
eco-b-2: after the first round it stood at -2.098 ns, and the second round's
buffers on the head registers' long nets brought it back only to -1.807 ns.
The full route breaks the antenna rule on 125 to 173 nets each time, and the
diode rounds leave more nets than the route stage of the A stepping did.

signoff-b-2 is ``signoff run signoff/sdt_b.toml --record`` on eco-b-3 at
fourteen threads (28 minutes), and runs/signoff.csv holds its figures for
sdt_b. Twenty-six checks pass, among them equivalence with the A netlist,
the frozen items, routing, DRC, LVS, hold in both modes at every corner and
the goal of at most 3% of instances touched (2.67%: 549 cells added without
the diodes, 1,259 resized, 546 moved). It fails on slack, electrical,
antenna and clocks. Against signoff-b-1:

.. list-table::
   :header-rows: 1

   * - check
     - signoff-b-1 (eco-b-2)
     - signoff-b-2 (eco-b-3)
   * - setup at ss, func
     - -1.705 ns, 100 endpoints, TNS -46.69 ns
     - -1.807 ns, 101 endpoints, TNS -48.39 ns
   * - hold with 60 ps
     - passes, +0.019 ns at ff
     - passes, +0.022 ns at ff
   * - pins over 0.8 ns at ss, at tt
     - 159, 34
     - 49 (worst _69015_/Y, 1.118 ns), none
   * - capacitance
     - u_config's dout1[0], 28.79 fF
     - none over
   * - antenna nets
     - 9
     - 16 (worst net1720 on met3, 3,753 against 3,487)
   * - port skew at ss, clock-pin slew at tt
     - 0.565 ns (67 over), 438 ps (487 pins)
     - 0.571 ns (74 over), 263 ps (475 pins)

The layout picture of eco-b-3 is runs/signoff-b-2.png.
