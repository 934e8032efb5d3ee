# release 1.2: the layout flow of release 1.0 on the patched netlist, in its
# own folder, with the stages' settings of release 1.2

# hold repair buffers only the endpoints that miss the stage's margin; by
# default the router also pads endpoints that meet it
REL12_REPAIR_ARGS ?= -hold_missed_only
REL12_THREADS ?= 4

REL12_FLOW_VARS = FLOW_WORK=$(REL12_FLOW) REPAIR_TIMING_ARGS='$(REL12_REPAIR_ARGS)' FLOW_CONFIG=$(REL12_FLOW_CONFIG) FLOW_CONFIG_INCLUDES='$(REL12_FLOW_CONFIG_INCLUDES)' \
	FLOW_CORES=$(REL12_THREADS) PORTIA_NETLIST=$(ECO1_SYNTH_DIR)/portia_blw.v \
	FLOW_CTS_VARS=HOLD_SLACK_MARGIN=$(REL12_HOLD_MARGIN_CTS) \
	FLOW_CTS_INPUTS='mk/rel12.mk tools/rel12.mk $(REL12_CTS_INPUTS) $(REL12_STAGE_INPUTS)' \
	FLOW_GRT_VARS=HOLD_SLACK_MARGIN=$(REL12_HOLD_MARGIN_GRT) \
	FLOW_GRT_INPUTS='mk/rel12.mk tools/rel12.mk flow/repair_args.tcl $(REL12_STAGE_INPUTS)' \
	FLOW_ECO_VARS='HOLD_SLACK_MARGIN=$(REL12_HOLD_MARGIN_ECO)$(if $(REL12_SETUP_MARGIN_ECO), SETUP_SLACK_MARGIN=$(REL12_SETUP_MARGIN_ECO))' \
	FLOW_ECO_INPUTS='mk/rel12.mk tools/rel12.mk $(REL12_STAGE_INPUTS)' \
	$(if $(REL12_RECOVER_SCRIPT),FLOW_RECOVER_SCRIPT=$(REL12_RECOVER_SCRIPT)) \
	$(if $(REL12_OUTLINE),PORTIA_OUTLINE=$(REL12_OUTLINE))

# any layout target or check of the flow on the release 1.2 folder, such as
# rel12-place, rel12-final or rel12-insertion-delay-routed
rel12-%:
	$(MAKE) --no-print-directory $* $(REL12_FLOW_VARS) $(REL12_CHECK_VARS) $(REL12_FILES)

# the layout stages start from the patched netlist
rel12-place rel12-cts rel12-grt rel12-route rel12-eco rel12-final: $(ECO1_SYNTH_DIR)/synthesized

# the cells of a layout database, which only the router reads
%.cells.tsv: %.odb $(call content,scripts/list_cells.tcl)
	LIST_CELLS_DB=$< LIST_CELLS_OUT=$@.new laypnr -no_init -exit scripts/list_cells.tcl > $@.log 2>&1 \
		|| { tail -5 $@.log; exit 1; }
	mv $@.new $@

# each repair stage's hold estimate at FF against sign-off's, endpoint by
# endpoint: on release 1.1 as built, and on release 1.2 once signed off
HOLD_ESTIMATES := placement global_route extraction
define hold_agreement
	@mkdir -p $(3)
	for estimate in $(HOLD_ESTIMATES); do \
	  $(MAKE) --no-print-directory flow-script FLOW_WORK=$(1) SCRIPT=scripts/hold_agreement.tcl RUN_LOG=hold_$$estimate \
	    HOLD_ESTIMATE=$$estimate HOLD_SIGNOFF=$(abspath $(2))/timing/func/FF/sta.tsv HOLD_OUT=$(abspath $(3)) || exit 1; \
	done
endef

.PHONY: rel12-baseline-agreement rel12-hold-agreement
rel12-baseline-agreement:
	$(call hold_agreement,$(ECO1_FLOW),build/signoff/eco1_full,$(REL12_BASELINE)/hold_agreement)

rel12-hold-agreement:
	$(call hold_agreement,$(REL12_FLOW),$(REL12_SIGNOFF_DIR),$(REL12_DIR)/checks/hold_agreement)

# equivalence of the placed netlist with the patched RTL
.PHONY: rel12-equivalence
rel12-equivalence: rel12-place
	$(MAKE) --no-print-directory eqcheck-placed $(REL12_FLOW_VARS) SYNTH_DIR=$(ECO1_SYNTH_DIR) SYNTH_RTL="$(ECO1_RTL)" \
		EQCHECK_DIR=$(REL12_DIR)/eqcheck
