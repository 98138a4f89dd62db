Twelfth placement: configuration macro at the west region's east end
=====================================================================

place-12 is the placement, tree and global route of the whole run that
signoff-7 judges: ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from an
empty build folder on the content of commit 5d0ad1b (RTL of ef08d6a, the
frozen RTL). Against place-11 it changes three things in the flow:

- the configuration macro stands at the east end of the west region, one
  macro gap west of context 2, with the south corridor's hard blockage
  running on under it and a soft blockage in the gap (commit 61dffd7);
- the tree stage moves each leaf buffer more than 30 um from the middle of
  its loads there before legalising (commit c3d2a4d);
- a global route that stops on GRT-0229 is made again with the rounds before
  the failing one (commit 5d0ad1b). The place stage's route stopped so in its
  third round, at gcell (467, 15) below microcode 1's south east corner, and
  was made again with two rounds; the global route after the tree ran all
  fifteen.

Before the whole run, a trial global route (three rounds, no repair) of the
same global placement settings and netlist overflowed 18 times with the
macro moved against 3,331 where it stood (wire 8.51 m against 8.03 m).

Stage times at eight threads: synthesis 87 s, global placement 196 s, place
4,417 s (one failed attempt of about 55 minutes before the fallback came in is not
counted), tree 605 s, global route with repair 2,542 s.

.. list-table::
   :header-rows: 1

   * - figure
     - place-11 (ef08d6a, macro in the middle of the west region)
     - place-12 (ef08d6a, macro at its east end)
   * - setup WNS at ss after placement repair, placement parasitics
     - -0.338 ns (TNS -6 ns)
     - -0.503 ns (TNS -9 ns)
   * - placement's global route: overflow, wire, setup WNS
     - 1,187 (30 rounds), 9.24 m, -5.77 ns
     - 179 (2 rounds), 8.72 m, -1.87 ns
   * - leaf buffers moved beside their registers
     - none
     - 523 of 1,717
   * - setup at ss with the tree, after repair
     - -0.041 ns (TNS -0.15 ns)
     - -0.189 ns (TNS -2.1 ns)
   * - clk_acq spread at ss / ff, port registers off the mean at ss (limit 0.5 ns)
     - 1.728 / 0.716 ns, 0.891 ns
     - 1.156 / 0.487 ns, 0.441 ns
   * - hold buffers after the tree
     - 1,816 (1.91%)
     - 1,391 (1.44%)
   * - global route after the tree: overflow, wire
     - 3,368, 9.17 m
     - 565 (met3 320, met4 244), 9.34 m
   * - setup at ss at global route, before and after repair
     - -2.64 ns before (repair not finished)
     - -1.54 ns before (TNS -2,047 ns), -0.468 ns after (TNS -83 ns)
   * - hold after repair at global route, ss / ff
     - not reached
     - +0.157 / -0.035 ns (3 scan-input endpoints of lane timers' control
       registers at ff)
   * - capacitance misses after repair at global route
     - not reached
     - 29, of which 22 on u_config's dout0 pins (up to 80 fF against 27.6)

Diagnosis: moving the macro out of the front end's logic removed most of the
overflow that the placement and the global route after the tree had around
its old place, and the leaf-buffer move halved the port registers' offset
and cut a quarter of the hold buffers. The worst setup paths at global route
are the lane timers' position loops and u_edge.arm_late (-0.47 ns), no longer
the word queue. A new fault comes with the move: u_config's dout0 pins face
the south corridor, whose hard blockage now runs under the macro, so their
nets reach the logic around the corridor with no room for a buffer near the
pin, and 22 of them exceed the SRAM's capacitance limit. The corridor under
the configuration macro needs rows, or the macro a soft blockage there, in
the next floorplan.
