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
include lp/lp.mk
include lp/lp_checks.mk
include lp/enables.mk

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

# Releases 1.0 to 1.3: every stage from the RTL to the GDS and views, the capture ECO (eco/capture.mk), the PLM ECO
# (eco/plm.mk) and release 1.3's own flow (lp/lp.mk), which runs beside release 1.0's. The sign-off command then
# runs on lodicule_m13, lodicule_m13-capture and lodicule_m13-plm side by side with SIGNOFF_JOBS jobs each (one
# after the other with --record, since each writes the record), and on lodicule_m13-lp after them with
# LP_SIGNOFF_JOBS, since four runs side by side need more memory than the machine has. The project's own checks
# follow on each layout. SIGNOFF_ARGS go to every sign-off run: --release for a release; --record writes the
# configurations' figures to runs/signoff.csv. RELEASES limits a run to some releases; release 1.0's flow runs in
# every case, because release 1.3's [frozen] table starts from its final database. RELEASES=1.3 runs release 1.3's
# line alone: the flows of releases 1.0 and 1.3, release 1.3's sign-off and its own checks.
RELEASES ?= 1.0 1.1 1.2 1.3
# A run of release 1.3 without release 1.0 still needs release 1.0's power per instance for the own power and clock
# tree comparison: the sign-off command's power check alone writes it here (no sign-off of release 1.0)
START_POWER_OUT := build/signoff/lodicule_m13_power
SIGNOFF_ARGS ?=
SIGNOFF_JOBS ?= $(THREADS)
LP_SIGNOFF_JOBS ?= 10
SIGNOFF_CONFIGS := $(if $(filter 1.0,$(RELEASES)),$(CONFIG)) $(if $(filter 1.1,$(RELEASES)),$(CAPTURE_CONFIG)) \
	$(if $(filter 1.2,$(RELEASES)),$(PLM_CONFIG))
ALL_CONFIGS := $(SIGNOFF_CONFIGS) $(if $(filter 1.3,$(RELEASES)),$(LP_CONFIG))
# Each command's status waits in a file while the later steps run, so that the lines with $(MAKE), which even
# 'make -n' executes, hold no sign-off run.
signoff:
	rm -f $(FLOW_OUT)/signoff_*.status $(FLOW_OUT)/lp_flow.status
	$(if $(filter 1.3,$(RELEASES)),($(MAKE) lp-gds lp-views > $(FLOW_OUT)/lp_flow.log 2>&1; \
		echo $$? > $(FLOW_OUT)/lp_flow.status) &)
	$(MAKE) gds views
	$(if $(filter 1.3,$(RELEASES)),$(if $(filter 1.0,$(RELEASES)),,signoff run $(CONFIG) -D flow=$(FLOW_OUT) --only power \
		-j $(SIGNOFF_JOBS) --out $(START_POWER_OUT) > $(FLOW_OUT)/signoff_power_1_0.log 2>&1; \
		echo $$? > $(FLOW_OUT)/signoff_power_1_0.status; cat $(FLOW_OUT)/signoff_power_1_0.log))
	$(if $(filter 1.1,$(RELEASES)),$(MAKE) capture-eco)
	$(if $(filter 1.2,$(RELEASES)),$(MAKE) plm-eco plm-gds plm-views plm-timing plm-synth)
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
	$(if $(filter 1.3,$(RELEASES)),while [ ! -f $(FLOW_OUT)/lp_flow.status ]; do sleep 60; done; \
		name=$$(basename $(LP_CONFIG) .toml); \
		if [ "$$(cat $(FLOW_OUT)/lp_flow.status)" = 0 ]; then \
			signoff run $(LP_CONFIG) -D flow=$(FLOW_OUT) -D lp=$(LP_OUT) -j $(LP_SIGNOFF_JOBS) $(SIGNOFF_ARGS) \
				> $(FLOW_OUT)/signoff_$$name.log 2>&1; echo $$? > $(FLOW_OUT)/signoff_$$name.status; \
		else tail -20 $(FLOW_OUT)/lp_flow.log; echo 1 > $(FLOW_OUT)/signoff_$$name.status; fi; \
		cat $(FLOW_OUT)/signoff_$$name.log)
	$(if $(filter 1.0,$(RELEASES)),$(MAKE) own-checks CHECK_FINAL=$(FLOW_OUT)/final)
	$(if $(filter 1.2,$(RELEASES)),$(MAKE) own-checks-plm)
	$(if $(filter 1.3,$(RELEASES)),$(MAKE) own-checks-lp $(if $(filter 1.0,$(RELEASES)),,START_SIGNOFF_OUT=$(START_POWER_OUT)))
	@for config in $(ALL_CONFIGS); do \
		status=$$(cat $(FLOW_OUT)/signoff_$$(basename $$config .toml).status); \
		test "$$status" = 0 || { echo "signoff run of $$config exited with $$status"; exit 1; }; \
	done
	$(if $(filter 1.3,$(RELEASES)),$(if $(filter 1.0,$(RELEASES)),,@test "$$(cat $(FLOW_OUT)/signoff_power_1_0.status)" = 0 \
		|| { echo "the power run of release 1.0 failed"; exit 1; }))

clean:
	rm -rf build/flow build/signoff build/capture build/own build/plm build/own_plm build/lp build/own_lp
