Runs
====

Each row is one run of the flow that decided something. WNS and TNS are
setup at ss_100C_1v60 with the func constraints, hold is the worst hold
slack at ss_100C_1v60 and ff_n40C_1v95. Overflow is the global route's
total. Figures through the SRAM macros rest on their typical-only Liberty
with a 10% derate and are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - RTL commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - synth-1
     - 30f8a20
     - synthesis
     - not timed
     - not timed
     - not timed
     - none
     - none
     - 572,694
     - First synthesis at full size
   * - place-1
     - 30f8a20
     - placement, global route
     - -2.777
     - -1146.4
     - +0.056
     - 144,254
     - not run
     - 813,532
     - First placement
   * - place-2
     - eb74f46
     - placement, global route
     - -12.664
     - -7510.9
     - +0.063
     - 69,656
     - not run
     - 822,269
     - Second placement
   * - cts-trial
     - 30f8a20
     - clock tree on place-1 (placed parasitics)
     - -0.71
     - -37.6
     - +0.056
     - not run
     - not run
     - not measured
     - Clock tree trials on both placements
   * - place-3
     - eb74f46
     - placement, global route
     - -16.077 (-5.60 with placement parasitics)
     - -6211.7
     - +0.063
     - 70,542
     - not run
     - 823,694
     - Third placement
   * - place-4
     - eb74f46
     - placement, global route
     - -12.776 (-5.99 with placement parasitics)
     - -8653.1
     - +0.066
     - 46,457
     - not run
     - 950,614
     - Fourth placement
   * - synth-2
     - 8f4067b
     - synthesis
     - not timed
     - not timed
     - not timed
     - none
     - none
     - 536,223 (by unit)
     - Second synthesis with 16 comparators
   * - place-5
     - 8f4067b
     - placement, global route, clock tree
     - -15.891 (-4.62 with placement parasitics, -5.83 after the tree)
     - -11201.6
     - +0.057 after the tree
     - 42,947
     - not run
     - 900,870
     - Fifth placement and its clock tree
   * - route-1
     - 8f4067b
     - routing (two router passes, repair and antenna steps left out), GDS, whole sign-off
     - -14.354
     - -81544.3
     - -1.240 (ss), -0.476 (ff)
     - 65,169
     - 168,094 (router), 36,926 (sign-off's checker)
     - 914,961
     - First route, First whole sign-off run
   * - floorplan trials v0 to v8
     - 8f4067b
     - global placement, trial global route
     - not timed
     - not timed
     - not timed
     - 44,583 (v0) to 162 (v4); 1,038 (v8, kept)
     - not run
     - not repaired
     - Floorplan trials
   * - place-6
     - 8f4067b
     - placement, global route, clock tree
     - -10.175 (-0.555 with placement parasitics, -3.843 after the tree)
     - -1986.8 (-5491.5 after the tree)
     - -0.193 (ff) after the tree, before the route stage's repair
     - 90
     - not run
     - 862,227
     - Sixth placement
   * - route-2
     - 8f4067b
     - route stage of place-6's tree: global route, antenna repair, setup and hold repair at global route (unfinished)
     - -7.821 at global route before repair, -4.647 after setup repair
     - -23473.6 before repair, -5062.1 after setup repair
     - -2.532 (ss), -1.378 (ff) before hold repair
     - 1,767
     - not routed yet
     - not recorded
     - Second route (unfinished)
   * - place-7
     - 14693ae
     - placement, global route, clock tree
     - -11.895 (-1.485 with placement parasitics, -2.540 after the tree)
     - -3011.3 (-2262.7 after the tree)
     - +0.303 (ss), +0.057 (ff) after the tree
     - 954
     - not run
     - 876,843
     - Seventh placement and its clock tree
   * - tree probes a to f
     - 8f4067b
     - clock tree up to its report, on place-5's placed database
     - not repaired
     - not repaired
     - not repaired
     - not routed
     - not run
     - not recorded
     - Clock tree probes
   * - route-3
     - 14693ae
     - route stage of place-7's tree without repair at global route (stopped in the twelfth router pass)
     - -7.701 at global route, before repair
     - -27930.5 at global route
     - -1.651 (ss), -1.256 (ff) at global route
     - 5,801
     - 1,836 router violations after eleven passes
     - not recorded
     - Third route (stopped)
   * - cts-8
     - 14693ae
     - tree stage of 437aef9 on place-7's placed database, then a global route probe
     - -2.358 after the tree (-9.134 at global route)
     - -1089.4 after the tree (-2680.1 at global route)
     - +0.304 (ss), +0.059 (ff) after the tree; -0.978 (ss), -0.863 (ff) at global route
     - 5,953
     - not routed
     - 978,975 after the tree
     - Global route probes on place-7's tree
   * - place-8
     - 303def3
     - placement, global route, clock tree
     - -2.911 (-0.629 with placement parasitics, -0.811 after the tree)
     - -512.9 (-103.0 after the tree)
     - +0.235 (ss), +0.053 (ff) after the tree
     - 0
     - not run
     - 828,499
     - Eighth placement and its clock tree
   * - route-4
     - 14693ae
     - tree of 437aef9, global route without repair, detailed route (six passes, antenna round of three), GDS
     - -14.721 (routed, signoff-2)
     - -6065.4 (routed)
     - -3.498 (ss), -1.308 (ff), routed
     - 5,953
     - 8,581 router violations; sign-off DRC: 780 m1.2, 684 m2.2 and others
     - 938,269
     - Fourth route
   * - signoff-2
     - 14693ae
     - whole sign-off run of route-4, both modes, three corners
     - -14.721 (ss), -4.288 (tt)
     - -3546 (ss, sign-off's sum)
     - -3.498 (ss), -1.308 (ff)
     - 5,953
     - 2,041 + 1,460 + 550 shorts by sign-off's checker
     - 938,269
     - Second whole sign-off run
   * - route-5
     - 303def3
     - place-8's tree, global route with repair, detailed route (nine passes to 0, antenna round of three), GDS
     - -3.944 (routed)
     - -1002.3 (routed)
     - +0.143 (ss), +0.007 (ff), routed
     - 337
     - 197 router violations
     - 911,671
     - Fifth route
   * - signoff-3
     - 303def3
     - whole sign-off run of route-5, both modes, three corners
     - -3.944 (ss), met at tt
     - -457.5 (ss, sign-off's sum)
     - met at every corner
     - 337
     - 41 sign-off DRC markers, 42 LVS shorts
     - 911,671
     - Third whole sign-off run
   * - route-5b
     - 303def3
     - route stage alone from route-5's global route, one antenna repair round and twelve passes after it
     - -3.913 (routed)
     - -990.8 (routed)
     - +0.139 (ss), +0.011 (ff), routed
     - 337
     - 0 router violations, 40 antenna nets
     - not recorded
     - Fifth route (route-5b)
   * - signoff-4
     - 303def3
     - whole sign-off run of route-5b, both modes, three corners
     - -3.913 (ss), met at tt
     - -451.6 (ss, sign-off's sum)
     - met at every corner
     - 337
     - 1 sign-off DRC marker (npc.2), LVS clean, router checker clean
     - 910,084
     - Fourth whole sign-off run
   * - place-10
     - cfd17af with two head registers (not landed)
     - global route, stopped
     - -5.109 placed, -8.591 at the placement's global route
     - -3,876 placed
     - not timed
     - 257
     - not routed
     - 784,031 at the floorplan
     - Tenth placement
   * - signoff-5
     - 303def3 (checkout of 217e312)
     - clean ``make signoff`` from an empty build folder
     - -3.913 (ss), met at tt
     - as signoff-4
     - met at every corner
     - 337
     - 1 sign-off DRC marker (npc.2), LVS clean, router checker clean
     - 910,084
     - Fifth whole sign-off run
   * - place-9
     - cfd17af
     - tree
     - -0.746 after the tree (-4.13 at the placement's global route)
     - -134
     - +0.297 (ss), +0.050 (ff)
     - 61
     - not routed
     - 709,139 at the floorplan
     - Ninth placement and sixth route
   * - route-6
     - cfd17af
     - detailed route
     - -2.480
     - -906.5
     - +0.141 (ss), -0.009 (ff)
     - 899
     - 357 router violations
     - 1,021,017
     - Ninth placement and sixth route
   * - signoff-6
     - cfd17af
     - whole sign-off run of route-6, both modes, three corners
     - -2.480 (ss), met at tt
     - sign-off's sum -154.4 over 196 endpoints
     - -0.009 at ff on 2 endpoints
     - 899
     - 64 sign-off DRC markers, LVS and router checker fail at u_config
     - 1,021,017
     - Sixth whole sign-off run
   * - place-11
     - ef08d6a
     - tree, four threads
     - -0.041 after the tree (-5.77 at the placement's global route)
     - -0.15
     - +0.231 (ss), +0.054 (ff)
     - 1,187
     - not routed
     - 708,110 at the floorplan
     - Eleventh placement
   * - route-eco-1
     - cfd17af
     - ECO stage on route-6, six threads
     - -8.069
     - -976.2
     - +0.224 (ss), +0.027 (ff)
     - 899 (route-6)
     - 474 router violations
     - not recorded
     - First trial of the ECO stage on a routed database
   * - place-12
     - ef08d6a
     - global route with repair, eight threads
     - -0.468 at global route (-0.189 after the tree)
     - -82.7
     - +0.157 (ss), -0.035 (ff)
     - 565
     - not routed
     - 708,110 at the floorplan
     - Twelfth placement
   * - route-7
     - ef08d6a
     - detailed route
     - -0.857
     - -583.9
     - -0.018 (ss), -0.088 (ff)
     - 565
     - 0 router violations
     - 1,005,187
     - Seventh routed database
   * - signoff-7
     - ef08d6a
     - whole sign-off run of route-7, both modes, three corners
     - -0.857 (ss), met at tt
     - sign-off's sum -45.9 over 157 endpoints
     - -0.097 at tt, -0.088 at ff, -0.018 at ss
     - 565
     - 2 sign-off DRC markers (npc.2), LVS clean, router checker clean
     - 1,005,187
     - Seventh whole sign-off run
   * - route-eco-2
     - ef08d6a
     - ECO stage on route-7, five threads
     - -1.116
     - -568.2
     - +0.070 (ss), -0.015 (ff)
     - 565 (route-7)
     - 0 router violations
     - not recorded
     - Second trial of the ECO stage: on route-7
   * - place-13
     - ef08d6a
     - global route after the tree, four threads, rows under the configuration macro (committed as b7ec171)
     - -0.937 at global route (-0.990 after the tree)
     - -16.5
     - +0.367 (ss), +0.047 (ff)
     - 0 (16,668 at placement, GRT-0229)
     - not routed
     - not recorded
     - Thirteenth placement
   * - route-eco-3
     - ef08d6a
     - ECO stage of 9a2f2de (before its last two changes) on route-7, eight threads; stopped in the detailed route
     - -0.315 estimated after its setup repair, not extracted
     - not extracted
     - +0.060 estimated after its hold repair
     - 565 (route-7)
     - router stopped six times on DRT-1010
     - not recorded
     - Third trial of the ECO stage: on route-7, wires of changed cells only
   * - route-eco-4
     - ef08d6a
     - ECO stage of 2389a00 on route-7 in signoff-8's first start, eight threads; stopped in the detailed route
     - not extracted
     - not extracted
     - not extracted
     - 565 (route-7)
     - 1,253,467 router violations after the first pass
     - not recorded
     - Fourth trial of the ECO stage: partial reroute with extended wires
   * - signoff-8
     - ef08d6a
     - whole sign-off run of route-7 after the ECO stage of 73f82f2 (clock edits on, every net routed again), both modes, three corners
     - -2.475 (ss), met at tt
     - sign-off's sum -161.3 over 243 endpoints
     - -0.969 at ss, -0.576 at tt, -0.365 at ff
     - 565 (route-7)
     - sign-off DRC clean, LVS clean, router checker clean
     - 1,019,323
     - Eighth whole sign-off run: route-7 after the ECO stage
   * - route-eco-5
     - ef08d6a
     - ECO stage of 53d4e9e (no clock edits, every net routed again) on route-7, six threads
     - -2.202
     - -337.0
     - +0.079 (ss), +0.008 (tt), -0.013 (ff)
     - 565 (route-7)
     - 0 router violations
     - not recorded
     - Fifth trial of the ECO stage: no clock edits, every net routed again
   * - route-repair-1
     - ef08d6a
     - route stage of 136e4a2 with a repair round on the routed wires (repair_design, setup, hold, incremental route in the router's session) on route-7's global route, six threads
     - -0.977
     - -527.0 (flow constraints, scan_en free)
     - +0.068 (ss), +0.001 (tt), -0.017 (ff)
     - 565 (route-7)
     - 0 router violations, 4 antenna nets
     - 2,600,512 (design area)
     - First trial of the repair on the routed wires
   * - signoff-9
     - ef08d6a
     - whole sign-off run of place-14 and route-8, ``make signoff`` of 136e4a2 from an empty folder, both modes, three corners
     - -1.486 (ss)
     - sign-off's sum -49.65 over 105 endpoints
     - +0.181 at ss, +0.032 at tt, -0.004 at ff
     - 0 (place-14's global route after the tree)
     - sign-off DRC clean, LVS clean, router checker clean, 12 antenna nets
     - 1,004,024
     - Ninth whole sign-off run: place-14 and route-8 from an empty folder
   * - signoff-10
     - ef08d6a
     - whole sign-off run of route-9 (route stage of e092e9b, repair on the routed wires) on place-14
     - -1.598 (ss)
     - sign-off's sum -44.68 over 102 endpoints
     - +0.214 at ss, +0.085 at tt, +0.046 at ff
     - 0 (place-14)
     - 3,637 m3.6 and 49 m1/m4 width and spacing markers (patches lost); LVS clean; 8 antenna nets
     - 1,005,557
     - Tenth whole sign-off run: route-9, the repair on the routed wires
   * - signoff-11
     - ef08d6a
     - whole sign-off run of route-10 (route stage of 1549d3d: repair on the routed wires, extraction in a child session) on place-14
     - -1.598 (ss)
     - sign-off's sum -44.68 over 102 endpoints
     - +0.214 at ss, +0.085 at tt, +0.046 at ff
     - 0 (place-14)
     - sign-off DRC clean, LVS clean, router checker clean, 8 antenna nets
     - 1,005,557
     - Eleventh whole sign-off run: route-10, with the router's patches kept
   * - eco-b-1
     - ef08d6a
     - B-stepping ECO trials on route-10: only changed nets routed again, then every net
     - -3.733 (ss, flow constraints, after the first round)
     - not timed
     - not timed
     - none
     - 48,893 router violations left with kept wires; clean with every net routed again
     - not measured
     - B-stepping ECO trials: kept wires and centred buffers
   * - signoff-b-1
     - ef08d6a
     - B-stepping ECO eco-b-2 (make eco-gds, two rounds) and its whole sign-off run
     - -1.705 (ss)
     - sign-off's sum -46.69 over 100 endpoints
     - +0.208 at ss, +0.054 at tt, +0.019 at ff (60 ps uncertainty)
     - none
     - sign-off DRC clean, LVS clean, router checker clean, 9 antenna nets
     - 1,027,164
     - B-stepping ECO trials: kept wires and centred buffers (eco-b-2 and signoff-b-1)
   * - signoff-b-2
     - ef08d6a
     - B-stepping ECO eco-b-3 (make eco-gds of 854f375, two rounds) and its whole sign-off run
     - -1.807 (ss)
     - sign-off's sum -48.39 over 101 endpoints
     - +0.182 at ss, +0.063 at tt, +0.022 at ff (60 ps uncertainty)
     - none
     - sign-off DRC clean, LVS clean, router checker clean, 16 antenna nets
     - 1,023,609
     - B-stepping ECO of commit 854f375 and its sign-off run
   * - place-15
     - fd07a01
     - placement, eight threads (CH-1: search state in registers, head loaded from the ring)
     - -1.639 on the placement's global route (-0.503 after repair)
     - -211.0
     - +0.320 (ss)
     - 0
     - not routed
     - not recorded
     - Fifteenth placement: the merger's search state in registers
   * - place-16
     - 5c3dd29
     - placement, eight threads (a read-slot copy per ring slice)
     - -0.997 on the placement's global route (-0.250 after repair)
     - -134.9
     - +0.320 (ss)
     - 0
     - not routed
     - not recorded
     - Sixteenth placement: one read-slot copy per ring slice
   * - route-11, signoff-12
     - 5c3dd29
     - whole sign-off run of route-11 (place-16, tree of 946b7ab, SRAM input buffers of e22a9d3), both modes, three corners, eight threads
     - -1.215 (ss)
     - sign-off's sum -36.3 over 78 endpoints
     - +0.296 at ss, +0.094 at tt, +0.045 at ff
     - 0
     - sign-off DRC clean, LVS clean, router checker clean, no antenna net
     - 952,551
     - Twelfth whole sign-off run: route-11, the merger's search state in registers
   * - place-17
     - 7a42f98
     - placement, tree and global route with repair, eight threads
     - -0.840 at global route after repair (-1.787 on the placement's global route)
     - -313 on the placement's global route
     - +0.392 (ss), +0.027 (ff) at global route
     - 104 after the tree
     - not routed
     - not recorded
     - Seventeenth placement: current sample and slot mask
   * - place-18
     - 29bff6c
     - placement, eight threads
     - -1.558 on the placement's global route (-0.333 after repair)
     - -442.9
     - +0.320 (ss)
     - 0
     - not routed
     - not recorded
     - Eighteenth placement: sample prefixes in doubling steps
   * - place-19
     - 768adeb
     - placement, eight threads, beside the sign-off of route-11
     - -1.704 on the placement's global route (-0.418 after repair)
     - -92.7
     - +0.320 (ss)
     - 0
     - not routed
     - not recorded
     - Nineteenth placement: the request select in kept groups
   * - place-20, route-12, signoff-13
     - 092b4d9 (4077e0f RTL)
     - whole sign-off run from an empty build folder, floorplan height after the width's minimum, both modes, three corners, eight threads
     - -0.299 (ss)
     - sign-off's sum -0.84 over 5 endpoints
     - +0.183 at ss, +0.055 at tt, +0.014 at ff
     - 82
     - sign-off DRC clean, LVS clean, router checker clean, no antenna net
     - 923,605
     - Thirteenth whole sign-off run: route-12, the corrected floorplan height
   * - place-21, route-13
     - 140a40b
     - placement, tree, global route and route, seven threads, beside route-12; no sign-off run
     - -0.771 (ss, route stage)
     - -3.51 (route stage)
     - +0.283 at ss, +0.109 at tt, +0.048 at ff (route stage)
     - 0
     - router checker clean, no antenna net (route stage)
     - not recorded
     - Route-13: read-slot copies per 16 bits and kept prefixes
   * - eco-b-4, signoff-b-3
     - 092b4d9 (4077e0f RTL)
     - B-stepping ECO on route-12 (stage script of 58cc3c7, three rounds) and its sign-off run, both modes, three corners
     - -0.459 (ss)
     - sign-off's sum -0.95 over 6 endpoints
     - -0.009 at ff with 60 ps (one scan input path), +0.080 at ss, +0.062 at tt (stage)
     - none
     - sign-off DRC clean, LVS clean, router checker clean, 5 antenna nets
     - 939,537
     - B-stepping ECO on route-12 and its sign-off run
   * - place-22, route-14, signoff-14
     - ba6e15b (tree stage of e799a78)
     - whole sign-off run from an empty build folder, both modes, three corners, seven threads
     - -0.129 (ss)
     - sign-off's sum -0.38 over 6 endpoints
     - +0.258 at ss, +0.083 at tt, +0.044 at ff (route stage)
     - 0
     - LVS clean, router checker clean, no antenna net
     - 950,423
     - Fourteenth whole sign-off run: route-14, the winner in four groups
   * - place-23, route-15, signoff-15
     - 77a87ee (ba6e15b RTL; tree stage of f7c431f, route stage of 62f74ee)
     - whole sign-off run from an empty build folder on a new machine, both modes, three corners, seven threads
     - -0.305 (ss)
     - sign-off's sum -0.88 over 5 endpoints
     - +0.271 at ss, +0.109 at tt, +0.047 at ff
     - 0
     - DRC clean, LVS clean, router checker clean, no antenna net
     - 952,975
     - Fifteenth whole sign-off run: route-15, the tree stage's port leaves
   * - place-24
     - faf992b (tree stage of dc856b9)
     - placement, tree and global route, seven threads, beside route-15; route stage not finished when recorded
     - -0.276 (ss, global route after repair)
     - -120.3 (global route after repair, flow constraints)
     - +0.270 at ss (global route)
     - 0
     - not routed
     - not recorded
     - Place-24: the merger's sample copies, and the tree stage's port leaves
   * - route-16, signoff-16
     - 1aca38e (faf992b RTL, tree stage of dc856b9, route stage of 1aca38e)
     - route stage with three repair rounds on place-24, handoff and whole sign-off run, both modes, three corners, seven threads, beside the B ECO on route-15
     - -0.029 (ss)
     - sign-off's sum -0.029 over 1 endpoint
     - +0.309 at ss, +0.078 at tt, +0.019 at ff
     - 0
     - DRC clean, LVS clean, router checker clean, no antenna net
     - 968,659
     - Sixteenth whole sign-off run: route-16, three repair rounds
   * - eco-b-5, signoff-b-4
     - e4cffa5 stage script on route-15 (77a87ee, tree of f7c431f, route of 62f74ee)
     - B-stepping ECO on route-15 (four rounds, three diode passes) and its sign-off run, both modes, three corners, seven threads
     - -0.137 (ss)
     - sign-off's sum -0.137 over 1 endpoint
     - passes with 60 ps at every corner in both modes (+0.020 ns worst)
     - none
     - sign-off DRC clean, LVS clean, router checker clean, 26 antenna nets; frozen clock tree fails (4 buffers moved)
     - 969,637
     - B-stepping ECO on route-15 and its sign-off run
   * - route-17, signoff-17
     - a600567 (lane timer and reset mends; flow of 87f6082)
     - new layout from synthesis, route stage with two repair rounds, handoff and whole sign-off run, both modes, three corners, ten threads (sign-off twelve)
     - +0.042 (ss)
     - 0
     - +0.306 at ss, +0.099 at tt, +0.043 at ff
     - 143 in the first global route, none left to the router (0 violations)
     - DRC clean, LVS clean, router checker clean, no antenna net; port skew 0.674 ns and 2 data pins at 1.245 ns under one late branch of the clock tree
     - 966,414
     - Seventeenth whole sign-off run: route-17, the RTL with the lane timer and reset mends
   * - route-18, signoff-18
     - a600567 (flow of 8e7d142: tree stage of 7b146ef with clock-net slew under 0.5 ns)
     - tree, global route, route with two repair rounds, handoff and whole sign-off run on route-17's placement, both modes, three corners, ten threads (sign-off twelve)
     - +0.053 (ss)
     - 0
     - +0.172 at ss, +0.059 at tt, +0.004 at ff
     - 210 in the first global route, none left to the router (0 violations)
     - DRC clean, LVS clean, router checker clean, no antenna net; port skew 0.308 ns, slew worst 1.169 ns, every SRAM clock pin within budget
     - 971,425
     - Eighteenth whole sign-off run: route-18, the clock tree with bounded net slew
   * - eco-b-6, signoff-b-5
     - a600567 (stage script of 7a0383d)
     - B-stepping ECO on route-18 (four rounds, four diode passes) and its sign-off run, both modes, three corners, ten threads (sign-off twelve)
     - -0.012 (ss)
     - sign-off's sum -0.012 over 1 endpoint
     - passes with 60 ps at every corner in both modes (+0.009 ns worst, at ff)
     - none
     - sign-off DRC clean, LVS clean, router checker clean, 2 antenna nets, 28 pins over 0.8 ns at ss; frozen items unchanged; instances touched 3.17% against 3%
     - 992,406
     - B-stepping ECO on route-18 and its sign-off run
   * - eco-b-7, signoff-b-6
     - a600567 (stage script of fa9e239)
     - B-stepping ECO on route-18 (three rounds, four diode passes, a closing round and two diode passes; later rounds route only changed nets) and its sign-off run, both modes, three corners, fourteen threads (sign-off thirteen)
     - -0.048 (ss)
     - sign-off's sum -0.117 over 3 endpoints
     - passes with 60 ps at every corner in both modes (+0.005 ns worst, at ff)
     - none
     - sign-off DRC clean, LVS clean, router checker clean, no antenna net, 84 pins over 0.8 ns at ss (10 at tt, 2 at ff), 4 over a capacitance limit; frozen items unchanged; instances touched 2.57% against 3%
     - 1,011,792
     - B-stepping ECO eco-b-7 on route-18 and its sign-off run
   * - route-19, signoff-19
     - a600567 (flow of e19cddb)
     - rebuild from an empty build folder on a new machine, make handoff and whole sign-off run, ten threads (sign-off four); synthesis order not fixed
     - +0.066 (ss)
     - not read
     - -0.007 (sign-off's figure; endpoint not read)
     - not read
     - report not read before the machine was replaced
     - 960,864
     - Rebuild route-19 and its sign-off run signoff-19: the flow of e19cddb from an empty build folder
   * - route-20, signoff-20
     - a600567 (flow of 8ecddde: synthesis in a fixed order)
     - new layout from synthesis, make handoff and whole sign-off run, fourteen threads (sign-off eight)
     - +0.104 (ss)
     - 0
     - +0.045 (sign-off's figure)
     - none in the global route (15 rounds), 0 router violations
     - LVS clean; 2 antenna nets; port skew 0.513 ns against 0.5 ns
     - 962,762
     - Layout route-20: the flow with synthesis in a fixed order, from an empty build folder
   * - route-21, signoff-21, signoff-22
     - a600567 (flow of 641af6b: route stage delays early port registers, scan ports counted, and repeats antenna repair)
     - new layout from synthesis, make handoff and whole sign-off run, fourteen threads (sign-off twelve)
     - +0.061 (ss)
     - 0
     - +0.055 (sign-off's figure)
     - none in the global route (15 rounds), 0 router violations
     - SIGNOFF PASS (signoff-21 and signoff-22, 29 checks each); LVS clean; no antenna net; port skew 0.336 ns
     - 962,912
     - Layout route-21: the route stage that delays early port registers and repeats antenna repair
   * - eco-b-8, signoff-b-7, signoff-b-8
     - a600567 (stage script of 8ecddde)
     - B-stepping ECO on route-21 (two rounds, four diode passes, a closing round and two diode passes; no timing step due) and its sign-off runs, both modes, three corners, twelve threads (sign-off thirteen, then fourteen)
     - +0.053 (ss)
     - 0
     - passes with 60 ps at every corner in both modes (+0.021 ns worst, at ff)
     - round 1's incremental global route ended with congestion (GRT-0115), later routes without; 0 router violations after each route
     - signoff-b-8 SIGNOFF PASS, 30 checks (signoff-b-7 failed only on the two pending rows of eco-b-7's misses); DRC clean, LVS clean, no antenna net, no pin over 0.8 ns or a capacitance limit; frozen items unchanged; instances touched 2.50% against 3%
     - 981,961
     - B-stepping ECO eco-b-8 on route-21 and its sign-off runs
