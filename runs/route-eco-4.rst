Fourth trial of the ECO stage: partial reroute with extended wires
==================================================================

route-eco-4 is the first start of signoff-8: ``make signoff THREADS=8
SIGNOFF_ARGS=--record`` on commit 2389a00 in route-7's build folder, where
every stage up to ``route`` was current, so the make began at the ECO stage.
It was stopped in the stage's detailed route, and signoff-8 was started
again on 6d0c76c in a copy of that folder.

The stage's repair steps gave the figures of route-eco-3
(runs/route-eco-3.rst), as they should on the same database and script. It
then took off the wires of 8,149 of route-7's 78,956 routed nets: those of
1,919 new, resized or moved cells and of 1,250 abutting cells, 184 nets whose
pins had changed without a cell on them changing, and 1,615 nets with a point
extension in their wire. The router read every kept wire without a stop
(no DRT-1010 or DRT-1231), but its first pass ended with 1,253,467
violations, almost all shorts (met2 641,174, met3 154,841, met1 132,345,
met4 94,568), against 62,473 after the first pass of the route stage's full
route of the same design, and at 80% of its second pass 1,212,137 remained.
It was stopped there, 25 minutes into the route, and the stage now routes
every net again by default (``ECO_REROUTE_ALL=1``), as route-eco-2 did
without a router stop.

Diagnosis (by reasoning, not tested): the kept wires stay where they were
while 1,919 new or moved cells sit under them, and the router's passes do
not clear the shorts between the two; why they do not is not known.
