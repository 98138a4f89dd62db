# Antlion-SDT serial-bus decode trigger

`sdt_top` is the serial-bus decode trigger of the Antlion acquisition ASIC: one flat hard block in the sky130 high-density cells (sky130hd) with seven SRAM macros, clocked at 78.125 MHz. It takes 32 logic lanes at 16 samples per clock, turns lane transitions and asynchronous bit sample points into time-ordered events, decodes I2C, SPI, UART, LIN and CAN FD in a microcoded bit engine over 128 contexts at one event per cycle, compares every completed field against a bank of 16 masked comparators, and sends decoded-field and trigger records east. The design is described in the specification and the interface document under `doc/`.

![Routed sdt_top, run route-6](runs/route-6.png)

The block is not signed off. The last whole sign-off run is signoff-6 (runs/signoff-6.rst) on route-6, the RTL of commit cfd17af built by `make signoff THREADS=5 SIGNOFF_ARGS=--record` from an empty build folder; `runs/signoff.csv` holds its figures. It ran every check in both modes at three corners: 22 checks pass, setup at ss misses by 2.48 ns on the word queue's ring gate enables, hold misses at ff by 8.6 ps on two endpoints, and the router checker, LVS and DRC find a cluster of faults at the configuration macro's upper west corner. Every miss stands in `signoff/pending` with its figure and cause. signoff-5 (runs/signoff-5.rst) rebuilt commit 217e312 the same way and reproduced signoff-4 figure for figure (no routing or LVS fault, one DRC marker, setup -3.91 ns at ss). Commit ef08d6a, the frozen RTL, takes the lane timers' activity out of the ring's gate enables, which route-6 calls for; it has been through the tree only (place-11, -0.041 ns at ss after repair), not yet through routing. The figures come from the bench of the RTL (CI) and from the runs named beside them.

| target (requirements) | limit | measured | run |
|---|---|---|---|
| clk_acq setup at ss_100C_1v60, 5% OCV, 0.40 ns uncertainty | WNS >= 0 | -2.48 ns routed (196 endpoints, the ring's gate enables); -0.041 ns after the tree for ef08d6a | signoff-6, place-11 |
| clk_acq setup at tt_025C_1v80 | WNS >= 0 | +2.61 ns | signoff-6 |
| hold at ss and ff, 40 ps uncertainty | >= 0 | met at ss and tt; -8.6 ps at ff on 2 endpoints | signoff-6 |
| clk_reg 25 MHz, asynchronous | met | met after routing | signoff-6 |
| throughput | 1,000 events per kcycle | 1,000 | bench workload |
| latency, sample word to trigger | at most 12 cycles | 10 | bench workload |
| utilization | 46% | 44.8% routed (window 44 to 48%) | signoff-6 |
| outline | about 2:1, long side west to east | 3,470 x 1,708 um (2.03:1) | signoff-6 |
| global route overflow | 0 | 61 at placement, 899 after the tree | place-9, route-6 |
| router violations | 0 | 357 after twelve passes (route-5b: 0) | route-6 |
| sign-off DRC, LVS | clean | 64 DRC markers, LVS faults at u_config's edge; signoff-5: 1 marker, LVS clean | signoff-6, signoff-5 |
| max transition on signal nets | 1.2 ns | 39 pins over at ss, worst 3.30 ns | signoff-6 |
| port skew at ss, clock-pin slew at tt | 0.5 ns, 150 ps | 0.584 ns (16 of 680), 839 ps (592 of 14,471 pins) | signoff-6 |
| hold buffers | under 8% of cell area | 2.35% | signoff-6 |
| static IR drop | under 2% per rail | 0.48% (estimate: SRAM power as the requirements assume) | signoff-6 |
| B-stepping misses | under 3% of instances | 902 against 2,629 | signoff-6 |
| cells | about 36,000 (estimate) | 65,527 in the flat netlist | signoff-6 |

Figures through the SRAM macros rest on their typical-only Liberty with a 10% derate and are estimates.

## What is needed

`signoff` (the installed sign-off command) is required: it is the project's sign-off, and CI and `make signoff` call it. The flow also needs Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3, all as installed on the chip machine, and the sky130A kit in `$PDK_ROOT` (sky130_fd_sc_hd and sky130_sram_macros).

## Test command

```
bash .ci/run
```

It checks that the committed vectors are what the model writes, runs `signoff run signoff/sdt.toml --only lock,design,bench,coverage,mutants` beside the flow through global placement (`make gplace`: synthesis, floorplan, power grid, scan replacement, global placement, chain stitching and legalization), then `signoff run signoff/sdt.toml --early` on that database and the floorplan check, and ends with a line `N passed, N failed`. A run at three threads on commit c490d68 took about 8 minutes: 308 s to global placement with the function checks (353 s) beside it, then 96 s for the early run and 45 s for the floorplan check.

## Building

`make gplace`, `make place`, `make cts`, `make groute`, `make route`, `make route_eco`, `make gds` and `make handoff` build into `build/sdt/` (build/ may be a link to a cache folder). `groute` is the global route with antenna repair and the repair at global route (`GLOBAL_REPAIR=0` leaves the repair out), `route` the detailed route from its database, and `route_eco` the repair of the routed database's last slew, capacitance, hold and antenna misses against the route stage's extraction (new cells placed beside the unchanged ones, every net routed again along its updated guides). `route_eco` has run on route-6 only and is not yet on the way to `finish`, which fills the route stage's database. Each stage is redone when the content of its inputs, or its command, changes; the thread count is part of the command, so keep `THREADS` fixed. `make signoff` builds the hand-off views (GDS, LEF, Liberty and SPEF at three corners, netlist, constraints), runs the whole sign-off and every project check, and fails if any of them fails. `ROUTE_PASSES` (twelve by default) bounds the detailed router and `ANTENNA_ROUTE_PASSES` (twelve) its round after the last antenna repair, and `SIGNOFF_ARGS=--record` has the sign-off run write its figures to `runs/signoff.csv`. `make trial-route` routes the globally placed database globally, without repair, to judge floorplan and placement settings in minutes (runs/floorplan-trials.rst). `python3 model/gen_vectors.py --out tb/vectors` regenerates the bench vectors.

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

## RTL freeze

The RTL is frozen at commit ef08d6a. Its function is complete: the bench's twelve runs pass, and so do coverage (lines 100%, branches 99.7% in signoff-6) and the mutant draws. From this commit on, every RTL change states in its commit message the report, review finding or failing test that calls for it. Setup at ss is not closed on any routed database of this RTL yet, so the next RTL change, if one is needed, will come from the next whole run.

## Open items

- Setup at ss: route-6 misses by 2.48 ns on the ring's gate enables, which waited for all 32 lanes' activity against a gate clock about 2 ns ahead of the registers. ef08d6a forms them from the capture's valid bit, and place-11 reaches -0.041 ns after the tree; its routed figure is the next run. The head's gate enables still wait for the merger's pop (-1.65 ns with ideal clocks on route-5b). A pair of head registers in turn removed that wait but cost 1.8 m of wire and 8.6 ns of setup at the placement's global route (place-10), and was dropped.
- Routability of the front end: the decoded head and the spare ring slot (cfd17af) raised the placement's wire from 7.28 m to 9.21 m, and the global route after the tree overflows 899 times. Route-6's detailed route stopped at 357 violations, and sign-off finds 168 router-checker violations, LVS faults and 64 DRC markers in one cluster at the configuration macro's upper west corner. place-11 overflowed the placement's global route 1,187 times and its global route after the tree 3,368 times. route-5b, on the old RTL, routed clean.
- Hold at ff misses by 8.6 ps on two endpoints (head to a ring entry's scan input) on route-6.
- Port registers (0.584 ns at ss, limit 0.5) and clock-pin slew at tt (839 ps on 592 pins of the lane timers' gated registers, limit 150 ps) miss on route-6; u_context2's clk0 stands 0.782 ns ahead of the mean and u_config's clk0 0.506 ns after it (budget 0.5).
- 38 nets break the antenna rule after routing; the repair at global route runs without a ratio margin. 39 pins exceed the 1.2 ns slew limit at ss.
- The floorplan script computes the core height before it widens the core to the macro row's minimum, so the outline is taller than the plan asks for (37.8% at the floorplan for 40% planned on place-8). Routed utilization is 44.8% on route-6, inside the window, with the fault still in the script.
- The B-stepping ECO is not started. route-6 counts 902 B misses against a budget of 2,629.
- Two mutants survive the draws: flops without reset whose reset value reaches no output (`u_reg_if.in_flight`, `u_comparators.hit_op_write`).
- test_mode bypasses the two reset synchronizers only, not the synchronous-reset synchronizer or the register interface's toggle-clear synchronizer (see the specification).
- The locked limit plans 72,000 cells where the requirements estimate about 36,000. The project keeps the locked figure and lists the difference in `signoff/pending`.
- This is one flat level, so flat timing across a hierarchy does not apply.
