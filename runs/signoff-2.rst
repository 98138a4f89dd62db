Second whole sign-off run
=========================

The second whole run, ``signoff run signoff/sdt.toml -j 7 --record``, judges
route-4 (runs/route-4.rst): the routed database, GDS, final netlist and
hand-off views that ``make signoff THREADS=7 GLOBAL_REPAIR=0 ROUTE_PASSES=6
SIGNOFF_ARGS=--record`` built in a checkout of commit f8ffe1a (RTL of commit
14693ae), in both modes, func and shift, at the slow, typical and fast
corners. That checkout lies beside the project's locked limits, so the lock
check compared them. The block is one flat level, so flat timing across a
hierarchy does not apply. The run took 30 minutes, DRC the longest part, and
wrote its figures to runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure or cause
   * - lock, design, size, bench, coverage, mutants
     - pass
     - bench 16 of 16 items, coverage and mutants above their bars
   * - equiv, rtl, gatesim, crossings
     - pass
     - equivalence compared with scan_en and test_mode at 0
   * - placement, macros, grid, power, ir, corners, parasitics
     - pass
     - IR drop 0.52% on VPWR and 0.50% on VGND (estimates: SRAM power as
       the requirements assume)
   * - sdc, constrained, exceptions, goals
     - pass
     -
   * - structure
     - fail
     - only because the pending rows for the undriven clock-buffer input
       and the second driver of clk_acq now match nothing: the tree stage's
       fix holds on a routed database, and the rows are removed
   * - record
     - fail
     - likewise, the row that said runs/signoff.csv was not yet written
   * - antenna
     - open
     - 60 nets over the ratio (worst 448.95 against 400 on met2), left by
       the antenna round after detailed routing
   * - electrical
     - open
     - 1,661 pins over 1.2 ns at ss (worst 15.19 ns, a net with diodes
       through the overflow), 70 over capacitance (worst
       ``u_merge.m1_levels[11]`` 1,302 fF against 365 fF)
   * - slack
     - open
     - setup -14.72 ns at ss (lane 7's timer), -4.29 ns at tt; hold -3.50
       ns at ss and -1.31 ns at ff, removal -0.70 ns, pulse width -5.82 ns,
       all at lane 25's count registers, whose clock net reads 4.9 ns edges
   * - clocks
     - open
     - port skew 0.765 ns at ss (limit 0.5 ns, 288 of 679 port registers
       over); clock-pin slew 4,895 ps at tt on lane 25's count registers,
       980 of 10,665 pins over 150 ps
   * - routing
     - open
     - 2,041 met1, 1,460 met2 and 550 met3 shorts, 427 met1, 387 met2,
       203 met3 and 110 met4 spacing, and cut faults, where the global
       route overflowed
   * - lvs
     - open
     - 200 shorts (supplies among them) and 3,156 wires touching the 1 kB
       SRAMs' inner met1 at their edges
   * - drc
     - open
     - 780 m1.2 and 684 m2.2 spacing, 118 m1.7 and 16 m2.7 area, 86 m3.2,
       38 m4.2 and small counts of width and cut rules
   * - frozen, rebuilt, levels, faults
     - not applicable
     - nothing frozen, no rebuilt view, no hardened block, no listed fault

.. code-block:: text

   fail setup/func/ss_100C_1v60: -14.721 ns (at least 0), u_edge.word_samples[123]$_DFF_PN0_/Q
        to u_edge.g_lane[7].u_timer.position[3]$_DFFE_PN0P_/D; 1182 of 21788 endpoints miss, by 3546 ns in all
   fail hold/func/ss_100C_1v60: -3.4976 ns (at least 0), u_edge.g_lane[17].u_timer.count[14]$_DFF_PN0_/Q
        to u_edge.g_lane[25].u_timer.count[15]$_DFF_PN0_/SCD; 57 of 21780 endpoints miss, by 26.99 ns in all
   fail hold/func/ff_n40C_1v95: -1.3076 ns (at least 0), u_edge.g_lane[17].u_timer.count[14]$_DFF_PN0_/Q
        to u_edge.g_lane[25].u_timer.count[15]$_DFF_PN0_/SCD; 121 of 21780 endpoints miss, by 15.43 ns in all
   fail port_skew/func/ss_100C_1v60/clk_acq: 0.76532 ns (at most 0.5), u_edge.g_lane[18].u_timer.count[5]$_DFF_PN0_/CLK
        at 5.318, mean 6.083; 288 of 679 port registers over
   SIGNOFF FAIL sdt (not signed off): 21 passed; failed: structure, record; open: routing, antenna, drc, lvs,
        slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults

The project's own checks on the same database, run by ``make signoff``:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan
     - fail on the layers item alone, a fault of the check (each net
       "routed on li1"), fixed in commit 716b5cf; the fixed check passes
       route-4's final database (runs/checks.rst). Every other item
       passes: utilization 44.1%, outline 2.06:1, macros, keep-outs, pins,
       power sources, 8 scan chains.
   * - utilization
     - pass, 44.10% (at most 47%)
   * - holdshare
     - pass, 1.41% of cell area in hold buffers (under 8%)
   * - fourstate
     - pass, 0 unknown control outputs in 10,140 samples after reset
   * - scan
     - pass, 8 chains and 10,665 flops shifted, flush and random streams
   * - clocks
     - pass, every SRAM clock pin within 0.5 ns of the clk_acq mean
       (worst u_context0 clk0 -0.474 ns at ss)
   * - clock-slew
     - pass, the constraints set no clock-path transition limit of their
       own, so there is none to measure (sign-off's clocks check holds the
       150 ps limit at tt)
   * - eco-misses
     - pass, 2,694 B-stepping misses (2,498 nets over 0.8 ns, 196
       endpoints under 20 ps of hold) against 2,719, 3% of the instances

The figures in runs/signoff.csv are route-4's: setup -14.72 ns, hold
-3.50 ns, 938,269 um2 of cells, 9.63 m of wire, 107.4 mW (estimate:
typical SRAM views). This is a first pass, however dirty: its routing, LVS
and timing failures all come from the overflow of the old netlist, which
commit 303def3 removed (runs/place-8.rst).
