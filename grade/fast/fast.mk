# Release 1.4: the 1.6335 GHz speed grade, a new layout of release 1.3's function in release 1.0's
# outline. Included by the Makefile. The grade synthesizes release 1.3's patched sources with its
# own patches on a copy under FAST/src, and runs the flow in FAST with its own constraints and
# settings.

FAST ?= $(dir $(BUILD))fast
FAST_SRC := $(FAST)/src
FAST_PERIOD_NS := 0.6122
FAST_PATCHES := $(STALL_PATCHES) $(sort $(wildcard grade/fast/*.patch))
FAST_SDC := grade/fast/tce_fast_func.sdc grade/fast/tce_fast_shift.sdc grade/fast/tce_fast_crossings.sdc \
	constraints/tce_interface.sdc constraints/tce_scan.sdc

FAST_MAKE = $(MAKE) BUILD=$(FAST) GRADE=fast CLK_PERIOD_PS=612.2 RELEASE_BUILD= SPARES_START= STALL_START= DESIGN_JSON=$(FAST)/design.json \
	SDC_FUNC=grade/fast/tce_fast_func.sdc SDC_SHIFT=grade/fast/tce_fast_shift.sdc SYNTH_SDC=grade/fast/tce_fast_func.sdc \
	SDC_ALL="$(FAST_SDC)" FLOW_GRADE_SETTINGS=grade/fast/settings.tcl
FAST_TARGETS ?= eco

.PHONY: fast fast-src

fast: $(FAST)/design.json
	$(FAST_MAKE) $(FAST_TARGETS)

# Patched copy: release 1.3's patches, then the grade's. Its bench reads the vectors of release
# 1.1's copy, so that copy comes first.
fast-src: $(FRAME_STATS)/design.json $(FAST)/design.json

$(FAST_SRC)/inputs.sum: $(FRAME_STATS_SOURCES) $(wildcard tb/vectors/*/*) $(FAST_PATCHES) \
	eco/frame_stats/design_json.py grade/fast/design_json.py FORCE
	$(stamp)

$(FAST)/design.json: $(FAST_SRC)/inputs.sum
	rm -rf $(FAST_SRC)/rtl $(FAST_SRC)/tb $(FAST_SRC)/model $(FAST_SRC)/tests
	cp -r rtl tb model tests design.json $(FAST_SRC)/
	for patch in $(FAST_PATCHES); do patch -s -d $(FAST_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	python3 eco/frame_stats/design_json.py $(FAST_SRC) $@.copy
	python3 grade/fast/design_json.py $@.copy $@ $(FAST_PERIOD_NS) grade/fast/tce_fast_func.sdc
	rm $@.copy

include grade/fast/survey.mk

ifdef GRADE
# The release flow's targets, on the grade's own layout
SIGNOFF_CONFIG := signoff/tce_fast.toml
SIGNOFF_NEXT := true
SIGNOFF_LAST := true
SIGNOFF_STALL := true
endif

# In CI: the grade's flow through detailed routing with its reports against the pending list, its
# placed database before sign-off's early checks, its last netlist proved equal to its RTL, and the
# floorplan check
.PHONY: ci-fast
ci-fast: $(FAST)/design.json
	$(FAST_MAKE) eco check-reports early equiv-routed check-floorplan

# The locked bench on the grade's RTL at release 1.3's period as well, outside sign-off: the ratio of
# clk to apb_pclk moves from 8.2 to 7.4 between the two grades.
.PHONY: fast-bench-release-period
fast-bench-release-period: $(FAST)/design.json
	$(MAKE) -C $(FAST_SRC)/tb run PERIOD_NS=0.6734 BUILD=$(abspath $(FAST))/bench_0p6734
