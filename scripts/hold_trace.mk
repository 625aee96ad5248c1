# Hold repair of one level traced at the clock stage and the routed ECO, from the placed and routed
# databases of the last flow, into build/hold_trace/LEVEL. The build itself is left as it is.
#
#   make -f Makefile -f scripts/hold_trace.mk LEVEL=nneq_tile hold-trace

HOLD_TRACE := $(BUILD)/hold_trace/$(LEVEL)

# $(call traced_stage,STAGE,INPUT_DB,SETTINGS)
traced_stage = HOLD_TRACE_DIR=$(HOLD_TRACE) HOLD_TRACE_STAGE=$(1) HOLD_TRACE_SCRIPT=flow/$(LEVEL)/$(1).tcl \
  INPUT_DB=$(2) REPORTS_DIR=$(HOLD_TRACE)/reports LIB_FILES_FAST="$(LIBS_FF)" $(3) \
  $(call run_layout,scripts/hold_trace.tcl) > $(HOLD_TRACE)/$(1).log 2>&1 || { tail -n 20 $(HOLD_TRACE)/$(1).log; exit 1; }

.PHONY: hold-trace
hold-trace:
	@test -f $(OUT)/place.odb -a -f $(OUT)/route.odb || { echo "no placed and routed $(LEVEL) in $(OUT)"; exit 1; }
	@rm -rf $(HOLD_TRACE)
	@mkdir -p $(HOLD_TRACE)/reports
	@$(call traced_stage,clock,$(OUT)/place.odb,OUTPUT_DB=$(HOLD_TRACE)/clock.odb OUTPUT_DEF=$(HOLD_TRACE)/clock.def)
	@$(call traced_stage,eco,$(OUT)/route.odb,CLOCK_TREE_BUILT=1 OUTPUT_DB=$(HOLD_TRACE)/final.odb \
	  OUTPUT_DEF=$(HOLD_TRACE)/final.def OUTPUT_NETLIST=$(HOLD_TRACE)/final.v OUTPUT_SPEF=$(HOLD_TRACE)/final.spef)
	$(PYTHON) scripts/hold_buffers.py $(HOLD_TRACE) --margin $(HOLD_SLACK_MARGIN) > $(HOLD_TRACE)/hold_buffers.txt
	@cat $(HOLD_TRACE)/hold_buffers.txt
