# Equivalence proof of ECO 1's netlist, included from the top Makefile after eco/eco1.mk

.PHONY: eco1-equivalence-final eco1-equivalence-final-selftest
eco1-equivalence-final: $(ECO1_PROOF_NETLIST) eco1-synth
	$(MAKE) equivalence-final FINAL_NETLIST=$(ECO1_PROOF_NETLIST) $(eco1_final_proof) EQCHECK_DIR=$(ECO1_SYNTH_DIR)/eqcheck

# The names only guide the search: a copy with the names of two held flops
# swapped must not be proved.
eco1-equivalence-final-selftest: $(ECO1_PROOF_NETLIST) eco1-synth
	sed -e 's/\\u_cfg_ring\/sat_held\[0\]\$$_SDFFE_PP0P_ /SWAPPED /' \
	    -e 's/\\u_cfg_ring\/sat_held\[1\]\$$_SDFFE_PP0P_ /\\u_cfg_ring\/sat_held[0]$$_SDFFE_PP0P_ /' \
	    -e 's/SWAPPED /\\u_cfg_ring\/sat_held[1]$$_SDFFE_PP0P_ /' $(ECO1_PROOF_NETLIST) > $(ECO1_PROOF_DIR)/swapped.v
	test $$(grep -c 'sat_held\[[01]\]\$$_SDFFE_PP0P_  (' $(ECO1_PROOF_DIR)/swapped.v) -eq 2
	! cmp -s $(ECO1_PROOF_NETLIST) $(ECO1_PROOF_DIR)/swapped.v
	if $(MAKE) equivalence-final FINAL_NETLIST=$(ECO1_PROOF_DIR)/swapped.v $(eco1_final_proof) EQCHECK_TIMEOUT=1200 \
	    EQCHECK_DIR=$(ECO1_SYNTH_DIR)/eqcheck_swapped > $(ECO1_PROOF_DIR)/swapped.log 2>&1; then \
	  echo "the proof passed a netlist with two held flops' names swapped"; exit 1; fi
	grep "^not proved: verdict\|eqcheck failed with exit code" $(ECO1_PROOF_DIR)/swapped.log
