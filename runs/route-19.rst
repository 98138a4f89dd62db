Rebuild route-19 and its sign-off run signoff-19: the flow of e19cddb from an empty build folder
===============================================================================================

route-19 is ``make handoff THREADS=10`` at commit e19cddb on a new machine,
from an empty build folder: the RTL of a600567 and the flow of route-18 (the
commits after 8e7d142 change only the B stage and the records). It is not
route-18: its synthesis netlist, placement and clock tree differ. Its A
sign-off run signoff-19 (``make signoff-run THREADS=4
SIGNOFF_ARGS=--record``) finished, but the machine was replaced before its
report was read; what is left of it is the figures that ``--record`` wrote
to runs/signoff.csv, given below. The B stage was not run on it.

Why the rebuild differs
-----------------------

Synthesis does not give the same netlist twice. Two runs of ``make synth``
at e19cddb on one machine, in two build folders, gave netlists of the same
63,872 cells that differ in 2,476 lines, every one of them a connection of
a buffer that Yosys's ``insbuf`` puts between directly connected wires (the
kept wires of the prefix steps, 620 buffers): ``insbuf`` made them in
another order, so the netlist writer numbered them differently, and the
placement reads the cells in that order. The synthesis script now names
those buffers from the sorted list of the wires that they drive
(flow/synth.tcl). With it, two runs of ``make gplace THREADS=14`` in two
build folders gave byte-identical netlists, power-grid databases and
globally placed databases, and ``make place THREADS=14`` from them gave
byte-identical placed databases, placement SPEF and placement timing
reports; route-20 is built with it. Whether the tree, global route and
route stages repeat at a fixed thread count was not compared.

Figures
-------

Stage times at ten threads (stage log): global placement 235 s, placement
3,404 s, placement timing 26 s, tree 2,151 s.

Placement timing at ss in functional mode (build/sdt/reports/
place_timing.txt): setup WNS -1.549 ns; the place stage's last repair ended
at -0.542 ns on placement parasitics.

Tree stage, on placement estimates at ss (build/sdt/reports/cts_clock.txt):
clk_acq spread 1.669 ns (route-18: 2.045 ns); port registers within
0.343 ns of the mean (u_trigger.fld_time[18]; route-18: 0.336 ns); SRAM
clock pins from -0.328 to +0.317 ns of the register mean (route-18: -0.096
to +0.338 ns); register clock-pin slew 0.135 ns.

signoff-19, as written to runs/signoff.csv by ``--record``:

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-18 (route-18)
     - signoff-19 (route-19)
   * - setup slack (ns)
     - +0.053
     - +0.066
   * - hold slack (ns)
     - +0.004
     - -0.007
   * - cell area (um2)
     - 971,425
     - 960,864
   * - wire length (um)
     - 5,604,190
     - 5,621,910
   * - power (mW)
     - 119.074
     - 113.601
   * - timed endpoints
     - 89,519
     - 89,527
   * - excepted endpoints
     - 29,270
     - 29,286

The hold slack of -7 ps means that signoff-19 did not pass: hold missed on
at least one endpoint. Which endpoint, corner and mode, and how the other
checks ended, is not known, since the report was not read before the
machine was replaced.
