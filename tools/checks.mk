# Scan shift and four-state checks in poppy, included from the top Makefile after tools.mk and flow/flow.mk

PYTHON ?= python3
CHECKS_DIR ?= build/checks
CHECK_THREADS ?= 3
CHECK_SEED ?= 1
CHECK_TIMEOUT ?= 1800

poppy_sim = timeout $(CHECK_TIMEOUT) $(POPPY) sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) \
            --seed $(CHECK_SEED)

# Kit cells are modelled from the slow Liberty files at run time, except the
# SRAMs and the cells that tb/models holds.
TB_MODELS = $(wildcard tb/models/*.v)
CELL_LIBS = $(filter-out $(foreach macro,$(MACRO_NAMES),%/$(macro).lib),$(SLOW_LIBS))
cell_models = $(PYTHON) tests/scan/cell_models.py --liberty $(CELL_LIBS) --models $(TB_MODELS) --netlist $(1) -o $(2)

.PHONY: scan-shift scan-shift-selftest xcheck xcheck-selftest

# scan shift and capture through every chain of a stitched netlist
SCAN_DIR = $(CHECKS_DIR)/scan
SCAN_NETLIST ?= $(FLOW_DIR)/place/prach_fe.v
SCAN_CHAINS ?= $(FLOW_DIR)/stitch/prach_fe_chains.csv
SCAN_FAULT_CHAIN ?= 3

scan_prepare = mkdir -p $(SCAN_DIR) && $(PYTHON) tests/scan/chain_table.py $(SCAN_CHAINS) -o $(SCAN_DIR)/chains.svh \
               && $(call cell_models,$(SCAN_NETLIST),$(SCAN_DIR)/cells.v)
scan_sim = $(poppy_sim) --top scan_shift_tb -nospecify -I $(SCAN_DIR) tests/scan/scan_shift_tb.sv \
           $(1) $(SCAN_DIR)/cells.v $(TB_MODELS) > $(2) 2>&1

scan-shift: $(SCAN_NETLIST) $(SCAN_CHAINS)
	$(scan_prepare)
	$(call scan_sim,$(SCAN_NETLIST),$(SCAN_DIR)/scan_shift.log) || { tail -20 $(SCAN_DIR)/scan_shift.log; exit 1; }
	grep "^chain \|^capture" $(SCAN_DIR)/scan_shift.log
	grep -qx "SCAN PASS" $(SCAN_DIR)/scan_shift.log

# The check must fail on a chain two flops short and on reset synchronizers
# that sample each other's pin.
scan-shift-selftest: $(SCAN_NETLIST) $(SCAN_CHAINS)
	$(scan_prepare)
	for fault in chain capture; do \
	  $(PYTHON) tests/scan/faulty_netlist.py $(SCAN_NETLIST) $(SCAN_CHAINS) --fault $$fault --chain $(SCAN_FAULT_CHAIN) \
	    -o $(SCAN_DIR)/faulty_$$fault.v || exit 1; \
	  if $(call scan_sim,$(SCAN_DIR)/faulty_$$fault.v,$(SCAN_DIR)/faulty_$$fault.log); then \
	    echo "the check passed a netlist with a $$fault fault"; exit 1; fi; \
	done
	grep "^chain $(SCAN_FAULT_CHAIN) .*, [1-9][0-9]* mismatches$$" $(SCAN_DIR)/faulty_chain.log
	test $$(grep -c "^chain .*, 0 mismatches$$" $(SCAN_DIR)/faulty_chain.log) -eq 7
	grep "^capture: [0-9]* reset synchronizer stages checked, [1-9][0-9]* mismatches$$" $(SCAN_DIR)/faulty_capture.log

# four-state run from reset on the RTL and the synthesized netlist
XCHECK_DIR = $(CHECKS_DIR)/xcheck
XCHECK_NETLIST ?= $(SYNTH_NETLIST)
XCHECK_FAULT_FILE ?= rtl/bin_out.v
XCHECK_FAULT_REGISTER ?= m_axis_tvalid

xcheck_sim = $(poppy_sim) --top xcheck_tb tests/xcheck/xcheck_tb.sv $(1) $(TB_MODELS) > $(2) 2>&1
xcheck_rtl = -I $(RTL_INCLUDE) $(RTL_FILES)

xcheck: $(RTL_FILES) $(XCHECK_NETLIST)
	mkdir -p $(XCHECK_DIR)
	$(call cell_models,$(XCHECK_NETLIST),$(XCHECK_DIR)/cells.v)
	status=0; \
	$(call xcheck_sim,$(xcheck_rtl),$(XCHECK_DIR)/rtl.log) || status=1; \
	echo "RTL:"; tail -12 $(XCHECK_DIR)/rtl.log; \
	$(call xcheck_sim,-nospecify $(XCHECK_NETLIST) $(XCHECK_DIR)/cells.v,$(XCHECK_DIR)/netlist.log) || status=1; \
	echo "$(XCHECK_NETLIST):"; tail -12 $(XCHECK_DIR)/netlist.log; \
	exit $$status
	grep -qx "XCHECK PASS" $(XCHECK_DIR)/rtl.log
	grep -qx "XCHECK PASS" $(XCHECK_DIR)/netlist.log

# The check must find an X on the output valid once its flop loses the reset.
xcheck-selftest: $(RTL_FILES)
	mkdir -p $(XCHECK_DIR)
	$(PYTHON) tests/xcheck/drop_reset.py $(XCHECK_FAULT_FILE) $(XCHECK_FAULT_REGISTER) \
	  -o $(XCHECK_DIR)/faulty/$(notdir $(XCHECK_FAULT_FILE))
	if $(call xcheck_sim,$(subst $(XCHECK_FAULT_FILE),$(XCHECK_DIR)/faulty/$(notdir $(XCHECK_FAULT_FILE)),$(xcheck_rtl)),$(XCHECK_DIR)/faulty.log); then \
	  echo "the check passed RTL without a reset on $(XCHECK_FAULT_REGISTER)"; exit 1; fi
	grep "^$(XCHECK_FAULT_REGISTER): X or Z in " $(XCHECK_DIR)/faulty.log
