# Antlion-SDT serial-bus decode trigger

`sdt_top` is the serial-bus decode trigger of the Antlion acquisition ASIC: one flat hard block in the sky130 high-density cells (sky130hd) with seven SRAM macros, clocked at 78.125 MHz. It takes 32 logic lanes at 16 samples per clock, turns lane transitions and asynchronous bit sample points into time-ordered events, decodes I2C, SPI, UART, LIN and CAN FD in a microcoded bit engine over 128 contexts at one event per cycle, compares every completed field against a bank of 16 masked comparators, and sends decoded-field and trigger records east. The design is described in the specification and the interface document under `doc/`.

![Routed sdt_top, run route-7](runs/route-7.png)

The block is not signed off. The last whole sign-off run is signoff-7 (runs/signoff-7.rst) on route-7, the frozen RTL (commit ef08d6a) built by `make signoff THREADS=8 SIGNOFF_ARGS=--record` on the content of commit 5d0ad1b, from an empty build folder (the first attempt stopped in the place stage on a global-router fault and the make was started again in the same folder, with the stages before placement unchanged); `runs/signoff.csv` holds its figures. It ran every check in both modes at three corners: 21 checks pass, the detailed route is clean and LVS passes (their checks fail only on signoff-6's pending rows, which the run's checkout still held and which are now gone), setup at ss misses by 0.857 ns on the merger's search, hold misses by up to 97 ps on scan inputs of the lane timers' control registers, and DRC finds 2 npc.2 markers. Every miss stands in `signoff/pending` with its figure and cause. The change from signoff-6 comes from the floorplan and the clock tree, not from the RTL: the configuration macro moved from the middle of the west region to its east end (runs/place-12.rst), and the tree moves leaf buffers beside their registers. The figures come from the bench of the RTL (CI) and from the runs named beside them.

| target (requirements) | limit | measured | run |
|---|---|---|---|
| clk_acq setup at ss_100C_1v60, 5% OCV, 0.40 ns uncertainty | WNS >= 0 | -0.857 ns routed (157 endpoints, the merger's search) | signoff-7 |
| clk_acq setup at tt_025C_1v80 | WNS >= 0 | +2.96 ns | signoff-7 |
| hold at ss and ff, 40 ps uncertainty | >= 0 | -18 ps at ss, -97 ps at tt, -88 ps at ff, on scan inputs of lane timers' control registers | signoff-7 |
| clk_reg 25 MHz, asynchronous | met | met after routing | signoff-7 |
| throughput | 1,000 events per kcycle | 1,000 | bench workload |
| latency, sample word to trigger | at most 12 cycles | 10 | bench workload |
| utilization | 46% | 44.5% routed (window 44 to 48%) | signoff-7 |
| outline | about 2:1, long side west to east | 3,470 x 1,708 um (2.03:1) | signoff-7 |
| global route overflow | 0 | 179 at placement (two rounds), 565 after the tree | place-12 |
| router violations | 0 | 0 | route-7 |
| sign-off DRC, LVS | clean | 2 DRC markers (npc.2); LVS clean | signoff-7 |
| max transition on signal nets | 1.2 ns | 2 pins over at ss (u_config din0, 1.218 ns) | signoff-7 |
| max capacitance | Liberty limits | 34 pins over at ss, u_config's dout0 (up to 83.6 fF against 27.6) | signoff-7 |
| antenna | none | 8 nets over the ratio | signoff-7 |
| port skew at ss, clock-pin slew at tt | 0.5 ns, 150 ps | 0.601 ns (161 of 680), 323 ps (286 of 14,471 pins) | signoff-7 |
| hold buffers | under 8% of cell area | 1.45% | signoff-7 |
| static IR drop | under 2% per rail | 0.53% (estimate: SRAM power as the requirements assume) | signoff-7 |
| B-stepping misses | under 3% of instances | 958 against 2,621 | signoff-7 |
| cells | about 36,000 (estimate) | 65,536 in the flat netlist | signoff-7 |

Figures through the SRAM macros rest on their typical-only Liberty with a 10% derate and are estimates.

## What is needed

`signoff` (the installed sign-off command) is required: it is the project's sign-off, and CI and `make signoff` call it. The flow also needs Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3, all as installed on the chip machine, and the sky130A kit in `$PDK_ROOT` (sky130_fd_sc_hd and sky130_sram_macros).

## Test command

```
bash .ci/run
```

It checks that the committed vectors are what the model writes, runs `signoff run signoff/sdt.toml --only lock,design,bench,coverage,mutants` beside the flow through global placement (`make gplace`: synthesis, floorplan, power grid, scan replacement, global placement, chain stitching and legalization), then `signoff run signoff/sdt.toml --early` on that database and the floorplan check, and ends with a line `N passed, N failed`. A run at three threads on commit c490d68 took about 8 minutes: 308 s to global placement with the function checks (353 s) beside it, then 96 s for the early run and 45 s for the floorplan check.

## Building

`make gplace`, `make place`, `make cts`, `make groute`, `make route`, `make route_eco`, `make gds` and `make handoff` build into `build/sdt/` (build/ may be a link to a cache folder). `groute` is the global route with antenna repair and the repair at global route (`GLOBAL_REPAIR=0` leaves the repair out), `route` the detailed route from its database followed by a repair on the routed wires in the router's own session (extraction at ss, tt and ff, setup repair in functional mode by resizing and pin swaps, `POST_SETUP_MOVES` of them, 300 by default, hold repair at all three corners, legalisation of the changed cells beside locked ones and an incremental route, with a second hold round while a hold miss is left; every extraction runs `flow/extract.tcl` in a session of its own, since extraction drops the router's patches from the database it reads), and `route_eco` the repair of the routed database in a new session against the route stage's extraction at all three corners: abutting cells that break npc.2 are parted (pairs and padding from `make npc-pairs`, which writes `flow/npc_padding.tcl` from the cell library's GDS), slew, capacitance, setup and hold are repaired, the changed cells are legalised beside locked ones, and every net is routed again along its guide, with two antenna rounds. `ECO_CLOCK_EDITS=1` adds clock edits before the repair (a clock buffer in front of early port registers and of registers whose data input misses setup, and long register leaf nets cut in pieces); `ECO_REROUTE_ALL=0` routes again only the nets whose pins changed, those of abutting cells and those with extended wires. `route_eco` is not on the way to `finish`, which fills the route stage's database: with the clock edits it made setup and hold worse on signoff-8 (runs/signoff-8.rst), and a new session cannot route only the changed nets (runs/route-eco-4.rst, runs/route-repair-1.rst). Each stage is redone when the content of its inputs, or its command, changes; the thread count is part of the command, so keep `THREADS` fixed. `make signoff` builds the hand-off views (GDS, LEF, Liberty and SPEF at three corners, netlist, constraints), runs the whole sign-off and every project check, and fails if any of them fails. `ROUTE_PASSES` (twelve by default) bounds the detailed router and `ANTENNA_ROUTE_PASSES` (twelve) its round after the last antenna repair, and `SIGNOFF_ARGS=--record` has the sign-off run write its figures to `runs/signoff.csv`. `make trial-route` routes the globally placed database globally, without repair, to judge floorplan and placement settings in minutes (runs/floorplan-trials.rst). `python3 model/gen_vectors.py --out tb/vectors` regenerates the bench vectors.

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

The RTL is frozen at commit ef08d6a. Its function is complete: the bench's twelve runs pass, and so do coverage (lines 100%, branches 99.7% in signoff-7) and the mutant draws. From this commit on, every RTL change states in its commit message the report, review finding or failing test that calls for it. route-7 is the first routed database of this RTL; setup at ss misses there by 0.857 ns in the merger's search, which is where the next RTL change, if one is needed, will come from.

## Open items

The flow finishes the route stage's database; its last whole sign-off run is signoff-7 (runs/signoff-7.rst, commit 5d0ad1b). signoff-8 (runs/signoff-8.rst) judged route-7 after the ECO stage of 73f82f2, then on the way to `finish`: DRC clean and 2 antenna nets, but setup, hold, slew, capacitance and clock figures worse, so the stage is off that way again. Since signoff-7, placement pads the cells that break npc.2 (dbacae5) and the floorplan has rows under the configuration macro (b7ec171); neither has been through a detailed route.

- Setup at ss: route-7 misses by 0.857 ns on 157 endpoints, from the word queue's head into the merger's search (u_merge.m1_levels and m1_point). The head's gate enables still wait for the merger's pop; they were the worst endpoints at place-11's global route and are again at place-13's (-0.937 ns at a head slice's gate enable, TNS -16.5 ns against route-7's global route's -82.7 ns). A pair of head registers in turn removed that wait but cost 1.8 m of wire and 8.6 ns of setup at the placement's global route (place-10), and was dropped.
- Hold: scan inputs of the lane timers' control registers miss by up to 97 ps at tt and 88 ps at ff on route-7. The repair at global route left them at +31 ps; legalising and routing took that away, and nothing repairs timing after the route stage on the way to the GDS. The ECO stage times all three corners now (its typical scene reproduces sign-off's -97 ps), but it repairs the nets that it changes on wire-load models only (EST-0027); placement estimates under its extraction made setup repair stop on GRT-0703, and with its clock edits on, signoff-8's hold fell to -0.969 ns at ss. Partial reroutes of the changed nets did not route (runs/route-eco-3.rst, runs/route-eco-4.rst), and the full reroute lengthens nets that the repair judged on the old wires (signoff-8: 240 slew and 50 capacitance misses at ss). Without the clock edits (runs/route-eco-5.rst) the stage takes hold to +79, +8 and -13 ps at ss, tt and ff, but its full reroute leaves setup at -2.202 ns and 186 slew misses. A second repair on the stage's own extraction, or an extraction between the clock edits and the repair, is the next step.
- u_config's dout0 pins exceeded the SRAM's capacitance limit on route-7 (34 pins, up to 83.6 fF against 27.6 fF) with the south corridor's hard blockage under the macro. The floorplan now keeps rows there (b7ec171): place-13's global route after the tree has no overflow (route-7's: 565) and no dout0 miss after its repair, with the head slice's gate enable 0.47 ns worse, as above. It has not been routed in detail.
- npc.2: signoff-7 found two o21ai_0 cells abutting an and2_0. `flow/npc_pairs.py` finds 18 such pairs in the cell library's GDS, and every legalisation now pads and2_0 on its left and a21boi_0 and the tie cell on their right (dbacae5); the ECO stage parted route-7's two pairs, and signoff-8's DRC was clean.
- Port registers stand up to 0.601 ns off the mean at ss (161 of 680, limit 0.5) and clock pins reach 323 ps at tt (286 pins, limit 150 ps) on route-7, on gated leaf nets of the word queue's slices and the lane timers' control registers that span 430 to 800 um. The ECO stage's clock edits (`ECO_CLOCK_EDITS=1`) brought the port registers over the limit from 161 to 31, but its cut leaf nets reached 1,162 ps and clocked the control registers about 1 ns late, and the project's clock check failed on u_config's clk0, 0.503 ns after the mean against 0.5 ns (signoff-8); the cuts belong in the clock tree stage, where timing repair follows them.
- 8 nets break the antenna rule after the route stage's two repair rounds (2 after the ECO stage's rounds on signoff-8).
- The ECO stage's detailed route stopped on DRT-1010 (a non-orthogonal wire) on nets whose wires the route stage wrote with a point extension and a later OpenROAD session read back (198 of route-7's 1,933 such nets); the stage now reroutes those too, or every net.
- Global routing at placement stopped once on GRT-0229 (an edge usage of 65,535) in its third round; the stage now routes again with the rounds before the failing one, so place-12's placement report rests on two rounds.
- The floorplan script computes the core height before it widens the core to the macro row's minimum, so the outline is taller than the plan asks for (37.8% at the floorplan for 40% planned on place-8). Routed utilization is 44.5% on route-7, inside the window, with the fault still in the script.
- The B-stepping ECO is not started. signoff-7's check counts 958 B misses against a budget of 2,621.
- Two mutants survive the draws: flops without reset whose reset value reaches no output (`u_reg_if.in_flight`, `u_comparators.hit_op_write`).
- test_mode bypasses the two reset synchronizers only, not the synchronous-reset synchronizer or the register interface's toggle-clear synchronizer (see the specification).
- The locked limit plans 72,000 cells where the requirements estimate about 36,000. The project keeps the locked figure and lists the difference in `signoff/pending`.
- This is one flat level, so flat timing across a hierarchy does not apply.
