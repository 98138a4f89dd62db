Seventeenth placement: current sample and slot mask
===================================================

place-17 is ``make place THREADS=8`` from an empty build folder on commit
7a42f98: the merger keeps the current sample and a mask of its slots after
the last winner, selects that sample's requests from the head each cycle,
and takes the winner and its timer point from the one-hot lowest pending
slot, so a head load only sets the sample, the mask and the last-event flag.
Stage times: global placement 201 s, place 3,005 s. Its tree and global
route follow with the tree stage of 946b7ab.

.. list-table::
   :header-rows: 1

   * - figure
     - place-16 (5c3dd29)
     - place-17 (7a42f98)
   * - cells after synthesis
     - 63,058
     - 61,596
   * - setup WNS at ss after placement repair, placement parasitics
     - -0.250 ns
     - -0.478 ns, u_merge.current_mask
   * - placement's global route: rounds, overflow, wire
     - 30 of 30, none, 7.19 m
     - 30 of 30, none, 6.85 m
   * - setup WNS / TNS at ss on the placement's global route (ideal clocks)
     - -0.997 / -135 ns
     - -1.787 / -313 ns
   * - worst clk_acq endpoints on that route
     - u_merge.current_requests (-1.00), m1_point (-0.92), last_event (-0.87)
     - u_merge.last_event (-1.79), current_sample (-1.69), open_samples
       (-1.32), current_mask (-1.28)

The request select and the winner's index have left the worst paths, and
the wire is 5% shorter, but the head load into the last-event flag and the
current sample got worse:

.. code-block:: text

   u_edge.u_queue.g_read[3].slot[2]/Q        0.67
   six buffers of the read slot              3.80
   ring mux, decode, request trees           9.67   (one nor2_1 at 1.97 ns slew)
   samples-before prefix, nine 2-input gates 11.79
   first sample, last-event flag            13.47   u_merge.last_event/D
   slack                                    -1.79

Synthesis had shared the per-sample reductions of the samples-before prefix
into a ripple of 2-input gates, and the last-event flag waited for that
prefix. Commit 29bff6c forms the prefixes in four doubling steps and takes the
flag from a tree over the 16 samples; place-18 places it. The read slot's
copies again drove their 128 loads through up to six buffers here.
