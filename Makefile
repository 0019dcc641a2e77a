# Chalcedony-TCE: synthesis and physical flow of the tce macro
# The tools behind each step are named in tools/tools.mk.

BUILD ?= build/flow
THREADS ?= 8
# Core clock period of the functional mode, in ps; a speed grade sets its own
CLK_PERIOD_PS ?= 673.4
DESIGN_JSON ?= design.json
RTL_FILES ?= $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
SDC_FUNC ?= constraints/tce_func.sdc
SDC_SHIFT ?= constraints/tce_shift.sdc
SDC_func = $(SDC_FUNC)
SDC_shift = $(SDC_SHIFT)
# Synthesis reads the RTL's own constraints, without the names of a layout change's spare cells
SYNTH_SDC ?= $(SDC_FUNC)
SDC_ALL := $(filter-out constraints/tce_stall%,$(wildcard constraints/*.sdc))

# Liberty of one corner (SS, TT or FF), LVT and SLVT, the RAMs' typical views last
LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
liberty_at = $(foreach vt,LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_*.lib.gz)) \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
	$(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeregfile_128x64.lib
LIBERTY := $(call liberty_at,SS)
export FLOW_LIBERTY := $(LIBERTY)
export FLOW_LIBERTY_SLOW := $(LIBERTY)
export FLOW_LIBERTY_TYPICAL := $(call liberty_at,TT)
export FLOW_LIBERTY_FAST := $(call liberty_at,FF)

# Settings of every layout stage; a speed grade adds its own, which come last
FLOW_GRADE_SETTINGS ?=
export FLOW_GRADE_SETTINGS
FLOW_CONFIG = flow/setup.tcl flow/settings.tcl $(FLOW_GRADE_SETTINGS)

include tools/tools.mk
include tools/checks.mk
include eco/frame_stats/frame_stats.mk
include eco/spares/spares.mk
include eco/stall/stall.mk
include eco/stall/masks.mk
include eco/stall/bench_bad.mk
include eco/stall/mutants.mk
include grade/fast/fast.mk
include grade/std/std.mk
include crossing/crossing.mk

PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_init -exit

.PHONY: all ci ci-flow model-check synth synth-units floorplan pdn scan global-place stitch place clock-tree route eco views flow \
	picture routed-picture check-floorplan check-floorplan-bad check-pitch-bad check-clock check-clock-bad check-reports \
	check-reports-bad equiv equiv-routed early signoff clean FORCE
.DELETE_ON_ERROR:

all: flow

# A stage is redone when the content of its inputs changes, not their dates. Its stamp holds their
# sums and is rewritten only when these differ, so make sees a new date only then.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Run a layout stage: $(1) script, $(2) stage folder, $(3) input database, $(4) corners if not SS alone
define layout_stage
	FLOW_STAGE_DIR=$(2) FLOW_STAGE_IN=$(3) FLOW_NETLIST=$(BUILD)/synth/tce.v FLOW_SDC=$(SDC_FUNC) FLOW_CORNERS="$(4)" \
	    $(LAYOUT) $(1) > $(2)/log.txt 2>&1 || { tail -20 $(2)/log.txt; exit 1; }
endef

# Synthesis
synth: $(BUILD)/synth/tce.v

# A build of the spare cells takes release 1.1's netlist instead (eco/spares/spares.mk).
ifndef SPARES_START
$(BUILD)/synth/inputs.sum: $(RTL_FILES) $(SDC_ALL) tools/synth.tcl FORCE
	$(stamp)

$(BUILD)/synth/tce.v: $(BUILD)/synth/inputs.sum
	rm -rf $(BUILD)/synth/stages
	$(SYNTHESIZE) $(BUILD)/synth $(SYNTH_SDC) $(THREADS) $(RTL_FILES) > $(BUILD)/synth/log.txt 2>&1 \
	    || { tail -20 $(BUILD)/synth/log.txt; exit 1; }
	grep -E 'cells|registers|area' $(BUILD)/synth/results.txt
endif

# Cell count of each unit, from a second build that keeps the modules; for the report only
synth-units: $(BUILD)/synth_units/cells_by_module.txt

$(BUILD)/synth_units/cells_by_module.txt: $(BUILD)/synth/inputs.sum
	mkdir -p $(@D)
	SYNTH_BY_UNIT=1 $(SYNTHESIZE) $(BUILD)/synth_units $(SDC_FUNC) $(THREADS) $(RTL_FILES) \
	    > $(BUILD)/synth_units/log.txt 2>&1 || { tail -20 $(BUILD)/synth_units/log.txt; exit 1; }

# Floorplan: outline, macros, pins and taps
floorplan: $(BUILD)/floorplan/floorplan.odb

$(BUILD)/floorplan/inputs.sum: $(BUILD)/synth/tce.v flow/floorplan.tcl flow/spare_room.tcl $(FLOW_CONFIG) FORCE
	$(stamp)

$(BUILD)/floorplan/floorplan.odb: $(BUILD)/floorplan/inputs.sum
	$(call layout_stage,flow/floorplan.tcl,$(@D),)

# Power grid
pdn: $(BUILD)/pdn/pdn.odb

$(BUILD)/pdn/inputs.sum: $(BUILD)/floorplan/floorplan.odb flow/pdn.tcl $(FLOW_CONFIG) FORCE
	$(stamp)

$(BUILD)/pdn/pdn.odb: $(BUILD)/pdn/inputs.sum
	$(call layout_stage,flow/pdn.tcl,$(@D),$(BUILD)/floorplan/floorplan.odb)

# Scan flops in place of plain ones
scan: $(BUILD)/scan/scan.odb

$(BUILD)/scan/inputs.sum: $(BUILD)/pdn/pdn.odb flow/scan_swap.tcl $(FLOW_CONFIG) $(SDC_ALL) FORCE
	$(stamp)

$(BUILD)/scan/scan.odb: $(BUILD)/scan/inputs.sum
	$(call layout_stage,flow/scan_swap.tcl,$(@D),$(BUILD)/pdn/pdn.odb)

# Global placement
global-place: $(BUILD)/global_place/global_place.odb

$(BUILD)/global_place/inputs.sum: $(BUILD)/scan/scan.odb flow/global_place.tcl $(FLOW_CONFIG) $(SDC_ALL) FORCE
	$(stamp)

$(BUILD)/global_place/global_place.odb: $(BUILD)/global_place/inputs.sum
	$(call layout_stage,flow/global_place.tcl,$(@D),$(BUILD)/scan/scan.odb)

# Scan chains, stitched by location
stitch: $(BUILD)/stitch/stitch.odb

$(BUILD)/stitch/inputs.sum: $(BUILD)/global_place/global_place.odb flow/scan_stitch.tcl $(FLOW_CONFIG) FORCE
	$(stamp)

$(BUILD)/stitch/stitch.odb: $(BUILD)/stitch/inputs.sum
	$(call layout_stage,flow/scan_stitch.tcl,$(@D),$(BUILD)/global_place/global_place.odb)

# Detailed placement with timing repair
place: $(BUILD)/place/placed.def

$(BUILD)/place/inputs.sum: $(BUILD)/stitch/stitch.odb flow/place.tcl $(FLOW_CONFIG) $(SDC_ALL) $(wildcard tools/hooks/*.tcl) flow/ports.tcl FORCE
	$(stamp)

$(BUILD)/place/placed.def: $(BUILD)/place/inputs.sum
	$(call layout_stage,flow/place.tcl,$(@D),$(BUILD)/stitch/stitch.odb)
	cat $(@D)/setup_slack.rpt $(@D)/setup_tns.rpt $(@D)/hold_slack.rpt

# Clock tree and timing repair at SS and FF
clock-tree: $(BUILD)/clock_tree/clock_tree.odb

$(BUILD)/clock_tree/inputs.sum: $(BUILD)/place/placed.def flow/clock_tree.tcl flow/scan_reorder.tcl flow/clock_report.tcl flow/useful_skew.tcl $(FLOW_CONFIG) $(SDC_ALL) $(wildcard tools/hooks/*.tcl) flow/ports.tcl FORCE
	$(stamp)

$(BUILD)/clock_tree/clock_tree.odb: $(BUILD)/clock_tree/inputs.sum
	$(call layout_stage,flow/clock_tree.tcl,$(@D),$(BUILD)/place/place.odb,slow fast)
	cat $(@D)/setup_slack.rpt $(@D)/setup_tns.rpt $(@D)/hold_slack.rpt

# Routing, antennas and fill
route: $(BUILD)/route/routed.def

$(BUILD)/route/inputs.sum: $(BUILD)/clock_tree/clock_tree.odb flow/route.tcl flow/route_report.tcl $(FLOW_CONFIG) $(SDC_ALL) $(wildcard tools/hooks/*.tcl) flow/ports.tcl flow/reroute.tcl FORCE
	$(stamp)

$(BUILD)/route/routed.def: $(BUILD)/route/inputs.sum
	$(call layout_stage,flow/route.tcl,$(@D),$(BUILD)/clock_tree/clock_tree.odb,slow fast)
	cat $(@D)/summary.txt

# ECO on the routed database. A build of the frame statistics or of the spare cells takes its own
# stage instead, on the final database of the build that RELEASE_BUILD, SPARES_START or STALL_START names.
eco: $(BUILD)/eco/final.def

ifeq ($(RELEASE_BUILD)$(SPARES_START)$(STALL_START),)
$(BUILD)/eco/inputs.sum: $(BUILD)/route/routed.def flow/eco.tcl flow/route_report.tcl $(FLOW_CONFIG) $(SDC_ALL) $(wildcard tools/hooks/*.tcl) flow/ports.tcl flow/reroute.tcl flow/vt_recovery.tcl flow/spare_room.tcl flow/held_ports.tcl FORCE
	$(stamp)

$(BUILD)/eco/final.def: $(BUILD)/eco/inputs.sum
	$(call layout_stage,flow/eco.tcl,$(@D),$(BUILD)/route/route.odb,slow fast)
	cat $(@D)/summary.txt
endif

# Hand-off views: GDS, LEF, Liberty at three corners, netlist, SPEF and SDC
VIEWS := $(BUILD)/views
PLATFORM := $(FLOW_HOME)/platforms/asap7
CELL_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM)/lef/fakeram_256x64.lef $(PLATFORM)/lef/fakeregfile_128x64.lef
CELL_GDS := $(PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds
view_corner = $(if $(filter ss,$(1)),slow,$(if $(filter ff,$(1)),fast,typical))

views: $(VIEWS)/tce.gds $(VIEWS)/tce.lef $(VIEWS)/tce_ss.lib $(VIEWS)/tce_tt.lib $(VIEWS)/tce_ff.lib \
	$(VIEWS)/tce_shift_ss.lib $(VIEWS)/tce_shift_tt.lib $(VIEWS)/tce_shift_ff.lib \
	$(VIEWS)/tce.v $(VIEWS)/tce.spef

# The RAMs have no layout in the kit and stay empty cells of their name.
$(VIEWS)/tce.gds: $(BUILD)/eco/final.def flow/gds.py
	mkdir -p $(@D)
	klayout -zz -r flow/gds.py -rd def=$< -rd out=$@ -rd lyt=$(PLATFORM)/KLayout/asap7.lyt \
	    -rd lefs="$(CELL_LEFS)" -rd gds="$(CELL_GDS)" -rd empty="fake.*" > $(VIEWS)/gds.log 2>&1 \
	    || { tail -20 $(VIEWS)/gds.log; exit 1; }
	tail -1 $(VIEWS)/gds.log

# The router's LEF writer takes every library it holds, never one alone, so OpenROAD writes the
# abstract from the final DEF and redraws its obstructions on a copy of the macro in a library of
# its own.
$(VIEWS)/tce.lef: $(BUILD)/eco/final.def flow/abstract.tcl flow/setup.tcl
	mkdir -p $(@D)
	FLOW_STAGE_IN=$< FLOW_VIEW=$@ openroad -no_init -threads $(THREADS) -exit flow/abstract.tcl > $(VIEWS)/lef.log 2>&1 \
	    || { tail -20 $(VIEWS)/lef.log; exit 1; }
	grep '^abstract:' $(VIEWS)/lef.log

# The views' constraints leave out the boundary drivers, whose delay would count in every arc.
$(VIEWS)/sdc/inputs.sum: $(SDC_ALL) FORCE
	$(stamp)

$(VIEWS)/sdc/tce_func.sdc: $(VIEWS)/sdc/inputs.sum
	for file in $(SDC_ALL); do grep -v set_driving_cell $$file > $(@D)/$$(basename $$file); done

$(VIEWS)/tce_%.lib: $(BUILD)/eco/final.def $(VIEWS)/sdc/tce_func.sdc flow/timing_model.tcl flow/setup.tcl $(wildcard tools/hooks/*.tcl)
	FLOW_STAGE_IN=$(BUILD)/eco/final.odb FLOW_SDC=$(VIEWS)/sdc/$(notdir $(SDC_FUNC)) FLOW_SPEF=$(BUILD)/eco/final.spef \
	    FLOW_CORNERS=$(call view_corner,$*) FLOW_VIEW=$@ $(LAYOUT) flow/timing_model.tcl > $(VIEWS)/lib_$*.log 2>&1 \
	    || { tail -20 $(VIEWS)/lib_$*.log; exit 1; }

# Shift mode: the scan ports' arcs at the shift clock, for the parent's test constraints
$(VIEWS)/tce_shift_%.lib: $(BUILD)/eco/final.def $(VIEWS)/sdc/tce_func.sdc flow/timing_model.tcl flow/setup.tcl $(wildcard tools/hooks/*.tcl)
	FLOW_STAGE_IN=$(BUILD)/eco/final.odb FLOW_SDC=$(VIEWS)/sdc/$(notdir $(SDC_SHIFT)) FLOW_SPEF=$(BUILD)/eco/final.spef \
	    FLOW_CORNERS=$(call view_corner,$*) FLOW_VIEW=$@ $(LAYOUT) flow/timing_model.tcl > $(VIEWS)/lib_shift_$*.log 2>&1 \
	    || { tail -20 $(VIEWS)/lib_shift_$*.log; exit 1; }

$(VIEWS)/tce.v $(VIEWS)/tce.spef: $(VIEWS)/tce.%: $(BUILD)/eco/final.def
	mkdir -p $(@D)
	cp $(BUILD)/eco/final.$* $@

# Scan chain listing of the layout: the clock tree stage's, or the frame statistics ECO's
views: $(VIEWS)/scan_chains.txt

$(VIEWS)/scan_chains.txt: $(SCAN_CHAINS)
	mkdir -p $(@D)
	cp $< $@

# Hand-off SDC of each mode and corner: the flow's constraints with every port budget as a number
HANDOFF_MODES := func shift
HANDOFF_CORNERS := ss tt ff
HANDOFF_SDC := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(VIEWS)/tce_$(mode)_$(corner).sdc))
kit_corner = $(if $(filter ss,$(1)),SS,$(if $(filter ff,$(1)),FF,TT))

views: $(HANDOFF_SDC)

# $(1) mode; the corner is the stem, and the Liberty view of the mode and corner the third prerequisite
define handoff_sdc
	python3 flow/handoff_sdc.py --mode $(1) --corner $* --sdc $(SDC_$(1)) \
	    --libs "$(call liberty_at,$(call kit_corner,$*))" --netlist $(VIEWS)/tce.v --spef $(VIEWS)/tce.spef \
	    --view $(word 3,$^) --out $@ --work $(VIEWS)/handoff/$(1)_$*
endef

$(VIEWS)/tce_func_%.sdc: $(VIEWS)/tce.v $(VIEWS)/tce.spef $(VIEWS)/tce_%.lib $(SDC_ALL) flow/handoff_sdc.py
	$(call handoff_sdc,func)

$(VIEWS)/tce_shift_%.sdc: $(VIEWS)/tce.v $(VIEWS)/tce.spef $(VIEWS)/tce_shift_%.lib $(SDC_ALL) flow/handoff_sdc.py
	$(call handoff_sdc,shift)

# The hand-off SDC in a fresh timer session with the views alone: kit cells, netlist and SPEF.
# Each port's slack must equal the one under the flow's own constraints.
.PHONY: check-handoff-sdc check-handoff-sdc-bad check-lef check-lef-bad
HANDOFF_CLOCKS_func = --clock clk=$(CLK_PERIOD_PS) --clock apb_pclk=5000.0
HANDOFF_CLOCKS_shift := --clock clk=5000.0 --clock apb_pclk=5000.0

# $(1) SDC, $(2) mode, $(3) corner, $(4) output folder
define handoff_load
python3 scripts/check_handoff_sdc.py --sdc $(1) --libs "$(call liberty_at,$(call kit_corner,$(3)))" \
    --netlist $(VIEWS)/tce.v --spef $(VIEWS)/tce.spef $(HANDOFF_CLOCKS_$(2)) \
    --block-slacks $(VIEWS)/handoff/$(2)_$(3)/block_slacks.tsv --pending signoff/pending \
    --key check-handoff-sdc:$(2)_$(3) --out $(4)
endef

check-handoff-sdc: $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),check-handoff-sdc-$(mode)_$(corner)))

# One mode and corner, such as check-handoff-sdc-func_ss
check-handoff-sdc-%: $(VIEWS)/tce_%.sdc
	@$(call handoff_load,$<,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(CHECKS)/handoff_sdc/$*)

# Bad inputs: the functional SS file without the create_clock of apb_pclk, and without the input
# budget of pix_tvalid. The check must fail on each, for that reason.
HANDOFF_BAD := $(CHECKS)/handoff_sdc_bad

check-handoff-sdc-bad: $(VIEWS)/tce_func_ss.sdc
	rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)
	python3 tests/cases/handoff_sdc_bad.py $< $(HANDOFF_BAD)
	@for case in no_clock no_budget; do \
	    { $(call handoff_load,$(HANDOFF_BAD)/$$case.sdc,func,ss,$(HANDOFF_BAD)/$$case); echo $$? > $(HANDOFF_BAD)/$$case.status; } \
	        > $(HANDOFF_BAD)/$$case.log 2>&1 & \
	done; wait; cat $(HANDOFF_BAD)/no_clock.log $(HANDOFF_BAD)/no_budget.log; \
	if [ "$$(cat $(HANDOFF_BAD)/no_clock.status)" = 1 ] && grep -q '^FAIL clocks .*apb_pclk missing' $(HANDOFF_BAD)/no_clock.log \
	    && [ "$$(cat $(HANDOFF_BAD)/no_budget.status)" = 1 ] && grep -q '^FAIL port budgets .*pix_tvalid' $(HANDOFF_BAD)/no_budget.log; \
	then echo "check-handoff-sdc-bad: the missing clock and the missing budget fail, as they must"; \
	else echo "check-handoff-sdc-bad: the check did not fail on both bad inputs for their faults"; exit 1; fi

# Every path from the reset ports ends at a max delay or a clocked check: each mode's constraints on
# the synthesized netlist, and each hand-off SDC on the views' netlist. Release 1.0's constraints
# leave rst_n into u_core_running_sync unbounded in functional mode, so these run on the grades.
.PHONY: check-reset-bounds check-reset-bounds-handoff check-reset-bounds-bad
RESET_BOUNDS = python3 scripts/check_reset_bounds.py

check-reset-bounds: $(BUILD)/synth/tce.v $(SDC_ALL)
	@$(RESET_BOUNDS) --netlist $< --libs "$(LIBERTY)" --sdc $(SDC_FUNC) --sdc $(SDC_SHIFT) --out $(CHECKS)/reset_bounds

# One run a corner, with that corner's cells and the files of both modes
check-reset-bounds-handoff: $(VIEWS)/tce.v $(HANDOFF_SDC)
	@status=0; $(foreach corner,$(HANDOFF_CORNERS),$(RESET_BOUNDS) --netlist $< \
	    --libs "$(call liberty_at,$(call kit_corner,$(corner)))" $(foreach mode,$(HANDOFF_MODES),--sdc $(VIEWS)/tce_$(mode)_$(corner).sdc) \
	    --out $(CHECKS)/reset_bounds_handoff/$(corner); code=$$?; [ $$code -le $$status ] || status=$$code;) exit $$status

# Bad input: release 1.0's netlist under its own constraints, where the check must fail at rst_n into
# the first stage of u_core_running_sync in functional mode, and there alone.
RESET_BOUNDS_BAD := $(CHECKS)/reset_bounds_bad

check-reset-bounds-bad: $(RELEASE_FLOW)/synth/tce.v
	rm -rf $(RESET_BOUNDS_BAD) && mkdir -p $(RESET_BOUNDS_BAD)
	@$(RESET_BOUNDS) --netlist $< --libs "$(LIBERTY)" --sdc constraints/tce_func.sdc --sdc constraints/tce_shift.sdc \
	    --out $(RESET_BOUNDS_BAD) > $(RESET_BOUNDS_BAD)/check.log; status=$$?; cat $(RESET_BOUNDS_BAD)/check.log; \
	if [ $$status -eq 1 ] && grep -q '^FAIL tce_func rst_n u_regs\.u_core_running_sync\.first_stage\S*/D (data): ' $(RESET_BOUNDS_BAD)/check.log \
	    && [ $$(grep -c '^FAIL ' $(RESET_BOUNDS_BAD)/check.log) -eq 1 ]; \
	then echo "check-reset-bounds-bad: rst_n into u_core_running_sync fails in functional mode, as it must"; \
	else echo "check-reset-bounds-bad: the check ended with $$status on the release's unbounded reset path"; exit 1; fi

# The ten worst setup paths at SS by unit, as a parent's timer sees them with the hand-off views.
# The list fails when one of them misses setup.
.PHONY: worst-paths worst-paths-bad
WORST_PATHS_RUN = python3 scripts/worst_paths.py --libs "$(call liberty_at,SS)" --netlist $(VIEWS)/tce.v \
    --spef $(VIEWS)/tce.spef --count 10

WORST_PATHS_AGAINST ?=

worst-paths: $(VIEWS)/tce_func_ss.sdc
	@$(WORST_PATHS_RUN) --sdc $< $(if $(WORST_PATHS_AGAINST),--against $(WORST_PATHS_AGAINST)) --out $(CHECKS)/worst_paths

# Bad input: the same file with the clock 20 ps shorter, which the worst paths cannot meet.
WORST_BAD := $(CHECKS)/worst_paths_bad
WORST_BAD_PERIOD_PS = $(shell python3 -c 'print("%.1f" % ($(CLK_PERIOD_PS) - 20))')

worst-paths-bad: $(VIEWS)/tce_func_ss.sdc
	rm -rf $(WORST_BAD) && mkdir -p $(WORST_BAD)
	sed 's/^create_clock -name clk -period $(CLK_PERIOD_PS)000 /create_clock -name clk -period $(WORST_BAD_PERIOD_PS)000 /' $< > $(WORST_BAD)/short_clock.sdc
	grep -q 'period $(WORST_BAD_PERIOD_PS)000' $(WORST_BAD)/short_clock.sdc
	@$(WORST_PATHS_RUN) --sdc $(WORST_BAD)/short_clock.sdc --out $(WORST_BAD) > $(WORST_BAD)/check.log; status=$$?; \
	cat $(WORST_BAD)/check.log; \
	if [ $$status -eq 1 ] && grep -q '^worst_paths: FAIL' $(WORST_BAD)/check.log; \
	then echo "worst-paths-bad: the shortened clock fails, as it must"; \
	else echo "worst-paths-bad: the list ended with $$status on a clock it cannot meet"; exit 1; fi

FLOW_TARGETS ?= eco picture routed-picture check-floorplan check-clock
flow: $(FLOW_TARGETS)

# Layout pictures, cut to 16 colours to keep them near 100 kB
picture: $(BUILD)/place/placed.png
routed-picture: $(BUILD)/eco/routed.png

$(BUILD)/place/placed.png: $(BUILD)/place/placed.def
$(BUILD)/eco/routed.png: $(BUILD)/eco/final.def

$(BUILD)/place/placed.png $(BUILD)/eco/routed.png: flow/picture.tcl
	FLOW_DEF=$(filter %.def,$^) FLOW_PICTURE=$(@D)/picture_full.png $(PICTURE) flow/picture.tcl > $(@D)/picture.log 2>&1 \
	    || { tail -20 $(@D)/picture.log; exit 1; }
	convert $(@D)/picture_full.png -colors 16 $@

# Floorplan and scan targets on the placed design
FLOORPLAN_DEF ?= $(BUILD)/place/placed.def

check-floorplan: $(FLOORPLAN_DEF)
	python3 scripts/check_floorplan.py $< flow/settings.tcl

# The same check on a placed design that breaks it, which must fail: exit code 1, not 0 and not 2
check-floorplan-bad:
	@python3 scripts/check_floorplan.py tests/cases/floorplan_bad.def flow/settings.tcl; status=$$?; \
	if [ $$status -eq 1 ]; then echo "check-floorplan-bad: the check failed, as it must"; \
	else echo "check-floorplan-bad: the check ended with $$status on a design that breaks the floorplan"; exit 1; fi

# The LEF abstract against the same floorplan: size, pin sides and layers, supply pins, obstructions
check-lef: $(VIEWS)/tce.lef $(BUILD)/synth/tce.v
	python3 scripts/check_floorplan.py --lef $< $(BUILD)/synth/tce.v flow/settings.tcl

# A copy of the abstract with six faults, each of which the check must find
LEF_BAD := $(CHECKS)/lef_bad

check-lef-bad: $(VIEWS)/tce.lef $(BUILD)/synth/tce.v
	rm -rf $(LEF_BAD) && mkdir -p $(LEF_BAD)
	python3 tests/cases/lef_bad.py $< $(LEF_BAD)/tce.lef
	@python3 scripts/check_floorplan.py --lef $(LEF_BAD)/tce.lef $(BUILD)/synth/tce.v flow/settings.tcl > $(LEF_BAD)/check.log; \
	status=$$?; cat $(LEF_BAD)/check.log; \
	if [ $$status -eq 1 ] && [ $$(grep -cE '^FAIL abstract (size|ports|pins west|supply pins|obstructions|pin access) ' $(LEF_BAD)/check.log) -eq 6 ]; \
	then echo "check-lef-bad: the six faults fail, as they must"; \
	else echo "check-lef-bad: the check ended with $$status on the bad abstract"; exit 1; fi

# Bad pitches for the targets check: the instances abutted, a channel one mesh pitch too narrow, and
# a pitch half a mesh pitch off the supply mesh. Each must fail on exactly its own rules.
PITCH_BAD := $(CHECKS)/pitch_bad

check-pitch-bad: $(TARGETS_DEF) $(TARGETS_LEF) $(BUILD)/synth/tce.v
	rm -rf $(PITCH_BAD) && mkdir -p $(PITCH_BAD)
	python3 tests/cases/pitch_bad.py flow/settings.tcl $(TARGETS_LEF) $(PITCH_BAD)
	@for case in abutted narrow offgrid; do \
	    python3 scripts/check_targets.py $(TARGETS_DEF) $(TARGETS_LEF) $(BUILD)/synth/tce.v $(PITCH_BAD)/$$case.tcl \
	        $(TARGETS_TECH_LEF) > $(PITCH_BAD)/$$case.log; status=$$?; grep '^FAIL' $(PITCH_BAD)/$$case.log; \
	    grep '^FAIL' $(PITCH_BAD)/$$case.log | cut -c6-31 | sed 's/ *$$//' > $(PITCH_BAD)/$$case.failed; \
	    if [ $$status -eq 1 ] && cmp -s $(PITCH_BAD)/$$case.failed $(PITCH_BAD)/$$case.expected; \
	    then echo "check-pitch-bad: $$case fails on its own rules, as it must"; \
	    else echo "check-pitch-bad: $$case ended with $$status, failing other rules than $(PITCH_BAD)/$$case.expected"; exit 1; fi; \
	done

# Insertion, skew and port registers of the built tree at SS
CLOCK_ARRIVALS ?= $(BUILD)/clock_tree/clock_arrivals.tsv
$(BUILD)/clock_tree/clock_arrivals.tsv: $(BUILD)/clock_tree/clock_tree.odb ;

check-clock: $(CLOCK_ARRIVALS)
	python3 scripts/check_clock.py $< $(CLK_PERIOD_PS)

# A tree that misses every limit, which the check must fail
check-clock-bad:
	@python3 scripts/check_clock.py tests/cases/clock_arrivals_bad.tsv; status=$$?; \
	if [ $$status -eq 1 ]; then echo "check-clock-bad: the check failed, as it must"; \
	else echo "check-clock-bad: the check ended with $$status on a tree that misses its limits"; exit 1; fi

# The routed flow's reports against the pending list: constraints, macros, supplies, routes, slack
check-reports: $(BUILD)/eco/final.def
	python3 flow/check_reports.py --name $(SIGNOFF_NAME) signoff/pending $(BUILD)/eco $(wildcard $(BUILD)/*/log.txt)

# Reports with negative slack, router violations, an unrouted net, an unconstrained endpoint and a
# constraint that matches nothing, none of them pending, which the check must fail
check-reports-bad:
	@python3 flow/check_reports.py tests/cases/reports_bad/pending tests/cases/reports_bad tests/cases/reports_bad/log.txt; \
	status=$$?; if [ $$status -eq 1 ]; then echo "check-reports-bad: the check failed, as it must"; \
	else echo "check-reports-bad: the check ended with $$status on reports that break it"; exit 1; fi

# Spare cells of the final layout, against the stage's listing and the plan's clusters. Without a
# listing the layout must hold no spares at all, as in releases 1.0 and 1.1.
.PHONY: check-spares check-spares-load-bad check-spares-xor-bad check-spares-channel-bad
SPARE_DEF ?= $(BUILD)/eco/final.def
SPARE_LISTING ?=
SPARE_CLUSTERS ?=
SPARE_PLAN ?= eco/spares/plan.py
SPARE_CHECK = python3 scripts/check_spares.py --clusters $(SPARE_CLUSTERS) --plan $(SPARE_PLAN)

check-spares: $(SPARE_DEF)
	@python3 scripts/check_spares.py --def $< --spares $(or $(SPARE_LISTING),none) \
	    $(if $(SPARE_LISTING),--clusters $(SPARE_CLUSTERS) --plan $(SPARE_PLAN)) --out $(CHECKS)/spares

# Bad inputs, each made from the good layout and listing. The check must give the new failures
# that the generator writes to expected, and none beyond them and those of the good inputs.
SPARES_BAD := $(CHECKS)/spares_bad

# $(1) case
define spares_bad
	@[ -n "$(SPARE_LISTING)" ] && [ -n "$(SPARE_CLUSTERS)" ] \
	    || { echo "check-spares-$(1)-bad: SPARE_LISTING and SPARE_CLUSTERS must name the good listing and clusters"; exit 2; }
	rm -rf $(SPARES_BAD)/$(1) && mkdir -p $(SPARES_BAD)/$(1)
	python3 tests/cases/spares_$(1)_bad.py $(SPARE_DEF) $(SPARE_LISTING) $(SPARES_BAD)/$(1)
	@$(SPARE_CHECK) --def $(SPARE_DEF) --spares $(SPARE_LISTING) > $(SPARES_BAD)/$(1)/good.log; \
	[ $$? -ne 2 ] || { cat $(SPARES_BAD)/$(1)/good.log; exit 1; }
	@$(SPARE_CHECK) --def $(SPARES_BAD)/$(1)/final.def --spares $(SPARES_BAD)/$(1)/spares.txt --out $(SPARES_BAD)/$(1) \
	    > $(SPARES_BAD)/$(1)/check.log; status=$$?; cd $(SPARES_BAD)/$(1); \
	grep '^FAIL' good.log | sort > good.failed; grep '^FAIL' check.log | sort | comm -13 good.failed - > new.failed; \
	cat new.failed; tail -1 check.log; \
	missing=$$(while read -r pattern; do grep -Eq "$$pattern" new.failed || echo "$$pattern"; done < expected); \
	if [ $$status -eq 1 ] && [ -z "$$missing" ] && ! grep -Evq -f expected new.failed; \
	then echo "check-spares-$(1)-bad: the check fails for its own reason, as it must"; \
	else echo "check-spares-$(1)-bad: the check ended with $$status, without '$$missing' or with other new failures"; exit 1; fi
endef

check-spares-load-bad: $(SPARE_DEF)
	$(call spares_bad,load)

check-spares-xor-bad: $(SPARE_DEF)
	$(call spares_bad,xor)

# Every register that the generator finds well out of reach without the cluster must be named.
check-spares-channel-bad: $(SPARE_DEF)
	$(call spares_bad,channel)
	@cd $(SPARES_BAD)/channel && sed -n 's/^beyond reach: \(.*\) at .*/\1/p' report.txt | sort > beyond.txt \
	    && sort far.txt | comm -23 - beyond.txt > unnamed.txt; \
	if [ -s unnamed.txt ]; then echo "check-spares-channel-bad: registers of the channel not named beyond reach:"; \
	    head unnamed.txt; exit 1; fi; \
	echo "check-spares-channel-bad: the $$(wc -l < far.txt) registers of the channel are named beyond reach, as they must be"

# Equivalence with the RTL, of the synthesized and of the routed netlist
equiv: $(BUILD)/equiv/pass
equiv-routed: $(BUILD)/equiv_routed/pass

# Constraints and taps on the placed design
early: $(BUILD)/place/placed.def
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) --early $< --out $(BUILD)/signoff_early

# Continuous integration: release 1.0's flow and the 1.485 GHz grade's, each at full size through
# routing with its checks, side by side with their pinned thread counts (8 and 6), and beside them
# the bench of both grades and of release 1.0. The patched copies come first, since more than one
# of the three reads them.
.PHONY: ci-release ci-grade ci-bench
ci:
	$(MAKE) $(FRAME_STATS)/design.json $(STALL)/design.json $(FAST)/design.json
	$(MAKE) std-src
	$(MAKE) -j 3 --output-sync=recurse ci-release ci-grade ci-bench

ci-release:
	$(MAKE) -j 1 ci-flow

ci-grade:
	$(MAKE) -j 1 ci-std

ci-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_bench
	signoff run signoff/tce_std.toml -D build=$(STD) --only lock,design,bench,coverage,mutants --out $(STD)/signoff_bench
	signoff run signoff/tce_fast.toml -D build=$(FAST) --only lock,design,bench,coverage,mutants --out $(FAST)/signoff_bench

# The hand-off SDC is loaded in the functional mode at SS and FF and in the shift mode at SS.
ci-flow: eco check-reports check-reports-bad equiv-routed early check-floorplan check-floorplan-bad \
	check-clock check-clock-bad check-reset check-reset-bad check-scan check-scan-bad check-scan-domain-bad \
	check-scan-dropped-bad check-scan-spare-used-bad model-check check-lef check-lef-bad check-pitch-bad \
	check-handoff-sdc-func_ss check-handoff-sdc-func_ff check-handoff-sdc-shift_ss check-handoff-sdc-bad worst-paths-bad check-spares \
	check-reset-bounds-bad crossing-bench crossing-bench-bad stall-mutant-proof stall-mutant-proof-bad

# The C model's own checks, and the faults they must catch
model-check:
	$(MAKE) -C model check check-bad

# Sign-off: every result from the RTL to GDS and the views, the whole sign-off command, and the
# project's own checks. All of them run, and the target fails if one does.
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
# The release build's sign-off is followed by the 1.485 GHz grade's and the 1.6335 GHz grade's, each
# in a make of its own. Releases 1.1 to 1.3 have sign-off targets of their own outside it.
SIGNOFF_CONFIG ?= signoff/tce.toml
SIGNOFF_NAME = $(basename $(notdir $(SIGNOFF_CONFIG)))
SIGNOFF_OUT ?= $(BUILD)/signoff
SIGNOFF_FLAGS ?=
OWN_CHECKS ?= check-floorplan check-clock check-reset check-reset-final check-scan check-views check-targets \
	check-lef check-handoff-sdc worst-paths
SIGNOFF_NEXT ?= $(MAKE) std-signoff
OWN_CHECK_JOBS ?= 3

signoff: flow views $(SIGNOFF_NEXT_INPUTS)
	status=0; signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k -j $(OWN_CHECK_JOBS) $(OWN_CHECKS) || status=1; $(SIGNOFF_NEXT) || status=1; \
	$(SIGNOFF_FAST) || status=1; exit $$status

clean:
	rm -rf $(BUILD)
