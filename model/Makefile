# C model, test vectors and the model's self-checks
CC      := gcc
CFLAGS  := -std=c11 -O2 -Wall -Wextra -Werror
BUILD   := ../build/model
VECTORS := ../tb/vectors
CASES   := $(sort $(basename $(notdir $(wildcard ../tests/cases/*.case))))

MODEL_SOURCES := convert.c encode.c stream.c writer.c
GENERATOR     := ../tests/cases/generate.c

# Every fault trips the unit checks; all but tie_later also trip the vector checker
UNIT_FAULTS   := round_down base_expand overflow_reuse tie_later index_high error_wrap \
                 weight_swap astc_unordered hist_skip codec_reuse reset_reuse late_keep \
                 early_discard threshold_strict
VECTOR_FAULTS := $(filter-out tie_later,$(UNIT_FAULTS))
CORRUPTIONS   := meta_count pix_tlast hist_tlast tag record_error index_bit etc2_mode \
                 astc_mode reuse_flag record_endpoint

.PHONY: model vectors check check-bad clean

model: $(BUILD)/tce_model $(BUILD)/tce_unit $(BUILD)/tce_check

$(BUILD):
	mkdir -p $@

$(BUILD)/tce_model: $(MODEL_SOURCES) main.c tce_model.h $(GENERATOR) ../tests/cases/generate.h | $(BUILD)
	$(CC) $(CFLAGS) -I. -I../tests/cases -o $@ $(MODEL_SOURCES) main.c $(GENERATOR)

$(BUILD)/tce_unit: $(MODEL_SOURCES) unit.c tce_model.h | $(BUILD)
	$(CC) $(CFLAGS) -I. -o $@ $(MODEL_SOURCES) unit.c

# The checker is built from its own source alone
$(BUILD)/tce_check: check.c | $(BUILD)
	$(CC) $(CFLAGS) -o $@ check.c

vectors: $(BUILD)/tce_model
	@test -n "$(CASES)" || { echo "no cases in tests/cases"; exit 1; }
	set -e; for name in $(CASES); do \
	    rm -rf $(VECTORS)/$$name; mkdir -p $(VECTORS)/$$name; \
	    $(BUILD)/tce_model vectors ../tests/cases/$$name.case $(VECTORS)/$$name; \
	done

check: model
	$(BUILD)/tce_unit
	rm -rf $(BUILD)/vectors $(BUILD)/sweep
	set -e; for name in $(CASES); do \
	    mkdir -p $(BUILD)/vectors/$$name; \
	    $(BUILD)/tce_model vectors ../tests/cases/$$name.case $(BUILD)/vectors/$$name > $(BUILD)/vectors/$$name.log; \
	done
	$(BUILD)/tce_check $(addprefix $(BUILD)/vectors/,$(CASES))
	mkdir -p $(BUILD)/sweep
	$(BUILD)/tce_model vectors sweep.case $(BUILD)/sweep > $(BUILD)/sweep.log
	$(BUILD)/tce_check $(BUILD)/sweep
	$(BUILD)/tce_check $(addprefix $(VECTORS)/,$(CASES))
	diff -r $(BUILD)/vectors $(VECTORS) -x '*.log'
	@echo "MODEL CHECK PASS"

# Each bad input must make its check fail
check-bad: model
	rm -rf $(BUILD)/bad
	mkdir -p $(BUILD)/bad
	set -e; for fault in $(UNIT_FAULTS); do \
	    if $(BUILD)/tce_unit --fault $$fault > $(BUILD)/bad/unit_$$fault.log; then \
	        echo "unit checks missed fault $$fault"; exit 1; fi; \
	    echo "unit checks catch $$fault: $$(grep -m1 '^FAIL' $(BUILD)/bad/unit_$$fault.log)"; \
	done
	set -e; for fault in $(VECTOR_FAULTS); do \
	    for name in $(CASES); do \
	        mkdir -p $(BUILD)/bad/$$fault/$$name; \
	        $(BUILD)/tce_model --fault $$fault vectors ../tests/cases/$$name.case \
	            $(BUILD)/bad/$$fault/$$name > /dev/null 2>&1 || true; \
	    done; \
	    if $(BUILD)/tce_check $(addprefix $(BUILD)/bad/$$fault/,$(CASES)) 2> $(BUILD)/bad/check_$$fault.log; then \
	        echo "vector checker missed fault $$fault"; exit 1; fi; \
	    echo "vector checker catches $$fault: $$(head -1 $(BUILD)/bad/check_$$fault.log)"; \
	done
	set -e; for corruption in $(CORRUPTIONS); do \
	    if $(BUILD)/tce_check --corrupt $$corruption $(VECTORS)/codec_switch 2> $(BUILD)/bad/corrupt_$$corruption.log; then \
	        echo "vector checker missed corruption $$corruption"; exit 1; fi; \
	    echo "vector checker catches $$corruption: $$(head -1 $(BUILD)/bad/corrupt_$$corruption.log)"; \
	done
	mkdir -p $(BUILD)/bad/header $(BUILD)/bad/stale/codec_switch
	cp $(VECTORS)/codec_switch/*.hex $(BUILD)/bad/header/
	sed -i 1d $(BUILD)/bad/header/exp.hex
	if $(BUILD)/tce_check $(BUILD)/bad/header 2> $(BUILD)/bad/header.log; then \
	    echo "vector checker missed a file without its generator line"; exit 1; fi
	@echo "vector checker catches a missing generator line: $$(head -1 $(BUILD)/bad/header.log)"
	cp $(VECTORS)/codec_switch/*.hex $(BUILD)/bad/stale/codec_switch/
	sed -i '2s/^./f/' $(BUILD)/bad/stale/codec_switch/exp.hex
	if diff -r -q $(BUILD)/bad/stale/codec_switch $(VECTORS)/codec_switch > $(BUILD)/bad/stale.log; then \
	    echo "stale vectors not noticed"; exit 1; fi
	@echo "stale vector comparison catches an edited file: $$(head -1 $(BUILD)/bad/stale.log)"
	@echo "MODEL CHECK-BAD PASS"

clean:
	rm -rf $(BUILD)
