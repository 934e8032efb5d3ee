# release 1.1: synthesis of the patched RTL, the functional patch and the
# layout stages of the ECO, each on the released database of build/flow

ECO1_SYNTH_DIR := $(ECO1_DIR)/synth
ECO1_RTL = $(ECO1_SRC)/rtl/blw_pkg.sv $(filter-out %/blw_pkg.sv,$(sort $(wildcard $(ECO1_SRC)/rtl/*.sv)))
ECO1_FLOW := $(ECO1_DIR)/flow
ECO1_RESULTS := $(ECO1_FLOW)/results/asap7/portia_blw/base
ECO1_PATCH := $(ECO1_DIR)/patch/patch.tcl
ECO1_THREADS ?= 8
# hold repair buffers only the endpoints that miss the margin; by default the
# router also pads endpoints that meet it
ECO_REPAIR_ARGS ?= -hold_missed_only
RELEASED_RESULTS := build/flow/results/asap7/portia_blw/base

ECO1_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(abspath $(ECO1_FLOW)) \
	OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(ECO1_THREADS) \
	PORTIA_NETLIST=$(abspath $(ECO1_SYNTH_DIR)/portia_blw.v) PORTIA_SDC=$(abspath $(PORTIA_SDC)) \
	PORTIA_SHIFT_SDC=$(abspath $(PORTIA_SHIFT_SDC)) PORTIA_OUTLINE=$(abspath $(PORTIA_OUTLINE))
ECO1_ORFS_RUN = $(ECO1_ORFS) -f $(CURDIR)/tools/flow.mk FLOW_INNER=1

.PHONY: eco1-synth eco1-patch eco1-route eco1-final

eco1-synth: $(ECO1_SYNTH_DIR)/synthesized
eco1-patch: $(ECO1_PATCH)
eco1-route: $(ECO1_RESULTS)/5_route.odb
eco1-final: $(ECO1_RESULTS)/6_final.def $(ECO1_RESULTS)/6_final.gds

# the same synthesis as the released netlist's, on the patched copy
$(ECO1_SYNTH_DIR)/synthesized: $(ECO1_SRC)/applied $(call content,tools/synth.tcl $(SYNTH_SDC) constraints/common.sdc)
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO1_SYNTH_DIR) SYNTH_RTL="$(ECO1_RTL)"
	touch $@

# changed registers and clock gates, and their cones, against the released routed netlist
ECO1_LIBERTY = $(foreach vt,LVT RVT SLVT,$(foreach group,INVBUF SIMPLE AO OA,$(wildcard $(ASAP7_NLDM)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)))
$(ECO1_PATCH): $(ECO1_SYNTH_DIR)/synthesized $(RELEASED_RESULTS)/6_final.def $(call content,scripts/eco_patch.py scripts/netlist.py)
	mkdir -p $(dir $@)
	$(PYTHON) scripts/eco_patch.py --released $(RELEASED_RESULTS)/6_final.v --patched $(ECO1_SYNTH_DIR)/portia_blw.v \
		--liberty $(ECO1_LIBERTY) --out $@.new --report $(dir $@)patch.rpt
	mv $@.new $@

# the patch, placement, clocking, scan and repair on the released routed database
$(ECO1_RESULTS)/5_route.odb: $(ECO1_PATCH) $(RELEASED_RESULTS)/6_final.def $(call content,flow/eco1.tcl $(FLOW_CONFIG) mk/eco1.mk tools/eco1.mk)
	rm -rf $(ECO1_FLOW)
	mkdir -p $(ECO1_RESULTS)
	cp $(RELEASED_RESULTS)/6_final.odb $(ECO1_RESULTS)/5_3_released.odb
	cp $(RELEASED_RESULTS)/6_final.sdc $(ECO1_RESULTS)/5_3_released.sdc
	cp $(RELEASED_RESULTS)/5_route.sdc $(ECO1_RESULTS)/5_route.sdc
	$(ECO1_ORFS_RUN) flow-run RUN_SCRIPT=$(CURDIR)/flow/eco1.tcl RUN_LOG=5_4_eco1 \
		ECO_PATCH=$(abspath $(ECO1_PATCH)) ECO_SCAN_REACH=$(ECO_SCAN_REACH) ECO_SCAN_SLACK=$(ECO_SCAN_SLACK) \
		ECO_RELEASED_SPEF=$(abspath $(RELEASED_RESULTS)/6_final.spef) ECO_REPAIR_ARGS="$(ECO_REPAIR_ARGS)" ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN)

$(ECO1_RESULTS)/6_final.def: $(ECO1_RESULTS)/5_route.odb $(call content,flow/supply_rc.tcl)
	$(ECO1_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(ECO1_RESULTS)/6_final.gds: $(ECO1_RESULTS)/6_final.def
	$(ECO1_ORFS) do-gds

# a script of one's own on the ECO's databases, in the flow's environment
.PHONY: eco1-script
eco1-script:
	$(ECO1_ORFS_RUN) flow-run RUN_SCRIPT=$(abspath $(SCRIPT)) RUN_LOG=$(RUN_LOG)

# each new register below the root gate, on a leaf net, with its neighbours' arrival
ECO1_CLOCKS_LOG = $(ECO1_FLOW)/logs/asap7/portia_blw/base/eco1_clocks.log
.PHONY: eco1-clocks
eco1-clocks:
	$(ECO1_ORFS_RUN) flow-run RUN_SCRIPT=$(CURDIR)/scripts/eco_clocks.tcl RUN_LOG=eco1_clocks \
		ECO_REPORT=$(abspath $(ECO1_FLOW)/reports/asap7/portia_blw/base/5_4_eco1.rpt) \
		ECO_DB=$(abspath $(ECO1_RESULTS)/6_final.odb) ECO_SPEF=$(abspath $(ECO1_RESULTS)/6_final.spef) \
		ECO_SDC=$(abspath $(PORTIA_SDC)) ECO_ARRIVAL_LIMIT=$(ECO_ARRIVAL_LIMIT) || { grep -h "^eco clocks:" $(ECO1_CLOCKS_LOG); exit 1; }
	grep -h "^eco clocks:" $(ECO1_CLOCKS_LOG)
	grep -q "^eco clocks: pass" $(ECO1_CLOCKS_LOG)
