Layout route-21: the route stage that delays early port registers and repeats antenna repair
========================================================================================

route-21 is ``make handoff THREADS=14`` at commit 641af6b (the RTL of
a600567; the flow of route-20 with the route stage of d8ffdb9 and 641af6b),
from an empty build folder on a new machine. The stages up to the global
route have the same inputs as route-20's; the placement timing is the same
(setup WNS -1.787 ns, hold +0.322 ns at ss in functional mode,
build/sdt/reports/place_timing.txt), as are the tree stage's figures (clk_acq
mean 5.524 ns at ss on estimates, port registers within 0.196 ns, SRAM
clock pins -0.011 to +0.346 ns from the mean) and the global route (no
overflow after 15 rounds; functional setup at ss -0.287 ns after the stage's
repair).

Stage times at fourteen threads (stage log): synthesis 120 s, global
placement 256 s, placement 4,251 s, tree 2,659 s, global route 1,200 s,
route 8,172 s, finish 30 s, GDS 48 s. The route stage ran once before this
one with the port set of d8ffdb9 (no scan ports), and was stopped after its
first repair round had measured no early port register (674 registers,
worst +0.197 ns); that run is not recorded further.

Port registers
--------------

Sign-off takes as port registers the ends of timed paths from every input
and the starts of paths to every output in functional mode. The scan inputs
reach the chains' first registers' scan data pins, whose checks stay timed
with scan_en held low, so the chains' end registers count. A session with
the ss corner alone and the functional constraints, on this layout's first
extraction (build/sdt/routed_first.odb and its ss SPEF), with the scan
ports counted, gives 679 port registers of clk_acq, the mean 5.711 ns, and
u_edge.g_lane[0].u_timer.data_point[12] at -0.513 ns: signoff-20's figures
on route-20. Without the scan ports it gives 674 registers, worst +0.197 ns.

Route stage (build/sdt/logs/route.log, build/sdt/reports/route_summary.txt):

.. list-table::
   :header-rows: 1

   * - step
     - figure
   * - round 1, before its repair
     - 684 port registers of clk_acq (scan ports counted), 1 over 0.5 ns:
       data_point[12] at -0.513 ns; a clkbuf_2 in front of it and one in
       front of two registers of lane 1's position (about -0.45 ns)
   * - round 1
     - 126 cells changed, 97 hold buffers; functional setup at ss -0.034 ns
       after its route and extraction
   * - round 2, before its repair
     - worst port register data_point[12] at -0.335 ns, none early
   * - round 2
     - 2 cells changed, 1 hold buffer; functional setup at ss +0.062 ns
   * - antenna, after round 2
     - 3 nets over the ratio; two closing rounds of repair (23 diodes each)
       and routing, then none
   * - end of stage (last extraction, flow constraints)
     - worst port register -0.336 ns at ss, -0.201 ns at tt, -0.123 ns at
       ff; hold +0.294 ns at ss, +0.090 ns at tt, +0.055 ns at ff; router
       violations 0; 475 nets over 0.8 ns (B-stepping count)

The stage's setup figure at ss in its summary (-0.391 ns) is taken with the
flow constraints, in which scan_en and test_mode are free; the functional
figure above holds them low, as sign-off's functional mode does.

Utilization after finish: 45.2% (build/sdt/reports/final_area.txt).

Sign-off run signoff-21
-----------------------

``make signoff-run THREADS=12 SIGNOFF_ARGS=--record`` on route-21, 3,608
s: SIGNOFF PASS, 29 checks pass, and frozen, rebuilt, levels, faults and
record do not apply to the A configuration (build/sdt/signoff/report.json).
The run had the antenna and clocks rows of route-20 still in
signoff/pending. With them removed, ``signoff run signoff/sdt.toml --only
antenna,clocks -j 14`` on the same database passes both (2 of 2 checks,
1,287 s).

- antenna: 0 nets break an antenna rule.
- clocks: port skew at ss in functional mode 0.336 ns against 0.5 ns, 0 of
  679 port registers over (u_edge.g_lane[0].u_timer.data_point[12] at
  5.376 ns, mean 5.712 ns); clk_reg 0.016 ns against 1.2 ns; clock-pin
  slew at tt 118 ps (u_engine.e1_context[98]); 14,802 clock pins on the
  tree.
- slack: setup +0.061 ns at ss (u_edge.u_queue.g_read[36].slot[1] to
  u_merge.last_event), +3.77 ns at tt, +4.38 ns at ff; hold +0.294 ns at
  ss, +0.090 ns at tt, +0.055 ns at ff (u_engine.writeback_data[125] to
  u_engine.e3_context[125], also in shift mode).
- electrical: no pin over a limit; worst slew u_engine.u_context2.u_macro/
  din0[21] 1.105 ns at ss.
- IR drop 0.54% (VPWR) and 0.52% (VGND), an estimate, since the SRAM power
  is what the requirements assume; DRC 0, LVS clean.

Figures written by ``--record`` to runs/signoff.csv: setup +0.061 ns, hold
+0.055 ns, cell area 962,912 um2, wire length 5,599,800 um, power 113.5 mW
(estimate through the SRAMs' typical-only Liberty).

Sign-off run signoff-22
-----------------------

``make signoff-run THREADS=14 SIGNOFF_ARGS=--record`` on route-21 with the
present signoff/pending (the antenna and clocks rows removed, and the B
rows of eco-b-7 as well), 3,334 s: ``SIGNOFF PASS sdt: 29 passed; not
applicable: frozen, rebuilt, levels, faults, record``. Its recorded figures
equal signoff-21's (setup +0.061283 ns, hold +0.055147 ns, cell area
962,912 um2, power 113.51 mW), so runs/signoff.csv is unchanged.

Project checks
--------------

The project checks of ``make signoff`` (its CHECK_RULES), each run as
``make check-NAME THREADS=2`` on route-21's build folder, one after the
other, beside the B stage; all nine pass (build/sdt/checks/):

.. list-table::
   :header-rows: 1

   * - check
     - verdict
   * - floorplan
     - pass: outline 3,470.2 x 1,653.8 um (2.10:1), macro corridor 95.0 um,
       gap at least 60.0 um, clock nets on met3-met4, utilization 45.2%
   * - fourstate
     - pass: 0 unknown control outputs in 10,140 samples after reset on
       the final netlist
   * - spread
     - pass: 4 of 4 seeds, 768 trials
   * - scan
     - pass: 8 chains, 14,788 flops, flush and random streams out after
       exactly each chain's length on the final netlist
   * - utilization
     - pass: 45.24% of the core (limit 47.0%)
   * - holdshare
     - pass: 2.37% of cell area (2,286 hold buffers, 22,808 of 962,912
       um2; limit under 8%)
   * - clocks
     - pass: 0 of 42 SRAM clock pin arrivals over 0.5 ns at three corners,
       worst u_engine.u_context3.u_macro/clk0 +0.363 ns from the clk_acq
       mean at ss
   * - clock-slew
     - pass in both modes: the constraints set no clock-path transition
       limit of their own, so there is nothing to measure beyond sign-off's
       clock-pin slew
   * - eco-misses
     - pass: 475 B-stepping misses (475 nets over 0.8 ns, no endpoint under
       0.02 ns of hold slack with 60 ps), against 3% of 80,597 instances
       (2,417)
