Fifteenth placement: the merger's search state in registers
============================================================

place-15 is ``make place THREADS=8`` from an empty build folder on commit
fd07a01, the first RTL after the freeze (CH-1 in the design review): the head
loads only from the ring, and the merger keeps its search state and the
last-event flag in registers, so that the pop no longer waits for a search.
Stage times: synthesis about 2 minutes, global placement 256 s, place
3,439 s.

.. list-table::
   :header-rows: 1

   * - figure
     - place-13 (ef08d6a)
     - place-15 (fd07a01)
   * - cells after synthesis
     - 65,543
     - 63,113
   * - setup WNS at ss after placement repair, placement parasitics
     - -0.360 ns (TNS -5 ns)
     - -0.503 ns (TNS -8 ns), u_merge.last_event
   * - placement's global route: rounds, overflow, wire
     - 0 of 30 (GRT-0229 in round 1), 16,668, 8.66 m
     - 30 of 30, none, 7.61 m
   * - setup WNS at ss on the placement's global route (ideal clocks)
     - not recorded
     - -1.639 ns (TNS -211 ns)
   * - worst recovery at ss on the placement's global route
     - -0.63 ns
     - -0.73 ns

The loop of signoff-11 is gone from the report: no path ends at the head
slices' gate enables or starts at the merger's position registers. Every
failing clk_acq path now runs from the ring's read slot through the head
decode into the merger's new registers (u_merge.current_requests,
last_event, many_samples):

.. code-block:: text

   u_edge.u_queue.read_slot[3]/Q        0.829
   ten buffers, buf_8 to buf_16         6.628   (read slot to 1,020 mux gates)
   ring mux, decode, request trees     11.168
   first-sample select, load mux       13.109   u_merge.current_requests[61]/D
   slack                               -1.439

A single one-hot read-slot register selected all 1,020 bits of a ring entry,
and the placement repair drove it through a chain of ten buffers, which took
5 to 6.6 ns before the first mux gate. The logic behind it, from the mux to
the register, takes about 6.5 ns. Commit 5c3dd29 gives each of the ring's
eight 128-bit slices its own copy of the read slot, kept through synthesis,
and the next placement starts from it. The tree stage and routing were not
run on place-15. The worst path to u_merge.many_samples also ran through 27
buf_1 that the setup repair had put on a side branch, an artefact of the
repair rather than of the logic. The recovery miss lies on the reset tree,
as on place-13, where the later stages repaired it.
