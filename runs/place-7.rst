Seventh placement and its clock tree
====================================

place-7 is the clean ``make signoff`` run of commit 14693ae (seven threads,
empty build folder), whose RTL clocks each of the word queue's three ring
entries and its head through eight clock gates of 128 bits, with the same
enables, instead of one gate of 1,020 bits. Everything else is the flow of
place-6. Its route stage had just started when this record was written.
Stage times: synthesis 103 s, global placement 211 s, place 4,027 s, tree
828 s.

.. list-table::
   :header-rows: 1

   * - figure
     - place-6 (one gate an entry)
     - place-7 (eight gates an entry)
   * - clock gates in the netlist
     - 97
     - 125
   * - setup WNS at ss, placement parasitics, after repair
     - -0.555 ns (TNS -300.6 ns)
     - -1.485 ns (TNS -1,488 ns)
   * - global route overflow after thirty rounds, wire length
     - 90, 10.17 m
     - 954, 12.09 m
   * - setup WNS at ss, global-route parasitics
     - -10.18 ns
     - -11.90 ns
   * - clk_acq insertion at ss, mean of the registers
     - 5.647 ns
     - 4.818 ns
   * - clk_acq spread at ss / ff
     - 1.552 / 0.664 ns
     - 1.258 / 0.504 ns
   * - port registers off the mean at ss (limit 0.5 ns)
     - 0.681 ns
     - 0.598 ns
   * - SRAM clock pins off the mean at ss, worst
     - +0.420 ns
     - -0.417 ns
   * - setup at ss with the tree, before repair
     - -7.81 ns (TNS -32,282 ns)
     - -6.49 ns (TNS -33,489 ns)
   * - setup at ss with the tree, after repair
     - -3.84 ns (TNS -5,491 ns)
     - -2.54 ns (TNS -2,263 ns)
   * - hold after repair, ss / ff
     - -0.127 / -0.193 ns
     - +0.303 / +0.057 ns
   * - hold buffers
     - 1,945, 2.17% of cell area
     - 1,251, 1.37% of cell area

Diagnosis: the placement of the changed netlist came out worse (the global
placement is not stable against small netlist changes: its wire length rose
by a fifth), yet the tree is shallower by 0.8 ns, the spread and the hold
repair smaller, and setup after the tree 1.3 ns better. The gates' enables
still end among the worst paths: a head slice gate is joined 2.71 ns into
the tree against 5.57 ns at the capture registers that drive its enable
(``u_edge.u_queue.g_ring[2].g_slice[3].u_gate`` enable -1.90 ns), after the
lane timers' position registers (lane 23, -2.54 ns).
