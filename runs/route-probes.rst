Global route probes on place-7's tree
=====================================

The route stage of place-7 (runs/place-7.rst, commit 14693ae) read at its
global route, before any repair, timing far worse than its own tree stage had
estimated: setup -7.70 ns against -2.54 ns, hold -1.65 ns at ss and -1.26 ns
at ff against +0.30 and +0.06 ns. The probes below ran beside the route stage
on place-7's tree database (build/sdt/cts.odb of that run), each in a session
of its own at two to four threads, with the flow's layer adjustments and
fifteen rounds against overflow, to find the cause before spending a detailed
route on it.

Global route of the tree
------------------------

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            693456        373986           53.93%             3 /  1 / 1488
   met2            758513        422769           55.74%             1 /  6 / 1693
   met3            784541        366306           46.69%             4 /  1 / 1870
   met4            532136        209776           39.42%             1 /  5 / 750
   Total          2768646       1372837           49.59%             9 / 13 / 5801
   Total wirelength: 11872202 um
   Global routing runtime = 00:08:38

The overflow of 954 that the place stage's global route had left grew to
5,801 once the tree (1,782 clock nets), its 1,023 load cells and 1,251 hold
buffers were in. It lies in the west region, in gcells of 150 um (x to the
east, y to the north; the west region ends at x = 1,450 um):

.. code-block:: text

   y 1500     .    .    .    .    .    1   79   12    .    .
   y 1350     .    .    .    .    .   18  180  189   12    .
   y 1200     .    .    .    .    .   60  199  352   52    .
   y 1050     .    .    2    1    .    .   82  199  117    1
   y  900     .    .    2    2    .    .    2   82  150   15
   y  750     .    1   21    3    4    4   40  119  257   34
   y  600     .    1   75   47   58   11  118  170  161   21
   y  450     .    .   97  401  219  158  459  109   18    4
   y  300     .    .    .  179  252  172  137    .    .    .
   y  150     .    .    .   16  100   66    .    .    .    .
   y    0     .    .    .    .   28   21    .    .    .    .
            x=0  150  300  450  600  750  900 1050 1200 1350

One hot area stands in the east half of the west region (x 900 to 1,350 um,
y 600 to 1,500 um), where the lane timers, the word queue and the merger
meet; the other wraps the configuration macro on the south edge. Among the
nets that the congestion report names, the lane control and profile
registers' gated clock nets, the profile broadcast (``bit_periods``,
``sample_point``) and the queue entries lead; most nets are unnamed logic.

Cause of the timing gap
-----------------------

The worst paths were read in full with the placement estimate and then with
the global route's. Two causes stand out.

* The wire of clk_acq from its only port buffer (x = 590 um) to the tree's
  root (x = 1,496 um) crossed the hot area. The global route gave it 1.528 pF
  against 0.212 pF estimated, so the root saw 2.8 ns edges and the main tree
  arrived about 2 ns later than the free registers' tree, which taps the same
  wire halfway. Setup paths from free registers into gated ones lost that
  much, and the word queue's gated entries gained as much hold miss.
* Single nets in the hot area were detoured several times over. A profile
  register's pick (``_090144_``, 350 um between its pins) read 0.58 pF with
  4.8 ns edges, a nand2 driving it.

The tree stage's setup repair had also left chains of single-input
rebuffers: 26 chains, the longest of 41 buf_1 cells, one of them in series on
the placement estimate's worst path (word_samples into lane 23's timer).

Router variants
---------------

.. list-table::
   :header-rows: 1

   * - global route
     - runtime
     - overflow
     - setup at ss (TNS)
     - hold at ss / ff (TNS at ff)
   * - as in the flow
     - 8 min 38 s
     - 5,801
     - -7.701 ns (-27,930 ns)
     - -1.651 / -1.256 ns (-1,850 ns)
   * - ``-critical_nets_percentage 10``
     - 8 min 4 s
     - not read
     - -7.685 ns (-27,765 ns)
     - -1.687 / -1.271 ns (-1,958 ns)
   * - ``-resistance_aware``
     - 8 min 10 s
     - not read
     - -8.704 ns (-27,935 ns)
     - -1.777 / -1.515 ns (-1,966 ns)
   * - ``-use_cugr``
     - 22 s
     - 231,324 (its own count)
     - -9.603 ns (-12,839 ns)
     - -3.862 / -1.741 ns (-560 ns)

None was adopted. The CUGR router ignores the flow's layer adjustments and
overflowed everywhere.

Tree stage changes
------------------

Two probes repeated the setup repair on place-7's tree with placement
parasitics, 1,000 iterations with buffer removal tried first
(``-sequence "unbuffer,sizeup,swap,buffer,clone"``). With the 163 chained
rebuffers removed beforehand, setup went from -3.24 ns (after removal) to
-1.63 ns; without removal, from -2.54 to -1.23 ns (TNS -2,176 to -467 ns),
hold unchanged. Removal is therefore not needed, a second pass is.

Commit 437aef9 adds that second pass to the tree stage and buffers the clock
ports' wires every 300 um instead of every 800 um. The tree stage of that
commit, rerun on place-7's placed database at four threads (probe cts-8):

.. list-table::
   :header-rows: 1

   * - figure
     - place-7 (14693ae)
     - cts-8 (437aef9)
   * - clk_acq port buffers
     - 1
     - 4
   * - setup at ss after repair (TNS)
     - -2.540 ns (-2,263 ns)
     - -2.358 ns (-1,089 ns)
   * - hold at ss after repair
     - +0.303 ns
     - +0.304 ns
   * - hold buffers (share of cell area)
     - 1.37%
     - 1.43%
   * - port registers off the mean at ss
     - 0.598 ns
     - 0.604 ns
   * - global route overflow
     - 5,801
     - 5,953
   * - clk_acq root wire at global route
     - 1.528 pF
     - 0.159 pF
   * - setup at ss, global route, before repair (TNS)
     - -7.701 ns (-27,930 ns)
     - -9.134 ns (-2,680 ns)
   * - hold at ss / ff, global route, before repair (TNS at ss / ff)
     - -1.651 / -1.256 ns (-365 / -1,850 ns)
     - -0.978 / -0.863 ns (-6.2 / -23.7 ns)

The worst setup path of cts-8 at global route runs into lane 0's timer
through one detoured net (a buf_16 driving 1.357 pF); the total negative
slack fell by a factor of ten and the hold misses nearly vanished. The
overflow, and the detours that come with it, is unchanged and is the next
work: the west region's routing demand, not the tree.
