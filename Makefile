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
	diff -r -x routing_layers -x pad_list -x capture_gate -x eco_checks tests/cases build/model/cases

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

# Releases 1.0, 1.1 and 1.2: every stage from the RTL to the GDS and views, the capture ECO (eco/capture.mk) and
# the PLM ECO (eco/plm.mk), then the sign-off command on lodicule_m13, lodicule_m13-capture and lodicule_m13-plm,
# side by side with SIGNOFF_JOBS jobs each (one after the other with --record, since each writes the record), then
# the project's own checks on release 1.0's layout, which release 1.1 shares, and on release 1.2's. SIGNOFF_ARGS go
# to every sign-off run: --release for a release; --record writes the configurations' figures to runs/signoff.csv.
SIGNOFF_ARGS ?=
SIGNOFF_JOBS ?= $(THREADS)
SIGNOFF_CONFIGS := $(CONFIG) $(CAPTURE_CONFIG) $(PLM_CONFIG)
# Each command's status waits in a file while the later steps run, so that the lines with $(MAKE), which even
# 'make -n' executes, hold no sign-off run.
signoff: gds views
	rm -f $(FLOW_OUT)/signoff_*.status
	$(MAKE) capture-eco
	$(MAKE) plm-eco plm-gds plm-views plm-timing plm-synth
	for config in $(SIGNOFF_CONFIGS); do \
		name=$$(basename $$config .toml); \
		vars="-D flow=$(FLOW_OUT)"; test $$config = $(PLM_CONFIG) && vars="$$vars -D plm=$(PLM_OUT)"; \
		signoff run $$config $$vars -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) \
			> $(FLOW_OUT)/signoff_$$name.log 2>&1 & \
		pid=$$!; \
		$(if $(findstring --record,$(SIGNOFF_ARGS)),wait $$pid; echo $$? > $(FLOW_OUT)/signoff_$$name.status;,\
			echo $$pid > $(FLOW_OUT)/signoff_$$name.pid;) \
	done; \
	$(if $(findstring --record,$(SIGNOFF_ARGS)),,for config in $(SIGNOFF_CONFIGS); do \
		name=$$(basename $$config .toml); \
		wait $$(cat $(FLOW_OUT)/signoff_$$name.pid); echo $$? > $(FLOW_OUT)/signoff_$$name.status; \
	done;) \
	for config in $(SIGNOFF_CONFIGS); do cat $(FLOW_OUT)/signoff_$$(basename $$config .toml).log; done
	$(MAKE) own-checks CHECK_FINAL=$(FLOW_OUT)/final
	$(MAKE) own-checks-plm
	@for config in $(SIGNOFF_CONFIGS); do \
		status=$$(cat $(FLOW_OUT)/signoff_$$(basename $$config .toml).status); \
		test "$$status" = 0 || { echo "signoff run of $$config exited with $$status"; exit 1; }; \
	done

clean:
	rm -rf build/flow build/signoff build/capture build/own build/plm build/own_plm
