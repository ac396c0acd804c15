# Formal proofs on the RTL, included from the top Makefile

FORMAL_DIR ?= build/formal
FORMAL_TIMEOUT ?= 1200
PROOF_TASK ?= proof

.PHONY: mutant-proof mutant-proof-selftest

# Control mutant 104 (running stuck at 1 in xform_engine) can change no port from
# reset, because the terms that running gates are 0 outside STATE_RUN.
mutant-proof: $(RTL_FILES) tests/formal/engine_issue.sv tests/formal/engine_issue.sby
	mkdir -p $(FORMAL_DIR)
	status=0; timeout $(FORMAL_TIMEOUT) sby -f tests/formal/engine_issue.sby -d $(FORMAL_DIR)/$(PROOF_TASK) $(PROOF_TASK) \
	  > $(FORMAL_DIR)/$(PROOF_TASK).log 2>&1 || status=$$?; \
	grep "summary: \(engine\|successful\|  failed\)\|DONE" $(FORMAL_DIR)/$(PROOF_TASK).log; \
	if [ $$status -ne 0 ]; then echo "the proof ended with exit code $$status"; exit 1; fi
	grep -q "summary: successful proof by k-induction" $(FORMAL_DIR)/$(PROOF_TASK).log

# The proof must end with a trace from reset on an engine whose write-back queue
# takes a word in every cycle, and under which running stuck at 1 writes while idle.
mutant-proof-selftest:
	$(PYTHON) tests/formal/mutate.py push -o $(FORMAL_DIR)/mutants/push/xform_engine.v
	if $(MAKE) --no-print-directory mutant-proof PROOF_TASK=selftest; then \
	  echo "the proof passed an engine with a stuck push"; exit 1; fi
	grep "summary: .*basecase" $(FORMAL_DIR)/selftest.log
	grep -q "failed assertion .*u_issue_check.write_term .* step [0-9]*$$" $(FORMAL_DIR)/selftest.log
