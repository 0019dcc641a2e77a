# Bad inputs of every release's testbench

.PHONY: bench-bad

# Release 1.0's bench in tb/, then the patched copies of releases 1.1 and 1.3,
# each with its own RTL, bench and build folder. Each part fails unless every
# bad input ends its run in BENCH FAIL with the error it aims at. Release 1.3's
# bad inputs stay in eco/stall/bad, outside its copy.
bench-bad: $(FRAME_STATS)/design.json $(STALL)/design.json
	$(MAKE) -C tb bad
	$(MAKE) -C $(FRAME_STATS_SRC)/tb bad
	$(MAKE) -C $(STALL_SRC)/tb bad STALL_BAD=$(abspath eco/stall/bad)
