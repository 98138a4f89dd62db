Eighth whole sign-off run: route-7 after the ECO stage
======================================================

signoff-8 judges route-7 (runs/route-7.rst) after the ECO stage of commit
73f82f2, which then lay on the way to ``finish``: ``make signoff THREADS=8
SIGNOFF_ARGS=--record`` on the content of 73f82f2 (RTL of ef08d6a), in a copy
of route-7's build folder, where every stage up to ``route`` was current and
the make began at the ECO stage. It is not a run from an empty folder. Two
earlier starts stopped and were mended (runs/route-eco-4.rst; then a
placement check that counted padding after the antenna repair). The ECO
stage took 41 minutes, the whole make about 80. The ECO stage ran with its
clock edits (since turned off by default) and routed every net again.
runs/signoff.csv keeps signoff-7's figures: the flow finishes the route
stage's database again, so signoff-7 remains the run of the flow's path.

What the ECO stage did (its own report): two npc.2 pairs parted; 26 clock
buffers in front of 163 early port registers; 53 clock buffers in front of
104 registers whose data input missed setup; 68 register leaf nets cut,
with 63 leaf buffers added; 1,919 new, resized or moved cells; all 78,956
routed nets routed again, 0 router violations, 2 antenna nets left.

.. list-table::
   :header-rows: 1

   * - check
     - signoff-7 (route-7)
     - signoff-8 (route-7 after the ECO stage)
   * - checks passing
     - 21
     - 23 (routing and LVS no longer held by stale pending rows)
   * - drc
     - 2 npc.2 markers
     - clean; fails only on the pending row sdt:drc, which no longer has a
       fault under it
   * - antenna
     - 8 nets
     - 2 nets (net3765 at u_config's web0, ratio 16,829 against 6,286;
       net4962 at a comparator register, 6,093 against 6,078)
   * - setup at ss
     - -0.857 ns, 157 endpoints
     - -2.475 ns, 243 endpoints (u_edge.word_valid to a word queue slice's
       gate enable); tt and ff met
   * - hold at ss, tt, ff
     - -0.018, -0.097, -0.088 ns
     - -0.969, -0.576, -0.365 ns (u_reg_if.request_wdata[0] to
       u_edge.g_lane[5].u_timer.control[0]/D, 61, 108 and 129 endpoints);
       removal -0.174 ns at ss (4 endpoints)
   * - port skew at ss
     - 0.601 ns, 161 of 680 over 0.5 ns
     - 0.762 ns, 31 of 680 (u_edge.word_samples[232] late)
   * - clock-pin slew at tt
     - 323 ps, 286 pins
     - 1,162 ps, 290 pins (u_edge.g_lane[5].u_timer.control[0])
   * - slew at ss
     - 2 pins
     - 240 pins, worst 5.256 ns on a net with antenna diodes
   * - capacitance at ss
     - 34 pins (u_config's dout0)
     - 50 pins, worst load_slew10815/X 284.8 fF against 81.5 fF
   * - project checks
     - all pass
     - clocks fails (u_config's clk0 0.503 ns after the mean, budget
       0.5 ns); utilization 44.79%, hold buffers 1.67%, B misses 409 of
       2,654, the rest pass
   * - wire, power (estimate)
     - 7.54 m, 113.5 mW
     - 7.72 m, 114.3 mW

.. code-block:: text

   SIGNOFF FAIL sdt (not signed off): 23 passed; failed: drc; open: antenna, slack,
        clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

Diagnosis: the stage repairs on the route stage's extraction, but every net
that it creates or changes is timed on wire-load models until its own
extraction at the end (EST-0027; placement estimates under the extraction
took the repair into GRT-0703). The cut leaf nets of the lane timers'
control registers then clocked them about 1 ns late, which the hold repair
did not see, and the buffers of repair_design drive nets that the full
reroute made longer than they were judged. The npc.2 parting and the
antenna rounds did what they should. The clock edits are off by default
now, the stage is off the way to ``finish`` again, and a repair that sees
the new nets' wires (an extraction between edits and repair, or a second
round) is what it needs next.

The layout picture of the run is runs/signoff-8.png.
