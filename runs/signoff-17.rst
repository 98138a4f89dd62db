Seventeenth whole sign-off run: route-17, the RTL with the lane timer and reset mends
===================================================================================

signoff-17 is the whole sign-off of route-17, a new layout from synthesis of
the RTL of a600567. That RTL mends two faults of the RTL under route-16: a
lane timer point on the sample of a transition of its own lane was generated
(8439f77), and at the first clock edge after a reset asserted, the registers
that drive macro pins and hold the register answer loaded from sources that
the same reset was clearing asynchronously (fbaebb2; every clk_acq register
but the east outputs, and every clk_reg side register but the port outputs,
now clears through its reset's two-flop synchronizer). The flow is that of
87f6082: the global route stage repairs slew and capacitance again after its
setup and hold repair, and the route stage sizes setup to a 0.1 ns margin.
Every stage ran at ten threads from an empty build folder (``make route``,
``make handoff``), the sign-off run (``make signoff-run
SIGNOFF_ARGS=--record``) at twelve, the project checks beside it at two.
No ECO or metal change of an earlier layout is carried over.

.. image:: signoff-17.png

Stage times: synthesis 146 s, global placement 207 s, place 4,106 s, tree
1,426 s, global route 1,625 s, route 7,480 s (two repair rounds), finish,
GDS and hand-off views 371 s, sign-off 2,966 s (DRC last).

.. list-table::
   :header-rows: 1

   * - step
     - functional setup at ss (ns)
     - cells changed
   * - placement repair, placement parasitics (flow constraints)
     - -1.630
     -
   * - tree stage after repair (flow constraints, clk_acq group)
     - -0.10
     -
   * - global route after repair (flow constraints, clk_acq group)
     - -0.195
     -
   * - routed, before repair (clk_acq group)
     - -0.17 (u_edge.arm_late)
     -
   * - round 1 repaired and routed
     - -0.088
     - 146 (14 resized, 9 pin swaps, 48 hold buffers and their legalisation)
   * - round 2 repaired and routed
     - +0.042
     - 6

The route stage's rounds now end above zero: with the 0.1 ns margin, round
2 left setup at +0.042 ns after its reroute, where route-16 needed three
rounds to reach -0.029 ns.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-16 (route-16)
     - signoff-17 (route-17)
   * - setup at ss, func, sign-off
     - -0.029 ns, 1 endpoint
     - +0.042 ns
   * - hold at ss, tt, ff (both modes)
     - +0.309, +0.078, +0.019 ns
     - +0.306, +0.099, +0.043 ns
   * - slew over 1.2 ns at ss (both modes)
     - 20 pins, worst 2.049 ns
     - 2 pins, u_engine.u_context2.u_macro/din0[13] 1.245 ns and din0[19]
       1.241 ns
   * - capacitance over the limit at ss
     - 2 pins
     - none
   * - port skew at ss (limit 0.5 ns)
     - 0.480 ns
     - 0.674 ns, u_reg_if.request_wdata[29] late (6.337 ns, mean 5.664 ns)
   * - SRAM clock pins (project check, budget 0.5 ns)
     - worst 0.283 ns early (u_config clk0)
     - u_context2 clk0 +0.750 ns late, the other 41 within budget
   * - utilization, hold-buffer share (project checks)
     - 45.34%, 3.68%
     - 45.30%, 2.82%
   * - B-stepping misses on A (project check)
     - 527 against 2,426
     - 495 against 2,437 (495 nets over 0.8 ns, no hold endpoint)
   * - power (tt, workload), IR drop (estimates)
     - 114.4 mW, 0.54%
     - 115.2 mW, 0.54%
   * - cells by sign-off's count
     - 60,154
     - 60,063
   * - global route overflow before repair, router violations, DRC
     - 0 after the rounds, 0, clean
     - 143 in the first global route, 0 after detailed routing, 0, clean

26 checks pass, among them routing, DRC, LVS, antenna, equivalence,
gate-level simulation, coverage (lines and branches 100%), mutants (28 of 30
and 19 of 20), IR drop and power. Slack failed only on the pending row
sdt:slack, which the run found with nothing under it; the row is removed.
With the row removed and the rows sdt:clocks and project-clocks added,
``signoff run signoff/sdt.toml --only slack,clocks,electrical`` on the same
database passes slack (45 of 45) and leaves clocks and electrical open.
Clocks fails on port skew and electrical is open on the two context2 data
pins. Of the nine project checks, eight pass (floorplan, four-state, reset
spread, scan, utilization, hold share, clock-path slew with no clock-path
limit, B-stepping misses) and the SRAM clock check fails.

The three open items lie under one branch of the register clock tree.
``clkbuf_2_1_0_clk_acq_regs``, ``clkbuf_3_2_0_clk_acq_regs`` and
``clkbuf_5_11_0_clk_acq_regs`` drive 13, 13 and 25 loads (0.36, 0.43 and
0.48 pF) with 0.55 to 0.73 ns of slew at ss, so the leaves below them
arrive about 1 ns after the mean, among them ``clkbuf_leaf_217_clk_acq_regs``
of u_reg_if.request_wdata[29]. The tree stage's estimates put every port
register within 0.162 ns of the mean and u_context2 clk0 at +0.635 ns: the
port rounds and the SRAM pins' attachment add loads to branch nets, and the
stage's delay stages correct early SRAM pins only. The next tree stage must
bound the loads that those moves put on a branch net and correct late SRAM
pins too. The data pins din0[13] and din0[19] of the same macro are the
slowest signal pins.

The mutant draw's survivors are u_reg_if.in_flight and
u_comparators.hit_op_write without reset, as before, and u_acq_reset.first
without reset. That flop now only sets when the east output registers leave
reset: without its reset they leave it one edge earlier, while the
registers that feed them are still held clear by the synchronized reset, so
no port can show it. The test_mode bypass mutant of fbaebb2 survived the
CI run on dd35401 and is caught since a600567.

The B stepping was not built on route-17.
