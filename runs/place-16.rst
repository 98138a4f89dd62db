Sixteenth placement: one read-slot copy per ring slice
======================================================

place-16 is ``make place THREADS=8`` from an empty build folder on commit
5c3dd29: place-15's RTL with a copy of the ring's read slot for each of its
eight 128-bit slices, kept through synthesis (32 registers in the netlist).
Its tree, global route and detailed route follow in route-11 with the tree
stage of commit 946b7ab. Stage times: global placement 189 s, place 3,246 s.

.. list-table::
   :header-rows: 1

   * - figure
     - place-15 (fd07a01)
     - place-16 (5c3dd29)
   * - cells after synthesis
     - 63,113
     - 63,058
   * - setup WNS at ss after placement repair, placement parasitics
     - -0.503 ns, u_merge.last_event
     - -0.250 ns, a scan-enable pin of u_engine.e3_microword
   * - placement's global route: rounds, overflow, wire
     - 30 of 30, none, 7.61 m
     - 30 of 30, none, 7.19 m
   * - setup WNS / TNS at ss on the placement's global route (ideal clocks)
     - -1.639 / -211 ns
     - -0.997 / -135 ns
   * - read slot to the first ring mux gate
     - 6.6 ns (ten buffers)
     - 2.1 to 2.4 ns (two or three buffers)

The copies took 4 to 4.5 ns off the load paths, but two kinds of path still
miss at placement:

.. code-block:: text

   u_edge.u_queue.g_read[4].slot[1]/Q          0.84
   read slot, ring mux, decode, request trees  7.80
   first-sample select (fanout, AOI chain)    12.26
   load mux                                   12.68   u_merge.current_requests[55]/D
   slack                                      -1.00

   u_merge.current_requests[0]/Q               0.85
   winner index tree                           8.18
   32-way timer-point mux                     12.94   u_merge.m1_point[5]/D
   slack                                      -0.92

The first selected the first sample's 64 requests out of the decoded load,
about 4.5 ns after the request trees; the second encoded the winner before
picking its timer point. Commit 7a42f98 keeps the current sample and a mask
of its slots instead, so a load only sets the sample, the mask and the
last-event flag, and takes the winner and its timer point from the one-hot
lowest pending slot. That RTL is placed in place-17. The load path into
u_merge.last_event (-0.87 ns) runs through the per-sample request trees, whose
gates the repair had not yet sized, since the two paths above stood ahead of
it.
