# Four-state runs of the testbench in Poppy, included by tb/Makefile
FOURSTATE_FLAGS ?=
FOURSTATE = poppy sim --top tce_tb --timescale 1ns/1ps --seed 1 --cache $(BUILD)/poppy-cache \
            $(FOURSTATE_FLAGS) $(SOURCES)

fourstate:
	@mkdir -p $(BUILD)
	$(call run_all,$(FOURSTATE),$(BUILD)/fourstate-logs)
