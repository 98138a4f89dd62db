Nineteenth placement: the request select in kept groups
=======================================================

place-19 is ``make place THREADS=8`` from an empty build folder on commit
768adeb: place-18's RTL with the current sample's 16-way request select
formed in four kept groups of four samples. It ran beside the sign-off of
route-11. Stage times: global placement 204 s, place 2,923 s. It was not
taken further, and the stall compare of 4077e0f is not in it.

.. list-table::
   :header-rows: 1

   * - figure
     - place-18 (29bff6c)
     - place-19 (768adeb)
   * - cells after synthesis
     - 61,192
     - 61,265
   * - setup WNS at ss after placement repair, placement parasitics
     - -0.333 ns
     - -0.418 ns, u_merge.open_samples
   * - placement's global route: overflow, wire
     - none, 6.89 m
     - none, 6.86 m
   * - setup WNS / TNS at ss on the placement's global route (ideal clocks)
     - -1.558 / -443 ns
     - -1.704 / -93 ns
   * - worst clk_acq endpoints on that route
     - u_merge.current_sample (-1.56), last_event (-1.16)
     - u_merge.last_event (-1.70), open_samples (-1.29), current_sample
       (-1.22)

The kept groups took the merger's own loop off the top of the report and the
failing sum fell to a fifth, but the head load into u_merge.last_event is
the worst path again, from the ring's read slot (two buf_2 stages of its
copy already take 1.5 ns) through the decode and the request trees to the
flag's complex gates (nor4 and a41oi at 0.6 to 1.0 ns each). Its paths were
read only from the placement's timing report.
