# Release 1.3 against release 1.2's GDS: a metal-only change leaves every base layer as it was.
# Included by the Makefile.

MASKS_START ?= $(SPARES)/views/tce.gds
MASKS_GDS ?= $(STALL)/views/tce.gds
MASKS_OUT ?= $(STALL)/checks/masks
MASKS_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
MASKS_BAD = $(MASKS_OUT)/bad

.PHONY: check-masks check-masks-bad

check-masks:
	mkdir -p $(MASKS_OUT)
	$(MASKS_PYTHON) scripts/check_masks.py $(MASKS_START) $(MASKS_GDS) --out $(MASKS_OUT)/masks.txt

# One scan flop of release 1.2 moved by a site. The check must end with 1 and name only layers that
# the flop draws, at least one of them a base layer.
check-masks-bad:
	rm -rf $(MASKS_BAD) && mkdir -p $(MASKS_BAD)
	$(MASKS_PYTHON) tests/cases/masks_bad.py $(MASKS_START) $(MASKS_BAD)
	@status=0; $(MASKS_PYTHON) scripts/check_masks.py $(MASKS_START) $(MASKS_BAD)/tce.gds --out $(MASKS_BAD)/masks.txt \
	    > $(MASKS_BAD)/check.log 2>&1 || status=$$?; \
	cat $(MASKS_BAD)/check.log; \
	if [ $$status -eq 1 ] && grep -q '^check_masks: base layer' $(MASKS_BAD)/check.log \
	    && ! grep '^check_masks: base layer' $(MASKS_BAD)/check.log | grep -v -F -f $(MASKS_BAD)/expected; \
	then echo "check-masks-bad: the moved flop fails on its base layers, as it must"; \
	else echo "check-masks-bad: the check ended with $$status on a moved flop"; exit 1; fi
