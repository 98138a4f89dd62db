# Antlion-SDT serial-bus decode trigger

`sdt_top` is the serial-bus decode trigger of the Antlion acquisition ASIC: one flat hard block in the sky130 high-density cells (sky130hd) with seven SRAM macros, clocked at 78.125 MHz. It takes 32 logic lanes at 16 samples per clock, turns lane transitions and asynchronous bit sample points into time-ordered events, decodes I2C, SPI, UART, LIN and CAN FD in a microcoded bit engine over 128 contexts at one event per cycle, compares every completed field against a bank of 16 masked comparators, and sends decoded-field and trigger records east. The design is described in the specification and the interface document under `doc/`.

![Routed sdt_top, run route-5](runs/route-5.png)

The block is not signed off. The last whole sign-off run is signoff-4 (runs/signoff-4.rst) on route-5b, the netlist of commit 303def3 routed with the route stage of commit 83dfb2e; signoff-3 (runs/signoff-3.rst) judged route-5, the same global route with the route stage of commit 53af396 (`make signoff THREADS=5 SIGNOFF_ARGS=--record`). Both ran every check in both modes at three corners, and `runs/signoff.csv` holds signoff-4's figures. In signoff-4, 22 checks pass and routing and LVS find no fault; hold is met at every corner and setup at tt and ff. Setup at ss misses by 3.91 ns on the word queue's clock-gate enables, and one DRC marker, 40 antenna nets, the clocks' port skew and clock-pin slew and 43 slew pins stand open in `signoff/pending`, each with its figure and cause. The profile copies of commit 303def3 took the lane timers' 256-bit profile broadcast off the wires: the placement needs 7.28 m of wire instead of 12.09 m with no overflow (place-8, runs/place-8.rst). signoff-2, on the old netlist without repair at global route (route-4), is kept as the first pass on this floorplan. The figures come from the bench of the RTL of commit 303def3 (CI) and from the runs named beside them.

| target (requirements) | limit | measured | run |
|---|---|---|---|
| clk_acq setup at ss_100C_1v60, 5% OCV, 0.40 ns uncertainty | WNS >= 0 | -3.91 ns routed (278 endpoints, the word queue's gate enables); -0.811 ns after the tree | signoff-4, place-8 |
| clk_acq setup at tt_025C_1v80 | WNS >= 0 | met | signoff-4 |
| hold at ss and ff, 40 ps uncertainty | >= 0 | met at every corner in both modes | signoff-4 |
| clk_reg 25 MHz, asynchronous | met | met after routing | signoff-4 |
| throughput | 1,000 events per kcycle | 1,000 | bench workload |
| latency, sample word to trigger | at most 12 cycles | 10 | bench workload |
| utilization | 46% | 43.6% routed (window 44 to 48%) | signoff-3 |
| outline | about 2:1, long side west to east | 3,470 x 1,681 um (2.06:1) | signoff-3 |
| global route overflow | 0 | 0 at placement, 337 after the tree (fifteen rounds) | place-8, route-5 |
| router violations | 0 | 0 after nine passes, 197 after the antenna round's three; 0 with one repair round and twelve passes | route-5, route-5b |
| sign-off DRC, LVS | clean | 1 DRC marker (npc.2), LVS clean; signoff-3: 41 markers, 42 shorts | signoff-4, signoff-3 |
| max transition on signal nets | 1.2 ns | 43 pins over at ss, worst 2.43 ns | signoff-4 |
| port skew at ss, clock-pin slew at tt | 0.5 ns, 150 ps | 0.576 ns (15 of 679), 194 ps (92 of 12,713 pins) | signoff-4 |
| hold buffers | under 8% of cell area | 2.50% | signoff-3 |
| static IR drop | under 2% per rail | 0.47% VPWR, 0.45% VGND (estimate: SRAM power as the requirements assume) | signoff-3 |
| B-stepping misses | under 3% of instances | 721 against 2,433 | signoff-4 |
| cells | about 36,000 (estimate) | 61,166 in the flat netlist (68,013 before the profile copies) | 303def3 |

Figures through the SRAM macros rest on their typical-only Liberty with a 10% derate and are estimates.

## What is needed

`signoff` (the installed sign-off command) is required: it is the project's sign-off, and CI and `make signoff` call it. The flow also needs Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3, all as installed on the chip machine, and the sky130A kit in `$PDK_ROOT` (sky130_fd_sc_hd and sky130_sram_macros).

## Test command

```
bash .ci/run
```

It checks that the committed vectors are what the model writes, runs `signoff run signoff/sdt.toml --only lock,design,bench,coverage,mutants` beside the flow through global placement (`make gplace`: synthesis, floorplan, power grid, scan replacement, global placement, chain stitching and legalization), then `signoff run signoff/sdt.toml --early` on that database and the floorplan check, and ends with a line `N passed, N failed`. A run at three threads on commit 303def3 took about 12 minutes: 408 s to global placement with the function checks (553 s) beside it, then 116 s for the early run and 54 s for the floorplan check.

## Building

`make gplace`, `make place`, `make cts`, `make groute`, `make route`, `make gds` and `make handoff` build into `build/sdt/` (build/ may be a link to a cache folder). `groute` is the global route with antenna repair and the repair at global route (`GLOBAL_REPAIR=0` leaves the repair out), `route` the detailed route from its database. Each stage is redone when the content of its inputs, or its command, changes; the thread count is part of the command, so keep `THREADS` fixed. `make signoff` builds the hand-off views (GDS, LEF, Liberty and SPEF at three corners, netlist, constraints), runs the whole sign-off and every project check, and fails if any of them fails. `ROUTE_PASSES` (twelve by default) bounds the detailed router and `ANTENNA_ROUTE_PASSES` (three) its round after the last antenna repair, and `SIGNOFF_ARGS=--record` has the sign-off run write its figures to `runs/signoff.csv`. `make trial-route` routes the globally placed database globally, without repair, to judge floorplan and placement settings in minutes (runs/floorplan-trials.rst). `python3 model/gen_vectors.py --out tb/vectors` regenerates the bench vectors.

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level bench `sdt_tb`, four-state and scan benches, SRAM simulation models, generated vectors |
| `model/` | Python reference model, microcode assembler and programs, vector generator |
| `constraints/` | SDC files: `sdt_func.sdc` and `sdt_shift.sdc` for sign-off, `sdt_flow.sdc` for the flow |
| `flow/` | Yosys and OpenROAD stage scripts, make rules for the back end and the checks |
| `scripts/` | run-time SRAM views and the project's own checks |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, design review |
| `runs/` | run table and records |
| `tests/cases/` | bad inputs on which each project check was seen to fail |

## Open items

- Setup at ss: the word queue's clock-gate enables (-3.94 ns routed, 276 endpoints). The enable is formed from all 32 lanes' activity in the capture cycle and must reach gates clocked about 2 ns ahead of the registers, which repair cannot recover; it calls for an enable known a cycle earlier in the RTL. After the tree the merger (`u_merge.m1_levels`, `m1_point`) and the arm-late status follow at -0.8 ns.
- Routing, DRC and LVS faults of signoff-3 came from the router's round after the last antenna repair, which ran five repair rounds (the tool asks for one, GRT-0121) and three passes after them. Commit 83dfb2e runs one round and up to twelve passes: route-5b routed with 0 violations, and signoff-4 finds no routing or LVS fault and one DRC marker. 40 nets still break the antenna rule; the repair at global route runs without a ratio margin.
- Port registers (0.576 ns at ss, limit 0.5) and clock-pin slew at tt on the word queue's slice gates (194 ps, limit 150) still miss; u_config's clk0 stands 0.590 ns after the mean (budget 0.5).
- Utilization reads 43.6% on the routed database, under the 44 to 48% window, since the outline was sized for the old netlist; it follows once the netlist settles.
- RTL freeze is not declared: the gate-enable path above still calls for an RTL change.
- The B-stepping ECO is not started. route-5b counted 721 B misses against a budget of 2,433.
- Two mutants survive the draws: flops without reset whose reset value reaches no output (`u_reg_if.in_flight`, `u_comparators.hit_op_write`). The third, `u_edge.g_lane[10].u_timer.position[3]` stuck at 1 in the sample pick, is caught since commit c467eac (the lanes run's pick phases).
- test_mode bypasses the two reset synchronizers only, not the synchronous-reset synchronizer or the register interface's toggle-clear synchronizer (see the specification).
- The locked limit plans 72,000 cells where the requirements estimate about 36,000. The project keeps the locked figure and lists the difference in `signoff/pending`.
- This is one flat level, so flat timing across a hierarchy does not apply.
