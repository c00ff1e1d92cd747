# Lodicule-M13 build and verification
SHELL := /bin/bash
THREADS ?= 4
CONFIG := signoff/lodicule_m13.toml
PYTHON ?= python3

.PHONY: all lint model model-test model-cases-check docs bench unit-fixes ci ci-function early check-floorplan signoff clean

all: place

# RTL lint
lint:
	$(PYTHON) scripts/rtl_files.py --verilator | xargs verilator --lint-only -Wall -Wno-fatal --top-module lodicule_m13

# Reference model and generated vectors
model:
	$(PYTHON) model/gen_cases.py

model-test:
	$(PYTHON) -m unittest discover -s model -p 'test_*.py'

# The committed vectors must equal a fresh generation
model-cases-check:
	rm -rf build/model/cases
	$(PYTHON) model/gen_cases.py --out build/model/cases
	diff -r -x routing_layers -x pad_list -x capture_gate -x eco_checks -x floorplan tests/cases build/model/cases

# Documents build without a message
docs:
	@mkdir -p build/doc
	for file in doc/*.rst; do $(PYTHON) -m docutils --halt=info $$file build/doc/$$(basename $$file .rst).html || exit 1; done

# Bench on the RTL through the sign-off command
bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench -j $(THREADS)

include flow/flow.mk
include flow/backend.mk
-include flow/own_checks.mk
include flow/pad_list.mk
include flow/handoff.mk
include eco/capture.mk
include eco/plm_checks.mk
include eco/plm_function.mk
include eco/plm.mk
include lp/lp.mk
include lp/lp_checks.mk
include scripts/checks/merges.mk
include lp/enables.mk

# Early constraint check on the placed database
early: place
	signoff run $(CONFIG) --early $(PLACE_ODB) -j $(THREADS)

check-floorplan: place
	$(PYTHON) scripts/check_floorplan.py --stage placed --odb $(PLACE_ODB) --floorplan $(FLOORPLAN_ODB) \
		--report $(FLOW_OUT)/reports/check_floorplan.txt

# Function checks of a landing: bench, coverage and mutants on the delivered release's copy of the RTL
ci-function: plm-src
	signoff run $(LP_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci -j $(THREADS)

# Unit benches of the transmit slip queue and the demapper's J1 and REI-P handling
unit-fixes:
	OUT=build/unit_fixes bash tests/unit/fixes/run.sh

# Landing checks, as .ci/run calls them
ci:
	bash .ci/run

# The delivered release, 1.3: release 1.2's function (the copy that plm-src writes) in its low-power layout
# (lp/lp.mk). Its [frozen] table starts from release 1.0's final layout, and its own power and clock tree comparison
# reads release 1.0's layout and power. Release 1.0 is built in a tree of its own from the commit whose make last
# built and signed off releases 1.0 to 1.2, since the RTL has changed since. Release 1.0's flow runs beside
# release 1.3's, then the sign-off command's power check alone on release 1.0, the sign-off of lodicule_m13-lp with
# LP_SIGNOFF_JOBS jobs and SIGNOFF_ARGS (--release for a release, --record to write runs/signoff.csv), and release
# 1.3's own checks. Each status waits in a file while the later steps run, so that the lines with $(MAKE), which
# even 'make -n' executes, hold no sign-off run.
RELEASE_1_0_COMMIT := 77d0ef8223b645007ed8a3a7c49b6584833839b6
RELEASE_1_0_SRC := build/release_1_0/src
RELEASE_1_0_FLOW := $(RELEASE_1_0_SRC)/build/flow
START_POWER_OUT := $(RELEASE_1_0_SRC)/build/signoff/lodicule_m13_power
SIGNOFF_ARGS ?=
SIGNOFF_JOBS ?= $(THREADS)
LP_SIGNOFF_JOBS ?= 10
STATUS_DIR := build/status

.PHONY: release-1.0

# Release 1.0's tree is taken again only when the commit differs, and its flow runs at the 8 threads that made it
release-1.0:
	@mkdir -p $(RELEASE_1_0_SRC)
	@if [ "$$(cat $(RELEASE_1_0_SRC)/.commit 2>/dev/null)" != $(RELEASE_1_0_COMMIT) ]; then \
		find $(RELEASE_1_0_SRC) -mindepth 1 -maxdepth 1 ! -name build -exec rm -rf {} +; \
		set -o pipefail; git archive $(RELEASE_1_0_COMMIT) | tar -x -C $(RELEASE_1_0_SRC) || exit 1; \
		echo $(RELEASE_1_0_COMMIT) > $(RELEASE_1_0_SRC)/.commit; \
	fi
	mkdir -p $(RELEASE_1_0_SRC)/build
	$(MAKE) -C $(RELEASE_1_0_SRC) gds views THREADS=8 BACKEND_THREADS=8

signoff:
	rm -rf $(STATUS_DIR)
	mkdir -p $(STATUS_DIR)
	($(MAKE) lp-gds lp-views > $(STATUS_DIR)/lp_flow.log 2>&1; echo $$? > $(STATUS_DIR)/lp_flow.status) &
	$(MAKE) release-1.0 > $(STATUS_DIR)/release_1_0.log 2>&1 || { tail -20 $(STATUS_DIR)/release_1_0.log; exit 1; }
	cd $(RELEASE_1_0_SRC) && signoff run signoff/lodicule_m13.toml --only power -j $(SIGNOFF_JOBS) \
		--out build/signoff/lodicule_m13_power > $(CURDIR)/$(STATUS_DIR)/power_1_0.log 2>&1; \
		echo $$? > $(CURDIR)/$(STATUS_DIR)/power_1_0.status; cat $(CURDIR)/$(STATUS_DIR)/power_1_0.log
	while [ ! -f $(STATUS_DIR)/lp_flow.status ]; do sleep 60; done; \
	if [ "$$(cat $(STATUS_DIR)/lp_flow.status)" = 0 ]; then \
		signoff run $(LP_CONFIG) -D flow=$(RELEASE_1_0_FLOW) -D lp=$(LP_OUT) -j $(LP_SIGNOFF_JOBS) $(SIGNOFF_ARGS) \
			> $(STATUS_DIR)/signoff_lp.log 2>&1; echo $$? > $(STATUS_DIR)/signoff_lp.status; \
	else tail -20 $(STATUS_DIR)/lp_flow.log; echo 1 > $(STATUS_DIR)/signoff_lp.status; fi; \
	cat $(STATUS_DIR)/signoff_lp.log
	$(MAKE) own-checks-lp
	@test "$$(cat $(STATUS_DIR)/signoff_lp.status)" = 0 || { echo "the sign-off of $(LP_CONFIG) failed"; exit 1; }
	@test "$$(cat $(STATUS_DIR)/power_1_0.status)" = 0 || { echo "the power run of release 1.0 failed"; exit 1; }

clean:
	rm -rf build/flow build/signoff build/capture build/own build/plm build/own_plm build/lp build/own_lp build/release_1_0 \
		build/status
