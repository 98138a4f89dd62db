# Antlion-SDT serial-bus decode trigger

`sdt_top` is the serial-bus decode trigger of the Antlion acquisition ASIC: one flat hard block in the sky130 high-density cells (sky130hd) with seven SRAM macros, clocked at 78.125 MHz. It takes 32 logic lanes at 16 samples per clock, turns lane transitions and asynchronous bit sample points into time-ordered events, decodes I2C, SPI, UART, LIN and CAN FD in a microcoded bit engine over 128 contexts at one event per cycle, compares every completed field against a bank of 16 masked comparators, and sends decoded-field and trigger records east. The design is described in the specification and the interface document under `doc/`.

![Routed sdt_top, run route-16 (signoff-16)](runs/signoff-16.png)

The block is not signed off. The last whole sign-off run is signoff-16 (runs/signoff-16.rst) on route-16: the RTL of faf992b (copies of u_merge.current_sample for the request select), the tree stage of dc856b9 and the route stage of 1aca38e, which runs up to three repair rounds on the routed wires with setup sizing in each, built by `make route`, `make handoff` and `make signoff-run SIGNOFF_ARGS=--record` at seven threads on place-24, with each project check run after it; `runs/signoff.csv` holds its figures. Setup at ss misses by 0.029 ns on 1 of 30,109 endpoints (a lane timer's data_point[0] from u_reg_if.request_addr[12]); two nets made slow by the global route stage's repair break the 1.2 ns transition and the capacitance limits (20 pins, worst 2.049 ns); both stand in `signoff/pending`. 26 checks pass, among them routing, DRC, LVS, antenna, IR drop and hold at every corner; the clocks check failed only on a pending row (sdt:clocks) that the run's working tree still held and that the repository no longer has. All eight project checks pass. signoff-15 (runs/signoff-15.rst) on route-15 is the run before it: setup missed by 0.305 ns on the merger and the word queue's clock gate enables, none of which fails on route-16. The figures come from the bench of the RTL (CI) and from the runs named beside them.

The B stepping is route-15 with the hold and transition ECO of `eco/b_stepping.tcl`. Its last sign-off run is signoff-b-4 (runs/eco-b-5.rst) on eco-b-5, `make eco-gds THREADS=7` in signoff-15's build folder with the stage script of e4cffa5 (four rounds with setup sizing, three diode passes after them): 26 checks pass, among them equivalence with the A netlist, routing, DRC, LVS, clocks, IR drop, hold at every corner with 60 ps and the share of instances touched (2.51% by the sign-off's count). It is not signed off: setup at ss misses by 0.137 ns on one merger endpoint (A on route-15: 0.305 ns), 59 pins at ss are over 0.8 ns (the worst on clock leaf nets), 26 nets break the antenna rule and four clock buffers moved, which fails the frozen clock tree. signoff-b-3 (runs/eco-b-4.rst) on route-12 is the run before it. The B stepping has not been built on route-16.

| target (requirements) | limit | measured | run |
|---|---|---|---|
| clk_acq setup at ss_100C_1v60, 5% OCV, 0.40 ns uncertainty | WNS >= 0 | -0.029 ns routed (1 endpoint: u_edge.g_lane[28].u_timer.data_point[0]) | signoff-16 |
| clk_acq setup at tt_025C_1v80 | WNS >= 0 | +3.47 ns | signoff-16 |
| hold at ss, tt and ff, 40 ps uncertainty | >= 0 | +309 ps at ss, +78 ps at tt, +19 ps at ff | signoff-16 |
| clk_reg 25 MHz, asynchronous | met | met after routing | signoff-16 |
| throughput | 1,000 events per kcycle | 1,000 | bench workload |
| latency, sample word to trigger | at most 12 cycles | 11 | bench workload |
| utilization | 46% | 45.3% routed (window 44 to 48%) | signoff-16 |
| outline | about 2:1, long side west to east | 3,470 x 1,654 um (2.10:1) | signoff-16 |
| global route overflow | 0 | 0 after the repair rounds | route-16 |
| router violations | 0 | 0 | route-16 |
| sign-off DRC, LVS | clean | clean; LVS clean | signoff-16 |
| max transition on signal nets | 1.2 ns | 20 pins over on two nets (worst 2.049 ns, _87918_/A1); route-15: none | signoff-16 |
| max capacitance | Liberty limits | 2 pins over (_87645_/X 268.7 fF against 198.7 fF, _88679_/Y 166.7 fF against 149.2 fF); route-15: none | signoff-16 |
| antenna | none | none | signoff-16 |
| port skew at ss, clock-pin slew at tt | 0.5 ns, 150 ps | 0.480 ns (none of 679 over; u_trigger.op_done_rdata[31] late), 92 ps (none of 14,787 pins over); route-15: 0.329 ns | signoff-16 |
| hold buffers | under 8% of cell area | 3.68% | signoff-16 |
| static IR drop | under 2% per rail | 0.54% (estimate: SRAM power as the requirements assume) | signoff-16 |
| B-stepping misses on A | under 3% of instances | 527 against 2,426 (526 nets over 0.8 ns, 1 hold endpoint) | signoff-16 |
| B: hold at ss, tt and ff, 60 ps uncertainty | >= 0 | +297 ps at ss, +97 ps at tt, +20 ps at ff | signoff-b-4 |
| B: max transition on signal nets | 0.8 ns | 59 pins over at ss (worst 1.017 ns, a clock leaf net), none at tt or ff | signoff-b-4 |
| B: setup at ss | A's slack kept (WNS and TNS zero) | -0.137 ns, TNS -0.137 ns (A on route-15: -0.305, -0.88) | signoff-b-4 |
| B: instances touched | at most 3% | 2.51% by the sign-off's count (344 added without diodes, 951 resized, 761 moved); 4.69% by the stage's count with the 2,149 diodes | signoff-b-4, eco-b-5 |
| B: cell moves | at most 10 um | 9.91 um | eco-b-5 |
| B: equivalence with the A netlist, frozen items | proven, unchanged | proven; 4 clock buffers moved (frozen clock tree fails), ports, logic, pins, outline unchanged | signoff-b-4 |
| B: antenna, DRC, LVS | none, clean | 26 nets; DRC clean, LVS clean | signoff-b-4 |
| B: hold buffers | under 8% of cell area | 1.95% | signoff-b-4 (project check) |
| cells | about 36,000 (estimate) | 60,154 by sign-off's count (buffers and ties aside; 72,000 planned in the locked limits) | signoff-16 |

Figures through the SRAM macros rest on their typical-only Liberty with a 10% derate and are estimates.

## What is needed

`signoff` (the installed sign-off command) is required: it is the project's sign-off, and CI and `make signoff` call it. The flow also needs Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3, all as installed on the chip machine, and the sky130A kit in `$PDK_ROOT` (sky130_fd_sc_hd and sky130_sram_macros).

## Test command

```
bash .ci/run
```

It checks that the committed vectors are what the model writes, runs `signoff run signoff/sdt.toml --only lock,design,bench,coverage,mutants` beside the flow through global placement (`make gplace`: synthesis, floorplan, power grid, scan replacement, global placement, chain stitching and legalization), then `signoff run signoff/sdt.toml --early` and `signoff run signoff/sdt_b.toml --early` on that database and the floorplan check, and ends with a line `N passed, N failed`. A run at three threads on commit faf992b, on a new machine beside two flow runs, took about 23 minutes: 741 s to global placement with the function checks beside it, then 176 s and 228 s for the two early runs and 174 s for the floorplan check.

## Building

`make gplace`, `make place`, `make cts`, `make groute`, `make route`, `make route_eco`, `make gds` and `make handoff` build into `build/sdt/` (build/ may be a link to a cache folder). `groute` is the global route with antenna repair and the repair at global route (`GLOBAL_REPAIR=0` leaves the repair out), `route` the detailed route from its database followed by a repair on the routed wires in the router's own session (extraction at ss, tt and ff, setup repair in functional mode by resizing and pin swaps, `POST_SETUP_MOVES` of them, 300 by default, hold repair at all three corners, legalisation of the changed cells beside locked ones and an incremental route, with a second hold round while a hold miss is left; every extraction runs `flow/extract.tcl` in a session of its own, since extraction drops the router's patches from the database it reads), and `route_eco` the repair of the routed database in a new session against the route stage's extraction at all three corners: abutting cells that break npc.2 are parted (pairs and padding from `make npc-pairs`, which writes `flow/npc_padding.tcl` from the cell library's GDS), slew, capacitance, setup and hold are repaired, the changed cells are legalised beside locked ones, and every net is routed again along its guide, with two antenna rounds. `ECO_CLOCK_EDITS=1` adds clock edits before the repair (a clock buffer in front of early port registers and of registers whose data input misses setup, and long register leaf nets cut in pieces); `ECO_REROUTE_ALL=0` routes again only the nets whose pins changed, those of abutting cells and those with extended wires. `route_eco` is not on the way to `finish`, which fills the route stage's database: with the clock edits it made setup and hold worse on signoff-8 (runs/signoff-8.rst), and a new session cannot route only the changed nets (runs/route-eco-4.rst, runs/route-repair-1.rst). Each stage is redone when the content of its inputs, or its command, changes; the thread count is part of the command, so keep `THREADS` fixed. `make signoff` builds the hand-off views (GDS, LEF, Liberty and SPEF at three corners, netlist, constraints), runs the whole sign-off and every project check, among them `check-spread` (the reset spread bench of `tb/README` on the RTL, which CI also runs), and fails if any of them fails. `ROUTE_PASSES` (twelve by default) bounds the detailed router and `ANTENNA_ROUTE_PASSES` (twelve) its round after the last antenna repair, and `SIGNOFF_ARGS=--record` has the sign-off run write its figures to `runs/signoff.csv`. `make eco` runs the B-stepping ECO (`eco/b_stepping.tcl`, described in the specification's B-stepping section) on `build/sdt/final.odb` into `build/sdt_b/` against the B constraints `eco/sdt_b_func.sdc`, `eco/sdt_b_shift.sdc` and `eco/sdt_b_flow.sdc` (the A constraints with 60 ps of hold uncertainty and a 0.8 ns transition limit); `ECO_SLEW_MARGIN` (5%) and `ECO_HOLD_MARGIN` (0.02 ns) set its repair targets and `ECO_ROUNDS` (4) its most rounds (each round repairs slew, setup by sizes and pin swaps, and hold, and routes every net once; diode passes against the antenna rule follow the last round), and `build/sdt_b/reports/eco_report.txt` lists the instances added, resized and moved and the hold-buffer share. `make eco-gds` streams its GDS, and `make signoff` also runs `signoff run signoff/sdt_b.toml` and the hold-buffer share of the B database. `make trial-route` routes the globally placed database globally, without repair, to judge floorplan and placement settings in minutes (runs/floorplan-trials.rst). `python3 model/gen_vectors.py --out tb/vectors` regenerates the bench vectors.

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

The RTL was frozen at commit ef08d6a, with its function complete: the bench's twelve runs passed, and so did coverage (lines 100%, branches 99.7% in signoff-7) and the mutant draws. Every RTL change since states in its commit message the report, review finding or failing test that calls for it. Route-10 missed setup at ss by 1.598 ns in one loop through the merger's search, the pop and the word queue head's gate enables; the merger's pipeline was changed for it after its own review (CH-1 in the design review, commit fd07a01): the head loads only from the ring, the search state and the last-event flag are registers, and the latency grows from 10 to 11 cycles. Placement and routing reports then called for five more changes, each with its run named in its commit: one read-slot copy per ring slice (5c3dd29, place-15), the current sample with a slot mask and a one-hot winner (7a42f98, place-16), sample prefixes in doubling steps (29bff6c, place-17), the current sample's request select in kept groups (768adeb, place-18) and the M2 stall's lane-map compare registered a cycle ahead (4077e0f, signoff-12). Three more followed from place-19 and route-13: a read-slot copy for every 16 bits of the ring's mux and the load's sample prefix kept step by step (da76cd4, place-19), the merger's 64-slot prefix kept step by step (140a40b, place-19), and the winner's slot and timer point taken in four groups of 16 slots (ba6e15b, route-13), for which an equivalence proof against 140a40b passed. The bench's twelve runs, coverage and the mutant draws pass on each; the bench gained search words for the new logic (e2bb664). signoff-14 then called for copies of the merger's current sample for its request select, one for each half of each group of four samples (faf992b), since all six endpoints that missed setup started at u_merge.current_sample; a Yosys equivalence run proved the merger equal to that of 77a87ee, and the bench, coverage and mutant draws pass.

## Open items

The flow finishes the route stage's database, which ends with a repair on the routed wires (e092e9b, 1549d3d). Its last whole sign-off run is signoff-16 (runs/signoff-16.rst) on route-16; signoff-15 (runs/signoff-15.rst) on route-15 is the run before it, and the B stepping's ECO was last run to sign-off on route-12.

- Setup at ss: route-16 misses by 0.029 ns on one endpoint, u_edge.g_lane[28].u_timer.data_point[0] from u_reg_if.request_addr[12]. Its route stage's three repair rounds (1aca38e) took functional setup from -0.338 ns after round 1 to -0.071 and -0.029 ns; each round's reroute lost 0.04 to 0.09 ns, and round 3's sizing stopped at +0.01 ns before its reroute, since it repairs to zero slack. route-15 (the RTL before faf992b, one round) missed by 0.305 ns on u_merge.m1_point and m1_kind from current_sample and on two clock gate enables of the word queue from u_edge.word_valid; none of those fails on route-16. On route-15 u_edge.word_valid reaches its 308 sinks through up to 12 buffers, seven of them from synthesis (ABC's buffering, which the place stage keeps); a probe of the place stage's repair_design without those buffers did not finish in this session.
- Port skew at ss: route-14 missed by 0.045 ns (0.545 ns, the west capture registers late). Since f7c431f the tree stage gives the port registers leaf buffers of their own and moves them toward the mean in rounds, and route-15 passes at 0.329 ns. The first tree stage of that kind on place-24 (da04de0) put a port leaf on an SRAM clock pin's buffer net, which the SRAM delay stages then delayed by 0.5 ns; dc856b9 keeps such nets out of the rounds (runs/place-24.rst).
- SRAM clock pins: on route-12 u_microcode1's clk0 arrived 0.830 ns before the clk_acq mean at ss (budget 0.5 ns). With e799a78's delay stages route-14 passes the project's clock check (worst 0.162 ns), and so does route-15 (worst 0.120 ns).
- Placement parasitics understate the merger's and the head load's paths by 1.2 to 1.6 ns against the placement's own global route (place-20: -0.180 ns after the place stage's repair, -1.783 ns on its global route), so the place stage's repair stops short, and the tree and global route stages carry the rest.
- Synthesis maps prefix reductions into ripples of two-input gates under its delay target; only kept intermediate wires stop it, and a kept chain of or2 gates can be slower than the ripple it replaces (route-13).
- The global route stage puts a buffer in front of each SRAM input driven from over 100 um away (186 inputs on route-12), and, since abefaa4, beside each SRAM output whose loads lie over 100 um away (45 outputs on route-13, 33 on route-14). route-12, without the output buffers, has no capacitance miss (worst 23.9 fF against 27.56 fF).
- The ECO stage (`route_eco`) reads the routed database in a new session, where the router cannot route only the changed nets (DRT-1231 beside kept wires, even with no cell changed: runs/route-repair-1.rst), so it routes every net again; it stays off the way to `finish`.
- Slew at 1.2 ns: route-16 breaks it on two nets (20 pins, worst 2.049 ns at ss, and their drivers' capacitance limits), which the global route stage's repair made slow: it sized up their sinks and routed them again incrementally, with no slew repair after it. The route stage's repair round repairs no slew: repair_design's buffers, judged on wire-load models, came out slow on long routes in route-repair-1. route-15 had no net over 1.2 ns; route-16 has 526 nets over the B stepping's 0.8 ns and route-15 541 (459 on route-14, 481 on route-12, 825 on route-10).
- Global routing at placement stopped on GRT-0229 (a vertical edge usage of 65,535) in its third round on place-12, and on GRT-0228 (a horizontal one) in its fourth on place-24, where the stage failed; since 4e457e6 the stage routes again with the rounds before the failing one on either error, so those placement reports rest on two and three rounds.
- B stepping (signoff-b-3 on eco-b-4, on route-12): 114 pins stay over 0.8 ns at ss where the stage's own extraction counted 11 nets (the stage counts nets, sign-off pins; not compared net by net), 5 nets break the antenna rule, one scan input path misses hold at ff by 9 ps, and setup lost 0.16 ns to the rounds' reroutes. A new session cannot route only the nets that the ECO changed (runs/eco-b-1.rst), so every net is routed again along its guide in each round, which breaks the antenna rule on 33 to 97 nets each time; the antenna repair's jumper mode inserted none after detailed routing. e4cffa5 changes the stage for each of these: the constraints are read after the parasitics, so that the port budgets count from a register at the mean arrival with wire delay, setup is repaired by sizes and pin swaps in each round, the diode passes (0, 20 and 30% margins) follow the last round, and up to four rounds run. That stage script ran as eco-b-5 on route-15 (runs/eco-b-5.rst; sign-off run signoff-b-4, whose figures are the sdt_b rows of `runs/signoff.csv`): setup -0.137 ns on one merger endpoint (A: -0.305 ns), hold passes with 60 ps at every corner, 59 pins over 0.8 ns, all the worst on clock leaf nets that the stage does not repair, 26 antenna nets after the third diode pass's route, and 4 clock buffers moved by its legaliser, which fails the frozen clock tree; 2.51% of instances touched (goal 3%). The B stepping has not been built on route-16.
- Two mutants survive the draws: flops without reset whose reset value reaches no output (`u_reg_if.in_flight`, `u_comparators.hit_op_write`).
- test_mode bypasses the two reset synchronizers only, not the synchronous-reset synchronizer or the register interface's toggle-clear synchronizer (see the specification).
- The locked limit plans 72,000 cells where the requirements estimate about 36,000. The project keeps the locked figure and lists the difference in `signoff/pending`.
- This is one flat level, so flat timing across a hierarchy does not apply.
