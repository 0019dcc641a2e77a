# Release 1.1: frame statistics, made as an ECO on the routed database of release 1.0.
# Included by the Makefile. The patched copy of the RTL, model, testbench and cases is built under
# FRAME_STATS/src, and the layout of the ECO under FRAME_STATS beside the release build.

FRAME_STATS ?= $(dir $(BUILD))frame_stats
FRAME_STATS_SRC := $(FRAME_STATS)/src
FRAME_STATS_PATCHES := $(sort $(wildcard eco/frame_stats/*.patch))
FRAME_STATS_SOURCES := design.json $(shell find rtl tb model tests -type f -not -path 'tb/vectors/*' | sort)

.PHONY: frame-stats-src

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
