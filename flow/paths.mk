# Setup paths of a stage at SS by class, for one flow folder or merged over several

PATHS_FLOW_DIR ?= $(FLOW_DIR)
PATHS_STAGE ?= global_route
PATHS_WINDOW ?= 20
PATHS_THREADS ?= 3
PATHS_CLASSES = flow/path_classes.tsv
PATHS_FLOW_DIRS ?= $(PATHS_FLOW_DIR)
PATHS_STAGES ?= $(PATHS_STAGE)
PATHS_MERGED_DIR ?= build/paths
PATHS_MERGED ?= paths_merged
PATHS_SUBDIR ?= paths

# A flow folder is labelled by the folder that holds it (build/seed2/flow: seed2).
paths_label = $(notdir $(patsubst %/,%,$(dir $(patsubst %/,%,$(1)))))
paths_report = $(1)/$(2)/$(PATHS_SUBDIR)/report.txt

# report of one stage; the stage's own database and summary must stand
paths_session = mkdir -p $(1)/$(2)/$(PATHS_SUBDIR); \
	FLOW_BUILD=$(1) FLOW_SDC="$(FLOW_SDC)" PATHS_STAGE=$(2) PATHS_REPORT=$(call paths_report,$(1),$(2)) \
	  PATHS_WINDOW=$(PATHS_WINDOW) PATHS_CLASSES=$(PATHS_CLASSES) PATHS_THREADS=$(PATHS_THREADS) \
	  timeout $(FLOW_TIMEOUT) $(PNR_SCRIPT) flow/path_table.tcl > $(1)/$(2)/$(PATHS_SUBDIR)/report.log 2>&1 \
	  || { tail -20 $(1)/$(2)/$(PATHS_SUBDIR)/report.log; echo "FAIL timing session $(1) $(2)"; exit 1; }

.PHONY: path-table path-table-merge path-table-selftest
path-table path-table-merge path-table-selftest: LAYOUT_THREADS = $(PATHS_THREADS)

path-table: $(PATHS_FLOW_DIR)/$(PATHS_STAGE)/prach_fe.odb
	rm -f $(call paths_report,$(PATHS_FLOW_DIR),$(PATHS_STAGE))
	$(call paths_session,$(PATHS_FLOW_DIR),$(PATHS_STAGE))
	$(PYTHON) flow/path_table.py --classes $(PATHS_CLASSES) --out $(PATHS_FLOW_DIR)/$(PATHS_STAGE)/$(PATHS_SUBDIR) \
	  --report $(call paths_label,$(PATHS_FLOW_DIR))=$(call paths_report,$(PATHS_FLOW_DIR),$(PATHS_STAGE))
	cat $(PATHS_FLOW_DIR)/$(PATHS_STAGE)/$(PATHS_SUBDIR)/paths_$(call paths_label,$(PATHS_FLOW_DIR))_$(PATHS_STAGE).txt

# every stage of every flow folder, each in a session of its own, then one table of them all
path-table-merge: $(foreach dir,$(PATHS_FLOW_DIRS),$(foreach stage,$(PATHS_STAGES),$(dir)/$(stage)/prach_fe.odb))
	mkdir -p $(PATHS_MERGED_DIR)
	for dir in $(PATHS_FLOW_DIRS); do for stage in $(PATHS_STAGES); do \
	  $(MAKE) --no-print-directory path-table PATHS_FLOW_DIR=$$dir PATHS_STAGE=$$stage \
	    > $(PATHS_MERGED_DIR)/$$(basename $$(dirname $$dir))_$$stage.log 2>&1 \
	    || { tail -20 $(PATHS_MERGED_DIR)/$$(basename $$(dirname $$dir))_$$stage.log; exit 1; }; \
	done; done
	$(PYTHON) flow/path_table.py --classes $(PATHS_CLASSES) --out $(PATHS_MERGED_DIR) --merged $(PATHS_MERGED) \
	  $(foreach dir,$(PATHS_FLOW_DIRS),$(foreach stage,$(PATHS_STAGES),\
	    --report $(call paths_label,$(dir))=$(call paths_report,$(dir),$(stage))))
	cat $(PATHS_MERGED_DIR)/$(PATHS_MERGED).txt

# The table must list a path of an unnamed group under that group, and fail on
# a path without its start, on a missing section or class and on rows that the
# summary does not count.
path-table-selftest: $(PATHS_FLOW_DIR)/$(PATHS_STAGE)/prach_fe.odb
	$(call paths_session,$(PATHS_FLOW_DIR),$(PATHS_STAGE))
	bash tests/path_table/run.sh $(call paths_report,$(PATHS_FLOW_DIR),$(PATHS_STAGE)) \
	  $(PATHS_FLOW_DIR)/$(PATHS_STAGE)/$(PATHS_SUBDIR)/selftest
