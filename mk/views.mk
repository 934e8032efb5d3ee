# included after the layout flow's make include, whose FLOW_RESULTS and FLOW_CONFIG it reads

VIEWS_TOP := portia_blw
VIEWS_DIR := build/views
STACK_DIR := build/stack
VIEWS_CORNERS := ss tt ff
VIEWS_THREADS ?= 4

# the specification's limit on every port arc of a model
VIEWS_LIMIT_PS ?= 5

# the final database once the layout is routed; the placed one stands in until then
FINAL_ODB ?= $(FLOW_RESULTS)/6_final.odb
FINAL_GDS ?= $(FLOW_RESULTS)/6_final.gds
VIEWS_ODB ?= $(or $(wildcard $(FINAL_ODB)),$(FLOW_RESULTS)/3_place.odb)

# the flow's results are named here by their real paths, which no rule of the
# flow's make include matches, so that reading them never reruns a flow stage
flow_result = $(or $(realpath $(1)),views-missing/$(notdir $(1)))
VIEWS_ODB_FILE = $(call flow_result,$(VIEWS_ODB))
FINAL_GDS_FILE = $(call flow_result,$(FINAL_GDS))
VIEWS_STAGE = $(firstword $(subst _, ,$(notdir $(VIEWS_ODB))))
VIEWS_PROPAGATED = $(if $(filter 4 5 6,$(VIEWS_STAGE)),1,0)

# kit files at each corner, the SRAM's typical view in all three
ASAP7_DIR = $(FLOW_HOME)/platforms/asap7
views_liberty = $(foreach vt,LVT RVT SLVT, \
  $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
  $(ASAP7_DIR)/lib/NLDM/fakeram7_128x64.lib
VIEWS_LIBERTY_ss = $(call views_liberty,SS)
VIEWS_LIBERTY_tt = $(call views_liberty,TT)
VIEWS_LIBERTY_ff = $(call views_liberty,FF)
VIEWS_TECH_LEF = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef
VIEWS_RC = $(ASAP7_DIR)/setRC.tcl
VIEWS_RCX_RULES = $(ASAP7_DIR)/rcx_patterns.rules

VIEWS_SDC = $(VIEWS_DIR)/$(VIEWS_TOP).views.sdc
VIEWS_SHIFT_SDC = $(VIEWS_DIR)/$(VIEWS_TOP).shift.views.sdc
VIEWS_LIBS = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(VIEWS_TOP)_$(corner).lib)
VIEWS_SPEFS = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(VIEWS_TOP)_$(corner).spef)
VIEWS_NETLIST = $(VIEWS_DIR)/$(VIEWS_TOP).v
VIEWS_LEF = $(VIEWS_DIR)/$(VIEWS_TOP).lef
VIEWS_PINS = $(VIEWS_DIR)/$(VIEWS_TOP).pins

.PHONY: views check-liberty check-stack release-handoff handoff-not-ready views-clean

views: $(VIEWS_LIBS) $(VIEWS_SPEFS) $(VIEWS_LEF) $(VIEWS_PINS)

# the models are written from constraints without set_driving_cell
$(VIEWS_SDC): constraints/func.sdc constraints/common.sdc scripts/views_sdc.py
	$(PYTHON) scripts/views_sdc.py --no-drivers constraints/func.sdc $@

$(VIEWS_SHIFT_SDC): constraints/shift.sdc constraints/common.sdc scripts/views_sdc.py
	$(PYTHON) scripts/views_sdc.py --no-drivers constraints/shift.sdc $@

$(VIEWS_PINS): $(VIEWS_LEF) scripts/pin_order.py
	$(PYTHON) scripts/pin_order.py $< $@

# each port arc through the model against the same arc through the netlist and
# parasitics, in each mode; the functional constraints cut the late arcs of
# the compute scan outputs, which the shift mode times
VIEWS_ARCS = $(VIEWS_DIR)/arcs
VIEWS_ARCS_MODES = func shift
VIEWS_ARCS_SCRIPTS = scripts/liberty_arcs.tcl scripts/macro_ports.tcl

# $(1) netlist or model, $(2) constraints; the stem is the corner
define views_arcs
@mkdir -p $(VIEWS_ARCS)
ARCS_SOURCE=$(1) ARCS_NETLIST=$(VIEWS_NETLIST) ARCS_SDC=$(2) ARCS_OUTPUT=$@.new \
ARCS_LIBS="$(strip $(VIEWS_LIBERTY_$*))" ARCS_SPEF=$(VIEWS_DIR)/$(VIEWS_TOP)_$*.spef \
ARCS_MODEL=$(VIEWS_DIR)/$(VIEWS_TOP)_$*.lib ARCS_PROPAGATED=$(VIEWS_PROPAGATED) \
  sta -no_splash -exit scripts/liberty_arcs.tcl > $(basename $@).log 2>&1 \
  || { tail -20 $(basename $@).log; exit 1; }
@grep -h "^arcs:" $(basename $@).log
@mv $@.new $@
endef

$(VIEWS_ARCS)/netlist_func_%.tsv: $(VIEWS_NETLIST) $(VIEWS_DIR)/$(VIEWS_TOP)_%.spef $(VIEWS_SDC) $(VIEWS_ARCS_SCRIPTS)
	$(call views_arcs,netlist,$(VIEWS_SDC))

$(VIEWS_ARCS)/netlist_shift_%.tsv: $(VIEWS_NETLIST) $(VIEWS_DIR)/$(VIEWS_TOP)_%.spef $(VIEWS_SHIFT_SDC) $(VIEWS_ARCS_SCRIPTS)
	$(call views_arcs,netlist,$(VIEWS_SHIFT_SDC))

$(VIEWS_ARCS)/model_func_%.tsv: $(VIEWS_DIR)/$(VIEWS_TOP)_%.lib $(VIEWS_NETLIST) $(VIEWS_SDC) $(VIEWS_ARCS_SCRIPTS)
	$(call views_arcs,model,$(VIEWS_SDC))

$(VIEWS_ARCS)/model_shift_%.tsv: $(VIEWS_DIR)/$(VIEWS_TOP)_%.lib $(VIEWS_NETLIST) $(VIEWS_SHIFT_SDC) $(VIEWS_ARCS_SCRIPTS)
	$(call views_arcs,model,$(VIEWS_SHIFT_SDC))

check-liberty: $(foreach mode,$(VIEWS_ARCS_MODES),$(foreach corner,$(VIEWS_CORNERS), \
		$(VIEWS_ARCS)/netlist_$(mode)_$(corner).tsv $(VIEWS_ARCS)/model_$(mode)_$(corner).tsv))
	@echo "check-liberty: views from $(VIEWS_ODB)"
	$(PYTHON) scripts/check_liberty.py --limit $(VIEWS_LIMIT_PS) --report $(VIEWS_DIR)/check_liberty.txt \
	  --arcs $(VIEWS_ARCS) $(foreach mode,$(VIEWS_ARCS_MODES),--mode $(mode)) \
	  $(foreach corner,$(VIEWS_CORNERS),$(corner)=$(VIEWS_DIR)/$(VIEWS_TOP)_$(corner).lib)

# two copies stepped vertically, from the abstract and the models
STACK_LEF ?= $(VIEWS_LEF)
VIEWS_PITCH_M8 ?= $(shell sed -n 's/^export STRAP_PITCH_M8 *= *//p' $(FLOW_CONFIG) $(FLOW_CONFIG_INCLUDES))

check-stack: $(STACK_LEF) $(VIEWS_LIBS) $(VIEWS_NETLIST) $(VIEWS_SDC) scripts/check_stack.tcl \
		scripts/stack_timing.tcl scripts/stack_image.tcl scripts/macro_ports.tcl
	@mkdir -p $(STACK_DIR)
	STACK_TECH_LEF=$(VIEWS_TECH_LEF) STACK_LEF=$(STACK_LEF) STACK_DIR=$(STACK_DIR) \
	STACK_PITCH_M8=$(VIEWS_PITCH_M8) \
	  openroad -no_init -no_splash -exit -threads $(VIEWS_THREADS) scripts/check_stack.tcl \
	  > $(STACK_DIR)/check_stack.log 2>&1; status=$$?; \
	  grep -h "^stack:" $(STACK_DIR)/check_stack.log || tail -20 $(STACK_DIR)/check_stack.log; \
	  test $$status -eq 0
	@status=0; for corner in $(VIEWS_CORNERS); do \
	  STACK_NETLIST=$(VIEWS_NETLIST) STACK_SDC=$(VIEWS_SDC) STACK_CORNER=$$corner \
	  STACK_MODEL=$(VIEWS_DIR)/$(VIEWS_TOP)_$$corner.lib STACK_DIR=$(STACK_DIR) STACK_PROPAGATED=$(VIEWS_PROPAGATED) \
	    sta -no_splash -exit scripts/stack_timing.tcl > $(STACK_DIR)/stack_timing_$$corner.log 2>&1 || status=1; \
	  grep -h "^stack:" $(STACK_DIR)/stack_timing_$$corner.log || { tail -20 $(STACK_DIR)/stack_timing_$$corner.log; status=1; }; \
	done; test $$status -eq 0
	STACK_TECH_LEF=$(VIEWS_TECH_LEF) STACK_LEF=$(STACK_LEF) STACK_DEF=$(STACK_DIR)/stacked_pair.def \
	STACK_IMAGE=$(STACK_DIR)/stacked_pair.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit -threads $(VIEWS_THREADS) scripts/stack_image.tcl \
	  > $(STACK_DIR)/stack_image.log 2>&1 || { tail -20 $(STACK_DIR)/stack_image.log; exit 1; }
	@echo "stack: picture in $(STACK_DIR)/stacked_pair.png"

# hand-off of a delivered release into its own HANDOFF_DIR, from the final
# database only; release 1.0, the frozen base of the ECOs, is never handed off
HANDOFF_FILES = $(addprefix $(HANDOFF_DIR)/$(VIEWS_TOP), .gds .lef .pins .v \
  $(foreach corner,$(VIEWS_CORNERS),_$(corner).lib _$(corner).spef) .func.sdc .shift.sdc)

HANDOFF_READY = $(and $(wildcard $(FINAL_ODB)),$(wildcard $(FINAL_GDS)),$(filter $(FINAL_ODB),$(VIEWS_ODB)))

release-handoff: $(if $(HANDOFF_DIR),$(if $(HANDOFF_READY),$(HANDOFF_FILES),handoff-not-ready),handoff-not-ready)
	cd $(HANDOFF_DIR) && sha256sum $(notdir $(HANDOFF_FILES)) > SHA256SUMS
	@ls -l $(HANDOFF_FILES)

handoff-not-ready:
	@$(if $(HANDOFF_DIR),,echo "handoff: written only for a delivered release, by make handoff"; exit 1)
	@echo "handoff: needs $(FINAL_ODB) and $(FINAL_GDS), and the views from the former (now $(VIEWS_ODB))"
	@exit 1

$(HANDOFF_DIR)/$(VIEWS_TOP).gds: $(FINAL_GDS_FILE)
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/$(VIEWS_TOP)%: $(VIEWS_DIR)/$(VIEWS_TOP)%
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

# The hand-off holds no sign-off helper, so the register pins that it picks
# at SS are written into the copy. The sign-off's own sessions pick theirs at
# each corner.
$(HANDOFF_DIR)/$(VIEWS_TOP).%.sdc: constraints/%.sdc constraints/common.sdc scripts/views_sdc.py scripts/resolve_arrival.tcl \
		/opt/signoff/sdc.tcl $(VIEWS_NETLIST) $(VIEWS_DIR)/$(VIEWS_TOP)_ss.spef
	@mkdir -p $(HANDOFF_DIR)
	ARRIVAL_LEFS="$(VIEWS_TECH_LEF) $(CHECK_LEFS)" ARRIVAL_NETLIST=$(VIEWS_NETLIST) \
	ARRIVAL_SPEF=$(VIEWS_DIR)/$(VIEWS_TOP)_ss.spef ARRIVAL_LIBS="$(strip $(VIEWS_LIBERTY_ss))" ARRIVAL_CORNER=ss \
	ARRIVAL_SDC=$< ARRIVAL_OUTPUT=$(VIEWS_DIR)/$(VIEWS_TOP).$*.arrival \
	  openroad -no_init -no_splash -exit -threads $(VIEWS_THREADS) scripts/resolve_arrival.tcl \
	  > $(VIEWS_DIR)/arrival_$*.log 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/arrival_$*.log; exit 1; }
	@grep -h "^arrival:" $(VIEWS_DIR)/arrival_$*.log
	$(PYTHON) scripts/views_sdc.py --resolve $(VIEWS_DIR)/$(VIEWS_TOP).$*.arrival $< $@

views-missing/%:
	@echo "views: $* is missing; the views read the flow's results and never run its stages"
	@exit 1

views-clean:
	rm -rf $(VIEWS_DIR) $(STACK_DIR)

include tools/views.mk
