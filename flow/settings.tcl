# kit, as sign-off reads it
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set slow_corner ss_100C_1v60
set fast_corner ff_n40C_1v95
set views_dir build/views
set sram_small sky130_sram_1kbyte_1rw1r_32x256_8
set sram_large sky130_sram_2kbyte_1rw1r_32x512_8
set sram_libs [list $views_dir/${sram_small}_TT_1p8V_25C.lib $views_dir/${sram_large}_TT_1p8V_25C.lib]
set sram_lefs [list $views_dir/$sram_small.lef $views_dir/$sram_large.lef]
set site unithd
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tie_cell sky130_fd_sc_hd__conb_1

set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# cells kept out of synthesis and repair
# Clock cells are kept for the tree. Enable flops are left out so that every
# register becomes a plain scan flop (sdfxtp) and not the slower sedfxtp.
set dont_use_patterns {
  sky130_fd_sc_hd__probe_p_*
  sky130_fd_sc_hd__probec_p_*
  sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__clkbuf_*
  sky130_fd_sc_hd__clkinv_*
  sky130_fd_sc_hd__clkinvlp_*
  sky130_fd_sc_hd__clkdlybuf4s*
  sky130_fd_sc_hd__edfxtp_*
  sky130_fd_sc_hd__edfxbp_*
  sky130_fd_sc_hd__sedfxtp_*
  sky130_fd_sc_hd__sedfxbp_*
  sky130_fd_sc_hd__macro_sparecell
}

# synthesis
# ABC target: the 12.8 ns period less 0.40 ns setup uncertainty and 0.6 ns of
# flop overhead, over the 1.05 late derate, with 42% of it left for wires on a
# die about 3.5 mm wide. ABC fills a path up to its target, and the west
# region's buses spend 2 to 3 ns in wires at placement, so 30% was too little.
set clock_period_ns 12.8
set abc_delay_ps [expr {round((($clock_period_ns - 0.40 - 0.6) / 1.05) * 0.58 * 1000)}]
set abc_driver sky130_fd_sc_hd__buf_2
set abc_load_ff 10

# floorplan
# Utilization is cells, taps and macros over the core on the routed database.
# Taps, repair and the tree added 6 points on route-1 (36.9% at the
# floorplan, 42.9% routed), so the outline is sized for 6 points less, with
# scan flops counted already.
set utilization 0.46
set utilization_growth 0.06
set aspect_ratio 2.0
# The outline grows in steps of 100 sites and 10 rows, so that small netlist
# changes leave the die, the pins and the grid's feed points where they are.
set outline_step_x 46.0
set outline_step_y 27.2
set core_margin 10.0
set row_height 2.72
set site_width 0.46
set manufacturing_grid 0.005
set routing_gcell 6.9
set macro_top_offset 0.8
set macro_corridor 95.0
set macro_gap_min 60.0
set macro_halo 8.0
# The front end (capture, lane timers, word queue, merger) holds three
# quarters of the cells, so the west region takes 42% of the core width and
# the east region, with the comparators and the trigger unit, 5%. With 24% and
# 14% the trial global route overflowed by 44,583 in the west and the channel;
# with 42% and 5% by 1,038 (runs/floorplan-trials.rst).
set west_fraction 0.42
set east_fraction 0.05
set signal_layers met1-met4
set clock_layers met3-met4
set pin_layer_vertical_edge met3
set pin_layer_horizontal_edge met2

# wire parasitics for estimates (pF and kohm per um)
# The capacitances are 1.4 times those of a minimum-width wire with its
# neighbours two pitches away, since extraction of a routed trial with all
# seven SRAMs gave 0.16 to 0.20 fF/um on met1 to met4, and the lower figures
# left routed setup 1.3 ns short of the estimate.
set layer_rc {
  met1 {1.809e-04 8.32e-04}
  met2 {1.586e-04 8.32e-04}
  met3 {2.022e-04 1.161e-04}
  met4 {1.824e-04 1.161e-04}
  met5 {2.433e-04 1.21e-05}
}
set via_resistance {mcon 9.3e-3 via 4.5e-3 via2 3.41e-3 via3 3.41e-3 via4 0.38e-3}

# power grid
# Fed only at the west and east ends, a met5 strap pair of 3.2 um every
# 54.4 um drops about 10 mV to the middle of the die at an estimated 150 mW,
# which leaves most of the 2% limit to the lower layers.
set rail_width 0.48
set strap4_width 1.6
set strap4_pitch 54.4
set strap5_width 3.2
set strap5_pitch 54.4

# placement
# Routability-driven placement at a target density of 0.45: on the wider west
# region 0.40 and 0.50 (plain wire-length driven) overflowed the trial global
# route more (runs/floorplan-trials.rst), and 0.35 spread the front end over
# the channel with the 24% west region.
set place_density 0.45
set tie_separation 5.0
set scan_chains_acq 7
set scan_chain_reg 7
set grt_adjustment {met1 0.45 met2 0.35 met3 0.1 met4 0.1}
set grt_iterations 30
