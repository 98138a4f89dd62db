B-stepping ECO on route-15 and its sign-off run
===============================================

eco-b-5 is ``make eco-gds THREADS=7`` on route-15 (the build folder of
signoff-15), with the stage script of e4cffa5: the constraints read after
the parasitics, setup sizing by sizes and pin swaps in each round, up to
four rounds, and three diode passes (ratio margins 0, 20 and 30%, each
followed by a route) after the last round. It took 22,170 s in four
rounds, beside route-16. Its sign-off run is signoff-b-4, ``make
signoff-run-b THREADS=7 SIGNOFF_ARGS=--record``.

The rounds resized 721, 134, 59 and 32 drivers and left 199, 20, 15 and 10
nets for buffers. The diode passes found 92, 2 and 22 nets over the ratio:
the third pass's route broke the rule on more nets than the second left.

.. list-table::
   :header-rows: 1

   * - figure
     - eco-b-4 (on route-12), signoff-b-3
     - eco-b-5 (on route-15), signoff-b-4
   * - nets over 0.8 ns at ss, stage's own extraction (A before)
     - 11 (481)
     - 7 (543)
   * - pins over 0.8 ns at ss, sign-off
     - 114, worst 1.233 ns
     - 59, worst 1.017 ns (clkbuf_leaf_400_clk_acq_regs_piece_122/A, a
       clock net that the stage does not repair)
   * - setup at ss, func, stage / sign-off
     - - / -0.459 ns, 6 endpoints
     - -0.137 ns / -0.137 ns, 1 endpoint (u_merge.current_sample[8] to
       current_sample[15]; A: -0.305 ns on 5)
   * - hold with 60 ps, sign-off
     - -0.009 ns at ff, one endpoint
     - passes in both modes at every corner
   * - antenna nets, sign-off
     - 5
     - 26 (worst _38582_ on met2, ratio 594.5 against 400)
   * - frozen clock tree, sign-off
     - passes
     - fails: 4 clock buffers moved by up to 5.4 um or flipped
       (clkbuf_0_u_edge.u_queue.g_head_slice[12].slice_clk,
       clkbuf_4_4_0_..._g_slice[5].slice_clk_piece_389,
       clkbuf_leaf_296_clk_acq_regs, clkbuf_leaf_311_clk_acq_regs)
   * - diodes added, slew buffers, resized, moved
     - 1,937, 359, 884, 437
     - 2,149, 343, 951, 761
   * - instances touched, sign-off's goal (at most 3%)
     - 2.15%
     - 2.51% (the stage's own count, with fill, decap and taps left out of
       the base, is 4.69%)
   * - hold-buffer share (project check)
     - not recorded here
     - 1.95%

Twenty-six checks pass, among them equivalence with the A netlist,
routing, DRC, LVS, clocks, IR drop, power and the goals. The run fails on
the frozen clock tree (the four buffers above; the stage's legaliser moved
them, so it does not hold every clock cell in place), and stays open on
setup (-0.137 ns, one endpoint on the merger's loop, as on A), transition
(59 pins, the worst on clock leaf nets, which the stage's slew repair
leaves alone) and antenna (26 nets, after the third diode pass's route),
each under its pending row. B was built on route-15, not on route-16, whose
ECO has not been run.
