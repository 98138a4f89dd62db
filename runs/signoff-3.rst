Third whole sign-off run
========================

The third whole run, ``signoff run signoff/sdt.toml -j 5 --record``, judges
route-5 (runs/route-5.rst): the netlist of commit 303def3 with its per-lane
profile copies, routed with the committed defaults by ``make signoff
THREADS=5 SIGNOFF_ARGS=--record`` in a checkout of commit 53af396, in both
modes at the slow, typical and fast corners. The checkout lies beside the
locked limits, so the lock check compared them. The block is one flat level,
so flat timing across a hierarchy does not apply. The run took 27 minutes
and wrote its figures to runs/signoff.csv, which now holds route-5's.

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
     - power 106.0 mW, IR drop 0.47% on VPWR and 0.45% on VGND (estimates:
       typical SRAM views, SRAM power as the requirements assume)
   * - sdc, constrained, exceptions, goals
     - pass
     -
   * - structure, record
     - fail
     - on the three pending rows of 53af396 that signoff-2 had already
       found stale, removed since
   * - slack
     - open, 44 of 45 items pass
     - setup -3.94 ns at ss on the word queue's clock-gate enables
       (``head_entry[599]`` to ``g_ring[1].g_slice[3].u_gate``), 276 of
       25,949 endpoints; setup at tt and ff, hold at every corner in both
       modes, recovery, removal and pulse width pass
   * - clocks
     - open, 13 of 16
     - port skew 0.566 ns at ss (limit 0.5 ns, 15 of 679 port registers
       over, worst ``u_edge.word_samples[468]``); clock-pin slew 194 ps at
       tt on 84 of 12,713 pins (limit 150 ps)
   * - electrical
     - open, 9 of 19
     - 45 pins over 1.2 ns at ss (worst 2.47 ns), 5 at tt, 2 at ff; two
       capacitance misses at ss, one an SRAM output (28.6 against 27.6 fF)
   * - antenna
     - open
     - 33 nets over the ratio (worst 652 against 400 on met3), left by the
       antenna round after detailed routing
   * - routing
     - open
     - 139 shorts (89 on met1) and 56 spacing faults by sign-off's
       checker, the 197 violations that the router's antenna round left
   * - lvs
     - open, 10 of 11
     - 42 shorts, one of them with VPWR; the SRAM edge faults of route-4
       are gone
   * - drc
     - open
     - 41 markers: 21 m1.2, 13 m2.2, 5 m3.2, 1 m4.2 spacing and 1 npc.2
   * - frozen, rebuilt, levels, faults
     - not applicable
     -

.. code-block:: text

   fail setup/func/ss_100C_1v60: -3.9439 ns (at least 0), u_edge.u_queue.head_entry[599]$_DFF_PN0_/Q
        to u_edge.u_queue.g_ring[1].g_slice[3].u_gate.u_cell/GATE; 276 of 25949 endpoints miss, by 457.5 ns in all
   fail port_skew/func/ss_100C_1v60/clk_acq: 0.56593 ns (at most 0.5), u_edge.word_samples[468]$_DFF_PN0_/CLK
        at 6.179, mean 5.613; 15 of 679 port registers over
   fail slew/func/tt_025C_1v80: 193.97 ps (at most 150), u_edge.u_queue.g_ring[2].entry[768]$_DFF_PN0_/CLK;
        84 of 12713 pins over

Against signoff-2 (route-4, the old netlist without repair at global route):

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-2
     - signoff-3
   * - setup at ss / tt
     - -14.72 / -4.29 ns
     - -3.94 ns / met
   * - hold at ss / ff
     - -3.50 / -1.31 ns
     - met (+0.007 ns at ff in the flow's report)
   * - sign-off DRC markers
     - 1,746
     - 41
   * - shorts by sign-off's router checker (met1 to met3 on route-4),
       LVS shorts
     - 4,051, 200
     - 139, 42
   * - pins over 1.2 ns at ss
     - 1,661
     - 45
   * - port skew, clock-pin slew at tt
     - 0.765 ns, 4,895 ps on 980 pins
     - 0.566 ns, 194 ps on 84 pins
   * - wire length, cell area
     - 9.63 m, 938,269 um2
     - 6.20 m, 911,671 um2

The project's own checks on route-5's database, run by ``make signoff``:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan
     - fail: utilization 43.6% on the routed database, under the 44.0 to
       48.0% window for 46%, since the outline was sized for the old
       netlist's growth; the layers item failed too, by the check's fault
       fixed in 716b5cf, and the fixed check run on the same database
       passes it (every other item passes)
   * - utilization
     - pass, 43.63% (at most 47%)
   * - holdshare
     - pass, 2.50% of cell area in hold buffers (under 8%)
   * - fourstate
     - pass, 0 unknown control outputs in 10,140 samples after reset
   * - scan
     - pass, 8 chains and 12,713 flops shifted, flush and random streams
   * - clocks
     - fail: u_config's clk0 arrives 0.591 ns after the clk_acq mean at ss
       (budget 0.5 ns); the other 41 SRAM clock pins are within it
   * - clock-slew
     - pass, the constraints set no clock-path transition limit of their
       own, so there is none to measure (sign-off's clocks check holds the
       150 ps limit at tt)
   * - eco-misses
     - pass, 724 B-stepping misses (721 nets over 0.8 ns, 3 endpoints under
       20 ps of hold) against 2,452, 3% of the instances
