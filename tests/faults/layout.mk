# a fault script on one of the flow's databases, run in the flow's own environment
# (make -f Makefile -f tests/faults/layout.mk fault-database FAULT_SCRIPT=tests/faults/NAME.tcl)

FAULT_SCRIPT ?=
FAULT_LOG = $(FLOW_WORK)/logs/asap7/portia_blw/base/fault_$(basename $(notdir $(FAULT_SCRIPT))).log

.PHONY: fault-database

fault-database:
	@test -f "$(FAULT_SCRIPT)" || { echo "fault: no script $(FAULT_SCRIPT)"; exit 1; }
	$(ORFS_RUN) flow-run RUN_SCRIPT=$(CURDIR)/$(FAULT_SCRIPT) RUN_LOG=$(basename $(notdir $(FAULT_LOG)))
	@grep -h "^fault:" $(FAULT_LOG)
