Ninth whole sign-off run: place-14 and route-8 from an empty folder
==================================================================

signoff-9 is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on commit
136e4a2 (RTL of ef08d6a), from an empty build folder. It is the first
layout with the floorplan's rows under the configuration macro (b7ec171) and
the npc.2 padding at every legalisation (dbacae5) taken through detailed
routing and sign-off; its route stage is the one of signoff-7, without a
repair on the routed wires. The make was started once more two minutes in,
in the same folder during global placement, to add ``--record``; the stages
before it were unchanged. Stage times: synthesis 109 s, global placement
271 s, place 4,536 s, tree 993 s, global route 1,924 s, route 2,455 s,
finish 14 s, GDS 16 s; the sign-off run took 31 minutes (DRC 1,868 s), and
the whole make 3 h 35 min.

Its placement is place-14 and its routed database route-8. place-14 at ss
after placement repair: setup -1.178 ns (TNS -170 ns, flow constraints);
after the tree -0.990 ns; global route after the tree without overflow in
its first round, setup -1.040 ns (TNS -20.4 ns) after repair, hold +0.329
ns at ss and +0.039 ns at ff. route-8: 0 router violations, 12 antenna nets.

.. list-table::
   :header-rows: 1

   * - check
     - signoff-7 (route-7)
     - signoff-9 (route-8)
   * - checks passing
     - 21
     - 24
   * - drc
     - 2 npc.2 markers
     - clean; fails only on the pending row sdt:drc
   * - electrical
     - 2 slew and 34 capacitance pins at ss (u_config din0, dout0)
     - clean; fails only on the pending row sdt:electrical
   * - antenna
     - 8 nets
     - 12 nets (worst net4835 at u_context1's din0[28], 14,394 against
       7,138)
   * - setup at ss, func
     - -0.857 ns, 157 endpoints
     - -1.486 ns, 105 endpoints, TNS -49.65 ns
       (u_merge.sample_same[15] to a head slice's gate enable)
   * - hold at ss, tt, ff
     - -0.018, -0.097, -0.088 ns
     - +0.181, +0.032, -0.004 ns (one endpoint at ff,
       u_trigger.fld_data[11] to u_engine.field_data[45]/SCD)
   * - port skew at ss
     - 0.601 ns, 161 of 680 over 0.5 ns
     - 0.592 ns, 155 of 680 (u_edge.word_samples[344] late)
   * - clock-pin slew at tt
     - 323 ps, 286 pins
     - 260 ps, 467 pins (u_edge.u_queue.g_ring[3].entry[38])
   * - project checks
     - utilization 44.5%, hold buffers 1.45%, B misses 958
     - utilization 44.54%, hold buffers 1.18%, B misses 848 (845 nets over
       0.8 ns, 3 endpoints); clock check passes (SRAM pins within 0.292 ns
       of the mean)
   * - power, wire
     - 113.5 mW
     - 114.1 mW (estimate), 7.61 m

The setup miss is a clock arrival difference more than a long path. The
launching register (u_merge.sample_same[15]) hangs on the register tree and
sees the clock at 6.78 ns at ss, the head slice's clock gate at 4.17 ns:
every gate is 1.8 ns ahead of its registers (the gate, then three levels of
clkbuf_16 below it), so that its registers meet the free ones. The path
between them, the merger's pop into the head's load enable, is 11.2 ns,
1.6 ns of it in four wire buffers that carry the enable to the gates. The
merger's other endpoints (u_merge.m1_point from the head's registers) miss
by about 1.0 ns. The clock check of the project passes (clk_acq's flops
spread 1.198 ns at ss), while sign-off's port skew and clock-pin slew still
fail on the same gated leaf nets as on route-7.

runs/signoff.csv holds signoff-11's figures, not this run's: signoff-10
and signoff-11 took the same placement through the route stage's repair on
the routed wires, and signoff-11 is the run of the flow's path.
