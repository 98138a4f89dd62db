B-stepping ECO on route-18 and its sign-off run
===============================================

eco-b-6 is ``make eco THREADS=10`` and ``make eco-gds THREADS=10`` on
route-18 (the build folder of signoff-18, the RTL of a600567), with the
stage script of 7a0383d: slew target 10% under the 0.8 ns limit, hold
margin 20 ps, up to four rounds, every placed cell locked while the resized
cells are legalised, while slew and hold buffers go in and while diodes go
in, and up to four diode passes (ratio margins 10, 20, 20 and 20%) that stop
at the first clean check. It took 19,001 s, beside both sign-off runs of
route-18 and a CI run. Its sign-off run is signoff-b-5, ``make
signoff-run-b THREADS=12 SIGNOFF_ARGS=--record``, with ``make
check-holdshare-b`` beside it.

A trial of the same stage before the lock of 7a0383d, on route-17, stopped
in its first round: the resizer's buffer insertion ran 25 whole-block
detailed placements, with no cell locked, and they moved the A inverter
_45099_ 10.88 um from its place.

The rounds resized 1,151, 166, 83 and 47 drivers and left 289, 22, 11 and 4
nets for buffers. The diode passes found 95, 15, 15 and 3 nets over the
ratio, and 2 remained after the fourth pass's route.

.. list-table::
   :header-rows: 1

   * - figure
     - eco-b-5 (on route-15), signoff-b-4
     - eco-b-6 (on route-18), signoff-b-5
   * - nets over 0.8 ns at ss, stage's own extraction (A before)
     - 7 (543)
     - 4 (490)
   * - pins over 0.8 ns at ss, sign-off
     - 59, worst 1.017 ns on a clock leaf net
     - 28, worst u_engine.u_context2.u_macro/din0[21] 1.099 ns: 22
       antenna diode pins, two context2 data pins, two slew-buffer inputs,
       two driver outputs; no clock pin
   * - setup at ss, func, stage / sign-off
     - -0.137 ns / -0.137 ns, 1 endpoint
     - -0.012 ns / -0.012 ns, 1 endpoint (u_edge.u_queue.head_entry[760]
       to u_merge.g_sample[1].bits[0]; A: +0.053 ns)
   * - hold with 60 ps, sign-off
     - passes in both modes at every corner
     - passes in both modes at every corner (stage, flow constraints:
       -0.019 ns before, +0.009 ns after)
   * - antenna nets, sign-off
     - 26
     - 2 (op_done_rdata[14] on met2, 637.5 against 400; net5801 on met3,
       7,331.5 against 6,599.2)
   * - frozen clock tree, ports, logic, pins, outline, sign-off
     - fails: 4 clock buffers moved
     - passes (the stage's report: clock cells moved or resized 0)
   * - diodes added, slew buffers, resized, moved
     - 2,149, 343, 951, 761
     - 1,446, 484, 1,382, 731 (farthest 9.85 um)
   * - instances touched, stage's count (fill, decap and taps left out)
     - 4.69%
     - 4.10% (3,341 of 81,404)
   * - instances touched, sign-off's goal (at most 3%)
     - 2.51%
     - 3.17% (fails the goal)
   * - hold-buffer share (project check)
     - 1.95%
     - 2.56%

signoff-b-5 (3,023 s) ended ``SIGNOFF FAIL sdt_b (not signed off): 25
passed; failed: frozen, goals; open: antenna, slack, electrical``. 25 checks
pass, among them equivalence with the A netlist, routing, DRC, LVS,
clocks, IR drop, power and hold with 60 ps at every corner in both modes
(+200 ps at ss, +17 ps at tt, +9 ps at ff). The frozen check failed only on
its pending row, which had nothing under it (the clock tree, ports, logic,
pins and outline all match A); the row is removed. The goals check fails
on the instances touched, 3.17% against at most 3%; eco-b-5 touched
2.51%, and this run's four slew rounds and four diode passes touch more.
That item now has a pending row. Slack, electrical and antenna stay open
under their rows, rewritten for this run.

Setup: the stage's sizing in each round (sizes and pin swaps, before the
resized cells are legalised) does not hold the A stepping's slack through
the round's reroute. With the flow constraints the clk_acq group moved from
-0.01 ns (round 1 routed) to -0.03, +0.06 and -0.02 ns over the four
rounds, and the sign-off ends at -0.012 ns on one merger endpoint.
Transition: by the stage's own extraction 4 nets stay over the target; by
sign-off's, 28 pins, 22 of them antenna diode pins on the same few slow
nets; this run does not say which of the stage's four nets they are, nor
why sign-off's extraction finds more than the stage's. Antenna: the fourth pass's route left 2
nets over the ratio.
