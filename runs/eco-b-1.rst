First B-stepping ECO trials: kept wires and centred buffers
===========================================================

The first trials ran eco/b_stepping.tcl by hand on route-10's final database
(signoff-11) at eight threads, with an 8% transition target margin (0.736 ns)
and buffers at the centre of each group of loads. Both repaired the same
nets before routing: 825 nets over 0.8 ns at ss, 1,451 drivers resized, 344
nets left for buffers, and 39 resized cells that found no room within 10 um
and took their old size and place back.

Trial 1 took off only the wires of the nets on changed cells and routed them
again in the new session. The router first stopped on pins without access
beside kept wires, on reset nets that the ECO had not touched:

::

  [ERROR DRT-1231] Pin u_edge.u_queue.g_ring\[3\].entry\[620\]$_DFF_PN0_/RESET_B does not have access point
  [ERROR DRT-1231] Pin u_edge.g_lane\[3\].u_timer.count\[6\]$_DFF_PN0_/RESET_B does not have access point

With those nets' wires taken off too (four nets, then two), it routed, but
from 91,832 violations after the first pass it came down to 48,893 and stayed
there for the last nine of twelve passes. Its marker report (capped at
10,000 shorts) showed shorts and spacing violations between pairs of kept
nets across 91 of the die's 200 um tiles, most of them in the west region,
clock leaf nets among them. Kept wires, read back in a new session, do not
serve as a starting point, so the stage routes every net again along its
guide. A test on the same database showed that the incremental global route
keeps the guides of the nets it does not change (0 of 1,574 sampled nets
changed).

Trial 2 routed every net again. Its route was clean after the antenna round,
but setup at ss in the flow constraints fell from -1.598 to -3.733 ns after
its first round. The first make run of commit 2353124 (the same rule; it
stopped in its second round on a buffer that the first round had added,
which the move check looked up among the A database's cells) was at -2.613
ns there, and its worst path showed the cause:

::

  u_edge.u_queue.head_entry[1388]$_DFF_PN0_/Q (sky130_fd_sc_hd__sdfrtp_4)   0.521 pF  1.035   1.508    7.690
  eco_slew_6710751/X (sky130_fd_sc_hd__buf_8)                                0.012 pF  0.093   2.018    9.708

A head register, already at its largest size, drove the long wires to the
group buffers at the centres of its load groups, so its own pin stayed slow
and the wire to each buffer added 2 ns. The stage now tells the two cases
apart: where the driver's pin is itself slow (over 75% of the target), one
buf_16 beside the driver takes every load; only a net whose driver pin is
fast but whose far loads are slow is split, with each group's buffer halfway
between the driver and the group.

eco-b-2 is ``make eco-gds THREADS=8`` of commit 2353124 with that rule and
the move check mended, in a copy of signoff-11's build folder (every A stage
current), with 300 um groups, the 8% margin and antenna repair by diodes
only. It took 63 minutes in two rounds; after its first round setup stood at
-2.768 ns, on a head register whose buf_16 beside it still drove 0.63 pF of
wire (2.76 ns to the next gate), which the second round split. Its sign-off
run is signoff-b-1.

.. list-table::
   :header-rows: 1

   * - figure (stage's own extraction)
     - route-10 (A)
     - eco-b-2
   * - nets over 0.8 ns at ss
     - 825
     - 15
   * - hold WNS at ss, tt, ff with 60 ps uncertainty
     - +0.194, +0.065, +0.026 ns
     - +0.208, +0.054, +0.019 ns
   * - setup WNS, TNS at ss, functional mode
     - -1.598, -44.68 ns
     - -1.705, -46.69 ns
   * - instances added, resized, touched
     - none
     - 1,259 (738 diodes, 517 slew buffers, 4 hold buffers), 1,633, 2,892 (3.31%)
   * - cells moved, farthest
     - none
     - 704, 9.59 um
   * - router violations, antenna nets
     - 0, 8
     - 0, 9

The diodes are the largest share of the touched instances: the full route
broke the antenna rule on 214 nets, and two diode rounds put in 548 and 190
diodes. The stage now repairs by jumpers first, which add no instance, and
uses a 5% margin and 250 um groups (eco-b-3).

signoff-b-1 is ``signoff run signoff/sdt_b.toml --record`` on eco-b-2 (36
minutes at six threads). Twenty-five checks pass, among them equivalence with
the A netlist (scan included, 161 s), the frozen ports, logic, clock tree,
pins and outline, routing, DRC, LVS, hold in both modes at every corner and
the gate-level simulation. It fails on:

.. list-table::
   :header-rows: 1

   * - check
     - signoff-b-1
     - signoff-11 (route-10, A limits)
   * - slack
     - setup -1.705 ns at ss (100 endpoints, TNS -46.69 ns); hold +0.208,
       +0.054, +0.019 ns at ss, tt, ff with 60 ps
     - setup -1.598 ns; hold +0.214, +0.085, +0.046 ns with 40 ps
   * - electrical
     - 159 pins over 0.8 ns at ss (worst 1.169 ns, scan enable pins of one
       net), 34 at tt; u_config's dout1[0] at 28.79 fF against 27.56 fF
     - none over 1.2 ns
   * - antenna
     - 9 nets (worst ratio 626 on met3)
     - 8 nets
   * - clocks
     - port skew 0.565 ns (67 of 680 over 0.5 ns); clock-pin slew 438 ps at
       tt (487 pins)
     - 0.590 ns (155 over); 258 ps (469 pins)
   * - goals
     - eco_touched_pct 3.24 (cells_added 521, cells_resized 1,633,
       cells_moved 704, which counts moved resized cells twice)
     - none

The slow scan enable net was load_slew6696's 111 loads over 144 x 203 um,
which a buffer beyond the first repair buffer had only taken over: the
driver's pin was slow, and the rule put a buf_16 beside it. The stage now
splits a net into groups of at most 24 loads as well as 250 um, and keeps a
buffer beside the driver for a weak driver that is no buffer and for nets
over a capacitance limit. The clock-pin slew grew on clock leaf nets that the
full route laid again (clknet_4_12__leaf of head slice 0: 5 loads over 526 um,
the same net as in route-10).

The layout picture of eco-b-2 is runs/signoff-b-1.png.
