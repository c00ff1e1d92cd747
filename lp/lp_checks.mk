# Release 1.3's own checks on its final layout, with release 1.0's final layout for the pad list and the power and
# clock tree comparison

LP_CHECK_FINAL ?= $(LP_FINAL)
LP_CHECK_ODB ?= $(LP_CHECK_FINAL)/lodicule_m13.odb
LP_CHECK_NETLIST ?= $(LP_CHECK_FINAL)/lodicule_m13.v
LP_CHECK_SCAN_REPORT ?= $(dir $(LP_CHECK_FINAL))reports/scan_chains.txt
LP_CHECK_FLOORPLAN ?= $(dir $(LP_CHECK_FINAL))floorplan.odb
LP_CHECK_START ?= $(RELEASE_1_0_FLOW)/final/lodicule_m13.odb
LP_CHECK_OUT ?= build/own_lp

LP_OWN_CHECKS := own-lp-decap own-lp-spares own-lp-routing-layers own-lp-clocks own-lp-utilization own-lp-floorplan \
	own-lp-merges own-lp-fourstate own-lp-scan own-lp-mbist own-lp-pad-list own-lp-power own-lp-antenna-gds

.PHONY: own-checks-lp $(LP_OWN_CHECKS) lp-check-floorplan lp-check-floorplan-cases check-antenna-gds-cases

own-checks-lp:
	@failed=""; \
	for check in $(LP_OWN_CHECKS); do \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "release 1.3 own checks failed:$$failed"; exit 1; fi; \
	echo "release 1.3 own checks passed"

own-lp-decap:
	$(MAKE) --no-print-directory check-decap CHECK_ODB=$(LP_CHECK_ODB) CHECK_OUT=$(LP_CHECK_OUT)

own-lp-spares:
	$(MAKE) --no-print-directory check-spares CHECK_ODB=$(LP_CHECK_ODB) CHECK_OUT=$(LP_CHECK_OUT)

own-lp-routing-layers:
	$(MAKE) --no-print-directory check-routing-layers CHECK_ODB=$(LP_CHECK_ODB) CHECK_OUT=$(LP_CHECK_OUT)

own-lp-utilization:
	$(MAKE) --no-print-directory check-utilization CHECK_ODB=$(LP_CHECK_ODB) CHECK_FLOORPLAN=$(LP_CHECK_FLOORPLAN) \
		CHECK_OUT=$(LP_CHECK_OUT)

# Floorplan and scan targets with every item judged, on the final layout here and on the placed database in CI.
# Neither target builds its database, so a missing one fails.
LP_PLACE_ODB ?= $(LP_OUT)/place.odb
LP_FLOORPLAN_ODB ?= $(LP_OUT)/floorplan.odb

own-lp-floorplan:
	$(CHECK_PYTHON) scripts/check_floorplan.py --stage final --odb $(LP_CHECK_ODB) --floorplan $(LP_CHECK_FLOORPLAN) \
		--report $(LP_CHECK_OUT)/floorplan/result.txt

lp-check-floorplan:
	$(CHECK_PYTHON) scripts/check_floorplan.py --stage placed --odb $(LP_PLACE_ODB) --floorplan $(LP_FLOORPLAN_ODB) \
		--report $(LP_CHECK_OUT)/floorplan_placed/result.txt

# The check on changed copies of the placed database, each of which must pass or fail on its own items
LP_FLOORPLAN_CASES_JOBS ?= 4

lp-check-floorplan-cases:
	$(CHECK_PYTHON) tests/cases/floorplan/run_cases.py --odb $(LP_PLACE_ODB) --floorplan $(LP_FLOORPLAN_ODB) \
		--out $(LP_CHECK_OUT)/floorplan_cases --jobs $(LP_FLOORPLAN_CASES_JOBS)

# clocks.tcl falls back to placement estimates without a SPEF for a corner, which is no figure of the layout
own-lp-clocks:
	$(MAKE) --no-print-directory check-clocks CHECK_ODB=$(LP_CHECK_ODB) CHECK_SPEF_DIR=$(LP_CHECK_FINAL) CHECK_OUT=$(LP_CHECK_OUT)
	@! grep -q "estimated from placement" $(LP_CHECK_OUT)/clocks/result.txt \
		|| { echo "own-lp-clocks FAIL: parasitics estimated, since $(LP_CHECK_FINAL) has no SPEF for every corner"; exit 1; }

# Release 1.3 synthesizes release 1.2's copy, so the four-state run is release 1.2's on the same files
own-lp-fourstate:
	$(MAKE) --no-print-directory own-plm-fourstate PLM_CHECK_OUT=$(LP_CHECK_OUT)

own-lp-scan:
	$(MAKE) --no-print-directory check-scan CHECK_ODB=$(LP_CHECK_ODB) CHECK_NETLIST=$(LP_CHECK_NETLIST) \
		CHECK_SCAN_REPORT=$(LP_CHECK_SCAN_REPORT) CHECK_OUT=$(LP_CHECK_OUT)

own-lp-mbist:
	$(MAKE) --no-print-directory check-mbist CHECK_NETLIST=$(LP_CHECK_NETLIST) CHECK_MBIST_ID=4D130102 \
		CHECK_OUT=$(LP_CHECK_OUT)

# Both lists are written by the same script under the same label, so any difference is the databases'
own-lp-pad-list:
	@mkdir -p $(LP_CHECK_OUT)/pad_list
	$(PAD_LIST_PYTHON) scripts/pad_list.py --odb $(LP_CHECK_START) --run compared \
		--out $(LP_CHECK_OUT)/pad_list/release_1_0.rst --work $(LP_CHECK_OUT)/pad_list/release_1_0
	$(PAD_LIST_PYTHON) scripts/pad_list.py --odb $(LP_CHECK_ODB) --run compared \
		--out $(LP_CHECK_OUT)/pad_list/release_1_3.rst --work $(LP_CHECK_OUT)/pad_list/release_1_3
	diff $(LP_CHECK_OUT)/pad_list/release_1_0.rst $(LP_CHECK_OUT)/pad_list/release_1_3.rst \
		> $(LP_CHECK_OUT)/pad_list/diff.txt \
		|| { head -40 $(LP_CHECK_OUT)/pad_list/diff.txt; echo "own-lp-pad-list FAIL: release 1.3's pads differ from release 1.0's"; exit 1; }
	@echo "own-lp-pad-list PASS: release 1.3's pad list equals release 1.0's"

# Power by class and unit, and the clock trees of releases 1.0 and 1.3 side by side, from each layout and its
# sign-off power run
LP_SIGNOFF_OUT ?= build/signoff/lodicule_m13-lp
START_SIGNOFF_OUT ?= $(START_POWER_OUT)
LP_START_FINAL ?= $(dir $(LP_CHECK_START))

own-lp-power:
	$(CHECK_PYTHON) lp/power_breakdown.py --netlist $(LP_START_FINAL)lodicule_m13.v \
		--instances $(START_SIGNOFF_OUT)/power/instances.tsv --activity $(START_SIGNOFF_OUT)/activity/activity.tcl \
		--out $(LP_CHECK_OUT)/power/release_1_0
	$(CHECK_PYTHON) lp/power_breakdown.py --netlist $(LP_CHECK_NETLIST) \
		--instances $(LP_SIGNOFF_OUT)/power/instances.tsv --activity $(LP_SIGNOFF_OUT)/activity/activity.tcl \
		--out $(LP_CHECK_OUT)/power/release_1_3
	$(CHECK_PYTHON) lp/clock_report.py --odb $(LP_CHECK_START) --spef-dir $(LP_START_FINAL) \
		--netlist $(LP_START_FINAL)lodicule_m13.v --instances $(START_SIGNOFF_OUT)/power/instances.tsv \
		--out $(LP_CHECK_OUT)/clock_tree/release_1_0 --label "release 1.0"
	$(CHECK_PYTHON) lp/clock_report.py --odb $(LP_CHECK_ODB) --spef-dir $(LP_CHECK_FINAL) \
		--netlist $(LP_CHECK_NETLIST) --instances $(LP_SIGNOFF_OUT)/power/instances.tsv \
		--out $(LP_CHECK_OUT)/clock_tree/release_1_3 --label "release 1.3"
	$(CHECK_PYTHON) lp/clock_report.py --compare $(LP_CHECK_OUT)/clock_tree/release_1_0/clock_report.json \
		$(LP_CHECK_OUT)/clock_tree/release_1_3/clock_report.json --out $(LP_CHECK_OUT)/clock_tree

# Antenna check of the final GDS with a stricter copy of the kit's deck, which reads the gates and diffusion of the
# pad cells that the sign-off's check, reading the I/O LEF, cannot see (about 40 minutes at 8 threads). The cases,
# in CI, build small layouts from the kit's GDS, one of which must fail.
LP_CHECK_GDS ?= $(LP_CHECK_FINAL)/lodicule_m13.gds
ANTENNA_GDS_THREADS ?= 8
ANTENNA_GDS_CASES := bare pad_plate gate_plate gate_plate_diode

own-lp-antenna-gds:
	$(CHECK_PYTHON) scripts/checks/antenna_gds.py --gds $(LP_CHECK_GDS) --top lodicule_m13 \
		--threads $(ANTENNA_GDS_THREADS) --out $(LP_CHECK_OUT)/antenna_gds

check-antenna-gds-cases:
	@failed=""; \
	for case in $(ANTENNA_GDS_CASES); do \
		$(CHECK_PYTHON) scripts/checks/antenna_gds.py --case $$case --threads 2 \
			--out $(LP_CHECK_OUT)/antenna_gds_cases/$$case > /dev/null 2>&1 || failed="$$failed $$case"; \
		tail -1 $(LP_CHECK_OUT)/antenna_gds_cases/$$case/result.txt 2>/dev/null || echo "check-antenna-gds-case $$case: no result"; \
	done; \
	if [ -n "$$failed" ]; then echo "antenna GDS cases failed:$$failed"; exit 1; fi
