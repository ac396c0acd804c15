# Hold cells of a layout by the pin they serve, the stage that put them in and the scan links they mend

HOLD_FLOW_DIR ?= $(FLOW_DIR)
HOLD_FINAL_STAGE ?= eco
HOLD_REPORT_DIR ?= $(HOLD_FLOW_DIR)/check
HOLD_FINAL_DB ?= $(HOLD_FLOW_DIR)/$(HOLD_FINAL_STAGE)/prach_fe.odb
HOLD_FINAL_DEF ?= $(HOLD_FLOW_DIR)/$(HOLD_FINAL_STAGE)/prach_fe.def
HOLD_FINAL_SPEF ?= $(HOLD_FLOW_DIR)/$(HOLD_FINAL_STAGE)/prach_fe.spef
HOLD_THREADS ?= 4
HOLD_THRESHOLDS ?= 5 10 14

# The stages from the last one before any hold repair, which is the chain
# order's since the chains are reordered on the tree (cts for release 1.2), the
# mode that each stage repairs, and the stage and mode whose timing each began from.
HOLD_ORDER ?= chain_order post_cts shift_hold global_route route final eco_func eco
hold_before = $(firstword $(HOLD_ORDER))
HOLD_MODES ?= post_cts=func shift_hold=shift global_route=func eco_func=func eco=shift
HOLD_INPUT_CHECKS ?= post_cts=$(hold_before):func:hold_margin shift_hold=post_cts:shift:hold_margin
HOLD_LIBERTY ?= $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_LVT_FF_nldm_*.lib*)

# Sessions as STAGE:MODE:DATABASE:WIRES. The stage before repair and the stages
# that the checks name are timed on placement estimates, the final one on its SPEF.
hold_placed = $(sort $(hold_before):func $(hold_before):shift \
                $(foreach check,$(HOLD_INPUT_CHECKS),$(subst $() ,:,$(wordlist 2,3,$(subst =, ,$(subst :, ,$(check)))))))
hold_sessions = $(foreach session,$(hold_placed),$(session):$(HOLD_FLOW_DIR)/$(firstword $(subst :, ,$(session)))/prach_fe.odb:placement) \
                $(foreach mode,func shift,$(HOLD_FINAL_STAGE):$(mode):$(HOLD_FINAL_DB):$(HOLD_FINAL_SPEF))
hold_session_dir = $(HOLD_REPORT_DIR)/sessions

.PHONY: hold-report hold-report-selftest
hold-report hold-report-selftest: LAYOUT_THREADS = $(HOLD_THREADS)
hold-report: $(HOLD_FINAL_DB)
	rm -rf $(hold_session_dir) $(addprefix $(HOLD_REPORT_DIR)/,hold_cells.txt hold_cells.csv hold_pins.csv hold_links.csv scan_links_before.csv)
	mkdir -p $(hold_session_dir)
	for session in $(hold_sessions); do \
	  IFS=: read -r stage mode database wires <<< "$$session"; \
	  FLOW_BUILD=$(HOLD_FLOW_DIR) FLOW_SDC="$(FLOW_SDC)" HOLD_STAGE=$$stage HOLD_MODE=$$mode HOLD_DB=$$database \
	    HOLD_WIRES=$$wires HOLD_OUT=$(hold_session_dir)/$${stage}_$${mode}_ HOLD_THREADS=$(HOLD_THREADS) \
	    timeout $(FLOW_TIMEOUT) $(PNR_SCRIPT) flow/hold_report.tcl > $(hold_session_dir)/$${stage}_$${mode}.log 2>&1 \
	    || { tail -5 $(hold_session_dir)/$${stage}_$${mode}.log; echo "FAIL timing session $$stage $$mode"; exit 1; }; \
	done
	$(PYTHON) flow/hold_report.py --flow $(HOLD_FLOW_DIR) --order $(HOLD_ORDER) --final $(HOLD_FINAL_STAGE) \
	  --final-def $(HOLD_FINAL_DEF) $(addprefix --mode ,$(HOLD_MODES)) $(addprefix --input-check ,$(HOLD_INPUT_CHECKS)) \
	  --sessions $(hold_session_dir) --thresholds $(HOLD_THRESHOLDS) --liberty $(HOLD_LIBERTY) --out $(HOLD_REPORT_DIR) \
	  > $(HOLD_REPORT_DIR)/hold_report.log
	cat $(HOLD_REPORT_DIR)/hold_cells.txt

# The report must fail on a final DEF in which one hold cell's output is on no
# net, and on a flow folder that lacks one of the stages.
hold_selftest_dir = $(HOLD_REPORT_DIR)/selftest
hold-report-selftest: $(HOLD_FINAL_DEF)
	rm -rf $(hold_selftest_dir)
	mkdir -p $(hold_selftest_dir)/flow
	cell=$$(awk '$$1 == "-" && $$2 ~ /^hold[0-9]+$$/ { print $$2; exit }' $(HOLD_FINAL_DEF)); \
	awk -v pin="( $$cell Y ) " '/^NETS / { nets = 1 } nets && (at = index($$0, pin)) { \
	  $$0 = substr($$0, 1, at - 1) substr($$0, at + length(pin)) } { print }' $(HOLD_FINAL_DEF) \
	  > $(hold_selftest_dir)/floating.def; \
	if $(MAKE) --no-print-directory hold-report HOLD_FINAL_DB=$(hold_selftest_dir)/floating.def \
	    HOLD_FINAL_DEF=$(hold_selftest_dir)/floating.def HOLD_REPORT_DIR=$(hold_selftest_dir)/floating \
	    > $(hold_selftest_dir)/floating.log 2>&1; then \
	  echo "the hold report passed a hold cell whose output is on no net"; exit 1; fi; \
	grep "^FAIL hold cell $$cell drives no pin" $(hold_selftest_dir)/floating.log
	for stage in $(HOLD_ORDER); do \
	  if [ -e $(HOLD_FLOW_DIR)/$$stage ]; then ln -s $(abspath $(HOLD_FLOW_DIR))/$$stage $(hold_selftest_dir)/flow/$$stage; fi; \
	done
	rm $(hold_selftest_dir)/flow/shift_hold
	if $(MAKE) --no-print-directory hold-report HOLD_FLOW_DIR=$(hold_selftest_dir)/flow \
	    HOLD_REPORT_DIR=$(hold_selftest_dir)/missing > $(hold_selftest_dir)/missing.log 2>&1; then \
	  echo "the hold report passed a flow folder without shift_hold"; exit 1; fi
	grep "^FAIL missing DEF .*/shift_hold/prach_fe.def" $(hold_selftest_dir)/missing.log
