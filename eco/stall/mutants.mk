# Release 1.3: formal proofs of the stall flag's surviving mutants, on the patched copy under STALL/src

MUTANTS := eco/stall/mutants
MUTANT_PROOF := $(STALL)/mutant_proof
MUTANTS_EQUIVALENT := $(MUTANTS)/wait_frame_open_dropped.patch $(MUTANTS)/open_reset_dropped.patch
MUTANTS_NOT_EQUIVALENT := $(MUTANTS)/wait_closing_dropped.patch
MUTANT_PROVE = python3 $(MUTANTS)/prove.py --design $(STALL)/design.json --models $(STALL_SRC)/tb/models

.PHONY: stall-mutant-proof stall-mutant-proof-bad

# Both survivors must be proved equivalent, and the bad input found not equivalent with a trace.
stall-mutant-proof: $(STALL)/design.json
	$(MUTANT_PROVE) --out $(MUTANT_PROOF) --equivalent $(MUTANTS_EQUIVALENT) --not-equivalent $(MUTANTS_NOT_EQUIVALENT)

# The bad input claimed equivalent must fail with a trace, and claimed not equivalent with too short a
# trace search (10 steps, five clk cycles) it must fail as undecided.
stall-mutant-proof-bad: $(STALL)/design.json
	mkdir -p $(MUTANT_PROOF)
	@status=0; $(MUTANT_PROVE) --out $(MUTANT_PROOF)/bad --equivalent $(MUTANTS_NOT_EQUIVALENT) \
	    > $(MUTANT_PROOF)/bad.log 2>&1 || status=$$?; \
	cat $(MUTANT_PROOF)/bad.log; \
	if [ $$status -eq 1 ] && grep -q '^stall-mutant-proof: wait_closing_dropped: NOT EQUIVALENT' $(MUTANT_PROOF)/bad.log; \
	then echo "stall-mutant-proof-bad: the bad input claimed equivalent fails with a trace, as it must"; \
	else echo "stall-mutant-proof-bad: the bad input claimed equivalent ended with $$status"; exit 1; fi
	@status=0; $(MUTANT_PROVE) --out $(MUTANT_PROOF)/short --not-equivalent $(MUTANTS_NOT_EQUIVALENT) --trace-depth 10 \
	    > $(MUTANT_PROOF)/short.log 2>&1 || status=$$?; \
	cat $(MUTANT_PROOF)/short.log; \
	if [ $$status -eq 1 ] && grep -q '^stall-mutant-proof: wait_closing_dropped: UNDECIDED' $(MUTANT_PROOF)/short.log; \
	then echo "stall-mutant-proof-bad: an undecided mutant fails, as it must"; \
	else echo "stall-mutant-proof-bad: the short trace search ended with $$status"; exit 1; fi
