# Enable groups of release 1.2's function and their duty on the workload, ahead of lp/synth.tcl's clock gates

ENABLES_OUT := build/lp_enables
ENABLES_THREADS ?= 8

.PHONY: lp-enables

lp-enables: plm-src
	$(PYTHON) lp/enables.py --design $(PLM_DESIGN) --out $(ENABLES_OUT) --threads $(ENABLES_THREADS)
