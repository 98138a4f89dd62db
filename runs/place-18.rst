Eighteenth placement: sample prefixes in doubling steps
=======================================================

place-18 is ``make place THREADS=8`` from an empty build folder on commit
29bff6c: place-17's RTL with the samples-before prefixes of the head load
and of the merger's open samples formed in four doubling steps, and the
last-event flag of a load taken from a tree over the 16 samples. Stage
times: global placement 320 s, place 3,219 s.

.. list-table::
   :header-rows: 1

   * - figure
     - place-17 (7a42f98)
     - place-18 (29bff6c)
   * - cells after synthesis
     - 61,596
     - 61,192
   * - setup WNS at ss after placement repair, placement parasitics
     - -0.478 ns
     - -0.333 ns, a reset pin of u_trigger.fld_time
   * - placement's global route: overflow, wire
     - none, 6.85 m
     - none, 6.89 m
   * - setup WNS / TNS at ss on the placement's global route (ideal clocks)
     - -1.787 / -313 ns
     - -1.558 / -443 ns
   * - u_merge.last_event on that route
     - -1.79 ns
     - -1.16 ns

The head load into the last-event flag gained 0.6 ns. The worst path is now
the merger's own loop, from u_merge.current_sample back to itself:

.. code-block:: text

   u_merge.current_sample[1]/Q                 0.77
   three buffers (about 100 loads)             2.49
   16-way request select, one AOI chain        6.47
   & mask, pending-request tree               10.68
   sample step select                         13.23   u_merge.current_sample[7]/D
   slack                                      -1.56

Synthesis mapped the 16-way one-hot select as a single chain of AOI gates
(about 4 ns). Commit 768adeb forms it in four groups of four samples, kept
through synthesis, and place-19 places it. place-17's tree and global route
(not routed further) gave -0.840 ns at ss after the repair at global route,
at u_merge.last_event, with u_merge.m1_lane at -0.55 ns and 104 overflows.
