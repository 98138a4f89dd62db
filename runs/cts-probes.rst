Clock tree probes
=================

The tree stage as committed and six variants of it ran on place-5's placed database (commit
8f4067b's netlist, old floorplan) to see whether clock-pin slew and the
port registers' offset from the mean arrival could be cut before the
route. Each ran flow/cts.tcl of commit 99bb3b7 up to the tree report, at
three threads, with one change; slew is at the register and gate clock pins
at ss with placement parasitics (10,762 pins). None was adopted.

.. list-table::
   :header-rows: 1

   * - variant
     - pins over 0.25 / 0.30 / 0.35 / 0.40 ns
     - worst pin slew
     - port registers off the mean at ss
   * - a: the stage as committed
     - 328 / 198 / 106 / 41
     - 0.591 ns
     - 0.583 ns
   * - b: -distance_between_buffers 100
     - 290 / 163 / 78 / 23
     - 0.514 ns
     - 0.398 ns
   * - c: -sink_clustering_size 10 -sink_clustering_max_diameter 30
     - 610 / 357 / 186 / 75
     - 0.552 ns
     - 0.433 ns
   * - d: -tree_buf clkbuf_8 -distance_between_buffers 100
     - 918 / 711 / 398 / 239
     - 0.862 ns
     - 0.801 ns
   * - e: tap choice weighs new wire at 1.0 ps/um (0.3 committed)
     - 319 / 196 / 97 / 49
     - 0.566 ns
     - 0.441 ns
   * - f: tap choice weighs new wire at 2.5 ps/um
     - 303 / 179 / 88 / 24
     - 0.566 ns
     - 0.533 ns

A sixth variant moved every free port register more than 0.2 ns off the
mean onto another tap (174 of 230 moved): the worst port register, a gated
one that the step cannot move, stayed at 0.587 ns, and the free registers'
spread grew from 1.244 to 1.345 ns.

Variant b also cut the registers' spread at ss from 1.244 to 0.851 ns, but
it lengthened the tree: the mean insertion delay at ss rose from 6.07 to
9.27 ns (2,173 clkbuf_16 against 1,641), and setup before repair fell from
-10.04 to -13.73 ns (TNS -56,206 to -124,873 ns), since the clock gates,
joined early, and the SRAM pins now stand further from the registers'
arrival. Variant b ran twice; its first run counted every pin as over
0.25 ns (a threshold in seconds against slews in nanoseconds), and the
table gives the second.

Diagnosis: the worst clock pins are clock gates' and registers' pins on
leaf nets of clkbuf_16 with 9 to 19 sinks; smaller clusters and weaker tree
buffers made them worse, and the tap choice's wire weight moves the figures
by about as much as a different placement does. Variants b, c and e brought the
port registers under 0.5 ns, on one database only, b at the cost of a 50%
longer tree, so the stage stays as
committed until a routed run shows which of these figures sign-off sees.
The same probe found that the committed stage stopped at the SRAM clock pins
once the port's wire was buffered; commit 99bb3b7 fixed that before place-6's
tree.
