SHELL := /bin/bash

TOP := sdt_top
OUT ?= build/sdt
VIEWS := build/views
THREADS ?= 8
PYTHON ?= python3

ifneq ($(wildcard design.json),)
design = $(shell $(PYTHON) -c 'import json; d = json.load(open("design.json")); print(" ".join($(1) or []))')
RTL ?= $(call design,d["files"])
INCLUDES ?= $(call design,d.get("inc"))
DEFINES ?= $(call design,d.get("defines"))
FLOW_SDC ?= $(call design,d["flow"]["sdc"])
else
RTL ?= $(wildcard rtl/*.sv)
FLOW_SDC ?= constraints/sdt_flow.sdc
endif
FUNC_SDC ?= constraints/sdt_func.sdc

SRAM_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAMS := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_VIEWS := $(foreach macro,$(SRAMS),$(VIEWS)/$(macro).lef $(VIEWS)/$(macro)_TT_1p8V_25C.lib)
SRAM_SOURCES := $(foreach macro,$(SRAMS),$(SRAM_KIT)/lef/$(macro).lef $(SRAM_KIT)/lib/$(macro)_TT_1p8V_25C.lib)

STAGE := flow/stage
OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit
KIT := flow/settings.tcl flow/kit.tcl flow/npc_padding.tcl
CONSTRAINTS := $(wildcard constraints/*.sdc)
export SDT_TOP := $(TOP)
export SDT_OUT := $(OUT)
export SDT_SDC := $(FLOW_SDC)
export THREADS
export QT_QPA_PLATFORM := offscreen

.PHONY: all views synth floorplan pdn gplace trial-route place cts groute route finish handoff eco clean
all: place

views:
	@$(STAGE) views $(VIEWS) "scripts/make_views.py $(SRAM_SOURCES)" "$(SRAM_VIEWS)" \
	  $(PYTHON) scripts/make_views.py --kit $(SRAM_KIT) --out $(VIEWS) $(SRAMS)

synth: views
	@test -n "$(RTL)" || { echo "synth: no RTL (rtl/*.sv or design.json)"; exit 1; }
	@$(STAGE) synth $(OUT) "flow/synth.tcl flow/settings.tcl $(RTL) $(SRAM_VIEWS)" \
	  "$(OUT)/synth.v $(OUT)/reports/synth_stat.txt $(OUT)/reports/synth_units.txt" \
	  env SDT_RTL="$(RTL)" SDT_INCLUDES="$(INCLUDES)" SDT_DEFINES="$(DEFINES)" yosys -c flow/synth.tcl

floorplan: synth
	@$(STAGE) floorplan $(OUT) "flow/floorplan.tcl $(KIT) $(OUT)/synth.v $(SRAM_VIEWS)" \
	  "$(OUT)/floorplan.odb" $(OPENROAD) flow/floorplan.tcl

pdn: floorplan
	@$(STAGE) pdn $(OUT) "flow/pdn.tcl $(KIT) $(OUT)/floorplan.odb" \
	  "$(OUT)/pdn.odb $(OUT)/reports/power_sources.txt" $(OPENROAD) flow/pdn.tcl

PLACE_SPEF := $(OUT)/placed_ss_100C_1v60.spef $(OUT)/placed_ff_n40C_1v95.spef

# Placement and repair work to the flow constraints, which leave the test
# inputs free. The timing report is made in functional mode. Global placement
# with scan stitched and cells legalized, but nothing repaired, is its own
# stage, which CI stops at.
gplace: pdn
	@test -f "$(FLOW_SDC)" -a -f "$(FUNC_SDC)" || { echo "gplace: constraints missing ($(FLOW_SDC) $(FUNC_SDC))"; exit 1; }
	@$(STAGE) gplace $(OUT) "flow/global_place.tcl flow/scan.tcl $(KIT) $(OUT)/pdn.odb $(CONSTRAINTS)" \
	  "$(OUT)/gplaced.odb $(OUT)/reports/scan_chains.txt" \
	  env SDT_SDC=$(FLOW_SDC) $(OPENROAD) flow/global_place.tcl

# A trial global route of the globally placed database, to judge floorplan
# and placement settings before the place stage (not part of the flow).
trial-route: gplace
	@$(STAGE) trial_route $(OUT) "flow/trial_route.tcl $(KIT) $(OUT)/gplaced.odb" \
	  "$(OUT)/reports/trial_route.txt $(OUT)/reports/trial_route.png" $(OPENROAD) flow/trial_route.tcl

place: gplace
	@$(STAGE) place $(OUT) "flow/place.tcl $(KIT) $(OUT)/gplaced.odb $(CONSTRAINTS)" \
	  "$(OUT)/placed.odb $(PLACE_SPEF) $(OUT)/reports/placed.png" \
	  env SDT_SDC=$(FLOW_SDC) $(OPENROAD) flow/place.tcl
	@$(STAGE) place_timing $(OUT) "flow/place_timing.tcl $(KIT) $(OUT)/placed.odb $(PLACE_SPEF) $(CONSTRAINTS)" \
	  "$(OUT)/reports/place_timing.txt" env SDT_SDC=$(FUNC_SDC) $(OPENROAD) flow/place_timing.tcl

ifneq ($(wildcard flow/backend.mk),)
include flow/backend.mk
else
cts groute route finish handoff:
	@echo "$@: not implemented yet" >&2; exit 1
endif

-include flow/checks.mk

clean:
	rm -rf $(OUT) $(VIEWS)
