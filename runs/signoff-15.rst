Fifteenth whole sign-off run: route-15, the tree stage's port leaves
===================================================================

signoff-15 is the whole sign-off of route-15, built from an empty build
folder at seven threads on a new machine: ``make place`` on commit 77a87ee
(the RTL of ba6e15b, as on route-14), with the tree stage of f7c431f (port
registers on leaf buffers of their own) and the route stage of 62f74ee
(constraints read on the first extraction) put in the working tree before
those stages started; ``make route``, ``make handoff``, ``make signoff-run
SIGNOFF_ARGS=--record`` and each project check followed. Its placement is
place-23. Stage times on this machine: global placement 613 s, place 5,316
s, tree 1,041 s, global route with repair 969 s, route 7,039 s (route-14:
306, 3,116, 638, 736 and 3,434 s), and 2,833 s for the sign-off run,
whose DRC ended last.

.. image:: signoff-15.png

The port registers' clock skew passes: 0.329 ns at ss against 0.5 ns, none
of 678 port registers over (the earliest u_engine.e1_context[47] at 5.155 ns
against a mean of 5.483 ns), 0.179 ns at tt and 0.113 ns at ff. The clocks
check still failed, on its pending row alone, which named a miss that no
longer occurs; the row is removed. Setup at ss misses by 0.305 ns on 5
endpoints: the merger's paths from u_merge.current_sample, as on route-14,
and two clock gate enables of the word queue's ring slice from
u_edge.word_valid. This run has the RTL of route-14; the merger's change of
faf992b is placed as place-24 (runs/place-24.rst).

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-14 (route-14, ba6e15b and e799a78)
     - signoff-15 (route-15, 77a87ee with f7c431f and 62f74ee)
   * - tree stage: port registers off the mean at ss after the stage
     - 0.488 ns (leaf nets, in the port rounds)
     - 0.180 ns (every register, the stage's clock report)
   * - global route after its repair: setup WNS at ss, overflow
     - -0.173 ns, none
     - -0.079 ns, none
   * - route stage: setup at ss before and after its repair
     - not recorded here
     - -0.656 ns, -0.305 ns
   * - setup at ss, func, sign-off
     - -0.129 ns, 6 endpoints, TNS -0.38 ns
     - -0.305 ns, 5 endpoints
   * - port skew at ss, sign-off
     - 0.545 ns, 211 of 679 over
     - 0.329 ns, none of 678 over
   * - SRAM clock pins (project check, budget 0.5 ns)
     - worst 0.162 ns
     - worst 0.120 ns early (u_microcode1 clk0)
   * - utilization, hold-buffer share
     - 45.0%, 2.13%
     - 45.1%, 1.98%
   * - B-stepping misses on A (project check)
     - 459 against 2,370
     - 541 against 2,377 (541 nets over 0.8 ns, no hold endpoint)

The route stage, which now reads its constraints on its first extraction,
gave the same worst setup slack at ss as sign-off (-0.305 ns).

.. code-block:: text

   startpoint                    endpoint                                         slack (ns)
   u_merge.current_sample[4]     u_merge.m1_point[3]                              -0.305
   u_edge.word_valid             u_edge.u_queue.g_ring[2].g_slice[3].u_gate       -0.289
   u_merge.current_sample[7]     u_merge.m1_kind                                  -0.142
   u_edge.word_valid             u_edge.u_queue.g_ring[2].g_slice[2].u_gate       -0.091
   u_merge.current_sample[7]     u_merge.current_sample[15]                       -0.051

Twenty-seven checks pass, among them routing, DRC, LVS, antenna (no net),
electrical (worst slew 1.107 ns at _73882_/A, worst capacitance 22.65 fF at
u_engine.u_config's dout1[0]), IR drop (0.54%, estimate), power (113.9 mW,
estimate), equivalence, gate-level simulation, coverage, mutants and hold at
every corner in both modes (+0.271, +0.109 and +0.047 ns at ss, tt and ff).
All eight project checks pass: floorplan, four-state, scan, utilization
(45.06%), hold share (1.98%), SRAM clock pins, clock-path slew (no
clock-path limit in the constraints) and B-stepping misses (541 against
2,377).
