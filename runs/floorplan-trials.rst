Floorplan trials
================

Nine trial global routes of the globally placed netlist decided the region
widths, the placement density and the outline's allowance for growth. Each
ran the flow at commit 54d0df2 (netlist of runs/synth-2.rst) through
``make gplace`` in a separate checkout with the settings below changed, then
the commands that ``make trial-route`` (flow/trial_route.tcl) now runs: the
global route with the flow's layer adjustments and three rounds against
overflow, on cells that nothing has repaired yet. They ran at three to five
threads. Overflow here is that route's total after the third round; the
place stage's route adds about 9,000 repair buffers and thirty rounds.

.. list-table::
   :header-rows: 1

   * - trial
     - west / east share of the core width
     - placement
     - growth allowance
     - core (um)
     - overflow
     - wire length (m)
   * - v0 (settings of place-5)
     - 24% / 14%
     - routability, 0.35
     - 8.5 points
     - 3,404 x 1,713.6
     - 44,583
     - 11.63
   * - v1
     - 36% / 8%
     - routability, 0.35
     - 8.5 points
     - 3,404 x 1,713.6
     - 19,814
     - 11.63
   * - v2
     - 36% / 8%
     - wire length, 0.50
     - 8.5 points
     - 3,404 x 1,713.6
     - 56,977
     - 9.50
   * - v3
     - 40% / 6%
     - routability, 0.45
     - 8.5 points
     - 3,404 x 1,713.6
     - 4,337
     - 10.89
   * - v4
     - 42% / 5%
     - routability, 0.45
     - 8.5 points
     - 3,450 x 1,713.6
     - 162
     - 9.84
   * - v5
     - 40% / 6%
     - routability, 0.40
     - 8.5 points
     - 3,404 x 1,713.6
     - 5,317
     - 10.95
   * - v6
     - 40% / 6%
     - routability, 0.45
     - 6 points
     - 3,404 x 1,659.2
     - 1,051
     - 9.73
   * - v7
     - 40% / 6%
     - routability, 0.50
     - 6 points
     - 3,404 x 1,659.2
     - 2,598
     - 9.30
   * - v8 (kept)
     - 42% / 5%
     - routability, 0.45
     - 6 points
     - 3,450 x 1,659.2
     - 1,038
     - 9.21

Where v0 overflowed, in gcells of 250 um (x to the east, y to the north; the
west region ended at x = 827 um):

.. code-block:: text

   y 1500     0     0     0   528  1463   705    91    98     4    55    72
   y 1250     0     0    28  1145  2149   657   131   148   110   211   144
   y 1000     0    82  1438  2779  1922   220    56   146   502   111    28
   y  750     0   102   864   399   552    67    30   195   353    10     0
   y  500     4   248  1615   466   600    58    69   224   281    19    17
   y  250    50  1452  1754   554   808   213   124   199    79     8     0
   y    0    82   400   248   225   618   326    92    95     3     0     0
        x=0   250   500   750  1000  1250  1500  1750  2000  2250  2500

Diagnosis: the front end (capture, 32 lane timers, the 1,020-bit word queue
and the merger) holds about three quarters of the cells, and the first plan's
700 um west region left it a quarter of the core. Routability-driven placement
then spread it over the west end of the channel and into the gaps of the
first macros, and the wires between its units crossed the region twice. A
plain wire-length placement (v2) packs it tighter but overflows more. Moving
the macros east gives it room next to the west pins: the wire length falls by
a fifth and the overflow by a factor of 40. A wider core (v4) helps further
but leaves utilization lower; v8 keeps the 6-point allowance measured on
route-1 (36.9% at the floorplan, 42.9% routed) so that the routed figure
stays near 46%. The floorplan check passes on v8's globally placed database
(38.7% placed, macros, keep-outs, pins and power sources as planned).
