# Antlion-SDT serial-bus decode trigger

`sdt_top` is the serial-bus decode trigger of the Antlion acquisition ASIC: one flat hard block in the sky130 high-density cells (sky130hd) with seven SRAM macros, clocked at 78.125 MHz. It takes 32 logic lanes at 16 samples per clock, turns lane transitions and asynchronous bit sample points into time-ordered events, decodes I2C, SPI, UART, LIN and CAN FD in a microcoded bit engine over 128 contexts at one event per cycle, compares every completed field against a bank of 16 masked comparators, and sends decoded-field and trigger records east. The design is described in the specification and the interface document under `doc/`.

![Routed sdt_top, run route-10 (signoff-11)](runs/signoff-11.png)

The block is not signed off. The last whole sign-off run is signoff-11 (runs/signoff-11.rst) on route-10, the frozen RTL (commit ef08d6a) through the flow of commit 1549d3d; `runs/signoff.csv` holds its figures. Its stages up to the global route were built by `make signoff THREADS=8 SIGNOFF_ARGS=--record` from an empty build folder (signoff-9, commit 136e4a2, runs/signoff-9.rst), and the make of 1549d3d, whose inputs to those stages are the same, began at the route stage in a copy of that folder. It ran every check in both modes at three corners: 24 checks pass, among them routing and LVS, and hold passes at every corner after the route stage's repair on the routed wires. DRC and the electrical check found no fault; they fail only because the run's checkout still listed their pending rows from signoff-7, which are now removed. Setup at ss misses by 1.598 ns at the word queue head's clock gate enables, 8 nets break the antenna rule at SRAM data inputs, and port skew and clock-pin slew are over their limits; each stands in `signoff/pending` with its figure and cause. The figures come from the bench of the RTL (CI) and from the runs named beside them.

The B stepping is route-10 with the hold and transition ECO of `eco/b_stepping.tcl`. Its last sign-off run is signoff-b-2 (runs/eco-b-3.rst) on eco-b-3, `make eco-gds THREADS=8` with the stage script and settings of commit 854f375 in a copy of signoff-11's build folder, whose A stages were all current: 26 checks pass, among them equivalence with the A netlist (scan included), the frozen ports, logic, clock tree, pins and outline, routing, DRC and LVS, hold at every corner with 60 ps of uncertainty, no capacitance miss, and the share of instances touched (2.67% by the sign-off's count). It is not signed off either: setup at ss misses by 1.807 ns (0.209 ns more than A), 49 pins at ss are still over 0.8 ns (825 nets on A), 16 nets break the antenna rule, and the clock checks fail as in A. signoff-b-1 (runs/eco-b-1.rst) is the run before it.

| target (requirements) | limit | measured | run |
|---|---|---|---|
| clk_acq setup at ss_100C_1v60, 5% OCV, 0.40 ns uncertainty | WNS >= 0 | -1.598 ns routed (102 endpoints, the head slices' gate enables and the merger's search) | signoff-11 |
| clk_acq setup at tt_025C_1v80 | WNS >= 0 | +3.53 ns | signoff-11 |
| hold at ss, tt and ff, 40 ps uncertainty | >= 0 | +214 ps at ss, +85 ps at tt, +46 ps at ff | signoff-11 |
| clk_reg 25 MHz, asynchronous | met | met after routing | signoff-11 |
| throughput | 1,000 events per kcycle | 1,000 | bench workload |
| latency, sample word to trigger | at most 12 cycles | 11 | bench workload |
| utilization | 46% | 44.6% routed (window 44 to 48%) | signoff-11 |
| outline | about 2:1, long side west to east | 3,470 x 1,708 um (2.03:1) | signoff-11 |
| global route overflow | 0 | 0 after the tree | place-14 |
| router violations | 0 | 0 | route-10 |
| sign-off DRC, LVS | clean | clean; LVS clean | signoff-11 |
| max transition on signal nets | 1.2 ns | none over | signoff-11 |
| max capacitance | Liberty limits | none over | signoff-11 |
| antenna | none | 8 nets over the ratio, at SRAM data inputs | signoff-11 |
| port skew at ss, clock-pin slew at tt | 0.5 ns, 150 ps | 0.590 ns (155 of 680), 258 ps (469 of 14,471 pins) | signoff-11 |
| hold buffers | under 8% of cell area | 1.22% | signoff-11 |
| static IR drop | under 2% per rail | 0.54% (estimate: SRAM power as the requirements assume) | signoff-11 |
| B-stepping misses on A | under 3% of instances | 824 against 2,622 (824 nets over 0.8 ns, no hold endpoint) | signoff-11 |
| B: hold at ss, tt and ff, 60 ps uncertainty | >= 0 | +182 ps at ss, +63 ps at tt, +22 ps at ff | signoff-b-2 |
| B: max transition on signal nets | 0.8 ns | 49 pins over at ss (worst 1.118 ns), none at tt | signoff-b-2 |
| B: setup at ss | A's slack kept (WNS and TNS zero) | -1.807 ns, TNS -48.39 ns (A: -1.598, -44.68) | signoff-b-2 |
| B: instances touched | at most 3% | 2.67% by the sign-off's count (549 added without diodes, 1,259 resized, 546 moved); 2.94% with the 766 diodes, each cell once | signoff-b-2, eco-b-3 |
| B: cell moves | at most 10 um | 9.53 um | eco-b-3 |
| B: equivalence with the A netlist, frozen items | proven, unchanged | proven; ports, logic, clock tree, pins, outline unchanged | signoff-b-2 |
| B: antenna, DRC, LVS | none, clean | 16 nets; DRC clean, LVS clean | signoff-b-2 |
| B: hold buffers | under 8% of cell area | 1.20% | eco-b-3 |
| cells | about 36,000 (estimate) | 65,536 in the flat netlist | signoff-11 |

Figures through the SRAM macros rest on their typical-only Liberty with a 10% derate and are estimates.

## What is needed

`signoff` (the installed sign-off command) is required: it is the project's sign-off, and CI and `make signoff` call it. The flow also needs Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3, all as installed on the chip machine, and the sky130A kit in `$PDK_ROOT` (sky130_fd_sc_hd and sky130_sram_macros).

## Test command

```
bash .ci/run
```

It checks that the committed vectors are what the model writes, runs `signoff run signoff/sdt.toml --only lock,design,bench,coverage,mutants` beside the flow through global placement (`make gplace`: synthesis, floorplan, power grid, scan replacement, global placement, chain stitching and legalization), then `signoff run signoff/sdt.toml --early` and `signoff run signoff/sdt_b.toml --early` on that database and the floorplan check, and ends with a line `N passed, N failed`. A run at three threads on commit 854f375 took about 12 minutes: 407 s to global placement with the function checks beside it, then 105 s and 123 s for the two early runs and 56 s for the floorplan check.

## Building

`make gplace`, `make place`, `make cts`, `make groute`, `make route`, `make route_eco`, `make gds` and `make handoff` build into `build/sdt/` (build/ may be a link to a cache folder). `groute` is the global route with antenna repair and the repair at global route (`GLOBAL_REPAIR=0` leaves the repair out), `route` the detailed route from its database followed by a repair on the routed wires in the router's own session (extraction at ss, tt and ff, setup repair in functional mode by resizing and pin swaps, `POST_SETUP_MOVES` of them, 300 by default, hold repair at all three corners, legalisation of the changed cells beside locked ones and an incremental route, with a second hold round while a hold miss is left; every extraction runs `flow/extract.tcl` in a session of its own, since extraction drops the router's patches from the database it reads), and `route_eco` the repair of the routed database in a new session against the route stage's extraction at all three corners: abutting cells that break npc.2 are parted (pairs and padding from `make npc-pairs`, which writes `flow/npc_padding.tcl` from the cell library's GDS), slew, capacitance, setup and hold are repaired, the changed cells are legalised beside locked ones, and every net is routed again along its guide, with two antenna rounds. `ECO_CLOCK_EDITS=1` adds clock edits before the repair (a clock buffer in front of early port registers and of registers whose data input misses setup, and long register leaf nets cut in pieces); `ECO_REROUTE_ALL=0` routes again only the nets whose pins changed, those of abutting cells and those with extended wires. `route_eco` is not on the way to `finish`, which fills the route stage's database: with the clock edits it made setup and hold worse on signoff-8 (runs/signoff-8.rst), and a new session cannot route only the changed nets (runs/route-eco-4.rst, runs/route-repair-1.rst). Each stage is redone when the content of its inputs, or its command, changes; the thread count is part of the command, so keep `THREADS` fixed. `make signoff` builds the hand-off views (GDS, LEF, Liberty and SPEF at three corners, netlist, constraints), runs the whole sign-off and every project check, and fails if any of them fails. `ROUTE_PASSES` (twelve by default) bounds the detailed router and `ANTENNA_ROUTE_PASSES` (twelve) its round after the last antenna repair, and `SIGNOFF_ARGS=--record` has the sign-off run write its figures to `runs/signoff.csv`. `make eco` runs the B-stepping ECO (`eco/b_stepping.tcl`, described in the specification's B-stepping section) on `build/sdt/final.odb` into `build/sdt_b/` against the B constraints `eco/sdt_b_func.sdc`, `eco/sdt_b_shift.sdc` and `eco/sdt_b_flow.sdc` (the A constraints with 60 ps of hold uncertainty and a 0.8 ns transition limit); `ECO_SLEW_MARGIN` (5%) and `ECO_HOLD_MARGIN` (0.02 ns) set its repair targets and `ECO_ROUNDS` (3) its most rounds, and `build/sdt_b/reports/eco_report.txt` lists the instances added, resized and moved and the hold-buffer share. `make eco-gds` streams its GDS, and `make signoff` also runs `signoff run signoff/sdt_b.toml` and the hold-buffer share of the B database. `make trial-route` routes the globally placed database globally, without repair, to judge floorplan and placement settings in minutes (runs/floorplan-trials.rst). `python3 model/gen_vectors.py --out tb/vectors` regenerates the bench vectors.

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

The RTL is frozen at commit ef08d6a. Its function is complete: the bench's twelve runs pass, and so do coverage (lines 100%, branches 99.7% in signoff-7) and the mutant draws. From this commit on, every RTL change states in its commit message the report, review finding or failing test that calls for it. On route-10 setup at ss misses by 1.598 ns in one loop through the merger's search and the word queue head (see the open items); closing it changes the merger's pipeline, which is an architecture change and needs its own design review before the RTL follows.

## Open items

The flow finishes the route stage's database, which now ends with a repair on the routed wires (e092e9b, 1549d3d). Its last whole sign-off run is signoff-11 (runs/signoff-11.rst); signoff-9 (runs/signoff-9.rst) is the same placement routed without the repair, from an empty build folder, and signoff-10 (runs/signoff-10.rst) the first run of the repair, which lost the router's patches.

- Setup at ss: route-10 misses by 1.598 ns on 102 endpoints (44.7 ns in all), all in one loop through the merger's search and the word queue head. The merger's position registers reach the head slices' gate enables through the search of the current sample and the pop (-1.598 ns), the head's registers reach the same enables through the whole search (-1.090 ns), and they reach the merger's M1 and position registers (-0.73 ns, u_merge.m1_levels[6]). Each gate sees the clock 1.8 ns before its registers (the gate and three levels of clkbuf_16 below it), and the head's load path from the lane timers has only +0.012 ns, so the search cannot move ahead of the head. Three attempts missed the target: the decoded head and ring gates of cfd17af and ef08d6a, the configuration macro's rows, and the repair on the routed wires (300 resizing and pin-swap moves gained 0.21 ns and lost it in the incremental route). The cure, the pop out of the gate enables and the search cut into two cycles at one event per cycle, changes the merger's pipeline. With the target missed three times, the B-stepping ECO goes on from route-10, and neither stepping is signed off.
- Antenna: 8 nets break the side-area ratio on met4 at SRAM data inputs (7 at u_config's din0), with the route stage's diodes on them; more diodes on each such pin, or a jumper near the macro, is the next step.
- Port registers stand up to 0.590 ns off the mean at ss (155 of 680, limit 0.5) and clock pins reach 258 ps at tt (469 pins, limit 150 ps), on gated leaf nets of the word queue's slices and the lane timers' control registers that span hundreds of um. The ECO stage's clock edits (`ECO_CLOCK_EDITS=1`) brought the port registers over the limit from 161 to 31 on route-7, but its cut leaf nets reached 1,162 ps and clocked the control registers about 1 ns late (signoff-8); the cuts belong in the clock tree stage, where timing repair follows them.
- The ECO stage (`route_eco`) reads the routed database in a new session, where the router cannot route only the changed nets (DRT-1231 beside kept wires, even with no cell changed: runs/route-repair-1.rst), so it routes every net again; it stays off the way to `finish`.
- The route stage's repair round repairs no slew: repair_design's buffers, judged on wire-load models, came out slow on long routes in route-repair-1. route-10 has no net over 1.2 ns, and 825 nets over the B stepping's 0.8 ns.
- Global routing at placement stopped once on GRT-0229 (an edge usage of 65,535) in its third round; the stage now routes again with the rounds before the failing one, so place-12's placement report rests on two rounds.
- The floorplan script computes the core height before it widens the core to the macro row's minimum, so the outline is taller than the plan asks for (37.8% at the floorplan for 40% planned on place-8). Routed utilization is 44.6% on route-10, inside the window, with the fault still in the script.
- B stepping (signoff-b-2 on eco-b-3): hold passes with 60 ps at every corner, but 49 pins stay over 0.8 ns, 16 nets break the antenna rule and setup lost 0.209 ns to the ECO's buffers on the head registers' long nets. A new session cannot route only the nets that the ECO changed (runs/eco-b-1.rst), so every net is routed again along its guide, which breaks the antenna rule on 125 to 173 nets each round and costs hundreds of diodes; the antenna repair's jumper mode inserted none after detailed routing. A third round, and buffers placed along the routed path of a long net rather than by its loads, are the next steps.
- Two mutants survive the draws: flops without reset whose reset value reaches no output (`u_reg_if.in_flight`, `u_comparators.hit_op_write`).
- test_mode bypasses the two reset synchronizers only, not the synchronous-reset synchronizer or the register interface's toggle-clear synchronizer (see the specification).
- The locked limit plans 72,000 cells where the requirements estimate about 36,000. The project keeps the locked figure and lists the difference in `signoff/pending`.
- This is one flat level, so flat timing across a hierarchy does not apply.
