Project checks on bad inputs
============================

Each of the project's own checks was run once on an input that must fail
and, where one exists, on an input that must pass or at least give figures.
No routed database of the current netlist exists yet, so the checks that
time extracted parasitics (clocks, clock slew, B-stepping misses) were given
the placed database ``build/sdt/placed.odb`` as their bad input, which they
must refuse because nothing can be extracted from it. For their figures they
were run on a routed database of an earlier, smaller netlist (21,369 cells,
3,139 scan flops, a 2,622 x 1,360 um die), which was built while the clock
tree and routing stages were written. That database is not the design's and
its figures are not results of the design.

The database cases are Tcl scripts in ``tests/cases/`` that write a mutated
copy of the placed database. The netlist, scan report and constraint cases
are small files in the same folder, and the RTL case is a patch that
check-spread applies to a copy of the RTL. Every check was run through its
make rule or, for the simulations, through its script with the database named.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - observed failure
     - good input and result
   * - check-floorplan
     - placed database with u_context0 turned from MX to R0
       (``flip_context0.tcl``); route-4's routed database with a net
       carrying a 20 um wire on li1 (``li1_wire.tcl``)
     - ``FAIL macros/orientation u_context0 R0 (wants MX)`` and
       ``FAIL macros/positions u_context0 outside the core; ...``,
       ``2 failed``; ``FAIL layers li1_case is routed on li1``,
       ``1 failed``
     - placed database: 13 of 13 pass, ``0 failed``; route-4's routed
       database: ``PASS layers signals within met1 to met4, grid on met1,
       met4 and met5``. Before the fix that came with this case, the layers item failed every
       routed database, since it counted each path that starts on a cell
       pin on li1 and leaves it through mcon as a wire on li1.
   * - check-fourstate
     - ``fourstate_unknown_trigger.v``, an ``sdt_top`` whose trg_valid
       comes from a flop without reset
     - ``FAIL fourstate cases_fourstate_unknown_trigger: 719 unknown control
       outputs in 7152 samples after reset, 0 of 12 register accesses
       failed``
     - RTL: ``PASS fourstate rtl: 0 unknown control outputs in 10140
       samples after reset, 12 register accesses``. The placed and the
       globally placed netlists fail (see below).
   * - check-spread
     - ``reset_at_once.patch``, an sdt_top, sdt_reg_if and sdt_trigger wired
       so that every register clears as soon as its domain's reset asserts
     - ``FAIL spread cases_reset_at_once: 4 of 4 seeds failed, first seed 1,
       spread trial 4, read of 08e4 at stage answer: answered 07a41497
       without reg_error, expected 07a41597 (41 errors)``. Seeds 3 and 4
       fail on a context write in E3, for example ``030e holds 93896b7c,
       expected d743752b or 938d6bfc``
     - RTL: ``PASS spread rtl: 4 of 4 seeds, 768 trials, 53 bits cleared
       ahead of the edge``
   * - check-scan
     - ``scan_chains_wrong_clock.txt``, a report whose chain 7 is on
       clk_acq, and the placed report with one flop taken off chain 3
     - ``FAIL scan: tests/cases/scan_chains_wrong_clock.txt: chain 7 is on
       clk_acq, not clk_reg``, and ``FAIL scan sdt_placed: chains 00001000
       failed (bit n is chain n), 11460 flops``
     - placed database and its report: ``PASS scan sdt_placed: 8 chains,
       11461 flops, flush and random streams out after exactly each
       chain's length``
   * - check-utilization
     - placed database with the core cut to half its height
       (``shrink_core.tcl``)
     - ``FAIL utilization: 79.38% of the 2955960 um2 core ...; limit 47.0%``
     - placed database: ``PASS utilization: 39.69%``
   * - check-holdshare
     - placed database with 7,000 delay cells named ``hold*``
       (``hold_buffers.tcl``)
     - ``FAIL holdshare: 8.48% of cell area ...: 7000 buffers named hold*
       and 12 other delay cells, 70217 of 828318 um2; limit under 8.0%``
     - placed database: ``PASS holdshare: 0.02%``
   * - check-clocks
     - placed database (not routed)
     - ``FAIL clocks: nothing was extracted from build/sdt/placed.odb, which
       may not be routed``
     - earlier routed database: ``PASS clocks: 0 of 42 SRAM clock pin
       arrivals over budget at three corners, worst
       u_engine.u_context1.u_macro/clk0 at ss_100C_1v60 +0.241 ns from the
       clk_acq mean (budget 0.500)``
   * - check-clock-slew
     - ``clock_path_slew_limit.sdc`` (a 0.05 ns ``-clock_path`` limit) added
       to the functional constraints, on the earlier routed database
     - ``FAIL clockslew: 4037 of 4060 clock-tree pins over their
       -clock_path limit in mode func at three corners, worst
       u_engine.u_config.u_macro/clk0 0.754 ns at ss_100C_1v60, limit
       0.050``
     - project constraints, both modes: ``PASS clockslew: no
       set_max_transition -clock_path in ...``, since they set no
       clock-path limit
   * - check-eco-misses
     - placed database (not routed)
     - ``FAIL ecomisses: nothing was extracted from build/sdt/placed.odb,
       which may not be routed``
     - earlier routed database gives figures and fails: ``1251 B misses
       (1251 nets over 0.8 ns, 0 endpoints under 0.02 ns hold slack)
       against 3% of 21376 instances = 641``

A rule whose input is missing fails before its script runs, for example
``FAIL check-utilization: build/checks-dev/empty/final.odb is missing``.

Four-state simulation of the placed netlists
--------------------------------------------

The netlist of the third placement fails the four-state check with 1,341
unknown control outputs in 10,140 samples. They are ``scan_out[2]`` and
``scan_out[5]``, whose chains end on ``u_reg_if.held_rdata[22]`` (a flop
with a synchronous reset only) and ``u_engine.e3_microword[22]`` (reset,
but loaded from the microcode SRAM). Moving a flop with a reset pin to the
end of each chain was not enough: that netlist still failed with 1,016
unknowns on ``scan_out[3]``, whose chain ended on ``u_engine.e1_context[55]``,
a flop with a reset that loads the context SRAM's read data on the next
clock. The stitching now drives each scan_out through an AND with scan_en,
so the port is low in functional mode whatever the chain holds. The
globally placed netlist of commit d165a2b with that change passes:
``PASS fourstate p5t_gplaced: 0 unknown control outputs in 10140 samples
after reset, 12 register accesses``.

Flow guards in CI
-----------------

The global placement stage stops on bad constraints, and CI fails when it
does. These were run with the stage's script on the power grid database.

.. list-table::
   :header-rows: 1

   * - fault
     - input
     - observed failure
   * - constraint that matches nothing
     - ``flow_unmatched.sdc``
     - ``Error: global_place.tcl, 22 constraints name objects that the
       netlist lacks``
   * - unconstrained endpoints
     - ``flow_unconstrained.sdc`` (clk_reg deleted)
     - ``Error: global_place.tcl, 32 282 unconstrained endpoints, such as
       ...``
   * - unconnected supply
     - placed database with the VPWR straps on met4 removed
     - ``[ERROR PSM-0069] Check connectivity failed on VPWR.``
   * - illegal macro
     - ``flip_context0.tcl``
     - ``check_placement`` passes it. The floorplan check in CI fails it
       (table above).
   * - output port without an output delay
     - ``flow_output_unconstrained.sdc`` (trg_valid's output delay unset)
     - ``Error: global_place.tcl, 120 1 unconstrained endpoints after
       stitching, such as trg_valid``

``check_setup`` does not list an output port without an output delay, so
the stage also asks the timer, for each output, whether it ends an
unconstrained path and no constrained one. Outputs tied to a constant (the
top bit of each comparator number at 16 comparators) end no path and pass.
