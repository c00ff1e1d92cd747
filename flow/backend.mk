# Back end of lodicule_m13 from the placed database to the GDS and hand-off views. Each stage reads the previous
# checkpoint and is redone when the content of its inputs changes.

BACKEND_THREADS ?= 4
BACKEND_OPENROAD := env THREADS=$(BACKEND_THREADS) openroad -no_init -no_splash -threads $(BACKEND_THREADS) -exit
KLAYOUT := KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout PDK=ihp-sg13g2 klayout -n sg13g2 -zz

CTS_ODB := $(FLOW_OUT)/cts.odb
REPAIR_ODB := $(FLOW_OUT)/repair.odb
DECAP_ODB := $(FLOW_OUT)/decap.odb
GROUTE_ODB := $(FLOW_OUT)/groute.odb
DROUTE_ODB := $(FLOW_OUT)/droute.odb
ROUTED_ODB := $(FLOW_OUT)/routed/lodicule_m13.odb
FINAL_ODB := $(FLOW_OUT)/final/lodicule_m13.odb
FINAL_GDS := $(FLOW_OUT)/final/lodicule_m13.gds
VIEWS_STAMP := $(FLOW_OUT)/views/views.done

BACKEND_COMMON := flow/backend_setup.tcl $(FLOW_SETTINGS) $(RELEASE_SDC)
CTS_SCRIPT ?= flow/cts.tcl
CTS_EXTRA ?=
CTS_INPUTS := $(PLACE_ODB) $(CTS_SCRIPT) $(CTS_EXTRA) $(BACKEND_COMMON)
REPAIR_INPUTS := $(CTS_ODB) flow/repair.tcl $(BACKEND_COMMON)
DECAP_INPUTS := $(REPAIR_ODB) flow/decap_spares.tcl $(BACKEND_COMMON)
GROUTE_INPUTS := $(DECAP_ODB) flow/groute.tcl flow/groute_edits.tcl $(BACKEND_COMMON)
DROUTE_INPUTS := $(GROUTE_ODB) flow/droute.tcl flow/route_watch.py $(BACKEND_COMMON)
FINISH_INPUTS := $(DROUTE_ODB) flow/finish.tcl $(BACKEND_COMMON)
# Each ECO round is a stage of its own, with its database in its folder: round 1 in eco/, round N in ecoN/
ECO_COMMON := flow/extract.tcl flow/eco.tcl flow/groute_edits.tcl flow/route_watch.py $(BACKEND_COMMON)
ECO1_ODB := $(FLOW_OUT)/eco/lodicule_m13.odb
ECO2_ODB := $(FLOW_OUT)/eco2/lodicule_m13.odb
ECO3_ODB := $(FLOW_OUT)/eco3/lodicule_m13.odb
ECO4_ODB := $(FLOW_OUT)/eco4/lodicule_m13.odb
ECO1_INPUTS := $(ROUTED_ODB) flow/eco_fixes.tcl $(ECO_COMMON)
ECO2_INPUTS := $(ECO1_ODB) flow/eco_clock.tcl $(ECO_COMMON)
ECO3_INPUTS := $(ECO2_ODB) $(ECO_COMMON)
ECO4_INPUTS := $(ECO3_ODB) flow/eco_hold.tcl $(ECO_COMMON)
# Release 1.3 sets ECO_HOLD_ROUND, which adds round 4 (flow/eco_hold.tcl) after round 3
ECO_HOLD_ROUND ?=
ECO_LAST_ODB := $(if $(ECO_HOLD_ROUND),$(ECO4_ODB),$(ECO3_ODB))
FINAL_INPUTS := $(ECO_LAST_ODB) flow/final_timing.tcl $(BACKEND_COMMON)
GDS_INPUTS := $(FINAL_ODB) flow/gds.py
VIEWS_INPUTS := $(FINAL_ODB) flow/views.tcl scripts/checks/views.py $(BACKEND_COMMON)

.PHONY: cts repair decap groute droute finish gds eco views backend

cts: $(CTS_ODB)
repair: $(REPAIR_ODB)
decap: $(DECAP_ODB)
groute: $(GROUTE_ODB)
droute: $(DROUTE_ODB)
finish: $(ROUTED_ODB)
eco: $(FINAL_ODB)
gds: $(FINAL_GDS)
views: $(VIEWS_STAMP)
backend: gds views

# A stage's stamp holds the hashes of its inputs and is rewritten only when one of them differs
$(FLOW_OUT)/%.stamp: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) | sed "s|$(FLOW_OUT)/|FLOW_OUT/|" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW_OUT)/cts.stamp: $(CTS_INPUTS)
$(FLOW_OUT)/repair.stamp: $(REPAIR_INPUTS)
$(FLOW_OUT)/decap.stamp: $(DECAP_INPUTS)
$(FLOW_OUT)/groute.stamp: $(GROUTE_INPUTS)
$(FLOW_OUT)/droute.stamp: $(DROUTE_INPUTS)
$(FLOW_OUT)/finish.stamp: $(FINISH_INPUTS)
$(FLOW_OUT)/gds.stamp: $(GDS_INPUTS)
$(FLOW_OUT)/eco1.stamp: $(ECO1_INPUTS)
$(FLOW_OUT)/eco2.stamp: $(ECO2_INPUTS)
$(FLOW_OUT)/eco3.stamp: $(ECO3_INPUTS)
$(FLOW_OUT)/eco4.stamp: $(ECO4_INPUTS)
$(FLOW_OUT)/final.stamp: $(FINAL_INPUTS)
$(FLOW_OUT)/views.stamp: $(VIEWS_INPUTS)

define backend_stage
	@mkdir -p $(FLOW_OUT)/logs $(FLOW_OUT)/reports
	$(BACKEND_OPENROAD) -log $(FLOW_OUT)/logs/$(1).log $(2) > /dev/null || (tail -20 $(FLOW_OUT)/logs/$(1).log; exit 1)
endef

$(CTS_ODB): $(FLOW_OUT)/cts.stamp
	$(call backend_stage,cts,$(CTS_SCRIPT))

$(REPAIR_ODB): $(FLOW_OUT)/repair.stamp
	$(call backend_stage,repair,flow/repair.tcl)

$(DECAP_ODB): $(FLOW_OUT)/decap.stamp
	$(call backend_stage,decap,flow/decap_spares.tcl)

$(GROUTE_ODB): $(FLOW_OUT)/groute.stamp
	$(call backend_stage,groute,flow/groute.tcl)

# Detailed routing stops when its violation count no longer falls
$(DROUTE_ODB): $(FLOW_OUT)/droute.stamp
	@mkdir -p $(FLOW_OUT)/logs $(FLOW_OUT)/reports
	$(FLOW_PYTHON) flow/route_watch.py --log $(FLOW_OUT)/logs/droute.log -- \
		$(BACKEND_OPENROAD) flow/droute.tcl || (tail -20 $(FLOW_OUT)/logs/droute.log; exit 1)

$(ROUTED_ODB): $(FLOW_OUT)/finish.stamp
	$(call backend_stage,finish,flow/finish.tcl)

# ECO repair and rerouting on the routed layout (round 1), the clock edits on round 1's own extraction (round 2),
# hold repair on round 2's own extraction (round 3), and in release 1.3 setup sizing and delay cells on round 3's
# (round 4). Each round extracts its input database, then edits and reroutes it.
define eco_round
	@mkdir -p $(FLOW_OUT)/logs $(FLOW_OUT)/reports
	EXTRACT_ODB=$(2) EXTRACT_DIR=$(dir $@) $(BACKEND_OPENROAD) -log $(FLOW_OUT)/logs/eco$(3)_extract.log \
		flow/extract.tcl > /dev/null || (tail -20 $(FLOW_OUT)/logs/eco$(3)_extract.log; exit 1)
	ECO_ROUND=$(1) $(FLOW_PYTHON) flow/route_watch.py --log $(FLOW_OUT)/logs/eco$(3).log -- \
		$(BACKEND_OPENROAD) flow/eco.tcl || (tail -20 $(FLOW_OUT)/logs/eco$(3).log; exit 1)
endef

$(ECO1_ODB): $(FLOW_OUT)/eco1.stamp
	$(call eco_round,1,$(ROUTED_ODB),)

$(ECO2_ODB): $(FLOW_OUT)/eco2.stamp
	$(call eco_round,2,$(ECO1_ODB),2)

$(ECO3_ODB): $(FLOW_OUT)/eco3.stamp
	$(call eco_round,3,$(ECO2_ODB),3)

$(ECO4_ODB): $(FLOW_OUT)/eco4.stamp
	$(call eco_round,4,$(ECO3_ODB),4)

# The last round's database, DEF and netlists become the final layout, timed on its own extraction
$(FINAL_ODB): $(FLOW_OUT)/final.stamp
	@mkdir -p $(FLOW_OUT)/final
	for file in lodicule_m13.def lodicule_m13.v lodicule_m13_pg.v lodicule_m13.odb; do \
		cp $(dir $(ECO_LAST_ODB))$$file $(FLOW_OUT)/final/$$file || exit 1; \
	done
	$(call backend_stage,final_timing,flow/final_timing.tcl)

$(FINAL_GDS): $(FLOW_OUT)/gds.stamp
	$(KLAYOUT) -r flow/gds.py -rd design=$(FLOW_OUT)/final/lodicule_m13.def -rd out=$@ \
		-rd report=$(FLOW_OUT)/reports/gds_density.txt -rd picture=$(FLOW_OUT)/reports/final.png \
		> $(FLOW_OUT)/logs/gds.log 2>&1 || (tail -20 $(FLOW_OUT)/logs/gds.log; exit 1)

# Hand-off views: abstract and netlist in one session, then the SDC of each mode and the timing view and SPEF of
# each corner in a session of its own, then scripts/checks/views.py on the result
$(VIEWS_STAMP): $(FLOW_OUT)/views.stamp
	@mkdir -p $(FLOW_OUT)/views
	rm -f $@
	$(BACKEND_OPENROAD) -log $(FLOW_OUT)/logs/views.log flow/views.tcl > /dev/null || (tail -20 $(FLOW_OUT)/logs/views.log; exit 1)
	for mode in func shift; do \
		VIEW_MODE=$$mode $(BACKEND_OPENROAD) -log $(FLOW_OUT)/logs/views_$$mode.log flow/views.tcl > /dev/null \
			|| { tail -20 $(FLOW_OUT)/logs/views_$$mode.log; exit 1; }; \
	done
	for corner in slow typ fast; do \
		VIEW_CORNER=$$corner $(BACKEND_OPENROAD) -log $(FLOW_OUT)/logs/views_$$corner.log flow/views.tcl > /dev/null \
			|| { tail -20 $(FLOW_OUT)/logs/views_$$corner.log; exit 1; }; \
	done
	python3 scripts/checks/views.py --views $(FLOW_OUT)/views
	touch $@
