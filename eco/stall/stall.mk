# Release 1.3: the ingress stall flag, a metal-only ECO made from release 1.2's spare cells.
# Included by the Makefile. The patched copy of the RTL, model, testbench and cases is built under
# STALL/src (release 1.1's patches, then release 1.3's), and the stage under STALL beside the others.

STALL ?= $(dir $(BUILD))stall
STALL_SRC := $(STALL)/src
STALL_PATCHES := $(FRAME_STATS_PATCHES) $(sort $(wildcard eco/stall/*.patch))

.PHONY: stall-src

# Patched copy. Its bench reads the vectors of release 1.1's copy, so that copy comes first.
stall-src: $(FRAME_STATS)/design.json $(STALL)/design.json

$(STALL_SRC)/inputs.sum: $(FRAME_STATS_SOURCES) $(wildcard tb/vectors/*/*) $(STALL_PATCHES) \
	eco/frame_stats/design_json.py FORCE
	$(stamp)

# design.json of the copy keeps its own paths; the one beside it names them from the project's root.
$(STALL)/design.json: $(STALL_SRC)/inputs.sum
	rm -rf $(STALL_SRC)/rtl $(STALL_SRC)/tb $(STALL_SRC)/model $(STALL_SRC)/tests
	cp -r rtl tb model tests design.json $(STALL_SRC)/
	for patch in $(STALL_PATCHES); do patch -s -d $(STALL_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	python3 eco/frame_stats/design_json.py $(STALL_SRC) $@

# The stage's build is a make of its own on the patched copy, with release 1.3's constraints.
STALL_MAKE = $(MAKE) BUILD=$(STALL) STALL_START=$(SPARES) RELEASE_BUILD= SPARES_START= DESIGN_JSON=$(STALL)/design.json \
	SDC_FUNC=constraints/tce_stall_func.sdc SDC_SHIFT=constraints/tce_stall_shift.sdc SYNTH_SDC=constraints/tce_func.sdc \
	SDC_ALL="$(wildcard constraints/*.sdc)"
STALL_TARGETS ?= eco

.PHONY: stall stall-except ci-stall

stall: $(STALL)/design.json
	$(STALL_MAKE) $(STALL_TARGETS)

# In CI: the stage through detailed routing with its reports, the mask comparison with its bad input,
# the spare and scan checks on the stage's layout, the [frozen] exceptions and the table of spares left
# against the build, and the proofs of the stall flag's equivalent mutants
ci-stall: $(STALL)/design.json
	$(SPARES_MAKE) $(SPARES)/views/tce.gds
	$(STALL_MAKE) eco check-reports $(STALL)/views/tce.gds check-masks check-masks-bad check-spares check-scan \
	    check-scan-dropped-bad check-scan-spare-used-bad
	$(MAKE) stall-except stall-spares-left stall-spares-left-bad stall-mutant-proof stall-mutant-proof-bad

# Sign-off of release 1.3, in a make of its own, outside make signoff
.PHONY: stall-signoff
stall-signoff: $(STALL)/design.json
	$(STALL_MAKE) signoff SIGNOFF_OUT=$(STALL)/signoff

# The generated parts of release 1.3's sign-off configuration follow the stage's plan. make
# stall-except writes them beside the build and fails when they differ from the committed files,
# which are then replaced by hand.
stall-except:
	python3 eco/stall/except.py --plan $(STALL)/plan/plan.tcl --common signoff/tce.common.toml \
	    --out-except $(STALL)/eco/except.toml --out-common $(STALL)/eco/common.toml
	@status=0; for pair in "except:signoff/tce_stall.except.toml" "common:signoff/tce_stall.common.toml"; do \
	    built=$(STALL)/eco/$${pair%%:*}.toml; committed=$${pair#*:}; \
	    if cmp -s $$built $$committed; then echo "stall-except: $$committed matches the stall build"; \
	    else diff $$built $$committed | head -20; echo "stall-except: $$committed differs from the stall build"; status=1; fi; \
	done; exit $$status

ifdef STALL_START
# The release flow's targets, on the stall flag's layout
SIGNOFF_CONFIG := signoff/tce_stall.toml
SIGNOFF_NEXT := true
FLOW_TARGETS := eco $(BUILD)/synth/tce.v stall-picture check-floorplan check-clock
FLOORPLAN_DEF := $(BUILD)/eco/final.def
CLOCK_ARRIVALS := $(BUILD)/eco/clock_arrivals.tsv
SCAN_CHAINS := $(BUILD)/eco/scan_chains.txt
SPARE_LISTING := $(BUILD)/eco/spares.txt
SPARE_CLUSTERS := $(STALL_START)/plan/clusters.tsv
WORST_PATHS_AGAINST := $(STALL_START)/checks/worst_paths/worst_paths.tsv
MASKS_START := $(STALL_START)/views/tce.gds
MASKS_GDS := $(BUILD)/views/tce.gds
MASKS_OUT := $(CHECKS)/masks
OWN_CHECKS := check-floorplan check-clock check-reset check-reset-final check-scan check-views check-targets \
	check-lef check-handoff-sdc worst-paths check-spares check-masks

$(BUILD)/eco/clock_arrivals.tsv $(BUILD)/eco/scan_chains.txt $(BUILD)/eco/spares.txt: $(BUILD)/eco/final.def ;

# Picture of the layout with the new wiring and the used spares marked
DIE_SIZE := $(shell sed -n 's/^set die_size {\(.*\)}$$/\1/p' flow/settings.tcl)
.PHONY: stall-picture
stall-picture: $(BUILD)/eco/stall.png

$(BUILD)/eco/stall.png: $(BUILD)/eco/final.def eco/spares/picture.tcl eco/stall/picture.py
	FLOW_DEF=$< FLOW_PICTURE=$(@D)/stall_full.png $(PICTURE) eco/spares/picture.tcl > $(@D)/picture.log 2>&1 \
	    || { tail -20 $(@D)/picture.log; exit 1; }
	python3 eco/stall/picture.py $(STALL_START)/eco/final.def $< $(@D)/changed_nets.txt $(@D)/spares.txt \
	    $(word 2,$(DIE_SIZE)) 0.2 $(@D)/stall.mvg
	convert $(@D)/stall_full.png -fill black -colorize 65% -draw "$$(cat $(@D)/stall.mvg)" -colors 16 $@
	convert $@ -crop 340x$$(identify -format %h $@)+0+0 $(@D)/stall_west.png

# The spare listing goes out with the views, with the used spares marked.
views: $(BUILD)/views/spares.txt

$(BUILD)/views/spares.txt: $(BUILD)/eco/spares.txt
	mkdir -p $(@D)
	cp $< $@

STALL_LEFS = $(addprefix --lef $(PLATFORM)/lef/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
	fakeram_256x64.lef fakeregfile_128x64.lef)
STALL_CELL_LIBS = $(addprefix --liberty ,$(filter $(LIB_DIR)/asap7sc7p5t_%,$(LIBERTY)))
STALL_PLAN_ARGS = --netlist $(STALL_START)/eco/final.v --def $(STALL_START)/eco/final.def \
	--spares $(STALL_START)/eco/spares.txt --chains $(STALL_START)/eco/scan_chains.txt $(STALL_LEFS) $(STALL_CELL_LIBS) \
	--patched $(BUILD)/synth/tce.v --out $(BUILD)/plan
STALL_ROUNDS ?= 10

$(BUILD)/eco/inputs.sum: $(STALL_START)/eco/final.def $(STALL_START)/eco/spares.txt $(STALL_START)/eco/scan_chains.txt \
	$(BUILD)/synth/tce.v $(wildcard eco/stall/*.tcl) $(wildcard eco/stall/*.py) eco/frame_stats/cones.py \
	eco/spares/splice.py eco/spares/settings.tcl $(wildcard tools/hooks/spares/*.tcl) $(wildcard tools/hooks/stall/*.tcl) flow/route_report.tcl \
	flow/clock_report.tcl flow/setup.tcl flow/settings.tcl $(SDC_ALL) FORCE
	$(stamp)

# The plan finds the nets of each function and the spares, times each candidate tap at SS and FF with
# its branch's load on release 1.2's parasitics, and picks the taps. The stage then reconnects the
# planned pins and routes the fix's nets with every other wire held. An old pin of a branch that its
# own held wiring shuts in is avoided, and the routing runs again.
$(BUILD)/eco/final.def: $(BUILD)/eco/inputs.sum
	mkdir -p $(BUILD)/plan $(@D)
	python3 eco/stall/plan.py taps $(STALL_PLAN_ARGS)
	FLOW_SDC=constraints/tce_func.sdc FLOW_CORNERS="slow fast" FLOW_STAGE_DIR=$(BUILD)/plan \
	    FLOW_STAGE_IN=$(STALL_START)/eco/final.odb STALL_SPEF=$(STALL_START)/eco/final.spef \
	    $(LAYOUT) eco/stall/taps.tcl > $(BUILD)/plan/taps.log 2>&1 || { tail -20 $(BUILD)/plan/taps.log; exit 1; }
	python3 eco/stall/plan.py choose $(STALL_PLAN_ARGS)
	STALL_PLAN=$(BUILD)/plan/plan.tcl $(call layout_stage,eco/stall/stall.tcl,$(@D),$(STALL_START)/eco/final.odb)
	mv $(@D)/log.txt $(@D)/log_stall.txt
	: > $(@D)/avoided_anchors.txt
	for round in $$(seq 1 $(STALL_ROUNDS)); do \
	    rm -f $(@D)/routed_changed.def; \
	    STALL_PLAN=$(BUILD)/plan/plan.tcl $(call layout_stage,eco/stall/route_held.tcl,$(@D),); \
	    grep '^route_held:' $(@D)/log.txt; \
	    [ ! -f $(@D)/routed_changed.def ] || break; \
	done
	mv $(@D)/log.txt $(@D)/log_route.txt
	test -f $(@D)/routed_changed.def || { echo "stall: old pins still shut in after $(STALL_ROUNDS) rounds"; exit 1; }
	cp $(BUILD)/plan/changed_nets.txt $(BUILD)/plan/scan_chains.txt $(@D)/
	python3 eco/stall/splice.py $(@D)/patched.def $(@D)/routed_changed.def $(@D)/changed_nets.txt $(@D)/spliced.def
	STALL_PLAN=$(BUILD)/plan/plan.tcl STALL_SPARES=$(STALL_START)/eco/spares.txt \
	    $(call layout_stage,eco/stall/finish.tcl,$(@D),,slow fast)
	cat $(@D)/summary.txt
endif

ifdef STALL_START
# Slack of the fix's nets and pins, against release 1.2, one corner and mode to a session
.PHONY: stall-slack
STALL_SLACK_DIR := $(CHECKS)/stall_slack

# $(1) run name, $(2) database, $(3) SPEF, $(4) SDC, $(5) corner
define stall_slack
	FLOW_STAGE_IN=$(2) STALL_SPEF=$(3) FLOW_SDC=$(4) FLOW_CORNERS= STALL_CORNER=$(5) \
	    FLOW_LIBERTY="$(FLOW_LIBERTY_$(if $(filter slow,$(5)),SLOW,FAST))" STALL_OBJECTS=$(BUILD)/plan/report_objects.tsv \
	    STALL_SLACK=$(STALL_SLACK_DIR)/$(1).tsv $(LAYOUT) eco/stall/slack.tcl > $(STALL_SLACK_DIR)/$(1).log 2>&1 \
	    || { tail -20 $(STALL_SLACK_DIR)/$(1).log; exit 1; }
endef

stall-slack: $(BUILD)/eco/final.def
	mkdir -p $(STALL_SLACK_DIR)
	$(call stall_slack,before_func_slow,$(STALL_START)/eco/final.odb,$(STALL_START)/eco/final.spef,constraints/tce_func.sdc,slow)
	$(call stall_slack,before_func_fast,$(STALL_START)/eco/final.odb,$(STALL_START)/eco/final.spef,constraints/tce_func.sdc,fast)
	$(call stall_slack,after_func_slow,$(BUILD)/eco/final.odb,$(BUILD)/eco/final.spef,$(SDC_FUNC),slow)
	$(call stall_slack,after_func_fast,$(BUILD)/eco/final.odb,$(BUILD)/eco/final.spef,$(SDC_FUNC),fast)
	$(call stall_slack,after_shift_slow,$(BUILD)/eco/final.odb,$(BUILD)/eco/final.spef,$(SDC_SHIFT),slow)
	$(call stall_slack,after_shift_fast,$(BUILD)/eco/final.odb,$(BUILD)/eco/final.spef,$(SDC_SHIFT),fast)
	python3 eco/stall/slack_table.py $(BUILD)/eco/changed_nets.txt $(STALL_SLACK_DIR) $(STALL_SLACK_DIR)/slack.txt
endif

# The integration guide's table of the spares left, held to the stall build. The bad input marks one
# more spare used, and the comparison must then fail.
SPARES_LEFT_ARGS = --clusters $(SPARES)/plan/clusters.tsv --registers $(SPARES)/plan/registers.tsv \
	--document doc/integration.rst
.PHONY: stall-spares-left stall-spares-left-bad

stall-spares-left:
	python3 scripts/spares_left.py --spares $(STALL)/eco/spares.txt $(SPARES_LEFT_ARGS) --out $(STALL)/eco/spares_left.rst

stall-spares-left-bad:
	awk -F'\t' 'BEGIN { OFS = "\t" } !done && $$3 == "inv" && $$NF == "-" { $$NF = "bad"; done = 1 } { print }' \
	    $(STALL)/eco/spares.txt > $(STALL)/eco/spares_bad.txt
	! python3 scripts/spares_left.py --spares $(STALL)/eco/spares_bad.txt $(SPARES_LEFT_ARGS) \
	    --out $(STALL)/eco/spares_left_bad.rst
	@echo "stall-spares-left-bad: the table of a listing with one more spare used fails, as it must"
