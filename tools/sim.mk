# four-state runs for mk/checks.mk
# SIM_GATES=1 marks a netlist, whose cell models carry no timing

SIM_THREADS ?= 4
SIM_ARGS ?=
SIM_GATES ?= 0

SIM_COMMAND = poppy sim -f $(SIM_FILES) --top $(SIM_TOP) --timescale 1ns/1ps --seed 1 \
	--threads $(SIM_THREADS) --build-threads $(SIM_THREADS) $(if $(filter 1,$(SIM_GATES)),-nospecify) \
	--status $(SIM_LOG).status --status-ended $(SIM_ARGS)

# the way the run ended goes into the log in words of its own
SIM_END = status=$$?; \
	case "$$(sed -n 2p $(SIM_LOG).status 2>/dev/null)" in \
	  finish*) end="finished" ;; \
	  timeout*) end="stopped at the time limit" ;; \
	  *) end="ended early" ;; \
	esac; \
	echo "sim: $$end, exit $$status" >> $(SIM_LOG)

.PHONY: sim-four-state sim-activity

sim-four-state:
	@$(SIM_COMMAND) > $(SIM_LOG) 2>&1; $(SIM_END)

# activity of SIM_SCOPE from SIM_FROM_PS until the run stops at SIM_TO_PS, as SAIF
sim-activity:
	@$(SIM_COMMAND) --activity $(SIM_SAIF) --activity-scope $(SIM_SCOPE) \
		--activity-from $(SIM_FROM_PS) -timeout $(SIM_TO_PS) > $(SIM_LOG) 2>&1; $(SIM_END)
