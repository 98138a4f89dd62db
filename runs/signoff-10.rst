Tenth whole sign-off run: route-9, the repair on the routed wires
================================================================

signoff-10 is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on commit
f4fe428, whose route stage (e092e9b) repairs setup and hold on the routed
wires in the router's session (runs/route-repair-1.rst). It ran in a copy of
signoff-9's build folder taken when its global route was done: every stage
before ``route`` was current (same commands and inputs), so the make began
at the route stage and its routed database, route-9, grows from place-14
like route-8. The route stage took 3,610 s against route-8's 2,455 s.

route-9 repeated route-8 up to the repair round (the same router counts and
the same timing). The round, in functional mode at ss, found 105 setup
endpoints and resized 169 cells and swapped pins on 108; hold repair found
52 endpoints at the three corners and put in 10 buffers; 210 cells changed,
69 of them moved. The incremental route ended clean, and its antenna round
took 20 nets to 8. The extraction after it showed no hold miss, so there was
no second round.

.. list-table::
   :header-rows: 1

   * - check
     - signoff-9 (route-8)
     - signoff-10 (route-9)
   * - setup at ss, func
     - -1.486 ns, 105 endpoints, TNS -49.65 ns
     - -1.598 ns, 102 endpoints, TNS -44.68 ns
       (u_merge.sample_same[4] to a head slice's gate enable)
   * - hold at ss, tt, ff
     - +0.181, +0.032, -0.004 ns
     - +0.214, +0.085, +0.046 ns (passes)
   * - antenna
     - 12 nets
     - 8 nets
   * - routing (router's checker)
     - clean
     - 3,637 met3 minimum-area, 2 met1 spacing, 1 NS_Metal; "no wire has a
       patch"
   * - drc
     - clean
     - m3.6 (3,637), m1.1 (15), m1.2 (12), m4.1 (11), m4.2 (11)
   * - port skew at ss, clock-pin slew at tt
     - 0.592 ns (155 over), 260 ps (467 pins)
     - 0.590 ns (155 over), 258 ps (469 pins)
   * - project checks
     - hold buffers 1.18%, B misses 848
     - hold buffers 1.22%, B misses 824 (824 nets, 0 endpoints)

Diagnosis: the round does what it was meant to on timing, hold passes at
every corner and mode and no B-stepping hold endpoint is left, but the
layout lost the router's patches. extract_parasitics, run in the router's
session before the repair, drops the min-area patches from the database
it reads, and the incremental route appears to put them back only on the
nets that it routes again (not traced net by net). The m3.6 markers are those patches; the m1 and m4 width and
spacing markers were not traced to a cause. The route stage now extracts in
a child session (1549d3d), so that the router's database is never
extracted. The setup repair's sizing gave 0.21 ns at ss before the
incremental route (-1.275 ns in the stage's own timing), and the route took
that and 0.11 ns more; which wires of the enable path changed was not
traced.
