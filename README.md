# Antlion-SDT serial-bus decode trigger

`sdt_top` is the serial-bus decode trigger of the Antlion acquisition ASIC: one flat hard block in the sky130 high-density cells (sky130hd) with seven SRAM macros, clocked at 78.125 MHz. It takes 32 logic lanes at 16 samples per clock, turns lane transitions and asynchronous bit sample points into time-ordered events, decodes I2C, SPI, UART, LIN and CAN FD in a microcoded bit engine over 128 contexts at one event per cycle, compares every completed field against a bank of 16 masked comparators, and sends decoded-field and trigger records east. The design is described in the specification and the interface document under `doc/`.

![Routed sdt_top, run route-1](runs/route-1.png)

The block is not signed off. It has been taken through the whole flow once, to a routed database and GDS, and through one whole sign-off run, which fails (runs/signoff-1.rst; its DRC had not finished, and so its record was not written, when this was landed). Setup misses by several nanoseconds and the global route overflows, both from the front end's placement (runs/place-4.rst). The figures come from the bench of commit 27b81fe and from the runs named beside them; route-1 is the route stage of commit 27b81fe, run once with its repair and antenna steps left out (`ROUTE_PASSES=1 ANTENNA_ITERATIONS=0 SETUP_MOVES=0 GLOBAL_REPAIR=0`), on the clock tree of place-5 (netlist of commit 8f4067b).

| target (requirements) | limit | measured | run |
|---|---|---|---|
| clk_acq setup at ss_100C_1v60, 5% OCV, 0.40 ns uncertainty | WNS >= 0 | -14.35 ns after routing (extracted); -4.62 ns after placement (placement parasitics) | route-1, place-5 |
| hold at ss and ff, 40 ps uncertainty | >= 0 | -1.24 ns at ss and -0.48 ns at ff after routing, with the repair at global route left out; +0.057 ns at ff after the tree | signoff-1, place-5 |
| clk_reg 25 MHz, asynchronous | met | met after routing: setup +19.45 ns, hold +0.28 ns at ss and +0.05 ns at ff | route-1 |
| throughput | 1,000 events per kcycle | 1,000 | bench workload |
| latency, sample word to trigger | at most 12 cycles | 10 | bench workload |
| utilization | 46% | 42.9% on the routed database | route-1 |
| outline | about 2:1, long side west to east | 3,424 x 1,735 um (1.97:1) | place-5 |
| global route overflow | 0 | 42,947 at placement, 65,169 at the route stage | place-5, route-1 |
| router violations | 0 | 168,094 by the router after two passes; 36,926 markers from sign-off's checker | route-1, signoff-1 |
| max transition on signal nets | 1.2 ns | 3,252 pins over at ss, worst 5.59 ns | signoff-1 |
| hold buffers | under 8% of cell area | 1.62% after the clock tree | place-5 tree |
| static IR drop | under 2% per rail | 0.49% VPWR, 0.47% VGND (estimate: SRAM power as the requirements assume) | signoff-1 |
| cells | about 36,000 (estimate) | 49,674 by unit, 68,549 in the flat netlist | synth-2 |

Figures through the SRAM macros rest on their typical-only Liberty with a 10% derate and are estimates.

## What is needed

`signoff` (the installed sign-off command) is required: it is the project's sign-off, and CI and `make signoff` call it. The flow also needs Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3, all as installed on the chip machine, and the sky130A kit in `$PDK_ROOT` (sky130_fd_sc_hd and sky130_sram_macros).

## Test command

```
bash .ci/run
```

It checks that the committed vectors are what the model writes, runs `signoff run signoff/sdt.toml --only lock,design,bench,coverage,mutants` beside the flow through global placement (`make gplace`: synthesis, floorplan, power grid, scan replacement, global placement, chain stitching and legalization), then `signoff run signoff/sdt.toml --early` on that database and the floorplan check, and ends with a line `N passed, N failed`. A run at two threads took 656 s: 245 s to global placement with the function checks (502 s) beside it, then 110 s for the early run and 39 s for the floorplan check.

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

- Setup misses at ss: the lane timers' count loops, the queue's ring clock-gate enables, reset recovery into the comparators and the trigger, and the merger's search (-4.62 ns after placement, -5.83 ns after the tree, -14.35 ns after routing). Repair cannot shorten them: the flat front end spreads each lane timer's flops over up to 2 mm of the channel (runs/place-4.rst). The next step is to keep the front end's hierarchy through synthesis and place the lane timers, the queue and the merger in regions by data flow.
- The global route overflows (42,947 at placement, 65,169 at the route stage) and the router left 168,094 violations after its two passes. route-1 skipped antenna repair and the repair at global route, to reach sign-off at all; the full route stage (antenna repair, setup and hold repair at global route, four router passes) did not finish within the session on this layout.
- The whole sign-off run (runs/signoff-1.rst) fails; each failing check stands in `signoff/pending` with its figure and cause.
- RTL freeze is not declared. The timing misses above may still need RTL changes to the front end, and no routed run meets the targets yet.
- The B-stepping ECO is not started.
- Two mutants survive, both flops without reset whose reset value reaches no output (`u_reg_if.in_flight`, `u_comparators.hit_op_write`); 29 of 30 detected.
- test_mode bypasses the two reset synchronizers only, not the synchronous-reset synchronizer or the register interface's toggle-clear synchronizer (see the specification).
- The locked limit plans 72,000 cells where the requirements estimate about 36,000. The project keeps the locked figure and lists the difference in `signoff/pending`.
- This is one flat level, so flat timing across a hierarchy does not apply.
