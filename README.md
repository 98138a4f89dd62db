# Antlion-SDT serial-bus decode trigger

`sdt_top` is the serial-bus decode trigger of the Antlion acquisition ASIC: one flat hard block in the sky130 high-density cells (sky130hd) with seven SRAM macros, clocked at 78.125 MHz. It takes 32 logic lanes at 16 samples per clock, turns lane transitions and asynchronous bit sample points into time-ordered events, decodes I2C, SPI, UART, LIN and CAN FD in a microcoded bit engine over 128 contexts at one event per cycle, compares every completed field against a bank of 16 masked comparators, and sends decoded-field and trigger records east. The design is described in the specification and the interface document under `doc/`.

![Routed sdt_top, run route-11 (signoff-12)](runs/signoff-12.png)

The block is not signed off. The last whole sign-off run is signoff-12 (runs/signoff-12.rst) on route-11: the RTL of commit 5c3dd29, the first after the freeze (CH-1 in the design review: the merger's search state in registers, the head loaded only from the ring), with the tree stage of 946b7ab and the SRAM input buffers of e22a9d3. It was built from an empty build folder by `make place`, `make route`, `make handoff` and `make signoff-run SIGNOFF_ARGS=--record` at eight threads, with each project check run after it; `runs/signoff.csv` holds its figures. It ran every check in both modes at three corners: 25 checks pass, among them routing, DRC, LVS, hold at every corner, port skew (0.445 ns at ss, none over) and clock-pin slew (88 ps at tt). Antenna and clocks found no fault and fail only on their pending rows from signoff-11, which are now removed. Setup at ss misses by 1.215 ns on 78 endpoints, 64 of them on the head load into the merger's search state, and one SRAM output pin is over its capacitance limit; each stands in `signoff/pending` with its figure and cause. The RTL has moved on from route-11 (7a42f98, 29bff6c, 768adeb, 4077e0f) against the paths that place-16 to place-18 and signoff-12 showed, and none of those commits is routed yet. The figures come from the bench of the RTL (CI) and from the runs named beside them.

The B stepping is route-10 with the hold and transition ECO of `eco/b_stepping.tcl`. Its last sign-off run is signoff-b-2 (runs/eco-b-3.rst) on eco-b-3, `make eco-gds THREADS=8` with the stage script and settings of commit 854f375 in a copy of signoff-11's build folder, whose A stages were all current: 26 checks pass, among them equivalence with the A netlist (scan included), the frozen ports, logic, clock tree, pins and outline, routing, DRC and LVS, hold at every corner with 60 ps of uncertainty, no capacitance miss, and the share of instances touched (2.67% by the sign-off's count). It is not signed off either: setup at ss misses by 1.807 ns (0.209 ns more than A), 49 pins at ss are still over 0.8 ns (825 nets on A), 16 nets break the antenna rule, and the clock checks fail as in A. signoff-b-1 (runs/eco-b-1.rst) is the run before it. It was run on route-10, the A stepping before the RTL change, and has not been run on route-11.

| target (requirements) | limit | measured | run |
|---|---|---|---|
| clk_acq setup at ss_100C_1v60, 5% OCV, 0.40 ns uncertainty | WNS >= 0 | -1.215 ns routed (78 endpoints, 64 on the head load into the merger's search state) | signoff-12 |
| clk_acq setup at tt_025C_1v80 | WNS >= 0 | +3.59 ns | signoff-12 |
| hold at ss, tt and ff, 40 ps uncertainty | >= 0 | +296 ps at ss, +94 ps at tt, +45 ps at ff | signoff-12 |
| clk_reg 25 MHz, asynchronous | met | met after routing | signoff-12 |
| throughput | 1,000 events per kcycle | 1,000 | bench workload |
| latency, sample word to trigger | at most 12 cycles | 11 | bench workload |
| utilization | 46% | 43.7% routed (window 44 to 48%, missed) | signoff-12 |
| outline | about 2:1, long side west to east | 3,470 x 1,708 um (2.03:1) | signoff-12 |
| global route overflow | 0 | 0 after the tree | route-11 |
| router violations | 0 | 0 | route-11 |
| sign-off DRC, LVS | clean | clean; LVS clean | signoff-12 |
| max transition on signal nets | 1.2 ns | none over | signoff-12 |
| max capacitance | Liberty limits | one pin over (u_context0 dout1[13], 29.8 fF against 27.56 fF at ss) | signoff-12 |
| antenna | none | none | signoff-12 |
| port skew at ss, clock-pin slew at tt | 0.5 ns, 150 ps | 0.445 ns (none of 679 over), 88 ps (none of 14,451 pins over) | signoff-12 |
| hold buffers | under 8% of cell area | 1.53% | signoff-12 |
| static IR drop | under 2% per rail | 0.53% (estimate: SRAM power as the requirements assume) | signoff-12 |
| B-stepping misses on A | under 3% of instances | 498 against 2,348 (498 nets over 0.8 ns, no hold endpoint) | signoff-12 |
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

The RTL was frozen at commit ef08d6a, with its function complete: the bench's twelve runs passed, and so did coverage (lines 100%, branches 99.7% in signoff-7) and the mutant draws. Every RTL change since states in its commit message the report, review finding or failing test that calls for it. Route-10 missed setup at ss by 1.598 ns in one loop through the merger's search, the pop and the word queue head's gate enables; the merger's pipeline was changed for it after its own review (CH-1 in the design review, commit fd07a01): the head loads only from the ring, the search state and the last-event flag are registers, and the latency grows from 10 to 11 cycles. Placement and routing reports then called for four more changes, each with its run named in its commit: one read-slot copy per ring slice (5c3dd29, place-15), the current sample with a slot mask and a one-hot winner (7a42f98, place-16), sample prefixes in doubling steps (29bff6c, place-17) the current sample's request select in kept groups (768adeb, place-18) and the M2 stall's lane-map compare registered a cycle ahead (4077e0f, signoff-12). The bench's twelve runs, coverage and the mutant draws pass on each; the bench gained search words for the new logic (e2bb664).

## Open items

The flow finishes the route stage's database, which ends with a repair on the routed wires (e092e9b, 1549d3d). Its last whole sign-off run is signoff-12 (runs/signoff-12.rst) on route-11; signoff-11 (runs/signoff-11.rst) is the run before the RTL change.

- Setup at ss: route-11 misses by 1.215 ns on 78 endpoints (36.3 ns in all). 64 are the head load into u_merge.current_requests, where the first sample's 64 requests were selected out of the decoded load; three more (u_merge.last_event, current_sample, -0.63 ns) lie on the same load; eight are the head slices' gate enables, now reached only through the M2 stall (the issued context compared with the lane map, send_event and the pop, -0.19 ns); two are u_comparators.hit_op_rdata from the write-back row (-0.36 ns) and one a microcode address pin (-0.24 ns). Commits 7a42f98, 29bff6c and 768adeb act on the load and on the merger's own loop; place-17 reached -0.840 ns after the repair at global route and place-18 -1.558 ns on the placement's global route with ideal clocks (u_merge.current_sample); none is routed yet; place-19 (768adeb) reached -1.704 ns on the placement's global route (TNS -93 ns against place-18's -443 ns), with the head load into u_merge.last_event worst again. Commit 4077e0f registers the stall's lane-map compare a cycle ahead; it is not placed yet, and a bounded miter of the merger against 768adeb found no difference in four cycles after reset and left the fifth undecided.
- One capacitance miss on route-11: u_context0's dout1[13] drives 29.8 fF at ss (27.56 fF limit) over a longer wire to its E1 register than its neighbours; no stage repairs capacitance on macro output nets after routing.
- The floorplan check's utilization window fails on route-11 (43.7% against 44 to 48%): the netlist shrank by about 2,500 cells and now meets the floorplan script's known height fault (below).
- Antenna, port skew and clock-pin slew pass on route-11: the global route stage puts a buffer in front of each SRAM input driven from over 100 um away (188 inputs; 159 facing a routing corridor are left as they are), and the tree stage cuts leaf nets into pieces of at most 12 registers within 150 um, builds no dummy loads and pulls port registers towards the mean.
- The ECO stage (`route_eco`) reads the routed database in a new session, where the router cannot route only the changed nets (DRT-1231 beside kept wires, even with no cell changed: runs/route-repair-1.rst), so it routes every net again; it stays off the way to `finish`.
- The route stage's repair round repairs no slew: repair_design's buffers, judged on wire-load models, came out slow on long routes in route-repair-1. route-11 has no net over 1.2 ns, and 499 nets over the B stepping's 0.8 ns (825 on route-10).
- Global routing at placement stopped once on GRT-0229 (an edge usage of 65,535) in its third round; the stage now routes again with the rounds before the failing one, so place-12's placement report rests on two rounds.
- The floorplan script computes the core height before it widens the core to the macro row's minimum, so the outline is taller than the plan asks for (37.8% at the floorplan for 40% planned on place-8). Routed utilization is 43.7% on route-11, below the window (44.6% on route-10), with the fault still in the script.
- B stepping (signoff-b-2 on eco-b-3, on route-10 before the RTL change; not yet run on route-11): hold passes with 60 ps at every corner, but 49 pins stay over 0.8 ns, 16 nets break the antenna rule and setup lost 0.209 ns to the ECO's buffers on the head registers' long nets. A new session cannot route only the nets that the ECO changed (runs/eco-b-1.rst), so every net is routed again along its guide, which breaks the antenna rule on 125 to 173 nets each round and costs hundreds of diodes; the antenna repair's jumper mode inserted none after detailed routing. A third round, and buffers placed along the routed path of a long net rather than by its loads, are the next steps.
- Two mutants survive the draws: flops without reset whose reset value reaches no output (`u_reg_if.in_flight`, `u_comparators.hit_op_write`).
- test_mode bypasses the two reset synchronizers only, not the synchronous-reset synchronizer or the register interface's toggle-clear synchronizer (see the specification).
- The locked limit plans 72,000 cells where the requirements estimate about 36,000. The project keeps the locked figure and lists the difference in `signoff/pending`.
- This is one flat level, so flat timing across a hierarchy does not apply.
