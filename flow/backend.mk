# clock tree, routing, finishing and hand-off views, included by the Makefile

# repair margins of the A stepping
# They are set from the count of B-stepping misses on the routed database
# (endpoints under 60 ps of hold, nets over 0.8 ns of slew). route-1 counted
# 6,302 nets over 0.8 ns and 370 endpoints, against a budget of 2,495: a 20%
# slew margin repairs to 0.96 ns and leaves every net between 0.8 and 0.96 ns
# to the ECO, so the margin is 35% (repair to 0.78 ns). The hold margin of
# 60 ps covers the B stepping's 20 ps of extra uncertainty with room.
HOLD_MARGIN ?= 0.06
SLEW_MARGIN ?= 35
REPAIR := SDT_HOLD_MARGIN=$(HOLD_MARGIN) SDT_SLEW_MARGIN=$(SLEW_MARGIN)

# route effort: antenna repair rounds, setup moves and whether the global
# route's repair runs at all (groute stage), router passes before and after
# the last antenna repair, setup moves and setup margin of the repair on the
# routed wires, and the most rounds of antenna repair and routing after the
# repair rounds, which end as soon as no net breaks the rule (route stage)
# A congested layout's first pass can set them low to reach sign-off sooner.
# Twelve router passes bound the stage's time on a layout whose global route
# is nearly clean; the passes left unused cost nothing.
ROUTE_PASSES ?= 12
ANTENNA_ITERATIONS ?= 5
SETUP_MOVES ?= 3000
GLOBAL_REPAIR ?= 1
ANTENNA_ROUTE_PASSES ?= 12
POST_SETUP_MOVES ?= 300
SETUP_MARGIN ?= 0.1
ANTENNA_CLOSING_ROUNDS ?= 4
GROUTE_EFFORT := SDT_ANTENNA_ITERATIONS=$(ANTENNA_ITERATIONS) SDT_SETUP_MOVES=$(SETUP_MOVES) \
  SDT_GLOBAL_REPAIR=$(GLOBAL_REPAIR)
ROUTE_EFFORT := SDT_ROUTE_PASSES=$(ROUTE_PASSES) SDT_ANTENNA_ITERATIONS=$(ANTENNA_ITERATIONS) \
  SDT_ANTENNA_ROUTE_PASSES=$(ANTENNA_ROUTE_PASSES) SDT_POST_SETUP_MOVES=$(POST_SETUP_MOVES) \
  SDT_SETUP_MARGIN=$(SETUP_MARGIN) SDT_ANTENNA_CLOSING_ROUNDS=$(ANTENNA_CLOSING_ROUNDS)

PLATFORM := $(FLOW_HOME)/platforms/sky130hd
TECH_LEF := $(PLATFORM)/lef/sky130_fd_sc_hd.tlef
CELL_LEF := $(PLATFORM)/lef/sky130_fd_sc_hd_merged.lef
KIT_LYT := $(PLATFORM)/sky130hd.lyt
CELL_GDS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
SRAM_LEFS := $(foreach macro,$(SRAMS),$(VIEWS)/$(macro).lef)
SRAM_GDS := $(foreach macro,$(SRAMS),$(SRAM_KIT)/gds/$(macro).gds)
STREAM_PYTHON ?= $(or $(PYTHON_EXE),python3)

# hand-off corners, each with its extraction rules
CORNERS := ss_100C_1v60:max tt_025C_1v80:nom ff_n40C_1v95:min
CORNER_NAMES := $(foreach corner,$(CORNERS),$(firstword $(subst :, ,$(corner))))
SLOW_CORNER := $(firstword $(CORNER_NAMES))
HANDOFF := $(OUT)/handoff
SIGNOFF_SDC := constraints/sdt_func.sdc constraints/sdt_shift.sdc constraints/sdt_common.sdc

.PHONY: gds route_eco npc-pairs eco-gds

# cell pairs that break npc.2 when they abut, and the padding that parts
# them: a generated file, committed (flow/npc_padding.tcl)
npc-pairs:
	$(STREAM_PYTHON) flow/npc_pairs.py $(CELL_GDS) flow/npc_padding.tcl

cts: place
	@$(STAGE) cts $(OUT) "flow/cts.tcl $(KIT) $(OUT)/placed.odb $(CONSTRAINTS)" \
	  "$(OUT)/cts.odb $(OUT)/reports/cts_clock.txt $(OUT)/reports/cts_timing.txt $(OUT)/reports/cts_hold.txt" \
	  env SDT_SDC=$(FLOW_SDC) $(REPAIR) $(OPENROAD) flow/cts.tcl

groute: cts
	@$(STAGE) groute $(OUT) "flow/groute.tcl $(KIT) $(OUT)/cts.odb $(CONSTRAINTS)" \
	  "$(OUT)/grouted.odb $(OUT)/reports/route_global.txt $(OUT)/reports/route_timing.txt" \
	  env SDT_SDC=$(FLOW_SDC) $(REPAIR) $(GROUTE_EFFORT) $(OPENROAD) flow/groute.tcl

ROUTE_SPEF := $(foreach corner,$(CORNER_NAMES),$(OUT)/routed_$(corner).spef)

route: groute
	@$(STAGE) route $(OUT) "flow/route.tcl flow/port_skew.tcl flow/extract.tcl $(KIT) $(OUT)/grouted.odb $(OUT)/reports/route_global.txt $(CONSTRAINTS)" \
	  "$(OUT)/routed.odb $(ROUTE_SPEF) $(OUT)/reports/routed_timing.txt $(OUT)/reports/route_summary.txt" \
	  env SDT_SDC=$(FLOW_SDC) $(REPAIR) $(ROUTE_EFFORT) $(OPENROAD) flow/route.tcl

# repair on the routed database: hold at all three corners, slew,
# capacitance, setup, npc.2 and antennas, against the route stage's
# extraction, with clock edits (port and useful skew, leaf net cuts) under
# ECO_CLOCK_EDITS=1. It routes every net again along its guide;
# ECO_REROUTE_ALL=0 reroutes only the nets whose pins changed, with those of
# abutting cells and every extended wire (runs/route-eco-4.rst). Off the way
# to finish: on signoff-8 it made setup and hold worse (runs/signoff-8.rst).
ECO_SETUP_MOVES ?= 1000
ECO_REROUTE_ALL ?= 1
ECO_CLOCK_EDITS ?= 0
ECO_EFFORT := SDT_ROUTE_PASSES=$(ROUTE_PASSES) SDT_ECO_SETUP_MOVES=$(ECO_SETUP_MOVES) \
  SDT_ECO_REROUTE_ALL=$(ECO_REROUTE_ALL) SDT_ECO_CLOCK_EDITS=$(ECO_CLOCK_EDITS)

route_eco: route
	@$(STAGE) route_eco $(OUT) "flow/route_eco.tcl flow/port_skew.tcl $(KIT) $(OUT)/routed.odb $(ROUTE_SPEF) $(CONSTRAINTS)" \
	  "$(OUT)/route_eco.odb $(OUT)/reports/route_eco_timing.txt $(OUT)/reports/route_eco_summary.txt" \
	  env SDT_SDC=$(FLOW_SDC) $(REPAIR) $(ECO_EFFORT) $(OPENROAD) flow/route_eco.tcl

finish: route
	@$(STAGE) finish $(OUT) "flow/finish.tcl $(KIT) $(OUT)/routed.odb" \
	  "$(OUT)/final.odb $(OUT)/final.def $(OUT)/final.v $(OUT)/reports/final.png" \
	  $(OPENROAD) flow/finish.tcl

gds: finish
	@$(STAGE) gds $(OUT) "flow/stream_gds.py $(OUT)/final.def $(SRAM_LEFS)" "$(OUT)/final.gds" \
	  $(STREAM_PYTHON) flow/stream_gds.py --kit-lyt $(KIT_LYT) --lyt $(OUT)/$(TOP).lyt \
	  --def $(OUT)/final.def --top $(TOP) --lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) \
	  --gds $(CELL_GDS) $(SRAM_GDS) --out $(OUT)/final.gds

handoff: gds $(addprefix handoff-,$(CORNER_NAMES))
	@mkdir -p $(HANDOFF)
	@cp $(OUT)/final.v $(HANDOFF)/$(TOP).v
	@cp $(OUT)/final.gds $(HANDOFF)/$(TOP).gds
	@mkdir -p $(HANDOFF)/constraints
	@cp $(SIGNOFF_SDC) $(HANDOFF)/constraints/
	@echo "handoff: views in $(HANDOFF)"

handoff-%: finish
	@$(STAGE) handoff_$* $(OUT) "flow/handoff.tcl flow/settings.tcl $(OUT)/final.odb $(SIGNOFF_SDC)" \
	  "$(HANDOFF)/$(TOP)_$*.lib $(HANDOFF)/$(TOP)_$*.spef $(if $(filter $(SLOW_CORNER),$*),$(HANDOFF)/$(TOP).lef)" \
	  env SDT_CORNER=$* SDT_RC=$(lastword $(subst :, ,$(filter $*:%,$(CORNERS)))) SDT_SDC=$(FUNC_SDC) \
	  $(OPENROAD) flow/handoff.tcl

# B stepping
# The ECO of eco/b_stepping.tcl on the A stepping's final database, against
# its own constraints (60 ps of hold uncertainty, 0.8 ns of transition). Slow
# nets are repaired to ECO_SLEW_MARGIN percent under the limit, since the
# routed wires of resized drivers' nets change, and hold to ECO_HOLD_MARGIN
# over the B stepping's uncertainty, and setup by sizes to ECO_SETUP_MARGIN
# ns. The first round routes every net once, later rounds the nets of
# changed cells; the antenna passes follow the last round, and a closing
# round follows them if a net is slow or overloaded or a slack misses, then
# up to two timing steps on extracted wires. The slew margin leaves room for
# the reroute, which pushes some repaired nets back toward the limit.
# ECO_THREADS sets the stage's threads apart from the A stages', whose
# stamps hold THREADS.
B_OUT ?= $(OUT)_b
ECO_SLEW_MARGIN ?= 10
ECO_HOLD_MARGIN ?= 0.02
ECO_SETUP_MARGIN ?= 0.05
ECO_ROUNDS ?= 3
ECO_THREADS ?= $(THREADS)
B_SDC := eco/sdt_b_func.sdc eco/sdt_b_shift.sdc eco/sdt_b_flow.sdc
B_SPEF := $(foreach corner,$(CORNER_NAMES),$(B_OUT)/final_$(corner).spef)

eco: finish
	@$(STAGE) eco_b $(B_OUT) "eco/b_stepping.tcl flow/extract.tcl $(KIT) $(OUT)/final.odb $(ROUTE_SPEF) $(CONSTRAINTS) $(B_SDC)" \
	  "$(B_OUT)/final.odb $(B_OUT)/final.def $(B_OUT)/final.v $(B_SPEF) $(B_OUT)/reports/eco_report.txt" \
	  env SDT_OUT=$(B_OUT) SDT_ECO_START=$(OUT) SDT_SDC=eco/sdt_b_flow.sdc THREADS=$(ECO_THREADS) \
	  SDT_ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) SDT_ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) SDT_ECO_ROUNDS=$(ECO_ROUNDS) \
	  SDT_ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	  openroad -no_init -no_splash -threads $(ECO_THREADS) -exit eco/b_stepping.tcl

eco-gds: eco
	@$(STAGE) eco_gds $(B_OUT) "flow/stream_gds.py $(B_OUT)/final.def $(SRAM_LEFS)" "$(B_OUT)/final.gds" \
	  $(STREAM_PYTHON) flow/stream_gds.py --kit-lyt $(KIT_LYT) --lyt $(B_OUT)/$(TOP).lyt \
	  --def $(B_OUT)/final.def --top $(TOP) --lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) \
	  --gds $(CELL_GDS) $(SRAM_GDS) --out $(B_OUT)/final.gds
