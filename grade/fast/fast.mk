# The speed grades: new layouts of release 1.3's function with the reset crossing repaired, in
# release 1.0's outline. Included by the Makefile. A grade synthesizes release 1.3's patched sources
# and the repair on a copy under FAST/src, and runs the flow in FAST with its own constraints and
# the grade settings. The 1.6335 GHz grade is built by these rules as they stand; the 1.485 GHz
# grade (grade/std/std.mk) runs them with its own names and period.

FAST ?= $(dir $(BUILD))fast
FAST_SRC := $(FAST)/src
FAST_GRADE := fast
FAST_PERIOD_NS := 0.6122
FAST_PERIOD_PS := 612.2
# Release 1.0's build, whose abstract and final layout each grade must match pin for pin
RELEASE_FLOW ?= $(BUILD)
# The grade's layout is built with six threads wherever it is built, so that CI, sign-off and
# development give the same database, and CI can route it beside release 1.0's at eight.
FAST_THREADS := 6
FAST_PATCHES := $(STALL_PATCHES) crossing/rtl.patch
FAST_SDC_FUNC := grade/fast/tce_fast_func.sdc
FAST_SDC_SHIFT := grade/fast/tce_fast_shift.sdc
FAST_SDC := $(FAST_SDC_FUNC) $(FAST_SDC_SHIFT) $(wildcard $(dir $(FAST_SDC_FUNC))*crossings.sdc) \
	constraints/tce_interface.sdc constraints/tce_scan.sdc

FAST_MAKE = $(MAKE) BUILD=$(FAST) GRADE=$(FAST_GRADE) THREADS=$(FAST_THREADS) STALL=$(STALL) RELEASE_FLOW=$(RELEASE_FLOW) \
	CLK_PERIOD_PS=$(FAST_PERIOD_PS) RELEASE_BUILD= SPARES_START= STALL_START= DESIGN_JSON=$(FAST)/design.json \
	SDC_FUNC=$(FAST_SDC_FUNC) SDC_SHIFT=$(FAST_SDC_SHIFT) SYNTH_SDC=$(FAST_SDC_FUNC) \
	SDC_ALL="$(FAST_SDC)" FLOW_GRADE_SETTINGS=grade/fast/settings.tcl
FAST_TARGETS ?= eco

.PHONY: fast fast-src

fast: $(FAST)/design.json
	$(FAST_MAKE) $(FAST_TARGETS)

# Patched copy: release 1.3's patches, then the repair of the reset crossing. Its bench reads the
# vectors of release 1.1's copy, so that copy comes first.
fast-src: $(FRAME_STATS)/design.json $(FAST)/design.json

$(FAST_SRC)/inputs.sum: $(FRAME_STATS_SOURCES) $(wildcard tb/vectors/*/*) $(FAST_PATCHES) \
	eco/frame_stats/design_json.py grade/fast/design_json.py FORCE
	$(stamp)

$(FAST)/design.json: $(FAST_SRC)/inputs.sum
	rm -rf $(FAST_SRC)/rtl $(FAST_SRC)/tb $(FAST_SRC)/model $(FAST_SRC)/tests
	cp -r rtl tb model tests design.json $(FAST_SRC)/
	for patch in $(FAST_PATCHES); do patch -s -d $(FAST_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	python3 eco/frame_stats/design_json.py $(FAST_SRC) $@.copy
	python3 grade/fast/design_json.py $@.copy $@ $(FAST_PERIOD_NS) $(FAST_SDC_FUNC)
	rm $@.copy

include grade/fast/survey.mk

ifdef GRADE
# The release flow's targets, on the grade's own layout, whose abstract must match release 1.0's
SIGNOFF_CONFIG := signoff/tce_$(GRADE).toml
SIGNOFF_NEXT := true
SIGNOFF_FAST := true
OWN_CHECKS += check-abstract-drop-in check-abstract-drop-in-bad check-reset-bounds check-reset-bounds-handoff
# The rows kept for the spare clusters are hard blockages in the RAM channels until the ECO's end,
# so the floorplan check reads the final layout, where fill has taken them.
FLOORPLAN_DEF := $(BUILD)/eco/final.def
else ifeq ($(RELEASE_BUILD)$(SPARES_START)$(STALL_START),)
# The release build's sign-off ends with the grade's: its flow, its spare stage, and in the spare
# build the sign-off command and the project's checks
SIGNOFF_FAST ?= $(MAKE) fast-signoff
else
SIGNOFF_FAST := true
endif

# In CI: the grade's flow through detailed routing with its reports against the pending list, its
# placed database before sign-off's early checks, its last netlist proved equal to its RTL, and the
# floorplan check
.PHONY: ci-fast
ci-fast: $(FAST)/design.json
	$(FAST_MAKE) eco check-reports early equiv-routed check-floorplan check-reset-bounds

# The locked bench on the grade's RTL at release 1.3's period as well, outside sign-off: the ratio of
# clk to apb_pclk moves from 8.2 to 7.4 between the two grades.
.PHONY: fast-bench-release-period
fast-bench-release-period: $(FAST)/design.json
	$(MAKE) -C $(FAST_SRC)/tb run PERIOD_NS=0.6734 BUILD=$(abspath $(FAST))/bench_0p6734
include grade/fast/spares.mk

# The grade's abstract against release 1.0's, which releases 1.1 to 1.3 keep: size, every signal pin's and supply pin's shapes, so
# that the grade drops into the SoC row in its place. Its bad input moves one pin.
.PHONY: check-abstract-drop-in check-abstract-drop-in-bad
ABSTRACT_AGAINST ?= $(RELEASE_FLOW)/views/tce.lef
DROP_IN_BAD := $(CHECKS)/abstract_drop_in_bad

check-abstract-drop-in: $(BUILD)/views/tce.lef
	python3 scripts/compare_abstract.py $< $(ABSTRACT_AGAINST)

check-abstract-drop-in-bad: $(BUILD)/views/tce.lef
	rm -rf $(DROP_IN_BAD) && mkdir -p $(DROP_IN_BAD)
	python3 tests/cases/abstract_moved_pin.py $< $(DROP_IN_BAD)/tce.lef
	@python3 scripts/compare_abstract.py $(DROP_IN_BAD)/tce.lef $(ABSTRACT_AGAINST) > $(DROP_IN_BAD)/check.log; \
	status=$$?; cat $(DROP_IN_BAD)/check.log; \
	if [ $$status -eq 1 ] && grep -q '^FAIL signal pins .*differ: pix_tvalid$$' $(DROP_IN_BAD)/check.log; \
	then echo "check-abstract-drop-in-bad: the moved pin fails, as it must"; \
	else echo "check-abstract-drop-in-bad: the check ended with $$status on a moved pin"; exit 1; fi

# The grade's final layout under release 1.3's constraints (clk at 673.4 ps), as a figure
.PHONY: fast-slack-release-period
fast-slack-release-period: $(FAST_SPARES)/eco/final.def
	mkdir -p $(FAST)/slack_673
	FLOW_STAGE_IN=$(FAST_SPARES)/eco/final.odb FLOW_SDC=constraints/tce_func.sdc $(LAYOUT) grade/fast/slack_at.tcl \
	    > $(FAST)/slack_673/log.txt 2>&1 || { tail -20 $(FAST)/slack_673/log.txt; exit 1; }
	grep '^slack_at:' $(FAST)/slack_673/log.txt
FAST_SPARES_MAKE += THREADS=$(FAST_THREADS) STALL=$(STALL)

# The grade's sign-off on its own: the flow, the spare stage, and in the spare build the views, the
# sign-off command and the project's checks
.PHONY: fast-signoff
fast-signoff:
	$(MAKE) $(RELEASE_FLOW)/views/tce.lef
	$(MAKE) fast
	$(MAKE) fast-spares
	$(FAST_SPARES_MAKE) signoff SIGNOFF_OUT=$(FAST_SPARES)/signoff
