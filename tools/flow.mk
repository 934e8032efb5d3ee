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

FLOW_CONFIG = flow/config.mk
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/portia_blw/base
PLACED_DEF = $(FLOW_RESULTS)/placed.def
PLACED_NETLIST ?= $(FLOW_WORK)/portia_blw.placed.v

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(abspath $(FLOW_WORK)) \
	OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(FLOW_CORES) \
	PORTIA_NETLIST=$(abspath $(PORTIA_NETLIST)) PORTIA_SDC=$(abspath $(PORTIA_SDC)) \
	PORTIA_SHIFT_SDC=$(abspath $(PORTIA_SHIFT_SDC)) PORTIA_OUTLINE=$(abspath $(PORTIA_OUTLINE))
ORFS_RUN = $(ORFS) -f $(CURDIR)/tools/flow.mk FLOW_INNER=1

.PHONY: place check-floorplan flow-outline flow-synth flow-floorplan flow-place flow-image flow-clean

place: $(PLACED_DEF)
flow-outline: $(PORTIA_OUTLINE)
flow-synth: $(FLOW_RESULTS)/1_synth.odb
flow-floorplan: $(FLOW_RESULTS)/2_floorplan.odb
flow-place: $(FLOW_RESULTS)/3_place.odb

# outline from the netlist's area, until frozen
$(FLOW_WORK)/outline.mk: $(PORTIA_NETLIST) flow/outline.tcl $(FLOW_CONFIG)
	mkdir -p $(FLOW_WORK)
	$(ORFS_RUN) flow-run PORTIA_OUTLINE=/dev/null OUTLINE_FILE=$(abspath $@).new \
		RUN_SCRIPT=$(CURDIR)/flow/outline.tcl RUN_LOG=0_outline
	mv $@.new $@

# netlist into the database
$(FLOW_RESULTS)/1_synth.odb: $(PORTIA_NETLIST) $(PORTIA_SDC) $(PORTIA_OUTLINE) $(FLOW_CONFIG)
	mkdir -p $(FLOW_RESULTS)
	cp $(PORTIA_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp $(PORTIA_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

# floorplan: outline, pins and scan flops, macros, taps, grid
$(FLOW_RESULTS)/2_1_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb flow/pins.tcl flow/scan_replace.tcl
	$(ORFS) do-2_1_floorplan

$(FLOW_RESULTS)/2_2_floorplan_macro.odb: $(FLOW_RESULTS)/2_1_floorplan.odb flow/macros.tcl
	$(ORFS) do-2_2_floorplan_macro

$(FLOW_RESULTS)/2_3_floorplan_tapcell.odb: $(FLOW_RESULTS)/2_2_floorplan_macro.odb flow/tapcell.tcl
	$(ORFS) do-2_3_floorplan_tapcell

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/2_3_floorplan_tapcell.odb flow/pdn.tcl
	$(ORFS) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

# placement: global placement and scan stitching, repair, legalization
$(FLOW_RESULTS)/3_3_place_gp.odb: $(FLOW_RESULTS)/2_floorplan.odb flow/scan_stitch.tcl
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(FLOW_RESULTS)/3_4_place_resized.odb: $(FLOW_RESULTS)/3_3_place_gp.odb
	$(ORFS) do-3_4_place_resized

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/3_4_place_resized.odb
	$(ORFS) do-3_5_place_dp do-3_place do-3_place.sdc

# checks on the placed design, timing in both modes, DEF for the early sign-off
# run and netlist for the equivalence check
$(PLACED_DEF): $(FLOW_RESULTS)/3_place.odb flow/placed_checks.tcl flow/supply_rc.tcl \
		flow/placed_timing.tcl $(PORTIA_SHIFT_SDC)
	$(ORFS_RUN) flow-run RUN_SCRIPT=$(CURDIR)/flow/placed_checks.tcl RUN_LOG=3_6_checks \
		PLACED_DEF=$(abspath $@).new PLACED_VERILOG=$(abspath $(PLACED_NETLIST))
	$(ORFS_RUN) flow-run RUN_SCRIPT=$(CURDIR)/flow/placed_timing.tcl RUN_LOG=3_7_timing_func \
		TIMING_SDC=$(abspath $(PORTIA_SDC)) TIMING_MODE=func
	$(ORFS_RUN) flow-run RUN_SCRIPT=$(CURDIR)/flow/placed_timing.tcl RUN_LOG=3_7_timing_shift \
		TIMING_SDC=$(abspath $(PORTIA_SHIFT_SDC)) TIMING_MODE=shift
	mv $@.new $@

# floorplan and scan targets held against the placed DEF, or another one
CHECK_DEF ?= $(PLACED_DEF)
check-floorplan: $(PLACED_DEF)
	$(ORFS_RUN) flow-check PLACED_DEF=$(abspath $(CHECK_DEF))

# picture of the placed design
flow-image: $(FLOW_WORK)/placed.png
$(FLOW_WORK)/placed.png: $(PLACED_DEF) flow/image.tcl
	$(ORFS_RUN) flow-image PLACED_DEF=$(abspath $(PLACED_DEF)) IMAGE=$(abspath $@)

flow-clean:
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects

else

# inside the ORFS make, with an exit status that survives the log
.PHONY: flow-run flow-check flow-image
flow-run:
	mkdir -p $(LOG_DIR) $(REPORTS_DIR)
	$(OPENROAD_CMD) -no_splash $(RUN_SCRIPT) > $(LOG_DIR)/$(RUN_LOG).log 2>&1 || \
		{ tail -40 $(LOG_DIR)/$(RUN_LOG).log; exit 1; }
	grep -h "^flow:" $(LOG_DIR)/$(RUN_LOG).log || true

flow-check:
	openroad -no_init -no_splash -exit -threads $(NUM_CORES) $(CURDIR)/scripts/check_floorplan.tcl \
		> $(LOG_DIR)/check_floorplan.log 2>&1 || { cat $(LOG_DIR)/check_floorplan.log; exit 1; }
	cat $(LOG_DIR)/check_floorplan.log

flow-image:
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit -threads $(NUM_CORES) $(CURDIR)/flow/image.tcl \
		> $(LOG_DIR)/image.log 2>&1 || { tail -20 $(LOG_DIR)/image.log; exit 1; }

endif
