# ECO 1 on release 1.1: SAT_HELD and REVISION in the ring node, made on spare cells

ECO1_DIR = build/eco1
ECO1_SOURCE = $(ECO1_DIR)/source
ECO1_PATCHES = $(wildcard eco/eco1/rtl.patch eco/eco1/tb.patch eco/eco1/unit.patch)
ECO1_ORIGINALS = $(shell find rtl tb tests/unit -type f) design.json

.PHONY: eco1-source eco1-unit-tests eco1-unit-tests-before eco1-unit-tests-selftest

eco1-source: $(ECO1_SOURCE)/patches.txt

# The frozen sources are copied and patched, and design.json is rewritten to point
# at the copy, so that the ECO's sign-off reads the patched RTL and testbench.
$(ECO1_SOURCE)/patches.txt: $(ECO1_PATCHES) $(ECO1_ORIGINALS) eco/eco1.mk
	rm -rf $(ECO1_SOURCE)
	mkdir -p $(ECO1_SOURCE)/tests
	cp -r rtl tb $(ECO1_SOURCE)/
	cp -r tests/unit $(ECO1_SOURCE)/tests/
	rm -f $@.new
	for patch in $(ECO1_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(ECO1_SOURCE) < $$patch || exit 1; \
	  md5sum $$patch >> $@.new; \
	done
	python3 -c 'import json, sys; d = json.load(open("design.json")); \
	  prefix = sys.argv[1] + "/"; \
	  d["files"] = [prefix + f for f in d["files"]]; d["inc"] = [prefix + f for f in d["inc"]]; \
	  b = d["bench"]; b["files"] = [prefix + f for f in b["files"]]; b["inc"] = [prefix + f for f in b["inc"]]; \
	  json.dump(d, open(sys.argv[1] + "/design.json", "w"), indent=2)' $(ECO1_SOURCE)
	mv $@.new $@

# the patched ring node's unit testbench
eco1-unit-tests: $(ECO1_SOURCE)/patches.txt
	bash $(ECO1_SOURCE)/tests/unit/cfg/run.sh

# synthesis of the patched copy, the reference of the ECO's equivalence proofs
ECO1_SYNTH_DIR = $(ECO1_DIR)/synth
ECO1_RTL_FILES = $(addprefix $(ECO1_SOURCE)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
eco1_synth_vars = SYNTH_DIR=$(ECO1_SYNTH_DIR) RTL_FILES="$(ECO1_RTL_FILES)" RTL_INCLUDE=$(ECO1_SOURCE)/rtl

.PHONY: eco1-synth eco1-equivalence eco1 eco1-function eco1-layout-report-selftest eco1-drc-windows eco1-drc-windows-selftest
eco1-synth: $(ECO1_SOURCE)/patches.txt
	$(MAKE) synth $(eco1_synth_vars)

eco1-equivalence: eco1-synth
	$(MAKE) equivalence $(eco1_synth_vars)

# The ECO starts from the rebuilt release 1.1 database, which must be the one
# that was signed off.
ECO1_BASE_DEF_MD5 = 195cc289d85f572039c20dad8599fefe
ECO1_FLOW_DIR = $(ECO1_DIR)/flow
ECO1_STAGE_DIR = $(ECO1_FLOW_DIR)/eco1
ECO1_CHAIN_AFTER = u_cfg_ring/status_copy[12]$$_SDFFE_PP0P_

$(ECO1_STAGE_DIR)/prach_fe.odb: $(FLOW_DIR)/eco/prach_fe.odb $(FLOW_DIR)/eco/prach_fe.def $(FLOW_DIR)/stitch/prach_fe_chains.csv \
                                eco/eco1/changes.txt flow/eco1.tcl $(LATE_COMMON) $(FLOW_COMMON)
	echo "$(ECO1_BASE_DEF_MD5)  $(FLOW_DIR)/eco/prach_fe.def" | md5sum -c --quiet \
	  || { echo "the base is not the release 1.1 layout"; exit 1; }
	mkdir -p $(ECO1_STAGE_DIR)
	ECO_BUILD=$(ECO1_FLOW_DIR) ECO_CHANGES=eco/eco1/changes.txt ECO_CHAINS_IN=$(FLOW_DIR)/stitch/prach_fe_chains.csv \
	  ECO_CHAIN_AFTER='$(ECO1_CHAIN_AFTER)' $(flow_env) timeout $(FLOW_TIMEOUT) $(PNR_SCRIPT) flow/eco1.tcl \
	  > $(ECO1_STAGE_DIR)/eco1.log 2>&1 || { tail -30 $(ECO1_STAGE_DIR)/eco1.log; exit 1; }

$(ECO1_STAGE_DIR)/prach_fe.def $(ECO1_STAGE_DIR)/prach_fe.v $(ECO1_STAGE_DIR)/prach_fe_chains.csv: $(ECO1_STAGE_DIR)/prach_fe.odb
	@test -s $@

# timing of each mode in a session of its own
$(ECO1_STAGE_DIR)/summary_%.txt: $(ECO1_STAGE_DIR)/prach_fe.odb flow/eco1_report.tcl
	ECO_BUILD=$(ECO1_FLOW_DIR) ECO_MODE=$* $(flow_env) timeout $(FLOW_TIMEOUT) $(PNR_SCRIPT) flow/eco1_report.tcl \
	  > $(ECO1_STAGE_DIR)/report_$*.log 2>&1 || { tail -30 $(ECO1_STAGE_DIR)/report_$*.log; exit 1; }

$(ECO1_STAGE_DIR)/prach_fe.gds: $(ECO1_STAGE_DIR)/prach_fe.def flow/gds.py
	timeout $(FLOW_TIMEOUT) klayout -zz -r flow/gds.py -rd def=$< -rd gds=$@ -rd platform=$(ASAP7_DIR) \
	  > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }

eco1: $(ECO1_STAGE_DIR)/prach_fe.gds $(ECO1_STAGE_DIR)/summary_func.txt $(ECO1_STAGE_DIR)/summary_shift.txt
	cat $(ECO1_STAGE_DIR)/summary_func.txt $(ECO1_STAGE_DIR)/summary_shift.txt
	tail -1 $(ECO1_STAGE_DIR)/gds.log

# lock, design and testbench of the ECO's configuration, on the patched copy
ECO1_FUNCTION_CHECKS ?= lock,design,bench
eco1-function: $(ECO1_SOURCE)/patches.txt
	mkdir -p build/signoff
	$(SIGNOFF) run signoff/prach_fe_eco1.toml --only $(ECO1_FUNCTION_CHECKS) -j $(TOOL_THREADS) \
	  --out build/signoff/eco1_function | tee build/signoff/eco1_function.log
	tail -1 build/signoff/eco1_function.log | grep -q "SIGNOFF PARTIAL"

# The layout report must fail when the ECO's list leaves out a spare in use and
# names a free one.
eco1-layout-report-selftest: SPARES_USED = $(ECO1_DIR)/check/spares_used_faulty.csv
eco1-layout-report-selftest: $(ECO1_STAGE_DIR)/prach_fe.def
	mkdir -p $(ECO1_DIR)/check
	awk -F, 'NR == 3 { next } { print } END { print "spare_0_xor2,XOR2x1_ASAP7_75t_L,not taken" }' \
	  $(ECO1_STAGE_DIR)/spares_used.csv > $(ECO1_DIR)/check/spares_used_faulty.csv
	if $(call layout_report,$(ECO1_STAGE_DIR)/prach_fe.def,$(ECO1_DIR)/check/layout_report_faulty.txt); then \
	  echo "the layout report passed a list of spares in use that is wrong"; exit 1; fi
	grep "^FAIL spares in use against .*in use but not listed: 1 .*listed but not in use: 1 spare_0_xor2" \
	  $(ECO1_DIR)/check/layout_report_faulty.txt

# DRC windows over the nets that the ECO rerouted, against the drc runs in ECO1_DRC_RUNS
ECO1_DRC_RUNS ?= build/signoff/prach_fe-eco1/drc
eco1-drc-windows: $(ECO1_STAGE_DIR)/prach_fe.def
	$(PYTHON) flow/eco_windows.py $(FLOW_DIR)/eco/prach_fe.def $(ECO1_STAGE_DIR)/prach_fe.def $(ECO1_DRC_RUNS)

# It must fail when no net differs.
eco1-drc-windows-selftest: $(FLOW_DIR)/eco/prach_fe.def
	if $(PYTHON) flow/eco_windows.py $(FLOW_DIR)/eco/prach_fe.def $(FLOW_DIR)/eco/prach_fe.def $(ECO1_DRC_RUNS) \
	    2> $(ECO1_DIR)/drc_windows_selftest.log; then echo "the window count passed two equal DEFs"; exit 1; fi
	grep "no net differs" $(ECO1_DIR)/drc_windows_selftest.log

# The ECO's proof reads a copy of its netlist in which each held flop carries the
# name of its register, with the patched synthesis as the guide. Without the
# names the proof found no partner for the held flops and gave no answer.
ECO1_PROOF_DIR = $(ECO1_DIR)/proof
ECO1_PROOF_NETLIST = $(ECO1_PROOF_DIR)/prach_fe.v
eco1_proof_names = $(PYTHON) flow/eco_proof_names.py $(1) eco/eco1/changes.txt 'u_cfg_ring/' '$$_SDFFE_PP0P_' $(2)
eco1_final_proof = FINAL_REFERENCE=$(ECO1_SYNTH_DIR)/ref_layout.v FINAL_STAGES=$(ECO1_SYNTH_DIR)/stages

$(ECO1_PROOF_NETLIST): $(ECO1_STAGE_DIR)/prach_fe.v eco/eco1/changes.txt flow/eco_proof_names.py
	mkdir -p $(@D)
	$(call eco1_proof_names,$<,$@)

# the SAT read bench on faulty copies of the held byte and REVISION
eco1-unit-tests-selftest: $(ECO1_SOURCE)/patches.txt
	bash $(ECO1_SOURCE)/tests/unit/cfg/sat_selftest.sh

# The SAT read test on the release 1.1 RTL, with the test patch alone, must fail
# on the SAT_LO and SAT_HELD pair. Any other failure, or none, fails this target.
ECO1_BEFORE = $(ECO1_DIR)/before
ECO1_BEFORE_PATCHES ?= eco/eco1/unit.patch
ECO1_BEFORE_LOG = $(ECO1_BEFORE)/build/unit/cfg/sat_read.log
eco1-unit-tests-before: $(ECO1_BEFORE_PATCHES) $(ECO1_ORIGINALS)
	rm -rf $(ECO1_BEFORE)
	mkdir -p $(ECO1_BEFORE)/tests
	cp -r rtl tb $(ECO1_BEFORE)/
	cp -r tests/unit $(ECO1_BEFORE)/tests/
	for patch in $(ECO1_BEFORE_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(ECO1_BEFORE) < $$patch || exit 1; \
	done
	if bash $(ECO1_BEFORE)/tests/unit/cfg/run.sh > $(ECO1_BEFORE)/run.log 2>&1; then \
	  echo "the unit tests passed on the release 1.1 RTL"; exit 1; fi
	grep -m 3 "FAIL at .*: SAT_LO then SAT_HELD read" $(ECO1_BEFORE_LOG)

# Four-state run from reset on the patched RTL and the ECO's netlist. It takes the
# recipes of xcheck but none of its prerequisites, so that a patched source list
# never reaches the base's synthesis or layout.
ECO1_XCHECK_DIR = $(ECO1_DIR)/checks/xcheck
.PHONY: eco1-xcheck
eco1-xcheck: $(ECO1_SOURCE)/patches.txt
	@test -s $(ECO1_STAGE_DIR)/prach_fe.v || { echo "$(ECO1_STAGE_DIR)/prach_fe.v is missing: make eco1 builds it"; exit 1; }
	mkdir -p $(ECO1_XCHECK_DIR)
	$(call cell_models,$(ECO1_STAGE_DIR)/prach_fe.v,$(ECO1_XCHECK_DIR)/cells.v)
	status=0; \
	$(call xcheck_sim,-I $(ECO1_SOURCE)/rtl $(ECO1_RTL_FILES),$(ECO1_XCHECK_DIR)/rtl.log) || status=1; \
	echo "patched RTL:"; tail -12 $(ECO1_XCHECK_DIR)/rtl.log; \
	$(call xcheck_sim,-nospecify $(ECO1_STAGE_DIR)/prach_fe.v $(ECO1_XCHECK_DIR)/cells.v,$(ECO1_XCHECK_DIR)/netlist.log) || status=1; \
	echo "$(ECO1_STAGE_DIR)/prach_fe.v:"; tail -12 $(ECO1_XCHECK_DIR)/netlist.log; \
	exit $$status
	grep -qx "XCHECK PASS" $(ECO1_XCHECK_DIR)/rtl.log
	grep -qx "XCHECK PASS" $(ECO1_XCHECK_DIR)/netlist.log
