# Release 1.3: release 1.2's function (the copy that plm-src writes) in a low-power layout on release 1.0's die, pad
# ring and pins. Release 1.0's stages run on it with lp/synth.tcl and lp/cts.tcl in place of their own, in a build
# folder of its own at a thread count of its own.

LP_OUT := build/lp
LP_THREADS := 8
LP_FINAL := $(LP_OUT)/final
LP_ODB := $(LP_FINAL)/lodicule_m13.odb
LP_GDS := $(LP_FINAL)/lodicule_m13.gds
LP_CONFIG := signoff/lodicule_m13_lp.toml
LP_VIEWS_STAMP := $(LP_OUT)/views/views.done
LP_MAKE := $(MAKE) --no-print-directory FLOW_OUT=$(LP_OUT) FLOW_DESIGN=$(PLM_DESIGN) \
	SYNTH_SCRIPT=lp/synth.tcl SYNTH_EXTRA="lp/settings.tcl lp/gate_test_enable.py" \
	CTS_SCRIPT=lp/cts.tcl CTS_EXTRA=lp/settings.tcl FLOW_THREADS=$(LP_THREADS) BACKEND_THREADS=$(LP_THREADS) \
	ECO_HOLD_ROUND=1

.PHONY: lp-synth lp-place lp-cts lp-route lp-eco lp-gds lp-views lp-ci-place lp-bench lp-early

lp-synth: plm-src
	$(LP_MAKE) synth

lp-place: plm-src
	$(LP_MAKE) place

lp-ci-place: plm-src
	$(LP_MAKE) ci-place

lp-cts: plm-src
	$(LP_MAKE) cts

lp-route: plm-src
	$(LP_MAKE) finish

lp-eco: plm-src
	$(LP_MAKE) eco

lp-gds: plm-src
	$(LP_MAKE) gds

lp-views: $(LP_VIEWS_STAMP)

# Abstract and netlist, each mode's SDC and each corner's timing view in sessions of their own. The stages that
# LP_MAKE runs have FLOW_OUT at LP_OUT, where backend.mk's views target would take the same stamp.
ifneq ($(FLOW_OUT),$(LP_OUT))
LP_OPENROAD := env FLOW_OUT=$(LP_OUT) THREADS=$(LP_THREADS) openroad -no_init -no_splash -threads $(LP_THREADS) -exit
LP_MODES := func shift capture
LP_VIEWS_INPUTS := $(LP_ODB) flow/views.tcl eco/capture_sdc.tcl scripts/checks/views.py $(BACKEND_COMMON) \
	constraints/capture.sdc

$(LP_OUT)/views.digest: FORCE $(LP_VIEWS_INPUTS)
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) | sed "s|$(LP_OUT)/|LP_OUT/|" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(LP_VIEWS_STAMP): $(LP_OUT)/views.digest
	rm -rf $(LP_OUT)/views
	mkdir -p $(LP_OUT)/views
	$(LP_OPENROAD) -log $(LP_OUT)/logs/views.log flow/views.tcl > /dev/null || (tail -20 $(LP_OUT)/logs/views.log; exit 1)
	for mode in func shift; do \
		VIEW_MODE=$$mode $(LP_OPENROAD) -log $(LP_OUT)/logs/views_$$mode.log flow/views.tcl > /dev/null \
			|| { tail -20 $(LP_OUT)/logs/views_$$mode.log; exit 1; }; \
	done
	SDC_ODB=$(LP_ODB) SDC_OUT=$(LP_OUT)/views/lodicule_m13_capture.sdc \
		$(LP_OPENROAD) -log $(LP_OUT)/logs/views_capture.log eco/capture_sdc.tcl > /dev/null \
		|| { tail -20 $(LP_OUT)/logs/views_capture.log; exit 1; }
	for corner in slow typ fast; do \
		VIEW_CORNER=$$corner $(LP_OPENROAD) -log $(LP_OUT)/logs/views_$$corner.log flow/views.tcl > /dev/null \
			|| { tail -20 $(LP_OUT)/logs/views_$$corner.log; exit 1; }; \
	done
	$(FLOW_PYTHON) scripts/checks/views.py --views $(LP_OUT)/views --modes $(LP_MODES)
	touch $@
endif

# Bench of release 1.3's configuration on the copy's RTL, and its constraints and taps on the placed database
lp-bench: plm-src
	signoff run $(LP_CONFIG) --only lock,design,bench --out build/signoff/lp_bench -j $(THREADS)

lp-early: lp-place
	signoff run $(LP_CONFIG) -D lp=$(LP_OUT) --early $(LP_OUT)/place.odb --out build/signoff/lp_early -j $(THREADS)
