# Ludlamite-NNEQ build: synthesis, layout and views of the tile, synthesis of the top

SHELL := /bin/bash
THREADS ?= 8
BUILD ?= build
PYTHON ?= python3
SIGNOFF ?= signoff
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
export THREADS PLATFORM_DIR

include tools/tools.mk

.DELETE_ON_ERROR:
.SUFFIXES:
.PHONY: FORCE
FORCE:

ifeq ($(LEVEL),)

.DEFAULT_GOAL := all

# levels

.PHONY: all tile top early early-tile early-top check-floorplan check-floorplan-selftest

all: tile top

tile: nneq_tile-layout

top: nneq-synth

nneq_tile-%:
	@$(MAKE) --no-print-directory LEVEL=nneq_tile $*

nneq-%:
	@$(MAKE) --no-print-directory LEVEL=nneq $*

# checks before routing

early: early-tile early-top

early-tile: nneq_tile-place
	$(SIGNOFF) run signoff/nneq_tile.toml --early $(BUILD)/nneq_tile/place.def --out $(BUILD)/flow/early_tile

early-top: nneq-synth
	$(SIGNOFF) run signoff/nneq.toml --early $(BUILD)/nneq/synth.v --out $(BUILD)/flow/early_top

check-floorplan: nneq_tile-check-floorplan

check-floorplan-selftest: nneq_tile-check-floorplan-selftest

else

# one level

OUT := $(BUILD)/$(LEVEL)
LOGS := $(OUT)/logs
REPORTS := $(OUT)/reports
VIEWS := $(OUT)/views

-include flow/$(LEVEL)/config.mk

# The top has no layout settings yet: it is synthesized with the tile as a black box.
ifeq ($(LEVEL),nneq)
DESIGN_NAME ?= nneq
DESIGN_JSON ?= design.json
SYNTH_BLACKBOXES ?= nneq_tile
MACRO_LIBS ?= $(LIB_DIR)/fakeram7_128x64.lib
ASAP7_VTS_BARRED ?= R
SYNTH_EFFORT = high
endif

export DESIGN_NAME
ASAP7_VTS ?= L R

json_list = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))[sys.argv[2]]))' $(DESIGN_JSON) $(1))
RTL_FILES := $(call json_list,files)
RTL_INCLUDES := $(call json_list,inc)
SDC_FUNC := sdc/$(LEVEL)_func.sdc

# libraries: $(call corner_libs,SS) or FF, in the order of ASAP7_VTS
corner_libs = $(foreach vt,$(ASAP7_VTS), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)
LIBS_SS := $(strip $(call corner_libs,SS) $(MACRO_LIBS))
LIBS_FF := $(strip $(call corner_libs,FF) $(MACRO_LIBS))
LIBS_TT := $(strip $(call corner_libs,TT) $(MACRO_LIBS))

export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF := $(foreach vt,$(ASAP7_VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export PLACE_SITE := asap7sc7p5t
export TAPCELL_MASTER := TAPCELL_ASAP7_75t_$(firstword $(ASAP7_VTS))

# Cells barred everywhere: the platform's small cells, flops without a scan twin (Q outputs,
# falling edge, asynchronous set and reset), latches, scan flops and clock gates, which only
# the scan swap and the RTL place, and the level's barred threshold voltages.
export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx* DFFLQ* DFFASRHQN* DHL* DLL* \
  $(foreach vt,$(ASAP7_VTS_BARRED),*_ASAP7_75t_$(vt))

# every layout stage
export LIB_FILES := $(LIBS_SS)
export SDC_FILE := $(SDC_FUNC)
export RESULTS_DIR := $(OUT)
export REPORTS_DIR := $(REPORTS)
export FLOW_COMMON := flow/common
export FLOW_DIR := flow/$(LEVEL)

# $(call stamp,FILES,SETTINGS): each stage depends on a stamp that holds the checksum of its
# scripts, settings, constraints and the previous stage's result, and is rewritten only when that
# checksum changes, so that a stage runs again on new content and never on a new date alone.
define stamp
@mkdir -p $(@D)
@{ md5sum $(1); echo '$(strip $(2))'; } | md5sum > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

# $(call timed,STAGE,COMMAND): run a stage into its log and note its time
define timed
@mkdir -p $(LOGS) $(REPORTS)
@echo "$(LEVEL): $(1)"
@start=$$(date +%s); \
  ( $(2) ) > $(LOGS)/$(1).log 2>&1 || { tail -n 30 $(LOGS)/$(1).log; exit 1; }; \
  echo "$(1) $$(( $$(date +%s) - start )) s" >> $(OUT)/times.txt
endef

.PHONY: synth floorplan place clock views picture layout check-floorplan check-floorplan-selftest

# a level with layout scripts is built through its views, the others through synthesis
.DEFAULT_GOAL := $(if $(wildcard flow/$(LEVEL)/place.tcl),layout,synth)

layout: place clock views picture

# synthesis

synth: $(OUT)/synth.v

synth_inputs := $(RTL_FILES) $(wildcard $(addsuffix /*.vh,$(RTL_INCLUDES))) $(SDC_FUNC) \
  tools/synth.tcl tools/tools.mk
synth_settings := $(DESIGN_NAME) $(SYNTH_BLACKBOXES) $(RTL_INCLUDES) $(LIBS_SS) $(DONT_USE_CELLS) \
  $(SYNTH_EFFORT) $(THREADS)

$(OUT)/synth.md5: FORCE
	$(call stamp,$(synth_inputs),$(synth_settings))

$(OUT)/synth.v: export SYNTH_TOP = $(DESIGN_NAME)
$(OUT)/synth.v: export SYNTH_FILES = $(RTL_FILES)
$(OUT)/synth.v: export SYNTH_INCLUDES = $(RTL_INCLUDES)
$(OUT)/synth.v: export SYNTH_BLACKBOXES := $(SYNTH_BLACKBOXES)
$(OUT)/synth.v: export SYNTH_SDC = $(SDC_FUNC)
$(OUT)/synth.v: export SYNTH_LIBS = $(LIBS_SS)
$(OUT)/synth.v: export SYNTH_DONT_USE = $(DONT_USE_CELLS)
$(OUT)/synth.v: export SYNTH_EFFORT := $(SYNTH_EFFORT)
$(OUT)/synth.v: export SYNTH_REPORTS = $(REPORTS)
$(OUT)/synth.v: export SYNTH_NETLIST = $@
$(OUT)/synth.v: $(OUT)/synth.md5
	$(call timed,synth,$(run_synthesis))
	@$(PYTHON) -c "$$vt_count" $@ $(REPORTS)/synth_cells_by_vt.txt

# Cell count by threshold voltage, from the cell names' suffixes.
define vt_count
import collections, re, sys
counts = collections.Counter()
for line in open(sys.argv[1]):
    found = re.match(r"\s*(\w+_ASAP7_75t_(SL|L|R))\s+\S+\s*\(", line)
    if found:
        counts[found.group(2)] += 1
total = sum(counts.values())
with open(sys.argv[2], "w") as out:
    for vt in ("L", "R", "SL"):
        share = 100.0 * counts[vt] / total if total else 0.0
        out.write(f"{vt}VT {counts[vt]} {share:.1f}%\n")
    out.write(f"total {total}\n")
print(open(sys.argv[2]).read(), end="")
endef
export vt_count

# floorplan, with the scan swap

floorplan: $(OUT)/floorplan.odb

floorplan_inputs := $(OUT)/synth.v $(SDC_FUNC) flow/$(LEVEL)/config.mk flow/$(LEVEL)/setup.tcl \
  flow/$(LEVEL)/floorplan.tcl flow/common/scan_swap.tcl tools/tools.mk

$(OUT)/floorplan.md5: $(OUT)/synth.v FORCE
	$(call stamp,$(floorplan_inputs),$(LIB_FILES) $(SC_LEF))

$(OUT)/floorplan.odb: $(OUT)/floorplan.md5
	$(call timed,floorplan,NETLIST=$(OUT)/synth.v OUTPUT_DB=$@ $(call run_layout,flow/$(LEVEL)/floorplan.tcl))

# placement, with the scan chains

place: $(OUT)/place.odb

place_inputs := $(OUT)/floorplan.odb $(SDC_FUNC) flow/$(LEVEL)/config.mk flow/$(LEVEL)/setup.tcl \
  flow/$(LEVEL)/place.tcl flow/common/scan_stitch.tcl tools/tools.mk

$(OUT)/place.md5: $(OUT)/floorplan.odb FORCE
	$(call stamp,$(place_inputs),$(LIB_FILES))

$(OUT)/place.odb $(OUT)/place.def &: $(OUT)/place.md5
	$(call timed,place,INPUT_DB=$(OUT)/floorplan.odb OUTPUT_DB=$(OUT)/place.odb OUTPUT_DEF=$(OUT)/place.def \
	  $(call run_layout,flow/$(LEVEL)/place.tcl))

# clock tree, with setup and hold repair at the slow and fast corners

clock: $(OUT)/clock.odb

clock_inputs := $(OUT)/place.odb $(SDC_FUNC) flow/$(LEVEL)/config.mk flow/$(LEVEL)/setup.tcl \
  flow/$(LEVEL)/clock.tcl tools/tools.mk

$(OUT)/clock.md5: $(OUT)/place.odb FORCE
	$(call stamp,$(clock_inputs),$(LIBS_SS) $(LIBS_FF))

$(OUT)/clock.odb $(OUT)/clock.def &: $(OUT)/clock.md5
	$(call timed,clock,INPUT_DB=$(OUT)/place.odb OUTPUT_DB=$(OUT)/clock.odb OUTPUT_DEF=$(OUT)/clock.def \
	  LIB_FILES_FAST="$(LIBS_FF)" $(call run_layout,flow/$(LEVEL)/clock.tcl))

# views for the level above: abstract LEF and one Liberty file per corner (slow, fast and the
# typical one that power and sign-off read), each written in a session with that corner alone,
# from the constraints without driving cells

VIEW_FILES := $(VIEWS)/$(DESIGN_NAME).lef $(foreach corner,ss ff tt,$(VIEWS)/$(DESIGN_NAME)_$(corner).lib)

views: $(VIEW_FILES)

VIEW_SOURCE ?= place
view_clock := $(if $(filter clock,$(VIEW_SOURCE)),CLOCK_TREE_BUILT=1)
views_inputs := $(OUT)/$(VIEW_SOURCE).odb $(SDC_FUNC) flow/$(LEVEL)/config.mk flow/$(LEVEL)/setup.tcl \
  flow/common/views.tcl tools/tools.mk

$(OUT)/views.md5: $(OUT)/$(VIEW_SOURCE).odb FORCE
	$(call stamp,$(views_inputs),$(LIBS_SS) $(LIBS_FF) $(LIBS_TT))

$(VIEW_FILES) &: $(OUT)/views.md5
	@mkdir -p $(VIEWS)
	grep -v set_driving_cell $(SDC_FUNC) > $(VIEWS)/$(DESIGN_NAME).sdc
	$(call timed,views_ss,INPUT_DB=$(OUT)/$(VIEW_SOURCE).odb SDC_FILE=$(VIEWS)/$(DESIGN_NAME).sdc \
	  $(view_clock) VIEW_CORNER=ss VIEW_LEF=$(VIEWS)/$(DESIGN_NAME).lef \
	  VIEW_LIB=$(VIEWS)/$(DESIGN_NAME)_ss.lib $(call run_layout,flow/common/views.tcl))
	$(call timed,views_ff,INPUT_DB=$(OUT)/$(VIEW_SOURCE).odb SDC_FILE=$(VIEWS)/$(DESIGN_NAME).sdc \
	  $(view_clock) LIB_FILES="$(LIBS_FF)" VIEW_CORNER=ff \
	  VIEW_LIB=$(VIEWS)/$(DESIGN_NAME)_ff.lib $(call run_layout,flow/common/views.tcl))
	$(call timed,views_tt,INPUT_DB=$(OUT)/$(VIEW_SOURCE).odb SDC_FILE=$(VIEWS)/$(DESIGN_NAME).sdc \
	  $(view_clock) LIB_FILES="$(LIBS_TT)" VIEW_CORNER=tt \
	  VIEW_LIB=$(VIEWS)/$(DESIGN_NAME)_tt.lib $(call run_layout,flow/common/views.tcl))

# picture of the placed level

PICTURE := $(OUT)/$(DESIGN_NAME)_place.png

picture: $(PICTURE)

$(OUT)/picture.md5: $(OUT)/place.def FORCE
	$(call stamp,$(OUT)/place.def flow/$(LEVEL)/config.mk flow/common/picture.tcl tools/tools.mk,$(SC_LEF))

$(PICTURE): $(OUT)/picture.md5
	$(call timed,picture,INPUT_DEF=$(OUT)/place.def PICTURE=$@ $(call run_openroad,flow/common/picture.tcl))

# floorplan targets of the placed level, and the same check on a bad input, which must fail

check-floorplan: $(OUT)/place.def
	CHECK_LEVEL=$(LEVEL) CHECK_DEF=$(OUT)/place.def $(call run_openroad,scripts/check_floorplan.tcl)

BAD_DEF := $(BUILD)/flow/$(LEVEL)_pin_on_south_edge.def

check-floorplan-selftest: $(OUT)/place.def
	@mkdir -p $(BUILD)/flow
	INPUT_DEF=$(OUT)/place.def OUTPUT_DEF=$(BAD_DEF) $(call run_openroad,scripts/move_pin_south.tcl)
	@if CHECK_LEVEL=$(LEVEL) CHECK_DEF=$(BAD_DEF) $(call run_openroad,scripts/check_floorplan.tcl) \
	    > $(BAD_DEF:.def=.log) 2>&1; then \
	  echo "check_floorplan passed $(BAD_DEF), which has a pin on the south edge"; exit 1; \
	else \
	  grep '^FAIL' $(BAD_DEF:.def=.log); \
	  echo "check_floorplan failed on $(BAD_DEF), as it must"; \
	fi

endif
