# Release 1.1: frame statistics, made as an ECO on the routed database of release 1.0.
# Included by the Makefile. The patched copy of the RTL, model, testbench and cases is built under
# FRAME_STATS/src, and the layout of the ECO under FRAME_STATS beside the release build.

FRAME_STATS ?= $(dir $(BUILD))frame_stats
FRAME_STATS_SRC := $(FRAME_STATS)/src
FRAME_STATS_PATCHES := $(sort $(wildcard eco/frame_stats/*.patch))
FRAME_STATS_SOURCES := design.json $(shell find rtl tb model tests -type f -not -path 'tb/vectors/*' | sort)

.PHONY: frame-stats-src frame-stats frame-stats-saturation

# The ECO build is a second make of this Makefile, on the patched copy and the ECO's own stage.
FRAME_STATS_MAKE = $(MAKE) BUILD=$(FRAME_STATS) RELEASE_BUILD=$(BUILD) DESIGN_JSON=$(FRAME_STATS)/design.json
FRAME_STATS_TARGETS ?= eco

frame-stats: $(FRAME_STATS)/design.json $(BUILD)/eco/final.def
	$(FRAME_STATS_MAKE) $(FRAME_STATS_TARGETS)

# Saturation of both counts, reached by a run of two frames of 2^21 + 16 blocks (about four minutes)
# The copy's testbench keeps its own build folder, which a BUILD given to this make would override.
frame-stats-saturation: $(FRAME_STATS)/design.json
	$(MAKE) -C $(FRAME_STATS_SRC)/tb saturation BUILD=$(abspath $(FRAME_STATS_SRC))/build/tb

# In CI: the ECO through detailed routing with its reports, its netlist proved equal to the patched
# RTL, the scan check by domain and flop with its bad inputs, the spare check, which must find no
# spares, and the [frozen] exceptions against the build
.PHONY: ci-frame-stats
ci-frame-stats: $(FRAME_STATS)/design.json $(BUILD)/eco/final.def
	$(FRAME_STATS_MAKE) eco check-reports equiv-routed check-scan check-scan-domain-bad check-scan-dropped-bad \
	    check-scan-spare-used-bad check-spares
	$(MAKE) frame-stats-except

# Patched copy
frame-stats-src: $(FRAME_STATS)/design.json

$(FRAME_STATS_SRC)/inputs.sum: $(FRAME_STATS_SOURCES) $(wildcard tb/vectors/*/*) $(FRAME_STATS_PATCHES) \
	eco/frame_stats/design_json.py FORCE
	$(stamp)

# design.json of the copy keeps its own paths; the one beside it names them from the project's root.
$(FRAME_STATS)/design.json: $(FRAME_STATS_SRC)/inputs.sum
	rm -rf $(FRAME_STATS_SRC)/rtl $(FRAME_STATS_SRC)/tb $(FRAME_STATS_SRC)/model $(FRAME_STATS_SRC)/tests
	cp -r rtl tb model tests design.json $(FRAME_STATS_SRC)/
	for patch in $(FRAME_STATS_PATCHES); do patch -s -d $(FRAME_STATS_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	python3 eco/frame_stats/design_json.py $(FRAME_STATS_SRC) $@

# The ECO stage, in a build of the frame statistics: the cones that differ between the release
# netlist and the patched one are planned, and the stage brings them into the release's final
# database.
ifdef RELEASE_BUILD
# The release flow's targets, on the ECO's layout
SIGNOFF_CONFIG := signoff/tce_frame_stats.toml
SIGNOFF_NEXT := true
FLOW_TARGETS := eco routed-picture check-floorplan check-clock
FLOORPLAN_DEF := $(BUILD)/eco/final.def
CLOCK_ARRIVALS := $(BUILD)/eco/clock_arrivals.tsv
SCAN_CHAINS := $(BUILD)/eco/scan_chains.txt
WORST_PATHS_AGAINST := $(RELEASE_BUILD)/checks/worst_paths/worst_paths.tsv
OWN_CHECKS := check-floorplan check-clock check-reset check-reset-final check-scan check-views check-targets \
	check-lef check-handoff-sdc worst-paths frame-stats-saturation

$(BUILD)/eco/clock_arrivals.tsv $(BUILD)/eco/scan_chains.txt: $(BUILD)/eco/final.def ;

FRAME_STATS_LEFS = $(addprefix --lef $(PLATFORM)/lef/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
	fakeram_256x64.lef fakeregfile_128x64.lef)
FRAME_STATS_CELL_LIBS = $(addprefix --liberty ,$(filter $(LIB_DIR)/asap7sc7p5t_%,$(LIBERTY)))

$(BUILD)/eco/inputs.sum: $(RELEASE_BUILD)/eco/final.def $(RELEASE_BUILD)/synth/tce.v $(BUILD)/synth/tce.v \
	eco/frame_stats/cones.py eco/frame_stats/changed_registers.txt eco/frame_stats/eco.tcl flow/route_report.tcl \
	flow/clock_report.tcl flow/setup.tcl flow/settings.tcl $(SDC_ALL) $(wildcard tools/hooks/*.tcl) FORCE
	$(stamp)

$(BUILD)/eco/final.def: $(BUILD)/eco/inputs.sum
	python3 eco/frame_stats/cones.py --before $(RELEASE_BUILD)/synth/tce.v --after $(BUILD)/synth/tce.v \
	    --layout $(RELEASE_BUILD)/eco/final.v $(FRAME_STATS_LEFS) $(FRAME_STATS_CELL_LIBS) \
	    --changed eco/frame_stats/changed_registers.txt --plan $(@D)/plan.tcl --report $(@D)/plan.txt
	ECO_PLAN=$(@D)/plan.tcl ECO_CHAINS=$(RELEASE_BUILD)/clock_tree/scan_chains.txt ECO_SPEF=$(RELEASE_BUILD)/eco/final.spef \
	    $(call layout_stage,eco/frame_stats/eco.tcl,$(@D),$(RELEASE_BUILD)/eco/final.odb,slow fast)
	cat $(@D)/summary.txt
else
SIGNOFF_NEXT_INPUTS := $(FRAME_STATS)/design.json
endif

# The [frozen] exceptions follow the ECO stage's lists. make frame-stats-except writes them beside
# the build and fails when they differ from the committed file, which is then replaced by hand.
.PHONY: frame-stats-except
frame-stats-except: frame-stats
	python3 eco/frame_stats/except.py $(FRAME_STATS)/eco/plan.tcl $(FRAME_STATS)/eco/removed_cells.txt \
	    $(FRAME_STATS)/eco/except.toml
	@if cmp -s $(FRAME_STATS)/eco/except.toml signoff/tce_frame_stats.except.toml; \
	then echo "frame-stats-except: the committed exceptions match the ECO build"; \
	else diff $(FRAME_STATS)/eco/except.toml signoff/tce_frame_stats.except.toml | head -20; \
	    echo "frame-stats-except: signoff/tce_frame_stats.except.toml differs from the ECO build"; exit 1; fi
