# The tools of the flow and how each step calls them. The Makefile names none of them.

SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
EQUIV_TOOL := eqcheck
SIM_TOOL := poppy

# Synthesis: OUT_DIR SDC THREADS RTL_FILES..
SYNTHESIZE = $(SYNTH_TOOL) tools/synth.tcl

# Layout: one script per stage, with the hooks below
LAYOUT = FLOW_HOOK_DIR=tools/hooks $(LAYOUT_TOOL) -no_init -exit -threads $(THREADS)

# Equivalence of a netlist with the RTL. The checker refuses paths through a
# symbolic link and inputs in its own folder, so it runs in the real folder with its inputs one
# level down. The scan outputs come off both sides, and scan_en is held low. Where the reference's
# findings show values that the RTL leaves open, an x of the reference may take any value.
EQUIV_WALL_S ?= 3600
comma := ,
EQUIV_LIBS = $(subst ' ','$(comma) ',$(strip $(patsubst %,'%',$(LIBERTY))))

# Equivalence of a netlist with the RTL: $(1) netlist, $(2) folder
define equivalence
	rm -rf $(2) && mkdir -p $(2)/in
	$(SYNTH_TOOL) ref --top tce $(LIBERTY:%=--lib %) --remove-port scan_out --findings $(2)/findings.txt \
	    -o $(2)/in/ref.v $(RTL_FILES) > $(2)/ref.log 2>&1
	python3 tools/drop_ports.py scan_out < $(1) > $(2)/in/net.v
	cp -r $(BUILD)/synth/stages $(2)/in/stages
	golden_x=free; grep -qE '^(x|undriven|full_case|parallel_case)\b' $(2)/findings.txt && golden_x=dont_care; \
	sed -e "s|@LIBS@|$(EQUIV_LIBS)|" -e 's|@WALL@|$(EQUIV_WALL_S)|' -e 's|@THREADS@|$(THREADS)|' \
	    -e "s|@GOLDEN_X@|$$golden_x|" tools/equiv.yaml > $(2)/job.yaml
	cd "$$(realpath $(2))" && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1 \
	    || { tail -30 run.log; exit 1; }
	tail -5 $(2)/run.log
	touch $(2)/pass
endef

$(BUILD)/equiv/pass: $(BUILD)/synth/tce.v tools/equiv.yaml tools/drop_ports.py
	$(call equivalence,$(BUILD)/synth/tce.v,$(BUILD)/equiv)

# The routed netlist, with its scan chains, held to the RTL with scan_en low
$(BUILD)/equiv_routed/pass: $(BUILD)/eco/final.def tools/equiv.yaml tools/drop_ports.py
	$(call equivalence,$(BUILD)/eco/final.v,$(BUILD)/equiv_routed)
