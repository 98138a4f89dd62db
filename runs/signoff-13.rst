Thirteenth whole sign-off run: route-12, the corrected floorplan height
======================================================================

signoff-13 is the whole sign-off of route-12, built from an empty build
folder by ``make place`` and ``make route`` at eight threads on commit
092b4d9: the RTL of 4077e0f (the M2 stall's lane-map compare registered a
cycle ahead) and the floorplan with its height taken after the width's
minimum. ``make handoff``, ``make signoff-run SIGNOFF_ARGS=--record`` and
each project check followed, with the sign-off configuration of f136095,
whose power sources are the strap ends of the lower core. The flow's SRAM
output buffers (abefaa4) are not in it. Its placement is place-20. Stage
times: global placement 138 s, place 2,955 s, tree 649 s, global route with
repair 793 s, route 2,991 s; sign-off 1,630 s.

.. image:: signoff-13.png

The core is 1,632 um high instead of 1,686 um, and setup at ss improved
from -1.215 ns on 78 endpoints to -0.299 ns on 5 (TNS from -36.3 to
-0.84 ns). The head load into u_merge.current_requests is gone with
7a42f98, and the gate enables with 4077e0f. What is left is the merger's
own loop from u_merge.current_sample through the current sample's request
select and the 64-slot prefix, and one head-load path:

.. code-block:: text

   startpoint                    endpoint                      slack (ns)
   u_merge.current_sample[14]    u_merge.current_sample[11]    -0.299
   u_merge.current_sample[14]    u_merge.m1_point[4]           -0.265
   u_merge.current_sample[14]    u_merge.m1_point[5]           -0.228
   u_merge.current_sample[14]    u_merge.current_sample[3]     -0.028
   u_edge.u_queue.g_read[5].slot u_merge.last_event            -0.015

.. list-table::
   :header-rows: 1

   * - check
     - signoff-12 (route-11, 5c3dd29)
     - signoff-13 (route-12, 092b4d9)
   * - verdict
     - FAIL, 25 passed
     - FAIL, 27 passed; electrical fails only on its stale pending row,
       slack is open under its row
   * - setup at ss, func
     - -1.215 ns, 78 endpoints, TNS -36.3 ns
     - -0.299 ns, 5 endpoints, TNS -0.84 ns
   * - hold at ss, tt, ff
     - +0.296, +0.094, +0.045 ns
     - +0.183, +0.055, +0.014 ns (scan_in[2] into a lane timer's SCD)
   * - antenna
     - none
     - none
   * - port skew at ss, clock-pin slew at tt
     - 0.445 ns, 88 ps
     - 0.367 ns (none of 679 over), 90 ps (none of 14,547 over)
   * - electrical
     - one capacitance miss, u_context0 dout1[13], 29.8 fF
     - clean; worst capacitance 23.9 fF (u_context0 dout1[2]), worst slew
       1.119 ns against 1.2 ns
   * - routing, DRC, LVS
     - clean
     - clean
   * - cells after synthesis, placed cells, cell area
     - 63,051, 78,267, 952,551 um2
     - 61,361, 76,240, 923,605 um2
   * - core, utilization, wire
     - 5.818 mm2, 43.7%, 6.01 m
     - 5.630 mm2, 44.5%, 5.56 m
   * - power, IR drop (estimates)
     - 110.1 mW, 0.53%
     - 109.3 mW, 0.53%
   * - B-stepping misses on the routed database (route stage's count)
     - 499 nets over 0.8 ns, no hold endpoint under 20 ps
     - 481 nets over 0.8 ns, no hold endpoint under 20 ps

The route stage's summary read -0.299 ns at ss before sign-off, the same
figure. Its repair on the routed wires took the loop from -0.531 ns to
-0.166 ns before the incremental route, and the route lost 0.13 ns of it
again. Global route had 82 overflow after its repair rounds (none on
place-21's netlist); detailed routing ended with no violation.

Hold at ff is the closest to its limit (+14 ps on a scan input into a
lane timer's scan data pin) and passes; the B stepping's 60 ps of
uncertainty is the ECO's to meet.

Project checks: the floorplan check now passes (utilization 44.5% against
44 to 48%, outline 2.10:1, macros, keep-outs and pins as planned), and so do
the scan shift simulation, the four-state simulation, utilization (44.54%,
limit 47%), the hold-buffer share (1.12%), the clock-path slew and the
B-stepping misses (479: 478 nets over 0.8 ns and one endpoint under 20 ps of
hold slack, against 2,287). The clock check fails on one SRAM clock pin:

.. code-block:: text

   u_engine.u_microcode1.u_macro/clk0  ss -0.830  tt -0.455  ff -0.291 ns
   from the clk_acq mean, budget 0.500 ns (tree stage: -0.443 ns at ss)

Every tap near the macro arrives early. Commit e799a78 puts clkbuf_8 delay
stages in front of such a pin after the tree's port-register rounds; on
this placement it took the pin to -0.065 ns at the tree stage.
