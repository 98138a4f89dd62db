# Antlion-SDT serial-bus decode trigger

`sdt_top` is the serial-bus decode trigger of the Antlion acquisition ASIC: one flat hard block in the sky130 high-density cells (sky130hd) with seven SRAM macros, clocked at 78.125 MHz. It takes 32 logic lanes at 16 samples per clock, turns lane transitions and asynchronous bit sample points into time-ordered events, decodes I2C, SPI, UART, LIN and CAN FD in a microcoded bit engine over 128 contexts at one event per cycle, compares every completed field against a bank of 16 masked comparators, and sends decoded-field and trigger records east. The design is described in the specification and the interface document under `doc/`.

![Routed sdt_top, run route-21 (signoff-21)](runs/route-21.png)

The A stepping of `sdt_top` passes the whole sign-off on route-21 (runs/route-21.rst): `make handoff THREADS=14` at commit 641af6b from an empty build folder, on the RTL of a600567. Its sign-off run signoff-21 (`make signoff-run THREADS=12 SIGNOFF_ARGS=--record`, 3,608 s) ends SIGNOFF PASS: 29 checks pass, and frozen, rebuilt, levels, faults and record do not apply to the A configuration. Setup and hold pass at every corner in both modes (setup +0.061 ns at ss, hold +55 ps at ff); port skew is 0.336 ns at ss (u_edge.g_lane[0].u_timer.data_point[12], a scan chain's first register, behind a clock buffer that the route stage put in), no net breaks an antenna rule, and the slowest signal pin is 1.105 ns. signoff-21 ran with two rows of an earlier layout (antenna, clocks) still in `signoff/pending`; signoff-22, the same command at fourteen threads on the same database with the present `signoff/pending` (3,334 s), ends SIGNOFF PASS with the same 29 checks and figures. The route stage repeats antenna repair until no net breaks the rule, and puts a clock buffer in front of port registers, the scan chains' end registers among them, that lie more than 0.35 ns ahead of their clock's mean on the routed wires. The nine project checks of `make signoff` (floorplan, four-state, reset spread, scan, utilization, hold-buffer share, SRAM clock arrival, clock-path slew, B-stepping misses on A) pass on route-21, each run on its own (runs/route-21.rst). `runs/signoff.csv` holds signoff-21's figures, and the A rows of the table below are route-21's, each named with its run.

The B stepping passes the whole sign-off on eco-b-8 (runs/eco-b-8.rst): `make eco-gds THREADS=14 ECO_THREADS=12` on route-21, with the stage script of 8ecddde (`eco/b_stepping.tcl`, specification section B stepping). Its sign-off run signoff-b-8 (`make signoff-run-b THREADS=14 SIGNOFF_ARGS=--record`, 3,402 s) ends SIGNOFF PASS: 30 checks pass, and rebuilt, levels, faults and record do not apply to the B configuration. The ECO touches 2.50% of the instances by the sign-off's count (1,382 added without diodes, 639 resized, 31 moved, farthest 6.15 um), leaves no pin over 0.8 ns or a capacitance limit at any corner in either mode (worst 0.793 ns), keeps setup at ss at +0.053 ns (A: +0.061 ns), and meets hold with 60 ps of uncertainty at every corner (+21 ps at ff); the netlist is proven equivalent to A's, and the clock tree, ports, pins and outline are unchanged. The hold-buffer share is 2.33%, and the A stepping's project checks pass on the B database as well. The B rows of the table below are eco-b-8's.

| target (requirements) | limit | measured | run |
|---|---|---|---|
| clk_acq setup at ss_100C_1v60, 5% OCV, 0.40 ns uncertainty | WNS >= 0 | +0.061 ns routed | signoff-21 |
| clk_acq setup at tt_025C_1v80 | WNS >= 0 | +3.77 ns | signoff-21 |
| hold at ss, tt and ff, 40 ps uncertainty | >= 0 | +294 ps at ss, +90 ps at tt, +55 ps at ff (u_engine.writeback_data[125] to u_engine.e3_context[125]) | signoff-21 |
| clk_reg 25 MHz, asynchronous | met | met after routing | signoff-21 |
| throughput | 1,000 events per kcycle | 1,000 | bench workload |
| latency, sample word to trigger | at most 12 cycles | 11 | bench workload |
| utilization | 46% | 45.2% routed (window 44 to 48%) | signoff-21 |
| outline | about 2:1, long side west to east | 3,470 x 1,654 um (2.10:1) | signoff-21 |
| global route overflow | 0 | 0 after 15 rounds | route-21 |
| router violations | 0 | 0 | route-21 |
| sign-off DRC, LVS | clean | clean; LVS clean | signoff-21 |
| max transition on signal nets | 1.2 ns | none over, worst u_engine.u_context2.u_macro/din0[21] 1.105 ns | signoff-21 |
| max capacitance | Liberty limits | none over | signoff-21 |
| antenna | none | none | signoff-21 |
| port skew at ss, clock-pin slew at tt | 0.5 ns, 150 ps | 0.336 ns (0 of 679 over), 118 ps | signoff-21 |
| SRAM clock pin arrival at ss, tt, ff | within 0.5 ns of the clock's mean | 0 of 42 over, worst u_engine.u_context3.u_macro/clk0 +0.363 ns at ss | route-21 (project check) |
| hold buffers | under 8% of cell area | 2.37% (2,286 buffers) | route-21 (project check) |
| static IR drop | under 2% per rail | 0.54% (estimate: SRAM power as the requirements assume) | signoff-21 |
| B-stepping misses on A | under 3% of instances | 475 (475 nets over 0.8 ns, no hold endpoint) against 2,417 | route-21 (project check) |
| B: hold at ss, tt and ff, 60 ps uncertainty | >= 0 | +267 ps at ss, +57 ps at tt, +21 ps at ff, both modes (u_edge.g_lane[16].u_timer.position[0] to u_edge.u_queue.g_ring[3].entry[764] at ff) | signoff-b-8 |
| B: max transition on signal nets | 0.8 ns | none over at any corner in either mode, worst _73386_/A 0.793 ns at ss | signoff-b-8 |
| B: max capacitance | Liberty limits | none over, worst u_engine.u_context2.u_macro/dout1[17] 21.99 fF against 27.56 fF | signoff-b-8 |
| B: setup at ss | A's slack kept (WNS and TNS zero) | +0.053 ns, TNS 0 (A on route-21: +0.061 ns) | signoff-b-8 |
| B: instances touched | at most 3% | 2.50% by the sign-off's count (1,382 added without diodes, 639 resized, 31 moved) | signoff-b-8 |
| B: cell moves | at most 10 um | 6.15 um | eco-b-8 |
| B: equivalence with the A netlist, frozen items | proven, unchanged | proven; clock tree, ports, logic, pins, pin order and outline unchanged | signoff-b-8 |
| B: antenna, DRC, LVS | none, clean | none; DRC clean, LVS clean | signoff-b-8 |
| B: port skew at ss, clock-pin slew at tt | 0.5 ns, 150 ps | 0.325 ns (0 of 679 over), 116 ps | signoff-b-8 |
| B: hold buffers | under 8% of cell area | 2.33% (2,296 buffers) | eco-b-8 (project check) |
| cells | about 36,000 (estimate) | 60,063 by sign-off's count (buffers and ties aside; 72,000 planned in the locked limits) | signoff-21 |

Figures through the SRAM macros rest on their typical-only Liberty with a 10% derate and are estimates.

## What is needed

`signoff` (the installed sign-off command) is required: it is the project's sign-off, and CI and `make signoff` call it. The flow also needs Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3, all as installed on the chip machine, and the sky130A kit in `$PDK_ROOT` (sky130_fd_sc_hd and sky130_sram_macros).

## Test command

```
bash .ci/run
```

It checks that the committed vectors are what the model writes, runs `signoff run signoff/sdt.toml --only lock,design,bench,coverage,mutants` and the reset spread check (`make check-spread`) beside the flow through global placement (`make gplace`: synthesis, floorplan, power grid, scan replacement, global placement, chain stitching and legalization), then `signoff run signoff/sdt.toml --early` and `signoff run signoff/sdt_b.toml --early` on that database and the floorplan check, and ends with a line `N passed, N failed`. A run at four threads on commit 8ecddde, with an empty HOME and an otherwise empty environment (PATH and the kit variables only), beside the A flow's place stage at fourteen threads, passed 8 of 8 in 1,343 s: 667 s to global placement with the function checks and the spread check beside it, then 218 s and 251 s for the two early runs and 195 s for the floorplan check. The CI run on commit 9b0a343 passed in 1,382 s.

## Building

`make gplace`, `make place`, `make cts`, `make groute`, `make route`, `make route_eco`, `make gds` and `make handoff` build into `build/sdt/` (build/ may be a link to a cache folder). `groute` is the global route with antenna repair and the repair at global route (`GLOBAL_REPAIR=0` leaves the repair out), `route` the detailed route from its database followed by a repair on the routed wires in the router's own session (extraction at ss, tt and ff, setup repair in functional mode by resizing and pin swaps, `POST_SETUP_MOVES` of them, 300 by default, hold repair at all three corners, legalisation of the changed cells beside locked ones and an incremental route, with a further round while setup or hold misses or a port register lies more than 0.35 ns ahead of its clock's mean at ss, up to three rounds; each round first puts a clock buffer in front of such early port registers; after the rounds, antenna repair and a route repeat until no net breaks the antenna rule, at most `ANTENNA_CLOSING_ROUNDS` times (four); every extraction runs `flow/extract.tcl` in a session of its own, since extraction drops the router's patches from the database it reads), and `route_eco` the repair of the routed database in a new session against the route stage's extraction at all three corners: abutting cells that break npc.2 are parted (pairs and padding from `make npc-pairs`, which writes `flow/npc_padding.tcl` from the cell library's GDS), slew, capacitance, setup and hold are repaired, the changed cells are legalised beside locked ones, and every net is routed again along its guide, with two antenna rounds. `ECO_CLOCK_EDITS=1` adds clock edits before the repair (a clock buffer in front of early port registers and of registers whose data input misses setup, and long register leaf nets cut in pieces); `ECO_REROUTE_ALL=0` routes again only the nets whose pins changed, those of abutting cells and those with extended wires. `route_eco` is not on the way to `finish`, which fills the route stage's database: with the clock edits it made setup and hold worse on signoff-8 (runs/signoff-8.rst), and a new session cannot route only the changed nets (runs/route-eco-4.rst, runs/route-repair-1.rst). Each stage is redone when the content of its inputs, or its command, changes; the thread count is part of the command, so keep `THREADS` fixed. `make signoff` builds the hand-off views (GDS, LEF, Liberty and SPEF at three corners, netlist, constraints), runs the whole sign-off and every project check, among them `check-spread` (the reset spread bench of `tb/README` on the RTL, which CI also runs), and fails if any of them fails. `ROUTE_PASSES` (twelve by default) bounds the detailed router and `ANTENNA_ROUTE_PASSES` (twelve) its round after the last antenna repair, and `SIGNOFF_ARGS=--record` has the sign-off run write its figures to `runs/signoff.csv`. `make eco` runs the B-stepping ECO (`eco/b_stepping.tcl`, described in the specification's B-stepping section) on `build/sdt/final.odb` into `build/sdt_b/` against the B constraints `eco/sdt_b_func.sdc`, `eco/sdt_b_shift.sdc` and `eco/sdt_b_flow.sdc` (the A constraints with 60 ps of hold uncertainty and a 0.8 ns transition limit); `ECO_SLEW_MARGIN` (10%), `ECO_HOLD_MARGIN` (0.02 ns) and `ECO_SETUP_MARGIN` (0.05 ns) set its repair targets, `ECO_ROUNDS` (3) its most rounds and `ECO_THREADS` (`THREADS` unless set) its threads, apart from the A stages' stamps (each round resizes slow nets' drivers where they keep their place and buffers the rest, repairs hold, then setup by sizes; the first round routes every net again, later rounds the nets of changed cells; diode passes against the antenna rule follow the last round, a closing round with its own diode passes follows them while a net is slow or over a capacitance limit or a slack misses, and up to two timing steps on the extracted wires of the last route follow while one still misses; each slew buffer is chosen against its driver's drive budget from the ss Liberty), and `build/sdt_b/reports/eco_report.txt` lists the instances added, resized and moved and the hold-buffer share. `make eco-gds` streams its GDS, and `make signoff` also runs `signoff run signoff/sdt_b.toml` and the hold-buffer share of the B database. `make trial-route` routes the globally placed database globally, without repair, to judge floorplan and placement settings in minutes (runs/floorplan-trials.rst). `python3 model/gen_vectors.py --out tb/vectors` regenerates the bench vectors.

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level bench `sdt_tb`, reset spread, four-state and scan benches, SRAM simulation models, generated vectors |
| `model/` | Python reference model, microcode assembler and programs, vector generator |
| `constraints/` | SDC files: `sdt_func.sdc` and `sdt_shift.sdc` for sign-off, `sdt_flow.sdc` for the flow |
| `flow/` | Yosys and OpenROAD stage scripts, make rules for the back end and the checks |
| `scripts/` | run-time SRAM views and the project's own checks |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, design review |
| `runs/` | run table and records |
| `tests/cases/` | bad inputs on which each project check was seen to fail |

## RTL freeze

The RTL is frozen at commit ef08d6a with its function complete. Each RTL change since then names, in its commit message, the report, review finding or failing test that called for it, with the equivalence proof or bench run made for it. The bench's twelve runs, coverage and the mutant draws run on the RTL as it stands in CI (`signoff run signoff/sdt.toml --only lock,design,bench,coverage,mutants`).

## Open items

- `make signoff` has not been run whole from a clean checkout on the present flow. The A and B results above come from `make handoff` and `make eco-gds` in one build folder, with the sign-off runs and each project check run one by one on it.
- B stage: round 1 routes all its new and changed nets in one incremental global route, which on eco-b-8 detoured some new nets round the merger (39 of 1,128 over 0.2 pF; one guide some 2 mm round pins in a box 110 um wide), leaving 88 nets over 0.8 ns and setup at -1.594 ns by round 1's extraction. The stage does not compare a new net's guide or routed load with its pins' box; such nets are found only by the next round's scan, and round 2 repaired them.
- B stage: below a first buffer beside a weak driver, the buffers that split the rest of the net are not chosen again when their input and wire exceed that first buffer's drive budget; the driver is listed in the stage's report instead (eco-b-8: none). Hold buffers are the resizer's (`repair_timing -hold`), which sizes each new buffer against the limits of its own output but does not check the driver ahead of it against its budget. In both cases the stage's scans check every net after each round and start another round for a net over a limit (eco-b-8: 10 hold buffers, no net over a limit at the end).
- Clock tree: the tree stage's port set (flow/cts.tcl) leaves out the scan chains' first and last registers, on the ground, stated in its comment and not true, that sign-off times them only in shift mode; sign-off also holds them to the mean in functional mode, since their scan data checks and the scan outputs' delays stay timed with scan_en low. Those registers stay where the tree puts them (on route-20, u_edge.g_lane[0].u_timer.data_point[12], a chain's first register, at -0.513 ns). The route stage counts them, and puts a clock buffer in front of any port register more than 0.35 ns ahead of its clock's mean on the routed wires; no stage moves a late port register or an SRAM clock pin after the tree.
- The place stage's parasitics understate the merger's and the head load's paths by 1.2 to 1.6 ns against a global route of the same placement (place-20), so the place stage's repair stops short and the tree and global route stages repair the rest.
- Synthesis maps prefix reductions into ripples of two-input gates under its delay target; only kept intermediate wires stop it, and a kept chain of or2 gates can be slower than the ripple that it replaces (route-13).
- The global route stage puts a buffer in front of each SRAM input driven from over 100 um away, and beside each SRAM output whose loads lie over 100 um away.
- `route_eco` reads the routed database in a new session, where the router cannot route only the changed nets (DRT-1231 beside kept wires, even with no cell changed: runs/route-repair-1.rst), so it routes every net again; it is not on the way to `finish`.
- Where global routing stops on an edge usage of 65,535 (GRT-0228 or GRT-0229 in the place stage's report route, GRT-0229 in the global route stage), the stage routes again with the rounds before the failing one, so its route rests on fewer rounds against overflow.
- Three mutants survive the draws: flops without reset whose reset value reaches no output (`u_reg_if.in_flight`, `u_comparators.hit_op_write`), and `u_acq_reset.first` without reset, which only lets the east output registers leave reset one edge early while their inputs are still held clear by the synchronized reset, so no port shows it.
- test_mode bypasses the reset synchronizers and the two-flop synchronizers that time the asynchronous clear, not the synchronous reset of the macro pin flip-flops or the register interface's follow logic (specification, section test_mode).
- The locked limit plans 72,000 cells where the requirements estimate about 36,000. The project keeps the locked figure and lists the difference in `signoff/pending`.
- This is one flat level, so flat timing across a hierarchy does not apply.
