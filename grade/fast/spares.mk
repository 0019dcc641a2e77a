# Spare cells on the grade's final layout, with release 1.2's kinds and rules and a count set by
# the area that the floorplan's utilization ceiling leaves. Included by grade/fast/fast.mk.

FAST_SPARES ?= $(FAST)/spares
FAST_SPARES_START = $(FAST_SPARES)/start

FAST_SPARES_MAKE = $(MAKE) BUILD=$(FAST_SPARES) SPARES_START=$(FAST_SPARES_START) FAST=$(FAST) GRADE=$(FAST_GRADE) \
	CLK_PERIOD_PS=$(FAST_PERIOD_PS) RELEASE_FLOW=$(RELEASE_FLOW) RELEASE_BUILD= STALL_START= DESIGN_JSON=$(FAST)/design.json \
	SDC_FUNC=$(FAST_SDC_FUNC) SDC_SHIFT=$(FAST_SDC_SHIFT) SYNTH_SDC=$(FAST_SDC_FUNC) SDC_ALL="$(FAST_SDC)" \
	FLOW_GRADE_SETTINGS=grade/fast/settings.tcl
FAST_SPARES_TARGETS ?= eco check-reports check-floorplan check-spares check-spares-load-bad check-spares-xor-bad \
	check-spares-channel-bad check-scan check-scan-dropped-bad check-scan-spare-used-bad

.PHONY: fast-spares

# The stage takes its start from one folder, with the chain listing beside the final database. The
# grade's flow leaves that listing in clock_tree, since no later stage reorders the chains, so the
# start is a folder of links into the grade's build, which stays as it is.
fast-spares: $(FAST)/eco/final.def $(FAST)/clock_tree/scan_chains.txt $(FAST)/synth/tce.v
	mkdir -p $(FAST_SPARES_START)/eco $(FAST_SPARES_START)/synth
	for file in final.def final.odb final.spef; do ln -sfn $(realpath $(FAST))/eco/$$file $(FAST_SPARES_START)/eco/$$file; done
	ln -sfn $(realpath $(FAST))/clock_tree/scan_chains.txt $(FAST_SPARES_START)/eco/scan_chains.txt
	for file in $(realpath $(FAST))/synth/*; do ln -sfn $$file $(FAST_SPARES_START)/synth/; done
	cp $(FAST)/design.json $(FAST_SPARES)/design.json
	$(FAST_SPARES_MAKE) $(FAST_SPARES_TARGETS)

ifdef GRADE
ifdef SPARES_START
# The grade's own sign-off. Its ten worst paths are listed alone: release 1.3's list is at another
# period, and the grade's flow builds no views before the spare stage.
SIGNOFF_CONFIG := signoff/tce_$(GRADE).toml
WORST_PATHS_AGAINST :=

# Area budget: the floorplan check's ceiling (63% planned, 12 points over it) less the placed cells
# of the start, and less a reserve for the hold cells of a later ECO
SPARES_UTILIZATION_CEILING := 0.75
SPARES_HOLD_RESERVE_UM2 := 30
SPARES_BUDGET := $(BUILD)/plan/area_budget.txt

$(BUILD)/eco/inputs.sum: $(SPARES_BUDGET) grade/fast/spare_budget.py

$(SPARES_BUDGET): $(SPARES_START)/eco/final.def grade/fast/spare_budget.py scripts/check_floorplan.py flow/settings.tcl
	mkdir -p $(@D)
	python3 grade/fast/spare_budget.py --def $< --settings flow/settings.tcl --ceiling $(SPARES_UTILIZATION_CEILING) \
	    --reserve $(SPARES_HOLD_RESERVE_UM2) --out $@

# The stage calls the planner with a fixed command line, so the budget reaches it from the
# environment. The file is read when each recipe starts, after the rule above has written it.
export SPARES_AREA_BUDGET = $(strip $(file <$(SPARES_BUDGET)))
endif
endif
