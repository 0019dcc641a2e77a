# The project's own checks beside sign-off: reset in four states, scan shift, timing views.
# Included by the Makefile after tools.mk, whose BUILD, THREADS, RTL_FILES and LIBERTY they use.

CHECKS ?= build/checks
SIM_TOOL ?= poppy
SIM_THREADS ?= 4
CHECK_TIMEOUT ?= 900

.PHONY: check-reset check-reset-bad check-scan check-scan-bad check-views check-views-bad

# Kit cell models
# The kit models its cells in RVT only. The netlists use LVT and SLVT, whose function is the same,
# so the models are renamed into both. Their UDPs are repeated in every file and kept once.
CELL_MODEL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODEL_FILES := $(sort $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*_RVT_TT_*.v)) $(CELL_MODEL_DIR)/empty.v
RAM_MODELS := tb/models/fakeram_256x64.sv tb/models/fakeregfile_128x64.sv

$(CHECKS)/cells/cells.v: $(CELL_MODEL_FILES) tools/checks.mk
	@mkdir -p $(@D)
	@{ echo "// generated-by: tools/checks.mk, the kit's RVT cell models renamed to LVT and SLVT"; \
	  awk '/^primitive/ { keep = !seen[$$2]++ } keep { print } /^endprimitive/ { keep = 0 }' $(CELL_MODEL_FILES); \
	  for flavour in L SL; do \
	    sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $(CELL_MODEL_FILES); \
	  done; } > $@

# Simulator commands
# Netlists run from X with the cell models and no specify blocks, so every cell has zero delay.
SIM_FOUR_STATE = timeout $(CHECK_TIMEOUT) $(SIM_TOOL) sim --timescale 1ns/1ps --seed 1 --threads $(SIM_THREADS)
NETLIST_MODELS = -nospecify $(abspath $(CHECKS)/cells/cells.v) $(abspath $(RAM_MODELS))
SIM_NETLIST = $(SIM_FOUR_STATE) $(NETLIST_MODELS)

# Reset check
# $(1) run name, $(2) sources, $(3) pass or fail: the verdict that the run must give
define reset_run
	@mkdir -p $(CHECKS)/reset
	@$(SIM_FOUR_STATE) --top reset_xcheck_tb $(2) tb/reset_xcheck_tb.sv > $(CHECKS)/reset/$(1).log 2>&1; status=$$?; \
	sed -n '/^ *output /,/RESET XCHECK/p' $(CHECKS)/reset/$(1).log; \
	if [ $$status -eq 0 ] && grep -q '^RESET XCHECK PASS' $(CHECKS)/reset/$(1).log; then verdict=pass; \
	elif [ $$status -eq 1 ] && grep -q 'RESET XCHECK FAIL' $(CHECKS)/reset/$(1).log; then verdict=fail; \
	else verdict=error; fi; \
	echo "reset check, $(1): $$verdict (exit $$status, $(CHECKS)/reset/$(1).log)"; \
	[ $$verdict = $(3) ]
endef

RESET_NETLIST ?= $(BUILD)/synth/tce.v
RESET_RTL := $(RTL_FILES) $(wildcard tb/models/*.sv)

check-reset: $(RESET_NETLIST) $(CHECKS)/cells/cells.v
	$(call reset_run,rtl,$(RESET_RTL),pass)
	$(call reset_run,netlist,$(NETLIST_MODELS) $(RESET_NETLIST),pass)

# Bad inputs: the RTL with the ingress spacing counter out of reset, and a netlist whose
# ingress ready flop loads its own output. Each must fail on pix_tready.
RESET_BAD := $(CHECKS)/reset_bad

check-reset-bad: $(BUILD)/synth/tce.v $(CHECKS)/cells/cells.v
	rm -rf $(RESET_BAD) && mkdir -p $(RESET_BAD) && cp -r rtl $(RESET_BAD)/
	patch -s -d $(RESET_BAD) -p1 < tests/cases/reset_cut.patch
	python3 tests/cases/reset_cut_netlist.py $(BUILD)/synth/tce.v u_ingress.ready_q $(RESET_BAD)/tce.v
	$(call reset_run,rtl_bad,$(RESET_RTL:rtl/%=$(RESET_BAD)/rtl/%),fail)
	$(call reset_run,netlist_bad,$(NETLIST_MODELS) $(RESET_BAD)/tce.v,fail)
	awk '$$1 == "pix_tready" && $$3 > 0' $(CHECKS)/reset/rtl_bad.log $(CHECKS)/reset/netlist_bad.log | wc -l | grep -qx 2
	@echo "check-reset-bad: both bad inputs fail on pix_tready, as they must"

# Scan shift check on the stitched layout, DEF or netlist, and the flow's chain list
SCAN_DESIGN ?= $(BUILD)/place/placed.def
SCAN_CHAINS ?= $(BUILD)/stitch/scan_chains.txt
SCAN_SIMULATOR = $(SIM_NETLIST) --top scan_shift_tb

check-scan: $(SCAN_DESIGN) $(CHECKS)/cells/cells.v
	python3 scripts/check_scan.py --design $(SCAN_DESIGN) --chains $(SCAN_CHAINS) --out $(CHECKS)/scan \
	    --simulator '$(SCAN_SIMULATOR)'

# Bad input: chain 3 cut halfway. The check must fail on that chain alone.
SCAN_BAD := $(CHECKS)/scan_bad

check-scan-bad: $(SCAN_DESIGN) $(CHECKS)/cells/cells.v
	rm -rf $(SCAN_BAD) && mkdir -p $(SCAN_BAD)
	python3 tests/cases/scan_cut_chain.py $(SCAN_DESIGN) $(SCAN_CHAINS) 3 $(SCAN_BAD)/cut$(suffix $(SCAN_DESIGN))
	@python3 scripts/check_scan.py --design $(SCAN_BAD)/cut$(suffix $(SCAN_DESIGN)) --chains $(SCAN_CHAINS) \
	    --out $(SCAN_BAD) --simulator '$(SCAN_SIMULATOR)' > $(SCAN_BAD)/check.log; status=$$?; cat $(SCAN_BAD)/check.log; \
	if [ $$status -eq 1 ] && grep -q '^ *3 .* FAIL' $(SCAN_BAD)/check.log && grep -q '15 of 16 chains pass' $(SCAN_BAD)/check.log; \
	then echo "check-scan-bad: the cut chain fails, as it must"; \
	else echo "check-scan-bad: the check ended with $$status on a cut chain"; exit 1; fi
