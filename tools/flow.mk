# each stage is a file target of its own and runs through the ORFS do-* target,
# which checks no dependencies, so make restarts from the first stage whose
# inputs changed; recipes that need the flow's environment run inside the ORFS
# make, which reads this file a second time with FLOW_INNER set

ifndef FLOW_INNER

FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= build/flow
FLOW_CORES ?= 4
LAYPNR ?= $(shell command -v laypnr)

PORTIA_NETLIST ?= build/synth/portia_blw.v
PORTIA_SDC ?= build/synth/portia_blw.func.sdc
PORTIA_SHIFT_SDC ?= build/synth/portia_blw.shift.sdc
# a committed flow/outline.mk freezes the outline
PORTIA_OUTLINE ?= $(if $(wildcard flow/outline.mk),flow/outline.mk,$(FLOW_WORK)/outline.mk)

FLOW_CONFIG ?= flow/config.mk
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/portia_blw/base
PLACED_DEF = $(FLOW_RESULTS)/placed.def
PLACED_NETLIST ?= $(FLOW_WORK)/portia_blw.placed.v

# a later layout of the same flow passes settings to single stages and names
# the files that those settings add to a stage's inputs
FLOW_CONFIG_INCLUDES ?=
FLOW_CTS_VARS ?=
FLOW_CTS_INPUTS ?=
FLOW_GRT_VARS ?=
FLOW_GRT_INPUTS ?=
FLOW_ECO_VARS ?=
FLOW_ECO_INPUTS ?=
FLOW_RECOVER_SCRIPT ?=
FLOW_RECOVER_VARS ?=

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(abspath $(FLOW_WORK)) \
	OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(FLOW_CORES) \
	PORTIA_NETLIST=$(abspath $(PORTIA_NETLIST)) PORTIA_SDC=$(abspath $(PORTIA_SDC)) \
	PORTIA_SHIFT_SDC=$(abspath $(PORTIA_SHIFT_SDC)) PORTIA_OUTLINE=$(abspath $(PORTIA_OUTLINE))
ORFS_RUN = $(ORFS) -f $(CURDIR)/tools/flow.mk FLOW_INNER=1

.PHONY: place cts grt route eco final insertion-delay insertion-delay-routed routed-timing layout-image check-floorplan flow-outline flow-synth flow-floorplan flow-place flow-image flow-clean

place: $(PLACED_DEF)
cts: $(FLOW_RESULTS)/4_cts.odb
grt: $(FLOW_RESULTS)/5_1_grt.odb
route: $(FLOW_RESULTS)/5_3_fillcell.odb
eco: $(FLOW_RESULTS)/5_route.odb
final: $(FLOW_RESULTS)/6_final.def $(FLOW_RESULTS)/6_final.gds
flow-outline: $(call content,$(PORTIA_OUTLINE))
flow-synth: $(FLOW_RESULTS)/1_synth.odb
flow-floorplan: $(FLOW_RESULTS)/2_floorplan.odb
flow-place: $(FLOW_RESULTS)/3_place.odb

# outline from the netlist's area, until frozen
$(FLOW_WORK)/outline.mk: $(call content,$(PORTIA_NETLIST)) $(call content,flow/outline.tcl) $(call content,$(FLOW_CONFIG))
	mkdir -p $(FLOW_WORK)
	$(ORFS_RUN) flow-run PORTIA_OUTLINE=/dev/null OUTLINE_FILE=$(abspath $@).new \
		RUN_SCRIPT=$(CURDIR)/flow/outline.tcl RUN_LOG=0_outline
	mv $@.new $@

# netlist into the database
$(FLOW_RESULTS)/1_synth.odb: $(call content,$(PORTIA_NETLIST)) $(call content,$(PORTIA_SDC)) $(call content,$(PORTIA_OUTLINE)) \
		$(call content,$(FLOW_CONFIG) $(FLOW_CONFIG_INCLUDES))
	mkdir -p $(FLOW_RESULTS)
	cp $(PORTIA_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp $(PORTIA_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

# floorplan: outline, pins and scan flops, macros, taps, grid
$(FLOW_RESULTS)/2_1_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb $(call content,flow/pins.tcl) $(call content,flow/scan_replace.tcl)
	$(ORFS) do-2_1_floorplan

$(FLOW_RESULTS)/2_2_floorplan_macro.odb: $(FLOW_RESULTS)/2_1_floorplan.odb $(call content,flow/macros.tcl)
	$(ORFS) do-2_2_floorplan_macro

$(FLOW_RESULTS)/2_3_floorplan_tapcell.odb: $(FLOW_RESULTS)/2_2_floorplan_macro.odb $(call content,flow/tapcell.tcl)
	$(ORFS) do-2_3_floorplan_tapcell

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/2_3_floorplan_tapcell.odb $(call content,flow/pdn.tcl)
	$(ORFS) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

# placement: global placement and scan stitching, repair, legalization
$(FLOW_RESULTS)/3_3_place_gp.odb: $(FLOW_RESULTS)/2_floorplan.odb $(call content,flow/scan_stitch.tcl)
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(FLOW_RESULTS)/3_4_place_resized.odb: $(FLOW_RESULTS)/3_3_place_gp.odb $(call content,flow/place_repair.tcl)
	$(ORFS) do-3_4_place_resized

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/3_4_place_resized.odb
	$(ORFS) do-3_5_place_dp do-3_place do-3_place.sdc

# checks on the placed design, timing in both modes, DEF for the early sign-off
# run and netlist for the equivalence check
$(PLACED_DEF): $(FLOW_RESULTS)/3_place.odb $(call content,flow/placed_checks.tcl) $(call content,flow/supply_rc.tcl) \
		$(call content,flow/placed_timing.tcl) $(call content,$(PORTIA_SHIFT_SDC))
	$(ORFS_RUN) flow-run RUN_SCRIPT=$(CURDIR)/flow/placed_checks.tcl RUN_LOG=3_6_checks \
		PLACED_DEF=$(abspath $@).new PLACED_VERILOG=$(abspath $(PLACED_NETLIST))
	$(ORFS_RUN) flow-run RUN_SCRIPT=$(CURDIR)/flow/placed_timing.tcl RUN_LOG=3_7_timing_func \
		TIMING_SDC=$(abspath $(PORTIA_SDC)) TIMING_MODE=func
	$(ORFS_RUN) flow-run RUN_SCRIPT=$(CURDIR)/flow/placed_timing.tcl RUN_LOG=3_7_timing_shift \
		TIMING_SDC=$(abspath $(PORTIA_SHIFT_SDC)) TIMING_MODE=shift
	mv $@.new $@

# floorplan and scan targets held against the placed DEF, or against a DEF
# named on the command line, which the check then takes as it is
CHECK_DEF ?= $(PLACED_DEF)
check-floorplan: $(if $(filter command line,$(origin CHECK_DEF)),,$(PLACED_DEF))
	$(ORFS_RUN) flow-check PLACED_DEF=$(abspath $(CHECK_DEF))

# picture of the placed design
flow-image: $(FLOW_WORK)/placed.png
$(FLOW_WORK)/placed.png: $(PLACED_DEF) $(call content,flow/image.tcl)
	$(ORFS_RUN) flow-image PLACED_DEF=$(abspath $(PLACED_DEF)) IMAGE=$(abspath $@)

# clock tree, with timing repair in its closing hook
$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(call content,flow/cts.tcl) $(call content,flow/post_cts.tcl) \
		$(call content,$(FLOW_CTS_INPUTS))
	$(ORFS) do-4_1_cts do-4_cts $(FLOW_CTS_VARS)

# global route with repair, detailed route, fill cells, routed ECO
$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb $(call content,$(FLOW_GRT_INPUTS))
	$(ORFS) do-5_1_grt $(FLOW_GRT_VARS)

$(FLOW_RESULTS)/5_2_route.odb: $(FLOW_RESULTS)/5_1_grt.odb
	$(ORFS) do-5_2_route

$(FLOW_RESULTS)/5_3_fillcell.odb: $(FLOW_RESULTS)/5_2_route.odb
	$(ORFS) do-5_3_fillcell

# ECO on the routed database: repair at both corners on extracted parasitics,
# legalization of the changed cells and routing of the changed nets only
ifeq ($(FLOW_RECOVER_SCRIPT),)
$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_3_fillcell.odb $(call content,flow/eco.tcl) $(call content,$(FLOW_ECO_INPUTS))
	$(ORFS_RUN) flow-run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG=5_4_eco $(FLOW_ECO_VARS)
	$(ORFS) do-5_route.sdc
else
# with a power-recovery stage after the ECO, which swaps cells of equal
# footprint and needs no routing
$(FLOW_RESULTS)/5_4_eco.odb: $(FLOW_RESULTS)/5_3_fillcell.odb $(call content,flow/eco.tcl) $(call content,$(FLOW_ECO_INPUTS))
	$(ORFS_RUN) flow-run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG=5_4_eco $(FLOW_ECO_VARS)
	mv $(FLOW_RESULTS)/5_route.odb $@

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_4_eco.odb $(call content,$(FLOW_RECOVER_SCRIPT))
	$(ORFS_RUN) flow-run RUN_SCRIPT=$(abspath $(FLOW_RECOVER_SCRIPT)) RUN_LOG=5_5_recover $(FLOW_RECOVER_VARS)
	$(ORFS) do-5_route.sdc
endif

# extraction, final database and the DEF that sign-off reads
$(FLOW_RESULTS)/6_final.def: $(FLOW_RESULTS)/5_route.odb $(call content,flow/supply_rc.tcl)
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

# GDS merged with the platform's cells and layer map
$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.def
	$(ORFS) do-gds

# compute-clock insertion delay against the specification's bound, after the
# tree and on the routed design
INSERTION_LIMIT ?= 350
insertion-delay: $(FLOW_WORK)/checks/insertion_cts.log
insertion-delay-routed: $(FLOW_WORK)/checks/insertion_final.log

$(FLOW_WORK)/checks/insertion_cts.log: $(FLOW_RESULTS)/4_cts.odb $(call content,scripts/insertion_delay.tcl)
	mkdir -p $(dir $@)
	$(ORFS_RUN) flow-insertion INSERTION_DB=$(abspath $<) INSERTION_SDC=$(abspath $(PORTIA_SDC)) \
		INSERTION_LIMIT=$(INSERTION_LIMIT) INSERTION_LOG=$(abspath $@)

$(FLOW_WORK)/checks/insertion_final.log: $(FLOW_RESULTS)/6_final.def $(call content,scripts/insertion_delay.tcl)
	mkdir -p $(dir $@)
	$(ORFS_RUN) flow-insertion INSERTION_DB=$(abspath $(FLOW_RESULTS)/6_final.odb) \
		INSERTION_SPEF=$(abspath $(FLOW_RESULTS)/6_final.spef) INSERTION_SDC=$(abspath $(PORTIA_SDC)) \
		INSERTION_LIMIT=$(INSERTION_LIMIT) INSERTION_LOG=$(abspath $@)

# timing of the routed design, both modes at both corners
routed-timing: $(FLOW_RESULTS)/6_final.def flow/routed_timing.tcl $(PORTIA_SDC) $(PORTIA_SHIFT_SDC)
	for entry in func:$(abspath $(PORTIA_SDC)) shift:$(abspath $(PORTIA_SHIFT_SDC)); do \
	  for corner in slow fast; do \
	    $(ORFS_RUN) flow-run RUN_SCRIPT=$(CURDIR)/flow/routed_timing.tcl \
	      RUN_LOG=6_timing_$${entry%%:*}_$$corner TIMING_MODE=$${entry%%:*} TIMING_CORNER=$$corner \
	      TIMING_SDC=$${entry#*:} || exit 1; \
	  done; \
	done

# picture of the routed design
layout-image: $(FLOW_WORK)/layout.png
$(FLOW_WORK)/layout.png: $(FLOW_RESULTS)/6_final.def $(call content,flow/routed_image.tcl)
	$(ORFS_RUN) flow-image IMAGE_SCRIPT=$(CURDIR)/flow/routed_image.tcl \
		FINAL_DEF=$(abspath $(FLOW_RESULTS)/6_final.def) IMAGE=$(abspath $@)

# a script of one's own on the flow's databases, in the flow's environment
.PHONY: flow-script
flow-script:
	$(ORFS_RUN) flow-run RUN_SCRIPT=$(abspath $(SCRIPT)) RUN_LOG=$(RUN_LOG)

flow-clean:
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects

else

# inside the ORFS make, with an exit status that survives the log
.PHONY: flow-run flow-check flow-image flow-insertion
flow-run:
	mkdir -p $(LOG_DIR) $(REPORTS_DIR)
	$(OPENROAD_CMD) -no_splash $(RUN_SCRIPT) > $(LOG_DIR)/$(RUN_LOG).log 2>&1 || \
		{ tail -40 $(LOG_DIR)/$(RUN_LOG).log; exit 1; }
	grep -h "^flow:" $(LOG_DIR)/$(RUN_LOG).log || true

flow-insertion:
	rm -f $(INSERTION_LOG)
	$(OPENROAD_CMD) -no_splash $(CURDIR)/scripts/insertion_delay.tcl > $(INSERTION_LOG).new 2>&1; \
		status=$$?; grep -h "^insertion:" $(INSERTION_LOG).new || tail -20 $(INSERTION_LOG).new; \
		test $$status -eq 0 && grep -q "^insertion: pass" $(INSERTION_LOG).new
	mv $(INSERTION_LOG).new $(INSERTION_LOG)

flow-check:
	openroad -no_init -no_splash -exit -threads $(NUM_CORES) $(CURDIR)/scripts/check_floorplan.tcl \
		> $(LOG_DIR)/check_floorplan.log 2>&1 || { cat $(LOG_DIR)/check_floorplan.log; exit 1; }
	cat $(LOG_DIR)/check_floorplan.log

IMAGE_SCRIPT ?= $(CURDIR)/flow/image.tcl
flow-image:
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit -threads $(NUM_CORES) $(IMAGE_SCRIPT) \
		> $(LOG_DIR)/image.log 2>&1 || { tail -20 $(LOG_DIR)/image.log; exit 1; }

endif
