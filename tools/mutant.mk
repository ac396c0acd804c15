# Sequential equivalence of a mutant of xform_engine with the RTL, included from the top Makefile

MUTANT ?= running
MUTANT_DIR = build/mutant_equivalence
MUTANT_TIMEOUT ?= 1260
ENGINE_FILES = rtl/xform_job_queue.v rtl/xform_address.v rtl/xform_scale.v rtl/xform_fifo.v rtl/xform_butterfly.v \
               rtl/xform_rotate.v rtl/twiddle_rom.v rtl/clock_gate.v
mutant_env = GATESYN="$(GATESYN)" EQCHECK="$(EQCHECK)" EQCHECK_THREADS=4 EQCHECK_TIMEOUT=$(MUTANT_TIMEOUT) \
             ENGINE_LIBS="$(call cell_libs,LVT)" ENGINE_FILES="$(ENGINE_FILES)"

.PHONY: mutant-equivalence mutant-equivalence-selftest

# The engine with one mutant of tests/formal/mutate.py (running, mutant 104, by
# default) against the RTL, both from reset. On mutant 104 the checker finds no
# relation between the registers in its budget and ends with exit code 2, so
# the proof of that mutant is make mutant-proof.
mutant-equivalence:
	$(PYTHON) tests/formal/mutate.py $(MUTANT) -o $(MUTANT_DIR)/copies/$(MUTANT)/xform_engine.v
	$(mutant_env) tools/mutant_equivalence.sh $(MUTANT_DIR)/$(MUTANT) $(MUTANT_DIR)/copies/$(MUTANT)/xform_engine.v

# The check must end with exit code 1 (differs) on mutant 107, whose gate passes
# an edge in every idle cycle, so that read_word, bin_i and bin_q follow the buffers.
mutant-equivalence-selftest:
	status=0; $(MAKE) --no-print-directory mutant-equivalence MUTANT=job_accept || status=$$?; \
	grep "^\[.*Verdict: NOT-EQUIVALENT (exit 1)" $(MUTANT_DIR)/job_accept/eqcheck.out \
	  || { echo "mutant 107 was not found to differ"; exit 1; }
