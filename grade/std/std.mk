# The 1.485 GHz grade: release 1.3's function with the reset crossing repaired, laid out anew by the
# grade flow at release 1.0's period in release 1.0's outline. Included by the Makefile. Its targets
# are the 1.6335 GHz grade's, run with its own folder, period and constraints.

STD ?= $(dir $(BUILD))std
STD_GRADE = FAST=$(STD) FAST_GRADE=std FAST_PERIOD_NS=0.6734 FAST_PERIOD_PS=673.4 \
	FAST_SDC_FUNC=grade/std/tce_std_func.sdc FAST_SDC_SHIFT=grade/std/tce_std_shift.sdc

.PHONY: std std-src std-spares std-signoff ci-std

std:
	$(MAKE) fast $(STD_GRADE)

std-src:
	$(MAKE) fast-src $(STD_GRADE)

std-spares:
	$(MAKE) fast-spares $(STD_GRADE)

std-signoff:
	$(MAKE) fast-signoff $(STD_GRADE)

ci-std:
	$(MAKE) ci-fast $(STD_GRADE)
