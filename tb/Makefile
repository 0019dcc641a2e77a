# Testbench runs: make -C tb (open simulator), make -C tb fourstate
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
BUILD := $(ROOT)/build/tb

# The sign-off configuration lists the RTL in design.json. Before it
# exists, take the package first and then every other RTL file.
RTL := $(shell cd $(ROOT) && if [ -f design.json ]; then \
         python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'; \
       else ls rtl/tce_pkg.sv; ls rtl/*.sv | grep -v tce_pkg.sv; fi)
MODELS := $(sort $(wildcard $(ROOT)/tb/models/*.sv))
BENCH := tb/tce_tb.sv
SOURCES := $(addprefix $(ROOT)/,$(RTL)) $(MODELS) $(ROOT)/$(BENCH)

# Runs and their plusargs
RUNS := workload reset_core reset_apb codec_switch reuse_onoff backpressure \
        hist_timing hist_tlast apply random_1 random_2 ties
PLUSARGS_random_1 := +test=random_1 +seed=1
PLUSARGS_random_2 := +test=random_2 +seed=2
plusargs = $(or $(PLUSARGS_$(1)),+test=$(1))
PERIOD_NS := 0.6734
RUN ?= $(RUNS)
VERILATOR_FLAGS ?=
BUILD_JOBS ?= 4

# Runs every entry of RUN with the command $(1) and logs to $(2). A run
# passes when the last line the bench printed is BENCH PASS.
define run_all
	@mkdir -p $(2)
	@rm -f $(2)/summary.txt $(2)/figures.txt
	@cd $(ROOT) && $(foreach r,$(RUN),tb/run_one.sh $(2) $(r) '$(1)' $(call plusargs,$(r)) +period_ns=$(PERIOD_NS);) true
	@cat $(2)/summary.txt $(2)/figures.txt
	@awk '{ total += $$(NF - 1) } END { printf "total %.2f s\n", total }' $(2)/summary.txt
	@! grep -q ' FAIL ' $(2)/summary.txt
endef

.PHONY: all build run fourstate bad clean
all: run

build: $(BUILD)/verilator/tce_tb

$(BUILD)/verilator/tce_tb: $(SOURCES) $(ROOT)/tb/Makefile
	mkdir -p $(BUILD)
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j $(BUILD_JOBS) --top tce_tb $(VERILATOR_FLAGS) \
	  --Mdir $(BUILD)/verilator -o tce_tb $(SOURCES) > $(BUILD)/verilator.log 2>&1 \
	  || { tail -n 30 $(BUILD)/verilator.log; exit 1; }

run: $(BUILD)/verilator/tce_tb
	$(call run_all,$(BUILD)/verilator/tce_tb,$(BUILD)/logs)

# Bad inputs of the queue read and settings checks. Each patch of tests/cases goes
# into a copy of the RTL under build/tests, and its run must end in BENCH FAIL with
# an error that matches the pattern given.
BAD := $(ROOT)/build/tests
BAD_CASES := queue_read_done queue_extra_read settings_apply_kept settings_request_lost \
             settings_release_skipped
BAD_RUN_queue_read_done := workload
BAD_ERROR_queue_read_done := tag [0-9a-f]*: block
BAD_RUN_queue_extra_read := workload
BAD_ERROR_queue_extra_read := queue RAM reads for
BAD_RUN_settings_apply_kept := reset_apb
BAD_ERROR_settings_apply_kept := frame 10 tag
BAD_CASES += status_reset_waiting
BAD_RUN_status_reset_waiting := reset_apb
BAD_ERROR_status_reset_waiting := APB reset in a STATUS read of frame 2. APB read of 000
BAD_RUN_settings_request_lost := reset_apb
BAD_ERROR_settings_request_lost := frame 11 tag
BAD_RUN_settings_release_skipped := reset_core
BAD_ERROR_settings_release_skipped := frame 12 tag

bad:
	@set -e; $(foreach name,$(BAD_CASES), \
	    rm -rf $(BAD)/$(name) && mkdir -p $(BAD)/$(name) && cp -r $(ROOT)/rtl $(BAD)/$(name)/; \
	    patch -s -d $(BAD)/$(name) -p1 < $(ROOT)/tests/cases/$(name).patch; \
	    verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j $(BUILD_JOBS) --top tce_tb \
	      --Mdir $(BAD)/$(name)/verilator -o tce_tb $(subst $(ROOT)/rtl/,$(BAD)/$(name)/rtl/,$(SOURCES)) \
	      > $(BAD)/$(name)/verilator.log 2>&1 || { tail -n 30 $(BAD)/$(name)/verilator.log; exit 1; }; \
	    (cd $(ROOT) && $(BAD)/$(name)/verilator/tce_tb $(call plusargs,$(BAD_RUN_$(name))) +period_ns=$(PERIOD_NS) \
	      > $(BAD)/$(name)/run.log 2>&1) || true; \
	    line=$$(grep -m 1 'ERROR.*$(BAD_ERROR_$(name))' $(BAD)/$(name)/run.log || true); \
	    if grep -q 'BENCH FAIL' $(BAD)/$(name)/run.log && [ -n "$$line" ]; then \
	        echo "$(name), $(BAD_RUN_$(name)):$$line"; \
	    else echo "$(name): the $(BAD_RUN_$(name)) run did not fail as it must ($(BAD)/$(name)/run.log)"; exit 1; fi;)
	@echo "BENCH BAD PASS"

-include $(ROOT)/tools/sim.mk

clean:
	rm -rf $(BUILD)/verilator $(BUILD)/logs
