First whole sign-off run
========================

The first whole run, ``signoff run signoff/sdt.toml -j 7 --record``, judges
route-1 (routed database, GDS and final netlist of commit 27b81fe, RTL of
commit 8f4067b) in both modes, func and shift, at the slow, typical and
fast corners. It ran in a separate checkout of that commit, where no locked
limits lie beside the project, so its lock check reads N/A; CI compares the
lock on every landing. The block is one flat level, so flat timing across a
hierarchy does not apply.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure or cause
   * - design, size, bench, coverage, mutants
     - pass
     - bench 16 of 16 items, mutants above both bars
   * - equiv, rtl, gatesim, crossings
     - pass
     - failed only on pending rows written before a routed database existed
   * - placement, macros, grid, power, ir, corners, parasitics
     - pass
     - same; IR drop 0.49% on VPWR and 0.47% on VGND (estimates: the SRAMs'
       power is the 6 mW a macro of the requirements)
   * - sdc, constrained, exceptions
     - pass
     - same
   * - structure
     - fail
     - undriven input of the clock port buffer and two drivers on clk_acq
       (a renaming fault of the tree stage, since fixed); four constant
       comparator-number bits, since listed under ``[[allow]]``
   * - antenna
     - fail
     - 2,362 nets (antenna repair left out of route-1)
   * - electrical
     - fail
     - 3,252 pins over 1.2 ns at ss, worst 5.59 ns; 231 over capacitance
   * - slack
     - fail
     - setup -14.35 ns at ss (lane timer count loop), -1.46 ns at tt; hold
       -1.24 ns at ss, -0.48 ns at ff; recovery -2.43 ns at ss
   * - clocks
     - fail
     - port skew 1.76 ns at ss (limit 0.5 ns), clock-pin slew 1,263 ps at tt
       on 571 pins (limit 150 ps)
   * - routing
     - fail
     - 36,926 markers (18,249 shorts, 17,366 metal spacing, 1,299 cut)
   * - lvs
     - fail
     - 2,775 shorts, supplies among them; wires touching the SRAMs' inner
       met1 (92,755 faults at the 1 kB macros, 5,223 at the 2 kB)
   * - drc
     - not finished
     - KLayout's deck had run 27 minutes on route-1's GDS when this record
       was written, so the run's report.json and runs/signoff.csv were not
       written either

.. code-block:: text

   fail setup/func/ss_100C_1v60: -14.354 ns (at least 0), u_edge.g_lane[22].u_timer.position[0]$_DFFE_PN0P_/Q
        to u_edge.g_lane[22].u_timer.count[9]$_DFF_PN0_/D; 1076 of 21759 endpoints miss, by 4749 ns in all
   fail hold/func/ff_n40C_1v95: -0.47557 ns (at least 0), u_edge.u_queue.head_entry[453]$_DFF_PN0_/Q
        to u_edge.word_samples[416]$_DFF_PN0_/SCD; 279 of 21752 endpoints miss, by 20.19 ns in all
   fail port_skew/func/ss_100C_1v60/clk_acq: 1.7632 ns (at most 0.5), u_edge.word_samples[416]$_DFF_PN0_/CLK
        at 9.779, mean 8.015; 218 of 679 port registers over

The project's own checks on the same database:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - utilization
     - pass, 42.89% (at most 47%)
   * - holdshare
     - pass, 1.63% of cell area in 1,479 hold buffers
   * - fourstate
     - pass, no unknown control output in 10,140 samples after reset
   * - scan
     - pass, 8 chains and 10,665 flops flushed and shifted
   * - clock-slew
     - pass, the constraints set no clock-path transition limit
   * - floorplan
     - fail, utilization 42.9% under the 44 to 48% window, and signal
       wires on li1 (11 of 13 items pass, after the scan item learned to
       follow a buffered scan_en)
   * - clocks
     - fail, 9 of 42 SRAM clock pin arrivals over 0.5 ns, worst +1.027 ns
   * - eco-misses
     - fail, 6,672 B-stepping misses against 2,495

Every failure stands in ``signoff/pending`` with its figure and cause. The
next work is the front end's placement (runs/place-4.rst), which sets the
setup misses, the overflow and with it most of the rest; then the full
route stage with antenna, setup and hold repair, and the tree again with
the fixed port buffering.
