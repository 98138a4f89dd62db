Sixteenth whole sign-off run: route-16, three repair rounds on the routed wires
===============================================================================

signoff-16 is the whole sign-off of route-16: place-24 (runs/place-24.rst,
the RTL of faf992b with the tree stage of dc856b9), routed by the route
stage of 1aca38e, which runs up to three repair rounds on the routed wires
and sizes for setup in each round while functional setup at ss is missed.
``make route``, ``make handoff`` and ``make signoff-run
SIGNOFF_ARGS=--record`` ran at seven threads, then each project check. The
working tree had every file of 1aca38e except signoff/pending, which still
held the sdt:clocks row that ceb1a14 removed; the clocks check failed on
that row alone. Stage times: route 12,404 s (route-15: 7,039 s with one
round), handoff 413 s, sign-off about 3,800 s (DRC ended last). The run
went beside the B-stepping ECO on route-15.

.. image:: signoff-16.png

Route stage, functional setup at ss_100C_1v60 on its own extraction:

.. list-table::
   :header-rows: 1

   * - step
     - WNS (ns)
     - cells changed
   * - global route after repair (flow constraints)
     - -0.276
     -
   * - routed, before repair
     - -0.512 (u_merge.m1_kind)
     -
   * - round 1 repaired, before its reroute / after
     - -0.24 / -0.338
     - 149
   * - round 2 repaired, before its reroute / after
     - +0.02 / -0.071
     - 37
   * - round 3 repaired, before its reroute / after
     - +0.01 / -0.029
     - 2

Each round's reroute lost 0.04 to 0.09 ns; the sizing stops at zero slack,
so a round that ends at +0.01 ns before its reroute cannot absorb it.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-15 (route-15)
     - signoff-16 (route-16)
   * - setup at ss, func, sign-off
     - -0.305 ns, 5 endpoints
     - -0.029 ns, 1 of 30,109 endpoints (u_reg_if.request_addr[12] to
       u_edge.g_lane[28].u_timer.data_point[0])
   * - hold at ss, tt, ff (both modes)
     - +0.271, +0.109, +0.047 ns
     - +0.309, +0.078, +0.019 ns
   * - slew over 1.2 ns at ss (both modes)
     - none (worst 1.107 ns)
     - 20 pins, worst 2.049 ns (_87918_/A1, net _40215_)
   * - capacitance over the limit at ss
     - none
     - 2 pins: _87645_/X 268.7 fF (limit 198.7), _88679_/Y 166.7 fF (149.2)
   * - utilization, hold-buffer share (project checks)
     - 45.06%, 1.98%
     - 45.34%, 3.68%
   * - SRAM clock pins (project check, budget 0.5 ns)
     - worst 0.120 ns
     - worst 0.283 ns early (u_config clk0)
   * - B-stepping misses on A (project check)
     - 541 against 2,377
     - 527 against 2,426 (526 nets over 0.8 ns, 1 hold endpoint)
   * - power (tt, workload), IR drop (estimates)
     - 113.9 mW, 0.54%
     - 114.4 mW, 0.54%
   * - cells by sign-off's count
     - 59,826
     - 60,154

The merger's copies of current_sample (faf992b) and the further rounds
removed every failing path of route-15: the worst endpoint is now a lane
timer's data_point[0].

The two slow nets come from the global route stage. Net _40215_ (a buf_2,
_87645_, driving eight gates over a 288 um span) and net _41204_
(_88679_, o2bb2ai_4, into one gate) are not among the slew violators of the
global route stage's report before its repair, and are over the limit after
it (1.84 ns and 1.44 ns at ss): between the tree stage's database and the
global route stage's, that stage's repair enlarged their sinks (o21ai_2 to o21ai_4, buf_2 to buf_4, a2111oi_1 to
a2111oi_2) and its incremental global route followed, with no slew repair
after either; the route stage repairs no slew. Whether the net's route
grew in that incremental route was not measured.

Twenty-six checks pass, among them routing, DRC, LVS, antenna, equivalence,
gate-level simulation, coverage, mutants, IR drop and power. All eight
project checks pass (floorplan, four-state, scan, utilization 45.34%, hold
share 3.68%, SRAM clock pins, clock-path slew with no clock-path limit, and
B-stepping misses 527 against 2,426).
