# Chalcedony-TCE: synthesis and physical flow of the tce macro
# The tools behind each step are named in tools/tools.mk.

BUILD ?= build/flow
THREADS ?= 8
DESIGN_JSON ?= design.json
RTL_FILES ?= $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
SDC_FUNC := constraints/tce_func.sdc
SDC_SHIFT := constraints/tce_shift.sdc
SDC_ALL := $(wildcard constraints/*.sdc)

# Liberty at SS, LVT and SLVT, the RAMs last
LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
LIBERTY := $(foreach vt,LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)) \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
	$(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeregfile_128x64.lib
export FLOW_LIBERTY := $(LIBERTY)

include tools/tools.mk

PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_init -exit

.PHONY: all ci ci-flow synth synth-units floorplan pdn scan place flow picture check-floorplan check-floorplan-bad equiv early clean FORCE
.DELETE_ON_ERROR:

all: flow

# A stage is redone when the content of its inputs changes, not their dates. Its stamp holds their
# sums and is rewritten only when these differ, so make sees a new date only then.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Run a layout stage: $(1) script, $(2) stage folder, $(3) input database
define layout_stage
	FLOW_STAGE_DIR=$(2) FLOW_STAGE_IN=$(3) FLOW_NETLIST=$(BUILD)/synth/tce.v FLOW_SDC=$(SDC_FUNC) \
	    $(LAYOUT) $(1) > $(2)/log.txt 2>&1 || { tail -20 $(2)/log.txt; exit 1; }
endef

# Synthesis
synth: $(BUILD)/synth/tce.v

$(BUILD)/synth/inputs.sum: $(RTL_FILES) $(SDC_ALL) tools/synth.tcl FORCE
	$(stamp)

$(BUILD)/synth/tce.v: $(BUILD)/synth/inputs.sum
	rm -rf $(BUILD)/synth/stages
	$(SYNTHESIZE) $(BUILD)/synth $(SDC_FUNC) $(THREADS) $(RTL_FILES) > $(BUILD)/synth/log.txt 2>&1 \
	    || { tail -20 $(BUILD)/synth/log.txt; exit 1; }
	grep -E 'cells|registers|area' $(BUILD)/synth/results.txt

# Cell count of each unit, from a second build that keeps the modules; for the report only
synth-units: $(BUILD)/synth_units/cells_by_module.txt

$(BUILD)/synth_units/cells_by_module.txt: $(BUILD)/synth/inputs.sum
	mkdir -p $(@D)
	SYNTH_BY_UNIT=1 $(SYNTHESIZE) $(BUILD)/synth_units $(SDC_FUNC) $(THREADS) $(RTL_FILES) \
	    > $(BUILD)/synth_units/log.txt 2>&1 || { tail -20 $(BUILD)/synth_units/log.txt; exit 1; }

# Floorplan: outline, macros, pins and taps
floorplan: $(BUILD)/floorplan/floorplan.odb

$(BUILD)/floorplan/inputs.sum: $(BUILD)/synth/tce.v flow/floorplan.tcl flow/setup.tcl flow/settings.tcl FORCE
	$(stamp)

$(BUILD)/floorplan/floorplan.odb: $(BUILD)/floorplan/inputs.sum
	$(call layout_stage,flow/floorplan.tcl,$(@D),)

# Power grid
pdn: $(BUILD)/pdn/pdn.odb

$(BUILD)/pdn/inputs.sum: $(BUILD)/floorplan/floorplan.odb flow/pdn.tcl flow/setup.tcl flow/settings.tcl FORCE
	$(stamp)

$(BUILD)/pdn/pdn.odb: $(BUILD)/pdn/inputs.sum
	$(call layout_stage,flow/pdn.tcl,$(@D),$(BUILD)/floorplan/floorplan.odb)

# Scan flops in place of plain ones
scan: $(BUILD)/scan/scan.odb

$(BUILD)/scan/inputs.sum: $(BUILD)/pdn/pdn.odb flow/scan_swap.tcl flow/setup.tcl flow/settings.tcl $(SDC_ALL) FORCE
	$(stamp)

$(BUILD)/scan/scan.odb: $(BUILD)/scan/inputs.sum
	$(call layout_stage,flow/scan_swap.tcl,$(@D),$(BUILD)/pdn/pdn.odb)

# Placement with timing repair
place: $(BUILD)/place/placed.def

$(BUILD)/place/inputs.sum: $(BUILD)/scan/scan.odb flow/place.tcl flow/setup.tcl flow/settings.tcl $(SDC_ALL) $(wildcard tools/hooks/*.tcl) FORCE
	$(stamp)

$(BUILD)/place/placed.def: $(BUILD)/place/inputs.sum
	$(call layout_stage,flow/place.tcl,$(@D),$(BUILD)/scan/scan.odb)
	cat $(@D)/setup_slack.rpt $(@D)/setup_tns.rpt $(@D)/hold_slack.rpt

flow: place picture check-floorplan

# Layout picture
picture: $(BUILD)/place/placed.png

# The picture is cut to 16 colours, which keeps it near 100 kB.
$(BUILD)/place/placed.png: $(BUILD)/place/placed.def flow/picture.tcl
	FLOW_DEF=$< FLOW_PICTURE=$(@D)/placed_full.png $(PICTURE) flow/picture.tcl > $(BUILD)/place/picture.log 2>&1 \
	    || { tail -20 $(BUILD)/place/picture.log; exit 1; }
	convert $(@D)/placed_full.png -colors 16 $@

# Floorplan and scan targets on the placed design
check-floorplan: $(BUILD)/place/placed.def
	python3 scripts/check_floorplan.py $< flow/settings.tcl

# The same check on a placed design that breaks it, which must fail: exit code 1, not 0 and not 2
check-floorplan-bad:
	@python3 scripts/check_floorplan.py tests/cases/floorplan_bad.def flow/settings.tcl; status=$$?; \
	if [ $$status -eq 1 ]; then echo "check-floorplan-bad: the check failed, as it must"; \
	else echo "check-floorplan-bad: the check ended with $$status on a design that breaks the floorplan"; exit 1; fi

# Equivalence of the synthesized netlist with the RTL
equiv: $(BUILD)/equiv/pass

# Constraints and taps on the placed design
early: $(BUILD)/place/placed.def
	signoff run signoff/tce.toml --early $<

# Continuous integration: the bench and the flow as far as it goes, with the checks on both
ci: ci-flow
	signoff run signoff/tce.toml --only lock,design,bench

ci-flow: flow check-floorplan-bad equiv early

clean:
	rm -rf $(BUILD)
