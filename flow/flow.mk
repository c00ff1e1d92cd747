# Physical flow of lodicule_m13: synth, floorplan, pdn and place, each redone when the content of its inputs changes

FLOW_OUT := build/flow
FLOW_THREADS ?= $(or $(THREADS),4)
export THREADS := $(FLOW_THREADS)
export FLOW_OUT
OPENROAD := openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit
YOSYS := TMPDIR=/tmp yosys
FLOW_PYTHON ?= python3

# RTL list: design.json's files once it exists, else the package and the rest of rtl/
FLOW_DESIGN ?= design.json
RTL_FILES := $(shell $(FLOW_PYTHON) -c 'import json; print(" ".join(json.load(open("$(FLOW_DESIGN)"))["files"]))' 2>/dev/null)
ifeq ($(strip $(RTL_FILES)),)
RTL_FILES := rtl/lodicule_pkg.sv $(filter-out rtl/lodicule_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif
EXTRA_RTL ?=
RTL_FILES += $(EXTRA_RTL)
export RTL_FILES

SYNTH_NETLIST := $(FLOW_OUT)/synth/lodicule_m13.v
FLOORPLAN_ODB := $(FLOW_OUT)/floorplan.odb
PDN_ODB := $(FLOW_OUT)/pdn.odb
PLACE_ODB := $(FLOW_OUT)/place.odb
FLOW_SETTINGS := flow/settings.tcl

# A release line with scripts of its own names them here (release 1.3: lp/lp.mk)
SYNTH_SCRIPT ?= flow/synth.tcl
SYNTH_EXTRA ?=
SYNTH_INPUTS := $(RTL_FILES) $(SYNTH_SCRIPT) $(SYNTH_EXTRA) flow/abc_delay.script flow/cell_count.py $(FLOW_SETTINGS)
FLOORPLAN_INPUTS := $(SYNTH_NETLIST) flow/floorplan.tcl flow/scan.tcl $(FLOW_SETTINGS)
PDN_INPUTS := $(FLOORPLAN_ODB) flow/pdn.tcl $(FLOW_SETTINGS)
# Release 1.0's modes; the capture mode of release 1.1 (eco/capture.mk) does not enter its stages
RELEASE_SDC := constraints/common.sdc constraints/func.sdc constraints/shift.sdc
PLACE_INPUTS := $(PDN_ODB) flow/place.tcl flow/scan.tcl flow/report_layout.tcl flow/draw_layout.py \
	$(RELEASE_SDC) $(FLOW_SETTINGS)

.PHONY: synth floorplan pdn place ci-place FORCE

synth: $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_ODB)
pdn: $(PDN_ODB)
place: $(PLACE_ODB)

# A stage's digest file is rewritten only when the content of its inputs differs, so dates alone redo nothing
$(FLOW_OUT)/%.digest: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) | sed "s|$(FLOW_OUT)/|FLOW_OUT/|" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW_OUT)/synth.digest: $(SYNTH_INPUTS)
$(FLOW_OUT)/floorplan.digest: $(FLOORPLAN_INPUTS)
$(FLOW_OUT)/pdn.digest: $(PDN_INPUTS)
$(FLOW_OUT)/place.digest: $(PLACE_INPUTS)

$(SYNTH_NETLIST): $(FLOW_OUT)/synth.digest
	@mkdir -p $(FLOW_OUT)/logs
	$(YOSYS) -c $(SYNTH_SCRIPT) > $(FLOW_OUT)/logs/synth.log 2>&1 || (tail -20 $(FLOW_OUT)/logs/synth.log; exit 1)
	$(FLOW_PYTHON) flow/cell_count.py $(FLOW_OUT)/reports/synth_stat.json $(FLOW_OUT)/reports/synth_cells.txt

$(FLOORPLAN_ODB): $(FLOW_OUT)/floorplan.digest
	$(OPENROAD) -log $(FLOW_OUT)/logs/floorplan.log flow/floorplan.tcl > /dev/null || (tail -20 $(FLOW_OUT)/logs/floorplan.log; exit 1)

$(PDN_ODB): $(FLOW_OUT)/pdn.digest
	$(OPENROAD) -log $(FLOW_OUT)/logs/pdn.log flow/pdn.tcl > /dev/null || (tail -20 $(FLOW_OUT)/logs/pdn.log; exit 1)

$(PLACE_ODB): $(FLOW_OUT)/place.digest
	$(OPENROAD) -log $(FLOW_OUT)/logs/place.log flow/place.tcl > /dev/null || (tail -20 $(FLOW_OUT)/logs/place.log; exit 1)
	$(OPENROAD) -log $(FLOW_OUT)/logs/report_layout.log flow/report_layout.tcl > /dev/null
	$(FLOW_PYTHON) flow/draw_layout.py $(FLOW_OUT)/reports/layout.json $(FLOW_OUT)/reports

# Landing check: the flow through placement, held to its constraints, macros and supplies in every mode, the
# capture mode of release 1.1 among them
ci-place: $(PLACE_ODB)
	for mode in func shift capture; do \
		MODE=$$mode $(OPENROAD) -log $(FLOW_OUT)/logs/ci_$$mode.log flow/ci_checks.tcl > /dev/null \
			|| { grep -E "FAIL|open supply" $(FLOW_OUT)/logs/ci_$$mode.log; exit 1; }; \
	done
