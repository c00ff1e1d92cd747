# The project's own checks beside the sign-off command, on the final layout unless CHECK_ODB and CHECK_NETLIST say

CHECK_FINAL := $(or $(FLOW_OUT),build/flow)/final
CHECK_ODB ?= $(CHECK_FINAL)/lodicule_m13.odb
CHECK_NETLIST ?= $(CHECK_FINAL)/lodicule_m13.v
CHECK_SPEF_DIR ?= $(CHECK_FINAL)
CHECK_FLOORPLAN ?= $(or $(FLOW_OUT),build/flow)/floorplan.odb
CHECK_SCAN_REPORT ?= $(or $(FLOW_OUT),build/flow)/reports/scan_chains.txt
CHECK_OUT ?= build/own
CHECK_MBIST_ID ?= 4D130100
CHECK_PYTHON ?= python3
CHECK_OPENROAD := timeout 3600 openroad -no_init -no_splash -exit -threads 1

OWN_CHECKS := check-scan check-fourstate check-mbist check-utilization check-decap check-spares check-clocks \
	check-routing-layers

.PHONY: own-checks $(OWN_CHECKS) check-routing-layers-cases

# Every check runs, and the target fails if any of them failed
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed"

check-scan:
	$(CHECK_PYTHON) scripts/checks/scan_shift.py --odb $(CHECK_ODB) --netlist $(CHECK_NETLIST) \
		--scan-report $(CHECK_SCAN_REPORT) --out $(CHECK_OUT)/scan

check-fourstate:
	$(CHECK_PYTHON) scripts/checks/fourstate.py --out $(CHECK_OUT)/fourstate

check-mbist:
	$(CHECK_PYTHON) scripts/checks/mbist.py --netlist $(CHECK_NETLIST) --id $(CHECK_MBIST_ID) --out $(CHECK_OUT)/mbist

check-utilization:
	$(CHECK_PYTHON) scripts/checks/utilization.py --odb $(CHECK_ODB) --floorplan $(CHECK_FLOORPLAN) \
		--out $(CHECK_OUT)/utilization

check-decap:
	@mkdir -p $(CHECK_OUT)/decap
	CHECK_ODB=$(CHECK_ODB) CHECK_OUT=$(CHECK_OUT)/decap $(CHECK_OPENROAD) -log $(CHECK_OUT)/decap/decap.log \
		scripts/checks/decap.tcl > /dev/null || { tail -12 $(CHECK_OUT)/decap/decap.log; exit 1; }
	@cat $(CHECK_OUT)/decap/result.txt

check-spares:
	@mkdir -p $(CHECK_OUT)/spares
	CHECK_ODB=$(CHECK_ODB) CHECK_OUT=$(CHECK_OUT)/spares $(CHECK_OPENROAD) -log $(CHECK_OUT)/spares/spares.log \
		scripts/checks/spares.tcl > /dev/null || { tail -8 $(CHECK_OUT)/spares/spares.log; exit 1; }
	@cat $(CHECK_OUT)/spares/result.txt

check-clocks:
	$(CHECK_PYTHON) scripts/checks/clocks.py --odb $(CHECK_ODB) --spef-dir $(CHECK_SPEF_DIR) --out $(CHECK_OUT)/clocks

# The sign-off routing check counts the signal ports, which lie in the TopMetal2 bond pads, so this one holds the
# signal and clock wiring to Metal1 to Metal5 without them
check-routing-layers:
	@mkdir -p $(CHECK_OUT)/routing_layers
	CHECK_ODB=$(CHECK_ODB) CHECK_OUT=$(CHECK_OUT)/routing_layers $(CHECK_OPENROAD) \
		-log $(CHECK_OUT)/routing_layers/routing_layers.log scripts/checks/routing_layers.tcl > /dev/null \
		|| { head -60 $(CHECK_OUT)/routing_layers/result.txt || tail -8 $(CHECK_OUT)/routing_layers/routing_layers.log; exit 1; }
	@cat $(CHECK_OUT)/routing_layers/result.txt

# The routing-layer check on copies of a database: a TopVia1 and a TopMetal1 segment on one net and special wiring
# on TopMetal2 on another must fail with both nets named, legal wiring must pass, and a copy cut short must fail
ROUTING_CASES_ODB ?= $(PLACE_ODB)
check-routing-layers-cases: $(ROUTING_CASES_ODB)
	$(CHECK_PYTHON) tests/cases/routing_layers/run_cases.py --odb $(ROUTING_CASES_ODB) --out $(CHECK_OUT)/routing_layers_cases
