# Release 1.1: the estimate clip counter and the domain bridge's repair, an
# ECO on the 1.0 database. The 1.0 sources stay as released; make copies them
# under build/eco1/src and applies to the copy the patches in eco/ (the clip
# counter), then those in eco_bridge/ (the bridge holds its acknowledge and
# capture register through a compute reset; the bench's status scoreboard
# makes the cleared snapshots current only when a reset ends). The scenarios
# tests/cases/NAME.eco run only on the patched sources, which get them as
# NAME.json; the 1.0 model's vector check takes every NAME.json as its own.

ECO1_DIR := build/eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_PATCHES := $(sort $(wildcard eco/*.patch)) $(sort $(wildcard eco_bridge/*.patch))
ECO1_CASES := $(sort $(wildcard eco/cases/*.json))
ECO1_OWN_CASES := $(sort $(wildcard tests/cases/*.eco))
# settings of the ECO's layout stage: how far a new register may reach for a
# scan chain, in um, the setup slack in ps of a register whose output a scan
# link may extend, the setup margin of the new paths, in ps, as the released
# paths have about 25, and how far a new register's clock may lie from its
# neighbours', in ps
ECO_SCAN_REACH ?= 100
ECO_SCAN_SLACK ?= 150
ECO_SETUP_MARGIN ?= 20
ECO_ARRIVAL_LIMIT ?= 10

ECO1_INPUTS := $(wildcard rtl/*.sv tb/*.sv model/*.py) $(wildcard tests/cases/*.json) $(ECO1_PATCHES) $(ECO1_CASES) $(ECO1_OWN_CASES)

.PHONY: eco1-sources

eco1-sources: $(ECO1_SRC)/applied

$(ECO1_SRC)/applied: $(call content,$(ECO1_INPUTS))
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)/tests/cases
	cp -r rtl tb model $(ECO1_SRC)/
	cp tests/cases/*.json $(ECO1_CASES) $(ECO1_SRC)/tests/cases/
	for case in $(ECO1_OWN_CASES); do cp $$case $(ECO1_SRC)/tests/cases/$$(basename $$case .eco).json; done
	for patch in $(ECO1_PATCHES); do \
	  patch -p1 -s -N -d $(ECO1_SRC) < $$patch || exit 1; \
	done
	$(PYTHON) $(ECO1_SRC)/model/gen_vectors.py > $(ECO1_DIR)/vectors.log
	touch $@

# the released design's own checks, run on the ECO's database; the flow's
# results are held old with -o, so that no stage of either flow runs again
ECO1_RESULTS_FILES := $(foreach file,5_route.odb 6_final.odb 6_final.def 6_final.gds 6_final.v 6_final.spef 6_final.sdc,$(ECO1_DIR)/flow/results/asap7/portia_blw/base/$(file))
ECO1_NETLIST := $(ECO1_DIR)/flow/results/asap7/portia_blw/base/6_final.v
ECO1_DEF := $(ECO1_DIR)/flow/results/asap7/portia_blw/base/6_final.def
# the released compute chains differ by one flop, and 17 registers are new
ECO1_CHAIN_SPREAD ?= 4
ECO1_CHECK_VARS = FLOW_WORK=$(ECO1_DIR)/flow VIEWS_DIR=$(ECO1_DIR)/views STACK_DIR=$(ECO1_DIR)/stack \
	HANDOFF_DIR=$(ECO1_DIR)/handoff HANDOFF_TRIAL_DIR=$(ECO1_DIR)/handoff_trial CHECKS_DIR=$(ECO1_DIR)/checks \
	$(foreach file,$(ECO1_RESULTS_FILES),-o $(file))
ECO1_OWN := insertion-delay-routed check-liberty check-stack release-handoff release-handoff-trial
ECO1_CHECKS := slvt-share utilization idle-ratio xcheck
ECO1_CHECK_FILES = NETLIST=$(ECO1_NETLIST) DEF=$(ECO1_DEF) IDLE_BENCH=$(ECO1_SRC)/tb/portia_blw_tb.sv \
	XCHECK_RTL="$(addprefix $(ECO1_SRC)/,$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))" \
	XCHECK_NETLISTS="synth=$(ECO1_DIR)/synth/portia_blw.v routed=$(ECO1_NETLIST)"

.PHONY: eco1-scan-shift eco1-checks
eco1-scan-shift:
	@$(PYTHON) scripts/scan_shift.py --netlist $(ECO1_NETLIST) --work $(ECO1_DIR)/checks/scan_shift \
		--liberty $(CHECK_LIBERTY) --models $(CHECK_MODELS) --harness tests/scan_shift_tb.sv \
		--threads $(CHECK_THREADS) --max-spread $(ECO1_CHAIN_SPREAD)

eco1-checks:
	@failed=""; \
	for target in eco1-clocks eco1-scan-shift eco1-clip-count; do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	for target in $(ECO1_OWN); do \
	  $(MAKE) --no-print-directory $$target $(ECO1_CHECK_VARS) || failed="$$failed $$target"; \
	done; \
	for target in $(ECO1_CHECKS); do \
	  $(MAKE) --no-print-directory $$target $(ECO1_CHECK_VARS) $(ECO1_CHECK_FILES) || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "eco1-checks: failed:$$failed"; exit 1; fi; \
	echo "eco1-checks: every check passed"

# sign-off's function checks of the ECO, on the patched copy
.PHONY: eco1-bench
eco1-bench: eco1-sources
	$(SIGNOFF) run signoff/portia_blw_eco1.toml --only lock,design,bench,coverage,mutants --out build/signoff/eco1_bench -j $(THREADS)

# the clip counter's own testbench, with frames far shorter than the design's
ECO1_CLIP_COUNT_DIR := $(ECO1_DIR)/clip_count
ECO1_CLIP_COUNT_LOG := $(ECO1_CLIP_COUNT_DIR)/sim.log

.PHONY: eco1-clip-count
eco1-clip-count: eco1-sources
	@mkdir -p $(ECO1_CLIP_COUNT_DIR)
	@rm -f $(ECO1_CLIP_COUNT_LOG)
	@printf '%s\n' $(abspath $(ECO1_SRC)/rtl/blw_pkg.sv $(ECO1_SRC)/rtl/blw_far_config.sv tests/eco1_clip_count_tb.sv) \
		> $(ECO1_CLIP_COUNT_DIR)/files.f
	@$(SIMULATE) sim-four-state SIM_FILES=$(ECO1_CLIP_COUNT_DIR)/files.f SIM_TOP=eco1_clip_count_tb \
		SIM_LOG=$(ECO1_CLIP_COUNT_LOG) SIM_THREADS=2
	@if grep -qx "sim: finished, exit 0" $(ECO1_CLIP_COUNT_LOG) && grep -q "^CLIP COUNT PASS" $(ECO1_CLIP_COUNT_LOG); then \
	  grep -h "^CLIP COUNT PASS" $(ECO1_CLIP_COUNT_LOG); \
	else \
	  grep -h "CLIP COUNT\|^sim: " $(ECO1_CLIP_COUNT_LOG); \
	  echo "eco1-clip-count: failed, see $(ECO1_CLIP_COUNT_LOG)"; exit 1; \
	fi

# the hand-off of release 1.1, the released slot's, and its trial
.PHONY: eco1-handoff eco1-handoff-trial
eco1-handoff: eco1-final
	$(MAKE) --no-print-directory release-handoff $(ECO1_CHECK_VARS)

eco1-handoff-trial: eco1-handoff
	$(MAKE) --no-print-directory release-handoff-trial $(ECO1_CHECK_VARS) -o release-handoff

# picture of the ECO's routed layout
.PHONY: eco1-layout-image
eco1-layout-image: eco1-final
	$(MAKE) --no-print-directory layout-image $(ECO1_CHECK_VARS)

# the status read swept by a compute reset (tests/cases/bridge_reset.eco),
# the project's bench on the patched sources in a four-state run; sign-off runs
# the same case as an extra bench
ECO1_BRIDGE_DIR := $(ECO1_DIR)/bridge_reset
ECO1_BRIDGE_LOG := $(ECO1_BRIDGE_DIR)/sim.log
ECO1_BRIDGE_SOURCES ?= $(ECO1_SRC)

.PHONY: eco1-bridge-reset
eco1-bridge-reset: eco1-sources
	@mkdir -p $(ECO1_BRIDGE_DIR)
	@rm -f $(ECO1_BRIDGE_LOG)
	@printf '%s\n' $(abspath $(addprefix $(ECO1_BRIDGE_SOURCES)/,$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')) \
		$(CHECK_MODELS) $(ECO1_BRIDGE_SOURCES)/tb/portia_blw_tb.sv) > $(ECO1_BRIDGE_DIR)/files.f
	@$(SIMULATE) sim-four-state SIM_FILES=$(ECO1_BRIDGE_DIR)/files.f SIM_TOP=portia_blw_tb \
		SIM_LOG=$(ECO1_BRIDGE_LOG) SIM_THREADS=4 SIM_ARGS=+test=bridge_reset
	@if grep -qx "sim: finished, exit 0" $(ECO1_BRIDGE_LOG) && grep -qx "BENCH PASS" $(ECO1_BRIDGE_LOG) \
	    && ! grep -q "BENCH FAIL" $(ECO1_BRIDGE_LOG); then \
	  grep -h "^run bridge_reset" $(ECO1_BRIDGE_LOG); echo "eco1-bridge-reset: BENCH PASS"; \
	else \
	  grep -h "BENCH\|^run \|FAIL\|^sim: " $(ECO1_BRIDGE_LOG) | head -20; \
	  echo "eco1-bridge-reset: failed, see $(ECO1_BRIDGE_LOG)"; exit 1; \
	fi
