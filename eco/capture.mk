# Release 1.1: the scan capture ECO on release 1.0's final layout, into build/capture. Release 1.0's flow and its
# outputs are only read. The stage is redone when the content of its inputs changes.
#
# 1. eco/capture_report.tcl times release 1.0's final layout in the func, shift and capture modes at the slow,
#    typical and fast corners, each corner in a session of its own on the flow's extraction of that corner.
# 2. eco/capture_gate.py decides. Release 1.0 meets capture setup and hold at every corner (run r26), so release
#    1.1's layout is release 1.0's own files in build/flow/final, which signoff/lodicule_m13_capture.toml names. A
#    layout that misses stops the stage: no repair stage is written.
# 3. The views of release 1.0 are copied into build/capture/views, eco/capture_sdc.tcl writes the capture mode's
#    SDC beside them, and scripts/checks/views.py checks all three modes.

CAPTURE_OUT := build/capture
CAPTURE_CONFIG := signoff/lodicule_m13_capture.toml
CAPTURE_VIEWS_STAMP := $(CAPTURE_OUT)/views/views.done
CAPTURE_REPORTS := $(CAPTURE_OUT)/reports/release_1_0
CAPTURE_THREADS ?= $(BACKEND_THREADS)
CAPTURE_OPENROAD := openroad -no_init -no_splash -exit
CAPTURE_INPUTS := $(addprefix $(FLOW_OUT)/final/,lodicule_m13.odb slow.spef nominal.spef fast.spef) \
	$(addprefix $(FLOW_OUT)/views/,$(notdir $(wildcard $(FLOW_OUT)/views/lodicule_m13*))) $(VIEWS_STAMP) \
	eco/capture.mk eco/capture_report.tcl eco/capture_gate.py eco/capture_sdc.tcl scripts/checks/views.py \
	$(BACKEND_COMMON) constraints/capture.sdc

.PHONY: capture-eco capture-signoff check-capture-gate-cases

capture-eco: $(CAPTURE_VIEWS_STAMP)

$(CAPTURE_OUT)/capture.stamp: FORCE $(CAPTURE_INPUTS)
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) | sed "s|$(FLOW_OUT)/|FLOW_OUT/|" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The corners' sessions share the threads
$(CAPTURE_VIEWS_STAMP): $(CAPTURE_OUT)/capture.stamp
	rm -rf $(CAPTURE_OUT)/final $(CAPTURE_OUT)/views $(CAPTURE_REPORTS) $(CAPTURE_OUT)/reports/eco.txt
	mkdir -p $(CAPTURE_OUT)/logs $(CAPTURE_REPORTS)
	for corner in slow typ fast; do \
		spef=$$(case $$corner in typ) echo nominal;; *) echo $$corner;; esac); \
		( REPORT_ODB=$(FLOW_OUT)/final/lodicule_m13.odb REPORT_SPEF=$(FLOW_OUT)/final/$$spef.spef \
			REPORT_CORNER=$$corner REPORT_OUT=$(CAPTURE_REPORTS) THREADS=$$(( ($(CAPTURE_THREADS) + 2) / 3 )) \
			$(CAPTURE_OPENROAD) -threads $$(( ($(CAPTURE_THREADS) + 2) / 3 )) \
			-log $(CAPTURE_OUT)/logs/report_$$corner.log eco/capture_report.tcl > /dev/null \
			|| { tail -5 $(CAPTURE_OUT)/logs/report_$$corner.log; exit 1; } ) & \
	done; failed=0; for job in 1 2 3; do wait -n || failed=1; done; test $$failed = 0
	$(FLOW_PYTHON) eco/capture_gate.py --reports $(CAPTURE_REPORTS) --out $(CAPTURE_OUT)/reports/eco.txt
	mkdir -p $(CAPTURE_OUT)/views
	cp $(FLOW_OUT)/views/lodicule_m13* $(CAPTURE_OUT)/views/
	SDC_ODB=$(FLOW_OUT)/final/lodicule_m13.odb SDC_OUT=$(CAPTURE_OUT)/views/lodicule_m13_capture.sdc \
		$(CAPTURE_OPENROAD) -threads 1 -log $(CAPTURE_OUT)/logs/views_capture.log eco/capture_sdc.tcl > /dev/null \
		|| { tail -20 $(CAPTURE_OUT)/logs/views_capture.log; exit 1; }
	$(FLOW_PYTHON) scripts/checks/views.py --views $(CAPTURE_OUT)/views --modes func shift capture
	touch $@

# Sign-off of release 1.1 alone, on a build that holds release 1.0's layout
capture-signoff: capture-eco
	signoff run $(CAPTURE_CONFIG) -D flow=$(FLOW_OUT) -j $(THREADS) $(SIGNOFF_ARGS)

# The gate on report sets written by its own cases: a good set passes and each bad one fails
check-capture-gate-cases:
	$(FLOW_PYTHON) tests/cases/capture_gate/run_cases.py --out build/own/capture_gate_cases
