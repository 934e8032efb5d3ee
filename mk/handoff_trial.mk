# included after mk/views.mk and mk/checks.mk, whose Liberty and LEF lists it reads

HANDOFF_TRIAL_THREADS ?= 4

# openroad reads no database of a later schema revision than its own, as the
# routed database is, so the DEF written from the same layout stands in
HANDOFF_TRIAL_DATABASE ?= $(FLOW_RESULTS)/6_final.def
HANDOFF_TRIAL_CELL_LEFS ?= $(CHECK_LEFS)

.PHONY: release-handoff-trial

release-handoff-trial: release-handoff
	$(PYTHON) scripts/handoff_trial.py --handoff $(HANDOFF_DIR) --work $(HANDOFF_TRIAL_DIR) \
	  --database $(HANDOFF_TRIAL_DATABASE) --tech-lef $(VIEWS_TECH_LEF) --cell-lefs $(HANDOFF_TRIAL_CELL_LEFS) \
	  --liberty $(VIEWS_LIBERTY_ss) --threads $(HANDOFF_TRIAL_THREADS)
