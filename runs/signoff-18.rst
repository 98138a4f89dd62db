Eighteenth whole sign-off run: route-18, the clock tree with bounded net slew
=============================================================================

signoff-18 is the whole sign-off of route-18: the RTL of a600567 and the
placement of route-17, with the tree stage of 7b146ef, which holds every
clock net that a tree buffer drives under 0.5 ns of slew at ss on placement
estimates (a slow net's buffer is upsized, else a clkbuf_16 clone takes half
its loads, else a repeater stands halfway), and which moves the buffer of a
late SRAM clock pin to an earlier tap. The tree, global route, route, finish
and hand-off stages ran again at ten threads (``make route``, ``make
handoff``; synthesis, global placement and placement kept their route-17
results, whose inputs had not changed), the sign-off run (``make signoff-run
SIGNOFF_ARGS=--record``) at twelve, the project checks beside it at two.

.. image:: signoff-18.png

Stage times: tree 3,403 s, global route 1,479 s, route 6,400 s (two repair
rounds), finish, GDS and hand-off views 352 s, sign-off 3,515 s (DRC last).

Tree stage, on placement estimates at ss (build/sdt/reports/cts_clock.txt):
worst slew of a tree-driven clock net 0.499 ns (route-17's tree, measured
the same way on its estimates, 0.87 ns, and up to 0.99 ns once routed); port
registers of clk_acq within 0.336 ns of the mean (u_trigger.fld_valid), SRAM
clock pins from -0.096 to +0.338 ns of the register mean, clk_acq spread
2.045 ns (route-17: 1.734 ns), hold buffers 2.32% of cell area.

.. list-table::
   :header-rows: 1

   * - step
     - functional setup at ss (ns)
     - cells changed
   * - global route, before repair (flow constraints, clk_acq group)
     - -1.56 (merger)
     -
   * - global route, after repair (flow constraints, clk_acq group)
     - -0.30 (u_merge.last_event)
     -
   * - routed, before repair
     - -0.099 (u_edge.u_queue.count[0])
     -
   * - round 1 repaired and routed
     - -0.186 (u_merge.last_event)
     - 176 (resized cells, pin swaps and 4 hold buffers)
   * - round 2 repaired and routed
     - +0.053
     - 19 (5 of them hold buffers)

The flow constraints' path-delay group shows -0.40 ns on the scan enable
and reset pins of the word queue in the stage reports; those paths exist
only in the flow constraints, which leave scan_en and test_mode free, and
the sign-off modes time them as met (slack, 45 of 45).

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-17 (route-17)
     - signoff-18 (route-18)
   * - setup at ss, func, sign-off
     - +0.042 ns
     - +0.053 ns (u_edge.u_queue.g_read[25].slot[0] to u_merge.last_event)
   * - hold at ss, tt, ff (both modes)
     - +0.306, +0.099, +0.043 ns
     - +0.172, +0.059, +0.004 ns (all on smp_data[2] to
       u_edge.word_samples[2])
   * - slew at ss (limit 1.2 ns, both modes)
     - 2 pins over, worst 1.245 ns
     - none over, worst u_engine.u_context2.u_macro/din0[19] 1.169 ns
   * - capacitance over the limit at ss
     - none
     - none
   * - port skew of clk_acq at ss (limit 0.5 ns)
     - 0.674 ns, u_reg_if.request_wdata[29] late
     - 0.308 ns, u_trigger.fld_data[11] early (5.621 ns, mean 5.929 ns)
   * - clock-pin slew at tt (limit 150 ps)
     - 92 ps
     - 107 ps (u_engine.e1_context[91])
   * - SRAM clock pins (project check, budget 0.5 ns)
     - u_context2 clk0 +0.750 ns late
     - all 42 within budget at three corners, worst u_config clk1 -0.497
       ns at ss
   * - utilization, hold-buffer share (project checks)
     - 45.30%, 2.82%
     - 45.39%, 2.58%
   * - B-stepping misses on A (project check)
     - 495 against 2,437
     - 491 against 2,442 (490 nets over 0.8 ns, 1 hold endpoint under
       20 ps: smp_data[2] at ff)
   * - power (tt, workload), IR drop (estimates)
     - 115.2 mW, 0.54%
     - 119.1 mW, 0.54%
   * - cells by sign-off's count
     - 60,063
     - 60,063
   * - global route overflow before repair, router violations, DRC
     - 143, 0, clean
     - 210 in the first global route, 0 after detailed routing, 0, clean

27 checks pass, among them routing, DRC, LVS, antenna, equivalence,
gate-level simulation, coverage (lines and branches 100%), mutants (28 of 30
and 19 of 20), IR drop, power and slack (45 of 45). Clocks and electrical
failed only on their pending rows (sdt:clocks and sdt:electrical), which the
run found with nothing under them; both rows and the project's own row for
the SRAM clock pins are removed. All nine project checks pass (floorplan,
four-state, reset spread, scan, utilization, hold share, SRAM clock pins,
clock-path slew with no clock-path limit, B-stepping misses).

With the three rows removed, ``signoff run signoff/sdt.toml --only
clocks,electrical`` on the same database passed both (16 of 16 and 19 of
19), and a second whole run on it (``make signoff-run THREADS=8
SIGNOFF_ARGS=--record``, 4,034 s) ended ``SIGNOFF PASS sdt: 29 passed; not
applicable: frozen, rebuilt, levels, faults, record``, with the same figures
in runs/signoff.csv.

The power rose by 3.9 mW, 3.8 mW of it in the clock network by the
power check's breakdown: clock power 31.7 mW against signoff-17's 27.9 mW,
sequential and macro power unchanged (17.8 and 65.7 mW), from the tree
stage's clones and repeaters. The hold slack at ff is 3.6 ps on an
input port path (smp_data[2]); the B stepping's 60 ps uncertainty makes it
its one hold endpoint.

The mutant draw's survivors are those of signoff-17: u_reg_if.in_flight and
u_comparators.hit_op_write without reset, and u_acq_reset.first without
reset.
