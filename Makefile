# Sheave-REN build

include flow/config.mk

RUN ?= build/$(DESIGN)
FUNC_SDC := constraints/sheave_ren_common.sdc constraints/sheave_ren_func.sdc
FLOW_SCRIPTS := flow/config.mk flow/setup.tcl flow/settings.tcl

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

VIEWER = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(THREADS) -exit

export DESIGN LANES THREADS PLATFORM_DIR RUN RTL_FILES DONT_USE_CELLS CLOCK_GATE_CELL CLOCK_GATE_BITS MAP_REGISTERS

.DELETE_ON_ERROR:
.PHONY: all synth floorplan scan grid place picture check check-case FORCE

all: place picture check

include tools/commands.mk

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
	$(call stamp,$(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/synth_revision.tcl tools/tools.mk flow/inline_revision.py flow/assign_vt.py,LANES=$(LANES) $(DONT_USE_CELLS) $(CLOCK_GATE_CELL) $(CLOCK_GATE_BITS) $(MAP_REGISTERS))

# The block leaves the revision wrapper a black box; the wrapper's own netlist is joined to it
$(RUN)/synth.v: $(RUN)/synth.stamp
	SDC_FILE=constraints/sheave_ren_func.sdc NETLIST=$(RUN)/synth_mapped.v FOLD_LOOP_LIST=$(RUN)/fold_loop.txt REPORT_DIR=$(RUN)/reports \
	  $(SYNTHESIS) > $(RUN)/logs/synth.log 2>&1 || { tail -20 $(RUN)/logs/synth.log; exit 1; }
	@$(SYNTHESIS_SUMMARY) $(RUN)/logs/synth.log
	REVISION_NETLIST=$(RUN)/revision.v $(REVISION_SYNTHESIS) > $(RUN)/logs/synth_revision.log 2>&1 || { tail -20 $(RUN)/logs/synth_revision.log; exit 1; }
	python3 flow/inline_revision.py $(RUN)/synth_mapped.v $(RUN)/revision.v $(RUN)/synth_joined.v
	python3 flow/assign_vt.py $(RUN)/synth_joined.v $(RUN)/fold_loop.txt $@ $(RUN)/reports/synth_vt.txt

# Synthesis of another revision, whose netlist must differ from synth.v only in the flipped bits' tie cells
REVISION_OTHER ?= 1
REVISION_WORK = $(RUN)/revision_$(REVISION_OTHER)
REVISION_COMPARE = python3 scripts/revision_compare.py --base-rtl rtl/ren_revision.sv --other-rtl $(REVISION_WORK)/rtl/ren_revision.sv
.PHONY: revision-compare case-revision_compare
revision-compare: $(RUN)/synth.v
	@mkdir -p $(REVISION_WORK)/rtl
	sed "s/\(parameter logic \[7:0\] REVISION = \)8'd[0-9]*/\18'd$(REVISION_OTHER)/" rtl/ren_revision.sv > $(REVISION_WORK)/rtl/ren_revision.sv
	$(MAKE) --no-print-directory RUN=$(REVISION_WORK)/build \
	  RTL_FILES="$(filter-out rtl/ren_revision.sv,$(RTL_FILES)) $(REVISION_WORK)/rtl/ren_revision.sv" $(REVISION_WORK)/build/synth.v
	@scripts/run_check.sh revision_compare $(REVISION_WORK)/compare.log \
	  $(REVISION_COMPARE) --base $(RUN)/synth.v --other $(REVISION_WORK)/build/synth.v

# The comparison must fail a netlist of the other revision with one gate's inputs swapped
case-revision_compare:
	@[ -f $(REVISION_WORK)/build/synth.v ] || { echo "case-revision_compare: no $(REVISION_WORK)/build/synth.v, run make revision-compare first"; exit 1; }
	@python3 tests/cases/revision_compare_rewired.py $(REVISION_WORK)/build/synth.v $(REVISION_WORK)/rewired.v
	@scripts/run_case.sh revision_compare $(REVISION_WORK)/case.log "differences outside the flipped bits' tie cells" \
	  $(REVISION_COMPARE) --base $(RUN)/synth.v --other $(REVISION_WORK)/rewired.v

# Layout stages
$(RUN)/floorplan.stamp: $(RUN)/synth.stamp FORCE
	$(call stamp,$< $(FLOW_SCRIPTS) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl,)

$(RUN)/scan.stamp: $(RUN)/floorplan.stamp FORCE
	$(call stamp,$< $(FLOW_SCRIPTS) flow/scan_swap.tcl,)

$(RUN)/grid.stamp: $(RUN)/scan.stamp FORCE
	$(call stamp,$< $(FLOW_SCRIPTS) flow/grid.tcl,)

$(RUN)/placed.stamp: $(RUN)/grid.stamp FORCE
	$(call stamp,$< $(FLOW_SCRIPTS) $(FUNC_SDC) flow/place.tcl flow/spares.tcl flow/spare_plan.py flow/regions.tcl flow/overflow_gcells_release_1_2.txt,)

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
.PHONY: stitch cts global_route route eco final gds final-picture

stitch: $(RUN)/stitched.odb
cts: $(RUN)/cts.odb
global_route: $(RUN)/global_route.odb $(RUN)/reports/congestion_regions.txt
route: $(RUN)/routed.odb
eco: $(RUN)/eco.odb
final: $(RUN)/final.odb
gds: $(RUN)/final.gds

$(RUN)/stitched.stamp: $(RUN)/placed.stamp FORCE
	$(call stamp,$< $(FLOW_SCRIPTS) $(FUNC_SDC) flow/scan_stitch.tcl,)

$(RUN)/cts.stamp: $(RUN)/stitched.stamp FORCE
	$(call stamp,$< $(FLOW_SCRIPTS) $(MODE_SDC) flow/cts.tcl flow/scan_restitch.tcl,)

$(RUN)/global_route.stamp: $(RUN)/cts.stamp FORCE
	$(call stamp,$< $(FLOW_SCRIPTS) $(MODE_SDC) flow/global_route.tcl flow/regions.tcl,)

$(RUN)/routed.stamp: $(RUN)/global_route.stamp FORCE
	$(call stamp,$< $(FLOW_SCRIPTS) $(MODE_SDC) flow/detail_route.tcl,)

$(RUN)/eco.stamp: $(RUN)/routed.stamp FORCE
	$(call stamp,$< $(FLOW_SCRIPTS) $(MODE_SDC) flow/eco.tcl,)

$(RUN)/final.stamp: $(RUN)/eco.stamp FORCE
	$(call stamp,$< $(FLOW_SCRIPTS) $(MODE_SDC) flow/final.tcl,)

$(RUN)/stitched.odb: $(RUN)/stitched.stamp | $(RUN)/placed.odb
$(RUN)/cts.odb: $(RUN)/cts.stamp | $(RUN)/stitched.odb
$(RUN)/global_route.odb: $(RUN)/global_route.stamp | $(RUN)/cts.odb
$(RUN)/routed.odb: $(RUN)/routed.stamp | $(RUN)/global_route.odb $(RUN)/reports/congestion_regions.txt
$(RUN)/eco.odb: $(RUN)/eco.stamp | $(RUN)/routed.odb
$(RUN)/final.odb: $(RUN)/final.stamp | $(RUN)/eco.odb

$(RUN)/stitched.odb: STAGE_SCRIPT = flow/scan_stitch.tcl
$(RUN)/cts.odb: STAGE_SCRIPT = flow/cts.tcl
$(RUN)/global_route.odb: STAGE_SCRIPT = flow/global_route.tcl
$(RUN)/routed.odb: STAGE_SCRIPT = flow/detail_route.tcl
$(RUN)/eco.odb: STAGE_SCRIPT = flow/eco.tcl
$(RUN)/final.odb: STAGE_SCRIPT = flow/final.tcl

# Overflow of the global route by region and direction, whose sum must be the router's final figure
.PHONY: congestion-regions
congestion-regions: $(RUN)/reports/congestion_regions.txt
$(RUN)/reports/congestion_regions.txt: $(RUN)/global_route.odb $(RUN)/reports/regions.txt scripts/congestion_regions.py
	python3 scripts/congestion_regions.py --report $(RUN)/reports/congestion.rpt --log $(RUN)/logs/global_route.log \
	  --regions $(RUN)/reports/regions.txt --overflow-line '$(ROUTER_OVERFLOW)' --output $@

# Picture of the overflowing gcells by direction, with the macros and regions, under the run's name
RUN_NAME ?= $(RUN)
.PHONY: congestion-picture
congestion-picture: $(RUN)/reports/congestion.png
$(RUN)/reports/congestion.png: $(RUN)/reports/congestion_regions.txt scripts/congestion_picture.py
	python3 scripts/congestion_picture.py --report $(RUN)/reports/congestion.rpt --regions $(RUN)/reports/regions.txt \
	  --table $< --run $(RUN_NAME) --output $@

# Region boxes of a global route saved before the stage wrote them
$(RUN)/reports/regions.txt: | $(RUN)/global_route.odb
	STAGE=global_route $(LAYOUT) -log $(RUN)/logs/regions.log flow/regions.tcl > /dev/null 2>&1 || { tail -20 $(RUN)/logs/regions.log; exit 1; }
	@grep -h "^report:" $(RUN)/logs/regions.log

# Picture of the final layout
final-picture: $(RUN)/reports/final.png
$(RUN)/reports/final.png: $(RUN)/final.odb flow/picture.tcl
	STAGE=final $(VIEWER) flow/picture.tcl > $(RUN)/logs/final_picture.log 2>&1 || { tail -20 $(RUN)/logs/final_picture.log; exit 1; }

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

# Picture of the placed cells by unit, from the registers' names and the registers that other cells drive
.PHONY: unit-picture
unit-picture: $(RUN)/reports/placement_units.png
$(RUN)/reports/placement_units.png: $(RUN)/placed.odb scripts/unit_picture.py
	python3 scripts/unit_picture.py --def $(RUN)/placed.def $(addprefix --lef ,$(CLASS_LEFS)) --run $(RUN_NAME) \
	  --output $@ --counts $(RUN)/reports/placement_units.txt

# Picture of the spare groups and spare clock buffers over the cells of one stage, by default the placed one
SPARE_PICTURE_DEF ?= $(RUN)/placed.def
.PHONY: spare-picture
spare-picture:
	@[ -f $(SPARE_PICTURE_DEF) ] || { echo "spare-picture: no $(SPARE_PICTURE_DEF), build the layout first"; exit 1; }
	python3 scripts/spare_picture.py --def $(SPARE_PICTURE_DEF) $(addprefix --lef ,$(CLASS_LEFS)) --record $(RUN)/reports/spares.txt \
	  --clock-record $(RUN)/reports/spare_clocks.txt --regions $(RUN)/reports/regions.txt --run $(RUN_NAME) \
	  --output $(RUN)/reports/spares.png

# Floorplan and scan targets of the placed design
check: $(RUN)/placed.odb
	CHECK_DEF=$(RUN)/placed.def CHECK_PLANNED_AREA=$$(awk '/^planned_area_um2/ {print $$2}' $(RUN)/reports/floorplan_targets.txt) \
	  $(VIEWER) flow/check_floorplan.tcl 2>&1 | grep -E "^(PASS|FAIL|NOTE|Error)|passed,"

# The same check must fail on a floorplan that breaks the targets, and say where
check-case:
	@if CHECK_DEF=tests/cases/floorplan_bad.def CHECK_PLANNED_AREA=8000 $(VIEWER) flow/check_floorplan.tcl > $(RUN)/logs/check_case.log 2>&1; then \
	  echo "the floorplan check passed a bad floorplan"; exit 1; fi
	@grep -E "^(PASS|FAIL|NOTE)" $(RUN)/logs/check_case.log
	@grep -qE "^[0-9]+ passed, [1-9][0-9]* failed" $(RUN)/logs/check_case.log || { echo "the floorplan check did not run to its end"; exit 1; }
	@echo "the floorplan check failed the bad floorplan, as it must"

.PHONY: flow-checks flow-checks-case equivalence equivalence-case early

# The last stage built, which the flow checks and the equivalence check judge
LAST_STAGE = $(lastword placed $(foreach stage,stitched cts global_route routed eco final,$(if $(wildcard $(RUN)/$(stage).odb),$(stage))))

# Netlist of a saved stage; the final stage writes its own
$(patsubst %,$(RUN)/%.v,placed stitched cts global_route routed eco): $(RUN)/%.v: $(RUN)/%.odb flow/write_netlist.tcl
	STAGE=$* $(LAYOUT) -log $(RUN)/logs/$*_netlist.log flow/write_netlist.tcl > /dev/null 2>&1 || { tail -20 $(RUN)/logs/$*_netlist.log; exit 1; }
$(RUN)/final.v: $(RUN)/final.odb ;

# Flow checks of the last stage: constraints, clock gates, macros, supplies, routing, overflow and slack, unless pending
flow-checks: private THREADS = 4
flow-checks: $(RUN)/$(LAST_STAGE).odb $(if $(filter global_route routed eco final,$(LAST_STAGE)),$(RUN)/reports/congestion_regions.txt)
	@CHECK_STAGE=$(LAST_STAGE) $(LAYOUT) -log $(RUN)/logs/flow_checks.log flow/check_flow.tcl > /dev/null 2>&1; status=$$?; \
	  grep -E "^(stage:|PASS|FAIL|PENDING|NOTE)|passed," $(RUN)/logs/flow_checks.log; \
	  grep -qE "^[0-9]+ passed, [0-9]+ failed" $(RUN)/logs/flow_checks.log || { tail -20 $(RUN)/logs/flow_checks.log; echo "the flow checks did not run to their end"; exit 1; }; \
	  exit $$status

# The flow checks must fail on a broken copy of the placed design, each item for its own reason, and on
# the global route of release 1.1, which overflowed
flow-checks-case: private THREADS = 4
flow-checks-case: $(RUN)/placed.odb
	@$(LAYOUT) -log $(RUN)/logs/flow_case_break.log tests/cases/flow_bad/break.tcl > /dev/null 2>&1 || { tail -20 $(RUN)/logs/flow_case_break.log; exit 1; }
	@if CHECK_STAGE=placed CHECK_DB=$(RUN)/flow_bad.odb CHECK_SDC_DIR=tests/cases/flow_bad CHECK_PENDING=tests/cases/flow_bad/pending \
	  CHECK_ROUTER_LOG=tools/global_route_overflow.log CHECK_REGION_TABLE=tests/cases/flow_bad/congestion_regions.txt \
	  $(LAYOUT) -log $(RUN)/logs/flow_case.log flow/check_flow.tcl > /dev/null 2>&1; then echo "the flow checks passed a broken design"; exit 1; fi
	@grep -E "^(stage:|FAIL|PENDING)|passed," $(RUN)/logs/flow_case.log
	@grep -qE "^[0-9]+ passed, [1-9][0-9]* failed" $(RUN)/logs/flow_case.log || { echo "the flow checks did not run to their end"; exit 1; }
	@missing=0; while read -r line; do grep -qE "^$$line" $(RUN)/logs/flow_case.log || { echo "missing: $$line"; missing=1; }; done < tests/cases/flow_bad/expected; \
	  grep -q "srcs: net:dsp_credit net:VDD" $(RUN)/reports/flow_bad_drc.rpt || { echo "missing: the short of dsp_credit to VDD in the DRC report"; missing=1; }; \
	  [ $$missing -eq 0 ] || exit 1
	@echo "the flow checks failed the broken design for each of its faults, as they must"

# Equivalence of the last netlist with the RTL
equivalence: $(RUN)/synth.v $(RUN)/$(LAST_STAGE).v
	@$(EQUIVALENCE) $(RUN)/$(LAST_STAGE).v

# The equivalence check must find the inverted dsp_valid of a changed netlist
equivalence-case: $(RUN)/synth.v $(RUN)/placed.v
	@python3 tests/cases/netlist_bad.py $(RUN)/placed.v $(RUN)/netlist_bad.v
	@if $(EQUIVALENCE) $(RUN)/netlist_bad.v equivalence_case > $(RUN)/logs/equivalence_case.log 2>&1; then \
	  cat $(RUN)/logs/equivalence_case.log; echo "the equivalence check passed a changed netlist"; exit 1; fi
	@cat $(RUN)/logs/equivalence_case.log
	@grep -qE "outputs that differ: .*\bdsp_valid\b" $(RUN)/logs/equivalence_case.log || { echo "the equivalence check failed, but not on dsp_valid"; exit 1; }
	@echo "the equivalence check found the inverted dsp_valid, as it must"

# Sign-off's early checks of the placed design, whose best verdict is PARTIAL
early: $(RUN)/placed.odb $(MACRO_LIBS)
	@mkdir -p build/signoff
	signoff run signoff/sheave_ren.toml --early $(RUN)/placed.def -j 4 --out build/signoff/early > $(RUN)/logs/early.log 2>&1; \
	  status=$$?; cat $(RUN)/logs/early.log; \
	  [ $$status -eq 0 ] && tail -1 $(RUN)/logs/early.log | grep -q "^SIGNOFF PARTIAL"

# Port-register skew of clk at SS on one stage, for a trial before a whole sign-off run
# The clock-tree stage is timed on placement estimates, global route on its routes and later stages on extracted wires.
# The extracted wires come from OpenROAD's extraction of the stage's DEF, which is the one sign-off makes. The layout
# tool's own extraction (PORT_SKEW_EXTRACTION=layout) loads the clock nets more and gave about 1 ps more on release 1.1.
PORT_SKEW_STAGE ?= final
PORT_SKEW_EXTRACTION ?= open
PORT_SKEW_REPORT_DIR ?= $(RUN)/reports
PORT_SKEW_WORK ?= $(PORT_SKEW_REPORT_DIR)/port_skew
PORT_SKEW_CASE := $(PORT_SKEW_WORK)/case
PORT_SKEW_EXTRACTED := routed eco final
.PHONY: port-skew port-skew-case

# SPEF of stage $(1) in folder $(2), when the stage is extracted with OpenROAD
port_skew_spef = $(if $(and $(filter $(1),$(PORT_SKEW_EXTRACTED)),$(filter open,$(PORT_SKEW_EXTRACTION))),$(2)/$(1)_SS.spef)

# Extract stage $(1) from its DEF $(2) into folder $(3), when it needs OpenROAD's extraction
define port_skew_extract
$(if $(call port_skew_spef,$(1),$(3)),scripts/run_check.sh port_skew_extract $(3)/$(1)_extract.log \
	  env EXTRACT_DEF=$(2) EXTRACT_SPEF=$(call port_skew_spef,$(1),$(3)) $(OWN_OPENROAD) scripts/port_skew_extract.tcl || exit 1;)
endef

# Measure stage $(1) on database $(2), working in folder $(3) and reporting in folder $(4)
port_skew_env = PORT_SKEW_STAGE=$(1) PORT_SKEW_DB=$(2) PORT_SKEW_SPEF=$(call port_skew_spef,$(1),$(3)) \
  PORT_SKEW_WORK=$(3) PORT_SKEW_REPORT_DIR=$(4)

port-skew: private THREADS = 4
port-skew:
	@$(call port_skew_extract,$(PORT_SKEW_STAGE),$(RUN)/$(PORT_SKEW_STAGE).def,$(PORT_SKEW_WORK)) \
	  scripts/run_check.sh port_skew $(PORT_SKEW_WORK)/port_skew_$(PORT_SKEW_STAGE).log \
	    env $(call port_skew_env,$(PORT_SKEW_STAGE),$(RUN)/$(PORT_SKEW_STAGE).odb,$(PORT_SKEW_WORK),$(PORT_SKEW_REPORT_DIR)) \
	    $(LAYOUT) scripts/port_skew.tcl

# The check must fail the final layout with its earliest port register clocked behind four more buffers
port-skew-case: private THREADS = 4
port-skew-case:
	@mkdir -p $(PORT_SKEW_CASE)
	@echo "port_skew: building the case, log $(PORT_SKEW_CASE)/late_leaf.log"
	@CASE_SOURCE_DB=$(RUN)/final.odb CASE_DB=$(PORT_SKEW_CASE)/final_late.odb \
	  $(LAYOUT) -log $(PORT_SKEW_CASE)/late_leaf.log tests/cases/port_skew_late/late_leaf.tcl > /dev/null 2>&1 || { tail -20 $(PORT_SKEW_CASE)/late_leaf.log; exit 1; }
	@$(call port_skew_extract,final,$(PORT_SKEW_CASE)/final_late.def,$(PORT_SKEW_CASE)) \
	  scripts/run_case.sh port_skew $(PORT_SKEW_CASE)/port_skew.log \
	    "over the limit of [0-9.]+ ps: 1 of [0-9]+ port registers over, farthest u_output.dsp_slot_valid.2.[^ ]* at [+]" \
	    env $(call port_skew_env,final,$(PORT_SKEW_CASE)/final_late.odb,$(PORT_SKEW_CASE),$(PORT_SKEW_CASE)) \
	    $(LAYOUT) scripts/port_skew.tcl

# The project's own checks, each ending in a CHECK line
OWN := build/own
OWN_CHECKS := power_ratio clock_tree_power utilization slvt_share clock_slew scan_shift reset_x gate_idle spare_report register_access \
  reset_reach
OWN_OPENROAD := openroad -no_init -no_splash -threads 1 -exit
OWN_SIMULATOR := tools/own_sim.sh
OWN_CELLS := $(OWN)/cells/kit_cells.v
OWN_MACROS := --macro rtl/macros/fakeram_32x46.sv --macro rtl/macros/fakeram7_64x28.sv
OWN_MODES := --mode func=constraints/sheave_ren_func.sdc --mode shift=constraints/sheave_ren_shift.sdc
.PHONY: signoff own-checks own-cases $(addprefix own-,$(OWN_CHECKS)) $(addprefix case-,$(OWN_CHECKS))

# Read the final layout with extracted parasitics once it exists, else the placed one with estimates
own_final = $(wildcard $(RUN)/final.def)
OWN_DEF = $(or $(own_final),$(RUN)/placed.def)
OWN_SPEF = $(if $(own_final),$(or $(wildcard $(RUN)/final.spef),$(OWN)/final.spef))
OWN_NETLIST = $(if $(own_final),--netlist $(RUN)/final.v)

# SIGNOFF_FLAGS takes --record to write runs/signoff.csv, or --release for the release bars
SIGNOFF_FLAGS ?=
signoff: signoff-inputs
	@status=0; signoff run signoff/sheave_ren.toml -j 4 $(SIGNOFF_FLAGS) || status=1; \
	  $(MAKE) --no-print-directory own-checks || status=1; exit $$status

own-checks:
	@failed=0; for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory own-$$check || failed=$$((failed + 1)); done; \
	  echo "own-checks: $$(($(words $(OWN_CHECKS)) - failed)) passed, $$failed failed"; [ $$failed -eq 0 ]

$(OWN_CELLS): scripts/cell_models.py
	python3 scripts/cell_models.py --platform $(PLATFORM_DIR) --output $@

$(OWN)/final.spef: $(RUN)/final.def scripts/extract.tcl
	@scripts/run_check.sh extract $(OWN)/logs/extract.log env CHECK_DEF=$< CHECK_SPEF=$@ $(OWN_OPENROAD) scripts/extract.tcl

own-power_ratio: $(OWN_CELLS) $(OWN_SPEF)
	@scripts/run_check.sh power_ratio $(OWN)/logs/power_ratio.log python3 scripts/power_ratio.py --def $(OWN_DEF) $(OWN_NETLIST) \
	  $(if $(OWN_SPEF),--spef $(OWN_SPEF)) --sdc constraints/sheave_ren_func.sdc --cells $(OWN_CELLS) $(OWN_MACROS) \
	  --bench tb/bench.f --lanes $(LANES) --simulator $(OWN_SIMULATOR) --openroad "$(OWN_OPENROAD)" --work $(OWN)/power \
	  --keep-activity

# Clock-tree class of the standard-cell power at full load, as make power-classes gives it
# It reads the hand-off parasitics at TT, which make handoff writes again first, and the full-load activity that
# own-power_ratio keeps. The bar is release 1.0's figure, which release 1.2 took as its target.
CLOCK_TREE_LIMIT := 9.455
CLOCK_TREE_POWER = python3 scripts/clock_tree_power.py --limit $(CLOCK_TREE_LIMIT)
own-clock_tree_power: $(MACRO_LIBS)
	@mkdir -p $(OWN)/logs
	@echo "clock_tree_power: hand-off parasitics, log $(OWN)/logs/handoff.log"
	@$(MAKE) --no-print-directory handoff > $(OWN)/logs/handoff.log 2>&1 || \
	  { echo "CHECK clock_tree_power FAIL - make handoff failed, see $(OWN)/logs/handoff.log"; exit 1; }
	@scripts/run_check.sh clock_tree_power $(OWN)/logs/clock_tree_power.log $(CLOCK_TREE_POWER) --def $(RUN)/final.def \
	  --netlist $(RUN)/final.v --spef $(HANDOFF_SPEF) --vcd $(OWN)/power/workload.vcd --sdc constraints/sheave_ren_func.sdc \
	  $(addprefix --lef ,$(CLASS_LEFS)) $(addprefix --macro-liberty ,$(MACRO_LIBS)) --openroad "$(OWN_OPENROAD)" \
	  --work $(OWN)/clock_tree_power

own-utilization:
	@scripts/run_check.sh utilization $(OWN)/logs/utilization.log env CHECK_DEF=$(OWN_DEF) $(OWN_OPENROAD) scripts/utilization.tcl

own-slvt_share:
	@scripts/run_check.sh slvt_share $(OWN)/logs/slvt_share.log env CHECK_DEF=$(OWN_DEF) $(OWN_OPENROAD) scripts/slvt_share.tcl

own-clock_slew: $(OWN_SPEF)
	@scripts/run_check.sh clock_slew $(OWN)/logs/clock_slew.log python3 scripts/clock_slew.py --def $(OWN_DEF) \
	  $(if $(OWN_SPEF),--spef $(OWN_SPEF)) $(OWN_MODES) --limit-sdc constraints/sheave_ren_common.sdc \
	  --openroad "$(OWN_OPENROAD)" --work $(OWN)/clock_slew

own-scan_shift: $(OWN_CELLS)
	@scripts/run_check.sh scan_shift $(OWN)/logs/scan_shift.log python3 scripts/scan_shift.py --netlist $(RUN)/final.v \
	  --chains $(RUN)/chains.txt --cells $(OWN_CELLS) $(OWN_MACROS) --simulator $(OWN_SIMULATOR) --work $(OWN)/scan_shift

own-reset_x: $(OWN_CELLS)
	@scripts/run_check.sh reset_x $(OWN)/logs/reset_x.log python3 scripts/reset_x.py --netlist $(RUN)/synth.v \
	  --cells $(OWN_CELLS) $(OWN_MACROS) --simulator $(OWN_SIMULATOR) --work $(OWN)/reset_x

# Clock gates of the units that pulse while the block is idle, in the bench's idle run on the RTL
GATE_IDLE_ARGS = --design design.json --monitor tb/sheave_ren_gate_monitor.sv --cells $(OWN_CELLS) $(OWN_MACROS) \
  --simulator $(OWN_SIMULATOR)
own-gate_idle: $(OWN_CELLS)
	@scripts/run_check.sh gate_idle $(OWN)/logs/gate_idle.log python3 scripts/gate_idle.py $(GATE_IDLE_ARGS) --work $(OWN)/gate_idle

# reg_ack alone samples the core reset's assertion, so that no acknowledge rises once the core is in reset,
# and one flop cannot split its own decision.
RESET_SAMPLERS := u_regport.u_bridge.reg_ack
RESET_REACH = python3 scripts/reset_reach.py --platform $(PLATFORM_DIR) --constant scan_mode=0 --constant scan_en=0
RESET_REACH_DESIGN = $(RESET_REACH) $(addprefix --macro-liberty ,$(MACRO_LIBS)) --reset rst_n --reset reg_rst_n \
  $(addprefix --sampler ,$(RESET_SAMPLERS))

own-reset_reach: $(MACRO_LIBS)
	@scripts/run_check.sh reset_reach $(OWN)/logs/reset_reach.log $(RESET_REACH_DESIGN) --netlist $(RUN)/final.v \
	  --report $(OWN)/reset_reach.txt

# Flops that a reset's assertion reaches at once and does not clear, in the netlist of one stage
RESET_REACH_STAGE ?= synth
.PHONY: reset-reach
reset-reach: $(MACRO_LIBS)
	@scripts/run_check.sh reset_reach $(RUN)/logs/reset_reach_$(RESET_REACH_STAGE).log $(RESET_REACH_DESIGN) \
	  --netlist $(RUN)/$(RESET_REACH_STAGE).v --report $(RUN)/reports/reset_reach_$(RESET_REACH_STAGE).txt

# Register-port access length in reg_clk cycles on the RTL, each seed with another reg_clk phase
REGISTER_ACCESS_LIMIT ?= 8
REGISTER_ACCESS_ARGS = --cells $(OWN_CELLS) --simulator $(OWN_SIMULATOR) --seeds 16 --accesses 500 --jobs 2
own-register_access register-access: $(OWN_CELLS)
	@scripts/run_check.sh register_access $(OWN)/logs/register_access.log python3 scripts/register_access.py \
	  $(REGISTER_ACCESS_ARGS) --root . --limit $(REGISTER_ACCESS_LIMIT) --work $(OWN)/register_access

# Each own check must fail its bad case in tests/cases, for the right reason
own-cases:
	@failed=0; for check in $(OWN_CHECKS) ir_report cell_classes; do $(MAKE) --no-print-directory case-$$check || failed=$$((failed + 1)); done; \
	  echo "own-cases: $$(($(words $(OWN_CHECKS)) + 2 - failed)) passed, $$failed failed"; [ $$failed -eq 0 ]

case-power_ratio:
	@scripts/run_case.sh power_ratio $(OWN)/cases/power_ratio.log "idle/full over 15%" \
	  python3 scripts/power_ratio.py --reports tests/cases/power_ratio_ungated

case-utilization:
	@scripts/run_case.sh utilization $(OWN)/cases/utilization.log "over 57%, the freeze figure of 56% and 1 point" \
	  env CHECK_DEF=tests/cases/utilization_dense.def $(OWN_OPENROAD) scripts/utilization.tcl

case-slvt_share:
	@scripts/run_case.sh slvt_share $(OWN)/cases/slvt_share.log "over 25%" \
	  env CHECK_DEF=tests/cases/slvt_heavy.def $(OWN_OPENROAD) scripts/slvt_share.tcl

case-clock_slew:
	@scripts/run_case.sh clock_slew $(OWN)/cases/clock_slew.log "over 100 ps at SS" \
	  python3 scripts/clock_slew.py --def tests/cases/clock_slew_weak_driver.def --mode case=tests/cases/clock_slew_weak_driver.sdc \
	  --limit-sdc tests/cases/clock_slew_weak_driver.sdc --openroad "$(OWN_OPENROAD)" --work $(OWN)/cases/clock_slew

case-scan_shift: $(OWN_CELLS)
	@scripts/run_case.sh scan_shift $(OWN)/cases/scan_shift.log "chain 0 flops out of order" \
	  python3 scripts/scan_shift.py --netlist tests/cases/scan_shift_swapped.v --chains tests/cases/scan_shift_swapped.txt \
	  --cells $(OWN_CELLS) --simulator $(OWN_SIMULATOR) --work $(OWN)/cases/scan_shift

case-reset_x: $(OWN_CELLS)
	@scripts/run_case.sh reset_x $(OWN)/cases/reset_x.log "unknown after both resets acted" \
	  python3 scripts/reset_x.py --netlist tests/cases/reset_x_unreset_error.sv --cells $(OWN_CELLS) \
	  --simulator $(OWN_SIMULATOR) --work $(OWN)/cases/reset_x

# The check must fail the class table of the layout of commit 3e712f8
case-clock_tree_power:
	@scripts/run_case.sh clock_tree_power $(OWN)/cases/clock_tree_power.log "clock_tree 9\.726 mW over 9\.455 mW" \
	  $(CLOCK_TREE_POWER) --classes tests/cases/clock_tree_power_over.csv

# The check must fail a synchroniser whose output enables two unreset flops, and a sampler entry that no reset reaches
case-reset_reach:
	@failed=0; \
	scripts/run_case.sh reset_reach $(OWN)/cases/reset_reach_split.log "- rst_n reaches 2 uncleared flops in 1 register and 0 macro pins$$" \
	  $(RESET_REACH) --netlist tests/cases/reset_reach_split.v --reset rst_n || failed=$$((failed + 1)); \
	scripts/run_case.sh reset_reach $(OWN)/cases/reset_reach_stale.log "- allowed sampler u_bridge\.reg_ack is not reached by any reset$$" \
	  $(RESET_REACH) --netlist tests/cases/reset_reach_stale.v --reset rst_n --sampler u_bridge.reg_ack || failed=$$((failed + 1)); \
	[ $$failed -eq 0 ]

# Every access takes at least four reg_clk cycles, so a limit of three must fail
case-register_access: $(OWN_CELLS)
	@scripts/run_case.sh register_access $(OWN)/cases/register_access.log "over 3 reg_clk cycles" \
	  python3 scripts/register_access.py $(REGISTER_ACCESS_ARGS) --root . --limit 3 --work $(OWN)/cases/register_access

# Each of sign-off's surviving mutants 1, 95 and 99 holds one free-list group's clock open, and with it the free count's
GATE_IDLE_MUTANTS := 1:17 95:6 99:23
case-gate_idle: $(OWN_CELLS)
	@failed=0; for mutant in $(GATE_IDLE_MUTANTS); do number=$${mutant%:*}; group=$${mutant#*:}; \
	  scripts/run_case.sh gate_idle $(OWN)/cases/gate_idle_mutant_$$number.log \
	    "pulsed while idle: u_freelist\.g_group\[$$group\]\.state_clock \([0-9]+\), u_freelist\.count_clock \([0-9]+\)$$" \
	    python3 scripts/gate_idle.py $(GATE_IDLE_ARGS) --patch tests/cases/gate_idle_mutant_$$number.patch \
	    --work $(OWN)/cases/gate_idle_mutant_$$number || failed=$$((failed + 1)); \
	done; [ $$failed -eq 0 ]

# Spare groups and revision field of one stage: synth reads the synthesized netlist, a layout stage its DEF
# against the spare record. The spare clock buffers' record counts from the clock-tree stage on.
SPARE_STAGE ?= final
SPARE_REPORT = python3 scripts/spare_report.py $(addprefix --lef ,$(CLASS_LEFS)) --revision-rtl rtl/ren_revision.sv
spare_layout = --def $(1) --stage $(2) --record $(3) --clock-record $(RUN)/reports/spare_clocks.txt --regions $(RUN)/reports/regions.txt
spare_inputs = $(if $(filter synth,$(1)),--netlist $(RUN)/synth.v,$(call spare_layout,$(RUN)/$(1).def,$(1),$(RUN)/reports/spares.txt))
.PHONY: spare-report
spare-report:
	@scripts/run_check.sh spare_report $(RUN)/logs/spare_report_$(SPARE_STAGE).log $(SPARE_REPORT) \
	  $(call spare_inputs,$(SPARE_STAGE)) --output $(RUN)/reports/spare_report_$(SPARE_STAGE).txt

own-spare_report:
	@scripts/run_check.sh spare_report $(OWN)/logs/spare_report.log $(SPARE_REPORT) $(call spare_inputs,final) \
	  --output $(RUN)/reports/spare_report_final.txt

# The report must fail the placed layout without the east region's groups, with a spare input off its tie net and
# with a spare moved, and the synthesized netlist without the TIEHI cell of revision bit 3
SPARE_CASE := $(OWN)/cases/spare_report
case-spare_report: tests/cases/spare_report_layout.py tests/cases/spare_report_no_tiehi.py
	@mkdir -p $(SPARE_CASE)
	@python3 tests/cases/spare_report_layout.py --def $(RUN)/placed.def --record $(RUN)/reports/spares.txt --region east \
	  --output $(SPARE_CASE)
	@python3 tests/cases/spare_report_no_tiehi.py $(RUN)/synth.v $(SPARE_CASE)/no_tiehi.v
	@failed=0; \
	scripts/run_case.sh spare_report $(SPARE_CASE)/stripped_region.log "region east holds [0-9]+ logic cells and no group" \
	  $(SPARE_REPORT) $(call spare_layout,$(SPARE_CASE)/stripped_region.def,placed,$(SPARE_CASE)/stripped_region_spares.txt) \
	  --output $(SPARE_CASE)/stripped_region.txt || failed=$$((failed + 1)); \
	scripts/run_case.sh spare_report $(SPARE_CASE)/floating_input.log "spare_[0-9]+_nand2 lost its tie: input B is floating" \
	  $(SPARE_REPORT) $(call spare_layout,$(SPARE_CASE)/floating_input.def,placed,$(RUN)/reports/spares.txt) \
	  --output $(SPARE_CASE)/floating_input.txt || failed=$$((failed + 1)); \
	scripts/run_case.sh spare_report $(SPARE_CASE)/moved_spare.log "spare_[0-9]+_flop moved from \([0-9.]+, [0-9.]+\) to" \
	  $(SPARE_REPORT) $(call spare_layout,$(SPARE_CASE)/moved_spare.def,placed,$(RUN)/reports/spares.txt) \
	  --output $(SPARE_CASE)/moved_spare.txt || failed=$$((failed + 1)); \
	scripts/run_case.sh spare_report $(SPARE_CASE)/no_tiehi.log "revision bit 3: u_regport\.u_block\.u_revision\.g_bit\[3\]\.u_high missing" \
	  $(SPARE_REPORT) --netlist $(SPARE_CASE)/no_tiehi.v --output $(SPARE_CASE)/no_tiehi.txt || failed=$$((failed + 1)); \
	[ $$failed -eq 0 ]

# Hand-off views for chip integration: GDS, abstract, timing models, netlist, parasitics and constraints
# The timing models come from the functional constraints without set_driving_cell, kept in model_sdc.
# The hand-off constraints hold the port delays as figures, one session for each mode and corner.
HANDOFF := $(RUN)/handoff
HANDOFF_MODEL_SDC := $(HANDOFF)/model_sdc
HANDOFF_MODES := func shift
.PHONY: handoff readme-picture
handoff: $(RUN)/final.odb $(RUN)/final.gds flow/handoff.tcl flow/handoff_sdc.tcl
	@rm -f $(HANDOFF)/*.sdc
	@mkdir -p $(HANDOFF_MODEL_SDC)
	sed '/set_driving_cell/d' constraints/sheave_ren_common.sdc > $(HANDOFF_MODEL_SDC)/sheave_ren_common.sdc
	cp constraints/sheave_ren_func.sdc $(HANDOFF_MODEL_SDC)/sheave_ren_func.sdc
	for corner in SS TT FF; do \
	  CORNER=$$corner HANDOFF_DIR=$(HANDOFF) HANDOFF_MODEL_SDC=$(HANDOFF_MODEL_SDC)/sheave_ren_func.sdc \
	    $(LAYOUT) -log $(HANDOFF)/$$corner.log flow/handoff.tcl > /dev/null 2>&1 || { tail -20 $(HANDOFF)/$$corner.log; exit 1; }; \
	  grep -h "^report:" $(HANDOFF)/$$corner.log; \
	done
	for corner in SS TT FF; do for mode in $(HANDOFF_MODES); do \
	  CORNER=$$corner MODE=$$mode HANDOFF_DIR=$(HANDOFF) \
	    $(LAYOUT) -log $(HANDOFF)/sdc_$${mode}_$$corner.log flow/handoff_sdc.tcl > /dev/null 2>&1 || { tail -20 $(HANDOFF)/sdc_$${mode}_$$corner.log; exit 1; }; \
	  grep -h "^report: handoff_sdc_$$mode " $(HANDOFF)/sdc_$${mode}_$$corner.log; \
	done; done
	cp $(RUN)/final.gds $(HANDOFF)/sheave_ren.gds
	cp $(RUN)/chains.txt $(HANDOFF)/sheave_ren_chains.txt
	@ls $(HANDOFF)

# Timing models against flat timing of the final layout, and the clock arrival at each corner
# Each corner's flat session and model session run alone, with the constraints that the models were written from.
HANDOFF_COMPARE := $(HANDOFF)/compare
COMPARE_CORNERS := SS FF
COMPARE_ENV = COMPARE_SDC=$(HANDOFF_MODEL_SDC)/sheave_ren_func.sdc COMPARE_WORK=$(HANDOFF_COMPARE)
.PHONY: handoff-compare case-handoff_compare
handoff-compare: scripts/handoff_compare.tcl scripts/handoff_sdc.tcl
	@[ -f $(HANDOFF)/sheave_ren_SS.lib ] && [ -f $(HANDOFF)/sheave_ren_func_SS.sdc ] || { echo "handoff-compare: no views in $(HANDOFF), run make handoff first"; exit 1; }
	@rm -rf $(HANDOFF_COMPARE)
	@for corner in SS TT FF; do \
	  scripts/run_check.sh handoff_compare $(HANDOFF_COMPARE)/flat_$$corner.log env $(COMPARE_ENV) COMPARE_VIEW=flat COMPARE_CORNER=$$corner \
	    COMPARE_DB=$(RUN)/final.odb COMPARE_SPEF=$(HANDOFF)/sheave_ren_$$corner.spef $(LAYOUT) scripts/handoff_compare.tcl || exit 1; \
	done
	@for corner in $(COMPARE_CORNERS); do \
	  scripts/run_check.sh handoff_compare $(HANDOFF_COMPARE)/model_$$corner.log env $(COMPARE_ENV) COMPARE_VIEW=model COMPARE_CORNER=$$corner \
	    COMPARE_LIBERTY=$(HANDOFF)/sheave_ren_$$corner.lib COMPARE_NETLIST=$(HANDOFF)/sheave_ren.v \
	    COMPARE_FLAT=$(HANDOFF_COMPARE)/flat_$$corner.txt $(LAYOUT) scripts/handoff_compare.tcl || exit 1; \
	done
	@for corner in SS TT FF; do for mode in $(HANDOFF_MODES); do \
	  scripts/run_check.sh handoff_sdc $(HANDOFF_COMPARE)/sdc_project_$${mode}_$$corner.log env $(SDC_ENV) SDC_VIEW=project \
	    SDC_MODE=$$mode SDC_CORNER=$$corner SDC_FILE=constraints/sheave_ren_$$mode.sdc \
	    SDC_ROWS=$(HANDOFF_COMPARE)/sdc_project_$${mode}_$$corner.txt SDC_SPEF=$(HANDOFF)/sheave_ren_$$corner.spef \
	    $(LAYOUT) scripts/handoff_sdc.tcl || exit 1; \
	  scripts/run_check.sh handoff_sdc $(HANDOFF_COMPARE)/sdc_handoff_$${mode}_$$corner.log env $(SDC_ENV) SDC_VIEW=handoff \
	    SDC_MODE=$$mode SDC_CORNER=$$corner SDC_FILE=$(HANDOFF)/sheave_ren_$${mode}_$$corner.sdc \
	    SDC_ROWS=$(HANDOFF_COMPARE)/sdc_handoff_$${mode}_$$corner.txt SDC_SPEF=$(HANDOFF)/sheave_ren_$$corner.spef \
	    SDC_PROJECT_ROWS=$(HANDOFF_COMPARE)/sdc_project_$${mode}_$$corner.txt $(LAYOUT) scripts/handoff_sdc.tcl || exit 1; \
	done; done
	@$(MAKE) --no-print-directory case-handoff_sdc
	@echo "handoff-compare: tables in $(HANDOFF_COMPARE)/table_*.txt, clocks in $(HANDOFF_COMPARE)/clocks_*.txt"

# The hand-off SDC check must fail a copy that sources sign-off's helper
SDC_ENV = SDC_DB=$(RUN)/final.odb
.PHONY: case-handoff_sdc
case-handoff_sdc: tests/cases/handoff_sdc_sourcing.py
	@[ -f $(HANDOFF_COMPARE)/sdc_project_func_SS.txt ] || { echo "case-handoff_sdc: no project rows, run make handoff-compare first"; exit 1; }
	@mkdir -p $(HANDOFF)/cases
	@python3 tests/cases/handoff_sdc_sourcing.py $(HANDOFF)/sheave_ren_func_SS.sdc $(HANDOFF)/cases/handoff_sdc_sourcing.sdc
	@scripts/run_case.sh handoff_sdc $(HANDOFF)/cases/handoff_sdc.log "sources /opt/signoff/sdc.tcl" \
	  env $(SDC_ENV) SDC_VIEW=handoff SDC_MODE=func SDC_CORNER=SS SDC_FILE=$(HANDOFF)/cases/handoff_sdc_sourcing.sdc \
	  SDC_ROWS=$(HANDOFF)/cases/handoff_sdc_rows.txt SDC_SPEF=$(HANDOFF)/sheave_ren_SS.spef \
	  SDC_PROJECT_ROWS=$(HANDOFF_COMPARE)/sdc_project_func_SS.txt $(LAYOUT) scripts/handoff_sdc.tcl

# The comparison must fail a model whose decode inputs have no setup arcs
case-handoff_compare: tests/cases/handoff_compare_bad.py
	@[ -f $(HANDOFF_COMPARE)/flat_SS.txt ] || { echo "case-handoff_compare: no $(HANDOFF_COMPARE)/flat_SS.txt, run make handoff-compare first"; exit 1; }
	@mkdir -p $(HANDOFF)/cases
	@python3 tests/cases/handoff_compare_bad.py $(HANDOFF)/sheave_ren_SS.lib $(HANDOFF)/cases/handoff_compare_bad.lib
	@scripts/run_case.sh handoff_compare $(HANDOFF)/cases/handoff_compare.log "no Liberty value for decode setup" \
	  env $(COMPARE_ENV) COMPARE_WORK=$(HANDOFF)/cases COMPARE_VIEW=model COMPARE_CORNER=SS COMPARE_LIBERTY=$(HANDOFF)/cases/handoff_compare_bad.lib \
	  COMPARE_NETLIST=$(HANDOFF)/sheave_ren.v COMPARE_FLAT=$(HANDOFF_COMPARE)/flat_SS.txt $(LAYOUT) scripts/handoff_compare.tcl

# Power and IR-drop reports at idle, half and full load, for chip integration
# They read the layout with the hand-off parasitics at TT, so make handoff runs first.
HANDOFF_POWER := $(HANDOFF)/power
HANDOFF_SPEF := $(HANDOFF)/sheave_ren_TT.spef
HANDOFF_CELLS := $(HANDOFF_POWER)/work/cells/kit_cells.v
POWER_LOADS := idle half workload
IR_WORK := $(HANDOFF_POWER)/work

# Simulate the bench's loads on the final netlist and keep each load's VCD in folder $(1), for target $(2)
define handoff_activity
python3 scripts/power_ratio.py --def $(RUN)/final.def --netlist $(RUN)/final.v --spef $(HANDOFF_SPEF) --sdc constraints/sheave_ren_func.sdc \
	  --cells $(HANDOFF_CELLS) $(OWN_MACROS) --bench tb/bench.f --lanes $(LANES) --simulator $(OWN_SIMULATOR) \
	  --openroad "$(OWN_OPENROAD)" --work $(1) --keep-activity > $(1).log 2>&1 || true
	@for load in $(POWER_LOADS); do \
	  grep -q "^power_ratio: $$load: power report in" $(1).log || \
	    { echo "$(2): the $$load run gave no activity, see $(1).log"; exit 1; }; done
endef
.PHONY: handoff-power case-ir_report
$(HANDOFF_CELLS): scripts/cell_models.py
	python3 scripts/cell_models.py --platform $(PLATFORM_DIR) --output $@

handoff-power: $(HANDOFF_CELLS) $(MACRO_LIBS) signoff/sheave_ren.power.toml scripts/ir_report.tcl
	@[ -f $(HANDOFF_SPEF) ] || { echo "handoff-power: no $(HANDOFF_SPEF), run make handoff first"; exit 1; }
	@mkdir -p $(HANDOFF_POWER) $(IR_WORK)
	@rm -f $(HANDOFF_POWER)/*_figures.txt $(HANDOFF_POWER)/summary.txt
	@echo "handoff-power: simulating the loads, log $(IR_WORK)/activity.log"
	@$(call handoff_activity,$(IR_WORK)/activity,handoff-power)
	@for load in $(POWER_LOADS); do \
	  scripts/run_check.sh ir_report $(IR_WORK)/$$load.log env IR_RUN=$$load IR_DEF=$(RUN)/final.def IR_SPEF=$(HANDOFF_SPEF) \
	    IR_SDC=constraints/sheave_ren_func.sdc IR_VCD=$(IR_WORK)/activity/$$load.vcd IR_SOURCES=signoff/sheave_ren.power.toml \
	    IR_SCOPE=power_trace_top/bench/dut IR_REPORTS=$(HANDOFF_POWER) IR_WORK=$(IR_WORK) $(OWN_OPENROAD) scripts/ir_report.tcl || exit 1; \
	done
	@scripts/run_check.sh ir_report $(IR_WORK)/summary.log env IR_RUN=summary IR_LOADS="$(POWER_LOADS)" IR_REPORTS=$(HANDOFF_POWER) \
	  $(OWN_OPENROAD) scripts/ir_report.tcl
	@echo "handoff-power: the loads' VCDs stay in $(IR_WORK)/activity for make power-classes"

# Cells by class of the synthesized and final netlists, for power and area recovery, and the nets that repair buffered
# The classes leave taps and macros aside, as sign-off's count of placed cells does.
CLASSES ?= $(RUN)/classes
CLASS_LEFS := $(addprefix $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef fakeram_32x46.lef fakeram7_64x28.lef)
CELL_CLASSES = python3 scripts/cell_classes.py $(addprefix --lef ,$(CLASS_LEFS))
.PHONY: cell-classes case-cell_classes power-classes
cell-classes:
	@mkdir -p $(CLASSES)
	@for stage in synth final; do \
	  [ -f $(RUN)/$$stage.v ] || { echo "cell-classes: no $(RUN)/$$stage.v, build the layout first"; exit 1; }; \
	  $(CELL_CLASSES) $(RUN)/$$stage.v --csv $(CLASSES)/$$stage.csv --json $(CLASSES)/$$stage.json \
	    --instances $(CLASSES)/$${stage}_instances.csv | tee $(CLASSES)/$$stage.txt || exit 1; \
	done
	@python3 scripts/repair_roots.py $(RUN)/final.v --def $(RUN)/final.def $(addprefix --lef ,$(CLASS_LEFS)) \
	  --stages $(foreach stage,placed stitched cts global_route routed eco,$(stage)=$(RUN)/$(stage).def) | tee $(CLASSES)/repair_roots.txt

# The classes must fail a netlist line that they cannot read, a cell that no LEF defines, a spare of a type that
# placement does not make and a cell in the revision field that is no tie
CELL_CLASS_CASES := operator:"unparsed line: assign ready_next" hierarchy:"ren_clock_gate, which no LEF defines" \
  spare:"spare_000_nand3 is named as a spare" revision:"g_bit\[0\]\.u_buffer of the revision field is of BUFx2_ASAP7_75t_R, not a tie"
case-cell_classes:
	@failed=0; for entry in $(CELL_CLASS_CASES); do name=$${entry%%:*}; reason=$${entry#*:}; \
	  scripts/run_case.sh cell_classes $(OWN)/cases/cell_classes_$$name.log "$$reason" \
	    $(CELL_CLASSES) tests/cases/cell_classes_$$name.v || failed=$$((failed + 1)); \
	done; [ $$failed -eq 0 ]

# Standard-cell power by cell class at each load, on the final layout with the hand-off parasitics at TT
# It reads the VCDs that make handoff-power keeps in CLASS_ACTIVITY, and simulates the loads there when one is missing.
POWER_CLASSES ?= $(HANDOFF_POWER)/classes
CLASS_ACTIVITY ?= $(IR_WORK)/activity
power-classes: $(HANDOFF_CELLS) $(MACRO_LIBS) scripts/power_classes.tcl scripts/cell_classes.py
	@[ -f $(HANDOFF_SPEF) ] || { echo "power-classes: no $(HANDOFF_SPEF), run make handoff first"; exit 1; }
	@mkdir -p $(POWER_CLASSES) $(CLASS_ACTIVITY)
	@$(CELL_CLASSES) $(RUN)/final.v --instances $(POWER_CLASSES)/instances.csv > $(POWER_CLASSES)/cell_classes.log \
	  || { tail -1 $(POWER_CLASSES)/cell_classes.log; exit 1; }
	@if ls $(addprefix $(CLASS_ACTIVITY)/,$(addsuffix .vcd,$(POWER_LOADS))) > /dev/null 2>&1; then \
	  echo "power-classes: reading the loads' VCDs in $(CLASS_ACTIVITY)"; \
	else echo "power-classes: simulating the loads, log $(CLASS_ACTIVITY).log"; fi
	@ls $(addprefix $(CLASS_ACTIVITY)/,$(addsuffix .vcd,$(POWER_LOADS))) > /dev/null 2>&1 || \
	  $(call handoff_activity,$(CLASS_ACTIVITY),power-classes)
	@echo "power-classes: one session for each load, logs in $(POWER_CLASSES)"
	@for load in $(POWER_LOADS); do \
	  scripts/run_check.sh power_classes $(POWER_CLASSES)/$$load.log env CLASS_RUN=$$load CLASS_INSTANCES=$(POWER_CLASSES)/instances.csv \
	    CLASS_DEF=$(RUN)/final.def CLASS_SPEF=$(HANDOFF_SPEF) CLASS_SDC=constraints/sheave_ren_func.sdc CLASS_MACRO_LIBS="$(MACRO_LIBS)" \
	    CLASS_VCD=$(CLASS_ACTIVITY)/$$load.vcd CLASS_SCOPE=power_trace_top/bench/dut CLASS_REPORTS=$(POWER_CLASSES) \
	    $(OWN_OPENROAD) scripts/power_classes.tcl > $(POWER_CLASSES)/$$load.verdict & \
	done; failed=0; for load in $(POWER_LOADS); do wait -n || failed=1; done; \
	  cat $(addprefix $(POWER_CLASSES)/,$(addsuffix .verdict,$(POWER_LOADS))); [ $$failed -eq 0 ]
	@scripts/run_check.sh power_classes $(POWER_CLASSES)/summary.log env CLASS_RUN=summary CLASS_LOADS="$(POWER_LOADS)" \
	  CLASS_REPORTS=$(POWER_CLASSES) $(OWN_OPENROAD) scripts/power_classes.tcl
	@cat $(POWER_CLASSES)/summary.txt

# The IR report must fail a feed-point list without VSS
case-ir_report:
	@scripts/run_case.sh ir_report $(OWN)/cases/ir_report.log "no feed points for VSS" \
	  env IR_RUN=case IR_SOURCES=tests/cases/ir_report_no_vss.power.toml IR_REPORTS=$(OWN)/cases/ir_report \
	  IR_WORK=$(OWN)/cases/ir_report $(OWN_OPENROAD) scripts/ir_report.tcl

# Static IR drop estimate of a stage at full load, for trial layouts before detailed routing
# The standard cells draw IR_CELL_POWER_MW at a uniform activity and each SRAM its specified power.
IR_STAGE ?= global_route
IR_CELL_POWER_MW ?= 46.3
IR_REPORT_DIR ?= $(RUN)/reports
IR_ESTIMATE_ENV = IR_STAGE=$(IR_STAGE) IR_DB=$(RUN)/$(IR_STAGE).odb IR_LIMITS=signoff/sheave_ren.limits.toml \
  IR_CELL_POWER_MW=$(IR_CELL_POWER_MW)
.PHONY: ir-estimate ir-estimate-case
ir-estimate: private THREADS = 4
ir-estimate: scripts/ir_estimate.tcl scripts/supply_grid.tcl
	@scripts/run_check.sh ir_estimate $(IR_REPORT_DIR)/ir_estimate_$(IR_STAGE).log env $(IR_ESTIMATE_ENV) \
	  IR_SOURCES=$(RUN)/power_sources.toml IR_REPORT_DIR=$(IR_REPORT_DIR) $(LAYOUT) scripts/ir_estimate.tcl

# The estimate must fail a grid fed only from the south-west bump of each net
ir-estimate-case: private THREADS = 4
ir-estimate-case: scripts/ir_estimate.tcl scripts/supply_grid.tcl
	@scripts/run_case.sh ir_estimate $(IR_REPORT_DIR)/cases/ir_estimate.log "over the 2\.4% limit: VDD at \(.*\), VSS at \(.*\)$$" \
	  env $(IR_ESTIMATE_ENV) IR_SOURCES=tests/cases/ir_estimate_corner_bumps.power.toml IR_REPORT_DIR=$(IR_REPORT_DIR)/cases \
	  $(LAYOUT) scripts/ir_estimate.tcl

# Wire delay of the routed signal nets at SS, and the cost of a spare gate that a metal-only ECO wires into a path
# The session extracts the layout with OpenROAD's extraction and the kit's rules, as the port skew does.
# WIRE_DELAY_SPEF takes parasitics of the same DEF extracted before, which saves the extraction.
WIRE_DELAY_DEF ?= $(RUN)/final.def
WIRE_DELAY_SPEF ?=
WIRE_DELAY_REPORT_DIR ?= $(RUN)/reports
WIRE_DELAY_WORK ?= $(WIRE_DELAY_REPORT_DIR)/wire_delay
WIRE_DELAY_OPENROAD = openroad -no_init -no_splash -threads $(THREADS) -exit
.PHONY: wire-delay wire-delay-case
wire-delay: private THREADS = 4
wire-delay: scripts/wire_delay.tcl
	@scripts/run_check.sh wire_delay $(WIRE_DELAY_WORK)/wire_delay.log env WIRE_DELAY_DEF=$(WIRE_DELAY_DEF) \
	  WIRE_DELAY_SPEF=$(WIRE_DELAY_SPEF) WIRE_DELAY_REPORT=$(WIRE_DELAY_REPORT_DIR)/wire_delay.txt WIRE_DELAY_WORK=$(WIRE_DELAY_WORK) \
	  $(WIRE_DELAY_OPENROAD) scripts/wire_delay.tcl
	@cat $(WIRE_DELAY_REPORT_DIR)/wire_delay.txt

# The measurement must fail a layout without routes
wire-delay-case: private THREADS = 4
wire-delay-case: scripts/wire_delay.tcl
	@scripts/run_case.sh wire_delay $(WIRE_DELAY_WORK)/cases/wire_delay.log "no routed signal net in tests/cases/floorplan_bad.def" \
	  env WIRE_DELAY_DEF=tests/cases/floorplan_bad.def WIRE_DELAY_REPORT=$(WIRE_DELAY_WORK)/cases/wire_delay.txt \
	  WIRE_DELAY_WORK=$(WIRE_DELAY_WORK)/cases $(WIRE_DELAY_OPENROAD) scripts/wire_delay.tcl

# Small picture of the final layout for the README
readme-picture: $(RUN)/reports/final.png
	convert $< -resize 440x -colors 64 doc/images/final.png
