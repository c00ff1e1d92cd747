# Release 1.2's own checks on the PLM ECO's layout, with release 1.0's final layout as its start

PLM_FINAL ?= build/plm/final
PLM_SRC ?= build/plm/src
START_FINAL ?= build/flow/final
PLM_CHECK_ODB ?= $(PLM_FINAL)/lodicule_m13.odb
PLM_CHECK_NETLIST ?= $(PLM_FINAL)/lodicule_m13.v
PLM_CHECK_CHANGES ?= $(PLM_FINAL)/change_list.txt
PLM_CHECK_SPEF_DIR ?= $(PLM_FINAL)
PLM_CHECK_SCAN_REPORT ?= $(dir $(START_FINAL))reports/scan_chains.txt
PLM_CHECK_OUT ?= build/own_plm
PLM_CASES_OUT ?= build/own_plm_cases
PLM_CHECK_THREADS ?= 4
PLM_KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
PLM_CHECK_OPENROAD := timeout 3600 openroad -no_init -no_splash -exit -threads 1

PLM_OWN_CHECKS := own-plm-spares own-plm-mask-list own-plm-eco-diff own-plm-scan own-plm-mbist own-plm-fourstate \
	own-plm-decap own-plm-utilization own-plm-routing-layers own-plm-clocks check-eco-cases

.PHONY: own-checks-plm $(PLM_OWN_CHECKS)

# Every check runs, and the target fails if any of them failed
own-checks-plm:
	@failed=""; \
	for check in $(PLM_OWN_CHECKS); do \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "release 1.2 own checks failed:$$failed"; exit 1; fi; \
	echo "release 1.2 own checks passed"

# Free and used spares, held to the change list's spare lines
own-plm-spares:
	@mkdir -p $(PLM_CHECK_OUT)/spares_eco
	CHECK_ODB=$(PLM_CHECK_ODB) CHECK_CHANGES=$(PLM_CHECK_CHANGES) CHECK_OUT=$(PLM_CHECK_OUT)/spares_eco \
		$(PLM_CHECK_OPENROAD) -log $(PLM_CHECK_OUT)/spares_eco/spares_eco.log scripts/checks/spares_eco.tcl

own-plm-mask-list:
	$(PLM_KLAYOUT_PYTHON) scripts/checks/mask_list.py --start $(START_FINAL)/lodicule_m13.gds \
		--eco $(PLM_FINAL)/lodicule_m13.gds --out $(PLM_CHECK_OUT)/mask_list --threads $(PLM_CHECK_THREADS)

own-plm-eco-diff:
	@mkdir -p $(PLM_CHECK_OUT)/eco_diff
	CHECK_START=$(START_FINAL)/lodicule_m13.odb CHECK_ODB=$(PLM_CHECK_ODB) CHECK_CHANGES=$(PLM_CHECK_CHANGES) \
		CHECK_OUT=$(PLM_CHECK_OUT)/eco_diff $(PLM_CHECK_OPENROAD) -log $(PLM_CHECK_OUT)/eco_diff/eco_diff.log \
		scripts/checks/eco_diff.tcl

# The ECO keeps release 1.0's chains, so their report stands
own-plm-scan:
	$(MAKE) --no-print-directory check-scan CHECK_ODB=$(PLM_CHECK_ODB) CHECK_NETLIST=$(PLM_CHECK_NETLIST) \
		CHECK_SCAN_REPORT=$(PLM_CHECK_SCAN_REPORT) CHECK_OUT=$(PLM_CHECK_OUT)

own-plm-mbist:
	$(MAKE) --no-print-directory check-mbist CHECK_NETLIST=$(PLM_CHECK_NETLIST) CHECK_MBIST_ID=4D130102 \
		CHECK_OUT=$(PLM_CHECK_OUT)

# The patched copy's RTL. fourstate.py falls back to release 1.0's design.json when given no files, and a file
# outside the copy would be release 1.0's own, so both stop the check.
own-plm-fourstate:
	@files=$$($(CHECK_PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
		$(PLM_SRC)/design.json) && test -n "$$files" || { echo "no RTL files in $(PLM_SRC)/design.json"; exit 1; }; \
	for file in $$files; do \
		case $$file in $(PLM_SRC)/*) ;; *) echo "$$file is outside the copy $(PLM_SRC)"; exit 1;; esac; \
	done; \
	$(CHECK_PYTHON) scripts/checks/fourstate.py --files $$files --out $(PLM_CHECK_OUT)/fourstate

own-plm-decap:
	$(MAKE) --no-print-directory check-decap CHECK_ODB=$(PLM_CHECK_ODB) CHECK_OUT=$(PLM_CHECK_OUT)

own-plm-utilization:
	$(MAKE) --no-print-directory check-utilization CHECK_ODB=$(PLM_CHECK_ODB) CHECK_OUT=$(PLM_CHECK_OUT)

own-plm-routing-layers:
	$(MAKE) --no-print-directory check-routing-layers CHECK_ODB=$(PLM_CHECK_ODB) CHECK_OUT=$(PLM_CHECK_OUT)

# clocks.tcl estimates parasitics from placement when it finds no SPEF for a corner, which would judge the ECO's
# clock tree on other figures than release 1.0's, so that fails here
own-plm-clocks:
	$(MAKE) --no-print-directory check-clocks CHECK_ODB=$(PLM_CHECK_ODB) CHECK_SPEF_DIR=$(PLM_CHECK_SPEF_DIR) CHECK_OUT=$(PLM_CHECK_OUT)
	@! grep -q "estimated from placement" $(PLM_CHECK_OUT)/clocks/result.txt \
		|| { echo "own-plm-clocks FAIL: parasitics estimated, since $(PLM_CHECK_SPEF_DIR) has no SPEF for every corner"; exit 1; }

# The three ECO checks on copies of release 1.0's database and on GDS files of their own, which must pass or fail
check-eco-cases:
	$(PLM_KLAYOUT_PYTHON) tests/cases/eco_checks/run_cases.py --odb $(START_FINAL)/lodicule_m13.odb --out $(PLM_CASES_OUT)
