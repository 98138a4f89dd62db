# Antlion-SDT serial-bus decode trigger

`sdt_top` is the serial-bus decode trigger of the Antlion acquisition ASIC: one flat hard block in the sky130 high-density cells (sky130hd) with seven SRAM macros, clocked at 78.125 MHz. It takes 32 logic lanes at 16 samples per clock, turns lane transitions and asynchronous bit sample points into time-ordered events, decodes I2C, SPI, UART, LIN and CAN FD in a microcoded bit engine over 128 contexts at one event per cycle, compares every completed field against a bank of 16 masked comparators, and sends decoded-field and trigger records east. The design is described in the specification and the interface document under `doc/`.

![Placed sdt_top, run place-6](runs/place-6.png)

The block is not signed off. The last whole sign-off run is still the first one (runs/signoff-1.rst, on route-1, whose DRC had not finished when it was landed). Since then the floorplan gives the front end 42% of the core width (runs/floorplan-trials.rst), which brought the placed setup from -4.62 to -0.555 ns and the placement's global route overflow from 42,947 to 90 (place-6, runs/place-6.rst). A clean `make signoff` run of commit ffb0a03 continues place-6; its route stage (route-2, runs/route-2.rst) was still repairing hold at global route when this was landed, so no second whole sign-off run and no routed figures of it are recorded yet. A second clean run, of commit 14693ae with the word queue's clock gates sliced, had built its tree (place-7, runs/place-7.rst). The picture above is place-6; runs/route-1.png is the last routed layout. The figures come from the bench of the RTL of commit 14693ae (CI) and from the runs named beside them.

| target (requirements) | limit | measured | run |
|---|---|---|---|
| clk_acq setup at ss_100C_1v60, 5% OCV, 0.40 ns uncertainty | WNS >= 0 | -0.555 ns after placement (placement parasitics), -3.84 ns after the tree, -4.65 ns at global route after setup repair; -2.54 ns after the tree with the queue's gates sliced; -14.35 ns routed on the old floorplan | place-6, route-2, place-7, route-1 |
| hold at ss and ff, 40 ps uncertainty | >= 0 | -2.53 ns at ss and -1.38 ns at ff at global route before hold repair (the word queue's gated entries); -1.24 ns at ss and -0.48 ns at ff routed on the old floorplan | route-2, signoff-1 |
| clk_reg 25 MHz, asynchronous | met | met after routing: setup +19.45 ns, hold +0.28 ns at ss and +0.05 ns at ff | route-1 |
| throughput | 1,000 events per kcycle | 1,000 | bench workload |
| latency, sample word to trigger | at most 12 cycles | 10 | bench workload |
| utilization | 46% | 41.7% after placement, 43.5% after the tree (routed: 42.9% on the old floorplan) | place-6, route-1 |
| outline | about 2:1, long side west to east | 3,470 x 1,681 um (2.06:1) | place-6 |
| global route overflow | 0 | 90 at placement (thirty rounds), 1,767 at the route stage (fifteen rounds, after the tree) | place-6, route-2 |
| router violations | 0 | not routed yet on this floorplan; 168,094 on the old one | route-1 |
| max transition on signal nets | 1.2 ns | 2,059 slew misses at global route before repair; 3,252 pins over at ss on the old floorplan's routed run | route-2, signoff-1 |
| hold buffers | under 8% of cell area | 2.17% after the clock tree; 1.37% with the queue's gates sliced | place-6, place-7 |
| static IR drop | under 2% per rail | 0.49% VPWR, 0.47% VGND (estimate: SRAM power as the requirements assume) | signoff-1 |
| cells | about 36,000 (estimate) | 49,674 by unit, 68,549 in the flat netlist (68,013 with the sliced queue gates) | synth-2, 14693ae |

Figures through the SRAM macros rest on their typical-only Liberty with a 10% derate and are estimates.

## What is needed

`signoff` (the installed sign-off command) is required: it is the project's sign-off, and CI and `make signoff` call it. The flow also needs Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3, all as installed on the chip machine, and the sky130A kit in `$PDK_ROOT` (sky130_fd_sc_hd and sky130_sram_macros).

## Test command

```
bash .ci/run
```

It checks that the committed vectors are what the model writes, runs `signoff run signoff/sdt.toml --only lock,design,bench,coverage,mutants` beside the flow through global placement (`make gplace`: synthesis, floorplan, power grid, scan replacement, global placement, chain stitching and legalization), then `signoff run signoff/sdt.toml --early` on that database and the floorplan check, and ends with a line `N passed, N failed`. A run at three threads on commit a8c8eba took about 590 s: 366 s to global placement with the function checks (473 s) beside it, then 87 s for the early run and 23 s for the floorplan check.

## Building

`make gplace`, `make place`, `make cts`, `make route`, `make gds` and `make handoff` build into `build/sdt/` (build/ may be a link to a cache folder). Each stage is redone when the content of its inputs, or its command, changes; the thread count is part of the command, so keep `THREADS` fixed. `make signoff` builds the hand-off views (GDS, LEF, Liberty and SPEF at three corners, netlist, constraints), runs the whole sign-off and every project check, and fails if any of them fails. `ROUTE_PASSES` (twelve by default) bounds the detailed router, and `SIGNOFF_ARGS=--record` has the sign-off run write its figures to `runs/signoff.csv`. `make trial-route` routes the globally placed database globally, without repair, to judge floorplan and placement settings in minutes (runs/floorplan-trials.rst). `python3 model/gen_vectors.py --out tb/vectors` regenerates the bench vectors.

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

- No whole sign-off run on the new floorplan yet. The clean `make signoff` run of commit ffb0a03 (place-6, route-2) was in the route stage's hold repair when this was landed; its routed figures, the second whole sign-off run and `runs/signoff.csv` are still to come. The first whole run (signoff-1) stands in `signoff/pending`, each failing check with its figure and cause.
- Setup misses at ss. After the tree the worst paths are the merger's search (`u_merge.slot_after`, `m1_point`, -3.84 ns) and the enables of the word queue's clock gates; at global route setup repair stopped at -4.65 ns after 1,270 moves. The lane timers' count loops follow (-0.555 ns at placement).
- Hold at global route: 5,703 endpoints, worst -2.53 ns at ss, on the word queue's ring entries, each clocked through one gate over 1,020 bits whose subtree the global route made about 3.5 ns later than the tree stage estimated. Commit 14693ae clocks each entry and the head through eight gates of 128 bits (same enables; bench, coverage and mutants pass). A clean run of that commit (place-7, runs/place-7.rst) placed it worse (setup -1.485 ns at placement, overflow 954), yet after its tree setup reads -2.54 ns against place-6's -3.84 ns, the insertion delay is 0.8 ns shorter and hold is met at ss and ff with 1.37% hold buffers; its route stage had just started when this was landed.
- Port registers stand up to 0.681 ns off the mean clock arrival at ss after the tree, over the 0.5 ns that sign-off allows.
- RTL freeze is not declared: the timing above still calls for front-end RTL changes.
- The B-stepping ECO is not started.
- Three mutants have survived in the draws so far: two flops without reset whose reset value reaches no output (`u_reg_if.in_flight`, `u_comparators.hit_op_write`), and, in the draw of commit 14693ae, `u_edge.g_lane[10].u_timer.position[3]` stuck at 1 in the sample pick `samples[position[3:0]]`. The bench does not catch the last one; the likely reason, found by reading and not yet checked, is that no run has a lane whose level differs between a timer point at positions 0 to 7 of a word and the sample eight later. A better test is still to be written.
- test_mode bypasses the two reset synchronizers only, not the synchronous-reset synchronizer or the register interface's toggle-clear synchronizer (see the specification).
- The locked limit plans 72,000 cells where the requirements estimate about 36,000. The project keeps the locked figure and lists the difference in `signoff/pending`.
- This is one flat level, so flat timing across a hierarchy does not apply.
