Fourth whole sign-off run
=========================

The fourth whole run, ``signoff run signoff/sdt.toml -j 5 --record``, judges
route-5b (runs/route-5.rst): route-5's global route database, routed again
with one antenna repair round and twelve router passes after it. It ran as
``make signoff THREADS=5 ANTENNA_ROUTE_PASSES=12 SIGNOFF_ARGS=--record`` in a
checkout of commit 2745056 with the route stage's change that commit 83dfb2e
then made (the committed file differs only in its comment and in the default
of ``ANTENNA_ROUTE_PASSES``), beside the locked limits, in both modes at
three corners. The block is one flat level. The run took 25 minutes and
wrote runs/signoff.csv, which now holds route-5b's figures.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure or cause
   * - 22 checks, structure among them
     - pass
     - as in signoff-3
   * - routing, lvs
     - fail only on their pending rows, which match nothing now
     - sign-off's router checker and LVS find no fault; the rows are
       removed
   * - drc
     - open
     - 1 marker, npc.2 at (1180.90, 817.62)
   * - antenna
     - open
     - 40 nets over the ratio (worst 652 against 400 on met3)
   * - slack
     - open, 44 of 45 items pass
     - setup -3.91 ns at ss on 278 of 25,949 endpoints, the word queue's
       clock-gate enables; hold met at every corner
   * - clocks
     - open, 13 of 16
     - port skew 0.576 ns at ss (15 of 679 port registers), clock-pin slew
       194 ps at tt on 92 of 12,713 pins
   * - electrical
     - open, 11 of 19
     - 43 pins over 1.2 ns at ss (worst 2.43 ns), 5 at tt; one capacitance
       miss at ss (365 against 361 fF) and an SRAM dout1 pin at tt
       (27.8 against 27.6 fF)

.. code-block:: text

   SIGNOFF FAIL sdt (not signed off): 22 passed; failed: routing, lvs; open: antenna, drc, slack,
        clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

Against signoff-3, the single antenna repair round took sign-off's DRC from
41 markers to 1, the router checker's 139 shorts and the 42 LVS shorts to
none, at 40 antenna nets instead of 33. Timing, clocks and the slew misses
are those of the same global route and repair.

``make signoff`` then ran the project's checks on route-5b's database: the
floorplan check fails on utilization alone (43.6% routed, window 44 to 48%),
the clocks check fails on u_config's clk0 alone (+0.590 ns from the clk_acq
mean at ss, budget 0.5 ns), and fourstate, scan, utilization (43.60%),
holdshare (2.50%), clock-slew and B-stepping misses (721 against 2,433) pass.
