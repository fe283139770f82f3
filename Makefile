# Sheave-REN build

include flow/config.mk

RUN ?= build/$(DESIGN)
FUNC_SDC := constraints/sheave_ren_common.sdc constraints/sheave_ren_func.sdc
FLOW_SCRIPTS := flow/config.mk flow/setup.tcl flow/settings.tcl

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

VIEWER = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(THREADS) -exit

export DESIGN LANES THREADS PLATFORM_DIR RUN RTL_FILES DONT_USE_CELLS CLOCK_GATE_CELL MAP_REGISTERS

.DELETE_ON_ERROR:
.PHONY: all synth floorplan scan grid place picture check check-case FORCE

all: place picture check

synth: $(RUN)/synth.v
floorplan: $(RUN)/floorplan.odb
scan: $(RUN)/scan.odb
grid: $(RUN)/grid.odb
place: $(RUN)/placed.odb
picture: $(RUN)/reports/placed.png

# A stage reruns when the hash of its inputs changes: its own files and settings and the stage before it.
define stamp
@mkdir -p $(RUN)/logs $(RUN)/reports
@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(notdir $(basename $@)) changed"; fi
endef

# Synthesis
$(RUN)/synth.stamp: FORCE
	$(call stamp,$(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk flow/assign_vt.py,LANES=$(LANES) $(DONT_USE_CELLS) $(CLOCK_GATE_CELL) $(MAP_REGISTERS))

$(RUN)/synth.v: $(RUN)/synth.stamp
	SDC_FILE=constraints/sheave_ren_func.sdc NETLIST=$(RUN)/synth_mapped.v FOLD_LOOP_LIST=$(RUN)/fold_loop.txt REPORT_DIR=$(RUN)/reports \
	  $(SYNTHESIS) > $(RUN)/logs/synth.log 2>&1 || { tail -20 $(RUN)/logs/synth.log; exit 1; }
	@$(SYNTHESIS_SUMMARY) $(RUN)/logs/synth.log
	python3 flow/assign_vt.py $(RUN)/synth_mapped.v $(RUN)/fold_loop.txt $@ $(RUN)/reports/synth_vt.txt

# Layout stages
$(RUN)/floorplan.stamp: $(RUN)/synth.stamp FORCE
	$(call stamp,$< $(FLOW_SCRIPTS) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl,)

$(RUN)/scan.stamp: $(RUN)/floorplan.stamp FORCE
	$(call stamp,$< $(FLOW_SCRIPTS) flow/scan_swap.tcl,)

$(RUN)/grid.stamp: $(RUN)/scan.stamp FORCE
	$(call stamp,$< $(FLOW_SCRIPTS) flow/grid.tcl,)

$(RUN)/placed.stamp: $(RUN)/grid.stamp FORCE
	$(call stamp,$< $(FLOW_SCRIPTS) $(FUNC_SDC) flow/place.tcl,)

$(RUN)/floorplan.odb: $(RUN)/floorplan.stamp | $(RUN)/synth.v
$(RUN)/scan.odb: $(RUN)/scan.stamp | $(RUN)/floorplan.odb
$(RUN)/grid.odb: $(RUN)/grid.stamp | $(RUN)/scan.odb
$(RUN)/placed.odb: $(RUN)/placed.stamp | $(RUN)/grid.odb

$(RUN)/floorplan.odb: STAGE_SCRIPT = flow/floorplan.tcl
$(RUN)/scan.odb: STAGE_SCRIPT = flow/scan_swap.tcl
$(RUN)/grid.odb: STAGE_SCRIPT = flow/grid.tcl
$(RUN)/placed.odb: STAGE_SCRIPT = flow/place.tcl

$(RUN)/%.odb:
	$(LAYOUT) -log $(RUN)/logs/$*.log $(STAGE_SCRIPT) > /dev/null 2>&1 || { tail -30 $(RUN)/logs/$*.log; exit 1; }
	@grep -h "^report:" $(RUN)/logs/$*.log || true

# Scan chains, clock trees and routing, each stage restarting from the one before
MODE_SDC := constraints/sheave_ren_common.sdc constraints/sheave_ren_func.sdc constraints/sheave_ren_shift.sdc
.PHONY: stitch cts global_route route final gds

stitch: $(RUN)/stitched.odb
cts: $(RUN)/cts.odb
global_route: $(RUN)/global_route.odb
route: $(RUN)/routed.odb
final: $(RUN)/final.odb
gds: $(RUN)/final.gds

$(RUN)/stitched.stamp: $(RUN)/placed.stamp FORCE
	$(call stamp,$< $(FLOW_SCRIPTS) $(FUNC_SDC) flow/scan_stitch.tcl,)

$(RUN)/cts.stamp: $(RUN)/stitched.stamp FORCE
	$(call stamp,$< $(FLOW_SCRIPTS) $(MODE_SDC) flow/cts.tcl,)

$(RUN)/global_route.stamp: $(RUN)/cts.stamp FORCE
	$(call stamp,$< $(FLOW_SCRIPTS) $(MODE_SDC) flow/global_route.tcl,)

$(RUN)/routed.stamp: $(RUN)/global_route.stamp FORCE
	$(call stamp,$< $(FLOW_SCRIPTS) $(MODE_SDC) flow/detail_route.tcl,)

$(RUN)/final.stamp: $(RUN)/routed.stamp FORCE
	$(call stamp,$< $(FLOW_SCRIPTS) $(MODE_SDC) flow/final.tcl,)

$(RUN)/stitched.odb: $(RUN)/stitched.stamp | $(RUN)/placed.odb
$(RUN)/cts.odb: $(RUN)/cts.stamp | $(RUN)/stitched.odb
$(RUN)/global_route.odb: $(RUN)/global_route.stamp | $(RUN)/cts.odb
$(RUN)/routed.odb: $(RUN)/routed.stamp | $(RUN)/global_route.odb
$(RUN)/final.odb: $(RUN)/final.stamp | $(RUN)/routed.odb

$(RUN)/stitched.odb: STAGE_SCRIPT = flow/scan_stitch.tcl
$(RUN)/cts.odb: STAGE_SCRIPT = flow/cts.tcl
$(RUN)/global_route.odb: STAGE_SCRIPT = flow/global_route.tcl
$(RUN)/routed.odb: STAGE_SCRIPT = flow/detail_route.tcl
$(RUN)/final.odb: STAGE_SCRIPT = flow/final.tcl

# GDS of the final layout, merged with the kit's cells
$(RUN)/final.gds: $(RUN)/final.odb flow/merge_gds.py
	$(PYTHON_EXE) flow/merge_gds.py $(RUN)/final.def $@ > $(RUN)/logs/gds.log 2>&1 || { tail -20 $(RUN)/logs/gds.log; exit 1; }
	@grep -h "^report:" $(RUN)/logs/gds.log || true

# Sign-off inputs: the SRAMs' Liberty without placeholder power, and the grid's feed points
MACRO_LIBS := $(RUN)/macros/fakeram_32x46.lib $(RUN)/macros/fakeram7_64x28.lib
.PHONY: signoff-inputs power-sources
signoff-inputs: $(MACRO_LIBS) $(RUN)/final.gds

$(RUN)/macros/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib flow/macro_liberty.py
	@mkdir -p $(@D)
	python3 flow/macro_liberty.py $< $@

power-sources: $(RUN)/grid.odb
	cp $(RUN)/power_sources.toml signoff/sheave_ren.power.toml

# Picture of the placed design
$(RUN)/reports/placed.png: $(RUN)/placed.odb flow/picture.tcl
	STAGE=placed $(VIEWER) flow/picture.tcl > $(RUN)/logs/picture.log 2>&1 || { tail -20 $(RUN)/logs/picture.log; exit 1; }

# Floorplan and scan targets of the placed design
check: $(RUN)/placed.odb
	CHECK_DEF=$(RUN)/placed.def CHECK_SYNTH_AREA=$$(awk '/^synthesized_area_um2/ {print $$2}' $(RUN)/reports/floorplan_targets.txt) \
	  $(VIEWER) flow/check_floorplan.tcl 2>&1 | grep -E "^(PASS|FAIL|NOTE|Error)|passed,"

# The same check must fail on a floorplan that breaks the targets, and say where
check-case:
	@if CHECK_DEF=tests/cases/floorplan_bad.def CHECK_SYNTH_AREA=8000 $(VIEWER) flow/check_floorplan.tcl > $(RUN)/logs/check_case.log 2>&1; then \
	  echo "the floorplan check passed a bad floorplan"; exit 1; fi
	@grep -E "^(PASS|FAIL|NOTE)" $(RUN)/logs/check_case.log
	@grep -qE "^[0-9]+ passed, [1-9][0-9]* failed" $(RUN)/logs/check_case.log || { echo "the floorplan check did not run to its end"; exit 1; }
	@echo "the floorplan check failed the bad floorplan, as it must"
