# Hand-off of lodicule_m13 from the final layout of a run, its sign-off output and the project's own checks.
# Every step reruns, into an emptied folder, and the manifest is written last.
# HANDOFF_RELEASE=1.3 (the default) collects release 1.3's layout, views and scan chains from build/lp into
# build/handoff_1_3. The other values collect releases 1.0 to 1.2 from a build of the commit that made them:
# HANDOFF_RELEASE=1.0 into build/handoff, 1.1 into build/handoff_1_1 (the views of build/capture/views, with the
# capture mode's SDC and timing, and the sign-off output of lodicule_m13-capture), and 1.2 into build/handoff_1_2
# (the PLM ECO's layout and views from build/plm, with its change list, the mask list and the slack comparison).

FLOW_OUT ?= build/flow
HANDOFF_RELEASE ?= 1.3
# Release 1.1's layout is release 1.0's (the capture ECO changed nothing), with the capture SDC among its views.
HANDOFF_CHECKS_FROM := build/own
HANDOFF_FINAL := $(FLOW_OUT)/final/lodicule_m13
HANDOFF_OWN := clocks decap fourstate routing_layers spares utilization
HANDOFF_ECO :=
HANDOFF_MBIST_ID := 4D130100
HANDOFF_SCAN_REPORT := $(FLOW_OUT)/reports/scan_chains.txt
ifeq ($(HANDOFF_RELEASE),1.0)
HANDOFF_VIEWS_DIR := $(FLOW_OUT)/views
SIGNOFF_OUT ?= build/signoff/lodicule_m13
HANDOFF_DIR ?= build/handoff
HANDOFF_MODES := func shift
else ifeq ($(HANDOFF_RELEASE),1.1)
HANDOFF_VIEWS_DIR := build/capture/views
SIGNOFF_OUT ?= build/signoff/lodicule_m13-capture
HANDOFF_DIR ?= build/handoff_1_1
HANDOFF_MODES := func shift capture
else ifeq ($(HANDOFF_RELEASE),1.2)
HANDOFF_VIEWS_DIR := build/plm/views
SIGNOFF_OUT ?= build/signoff/lodicule_m13-plm
HANDOFF_DIR ?= build/handoff_1_2
HANDOFF_MODES := func shift capture
HANDOFF_CHECKS_FROM := build/own_plm
HANDOFF_FINAL := build/plm/final/lodicule_m13
HANDOFF_OWN := clocks decap fourstate routing_layers spares_eco utilization eco_diff
HANDOFF_ECO := build/plm/final/change_list.txt build/plm/reports/timing_compare.txt build/own_plm/mask_list/mask_list.txt
HANDOFF_MBIST_ID := 4D130102
else ifeq ($(HANDOFF_RELEASE),1.3)
HANDOFF_VIEWS_DIR := build/lp/views
SIGNOFF_OUT ?= build/signoff/lodicule_m13-lp
HANDOFF_DIR ?= build/handoff_1_3
HANDOFF_MODES := func shift capture
HANDOFF_CHECKS_FROM := build/own_lp
HANDOFF_FINAL := build/lp/final/lodicule_m13
HANDOFF_SCAN_REPORT := build/lp/reports/scan_chains.txt
HANDOFF_MBIST_ID := 4D130102
HANDOFF_OWN := clocks decap fourstate routing_layers spares utilization floorplan
else
$(error HANDOFF_RELEASE is 1.0, 1.1, 1.2 or 1.3, not $(HANDOFF_RELEASE))
endif
HANDOFF_RUNS ?= $(HANDOFF_DIR)_runs
HANDOFF_JOBS ?= 3
HANDOFF_PYTHON ?= python3
HANDOFF_STA := sta -no_splash -threads 1 -exit

HANDOFF_CORNERS := slow typ fast
HANDOFF_RAILS := VDD VSS
HANDOFF_NETLIST := $(HANDOFF_DIR)/views/lodicule_m13.v

# Inputs
HANDOFF_VIEWS := lodicule_m13.lef $(foreach corner,$(HANDOFF_CORNERS),lodicule_m13_$(corner).lib lodicule_m13_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),lodicule_m13_$(mode).sdc)
HANDOFF_INPUTS := $(HANDOFF_FINAL).gds $(HANDOFF_FINAL).odb $(addprefix $(HANDOFF_VIEWS_DIR)/,$(HANDOFF_VIEWS)) \
	$(HANDOFF_SCAN_REPORT) $(SIGNOFF_OUT)/report.json $(SIGNOFF_OUT)/layout/final.v \
	$(SIGNOFF_OUT)/power/instances.tsv \
	$(foreach rail,$(HANDOFF_RAILS),$(SIGNOFF_OUT)/ir/$(rail).log $(SIGNOFF_OUT)/ir/$(rail).voltage.csv) \
	$(foreach check,$(HANDOFF_OWN),$(HANDOFF_CHECKS_FROM)/$(check)/result.txt) $(HANDOFF_ECO)

# Contents
HANDOFF_TIMING := signoff.txt summary.txt setup.rpt hold.rpt ports.rpt sta.log
HANDOFF_FILES := $(addprefix views/,lodicule_m13.gds lodicule_m13.v $(HANDOFF_VIEWS)) \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(addprefix timing/$(mode)_$(corner)/,$(HANDOFF_TIMING)))) \
	ir/summary.txt $(foreach rail,$(HANDOFF_RAILS),ir/$(rail).png ir/$(rail).voltage.csv ir/$(rail).log) \
	pad_list.rst power/summary.txt power/instances.tsv drc/summary.txt lvs/summary.txt signoff/report.json signoff/verdict.txt \
	$(addprefix checks/mbist/,result.txt clean.log mbist_tb_compile.log) \
	$(addprefix checks/scan/,result.txt scan_shift.log chains.txt scan_shift_tb_compile.log) \
	$(foreach check,$(HANDOFF_OWN),checks/$(check)/result.txt) $(addprefix eco/,$(notdir $(HANDOFF_ECO)))

.PHONY: handoff handoff-collect handoff-timing handoff-ir handoff-checks

# Views, sign-off results and the own checks' results. The sign-off writes the netlist that it judges from the
# database, so that netlist is the hand-off's, once the database and GDS are shown to be the ones it judged.
handoff-collect:
	@missing=0; for file in $(HANDOFF_INPUTS); do \
		test -s $$file || { echo "handoff: missing or empty input $$file"; missing=1; }; \
	done; test $$missing = 0
	@test -e $(HANDOFF_VIEWS_DIR)/views.done || { echo "handoff: $(HANDOFF_VIEWS_DIR) has not passed its check (no views.done)"; exit 1; }
	rm -rf $(HANDOFF_DIR) $(HANDOFF_RUNS)
	mkdir -p $(HANDOFF_DIR)/views $(HANDOFF_DIR)/ir $(HANDOFF_DIR)/power $(HANDOFF_DIR)/signoff
	$(HANDOFF_PYTHON) scripts/handoff/signoff_results.py --signoff $(SIGNOFF_OUT) --final $(dir $(HANDOFF_FINAL)) \
		--out $(HANDOFF_DIR) --modes $(HANDOFF_MODES)
	cp $(HANDOFF_FINAL).gds $(addprefix $(HANDOFF_VIEWS_DIR)/,$(HANDOFF_VIEWS)) $(HANDOFF_DIR)/views/
	cp $(SIGNOFF_OUT)/layout/final.v $(HANDOFF_NETLIST)
	cp $(SIGNOFF_OUT)/report.json $(HANDOFF_DIR)/signoff/
	cp $(SIGNOFF_OUT)/power/instances.tsv $(HANDOFF_DIR)/power/
	for rail in $(HANDOFF_RAILS); do cp $(SIGNOFF_OUT)/ir/$$rail.log $(SIGNOFF_OUT)/ir/$$rail.voltage.csv $(HANDOFF_DIR)/ir/ || exit 1; done
	for check in $(HANDOFF_OWN); do mkdir -p $(HANDOFF_DIR)/checks/$$check && cp $(HANDOFF_CHECKS_FROM)/$$check/result.txt $(HANDOFF_DIR)/checks/$$check/ || exit 1; done
	$(if $(HANDOFF_ECO),mkdir -p $(HANDOFF_DIR)/eco && cp $(HANDOFF_ECO) $(HANDOFF_DIR)/eco/)
	$(HANDOFF_PYTHON) scripts/pad_list.py --odb $(HANDOFF_FINAL).odb --out $(HANDOFF_DIR)/pad_list.rst \
		--work $(HANDOFF_RUNS)/pad_list $(if $(PAD_LIST_RUN),--run $(PAD_LIST_RUN))

# Timing of the hand-off netlist with the kit's Liberty, one session for each mode and corner
handoff-timing: handoff-collect
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do echo $$mode $$corner; done; done | \
		xargs -n 2 -P $(HANDOFF_JOBS) sh -c 'mkdir -p $(HANDOFF_DIR)/timing/$${0}_$$1 && \
			HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_MODE=$$0 HANDOFF_CORNER=$$1 $(HANDOFF_STA) scripts/handoff/timing.tcl \
			> $(HANDOFF_DIR)/timing/$${0}_$$1/sta.log 2>&1 || { tail -5 $(HANDOFF_DIR)/timing/$${0}_$$1/sta.log; exit 255; }'

# IR drop maps
handoff-ir: handoff-timing
	for rail in $(HANDOFF_RAILS); do \
		$(HANDOFF_PYTHON) scripts/handoff/ir_map.py --voltages $(SIGNOFF_OUT)/ir/$$rail.voltage.csv \
			--log $(SIGNOFF_OUT)/ir/$$rail.log --out $(HANDOFF_DIR)/ir/$$rail.png || exit 1; \
	done

# MBIST and scan shift on the hand-off netlist, beside the hand-off
handoff-checks: handoff-ir
	$(MAKE) --no-print-directory check-mbist CHECK_NETLIST=$(HANDOFF_NETLIST) CHECK_MBIST_ID=$(HANDOFF_MBIST_ID) \
		CHECK_OUT=$(HANDOFF_RUNS)
	$(HANDOFF_PYTHON) scripts/handoff/record_check.py --run $(HANDOFF_RUNS)/mbist --bench mbist_tb \
		--netlist $(HANDOFF_NETLIST) --out $(HANDOFF_DIR)/checks/mbist
	$(MAKE) --no-print-directory check-scan CHECK_NETLIST=$(HANDOFF_NETLIST) CHECK_ODB=$(HANDOFF_FINAL).odb \
		CHECK_SCAN_REPORT=$(HANDOFF_SCAN_REPORT) CHECK_OUT=$(HANDOFF_RUNS)
	$(HANDOFF_PYTHON) scripts/handoff/record_check.py --run $(HANDOFF_RUNS)/scan --bench scan_shift_tb \
		--netlist $(HANDOFF_NETLIST) --out $(HANDOFF_DIR)/checks/scan

handoff: handoff-checks
	$(HANDOFF_PYTHON) scripts/handoff/manifest.py --dir $(HANDOFF_DIR) --netlist views/lodicule_m13.v \
		--recorded checks/mbist/result.txt checks/scan/result.txt --expect $(HANDOFF_FILES)
	@head -1 $(HANDOFF_DIR)/signoff/verdict.txt
