# Directed tests of the reset crossing between clk and apb_pclk in tce_regs: an access right after an
# APB reset, and a core reset of any length after the core has answered a STATUS or statistics
# access. Included by the Makefile. They run on the grades' RTL, and the bad input is release 1.3's,
# which must fail every test.

CROSSING_OUT ?= $(dir $(BUILD))crossing_tests
CROSSING_RTL ?= $(FAST_SRC)/rtl
CROSSING_BAD_RTL ?= $(STALL_SRC)/rtl

.PHONY: crossing-bench crossing-bench-bad

# $(1) run name, $(2) RTL folder, $(3) pass or fail: the verdict that the run must give
define crossing_run
	@mkdir -p $(CROSSING_OUT)
	@TCE_RTL=$(abspath $(2)) $(SIM_CROSSING) > $(CROSSING_OUT)/$(1).log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL) ' $(CROSSING_OUT)/$(1).log; tail -1 $(CROSSING_OUT)/$(1).log; \
	passed=$$(grep -c '^PASS ' $(CROSSING_OUT)/$(1).log); failed=$$(grep -c '^FAIL ' $(CROSSING_OUT)/$(1).log); \
	if [ $$status -eq 0 ] && [ $$passed -eq 18 ] && [ $$failed -eq 0 ] && tail -1 $(CROSSING_OUT)/$(1).log | grep -q '^CROSSING PASS'; \
	then verdict=pass; \
	elif [ $$status -eq 1 ] && [ $$failed -eq 18 ] && grep -q '^CROSSING FAIL' $(CROSSING_OUT)/$(1).log; then verdict=fail; \
	else verdict=error; fi; \
	echo "crossing tests, $(1): $$verdict (exit $$status, $$passed passed, $$failed failed, $(CROSSING_OUT)/$(1).log)"; \
	[ $$verdict = $(3) ]
endef

crossing-bench: $(FAST)/design.json
	$(call crossing_run,repaired,$(CROSSING_RTL),pass)

crossing-bench-bad: $(STALL)/design.json
	$(call crossing_run,release_1_3,$(CROSSING_BAD_RTL),fail)
