# Register merges of rx_m12: the proof on a release's RTL and the check of its synthesized netlist against
# scripts/checks/merges.toml

NETLIST ?= $(or $(FLOW_OUT),build/flow)/synth/lodicule_m13.v
DESIGN ?= design.json
MERGES_OUT ?= build/own/merges
MERGES_PYTHON ?= python3

.PHONY: check-merges check-merges-mustfail own-merges own-plm-merges own-lp-merges

check-merges:
	$(MERGES_PYTHON) scripts/checks/merges.py --design $(DESIGN) --netlist $(NETLIST) --out $(MERGES_OUT)

# s2_take[0] and s2_lane_valid[0] differ whenever a visit takes two bits, so the proof must refute them
check-merges-mustfail:
	$(MERGES_PYTHON) scripts/checks/merges.py --design $(DESIGN) --pair 's2_take[0]' 's2_lane_valid[0]' --must-fail \
		--out $(MERGES_OUT)/mustfail

# Releases 1.0 and 1.1 share release 1.0's netlist; releases 1.2 and 1.3 synthesize the copy in build/plm/src
own-merges:
	$(MAKE) --no-print-directory check-merges check-merges-mustfail \
		NETLIST=$(or $(FLOW_OUT),build/flow)/synth/lodicule_m13.v DESIGN=design.json MERGES_OUT=build/own/merges

own-plm-merges:
	$(MAKE) --no-print-directory check-merges NETLIST=$(or $(PLM_OUT),build/plm)/synth/lodicule_m13.v \
		DESIGN=$(or $(PLM_OUT),build/plm)/src/design.json MERGES_OUT=build/own_plm/merges

own-lp-merges:
	$(MAKE) --no-print-directory check-merges check-merges-mustfail \
		NETLIST=$(or $(LP_OUT),build/lp)/synth/lodicule_m13.v DESIGN=$(or $(PLM_OUT),build/plm)/src/design.json \
		MERGES_OUT=build/own_lp/merges
