# Antlion-SDT serial-bus decode trigger

`sdt_top` is the serial-bus decode trigger of the Antlion acquisition ASIC: one flat hard block in the sky130 high-density cells (sky130hd) with seven SRAM macros, clocked at 78.125 MHz. It takes 32 logic lanes at 16 samples per clock, turns lane transitions and asynchronous bit sample points into time-ordered events, decodes I2C, SPI, UART, LIN and CAN FD in a microcoded bit engine over 128 contexts at one event per cycle, compares every completed field against a bank of 16 masked comparators, and sends decoded-field and trigger records east. The design is described in the specification and the interface document under `doc/`.

![Routed sdt_top, run route-18 (signoff-18)](runs/signoff-18.png)

The A stepping of `sdt_top` passes the whole sign-off on route-18 (runs/signoff-18.rst), the layout of the RTL of a600567, which mends two faults of the RTL under route-16: a lane timer point on the sample of an edge of its own lane was generated, so the bit that began at the edge had two points (a UART whose start edge fell on an idle point decoded one bit early), and at the first edge after a reset asserted, the flip-flops that drive macro pins and hold the register answer loaded from sources that the same reset was clearing asynchronously (specification, sections Timer state and point generation and Resets). route-18 keeps route-17's synthesis and placement and builds the clock tree again with the tree stage of 7b146ef, which holds every clock net that a tree buffer drives under 0.5 ns of slew at ss; it was built with the flow of 8e7d142 by `make route` and `make handoff` at ten threads. The first sign-off run on it (`make signoff-run SIGNOFF_ARGS=--record` at twelve threads, each project check beside it) passed 27 checks and failed clocks and electrical only on their pending rows, which it found with nothing under them; with those rows removed, `signoff run signoff/sdt.toml --only clocks,electrical` on the same database passed both, and all nine project checks pass. A second whole run on the same database with those rows removed (`make signoff-run THREADS=8 SIGNOFF_ARGS=--record`) ends SIGNOFF PASS: 29 checks pass, and frozen, rebuilt, levels, faults and record do not apply to the A configuration. Setup and hold pass at every corner in both modes (setup +0.053 ns at ss, hold +4 ps at ff on the input port smp_data[2]); port skew is 0.308 ns, the slowest signal pin 1.169 ns, and every SRAM clock pin within 0.5 ns of the register mean. The figures come from the bench of the RTL (CI) and from the runs named beside them. route-18's database is not kept (the build folder is a cache of the machine that made it), and a rebuild of its commit does not reproduce it: synthesis numbered the buffers between kept wires in an order that changed from run to run, so every stage after it laid out another design (runs/route-19.rst; the rebuild route-19 ended its sign-off run signoff-19 with hold at -7 ps). Since 5062633 synthesis names those buffers in a fixed order, and two builds through the place stage in two build folders at fourteen threads are byte-identical. route-20 is the A layout of that flow (`make handoff THREADS=14`, runs/route-20.rst), and it is not signed off: its sign-off run signoff-20 passes 27 checks, slack among them (setup +0.104 ns at ss, hold +45 ps), and fails antenna (2 nets that the route stage's bounded antenna passes leave) and clocks (port skew 0.513 ns against 0.5 ns on one port register), both listed in `signoff/pending`. `runs/signoff.csv` holds signoff-20's figures; the A rows of the table below are route-18's, each named with its run.

The B stepping is not signed off. Its last finished database is eco-b-7 (runs/eco-b-7.rst): `make eco-gds THREADS=10 ECO_THREADS=14` on route-18's database with the stage script of fa9e239. Its sign-off run signoff-b-6 (`make signoff-run-b THREADS=13 SIGNOFF_ARGS=--record`) passes 26 checks, among them equivalence with the A netlist, the frozen clock tree, ports, logic, pins and outline, routing, DRC, LVS, clocks, IR drop, antenna, the 3% goal (2.57%) and hold with 60 ps at every corner in both modes (+5 ps at ff), and fails two, which stay open under their rows in `signoff/pending`: setup at ss misses by 0.048 ns on 3 endpoints, and 84 pins at ss exceed 0.8 ns (10 at tt, 2 at ff; worst 2.629 ns) with 4 over a capacitance limit, nearly all on nets from a weak driver to a buf_16 beside it. The stage script of 8ecddde chooses every slew buffer against its driver's drive budget from the ss Liberty and ends with timing steps on extracted wires (specification, section B stepping). It has run end to end only in a smoke harness with the router, global route, antenna check and extraction stubbed; its run on route-20 (eco-b-8, `make eco-gds THREADS=14 ECO_THREADS=7`) has not finished, so no B database of this stage exists yet, and the B rows below are eco-b-7's. A B database on route-20 would also keep route-20's port skew miss, since the B stepping freezes the clock tree.

| target (requirements) | limit | measured | run |
|---|---|---|---|
| clk_acq setup at ss_100C_1v60, 5% OCV, 0.40 ns uncertainty | WNS >= 0 | +0.053 ns routed | signoff-18 |
| clk_acq setup at tt_025C_1v80 | WNS >= 0 | +3.54 ns | signoff-18 |
| hold at ss, tt and ff, 40 ps uncertainty | >= 0 | +172 ps at ss, +59 ps at tt, +4 ps at ff (input port smp_data[2]) | signoff-18 |
| clk_reg 25 MHz, asynchronous | met | met after routing | signoff-18 |
| throughput | 1,000 events per kcycle | 1,000 | bench workload |
| latency, sample word to trigger | at most 12 cycles | 11 | bench workload |
| utilization | 46% | 45.4% routed (window 44 to 48%) | signoff-18 |
| outline | about 2:1, long side west to east | 3,470 x 1,654 um (2.10:1) | signoff-18 |
| global route overflow | 0 | 210 in the first global route, cleared by the detailed router (0 violations) | route-18 |
| router violations | 0 | 0 | route-18 |
| sign-off DRC, LVS | clean | clean; LVS clean | signoff-18 |
| max transition on signal nets | 1.2 ns | none over, worst u_engine.u_context2.u_macro/din0[19] 1.169 ns; route-17: 2 pins over, worst 1.245 ns | signoff-18 |
| max capacitance | Liberty limits | none over | signoff-18 |
| antenna | none | none | signoff-18 |
| port skew at ss, clock-pin slew at tt | 0.5 ns, 150 ps | 0.308 ns (0 of 678 over), 107 ps; route-17: 0.674 ns | signoff-18 |
| hold buffers | under 8% of cell area | 2.58% | signoff-18 (project check) |
| static IR drop | under 2% per rail | 0.54% (estimate: SRAM power as the requirements assume) | signoff-18 |
| B-stepping misses on A | under 3% of instances | 491 against 2,442 (490 nets over 0.8 ns, 1 hold endpoint) | signoff-18 (project check) |
| B: hold at ss, tt and ff, 60 ps uncertainty | >= 0 | +209 ps at ss, +39 ps at tt, +5 ps at ff | signoff-b-6 |
| B: max transition on signal nets | 0.8 ns | 84 pins over at ss, 10 at tt, 2 at ff (worst _90744_/Y 2.629 ns at ss, a weak driver into a buf_16 beside it); 4 pins over a capacitance limit at ss; none on a clock net | signoff-b-6 |
| B: setup at ss | A's slack kept (WNS and TNS zero) | -0.048 ns, TNS -0.117 ns on 3 endpoints (A on route-18: +0.053, 0) | signoff-b-6 |
| B: instances touched | at most 3% | 2.57% by the sign-off's count (1,471 added without diodes, 639 resized, 17 moved) | signoff-b-6 |
| B: cell moves | at most 10 um | 8.16 um | eco-b-7 |
| B: equivalence with the A netlist, frozen items | proven, unchanged | proven; clock tree, ports, logic, pins and outline unchanged | signoff-b-6 |
| B: antenna, DRC, LVS | none, clean | none; DRC clean, LVS clean | signoff-b-6 |
| B: hold buffers | under 8% of cell area | 2.50% | signoff-b-6 (project check) |
| cells | about 36,000 (estimate) | 60,063 by sign-off's count (buffers and ties aside; 72,000 planned in the locked limits) | signoff-18 |

Figures through the SRAM macros rest on their typical-only Liberty with a 10% derate and are estimates.

## What is needed

`signoff` (the installed sign-off command) is required: it is the project's sign-off, and CI and `make signoff` call it. The flow also needs Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3, all as installed on the chip machine, and the sky130A kit in `$PDK_ROOT` (sky130_fd_sc_hd and sky130_sram_macros).

## Test command

```
bash .ci/run
```

It checks that the committed vectors are what the model writes, runs `signoff run signoff/sdt.toml --only lock,design,bench,coverage,mutants` and the reset spread check (`make check-spread`) beside the flow through global placement (`make gplace`: synthesis, floorplan, power grid, scan replacement, global placement, chain stitching and legalization), then `signoff run signoff/sdt.toml --early` and `signoff run signoff/sdt_b.toml --early` on that database and the floorplan check, and ends with a line `N passed, N failed`. A run at four threads on commit 8ecddde, with an empty HOME and an otherwise empty environment (PATH and the kit variables only), beside the A flow's place stage at fourteen threads, passed 8 of 8 in 1,343 s: 667 s to global placement with the function checks and the spread check beside it, then 218 s and 251 s for the two early runs and 195 s for the floorplan check.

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

The RTL was frozen at commit ef08d6a, with its function complete: the bench's twelve runs passed, and so did coverage (lines 100%, branches 99.7% in signoff-7) and the mutant draws. Every RTL change since states in its commit message the report, review finding or failing test that calls for it. Route-10 missed setup at ss by 1.598 ns in one loop through the merger's search, the pop and the word queue head's gate enables; the merger's pipeline was changed for it after its own review (CH-1 in the design review, commit fd07a01): the head loads only from the ring, the search state and the last-event flag are registers, and the latency grows from 10 to 11 cycles. Placement and routing reports then called for five more changes, each with its run named in its commit: one read-slot copy per ring slice (5c3dd29, place-15), the current sample with a slot mask and a one-hot winner (7a42f98, place-16), sample prefixes in doubling steps (29bff6c, place-17), the current sample's request select in kept groups (768adeb, place-18) and the M2 stall's lane-map compare registered a cycle ahead (4077e0f, signoff-12). Three more followed from place-19 and route-13: a read-slot copy for every 16 bits of the ring's mux and the load's sample prefix kept step by step (da76cd4, place-19), the merger's 64-slot prefix kept step by step (140a40b, place-19), and the winner's slot and timer point taken in four groups of 16 slots (ba6e15b, route-13), for which an equivalence proof against 140a40b passed. The bench's twelve runs, coverage and the mutant draws pass on each; the bench gained search words for the new logic (e2bb664). signoff-14 then called for copies of the merger's current sample for its request select, one for each half of each group of four samples (faf992b), since all six endpoints that missed setup started at u_merge.current_sample; a Yosys equivalence run proved the merger equal to that of 77a87ee, and the bench, coverage and mutant draws pass. Two faults of the RTL were mended after route-16, each with a bench test that failed before the mend: a lane timer point on the sample of an edge of its own lane is no longer generated (8439f77; the uart run's start edge on an idle point), and only the port outputs now clear at once when a reset asserts, every other register clearing through the reset's two-flop synchronizer (fbaebb2; `make check-spread`, whose bench forces the clear's spread in front of an edge).

## Open items

The flow finishes the route stage's database, which ends with a repair on the routed wires (e092e9b, 1549d3d). Its last whole sign-off run is signoff-18 (runs/signoff-18.rst) on route-18, route-17's placement of the RTL with the lane timer and reset mends under a new clock tree; signoff-17 (runs/signoff-17.rst) on route-17 is the run before it. route-19, a rebuild of the same flow before synthesis named its buffers in a fixed order, is another layout; its sign-off run signoff-19 ended with hold at -7 ps (runs/route-19.rst).

- Setup at ss passes on route-18 (+0.053 ns) and route-17 (+0.042 ns): the route stage sizes setup to a 0.1 ns margin (87f6082), and its second round ends above zero after the reroute (route-18's first round lost 0.09 ns in its reroute, -0.099 to -0.186 ns). route-16, with sizing to zero slack, ended its three rounds at -0.029 ns.
- Clock tree: route-18 passes port skew (0.308 ns), the slew limit (worst 1.169 ns) and the project's SRAM clock check (worst u_config clk1 -0.497 ns against 0.5 ns, a small margin). Its tree stage (7b146ef) holds each tree-driven clock net under 0.5 ns of slew on estimates, by upsizing, a clkbuf_16 clone for half the loads, or a repeater, and moves a late SRAM clock pin's buffer to an earlier tap; the clones cost 3.8 mW of clock power (31.7 against 27.9 mW on route-17) and widen the clk_acq spread on estimates from 1.734 to 2.045 ns. Before it, on route-17, one branch of the register tree (clkbuf_2_1_0, clkbuf_3_2_0 and clkbuf_5_11_0 of clk_acq_regs, with 13, 13 and 25 loads and up to 0.73 ns of slew at ss) delivers about 1 ns late. Under it u_reg_if.request_wdata[29] breaks the port skew limit (0.674 ns against 0.5 ns), u_context2's clk0 breaks the project's SRAM clock budget (+0.750 ns against 0.5 ns), and two data pins of that macro reach 1.245 ns. The tree stage's estimates had every port register within 0.162 ns and that clock pin at +0.635 ns; its port rounds and SRAM pin attachment add loads to branch nets without bounding them, and its delay stages correct only early SRAM pins. Earlier: route-14 missed port skew by 0.045 ns; since f7c431f the port registers get leaf buffers of their own moved toward the mean in rounds (route-15 0.329 ns, route-16 0.480 ns).
- SRAM clock pins: on route-12 u_microcode1's clk0 arrived 0.830 ns before the clk_acq mean at ss (budget 0.5 ns). With e799a78's delay stages route-14, route-15 and route-16 pass the project's clock check; route-17 failed it on a late pin (above) and route-18 passes it.
- Placement parasitics understate the merger's and the head load's paths by 1.2 to 1.6 ns against the placement's own global route (place-20: -0.180 ns after the place stage's repair, -1.783 ns on its global route), so the place stage's repair stops short, and the tree and global route stages carry the rest.
- Synthesis maps prefix reductions into ripples of two-input gates under its delay target; only kept intermediate wires stop it, and a kept chain of or2 gates can be slower than the ripple it replaces (route-13).
- The global route stage puts a buffer in front of each SRAM input driven from over 100 um away (186 inputs on route-12), and, since abefaa4, beside each SRAM output whose loads lie over 100 um away (45 outputs on route-13, 33 on route-14). route-12, without the output buffers, has no capacitance miss (worst 23.9 fF against 27.56 fF).
- The ECO stage (`route_eco`) reads the routed database in a new session, where the router cannot route only the changed nets (DRT-1231 beside kept wires, even with no cell changed: runs/route-repair-1.rst), so it routes every net again; it stays off the way to `finish`.
- Slew at 1.2 ns: route-16 broke it on two nets that the global route stage's setup and hold repair made slow (sinks sized up, incremental route, no slew repair after it). Since 87f6082 that stage repairs slew and capacitance once more after its repair, and route-17 has no such net; its two pins over 1.2 ns were context2 data pins under the late clock branch above, and route-18 has none (worst din0[19] of context2, 1.169 ns). route-18 has 490 nets over the B stepping's 0.8 ns (route-17: 495).
- Global routing at placement stopped on GRT-0229 (a vertical edge usage of 65,535) in its third round on place-12, and on GRT-0228 (a horizontal one) in its fourth on place-24, where the stage failed; since 4e457e6 the stage routes again with the rounds before the failing one on either error, so those placement reports rest on two and three rounds.
- B stepping: not signed off. The last finished B database is eco-b-7 (stage script of fa9e239, on route-18): setup at ss -0.048 ns on 3 endpoints, and 84 pins over 0.8 ns at ss and 4 over a capacitance limit, behind buffers whose input their weak drivers cannot drive. The stage of 8ecddde sizes each buffer to its driver's drive budget, and its timing steps size for setup on the extracted wires of the last route and repair what is left; whether that closes both misses is open until eco-b-8 and its sign-off run finish. The first round routes every net again, since a router in a new session cannot route only the changed nets beside the A database's wires; later rounds, in the router's own session, route only the nets of changed cells.
- Three mutants survive the draws of signoff-17 and signoff-18: flops without reset whose reset value reaches no output (`u_reg_if.in_flight`, `u_comparators.hit_op_write`), and `u_acq_reset.first` without reset, which only lets the east output registers leave reset one edge early while their inputs are still held clear by the synchronized reset, so no port shows it.
- test_mode bypasses the reset synchronizers and the two-flop synchronizers that time the asynchronous clear, not the synchronous reset of the macro pin flip-flops or the register interface's follow logic (see the specification, section test_mode).
- The locked limit plans 72,000 cells where the requirements estimate about 36,000. The project keeps the locked figure and lists the difference in `signoff/pending`.
- This is one flat level, so flat timing across a hierarchy does not apply.
