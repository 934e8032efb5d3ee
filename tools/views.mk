# laypnr writes these views, because only it reads the flow's databases
VIEWS_LAYPNR = $(LAYPNR) -exit -no_init -threads $(VIEWS_THREADS)

# one session a corner: with several corners loaded, every model would get the
# slow corner's clock-to-output delays; the asynchronous inputs' setup arcs
# then come from the session's second, ideal-clock model, and the scan
# inputs' setup arcs from a second session in the shift mode
$(VIEWS_DIR)/$(VIEWS_TOP)_%.lib $(VIEWS_DIR)/$(VIEWS_TOP)_%.spef: $(VIEWS_ODB_FILE) $(call content,$(VIEWS_SDC)) $(call content,scripts/write_views.tcl) \
		$(call content,tools/views_timing.tcl) $(call content,scripts/async_arcs.py) $(call content,$(VIEWS_SHIFT_SDC)) \
		$(call content,scripts/write_shift_view.tcl) $(call content,scripts/shift_arcs.py)
	@mkdir -p $(VIEWS_DIR)
	@echo "views: $* corner from $(VIEWS_ODB), log in $(VIEWS_DIR)/views_$*.log"
	@async=$$($(PYTHON) scripts/async_arcs.py --list --sdc $(VIEWS_SDC)) || exit 1; \
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_SDC=$(VIEWS_SDC) VIEWS_CORNER=$* VIEWS_DIR=$(VIEWS_DIR) \
	VIEWS_LIBS="$(strip $(VIEWS_LIBERTY_$*))" VIEWS_RC=$(VIEWS_RC) VIEWS_RCX_RULES=$(VIEWS_RCX_RULES) \
	VIEWS_TIMING_TCL=tools/views_timing.tcl VIEWS_ASYNC_INPUTS="$$async" \
	  $(VIEWS_LAYPNR) scripts/write_views.tcl > $(VIEWS_DIR)/views_$*.log 2>&1 \
	  || { tail -30 $(VIEWS_DIR)/views_$*.log; exit 1; }
	@grep -h "^views:\|^worst slack" $(VIEWS_DIR)/views_$*.log
	$(PYTHON) scripts/async_arcs.py --sdc $(VIEWS_SDC) --ideal $(VIEWS_DIR)/$(VIEWS_TOP)_$*.async.lib \
	  $(VIEWS_DIR)/$(VIEWS_TOP)_$*.lib
	@VIEWS_ODB=$(VIEWS_ODB) VIEWS_SHIFT_SDC=$(VIEWS_SHIFT_SDC) VIEWS_CORNER=$* VIEWS_DIR=$(VIEWS_DIR) \
	VIEWS_LIBS="$(strip $(VIEWS_LIBERTY_$*))" VIEWS_TIMING_TCL=tools/views_timing.tcl \
	  $(VIEWS_LAYPNR) scripts/write_shift_view.tcl > $(VIEWS_DIR)/views_$*_shift.log 2>&1 \
	  || { tail -30 $(VIEWS_DIR)/views_$*_shift.log; exit 1; }
	@grep -h "^views:\|^worst slack" $(VIEWS_DIR)/views_$*_shift.log
	$(PYTHON) scripts/shift_arcs.py --sdc $(VIEWS_SDC) --shift $(VIEWS_DIR)/$(VIEWS_TOP)_$*.shift.lib \
	  $(VIEWS_DIR)/$(VIEWS_TOP)_$*.lib

$(VIEWS_NETLIST) $(VIEWS_LEF) &: $(VIEWS_ODB_FILE) $(call content,scripts/write_abstract.tcl)
	@mkdir -p $(VIEWS_DIR)
	@echo "views: netlist and abstract from $(VIEWS_ODB), log in $(VIEWS_DIR)/abstract.log"
	@VIEWS_ODB=$(VIEWS_ODB) VIEWS_DIR=$(VIEWS_DIR) VIEWS_LIBS="$(strip $(VIEWS_LIBERTY_ss))" \
	  $(VIEWS_LAYPNR) scripts/write_abstract.tcl > $(VIEWS_DIR)/abstract.log 2>&1 \
	  || { tail -30 $(VIEWS_DIR)/abstract.log; exit 1; }
	@grep -h "^views:" $(VIEWS_DIR)/abstract.log
