# Release 1.2: the PLM and ID change as a metal-only ECO on release 1.0's final layout, into build/plm. Release
# 1.0's flow and outputs are only read. Each stage is redone when the content of its inputs changes.
#
# 1. The patched copy (eco/plm_function.mk) is synthesized by the frozen script into build/plm/synth, the
#    netlist that the sign-off's equivalence check compares with the ECO's.
# 2. eco/plm_find.py finds the logic to change in release 1.0's netlist and proves the rewiring by simulation,
#    eco/plm_eco.tcl connects the nearest free spare mux2 cells, eco/plm_route.py routes the touched nets with
#    every other wire held, and eco/plm_finish.tcl checks and writes the final database.
# 3. The final layout is extracted and timed (flow/final_timing.tcl), streamed (flow/gds.py) and given its views.
# 4. Every endpoint's slack is compared with release 1.0's in each mode at each corner (eco/plm_compare.py).

PLM_FINAL := $(PLM_OUT)/final
PLM_SYNTH := $(PLM_OUT)/synth/lodicule_m13.v
PLM_ODB := $(PLM_FINAL)/lodicule_m13.odb
PLM_GDS := $(PLM_FINAL)/lodicule_m13.gds
PLM_VIEWS_STAMP := $(PLM_OUT)/views/views.done
PLM_TIMING := $(PLM_OUT)/reports/timing_compare.txt
PLM_THREADS ?= $(BACKEND_THREADS)
PLM_OPENROAD := env FLOW_OUT=$(PLM_OUT) THREADS=$(PLM_THREADS) openroad -no_init -no_splash -threads $(PLM_THREADS) -exit
PLM_MODES := func shift capture
PLM_CORNERS := slow typ fast

PLM_SYNTH_INPUTS := $(PLM_OUT)/src.digest flow/synth.tcl flow/abc_delay.script flow/cell_count.py $(FLOW_SETTINGS)
PLM_ECO_INPUTS := $(addprefix $(FLOW_OUT)/final/,lodicule_m13.odb lodicule_m13.v) eco/plm_find.py eco/plm_eco.tcl \
	eco/plm_route.py eco/plm_finish.tcl flow/final_timing.tcl $(BACKEND_COMMON)
PLM_GDS_INPUTS := $(PLM_ODB) flow/gds.py eco/plm_picture.py $(FLOW_OUT)/final/lodicule_m13.gds
PLM_VIEWS_INPUTS := $(PLM_ODB) flow/views.tcl eco/capture_sdc.tcl scripts/checks/views.py $(BACKEND_COMMON) \
	constraints/capture.sdc
PLM_TIMING_INPUTS := $(PLM_ODB) $(addprefix $(FLOW_OUT)/final/,lodicule_m13.odb slow.spef nominal.spef fast.spef) \
	eco/plm_endpoints.tcl eco/plm_compare.py $(BACKEND_COMMON) constraints/capture.sdc

.PHONY: plm-synth plm-eco plm-gds plm-views plm-timing plm-signoff

plm-synth: $(PLM_SYNTH)
plm-eco: $(PLM_ODB)
plm-gds: $(PLM_GDS)
plm-views: $(PLM_VIEWS_STAMP)
plm-timing: $(PLM_TIMING)

$(PLM_OUT)/%.digest: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) | sed "s|$(FLOW_OUT)/|FLOW_OUT/|" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(PLM_OUT)/synth.digest: $(PLM_SYNTH_INPUTS)
$(PLM_OUT)/eco.digest: $(PLM_ECO_INPUTS)
$(PLM_OUT)/gds.digest: $(PLM_GDS_INPUTS)
$(PLM_OUT)/views.digest: $(PLM_VIEWS_INPUTS)
$(PLM_OUT)/timing.digest: $(PLM_TIMING_INPUTS)

# The copy's RTL with the frozen synthesis script
$(PLM_SYNTH): $(PLM_OUT)/synth.digest $(PLM_DESIGN)
	@mkdir -p $(PLM_OUT)/logs
	FLOW_OUT=$(PLM_OUT) RTL_FILES="$$($(FLOW_PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PLM_DESIGN))" \
		$(YOSYS) -c flow/synth.tcl > $(PLM_OUT)/logs/synth.log 2>&1 || (tail -20 $(PLM_OUT)/logs/synth.log; exit 1)
	$(FLOW_PYTHON) flow/cell_count.py $(PLM_OUT)/reports/synth_stat.json $(PLM_OUT)/reports/synth_cells.txt

# Find, edit, route, check and time
$(PLM_ODB): $(PLM_OUT)/eco.digest
	rm -rf $(PLM_OUT)/eco $(PLM_FINAL)
	mkdir -p $(PLM_OUT)/eco $(PLM_OUT)/logs $(PLM_OUT)/reports
	$(FLOW_PYTHON) eco/plm_find.py --netlist $(FLOW_OUT)/final/lodicule_m13.v --out $(PLM_OUT)/eco/plan.txt \
		> $(PLM_OUT)/logs/find.log 2>&1 || (tail -5 $(PLM_OUT)/logs/find.log; exit 1)
	ECO_START=$(FLOW_OUT)/final/lodicule_m13.odb ECO_PLAN=$(PLM_OUT)/eco/plan.txt ECO_OUT=$(PLM_OUT)/eco \
		$(PLM_OPENROAD) -log $(PLM_OUT)/logs/edit.log eco/plm_eco.tcl > /dev/null || (tail -5 $(PLM_OUT)/logs/edit.log; exit 1)
	ECO_OUT=$(PLM_OUT)/eco THREADS=$(PLM_THREADS) openroad -python -no_splash -exit eco/plm_route.py \
		> $(PLM_OUT)/logs/route.log 2>&1 || (grep -v '^ *[0-9]*#' $(PLM_OUT)/logs/route.log | tail -5; exit 1)
	ECO_OUT=$(PLM_OUT)/eco $(PLM_OPENROAD) -log $(PLM_OUT)/logs/finish.log eco/plm_finish.tcl > /dev/null \
		|| (tail -5 $(PLM_OUT)/logs/finish.log; exit 1)
	$(PLM_OPENROAD) -log $(PLM_OUT)/logs/final_timing.log flow/final_timing.tcl > /dev/null \
		|| (tail -20 $(PLM_OUT)/logs/final_timing.log; exit 1)
	cp $(PLM_OUT)/eco/change_list.txt $(PLM_FINAL)/change_list.txt
	rm -f $(PLM_OUT)/eco/edited.def $(PLM_OUT)/eco/held.def

# The routed DEF streamed with the kit's cells, fill and seal ring, as release 1.0's GDS is, and a picture of the change
$(PLM_GDS): $(PLM_OUT)/gds.digest
	$(KLAYOUT) -r flow/gds.py -rd design=$(PLM_FINAL)/lodicule_m13.def -rd out=$@ \
		-rd report=$(PLM_OUT)/reports/gds_density.txt -rd picture=$(PLM_OUT)/reports/final.png \
		> $(PLM_OUT)/logs/gds.log 2>&1 || (tail -20 $(PLM_OUT)/logs/gds.log; exit 1)
	$(KLAYOUT) -r eco/plm_picture.py -rd start=$(FLOW_OUT)/final/lodicule_m13.gds -rd eco=$@ \
		-rd changes=$(PLM_FINAL)/change_list.txt -rd picture=$(PLM_OUT)/reports/eco.png \
		> $(PLM_OUT)/logs/picture.log 2>&1 || (tail -20 $(PLM_OUT)/logs/picture.log; exit 1)

# Abstract and netlist, each mode's SDC and each corner's timing view in sessions of their own
$(PLM_VIEWS_STAMP): $(PLM_OUT)/views.digest
	rm -rf $(PLM_OUT)/views
	mkdir -p $(PLM_OUT)/views
	$(PLM_OPENROAD) -log $(PLM_OUT)/logs/views.log flow/views.tcl > /dev/null || (tail -20 $(PLM_OUT)/logs/views.log; exit 1)
	for mode in func shift; do \
		VIEW_MODE=$$mode $(PLM_OPENROAD) -log $(PLM_OUT)/logs/views_$$mode.log flow/views.tcl > /dev/null \
			|| { tail -20 $(PLM_OUT)/logs/views_$$mode.log; exit 1; }; \
	done
	SDC_ODB=$(PLM_ODB) SDC_OUT=$(PLM_OUT)/views/lodicule_m13_capture.sdc \
		$(PLM_OPENROAD) -log $(PLM_OUT)/logs/views_capture.log eco/capture_sdc.tcl > /dev/null \
		|| { tail -20 $(PLM_OUT)/logs/views_capture.log; exit 1; }
	for corner in slow typ fast; do \
		VIEW_CORNER=$$corner $(PLM_OPENROAD) -log $(PLM_OUT)/logs/views_$$corner.log flow/views.tcl > /dev/null \
			|| { tail -20 $(PLM_OUT)/logs/views_$$corner.log; exit 1; }; \
	done
	$(FLOW_PYTHON) scripts/checks/views.py --views $(PLM_OUT)/views --modes $(PLM_MODES)
	touch $@

# Endpoint tables of both layouts, one session for each mode and corner, then the comparison by group
$(PLM_TIMING): $(PLM_OUT)/timing.digest
	rm -rf $(PLM_OUT)/timing
	mkdir -p $(PLM_OUT)/timing/release_1_0 $(PLM_OUT)/timing/release_1_2
	for release in 1_0 1_2; do \
		final=$$(test $$release = 1_0 && echo $(FLOW_OUT)/final || echo $(PLM_FINAL)); \
		for mode in $(PLM_MODES); do for corner in $(PLM_CORNERS); do \
			spef=$$(case $$corner in typ) echo nominal;; *) echo $$corner;; esac); \
			echo "REPORT_ODB=$$final/lodicule_m13.odb REPORT_SPEF=$$final/$$spef.spef REPORT_CORNER=$$corner \
				REPORT_MODE=$$mode REPORT_OUT=$(PLM_OUT)/timing/release_$$release/$${mode}_$$corner.tsv THREADS=1 \
				openroad -no_init -no_splash -threads 1 -exit \
				-log $(PLM_OUT)/timing/release_$$release/$${mode}_$$corner.log eco/plm_endpoints.tcl > /dev/null"; \
		done; done; \
	done | xargs -P $(PLM_THREADS) -I {} sh -c '{}'
	$(FLOW_PYTHON) eco/plm_compare.py --before $(PLM_OUT)/timing/release_1_0 --after $(PLM_OUT)/timing/release_1_2 \
		--netlist $(PLM_FINAL)/lodicule_m13.v --changes $(PLM_FINAL)/change_list.txt --out $@.new
	mv $@.new $@

# Sign-off of release 1.2 alone
plm-signoff: $(PLM_GDS) $(PLM_SYNTH)
	signoff run $(PLM_CONFIG) -D flow=$(FLOW_OUT) -D plm=$(PLM_OUT) -j $(THREADS) $(SIGNOFF_ARGS)
