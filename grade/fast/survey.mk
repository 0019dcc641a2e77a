# Timing survey of release 1.3's final layout at the grade's period, on the flow's own SPEF

# The release 1.3 build whose final database is read; it is never rebuilt here
SURVEY_START ?= build/stall
SURVEY ?= $(dir $(BUILD))survey
SURVEY_SDC := grade/fast/survey_stall.sdc
SURVEY_SIGNOFF ?=
SURVEY_BAD := $(SURVEY)/bad

.PHONY: fast-survey fast-survey-bad

fast-survey: $(SURVEY)/survey.txt

$(SURVEY)/paths.tsv: $(SURVEY_START)/eco/final.odb $(SURVEY_START)/eco/final.spef grade/fast/survey.tcl $(SURVEY_SDC) \
	grade/fast/tce_fast_func.sdc grade/fast/tce_fast_crossings.sdc constraints/tce_interface.sdc constraints/tce_scan.sdc \
	flow/setup.tcl flow/settings.tcl flow/clock_report.tcl
	mkdir -p $(@D)
	FLOW_STAGE_DIR=$(@D) FLOW_STAGE_IN=$< FLOW_SDC=$(SURVEY_SDC) \
	    $(LAYOUT) grade/fast/survey.tcl > $(@D)/log.txt 2>&1 || { tail -20 $(@D)/log.txt; exit 1; }
	grep '^survey:' $(@D)/log.txt

$(SURVEY)/survey.txt: $(SURVEY)/paths.tsv grade/fast/survey.py $(SURVEY_SIGNOFF)
	python3 grade/fast/survey.py --reports $(@D) --out $(@D) $(if $(SURVEY_SIGNOFF),--signoff $(SURVEY_SIGNOFF))

# A failing path cut off before its slack line, as a run stopped mid-report leaves it. The survey
# must refuse it: exit code 2, and the line named.
fast-survey-bad:
	rm -rf $(SURVEY_BAD) && mkdir -p $(SURVEY_BAD)
	@python3 grade/fast/survey.py --reports tests/cases/survey_bad --out $(SURVEY_BAD) > $(SURVEY_BAD)/check.log 2>&1; \
	status=$$?; cat $(SURVEY_BAD)/check.log; \
	if [ $$status -eq 2 ] && grep -q '^survey: cannot run: failing_paths.rpt line ' $(SURVEY_BAD)/check.log \
	    && [ ! -e $(SURVEY_BAD)/survey.txt ]; \
	then echo "fast-survey-bad: the cut report is refused, as it must be"; \
	else echo "fast-survey-bad: the survey ended with $$status on a cut report"; exit 1; fi
