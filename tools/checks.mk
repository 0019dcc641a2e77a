# The project's own checks beside sign-off: reset in four states, scan shift, timing views and the
# targets that sign-off leaves out.
# Included by the Makefile after tools.mk, whose BUILD, THREADS, RTL_FILES and LIBERTY they use.

CHECKS ?= $(BUILD)/checks
SIM_TOOL ?= poppy
SIM_THREADS ?= 4
CHECK_TIMEOUT ?= 900

.PHONY: check-reset check-reset-final check-reset-bad check-scan check-scan-bad check-scan-domain-bad \
	check-scan-dropped-bad check-scan-spare-used-bad check-views check-views-bad check-targets check-targets-bad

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
# The reset crossing tests, on the RTL folder that TCE_RTL names
SIM_CROSSING = timeout $(CHECK_TIMEOUT) $(SIM_TOOL) sim --timescale 1ns/1ps --seed 1 --threads 1 --build-threads 1 \
	--top crossing_tb -F crossing/tb/crossing.f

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

RESET_RTL := $(RTL_FILES) $(wildcard tb/models/*.sv)
FINAL_NETLIST ?= $(BUILD)/eco/final.v

check-reset: $(BUILD)/synth/tce.v $(CHECKS)/cells/cells.v
	$(call reset_run,rtl,$(RESET_RTL),pass)
	$(call reset_run,synthesized,$(NETLIST_MODELS) $(BUILD)/synth/tce.v,pass)

# The final netlist has the chains stitched, so scan_out carries the last flop of each chain.
check-reset-final: $(FINAL_NETLIST) $(CHECKS)/cells/cells.v
	$(call reset_run,final,$(NETLIST_MODELS) $(FINAL_NETLIST),pass)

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

# Scan shift check on the stitched layout, DEF or netlist, and the chain list of the clock tree stage, which orders the chains by leaf.
# The bench shifts once for each clock of the list, with the other clock held.
SCAN_DESIGN ?= $(FINAL_NETLIST)
SCAN_CHAINS ?= $(BUILD)/clock_tree/scan_chains.txt
SCAN_SIMULATOR = $(SIM_NETLIST) --top scan_shift_tb
# Spare listing of the layout stage. Releases 1.0 and 1.1 have no spares and leave it empty.
SPARE_LISTING ?=
SPARE_OPTION = $(if $(SPARE_LISTING),--spares $(SPARE_LISTING))

check-scan: $(SCAN_DESIGN) $(CHECKS)/cells/cells.v
	@python3 scripts/check_scan.py --design $(SCAN_DESIGN) --chains $(SCAN_CHAINS) --out $(CHECKS)/scan \
	    --simulator '$(SCAN_SIMULATOR)' $(SPARE_OPTION)

# Bad input: chain 3 cut halfway. The check must fail on that chain alone.
SCAN_BAD := $(CHECKS)/scan_bad

check-scan-bad: $(SCAN_DESIGN) $(CHECKS)/cells/cells.v
	rm -rf $(SCAN_BAD) && mkdir -p $(SCAN_BAD)
	python3 tests/cases/scan_cut_chain.py $(SCAN_DESIGN) $(SCAN_CHAINS) 3 $(SCAN_BAD)/cut$(suffix $(SCAN_DESIGN))
	@python3 scripts/check_scan.py --design $(SCAN_BAD)/cut$(suffix $(SCAN_DESIGN)) --chains $(SCAN_CHAINS) \
	    --out $(SCAN_BAD) --simulator '$(SCAN_SIMULATOR)' $(SPARE_OPTION) > $(SCAN_BAD)/check.log; status=$$?; cat $(SCAN_BAD)/check.log; \
	if [ $$status -eq 1 ] && grep -q '^ *3 .* FAIL' $(SCAN_BAD)/check.log && grep -q '15 of 16 chains pass' $(SCAN_BAD)/check.log; \
	then echo "check-scan-bad: the cut chain fails, as it must"; \
	else echo "check-scan-bad: the check ended with $$status on a cut chain"; exit 1; fi

# Bad input: a clk flop of chain 5 moved into chain 0 after an apb_pclk flop, with chain 5 closed
# and the chain list rewritten to match. Chain 0 must fail on both the clock trace and its shift
# with apb_pclk alone, and every other chain must pass.
SCAN_DOMAIN_BAD := $(CHECKS)/scan_domain_bad

check-scan-domain-bad: $(SCAN_DESIGN) $(CHECKS)/cells/cells.v
	rm -rf $(SCAN_DOMAIN_BAD) && mkdir -p $(SCAN_DOMAIN_BAD)
	python3 tests/cases/scan_cross_domain.py $(SCAN_DESIGN) $(SCAN_CHAINS) 5 0 \
	    $(SCAN_DOMAIN_BAD)/crossed$(suffix $(SCAN_DESIGN)) $(SCAN_DOMAIN_BAD)/scan_chains.txt
	@python3 scripts/check_scan.py --design $(SCAN_DOMAIN_BAD)/crossed$(suffix $(SCAN_DESIGN)) \
	    --chains $(SCAN_DOMAIN_BAD)/scan_chains.txt --out $(SCAN_DOMAIN_BAD) --simulator '$(SCAN_SIMULATOR)' $(SPARE_OPTION) \
	    > $(SCAN_DOMAIN_BAD)/check.log; status=$$?; cat $(SCAN_DOMAIN_BAD)/check.log; \
	if [ $$status -eq 1 ] && grep -q '^ *0 apb_pclk .* FAIL clock domain: .* clocked from clk, listed apb_pclk; shift on apb_pclk alone' \
	        $(SCAN_DOMAIN_BAD)/check.log && grep -q '15 of 16 chains pass' $(SCAN_DOMAIN_BAD)/check.log; \
	then echo "check-scan-domain-bad: chain 0 fails on the clk flop, as it must"; \
	else echo "check-scan-domain-bad: the check ended with $$status on a chain that crosses clocks"; exit 1; fi

# Bad input: the flop halfway along chain 7 bypassed, its scan input tied, and the chain list
# rewritten to match. Every chain passes, and the flop must fail as off the chains. Netlists only.
SCAN_DROPPED_BAD := $(CHECKS)/scan_dropped_bad

check-scan-dropped-bad: $(SCAN_DESIGN) $(CHECKS)/cells/cells.v
	rm -rf $(SCAN_DROPPED_BAD) && mkdir -p $(SCAN_DROPPED_BAD)
	python3 tests/cases/scan_dropped_flop.py $(SCAN_DESIGN) $(SCAN_CHAINS) 7 $(SCAN_DROPPED_BAD)/dropped.v \
	    $(SCAN_DROPPED_BAD)/scan_chains.txt | tee $(SCAN_DROPPED_BAD)/case.log
	@python3 scripts/check_scan.py --design $(SCAN_DROPPED_BAD)/dropped.v --chains $(SCAN_DROPPED_BAD)/scan_chains.txt \
	    --out $(SCAN_DROPPED_BAD) --simulator '$(SCAN_SIMULATOR)' $(SPARE_OPTION) > $(SCAN_DROPPED_BAD)/check.log; \
	status=$$?; cat $(SCAN_DROPPED_BAD)/check.log; \
	flop=$$(sed -n 's/^scan_dropped_flop: .* bypassed: //p' $(SCAN_DROPPED_BAD)/case.log); \
	if [ $$status -eq 1 ] && [ -n "$$flop" ] && grep -qF "FAIL flop $$flop: off the chains (" $(SCAN_DROPPED_BAD)/check.log \
	        && grep -q '16 of 16 chains pass' $(SCAN_DROPPED_BAD)/check.log; \
	then echo "check-scan-dropped-bad: the bypassed flop fails as off the chains, as it must"; \
	else echo "check-scan-dropped-bad: the check ended with $$status on a bypassed flop"; exit 1; fi

# Bad input: a spare flop with a live net on D and no place on a chain. With a spare listing the
# first listed spare flop is used; without one a spare flop is added with a one-row listing.
# The check must fail naming it as a used spare, with every chain passing. Netlists only.
SCAN_SPARE_BAD := $(CHECKS)/scan_spare_used_bad

check-scan-spare-used-bad: $(SCAN_DESIGN) $(CHECKS)/cells/cells.v
	rm -rf $(SCAN_SPARE_BAD) && mkdir -p $(SCAN_SPARE_BAD)
	python3 tests/cases/scan_spare_used.py $(SCAN_DESIGN) $(SCAN_CHAINS) $(SCAN_SPARE_BAD)/used.v \
	    $(SCAN_SPARE_BAD)/spares.tsv $(SPARE_LISTING) | tee $(SCAN_SPARE_BAD)/case.log
	@python3 scripts/check_scan.py --design $(SCAN_SPARE_BAD)/used.v --chains $(SCAN_CHAINS) --out $(SCAN_SPARE_BAD) \
	    --simulator '$(SCAN_SIMULATOR)' --spares $(SCAN_SPARE_BAD)/spares.tsv > $(SCAN_SPARE_BAD)/check.log; \
	status=$$?; cat $(SCAN_SPARE_BAD)/check.log; \
	spare=$$(sed -n 's/^scan_spare_used: .* used: \([^,]*\),.*/\1/p' $(SCAN_SPARE_BAD)/case.log); \
	if [ $$status -eq 1 ] && [ -n "$$spare" ] && grep -qF "FAIL flop $$spare: used spare off the chains (D on " \
	        $(SCAN_SPARE_BAD)/check.log && grep -q '16 of 16 chains pass' $(SCAN_SPARE_BAD)/check.log; \
	then echo "check-scan-spare-used-bad: the used spare fails as off the chains, as it must"; \
	else echo "check-scan-spare-used-bad: the check ended with $$status on a used spare"; exit 1; fi

# Timing views against flat timing of the layout with its parasitics, one corner a session
VIEW_DIR ?= $(BUILD)/views
VIEW_LIBS ?= ss=$(VIEW_DIR)/tce_ss.lib tt=$(VIEW_DIR)/tce_tt.lib ff=$(VIEW_DIR)/tce_ff.lib
VIEW_SHIFT_LIBS ?= ss=$(VIEW_DIR)/tce_shift_ss.lib tt=$(VIEW_DIR)/tce_shift_tt.lib ff=$(VIEW_DIR)/tce_shift_ff.lib
VIEWS_DESIGN ?= $(FINAL_NETLIST)
VIEWS_SPEF ?= $(BUILD)/eco/final.spef
VIEW_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
corner_liberty = $(foreach vt,LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA,$(wildcard $(VIEW_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_*.lib.gz)) \
	$(VIEW_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
	$(VIEW_LIB_DIR)/fakeram_256x64.lib $(VIEW_LIB_DIR)/fakeregfile_128x64.lib
VIEW_CORNER_LIBS = --libs ss="$(call corner_liberty,SS)" --libs tt="$(call corner_liberty,TT)" --libs ff="$(call corner_liberty,FF)"
VIEW_FILES = $(foreach view,$(VIEW_LIBS) $(VIEW_SHIFT_LIBS),$(lastword $(subst =, ,$(view)))) $(VIEWS_DESIGN) $(VIEWS_SPEF)

# Functional views, then the shift views with the scan ports
check-views: $(VIEW_FILES)
	@status=0; python3 scripts/check_views.py --design $(VIEWS_DESIGN) --spef $(VIEWS_SPEF) --out $(CHECKS)/views \
	    --clk-period $(CLK_PERIOD_PS) $(addprefix --view ,$(VIEW_LIBS)) $(VIEW_CORNER_LIBS) || status=1; \
	python3 scripts/check_views.py --design $(VIEWS_DESIGN) --spef $(VIEWS_SPEF) --out $(CHECKS)/views_shift --mode shift \
	    $(addprefix --view ,$(VIEW_SHIFT_LIBS)) $(VIEW_CORNER_LIBS) || status=1; exit $$status

# Bad input: the SS view with the setup arc of pix_tvalid 20 ps late and the latency of apb_pclk
# left out. The check must find both.
VIEWS_BAD := $(CHECKS)/views_bad
VIEW_SS ?= $(patsubst ss=%,%,$(filter ss=%,$(VIEW_LIBS)))

check-views-bad: $(VIEW_FILES)
	rm -rf $(VIEWS_BAD) && mkdir -p $(VIEWS_BAD)
	python3 tests/cases/view_skew_arc.py $(VIEW_SS) pix_tvalid $(VIEWS_BAD)/tce_ss.lib
	@python3 scripts/check_views.py --design $(VIEWS_DESIGN) --spef $(VIEWS_SPEF) --out $(VIEWS_BAD) \
	    --clk-period $(CLK_PERIOD_PS) --view ss=$(VIEWS_BAD)/tce_ss.lib $(VIEW_CORNER_LIBS) > $(VIEWS_BAD)/check.log; status=$$?; cat $(VIEWS_BAD)/check.log; \
	if [ $$status -eq 1 ] && grep -q '^FAIL pix_tvalid setup against clk' $(VIEWS_BAD)/ss/failures.txt \
	    && grep -q '^FAIL apb_pclk states no' $(VIEWS_BAD)/ss/failures.txt; \
	then echo "check-views-bad: the skewed arc and the missing latency fail, as they must"; \
	else echo "check-views-bad: the check ended with $$status on a bad view"; exit 1; fi

# Targets that sign-off leaves out, on the final layout and its abstract: Vt mix, clock gating,
# the west and east pin pairs, and the neighbour at the instance pitch
TARGETS_DEF ?= $(BUILD)/eco/final.def
TARGETS_LEF ?= $(VIEW_DIR)/tce.lef
TARGETS_TECH_LEF ?= $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
TARGETS_ARGS = $(BUILD)/synth/tce.v flow/settings.tcl $(TARGETS_TECH_LEF)

check-targets: $(TARGETS_DEF) $(TARGETS_LEF) $(BUILD)/synth/tce.v
	python3 scripts/check_targets.py $(TARGETS_DEF) $(TARGETS_LEF) $(TARGETS_ARGS)

# Bad inputs: LVT logic made SLVT, one gate without its enable, one east pin moved. Each must fail.
TARGETS_BAD := $(CHECKS)/targets_bad

check-targets-bad: $(TARGETS_DEF) $(TARGETS_LEF) $(BUILD)/synth/tce.v
	rm -rf $(TARGETS_BAD) && mkdir -p $(TARGETS_BAD)
	python3 tests/cases/targets_bad.py $(TARGETS_DEF) $(TARGETS_LEF) $(TARGETS_BAD)/bad.def $(TARGETS_BAD)/bad.lef
	@python3 scripts/check_targets.py $(TARGETS_BAD)/bad.def $(TARGETS_BAD)/bad.lef $(TARGETS_ARGS) \
	    > $(TARGETS_BAD)/check.log; status=$$?; grep -v '^       ' $(TARGETS_BAD)/check.log; \
	if [ $$status -eq 1 ] && [ $$(grep -cE '^FAIL (SLVT share|gate enables driven|abstract pin pairs) ' $(TARGETS_BAD)/check.log) -eq 3 ]; \
	then echo "check-targets-bad: the three faults fail, as they must"; \
	else echo "check-targets-bad: the check ended with $$status on the bad layout"; exit 1; fi
