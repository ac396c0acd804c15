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
