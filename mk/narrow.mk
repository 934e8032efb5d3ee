# Release 1.3: release 1.1's function in the narrow slot, at most 150 um
# wide, laid out by the flow of release 1.2 in a build folder of its own.
# Every release 1.2 target runs on it as narrow-TARGET, such as narrow-place,
# narrow-final or narrow-checks.

NARROW_DIR := build/narrow
NARROW_FLOW := $(NARROW_DIR)/flow
NARROW_RESULTS := $(NARROW_FLOW)/results/asap7/portia_blw/base
NARROW_CONFIG := signoff/portia_blw_narrow.toml
NARROW_SIGNOFF_DIR := build/signoff/narrow_full
NARROW_THREADS ?= 8

# hold margins of the three repairs, in ps, from release 1.2's comparison of
# each stage's estimate at FF with sign-off (run r32): the tree stage takes
# the 99th percentile of the placement estimate (11.06 ps), the global-route
# stage the largest optimistic difference of the global routes (13.34 ps),
# and the routed ECO the same, because it times the nets that it changes on
# global routes
NARROW_HOLD_MARGIN_CTS ?= 12
NARROW_HOLD_MARGIN_GRT ?= 14
NARROW_HOLD_MARGIN_ECO ?= 14

# setup margin of the routed ECO, in ps of its own extraction: in run r34 the
# worst endpoint read +8.5 ps there and +17.9 ps at sign-off, so 20 ps keeps
# sign-off above the release's 20 ps goal
NARROW_SETUP_MARGIN_ECO ?= 20

NARROW_VARS = REL12_DIR=$(NARROW_DIR) REL12_CONFIG=$(NARROW_CONFIG) REL12_NAME=narrow \
	REL12_SIGNOFF_DIR=$(NARROW_SIGNOFF_DIR) REL12_EARLY_DIR=build/signoff/narrow_early \
	REL12_FLOW_CONFIG=flow/config_narrow.mk REL12_FLOW_CONFIG_INCLUDES='flow/config_rel12.mk flow/config.mk' \
	REL12_OUTLINE=flow/outline_narrow.mk REL12_STAGE_INPUTS=mk/narrow.mk REL12_THREADS=$(NARROW_THREADS) \
	REL12_CTS_INPUTS='flow/scan_restitch.tcl flow/sram_clock_tree.tcl' \
	REL12_HOLD_MARGIN_CTS=$(NARROW_HOLD_MARGIN_CTS) REL12_HOLD_MARGIN_GRT=$(NARROW_HOLD_MARGIN_GRT) \
	REL12_HOLD_MARGIN_ECO=$(NARROW_HOLD_MARGIN_ECO) REL12_SETUP_MARGIN_ECO=$(NARROW_SETUP_MARGIN_ECO) \
	CHECK_OUTLINE=flow/outline_narrow.mk

narrow-%:
	$(MAKE) --no-print-directory rel12-$* $(NARROW_VARS)
