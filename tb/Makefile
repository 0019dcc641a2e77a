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

.PHONY: all build run fourstate clean
all: run

build: $(BUILD)/verilator/tce_tb

$(BUILD)/verilator/tce_tb: $(SOURCES) $(ROOT)/tb/Makefile
	mkdir -p $(BUILD)
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j 8 --top tce_tb $(VERILATOR_FLAGS) \
	  --Mdir $(BUILD)/verilator -o tce_tb $(SOURCES) > $(BUILD)/verilator.log 2>&1 \
	  || { tail -n 30 $(BUILD)/verilator.log; exit 1; }

run: $(BUILD)/verilator/tce_tb
	$(call run_all,$(BUILD)/verilator/tce_tb,$(BUILD)/logs)

-include $(ROOT)/tools/sim.mk

clean:
	rm -rf $(BUILD)/verilator $(BUILD)/logs
