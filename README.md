# Antlion-SDT serial-bus decode trigger

`sdt_top` is the serial-bus decode trigger of the Antlion acquisition ASIC: one flat hard block in the sky130 high-density cells (sky130hd) with seven SRAM macros, clocked at 78.125 MHz. It takes 32 logic lanes at 16 samples per clock, turns lane transitions and asynchronous bit sample points into time-ordered events, decodes I2C, SPI, UART, LIN and CAN FD in a microcoded bit engine over 128 contexts at one event per cycle, compares every completed field against a bank of 16 masked comparators, and sends decoded-field and trigger records east. The design is described in the specification and the interface document under `doc/`.

![Routed sdt_top, run route-4](runs/route-4.png)

The block is not signed off. The last whole sign-off run is signoff-2 (runs/signoff-2.rst): route-4, the first routed database on the current floorplan, built by `make signoff THREADS=7 GLOBAL_REPAIR=0 ROUTE_PASSES=6 SIGNOFF_ARGS=--record` at commit f8ffe1a (RTL of commit 14693ae), with every check in both modes at three corners and its figures in `runs/signoff.csv`. It was a first pass, however dirty: no repair at global route, and a global route that overflowed by 5,953 in the west region, so routing, LVS, DRC, slack, clocks and electrical stand open in `signoff/pending`, each with its figure and cause. Two pending rows were found stale by that run and are removed (the tree stage's renaming fault holds fixed on a routed database). The main routing load was the lane timers' 256-bit profile broadcast: commit 303def3 gives each timer a copy of its two profiles, and its placement (place-8, runs/place-8.rst, picture runs/place-8.png) needs 7.28 m of wire instead of 12.09 m, with no overflow, and reads setup -0.81 ns after the tree. Its route (route-5) had not finished when this was landed. The figures come from the bench of the RTL of commit 303def3 (CI) and from the runs named beside them.

| target (requirements) | limit | measured | run |
|---|---|---|---|
| clk_acq setup at ss_100C_1v60, 5% OCV, 0.40 ns uncertainty | WNS >= 0 | -0.629 ns after placement (placement parasitics), -0.811 ns after the tree, -4.66 ns at global route before repair, -2.76 ns after repair (TNS -630 ns); routed on the old netlist without repair: -14.72 ns | place-8, route-5, signoff-2 |
| hold at ss and ff, 40 ps uncertainty | >= 0 | +0.235 / +0.053 ns after the tree; -0.505 / -0.200 ns at global route before repair, +0.070 / +0.055 ns after; routed on the old netlist without repair: -3.50 / -1.31 ns | place-8, route-5, signoff-2 |
| clk_reg 25 MHz, asynchronous | met | met after routing | signoff-2 |
| throughput | 1,000 events per kcycle | 1,000 | bench workload |
| latency, sample word to trigger | at most 12 cycles | 10 | bench workload |
| utilization | 46% | 41% after placement, 43% after the tree; routed 44.1% on the old netlist | place-8, signoff-2 |
| outline | about 2:1, long side west to east | 3,470 x 1,681 um (2.06:1) | place-8, signoff-2 |
| global route overflow | 0 | 0 at placement, 337 after the tree (fifteen rounds); 5,953 on the old netlist | place-8, route-5, route-4 |
| router violations | 0 | 8,581 on the old netlist (six passes, antenna round of three) | route-4 |
| max transition on signal nets | 1.2 ns | 1,661 pins over at ss on the old netlist without repair | signoff-2 |
| hold buffers | under 8% of cell area | 1.63% after the tree; 1.41% routed on the old netlist | place-8, signoff-2 |
| static IR drop | under 2% per rail | 0.52% VPWR, 0.50% VGND (estimate: SRAM power as the requirements assume) | signoff-2 |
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

- The whole sign-off run (signoff-2) is of the old netlist without repair at global route; routing, antenna, DRC, LVS, slack, clocks and electrical stand open in `signoff/pending`. The netlist of commit 303def3 has not been routed: its route (route-5, `make signoff THREADS=5` from place-8) had reached the router when this was landed, after repair at global route that left setup at -2.76 ns and hold met at both corners.
- Setup after the tree on place-8: the merger (`u_merge.m1_levels`, `m1_point`, -0.81 ns) and the arm-late status (-0.78 ns). At global route the word queue's clock-gate enables lead (-2.76 ns after repair).
- The router's round after the last antenna repair cost more than it mended on route-4 (1,660 diodes, violations from 3,003 to 8,581 in three passes); the tool warns that a repair on detailed routes should run one round.
- RTL freeze is not declared: the place-8 and route-5 figures come from the RTL change of commit 303def3, which no routed database or whole sign-off run has yet judged.
- The B-stepping ECO is not started. route-4 counted 2,694 B misses against a budget of 2,719.
- Two mutants survive the draws: flops without reset whose reset value reaches no output (`u_reg_if.in_flight`, `u_comparators.hit_op_write`). The third, `u_edge.g_lane[10].u_timer.position[3]` stuck at 1 in the sample pick, is caught since commit c467eac (the lanes run's pick phases).
- test_mode bypasses the two reset synchronizers only, not the synchronous-reset synchronizer or the register interface's toggle-clear synchronizer (see the specification).
- The locked limit plans 72,000 cells where the requirements estimate about 36,000. The project keeps the locked figure and lists the difference in `signoff/pending`.
- This is one flat level, so flat timing across a hierarchy does not apply.
