Third trial of the ECO stage: on route-7, wires of changed cells only
=====================================================================

route-eco-3 ran the ECO stage of commit 9a2f2de, as it stood before its last
two changes, on route-7's routed database (runs/route-7.rst) in a scratch
build folder: eight threads, the flow's margins (hold 0.06 ns, slew 35%),
1,000 setup moves and twelve router passes. Earlier starts of the same day
stopped on faults in the script, each mended before the next: an assertion
in the parasitics estimate (the typical scene was defined after the layers'
resistance), a legaliser check (moved leaf buffers left locked, master
padding on locked cells), GRT-0703 in setup repair (placement estimates
under the extraction) and a crash on dangling path ends in the useful-skew
search. A variant without setup moves ran at four threads until its second
routing attempt and was stopped.

The run did not finish. Its repair steps, on the route stage's extraction at
three corners:

.. list-table::
   :header-rows: 1

   * - step
     - figure
   * - port registers before
     - 161 of 685 more than 0.5 ns off the mean at ss (worst 0.601 ns), as
       signoff-7 counts
   * - clock buffers in front of early port registers
     - 26, for 163 registers
   * - clock buffers in front of registers whose D misses setup
     - 53, for 104 registers (on the first start, counting scan inputs too,
       432 for 2,097 registers, and the filter on D was added)
   * - npc.2 pairs parted
     - 2 (the two of signoff-7)
   * - register leaf nets cut
     - 68, with 63 leaf buffers added
   * - repair_design
     - 1,188 slew and 34 capacitance misses; 992 cells resized, 199 buffers
   * - setup repair (estimate, wire-load models on changed nets)
     - worst -0.315 ns at the end, at a head slice's gate enable; 210 cells
       resized, 92 cloned, 92 pin swaps
   * - hold repair
     - 223 endpoints, 243 hold buffers, worst +0.060 ns at the end
   * - wires taken off
     - 6,350 of the 7,027 nets of 1,919 changed and 1,250 abutting cells

Each detailed route stopped with DRT-1010 (a non-orthogonal wire) on nets
that kept their wires: 135, 38, 12, 7, 3 and 3 nets in six attempts, after
which the stage gave up. The first attempt's nets include tie nets to SRAM
pins; the later ones are mostly reset and SRAM nets whose pins the repair
had changed without changing a cell on them (buffers that took some of
their loads, pin swaps). The stage now also takes off the wires of every
net whose pins changed (184 such nets on route-7 in signoff-8's run) and
routes every net again on its last attempt.
