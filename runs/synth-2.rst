Second synthesis with 16 comparators
====================================

The second synthesis (commit 8f4067b, the netlist of place-5) sets
``COMPARATORS`` to 16, takes the merger's and lane timer's shorter logic of
commit 6b0c2df, and gives ABC a delay target of 6,518 ps in place of 7,867
(42% of the path left to wires, against 30%). The bench follows the
parameter, so the resets and lanes runs that failed the trial at 16 now
pass.

.. list-table::
   :header-rows: 1

   * - unit
     - cells at 24 (synth-1 flow, commit eb74f46)
     - cells at 16 (commit 8f4067b)
     - area at 16 (um2)
   * - edge extractor (``u_edge``)
     - 33,246
     - 28,876
     - 319,854
   * - event merger (``u_merge``)
     - 9,355
     - 9,373
     - 71,342
   * - comparator bank (``u_comparators``)
     - 7,627
     - 4,956
     - 69,108
   * - bit engine (``u_engine``, without macros)
     - 4,790
     - 4,790
     - 53,470
   * - trigger unit (``u_trigger``)
     - 1,470
     - 1,193
     - 15,026
   * - register interface and reset synchronizers
     - 486
     - 486
     - 7,423
   * - total, by unit
     - 56,974
     - 49,674
     - 536,223
   * - flat netlist of the flow (with ABC's buffers)
     - 73,039
     - 68,549
     -

The count by unit comes from ABC's default mapping of each module. The
flat netlist that the flow places is mapped by the flow's delay script into
smaller gates (10,023 nor2, 7,158 inverters, 7,150 a21oi) with 5,081
buffers, and carries about 19,000 cells more. 16 is the allowed value nearest the
estimate of about 36,000 cells, and the block stays 38% over it by unit
count. The front end alone (edge extractor and merger) is 38,249 cells.

With the wider wire share, the no-wire slack of the merger and lane timer
paths at ss rose from about +3.1 ns to +3.65 ns or more at the same area, in
a scratch synthesis of the same RTL. The outline follows the smaller cell
area only in width (3,424 x 1,735 um against 3,470 x 1,735 um), since the
macro rows set the height.
