# Lodicule-M13 build and verification
SHELL := /bin/bash
THREADS ?= 4
CONFIG := signoff/lodicule_m13.toml
PYTHON ?= python3

.PHONY: all lint model model-test model-cases-check docs bench ci ci-function early check-floorplan signoff clean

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
	diff -r -x routing_layers -x pad_list -x capture_gate tests/cases build/model/cases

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

# Early constraint check on the placed database
early: place
	signoff run $(CONFIG) --early $(PLACE_ODB) -j $(THREADS)

check-floorplan: place
	$(PYTHON) scripts/check_floorplan.py

# Function checks of a landing: bench on the RTL and mutants
ci-function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci -j $(THREADS)

# Landing checks, as .ci/run calls them
ci:
	bash .ci/run

# Release 1.0 and release 1.1: every stage from the RTL to the GDS and views, then the capture ECO (eco/capture.mk),
# then the sign-off command on release 1.0 (lodicule_m13) and on release 1.1 (lodicule_m13-capture) side by side,
# each with SIGNOFF_JOBS jobs (one after the other with --record, since both write the record), then the project's
# own checks. The capture ECO changed nothing, so release 1.1's
# layout is release 1.0's files and the own checks' results hold for both. SIGNOFF_ARGS go to both sign-off runs:
# --release for a release; --record writes both configurations' figures to runs/signoff.csv.
SIGNOFF_ARGS ?=
SIGNOFF_JOBS ?= $(THREADS)
# Each command's status waits in a file while the later steps run, so that the lines with $(MAKE), which even
# 'make -n' executes, hold no sign-off run.
SIGNOFF_STATUS := $(FLOW_OUT)/signoff.status
CAPTURE_STATUS := $(FLOW_OUT)/signoff_capture.status
signoff: gds views
	rm -f $(SIGNOFF_STATUS) $(CAPTURE_STATUS)
	$(MAKE) capture-eco
	signoff run $(CONFIG) -D flow=$(FLOW_OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > $(FLOW_OUT)/signoff.log 2>&1 & \
		pid=$$!; $(if $(findstring --record,$(SIGNOFF_ARGS)),wait $$pid; echo $$? > $(SIGNOFF_STATUS);) \
		signoff run $(CAPTURE_CONFIG) -D flow=$(FLOW_OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) \
			> $(FLOW_OUT)/signoff_capture.log 2>&1; echo $$? > $(CAPTURE_STATUS); \
		$(if $(findstring --record,$(SIGNOFF_ARGS)),,wait $$pid; echo $$? > $(SIGNOFF_STATUS);) \
		cat $(FLOW_OUT)/signoff.log $(FLOW_OUT)/signoff_capture.log
	$(MAKE) own-checks CHECK_FINAL=$(FLOW_OUT)/final
	@status=$$(cat $(SIGNOFF_STATUS)); test "$$status" = 0 || { echo "signoff run of $(CONFIG) exited with $$status"; exit 1; }
	@status=$$(cat $(CAPTURE_STATUS)); test "$$status" = 0 || { echo "signoff run of $(CAPTURE_CONFIG) exited with $$status"; exit 1; }

clean:
	rm -rf build/flow build/signoff build/capture build/own
