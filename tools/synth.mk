SYNTH_TOP := portia_blw
SYNTH_DIR := build/synth
SYNTH_RTL ?= rtl/blw_pkg.sv $(filter-out rtl/blw_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SYNTH_SDC := constraints/func.sdc

# slow corner in all three thresholds, the SRAM last
ASAP7_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_LIBERTY := $(foreach vt,LVT RVT SLVT, \
  $(ASAP7_NLDM)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(ASAP7_NLDM)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_NLDM)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_NLDM)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_NLDM)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
  $(ASAP7_NLDM)/fakeram7_128x64.lib

.PHONY: synth equivalence eqcheck eqcheck-synth eqcheck-placed

synth: $(SYNTH_DIR)/$(SYNTH_TOP).v $(SYNTH_DIR)/$(SYNTH_TOP).func.sdc $(SYNTH_DIR)/$(SYNTH_TOP).shift.sdc

$(SYNTH_DIR)/$(SYNTH_TOP).v: $(call content,tools/synth.tcl) $(call content,$(SYNTH_RTL)) $(call content,$(SYNTH_SDC)) $(call content,constraints/common.sdc)
	@rm -rf $@ $(SYNTH_DIR)/hints $(SYNTH_DIR)/summary.txt
	@mkdir -p $(SYNTH_DIR)
	@echo "synthesis: $(SYNTH_DIR)/synth.log"
	@start=$$(date +%s); \
	SYNTH_LIBERTY="$(strip $(SYNTH_LIBERTY))" gatesyn tools/synth.tcl $(SYNTH_DIR) $(SYNTH_SDC) $(SYNTH_RTL) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 20 $(SYNTH_DIR)/synth.log; exit 1; }; \
	echo "wall_s $$(( $$(date +%s) - start ))" >> $(SYNTH_DIR)/summary.txt
	@grep -h "FLOW-04[0-6]" $(SYNTH_DIR)/synth.log || true
	@cat $(SYNTH_DIR)/summary.txt

# copies with the shared constraints written in, for flows that move the file
$(SYNTH_DIR)/$(SYNTH_TOP).%.sdc: constraints/%.sdc constraints/common.sdc
	@mkdir -p $(SYNTH_DIR)
	sed -e '/^source .*common\.sdc\]$$/{r constraints/common.sdc' -e 'd' -e '}' $< > $@

# The checker refuses paths through links and inputs in its own folder, so each job runs in the
# real folder and finds its inputs in in/.
EQCHECK_DIR := build/eqcheck
comma := ,
EQCHECK_LIBERTY := $(subst ' ','$(comma) ',$(foreach lib,$(SYNTH_LIBERTY),'$(lib)'))

# $(1) job folder, $(2) netlist, $(3) job template, $(4) outputs that the netlist keeps and the RTL lacks
define eqcheck_job
	@rm -rf $(1)
	@mkdir -p $(1)/in
	@echo "equivalence: $(2) against the RTL, in $(1)"
	@gatesyn ref --top $(SYNTH_TOP) $(addprefix --lib ,$(SYNTH_LIBERTY)) $(addprefix --remove-port ,$(4)) --threads 4 \
	  -o $(1)/in/reference.v --findings $(1)/in/reference.findings $(SYNTH_RTL) > $(1)/reference.log 2>&1 \
	  || { tail -n 20 $(1)/reference.log; exit 1; }
	@$(if $(4),python3 tools/eqcheck/remove_output.py $(2) $(1)/in/netlist.v $(SYNTH_TOP) $(4),cp $(2) $(1)/in/netlist.v)
	@cp -r $(SYNTH_DIR)/hints $(1)/in/hints
	@sed -e "s|@LIBERTY@|$(EQCHECK_LIBERTY)|" $(3) > $(1)/job.yaml
	@cd $$(realpath $(1)) && start=$$(date +%s); \
	eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	echo "exit $$status wall_s $$(( $$(date +%s) - start ))" > result.txt; \
	cat result.txt; grep -h "Verdict" eqcheck.out || tail -n 20 eqcheck.out; \
	test $$status -eq 0
	@touch $(1)/pass
endef

equivalence: eqcheck

eqcheck: eqcheck-synth eqcheck-placed

eqcheck-synth: $(EQCHECK_DIR)/synth/pass

$(EQCHECK_DIR)/synth/pass: $(SYNTH_DIR)/$(SYNTH_TOP).v $(call content,tools/eqcheck/synth.yaml)
	$(call eqcheck_job,$(EQCHECK_DIR)/synth,$<,tools/eqcheck/synth.yaml,)

# the placed netlist carries scan: scan_en is held low, and scan_out is compared nowhere
FLOW_WORK ?= build/flow
PLACED_NETLIST ?= $(FLOW_WORK)/$(SYNTH_TOP).placed.v

eqcheck-placed: $(EQCHECK_DIR)/placed/pass

$(EQCHECK_DIR)/placed/pass: $(PLACED_NETLIST) $(SYNTH_DIR)/$(SYNTH_TOP).v $(call content,tools/eqcheck/placed.yaml) $(call content,tools/eqcheck/remove_output.py)
	$(call eqcheck_job,$(EQCHECK_DIR)/placed,$<,tools/eqcheck/placed.yaml,scan_out)

# written by the layout flow's placement
$(PLACED_NETLIST): | place
