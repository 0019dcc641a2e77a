# Release 1.2: spare cells in the final layout of release 1.1, for metal-only fixes.
# Included by the Makefile. The stage runs in a make of its own, with its build beside the others.

SPARES ?= $(dir $(BUILD))spares
SPARES_MAKE = $(MAKE) BUILD=$(SPARES) SPARES_START=$(FRAME_STATS) RELEASE_BUILD= DESIGN_JSON=$(FRAME_STATS)/design.json

.PHONY: spares spares-except spares-picture ci-spares check-spares check-spares-load-bad check-spares-xor-bad check-spares-channel-bad

SPARES_TARGETS ?= eco
spares: $(FRAME_STATS)/design.json
	$(SPARES_MAKE) $(SPARES_TARGETS)

# In CI: the stage through detailed routing with its reports, the spare check and the scan check
# with their bad inputs, and the [frozen] exceptions against the build
ci-spares: $(FRAME_STATS)/design.json
	$(SPARES_MAKE) eco check-reports check-spares check-spares-load-bad check-spares-xor-bad check-spares-channel-bad \
	    check-scan check-scan-dropped-bad check-scan-spare-used-bad
	$(MAKE) spares-except

# Sign-off of releases 1.1 and 1.2, each in a make of its own, outside make signoff
.PHONY: frame-stats-signoff spares-signoff
frame-stats-signoff: $(FRAME_STATS)/design.json
	$(FRAME_STATS_MAKE) signoff SIGNOFF_OUT=$(FRAME_STATS)/signoff

spares-signoff: $(FRAME_STATS)/design.json
	$(SPARES_MAKE) signoff SIGNOFF_OUT=$(SPARES)/signoff

# The [frozen] exceptions follow the stage's plan and routed nets. make spares-except writes them
# beside the build and fails when they differ from the committed file, which is then replaced by hand.
spares-except:
	python3 eco/spares/except.py $(SPARES)/plan/plan.tcl $(SPARES)/eco/changed_nets.txt $(SPARES)/eco/except.toml
	@if cmp -s $(SPARES)/eco/except.toml signoff/tce_spares.except.toml; \
	then echo "spares-except: the committed exceptions match the spare build"; \
	else diff $(SPARES)/eco/except.toml signoff/tce_spares.except.toml | head -20; \
	    echo "spares-except: signoff/tce_spares.except.toml differs from the spare build"; exit 1; fi

ifdef SPARES_START
# The release flow's targets, on the spare layout
SIGNOFF_CONFIG := signoff/tce_spares.toml
SIGNOFF_NEXT := true
FLOW_TARGETS := eco $(BUILD)/synth/tce.v spares-picture check-floorplan check-clock
FLOORPLAN_DEF := $(BUILD)/eco/final.def
CLOCK_ARRIVALS := $(BUILD)/eco/clock_arrivals.tsv
SCAN_CHAINS := $(BUILD)/eco/scan_chains.txt
SPARE_LISTING := $(BUILD)/eco/spares.txt
SPARE_CLUSTERS := $(BUILD)/plan/clusters.tsv
WORST_PATHS_AGAINST := $(SPARES_START)/checks/worst_paths/worst_paths.tsv
OWN_CHECKS := check-floorplan check-clock check-reset check-reset-final check-scan check-views check-targets \
	check-lef check-handoff-sdc worst-paths check-spares

# Picture of the layout with the clusters marked
DIE_SIZE := $(shell sed -n 's/^set die_size {\(.*\)}$$/\1/p' flow/settings.tcl)
spares-picture: $(BUILD)/eco/spares.png

$(BUILD)/eco/spares.png: $(BUILD)/eco/final.def eco/spares/picture.tcl eco/spares/picture.py
	FLOW_DEF=$< FLOW_PICTURE=$(@D)/spares_full.png $(PICTURE) eco/spares/picture.tcl > $(@D)/picture.log 2>&1 \
	    || { tail -20 $(@D)/picture.log; exit 1; }
	python3 eco/spares/picture.py $(BUILD)/plan/clusters.tsv $(word 2,$(DIE_SIZE)) 0.2 $(@D)/clusters.mvg
	convert $(@D)/spares_full.png -draw "$$(cat $(@D)/clusters.mvg)" -colors 16 $@

$(BUILD)/eco/clock_arrivals.tsv $(BUILD)/eco/scan_chains.txt $(BUILD)/eco/spares.txt $(BUILD)/plan/clusters.tsv: \
	$(BUILD)/eco/final.def ;

# The spare listing goes out with the views, for the fix that uses a spare.
views: $(BUILD)/views/spares.txt

$(BUILD)/views/spares.txt: $(BUILD)/eco/spares.txt
	mkdir -p $(@D)
	cp $< $@

# The netlist of release 1.1's synthesis, since the RTL is the same
$(BUILD)/synth/tce.v: $(SPARES_START)/synth/tce.v
	rm -rf $(@D) && cp -r $(SPARES_START)/synth $(@D)

SPARES_LEFS = $(addprefix --lef $(PLATFORM)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
	asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef fakeregfile_128x64.lef)
SPARES_ROUNDS ?= 30

$(BUILD)/eco/inputs.sum: $(SPARES_START)/eco/final.def $(SPARES_START)/eco/scan_chains.txt $(wildcard eco/spares/*.tcl) \
	$(wildcard eco/spares/*.py) $(wildcard tools/hooks/spares/*.tcl) flow/route_report.tcl flow/clock_report.tcl \
	flow/setup.tcl flow/settings.tcl $(SDC_ALL) FORCE
	$(stamp)

# Survey of the start layout, then rounds of plan, placement and routing with the start wiring held:
# a spot where that wiring shuts in a spare's pin or leaves a violation goes to the avoided list, and
# the plan is made again. The routed nets then go into the patched layout, which is filled.
$(BUILD)/eco/final.def: $(BUILD)/eco/inputs.sum
	mkdir -p $(BUILD)/plan
	FLOW_SDC=$(SDC_FUNC) FLOW_CORNERS="slow fast" FLOW_STAGE_DIR=$(BUILD)/plan FLOW_STAGE_IN=$(SPARES_START)/eco/final.odb \
	    SPARES_SPEF=$(SPARES_START)/eco/final.spef $(LAYOUT) eco/spares/survey.tcl > $(BUILD)/plan/survey.log 2>&1 \
	    || { tail -20 $(BUILD)/plan/survey.log; exit 1; }
	: > $(BUILD)/plan/avoid.txt
	for round in $$(seq 1 $(SPARES_ROUNDS)); do \
	    python3 eco/spares/plan.py --def $(SPARES_START)/eco/final.def $(SPARES_LEFS) --registers $(BUILD)/plan/registers.tsv \
	        --avoid $(BUILD)/plan/avoid.txt --plan $(BUILD)/plan/plan.tcl --report $(BUILD)/plan/plan.txt \
	        --listing $(BUILD)/plan/clusters.tsv > $(BUILD)/plan/plan.log 2>&1 || { cat $(BUILD)/plan/plan.log; exit 1; }; \
	    rm -f $(@D)/routed_changed.def; \
	    SPARES_PLAN=$(BUILD)/plan/plan.tcl $(call layout_stage,eco/spares/spares.tcl,$(@D),$(SPARES_START)/eco/final.odb); \
	    $(call layout_stage,eco/spares/route_held.tcl,$(@D),); \
	    grep '^route_held:' $(@D)/log.txt; \
	    [ -s $(@D)/blocked_cells.txt ] || break; \
	    cat $(@D)/blocked_cells.txt >> $(BUILD)/plan/avoid.txt; \
	done
	test -f $(@D)/routed_changed.def || { echo "spares: still violations after $(SPARES_ROUNDS) rounds"; exit 1; }
	python3 eco/spares/splice.py $(@D)/patched.def $(@D)/routed_changed.def $(@D)/changed_nets.txt $(@D)/spliced.def
	cp $(SPARES_START)/eco/scan_chains.txt $(@D)/scan_chains.txt
	SPARES_PLAN=$(BUILD)/plan/plan.tcl $(call layout_stage,eco/spares/finish.tcl,$(@D),,slow fast)
	cat $(BUILD)/plan/plan.txt | grep -v '^leaf '
	cat $(@D)/summary.txt
endif
