# Pad list and pin order of lodicule_m13, from the final database and checked against the specification's pinout

PAD_LIST_ODB ?= $(or $(FLOW_OUT),build/flow)/final/lodicule_m13.odb
PAD_LIST_RUN ?=
PAD_LIST_WORK ?= build/own/pad_list
PAD_LIST_PYTHON ?= python3

.PHONY: pad-list check-pad-list-cases

# Writes doc/pad_list.rst and fails on any difference from the pinout; PAD_LIST_RUN names the run in its header
pad-list:
	$(PAD_LIST_PYTHON) scripts/pad_list.py --odb $(PAD_LIST_ODB) --out doc/pad_list.rst --work $(PAD_LIST_WORK) \
		$(if $(PAD_LIST_RUN),--run $(PAD_LIST_RUN))

# The committed list must pass, and every changed list or pinout in tests/cases/pad_list must fail as listed
check-pad-list-cases:
	$(PAD_LIST_PYTHON) tests/cases/pad_list/run_cases.py --list doc/pad_list.rst
