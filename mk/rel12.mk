# Release 1.2: release 1.1's function in release 1.1's slot, laid out anew to
# recover the area and power of its hold cells, clock tree and leakage. It
# has a build folder of its own, so that releases 1.0 and 1.1 keep theirs.

REL12_DIR := build/rel12
REL12_FLOW := $(REL12_DIR)/flow
REL12_RESULTS := $(REL12_FLOW)/results/asap7/portia_blw/base
REL12_CONFIG := signoff/portia_blw_rel12.toml
REL12_SIGNOFF_DIR := build/signoff/rel12_full
REL12_EARLY_DIR := build/signoff/rel12_early
REL12_NAME := rel12

# the flow's settings and outline; a layout of the same flow in another slot
# names its own, and the files that its stages read besides
REL12_FLOW_CONFIG := flow/config_rel12.mk
REL12_FLOW_CONFIG_INCLUDES := flow/config.mk
REL12_OUTLINE :=
REL12_STAGE_INPUTS :=

# hold margins of the three repairs, in ps, each from the comparison of that
# stage's estimate at FF with sign-off's
REL12_HOLD_MARGIN_CTS ?= 5
REL12_HOLD_MARGIN_GRT ?= 8
REL12_HOLD_MARGIN_ECO ?= 8

# setup margin of the routed ECO, in ps of its own extraction: on the netlist
# with the bridge's repair (run r38) the routed ECO left the worst endpoint at
# +11.3 ps there, under the release's 20 ps goal, as release 1.3's had in run
# r34 before it took the same margin
REL12_SETUP_MARGIN_ECO ?= 20

# stages of release 1.2's own
REL12_CTS_INPUTS ?= flow/scan_restitch.tcl
REL12_RECOVER_SCRIPT ?= flow/recover_power.tcl

# the release 1.0 checks on the release 1.2 folder
REL12_CHECK_VARS = VIEWS_DIR=$(REL12_DIR)/views STACK_DIR=$(REL12_DIR)/stack HANDOFF_DIR=$(REL12_DIR)/handoff \
	HANDOFF_TRIAL_DIR=$(REL12_DIR)/handoff_trial CHECKS_DIR=$(REL12_DIR)/checks

# hold cells by the stage that inserted them and by endpoint class, within
# the release's bound of a quarter of release 1.1's 3,741
REL12_HOLD_LIMIT ?= 935
REL12_STAGES := 4_cts 5_1_grt 5_4_eco

.PHONY: rel12-hold-cells rel12-area

rel12-hold-cells: $(foreach stage,$(REL12_STAGES),$(REL12_RESULTS)/$(stage).cells.tsv)
	@mkdir -p $(REL12_DIR)/checks
	$(PYTHON) scripts/hold_cells.py --netlist $(REL12_RESULTS)/6_final.v --lef $(CHECK_LEFS) \
		$(foreach stage,$(REL12_STAGES),--stage $(stage)=$(REL12_RESULTS)/$(stage).cells.tsv) --last-stage 5_5_recover \
		--out $(REL12_DIR)/checks/hold_cells --limit $(REL12_HOLD_LIMIT)

# standard-cell area by class and threshold voltage, against sign-off's figure
rel12-area:
	@mkdir -p $(REL12_DIR)/checks
	$(PYTHON) scripts/area_classes.py --def $(REL12_RESULTS)/6_final.def --lef $(CHECK_LEFS) \
		$(if $(wildcard $(REL12_SIGNOFF_DIR)/report.json),--signoff $(REL12_SIGNOFF_DIR)/report.json) \
		--out $(REL12_DIR)/checks/area

# release 1.1 as built, the baseline of release 1.2: hold cells by stage and
# class, area by class, and workload power by class from its sign-off run
REL12_BASELINE := $(REL12_DIR)/baseline
RELEASED_STAGES := 4_cts 5_1_grt 5_3_fillcell 5_route

.PHONY: rel12-baseline
rel12-baseline: $(foreach stage,$(RELEASED_STAGES),$(RELEASED_RESULTS)/$(stage).cells.tsv)
	@mkdir -p $(REL12_BASELINE)
	$(PYTHON) scripts/hold_cells.py --netlist $(ECO1_NETLIST) --lef $(CHECK_LEFS) \
		$(foreach stage,$(RELEASED_STAGES),--stage $(stage)=$(RELEASED_RESULTS)/$(stage).cells.tsv) --last-stage eco1 \
		--out $(REL12_BASELINE)/hold_cells
	$(PYTHON) scripts/area_classes.py --def $(ECO1_DEF) --lef $(CHECK_LEFS) --signoff build/signoff/eco1_full/report.json \
		--out $(REL12_BASELINE)/area
	$(PYTHON) scripts/power_classes.py build/signoff/eco1_full/power/instances.tsv --report build/signoff/eco1_full/report.json \
		--tsv $(REL12_BASELINE)/power_tt.tsv --title "workload at TT, release 1.1" > $(REL12_BASELINE)/power_tt.txt
	$(MAKE) --no-print-directory idle-ratio $(ECO1_CHECK_VARS) $(ECO1_CHECK_FILES) CHECKS_DIR=$(REL12_BASELINE)/checks IDLE_ARGS=--instances
	for window in load idle; do \
	  $(PYTHON) scripts/power_classes.py $(REL12_BASELINE)/checks/idle_ratio/$$window.instances.tsv \
	    --tsv $(REL12_BASELINE)/power_ss_$$window.tsv --title "$$window window at SS, release 1.1" > $(REL12_BASELINE)/power_ss_$$window.txt || exit 1; \
	done

# sign-off's early run on the release 1.2 placement
.PHONY: rel12-early
rel12-early: rel12-place
	$(SIGNOFF) run $(REL12_CONFIG) --early $(REL12_RESULTS)/placed.def --out $(REL12_EARLY_DIR) -j $(THREADS)


# the own checks of release 1.1 on the release 1.2 database, with the
# release's bounds on the standard cells' power at SS
REL12_FULL_LIMIT ?= 19.1
REL12_IDLE_LIMIT ?= 0.90
REL12_NETLIST := $(REL12_RESULTS)/6_final.v
REL12_DEF := $(REL12_RESULTS)/6_final.def
REL12_RESULTS_FILES := $(foreach file,5_4_eco.odb 5_route.odb 6_final.odb 6_final.def 6_final.gds 6_final.v 6_final.spef 6_final.sdc,$(REL12_RESULTS)/$(file))
REL12_FILES = NETLIST=$(REL12_NETLIST) DEF=$(REL12_DEF) IDLE_BENCH=$(ECO1_SRC)/tb/portia_blw_tb.sv \
	IDLE_ARGS="--instances --full-limit $(REL12_FULL_LIMIT) --idle-limit $(REL12_IDLE_LIMIT)" \
	XCHECK_RTL="$(addprefix $(ECO1_SRC)/,$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))" \
	XCHECK_NETLISTS="synth=$(ECO1_DIR)/synth/portia_blw.v routed=$(REL12_NETLIST)"

# every own check on the release 1.2 database; the flow's results are held
# old with -o, so that no stage runs again
REL12_OLD := $(foreach file,$(REL12_RESULTS_FILES),-o $(file))
REL12_OWN := insertion-delay-routed check-liberty check-stack release-handoff release-handoff-trial
REL12_CHECKS := slvt-share utilization idle-ratio xcheck
REL12_CHAIN_SPREAD ?= 1

.PHONY: rel12-checks rel12-scan-shift rel12-handoff rel12-handoff-trial rel12-layout-image

rel12-scan-shift:
	@$(PYTHON) scripts/scan_shift.py --netlist $(REL12_NETLIST) --work $(REL12_DIR)/checks/scan_shift \
		--liberty $(CHECK_LIBERTY) --models $(CHECK_MODELS) --harness tests/scan_shift_tb.sv \
		--threads $(CHECK_THREADS) --max-spread $(REL12_CHAIN_SPREAD)

# the scan-link check reads the placed stitch, which the layout to GDS does
# not write; the placed layout's own checks run here too, since CI places
# only the newest layout
rel12-checks:
	@failed=""; \
	$(MAKE) --no-print-directory rel12-place || failed="$$failed rel12-place"; \
	for target in rel12-check-floorplan rel12-equivalence rel12-early; do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	for target in rel12-hold-cells rel12-scan-links rel12-scan-shift rel12-area rel12-sram-lead; do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	for target in $(REL12_OWN); do \
	  $(MAKE) --no-print-directory $$target $(REL12_FLOW_VARS) $(REL12_CHECK_VARS) $(REL12_OLD) || failed="$$failed $$target"; \
	done; \
	for target in $(REL12_CHECKS); do \
	  $(MAKE) --no-print-directory $$target $(REL12_FLOW_VARS) $(REL12_CHECK_VARS) $(REL12_FILES) $(REL12_OLD) || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "$(REL12_NAME)-checks: failed:$$failed"; exit 1; fi; \
	echo "$(REL12_NAME)-checks: every check passed"

# the hand-off of this layout and its trial; make handoff writes release
# 1.3's, and release 1.2, a withdrawn candidate, is handed off no more
rel12-handoff: rel12-final
	$(MAKE) --no-print-directory release-handoff $(REL12_FLOW_VARS) $(REL12_CHECK_VARS) $(REL12_OLD)

rel12-handoff-trial: rel12-handoff
	$(MAKE) --no-print-directory release-handoff-trial $(REL12_FLOW_VARS) $(REL12_CHECK_VARS) $(REL12_OLD) -o release-handoff

rel12-layout-image: rel12-final
	$(MAKE) --no-print-directory layout-image $(REL12_FLOW_VARS) $(REL12_CHECK_VARS) $(REL12_OLD)

# the chains as re-stitched after the tree, on the routed layout with its
# parasitics at FF
REL12_LINK_BOUND ?= 4
REL12_LATE_LINKS ?= 600
FAST_LIBERTY := $(foreach vt,LVT RVT SLVT, \
  $(ASAP7_NLDM)/asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib \
  $(ASAP7_NLDM)/asap7sc7p5t_INVBUF_$(vt)_FF_nldm_220122.lib.gz \
  $(ASAP7_NLDM)/asap7sc7p5t_SIMPLE_$(vt)_FF_nldm_211120.lib.gz \
  $(ASAP7_NLDM)/asap7sc7p5t_AO_$(vt)_FF_nldm_211120.lib.gz \
  $(ASAP7_NLDM)/asap7sc7p5t_OA_$(vt)_FF_nldm_211120.lib.gz) $(ASAP7_NLDM)/fakeram7_128x64.lib

.PHONY: rel12-scan-links
rel12-scan-links:
	@mkdir -p $(REL12_DIR)/checks
	$(PYTHON) scripts/check_scan_links.py --def $(REL12_DEF) --placed-def $(REL12_RESULTS)/placed.def \
		--spef $(REL12_RESULTS)/6_final.spef --sdc constraints/func.sdc --lef $(POWER_LEFS) --liberty $(FAST_LIBERTY) \
		--bound $(REL12_LINK_BOUND) --max-late $(REL12_LATE_LINKS) --report $(REL12_DIR)/checks/scan_links.rpt \
		--log $(REL12_DIR)/checks/scan_links.log --threads $(CHECK_THREADS)

# the SRAM clock pins ahead of the register mean at SS, as the routed
# insertion check measures them; below 40 ps the SRAM inputs need hold cells
# again at FF, and above 100 ps the paths from the SRAM outputs come near
# their hold at FF
REL12_SRAM_LEAD_MIN ?= 40
REL12_SRAM_LEAD_MAX ?= 100

.PHONY: rel12-sram-lead
rel12-sram-lead:
	$(MAKE) --no-print-directory insertion-delay-routed $(REL12_FLOW_VARS) $(REL12_CHECK_VARS) $(REL12_OLD)
	$(PYTHON) scripts/sram_lead.py --log $(REL12_FLOW)/checks/insertion_final.log \
		--min-lead $(REL12_SRAM_LEAD_MIN) --max-lead $(REL12_SRAM_LEAD_MAX)
