Fourteenth whole sign-off run: route-14, the winner in four groups
=================================================================

signoff-14 is the whole sign-off of route-14, built from an empty build
folder at seven threads beside route-12's ECO: ``make route`` on commit
ba6e15b (the winner's slot and timer point taken in four groups of 16 slots,
with the RTL of da76cd4 and 140a40b before it), whose working tree was moved
to e799a78 before the tree stage started, so that the tree stage ran with
e799a78's delay stages in front of early SRAM clock pins (the two commits
differ in flow/cts.tcl and in records only). ``make handoff``, ``make
signoff-run SIGNOFF_ARGS=--record`` and each project check followed. Its
placement is place-22. Stage times: global placement 306 s, place 3,116 s,
tree 638 s, global route with repair 736 s, route 3,434 s.

.. image:: signoff-14.png

Setup at ss misses by 0.129 ns on 6 endpoints (0.38 ns in all), all in the
merger: the winner's timer point and kind (u_merge.m1_point, m1_kind) and
the loop back into current_sample, each from current_sample. The port
registers' clock skew fails: the west capture registers came up to 0.488 ns
off the mean already in the tree stage's port rounds, and 0.545 ns at
sign-off.

.. code-block:: text

   startpoint                    endpoint                      slack (ns)
   u_merge.current_sample[4]     u_merge.m1_point[1]           -0.129
   u_merge.current_sample[0]     u_merge.m1_kind               -0.075
   u_merge.current_sample[6]     u_merge.m1_point[4]           -0.058
   u_merge.current_sample[10]    u_merge.current_sample[4]     -0.053
   u_merge.current_sample[10]    u_merge.current_sample[15]    -0.048
   u_merge.current_sample[0]     u_merge.m1_point[3]           -0.013

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-13 (route-12, 092b4d9)
     - signoff-14 (route-14, ba6e15b and e799a78)
   * - setup WNS / TNS at ss on the placement's global route
     - -1.783 / -121.6 ns
     - -1.342 / -161.1 ns
   * - global route after its repair: setup WNS at ss, overflow
     - -0.607 ns, 82
     - -0.173 ns, none
   * - setup at ss, func, sign-off
     - -0.299 ns, 5 endpoints, TNS -0.84 ns
     - -0.129 ns, 6 endpoints, TNS -0.38 ns
   * - port skew at ss
     - 0.367 ns, none of 679 over
     - 0.545 ns, 211 of 679 over (u_edge.word_samples)
   * - SRAM clock pins (project check, budget 0.5 ns)
     - u_microcode1 clk0 0.830 ns early, failing
     - worst 0.162 ns (u_microcode0 clk1), passing
   * - utilization, hold-buffer share
     - 44.5%, 1.12%
     - 45.0%, 2.13%
   * - B-stepping misses on A (project check)
     - 479 against 2,287
     - 459 against 2,370

Twenty-seven checks pass, among them routing, DRC, LVS, antenna,
electrical (worst slew 0.996 ns, worst capacitance 21.9 fF), IR drop (0.54%,
estimate), power (111.5 mW, estimate), equivalence, gate-level simulation,
coverage, mutants and hold at every corner (+0.258, +0.083 and +0.044 ns at
ss, tt and ff); the run fails on clocks and leaves slack open under its
pending row. All eight project checks pass (floorplan at 45.0%, scan,
four-state, utilization, hold share 2.13%, SRAM clock pins, clock-path slew
and B-stepping misses, 459 against 2,370).
