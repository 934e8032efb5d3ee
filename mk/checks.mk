# checks of the layout and of the netlists that it gives

PYTHON ?= python3
CHECKS_DIR := build/checks
CHECK_THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
ASAP7_NLDM ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM

# placed netlist and DEF until the layout is routed
NETLIST ?= build/flow/portia_blw.placed.v
DEF ?= build/flow/results/asap7/portia_blw/base/placed.def

# cell models come from the slow corner's Liberty, every threshold
CHECK_LIBERTY := $(foreach vt,LVT RVT SLVT, \
  $(ASAP7_NLDM)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(ASAP7_NLDM)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_NLDM)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_NLDM)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_NLDM)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)
CHECK_MODELS := sim/models/ICGx2_ASAP7_75t_SL.sv sim/models/fakeram7_128x64.sv

.PHONY: checks scan-shift

checks: scan-shift xcheck slvt-share utilization idle-ratio

scan-shift:
	@$(PYTHON) scripts/scan_shift.py --netlist $(NETLIST) --work $(CHECKS_DIR)/scan_shift \
		--liberty $(CHECK_LIBERTY) --models $(CHECK_MODELS) --harness tests/scan_shift_tb.sv \
		--threads $(CHECK_THREADS)

# four-state runs go through the simulator's own make include
SIMULATE := $(MAKE) --no-print-directory -f tools/sim.mk
XCHECK_RTL ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_NETLIST ?= build/synth/portia_blw.v
XCHECK_NETLISTS ?= synth=$(SYNTH_NETLIST) placed=$(NETLIST)
XCHECK_SHIFT ?= 1200

.PHONY: xcheck

xcheck:
	@$(PYTHON) scripts/xcheck.py --work $(CHECKS_DIR)/xcheck --rtl $(XCHECK_RTL) --netlist $(XCHECK_NETLISTS) \
		--liberty $(CHECK_LIBERTY) --models $(CHECK_MODELS) --harness tests/xcheck_tb.sv \
		--shift-cycles $(XCHECK_SHIFT) --simulate "$(SIMULATE)" --threads $(CHECK_THREADS)

# areas and thresholds from the DEF and the kit's LEF
ASAP7_LEF ?= $(FLOW_HOME)/platforms/asap7/lef
CHECK_LEFS := $(foreach vt,L R SL,$(ASAP7_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(ASAP7_LEF)/fakeram7_128x64.lef
CHECK_OUTLINE ?= $(if $(wildcard flow/outline.mk),flow/outline.mk,build/flow/outline.mk)
SLVT_SOURCE = $(if $(filter command line,$(origin NETLIST)),--netlist $(NETLIST),--def $(DEF))

.PHONY: slvt-share utilization

slvt-share:
	@$(PYTHON) scripts/slvt_share.py $(SLVT_SOURCE) --lef $(CHECK_LEFS) --limit 32

utilization:
	@$(PYTHON) scripts/utilization.py --def $(DEF) --lef $(CHECK_LEFS) --outline $(CHECK_OUTLINE) --target 54 --tolerance 1

# idle power: the workload's windows on the netlist, power at the slow corner
SPEF ?= $(wildcard $(basename $(DEF)).spef)
POWER_LIBERTY := $(CHECK_LIBERTY) $(ASAP7_NLDM)/fakeram7_128x64.lib
POWER_LEFS := $(ASAP7_LEF)/asap7_tech_1x_201209.lef $(CHECK_LEFS)

IDLE_BENCH ?= tb/portia_blw_tb.sv
IDLE_ARGS ?=

.PHONY: idle-ratio

idle-ratio:
	@$(PYTHON) scripts/idle_ratio.py --work $(CHECKS_DIR)/idle_ratio --netlist $(NETLIST) --def $(DEF) \
		$(if $(SPEF),--spef $(SPEF)) --sdc constraints/func.sdc --rc $(FLOW_HOME)/platforms/asap7/setRC.tcl \
		--lef $(POWER_LEFS) --liberty $(CHECK_LIBERTY) --power-liberty $(POWER_LIBERTY) \
		--models $(CHECK_MODELS) --bench $(IDLE_BENCH) --simulate "$(SIMULATE)" \
		--limit 15 --threads $(CHECK_THREADS) $(IDLE_ARGS)
