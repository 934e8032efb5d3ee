# Portia-BLW build: make help lists the targets

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/portia_blw.toml
THREADS ?= 4
# the flow's installation, for a shell that does not set it
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

.PHONY: help vectors check-vectors model-test bench ci signoff early check-floorplan handoff handoff-trial clean

help:
	@echo "vectors          regenerate tests/cases/*/ from the scenarios and the model"
	@echo "check-vectors    fail if the committed vectors differ from the model's"
	@echo "model-test       the model's own tests"
	@echo "bench            sign-off's lock, design, bench, coverage and mutant checks"
	@echo "synth            synthesis of the RTL (build/synth/)"
	@echo "place            layout up to global placement, with its checks"
	@echo "equivalence      equivalence of the synthesized and placed netlists with the RTL"
	@echo "early            sign-off's early run on the placed layout"
	@echo "check-floorplan  placed design against the floorplan and scan targets"
	@echo "views            Liberty models at SS, TT and FF, SPEF, abstract and pin order"
	@echo "check-liberty    every port arc of the models against the routed macro, within 5 ps"
	@echo "check-stack      two copies stepped vertically: twin pins, straps and packet timing"
	@echo "handoff          GDS, LEF, Liberty, pin order, netlist, SPEF and SDC of releases 1.1 and 1.3"
	@echo "handoff-trial    each hand-off as a user takes it: a column of four, pins, and each mode's SDC"
	@echo "checks           scan shift, four-state run, SLVT share, utilization and idle power"
	@echo "ci               everything that CI runs"
	@echo "signoff          every level from a clean checkout to GDS, then the whole sign-off"
	@echo "eco1-sources     release 1.1: the patched copy of the RTL, bench and model, and its vectors"
	@echo "eco1-bench       release 1.1: sign-off's lock, design, bench, coverage and mutant checks"
	@echo "eco1-final       release 1.1: the ECO on the 1.0 database, to GDS"
	@echo "eco1-checks      release 1.1: the project's own checks on the ECO's database"
	@echo "rel12-place      release 1.2 (withdrawn): the patched netlist laid out anew, to placement"
	@echo "rel12-final      release 1.2 (withdrawn): to GDS, through the threshold-voltage stage"
	@echo "rel12-checks     release 1.2 (withdrawn): the project's own checks on its database"
	@echo "rel12-baseline   release 1.2 (withdrawn): hold cells, area and power of release 1.1 by class"
	@echo "narrow-place     release 1.3: the patched netlist in the narrow slot, to placement"
	@echo "narrow-final     release 1.3: to GDS, through the threshold-voltage stage"
	@echo "narrow-checks    release 1.3: the project's own checks on its database"

vectors:
	$(PYTHON) model/gen_vectors.py

check-vectors:
	$(PYTHON) model/gen_vectors.py --check

model-test:
	$(PYTHON) model/test_model.py

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/bench -j $(THREADS)

early: place
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_DEF) --out build/signoff/early -j $(THREADS)

ci:
	bash .ci/run

# from the RTL to GDS, then the whole sign-off and the project's own checks,
# for release 1.0, the release 1.1 ECO on its database and release 1.3, each
# in its own folder; release 1.3 is built beside release 1.0 from the kept
# syntheses. Release 1.0 is the frozen base of the ECO and is not handed off,
# so its own checks stop short of the hand-off, which the checks of releases
# 1.1 and 1.3 write. Every step runs, and the failures are listed at the end.
# Release 1.2, a candidate withdrawn in run r40, is built and signed off only
# by its own targets (rel12-final, rel12-checks and its configuration)
FINAL_DIR := build/flow/results/asap7/portia_blw/base
SIGNOFF_OWN := insertion-delay-routed routed-timing check-liberty check-stack
SIGNOFF_CHECKS := scan-shift xcheck slvt-share utilization idle-ratio
SIGNOFF_FINAL := NETLIST=$(FINAL_DIR)/6_final.v DEF=$(FINAL_DIR)/6_final.def \
	XCHECK_NETLISTS="synth=build/synth/portia_blw.v routed=$(FINAL_DIR)/6_final.v"

signoff:
	@failed=""; \
	$(MAKE) --no-print-directory synth eco1-synth || { echo "signoff: failed: synthesis"; exit 1; }; \
	mkdir -p $(NARROW_DIR); \
	echo "signoff: release 1.3 builds beside the others, its log is $(NARROW_DIR)/final.log"; \
	( $(MAKE) --no-print-directory narrow-final narrow-layout-image > $(NARROW_DIR)/final.log 2>&1 ) & narrow=$$!; \
	$(MAKE) --no-print-directory final layout-image || failed="$$failed final"; \
	$(SIGNOFF) run $(CONFIG) --out build/signoff/full -j 8 $(SIGNOFF_ARGS) || failed="$$failed signoff"; \
	wait $$narrow || { tail -20 $(NARROW_DIR)/final.log; failed="$$failed narrow-final"; }; \
	for target in $(SIGNOFF_OWN); do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	for target in $(SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory $$target $(SIGNOFF_FINAL) || failed="$$failed $$target"; \
	done; \
	$(MAKE) --no-print-directory eco1-final eco1-layout-image || failed="$$failed eco1-final"; \
	$(SIGNOFF) run signoff/portia_blw_eco1.toml --out build/signoff/eco1_full -j 8 $(SIGNOFF_ARGS) || failed="$$failed signoff-eco1"; \
	$(MAKE) --no-print-directory eco1-checks || failed="$$failed eco1-checks"; \
	$(SIGNOFF) run $(NARROW_CONFIG) --out $(NARROW_SIGNOFF_DIR) -j 8 $(SIGNOFF_ARGS) || failed="$$failed signoff-narrow"; \
	$(MAKE) --no-print-directory narrow-checks || failed="$$failed narrow-checks"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every step passed"

include mk/content.mk
include tools/synth.mk
include tools/flow.mk
include mk/views.mk
include mk/checks.mk
include mk/handoff_trial.mk
include mk/eco1.mk
include tools/eco1.mk
include mk/rel12.mk
include tools/rel12.mk
include mk/narrow.mk

# the delivered releases' hand-off, release 1.1 in build/eco1/handoff and
# release 1.3 in build/narrow/handoff
handoff: eco1-handoff narrow-handoff

handoff-trial: eco1-handoff-trial narrow-handoff-trial
