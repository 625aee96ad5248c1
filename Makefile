# Ludlamite-NNEQ build: synthesis, layout and views of the tile, synthesis of the top

SHELL := /bin/bash
THREADS ?= 8
BUILD ?= build
PYTHON ?= python3
SIGNOFF ?= signoff
KLAYOUT ?= klayout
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

all: tile top tile-112g top-112g

tile: nneq_tile-layout

# The top's layout reads the tile's views, so the tile is built through its views first.
top: nneq_tile-views
	@$(MAKE) --no-print-directory LEVEL=nneq layout

nneq_tile-%:
	@$(MAKE) --no-print-directory LEVEL=nneq_tile $*

nneq-%:
	@$(MAKE) --no-print-directory LEVEL=nneq $*

# The 112G speed grade: the same levels under the grade's settings (flow/grade_112g.mk) and
# constraints (sdc/*_112g_*.sdc), built in build/nneq_tile_112g and build/nneq_112g.
.PHONY: all-112g tile-112g top-112g

all-112g: tile-112g top-112g

tile-112g: nneq_tile_112g-layout

top-112g: nneq_tile_112g-views
	@$(MAKE) --no-print-directory LEVEL=nneq_112g layout

nneq_tile_112g-%:
	@$(MAKE) --no-print-directory LEVEL=nneq_tile_112g $*

nneq_112g-%:
	@$(MAKE) --no-print-directory LEVEL=nneq_112g $*

# the checks of the 112G grade, as those of release 1.2 below
.PHONY: early-112g check-floorplan-112g check-floorplan-selftest-112g loop-report-112g handoff-112g \
  handoff-check-112g handoff-derate-112g equivalence-112g scan-shift-112g vt-share-112g \
  region-utilization-112g flat-timing-112g

early-112g: nneq_tile_112g-views
	$(SIGNOFF) run signoff/nneq_tile_112g.toml --early $(BUILD)/nneq_tile_112g/place.def --out $(BUILD)/flow/early_tile_112g
	@$(MAKE) --no-print-directory LEVEL=nneq_112g place
	$(SIGNOFF) run signoff/nneq_112g.toml --early $(BUILD)/nneq_112g/place.def --out $(BUILD)/flow/early_top_112g

check-floorplan-112g: nneq_tile_112g-check-floorplan nneq_112g-check-floorplan
check-floorplan-selftest-112g: nneq_tile_112g-check-floorplan-selftest nneq_112g-check-floorplan-break
loop-report-112g: nneq_112g-loop-report
handoff-112g: nneq_112g-handoff
handoff-check-112g: nneq_112g-handoff-check
handoff-derate-112g: nneq_112g-handoff-derate
equivalence-112g: nneq_tile_112g-equivalence nneq_112g-equivalence
scan-shift-112g: nneq_tile_112g-scan-shift nneq_112g-scan-shift
vt-share-112g: nneq_tile_112g-vt-share nneq_112g-vt-share
region-utilization-112g: nneq_112g-region-utilization
flat-timing-112g: nneq_112g-flat-timing

# Every period figure of the 112G constraints is the grade's 640 ps, with none of release 1.2's
# 677.6 ps left (the shift modes' clocks stay at 10 ns). The same check on a copy with one
# crossing bound set back to 677.6 ps must fail.
.PHONY: sdc-period-check sdc-period-check-selftest
SDC_PERIOD_SELFTEST := $(BUILD)/flow/nneq_112g_func_677.sdc

sdc-period-check:
	$(PYTHON) scripts/sdc_period_check.py sdc/nneq_112g_func.sdc --period 640 --other 677.6 --bounds 3
	$(PYTHON) scripts/sdc_period_check.py sdc/nneq_tile_112g_func.sdc --period 640 --other 677.6
	$(PYTHON) scripts/sdc_period_check.py sdc/nneq_112g_shift.sdc --period 10000 --other 677.6
	$(PYTHON) scripts/sdc_period_check.py sdc/nneq_tile_112g_shift.sdc --period 10000 --other 677.6

sdc-period-check-selftest: sdc-period-check
	@mkdir -p $(dir $(SDC_PERIOD_SELFTEST))
	sed '0,/^set_max_delay $$period \(.*get_clocks clk\] -to\)/s//set_max_delay 677.6 \1/' \
	  sdc/nneq_112g_func.sdc > $(SDC_PERIOD_SELFTEST)
	@! cmp -s sdc/nneq_112g_func.sdc $(SDC_PERIOD_SELFTEST) || { echo "no bound was changed"; exit 1; }
	@if $(PYTHON) scripts/sdc_period_check.py $(SDC_PERIOD_SELFTEST) --period 640 --other 677.6 --bounds 3 \
	    > $(SDC_PERIOD_SELFTEST:.sdc=.log); then \
	  cat $(SDC_PERIOD_SELFTEST:.sdc=.log); echo "the period check passed a bound of 677.6 ps"; exit 1; \
	fi
	@grep '^FAIL' $(SDC_PERIOD_SELFTEST:.sdc=.log)
	@echo "the period check failed on a crossing bound of 677.6 ps, as it must"

# Both grades' abstracts of the top against release 1.2's, which doc/nneq_abstract_release_1_2.txt
# holds as a pin table (outline, class and every port shape), from the views that make handoff and
# make handoff-112g leave. The same check on a copy of the 112G abstract with one sample pin moved
# by a track must fail.
.PHONY: lef-compare lef-compare-106g lef-compare-112g lef-compare-selftest
LEF_TABLE := doc/nneq_abstract_release_1_2.txt
LEF_106G := $(BUILD)/handoff/nneq.lef
LEF_112G := $(BUILD)/handoff_112g/nneq.lef
LEF_MOVED := $(BUILD)/flow/nneq_112g_moved_pin.lef

lef-compare: lef-compare-106g lef-compare-112g

lef-compare-106g:
	$(PYTHON) scripts/lef_compare.py --table $(LEF_TABLE) --lef $(LEF_106G) --macro nneq

lef-compare-112g:
	$(PYTHON) scripts/lef_compare.py --table $(LEF_TABLE) --lef $(LEF_112G) --macro nneq

lef-compare-selftest: lef-compare
	@mkdir -p $(dir $(LEF_MOVED))
	$(PYTHON) scripts/check_handoff.py break-lef --lef $(LEF_112G) --out $(LEF_MOVED) --pin 'smp_data[0]' \
	  --shift 0.128 --reserved-layer M7 --obs '0.000 10.000 0.032 20.000' > /dev/null
	@if $(PYTHON) scripts/lef_compare.py --table $(LEF_TABLE) --lef $(LEF_MOVED) --macro nneq \
	    > $(LEF_MOVED:.lef=.log); then \
	  cat $(LEF_MOVED:.lef=.log); echo "the abstract comparison passed a moved pin"; exit 1; \
	fi
	@grep '^FAIL' $(LEF_MOVED:.lef=.log)
	@echo "the abstract comparison failed on a moved pin, as it must"

# checks before routing

early: early-tile early-top

early-tile: nneq_tile-place
	$(SIGNOFF) run signoff/nneq_tile.toml --early $(BUILD)/nneq_tile/place.def --out $(BUILD)/flow/early_tile

early-top: nneq_tile-views
	@$(MAKE) --no-print-directory LEVEL=nneq place
	$(SIGNOFF) run signoff/nneq.toml --early $(BUILD)/nneq/place.def --out $(BUILD)/flow/early_top

check-floorplan: nneq_tile-check-floorplan nneq-check-floorplan

check-floorplan-selftest: nneq_tile-check-floorplan-selftest nneq-check-floorplan-break

# decision-state loop report of the routed top
.PHONY: loop-report

loop-report: nneq-loop-report

# views for chip integration, and their checks
.PHONY: handoff handoff-check handoff-check-selftest handoff-derate

handoff: nneq-handoff

handoff-check: nneq-handoff-check

handoff-check-selftest: nneq-handoff-check-selftest

handoff-derate: nneq-handoff-derate

# four-state run: no control output unknown after reset, at each grade's period
.PHONY: xcheck xcheck-112g check

# $(call xcheck,FOLDER,PERIOD_NS)
define xcheck
mkdir -p $(1)
$(PYTHON) -c 'import json; d = json.load(open("design.json")); print("\n".join(d["files"] + ["model/fakeram7_128x64.v"] + d["bench"]["files"] + ["+incdir+rtl"]))' > $(1)/files.f
echo $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v >> $(1)/files.f
$(call run_fourstate,$(1)/files.f,+test=xcheck +period_ns=$(2)) > $(1)/xcheck.log 2>&1
$(call run_fourstate,$(1)/files.f,+test=xcheck +period_ns=$(2) --two-state=random:1 --two-state-module nneq) > $(1)/xcheck_random.log 2>&1
tail -n 1 $(1)/xcheck.log | grep -qx 'BENCH PASS'
tail -n 1 $(1)/xcheck_random.log | grep -qx 'BENCH PASS'
endef

xcheck:
	$(call xcheck,$(BUILD)/xcheck,0.6776)

xcheck-112g:
	$(call xcheck,$(BUILD)/xcheck_112g,0.640)

# Bench runs of release 1.4 that design.json's list no longer holds, since the sign-off takes twelve
# runs at most and the link monitor's run took the last place: the mixed run's second seed.
.PHONY: bench-extra

bench-extra:
	mkdir -p $(BUILD)/bench_extra
	$(PYTHON) -c 'import json; d = json.load(open("design.json")); print("\n".join(d["files"] + ["model/fakeram7_128x64.v"] + d["bench"]["files"] + ["+incdir+rtl"]))' > $(BUILD)/bench_extra/files.f
	echo $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v >> $(BUILD)/bench_extra/files.f
	$(call run_fourstate,$(BUILD)/bench_extra/files.f,+test=mixed +seed=3 +period_ns=0.6776) > $(BUILD)/bench_extra/mixed_3.log 2>&1
	tail -n 1 $(BUILD)/bench_extra/mixed_3.log | grep -qx 'BENCH PASS'

# Clock gate rules, MON_DONE and the weight stages' data registers, checked by the bench's checkers
# bound inside the design, on every run of design.json's list in the four-state simulator. The
# sign-off's bench takes no bind (its design check counts each one as a reach inside the design),
# so these files stay out of design.json's bench list.
GATE_CHECK_FILES = tb/nneq_gate_list.sv tb/nneq_gate_check.sv

.PHONY: gate-checks

gate-checks:
	mkdir -p $(BUILD)/gate_checks
	$(PYTHON) -c 'import json, sys; d = json.load(open("design.json")); print("\n".join(d["files"] + ["model/fakeram7_128x64.v"] + d["bench"]["files"] + sys.argv[1:] + ["+incdir+rtl"]))' $(GATE_CHECK_FILES) > $(BUILD)/gate_checks/files.f
	echo $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v >> $(BUILD)/gate_checks/files.f
	$(PYTHON) -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > $(BUILD)/gate_checks/runs.txt
	set -e; while read -r args; do \
	  name=$$(echo "$$args" | tr -d '+' | tr ' =' '_-'); \
	  $(call run_fourstate,$(BUILD)/gate_checks/files.f,$$args +period_ns=0.6776) > $(BUILD)/gate_checks/$$name.log 2>&1 || true; \
	  grep -q 'gate checks: 971 clock gates checked, 971 listed' $(BUILD)/gate_checks/$$name.log; \
	  tail -n 1 $(BUILD)/gate_checks/$$name.log | grep -qx 'BENCH PASS'; \
	  echo "$$name: BENCH PASS"; \
	done < $(BUILD)/gate_checks/runs.txt

# the landing checks
check:
	scripts/ci_checks.sh

# equivalence with the RTL, and scan shift through every chain, at both levels
.PHONY: equivalence equivalence-selftest scan-shift scan-shift-selftest

equivalence: nneq_tile-equivalence nneq-equivalence

equivalence-selftest: nneq_tile-equivalence-selftest nneq-equivalence-selftest

scan-shift: nneq_tile-scan-shift nneq-scan-shift

scan-shift-selftest: nneq_tile-scan-shift-selftest nneq-scan-shift-selftest

# SLVT share at both levels
.PHONY: vt-share vt-share-selftest

vt-share: nneq_tile-vt-share nneq-vt-share

vt-share-selftest: nneq_tile-vt-share-selftest nneq-vt-share-selftest

# cell area by class, unit and register bus at both levels
.PHONY: area-report area-report-selftest

area-report: nneq_tile-area-report nneq-area-report

area-report-selftest: nneq_tile-area-report-selftest nneq-area-report-selftest

# sign-off power by class, unit and register bus at all four levels
.PHONY: power-report power-report-selftest power-report-fixture

power-report: nneq_tile-power-report nneq-power-report nneq_tile_112g-power-report nneq_112g-power-report

power-report-selftest: nneq_tile-power-report-selftest nneq-power-report-selftest

power-report-fixture: nneq_tile-power-report-fixture nneq-power-report-fixture

# Source rules of the RTL, and a copy of rtl/ with a second module in one file that must fail
.PHONY: rtl-source-check rtl-source-check-selftest
RTL_SOURCE_SELFTEST := $(BUILD)/rtl_source_selftest

rtl-source-check:
	$(PYTHON) scripts/rtl_source_check.py rtl

rtl-source-check-selftest: rtl-source-check
	@rm -rf $(RTL_SOURCE_SELFTEST) && mkdir -p $(RTL_SOURCE_SELFTEST)
	cp rtl/* $(RTL_SOURCE_SELFTEST)/
	printf 'module nneq_copy_spare (input a, output y);\n  assign y = a;\nendmodule\n' >> $(RTL_SOURCE_SELFTEST)/nneq_copy.v
	@if $(PYTHON) scripts/rtl_source_check.py $(RTL_SOURCE_SELFTEST); then \
	  echo "the source check passed a file with two modules"; exit 1; \
	fi
	@echo "the source check failed on a file with two modules, as it must"

# The tile's RTL against that of release 1.1
.PHONY: rtl-equivalence rtl-equivalence-selftest

rtl-equivalence: nneq_tile-rtl-equivalence

rtl-equivalence-selftest: nneq_tile-rtl-equivalence-selftest

# Gating proofs (formal/): the tile's gated stage weight groups and the configuration FIFO's gated
# slots against release 1.3's registers, one PASS or FAIL line for each task. The self-test runs the
# tile's proof on a copy of rtl/ whose groups a bank write no longer marks stale, and the FIFO's on a
# copy whose slot 0 opens for the write of slot 1; each must fail with a counterexample.
# gating-proof-reference writes release 1.3's modules anew from the history (formal/make_reference.sh).
.PHONY: gating-proof gating-proof-selftest gating-proof-reference
GATING_PROOFS := tile_gating fifo_gating
GATING_SELFTEST := $(BUILD)/formal/selftest

gating-proof:
	formal/gating_proof.sh --work $(BUILD)/formal $(GATING_PROOFS)

gating-proof-selftest:
	@rm -rf $(GATING_SELFTEST) && mkdir -p $(GATING_SELFTEST)/no_write_rtl $(GATING_SELFTEST)/slot_rtl
	cp rtl/* $(GATING_SELFTEST)/no_write_rtl/
	sed -i -e 's/stale\[index\] <= bank_write\[group_tag\[index\]\];/stale[index] <= 1'\''b0;/' \
	  -e 's/end else if (bank_write\[held_tag\[index\]\]) begin/end else if (1'\''b0) begin/' \
	  $(GATING_SELFTEST)/no_write_rtl/nneq_tile_bank.v
	@test $$(diff rtl/nneq_tile_bank.v $(GATING_SELFTEST)/no_write_rtl/nneq_tile_bank.v | grep -c '^>') -eq 2 || \
	  { echo "the bank-written term was not removed"; exit 1; }
	cp rtl/* $(GATING_SELFTEST)/slot_rtl/
	sed -i 's/localparam \[1:0\] SLOT = index;/localparam [1:0] SLOT = index == 0 ? 2'\''d1 : index;/' \
	  $(GATING_SELFTEST)/slot_rtl/nneq_cdc_fifo.v
	@test $$(diff rtl/nneq_cdc_fifo.v $(GATING_SELFTEST)/slot_rtl/nneq_cdc_fifo.v | grep -c '^>') -eq 1 || \
	  { echo "the enable of slot 0 was not changed"; exit 1; }
	formal/gating_proof.sh --expect fail --rtl $(GATING_SELFTEST)/no_write_rtl --work $(GATING_SELFTEST)/no_write \
	  tile_gating
	formal/gating_proof.sh --expect fail --rtl $(GATING_SELFTEST)/slot_rtl --work $(GATING_SELFTEST)/slot fifo_gating
	@echo "the gating proofs failed on a group not marked stale by a write and on a slot opened by another's write, as they must"

gating-proof-reference:
	formal/make_reference.sh
	git diff --stat formal/reference

# Link monitor proof (formal/monitor_count.sby): no count of the monitor wraps in a window of up to
# 2^24 - 1 words. The self-test runs the counts on a copy of rtl/ whose low-margin totals keep 28
# bits. That total wraps only after some 15 million words, far past any base case, so the proof
# must fail in its induction step, on a total's assertion.
.PHONY: monitor-proof monitor-proof-selftest
MONITOR_SELFTEST := $(BUILD)/formal/monitor_selftest

monitor-proof:
	PROOF_TIMEOUT_S=300 formal/gating_proof.sh --work $(BUILD)/formal monitor_count

monitor-proof-selftest:
	@rm -rf $(MONITOR_SELFTEST) && mkdir -p $(MONITOR_SELFTEST)/narrow_rtl
	cp rtl/* $(MONITOR_SELFTEST)/narrow_rtl/
	sed -i 's/\(totals\[29 \* kind +: 29\] <= \)\(totals\[29 \* kind +: 29\] + {24'\''d0, half_sums\[5 \* kind +: 5\]}\);/\1(\2) \& {kind != 4, 28'\''hfffffff};/' \
	  $(MONITOR_SELFTEST)/narrow_rtl/nneq_monitor_half.v
	@test $$(diff rtl/nneq_monitor_half.v $(MONITOR_SELFTEST)/narrow_rtl/nneq_monitor_half.v | grep -c '^>') -eq 1 || \
	  { echo "the low-margin total was not narrowed"; exit 1; }
	PROOF_TIMEOUT_S=300 formal/gating_proof.sh --expect induction-fail --at 'totals[29 * kind +: 29]} ==' --task counts \
	  --rtl $(MONITOR_SELFTEST)/narrow_rtl --work $(MONITOR_SELFTEST)/narrow monitor_count
	@echo "the monitor proof failed on a low-margin total one bit narrower, as it must"

# utilization of the top's own regions
.PHONY: region-utilization region-utilization-selftest

region-utilization: nneq-region-utilization

region-utilization-selftest: nneq-region-utilization-selftest

# Whole sign-off: every level to GDS, a recorded sign-off run of each, then the own checks against
# signoff/pending (scripts/full_signoff.sh). SIGNOFF_BUILD, SIGNOFF and SIGNOFF_CHECKS can stand
# in for its steps, as the self-test does.
.PHONY: signoff signoff-selftest
PENDING ?= signoff/pending

signoff:
	SIGNOFF="$(SIGNOFF)" SIGNOFF_BUILD="$(SIGNOFF_BUILD)" SIGNOFF_CHECKS="$(SIGNOFF_CHECKS)" \
	  SIGNOFF_OUT="$(SIGNOFF_OUT)" PENDING=$(PENDING) BUILD=$(BUILD) scripts/full_signoff.sh

# make signoff on the built layout, with sign-off runs that only print a verdict and three quick
# own checks. It must end OPEN on the pending list as it is, and fail once the utilization row is
# taken out of the list or a level's verdict is FAIL.
SIGNOFF_SELFTEST := $(BUILD)/signoff_selftest
selftest_signoff = $(MAKE) --no-print-directory signoff SIGNOFF_BUILD=true SIGNOFF_CHECKS="flat_timing slvt_share top_utilization" \
  SIGNOFF=$(SIGNOFF_SELFTEST)/$(1) PENDING=$(2) SIGNOFF_OUT=$(SIGNOFF_SELFTEST)/$(3) > $(SIGNOFF_SELFTEST)/$(3).log 2>&1

signoff-selftest:
	@mkdir -p $(SIGNOFF_SELFTEST)
	@printf '#!/bin/sh\necho "SIGNOFF PASS $$2"\n' > $(SIGNOFF_SELFTEST)/pass
	@printf '#!/bin/sh\necho "SIGNOFF FAIL $$2"\nexit 1\n' > $(SIGNOFF_SELFTEST)/fail
	@chmod +x $(SIGNOFF_SELFTEST)/pass $(SIGNOFF_SELFTEST)/fail
	@grep -v '^top_utilization ' $(PENDING) > $(SIGNOFF_SELFTEST)/pending; [ $$? -le 1 ]
	@$(call selftest_signoff,pass,$(PENDING),listed) || { cat $(SIGNOFF_SELFTEST)/listed.log; exit 1; }
	@cat $(SIGNOFF_SELFTEST)/listed/summary.txt
	@grep -q '^OPEN  top_utilization' $(SIGNOFF_SELFTEST)/listed/summary.txt
	@if $(call selftest_signoff,pass,$(SIGNOFF_SELFTEST)/pending,unlisted); then \
	  echo "make signoff passed with the utilization miss left off the pending list"; exit 1; \
	fi
	@cat $(SIGNOFF_SELFTEST)/unlisted/summary.txt
	@grep -q '^FAIL  top_utilization' $(SIGNOFF_SELFTEST)/unlisted/summary.txt
	@if $(call selftest_signoff,fail,$(PENDING),failed); then \
	  echo "make signoff passed with a failing sign-off verdict"; exit 1; \
	fi
	@cat $(SIGNOFF_SELFTEST)/failed/summary.txt
	@grep -q '^FAIL  nneq_tile' $(SIGNOFF_SELFTEST)/failed/summary.txt
	@echo "make signoff failed on an unlisted miss and on a failing verdict, as it must"

else

# one level

OUT := $(BUILD)/$(LEVEL)
LOGS := $(OUT)/logs
REPORTS := $(OUT)/reports
VIEWS := $(OUT)/views

# A level of the 112G grade, named LEVEL_112g, runs the scripts of its base level under the
# grade's settings, which stand after the base level's and hold every difference between the grades.
GRADE_SUFFIX := $(if $(filter %_112g,$(LEVEL)),_112g)
FLOW_LEVEL := $(patsubst %$(GRADE_SUFFIX),%,$(LEVEL))
GRADE_SETTINGS := $(if $(GRADE_SUFFIX),flow/grade$(GRADE_SUFFIX).mk)
TILE_OUT := $(BUILD)/nneq_tile$(GRADE_SUFFIX)

-include flow/$(FLOW_LEVEL)/config.mk
ifneq ($(GRADE_SETTINGS),)
include $(GRADE_SETTINGS)
endif
export GRADE_SUFFIX
# compute clock period of the grade, for the checks that set their own clocks
CLK_PERIOD_PS ?= 677.6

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
export GDS_FILES := $(foreach vt,$(ASAP7_VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
export KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
export PLACE_SITE := asap7sc7p5t
export TAPCELL_MASTER := TAPCELL_ASAP7_75t_$(firstword $(ASAP7_VTS))
export RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules

# Fill comes in each threshold voltage, since a gap takes the implant of the cells beside it.
export FILL_CELLS := $(foreach vt,$(ASAP7_VTS),$(foreach cell,DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 \
  FILLER FILLERxp5,$(cell)_ASAP7_75t_$(vt)))
export PHYSICAL_CELLS := $(TAPCELL_MASTER) $(FILL_CELLS)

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
export FLOW_DIR := flow/$(FLOW_LEVEL)

# hard macros, none unless the level lists them
export MACRO_LEFS ?=
export BLOCK_LIBS_SS ?=
export BLOCK_LIBS_FF ?=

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

.PHONY: synth floorplan place clock resize route eco gds views picture routed-picture layout flat-timing check-floorplan \
  check-floorplan-selftest check-floorplan-break

# a level with layout scripts is built through its views, the others through synthesis
.DEFAULT_GOAL := $(if $(wildcard flow/$(FLOW_LEVEL)/place.tcl),layout,synth)

LAYOUT_STAGES ?= place clock $(if $(wildcard flow/$(FLOW_LEVEL)/route.tcl),route eco gds) views picture
layout: $(LAYOUT_STAGES)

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

# what every layout stage reads through the level's setup.tcl
setup_inputs := $(SDC_FUNC) flow/$(FLOW_LEVEL)/config.mk $(GRADE_SETTINGS) flow/$(FLOW_LEVEL)/setup.tcl \
  flow/common/setup.tcl tools/tools.mk $(LAYOUT_INPUTS)

# floorplan, with the scan swap

floorplan: $(OUT)/floorplan.odb

floorplan_inputs := $(OUT)/synth.v $(setup_inputs) flow/$(FLOW_LEVEL)/floorplan.tcl flow/common/scan_swap.tcl

$(OUT)/floorplan.md5: $(OUT)/synth.v FORCE
	$(call stamp,$(floorplan_inputs),$(LIB_FILES) $(SC_LEF))

$(OUT)/floorplan.odb: $(OUT)/floorplan.md5
	$(call timed,floorplan,NETLIST=$(OUT)/synth.v OUTPUT_DB=$@ $(call run_layout,flow/$(FLOW_LEVEL)/floorplan.tcl))

# placement, with the scan chains

place: $(OUT)/place.odb

place_inputs := $(OUT)/floorplan.odb $(setup_inputs) flow/$(FLOW_LEVEL)/place.tcl flow/common/scan_stitch.tcl \
  flow/common/place_repair.tcl flow/common/reports.tcl

$(OUT)/place.md5: $(OUT)/floorplan.odb FORCE
	$(call stamp,$(place_inputs),$(LIB_FILES))

$(OUT)/place.odb $(OUT)/place.def &: $(OUT)/place.md5
	$(call timed,place,INPUT_DB=$(OUT)/floorplan.odb OUTPUT_DB=$(OUT)/place.odb OUTPUT_DEF=$(OUT)/place.def \
	  $(call run_layout,flow/$(FLOW_LEVEL)/place.tcl))

# clock tree, with setup and hold repair at the slow and fast corners

clock: $(OUT)/clock.odb

clock_inputs := $(OUT)/place.odb $(setup_inputs) flow/$(FLOW_LEVEL)/clock.tcl flow/common/clock_repair.tcl \
  flow/common/reports.tcl

$(OUT)/clock.md5: $(OUT)/place.odb FORCE
	$(call stamp,$(clock_inputs),$(LIBS_SS) $(LIBS_FF))

$(OUT)/clock.odb $(OUT)/clock.def &: $(OUT)/clock.md5
	$(call timed,clock,INPUT_DB=$(OUT)/place.odb OUTPUT_DB=$(OUT)/clock.odb OUTPUT_DEF=$(OUT)/clock.def \
	  LIB_FILES_FAST="$(LIBS_FF)" $(call run_layout,flow/$(FLOW_LEVEL)/clock.tcl))

# size recovery on the global route

resize: $(OUT)/resize.odb

resize_inputs := $(OUT)/clock.odb $(setup_inputs) flow/$(FLOW_LEVEL)/resize.tcl flow/common/resize.tcl \
  flow/common/reports.tcl

$(OUT)/resize.md5: $(OUT)/clock.odb FORCE
	$(call stamp,$(resize_inputs),$(LIBS_SS) $(LIBS_FF))

$(OUT)/resize.odb $(OUT)/resize.def &: $(OUT)/resize.md5
	$(call timed,resize,INPUT_DB=$(OUT)/clock.odb OUTPUT_DB=$(OUT)/resize.odb OUTPUT_DEF=$(OUT)/resize.def \
	  CLOCK_TREE_BUILT=1 LIB_FILES_FAST="$(LIBS_FF)" $(call run_layout,flow/$(FLOW_LEVEL)/resize.tcl))

# routing with fill, keeping the global route's database too

route: $(OUT)/route.odb

route_inputs := $(OUT)/resize.odb $(setup_inputs) flow/$(FLOW_LEVEL)/route.tcl flow/common/route.tcl \
  flow/common/reports.tcl

$(OUT)/route.md5: $(OUT)/resize.odb FORCE
	$(call stamp,$(route_inputs),$(LIBS_SS) $(LIBS_FF) $(RCX_RULES) $(FILL_CELLS))

$(OUT)/route.odb $(OUT)/route.def $(OUT)/route.spef &: $(OUT)/route.md5
	$(call timed,route,INPUT_DB=$(OUT)/resize.odb GLOBAL_ROUTE_DB=$(OUT)/global_route.odb \
	  OUTPUT_DB=$(OUT)/route.odb OUTPUT_DEF=$(OUT)/route.def OUTPUT_SPEF=$(OUT)/route.spef \
	  CLOCK_TREE_BUILT=1 LIB_FILES_FAST="$(LIBS_FF)" $(call run_layout,flow/$(FLOW_LEVEL)/route.tcl))

# timing repair on the routed database, then the final database, netlist and parasitics

eco: $(OUT)/final.odb

eco_inputs := $(OUT)/route.odb $(setup_inputs) flow/$(FLOW_LEVEL)/eco.tcl flow/common/eco.tcl \
  flow/common/reports.tcl $(if $(VT_RECOVERY),flow/common/vt_recovery.tcl)

$(OUT)/eco.md5: $(OUT)/route.odb FORCE
	$(call stamp,$(eco_inputs),$(LIBS_SS) $(LIBS_FF) $(RCX_RULES) $(PHYSICAL_CELLS))

FINAL_FILES := $(foreach suffix,odb def v spef,$(OUT)/final.$(suffix))

$(FINAL_FILES) &: $(OUT)/eco.md5
	$(call timed,eco,INPUT_DB=$(OUT)/route.odb OUTPUT_DB=$(OUT)/final.odb OUTPUT_DEF=$(OUT)/final.def \
	  OUTPUT_NETLIST=$(OUT)/final.v OUTPUT_SPEF=$(OUT)/final.spef \
	  CLOCK_TREE_BUILT=1 LIB_FILES_FAST="$(LIBS_FF)" $(call run_layout,flow/$(FLOW_LEVEL)/eco.tcl))

# GDS: the final DEF with the kit's cell layouts, cells kept as instances

gds: $(OUT)/final.gds

$(OUT)/gds.md5: $(OUT)/final.def FORCE
	$(call stamp,$(OUT)/final.def flow/common/stream.py $(MACRO_GDS) $(MACRO_LEFS),$(GDS_FILES) $(KLAYOUT_TECH) $(SC_LEF))

$(OUT)/final.gds: $(OUT)/gds.md5
	$(call timed,gds,INPUT_DEF=$(OUT)/final.def OUTPUT_GDS=$@ $(KLAYOUT) -zz -r flow/common/stream.py)

# views for the level above: abstract LEF and one Liberty file per corner (slow, fast and the
# typical one that power and sign-off read), each written in a session with that corner alone,
# from the constraints without driving cells

VIEW_FILES := $(VIEWS)/$(DESIGN_NAME).lef $(foreach corner,ss ff tt,$(VIEWS)/$(DESIGN_NAME)_$(corner).lib)

views: $(VIEW_FILES)

VIEW_SOURCE ?= place
VIEW_SPEF ?=
view_clock := $(if $(filter-out floorplan place,$(VIEW_SOURCE)),CLOCK_TREE_BUILT=1)
view_spef := $(if $(VIEW_SPEF),VIEW_SPEF=$(OUT)/$(VIEW_SPEF))
views_inputs := $(OUT)/$(VIEW_SOURCE).odb $(addprefix $(OUT)/,$(VIEW_SPEF)) $(setup_inputs) \
  flow/common/views.tcl flow/common/abstract.tcl

$(OUT)/views.md5: $(OUT)/$(VIEW_SOURCE).odb FORCE
	$(call stamp,$(views_inputs),$(LIBS_SS) $(LIBS_FF) $(LIBS_TT))

$(VIEW_FILES) &: $(OUT)/views.md5
	@mkdir -p $(VIEWS)
	grep -v set_driving_cell $(SDC_FUNC) > $(VIEWS)/$(DESIGN_NAME).sdc
	$(call timed,views_ss,INPUT_DB=$(OUT)/$(VIEW_SOURCE).odb SDC_FILE=$(VIEWS)/$(DESIGN_NAME).sdc \
	  $(view_clock) $(view_spef) VIEW_CORNER=ss VIEW_LEF=$(VIEWS)/$(DESIGN_NAME).lef \
	  VIEW_LIB=$(VIEWS)/$(DESIGN_NAME)_ss.lib $(call run_layout,flow/common/views.tcl))
	$(call timed,views_ff,INPUT_DB=$(OUT)/$(VIEW_SOURCE).odb SDC_FILE=$(VIEWS)/$(DESIGN_NAME).sdc \
	  $(view_clock) $(view_spef) LIB_FILES="$(LIBS_FF)" VIEW_CORNER=ff \
	  VIEW_LIB=$(VIEWS)/$(DESIGN_NAME)_ff.lib $(call run_layout,flow/common/views.tcl))
	$(call timed,views_tt,INPUT_DB=$(OUT)/$(VIEW_SOURCE).odb SDC_FILE=$(VIEWS)/$(DESIGN_NAME).sdc \
	  $(view_clock) $(view_spef) LIB_FILES="$(LIBS_TT)" VIEW_CORNER=tt \
	  VIEW_LIB=$(VIEWS)/$(DESIGN_NAME)_tt.lib $(call run_layout,flow/common/views.tcl))

# picture of the placed level

PICTURE := $(OUT)/$(DESIGN_NAME)_place.png

picture: $(PICTURE)

$(OUT)/picture.md5: $(OUT)/place.def FORCE
	$(call stamp,$(OUT)/place.def flow/$(FLOW_LEVEL)/config.mk flow/common/picture.tcl tools/tools.mk,$(SC_LEF))

$(PICTURE): $(OUT)/picture.md5
	$(call timed,picture,INPUT_DEF=$(OUT)/place.def PICTURE=$@ $(call run_openroad,flow/common/picture.tcl))

# picture of the routed level, from its final DEF
ROUTED_PICTURE := $(OUT)/$(DESIGN_NAME)_routed.png

routed-picture: $(OUT)/final.def
	$(call timed,routed_picture,INPUT_DEF=$(OUT)/final.def PICTURE=$(ROUTED_PICTURE) $(call run_openroad,flow/common/picture.tcl))

# Flat timing of the level and the tiles in it, from each level's final netlist and parasitics.
# A missing file stops it, so it runs from whatever the last flow left.

flat-timing:
	@mkdir -p $(REPORTS)
	FLAT_BUILD=$(BUILD) FLAT_TOP=$(DESIGN_NAME) FLAT_REPORT=$(REPORTS)/flat_timing.rpt \
	  LIB_FILES="$(LIBS_SS)" LIB_FILES_FAST="$(LIBS_FF)" $(call run_layout,scripts/flat_timing.tcl)

# Power of a layout stage at TT on the activity of the level's last sign-off, to judge a layout
# change before the next sign-off: $(REPORTS)/power_STAGE.tsv in the sign-off's columns.
.PHONY: flow-power
POWER_STAGE ?= final
POWER_ACTIVITY ?= $(BUILD)/signoff/$(LEVEL)/activity/activity.tcl
power_spef = $(if $(filter final,$(POWER_STAGE)),$(OUT)/final.spef,$(if $(filter route,$(POWER_STAGE)),$(OUT)/route.spef))

flow-power:
	@mkdir -p $(REPORTS)
	POWER_DEF=$(OUT)/$(POWER_STAGE).def POWER_SPEF="$(power_spef)" POWER_ACTIVITY=$(POWER_ACTIVITY) \
	  POWER_TABLE=$(REPORTS)/power_$(POWER_STAGE).tsv LIB_FILES_TT="$(LIBS_TT)" \
	  BLOCK_LIBS_TT="$(if $(TILE_VIEWS),$(TILE_VIEWS)/nneq_tile_tt.lib)" \
	  $(call run_openroad,scripts/flow_power.tcl) > $(REPORTS)/power_$(POWER_STAGE).log 2>&1 \
	  || { tail -n 20 $(REPORTS)/power_$(POWER_STAGE).log; exit 1; }
	@grep -A12 -i "^Group" $(REPORTS)/power_$(POWER_STAGE).log | head -n 14

# Decision-state loop into every tile, one corner a session, and once more with both corners in one
# session to compare. The document is written from the reports.

.PHONY: loop-report
LOOP := $(BUILD)/loop$(GRADE_SUFFIX)
LOOP_DOC ?= runs/decision_loop$(GRADE_SUFFIX).rst
LOOP_TARGET := loop-report$(if $(GRADE_SUFFIX),-112g)

# $(call loop_session,CORNERS,NAME)
loop_session = echo "loop: $(1)"; LOOP_BUILD=$(BUILD) LOOP_CORNERS="$(1)" LOOP_REPORT=$(LOOP)/$(2).rpt \
  LIB_FILES_SS="$(LIBS_SS)" LIB_FILES_FF="$(LIBS_FF)" $(call run_layout,scripts/decision_loop.tcl) \
  > $(LOOP)/$(2).log 2>&1 || { tail -n 20 $(LOOP)/$(2).log; exit 1; }

loop-report:
	@test "$(FLOW_LEVEL)" = nneq || { echo "the decision-state loop is timed at the top"; exit 1; }
	@mkdir -p $(LOOP)
	@$(call loop_session,ss,ss)
	@$(call loop_session,ff,ff)
	@$(call loop_session,ss ff,ss_ff)
	$(PYTHON) scripts/loop_report.py --ss $(LOOP)/ss.rpt --ff $(LOOP)/ff.rpt --combined $(LOOP)/ss_ff.rpt \
	  --def $(OUT)/final.def --tile-lef $(TILE_OUT)/views/nneq_tile.lef --target "make $(LOOP_TARGET)" \
  --period $(CLK_PERIOD_PS) --sdc $(SDC_FUNC) --include decision_loop_clock.rst \
	  --out $(LOOP_DOC)

# Views for chip integration, from the final databases of both levels: the merged GDS, the
# abstract, a timing model for each corner, netlists, parasitics for each corner and the constraints
# of both modes. Like flat-timing, it takes what the flow left and never starts it.

.PHONY: handoff handoff-check handoff-check-selftest handoff-derate
HANDOFF := $(BUILD)/handoff$(GRADE_SUFFIX)
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_CORNERS := ss tt ff
HANDOFF_LIBS_ss = $(LIBS_SS)
HANDOFF_LIBS_tt = $(LIBS_TT)
HANDOFF_LIBS_ff = $(LIBS_FF)

# $(call handoff_model,CORNER): timing model of the routed top, in a session of its own
handoff_model = echo "handoff: timing model at $(1)"; \
  LIB_FILES="$(HANDOFF_LIBS_$(1))" BLOCK_LIBS=$(TILE_VIEWS)/nneq_tile_$(1).lib HANDOFF_DB=$(OUT)/final.odb \
  HANDOFF_SPEF=$(OUT)/final.spef SDC_FILE=$(HANDOFF_WORK)/$(DESIGN_NAME)_views.sdc VIEW_CORNER=$(1) \
  VIEW_LIB=$(HANDOFF)/$(DESIGN_NAME)_$(1).lib $(call run_layout,scripts/handoff_views.tcl) \
  > $(HANDOFF_WORK)/model_$(1).log 2>&1 || { tail -n 20 $(HANDOFF_WORK)/model_$(1).log; exit 1; }

# $(call handoff_sdc,MODE): the mode's constraints with the port budgets resolved at SS, which
# need no procedure of the sign-off installation
handoff_sdc = echo "handoff: $(1) constraints resolved at ss"; \
  LIB_FILES="$(LIBS_SS)" BLOCK_LIBS=$(TILE_VIEWS)/nneq_tile_ss.lib HANDOFF_DB=$(OUT)/final.odb \
  HANDOFF_SPEF=$(OUT)/final.spef SDC_FILE=sdc/$(LEVEL)_$(1).sdc \
  OUTPUT_SDC=$(HANDOFF)/$(DESIGN_NAME)_$(1)_resolved_ss.sdc $(call run_layout,scripts/handoff_sdc.tcl) \
  > $(HANDOFF_WORK)/sdc_$(1).log 2>&1 || { tail -n 20 $(HANDOFF_WORK)/sdc_$(1).log; exit 1; }

handoff:
	@test "$(FLOW_LEVEL)" = nneq || { echo "the views are handed off at the top"; exit 1; }
	@rm -rf $(HANDOFF) && mkdir -p $(HANDOFF_WORK)
	cp $(OUT)/final.gds $(HANDOFF)/$(DESIGN_NAME).gds
	cp $(OUT)/final.v $(HANDOFF)/$(DESIGN_NAME).v
	cp $(TILE_OUT)/final.v $(HANDOFF)/nneq_tile.v
	$(foreach corner,$(HANDOFF_CORNERS),cp $(OUT)/final.spef $(HANDOFF)/$(DESIGN_NAME)_$(corner).spef && \
	  cp $(TILE_OUT)/final.spef $(HANDOFF)/nneq_tile_$(corner).spef &&) true
	$(foreach mode,func shift,cp sdc/$(LEVEL)_$(mode).sdc $(HANDOFF)/$(DESIGN_NAME)_$(mode).sdc &&) true
	@echo "handoff: abstract"
	@HANDOFF_DB=$(OUT)/final.odb VIEW_LEF=$(HANDOFF)/$(DESIGN_NAME).lef $(call run_layout,scripts/handoff_abstract.tcl) \
	  > $(HANDOFF_WORK)/abstract.log 2>&1 || { tail -n 20 $(HANDOFF_WORK)/abstract.log; exit 1; }
	grep -v set_driving_cell $(SDC_FUNC) > $(HANDOFF_WORK)/$(DESIGN_NAME)_views.sdc
	@$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_model,$(corner));)
	@$(foreach mode,func shift,$(call handoff_sdc,$(mode));)
	cd $(HANDOFF) && sha256sum *.* > SHA256SUMS

# Each view against its source: copies by checksum, the abstract and the GDS against the final DEF,
# and each timing model against flat timing of both levels at its corner, from the clock pin.

HANDOFF_CHECK := $(HANDOFF)/check
HANDOFF_PORTS := smp_data[0] clk smp_data[215] clk smp_valid clk fec_llr[0] clk fec_llr[431] clk \
  fec_valid clk cfg_in_tdata[0] fab_clk cfg_out_tdata[0] fab_clk
HANDOFF_TOLERANCE_PS ?= 2
HANDOFF_MODEL_DERATE := 1

# $(call handoff_timing,SOURCE,CORNER,TABLE,MODEL)
handoff_timing = echo "handoff: $(1) timing at $(2)"; \
  HANDOFF_BUILD=$(BUILD) HANDOFF_SOURCE=$(1) HANDOFF_MODEL_DERATE=$(HANDOFF_MODEL_DERATE) HANDOFF_PERIOD=$(CLK_PERIOD_PS) \
  LIB_FILES="$(HANDOFF_LIBS_$(2))" HANDOFF_LIB=$(4) \
  HANDOFF_WRAPPER=$(HANDOFF_CHECK)/wrapper.v HANDOFF_PORTS="$(HANDOFF_PORTS)" HANDOFF_TABLE=$(3) \
  $(call run_layout,scripts/handoff_timing.tcl) > $(3:.tsv=.log) 2>&1 || { tail -n 20 $(3:.tsv=.log); exit 1; }

# $(call handoff_step,NAME,ARGUMENTS): one check into its own file, shown and kept
handoff_step = $(PYTHON) scripts/check_handoff.py $(2) > $(HANDOFF_CHECK)/$(1).txt; \
  status=$$?; cat $(HANDOFF_CHECK)/$(1).txt; exit $$status

handoff-check:
	@test -f $(HANDOFF)/SHA256SUMS || { echo "no views in $(HANDOFF): make handoff first"; exit 1; }
	@rm -rf $(HANDOFF_CHECK) && mkdir -p $(HANDOFF_CHECK)
	@$(call handoff_step,copies,copies $(HANDOFF)/$(DESIGN_NAME).gds=$(OUT)/final.gds \
	  $(HANDOFF)/$(DESIGN_NAME).v=$(OUT)/final.v $(HANDOFF)/nneq_tile.v=$(TILE_OUT)/final.v \
	  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(DESIGN_NAME)_$(corner).spef=$(OUT)/final.spef \
	    $(HANDOFF)/nneq_tile_$(corner).spef=$(TILE_OUT)/final.spef) \
	  $(foreach mode,func shift,$(HANDOFF)/$(DESIGN_NAME)_$(mode).sdc=sdc/$(LEVEL)_$(mode).sdc))
	@$(call handoff_step,lef,lef --lef $(HANDOFF)/$(DESIGN_NAME).lef --def $(OUT)/final.def --tech-lef $(TECH_LEF) \
	  --reserved-layer $(RESERVED_TRACK_LAYER) --reserved-step $(RESERVED_TRACK_STEP) --top-layer $(PDN_PIN_LAYER))
	@$(call handoff_step,gds,gds --gds $(HANDOFF)/$(DESIGN_NAME).gds --def $(OUT)/final.def --top $(DESIGN_NAME) \
	  --macro nneq_tile fakeram7_128x64)
	@$(call handoff_step,wrapper,wrapper --netlist $(HANDOFF)/$(DESIGN_NAME).v --top $(DESIGN_NAME) \
	  --out $(HANDOFF_CHECK)/wrapper.v)
	@$(foreach corner,$(HANDOFF_CORNERS), \
	  $(call handoff_timing,flat,$(corner),$(HANDOFF_CHECK)/flat_$(corner).tsv,) && \
	  $(call handoff_timing,model,$(corner),$(HANDOFF_CHECK)/model_$(corner).tsv,$(HANDOFF)/$(DESIGN_NAME)_$(corner).lib) && \
	  ( $(call handoff_step,lib_$(corner),timing --flat $(HANDOFF_CHECK)/flat_$(corner).tsv \
	    --model $(HANDOFF_CHECK)/model_$(corner).tsv --corner $(corner) --tolerance $(HANDOFF_TOLERANCE_PS)) ) &&) true
	@cat $(HANDOFF_CHECK)/*.txt | grep '^PASS\|^FAIL' > $(HANDOFF)/check.txt
	@echo "handoff: $$(grep -c '^PASS' $(HANDOFF)/check.txt) passed, $$(grep -c '^FAIL' $(HANDOFF)/check.txt) failed"

# The same checks on an abstract with a pin moved and an obstruction on a reserved track, on a
# timing model with a sample input 50 ps late, and on a netlist against the wrong source, which must
# all fail.
HANDOFF_BAD := $(HANDOFF)/selftest

handoff-check-selftest: handoff-check
	@mkdir -p $(HANDOFF_BAD)
	$(PYTHON) scripts/check_handoff.py break-lef --lef $(HANDOFF)/$(DESIGN_NAME).lef --out $(HANDOFF_BAD)/bad.lef \
	  --pin 'smp_data[0]' --shift 0.128 --reserved-layer $(RESERVED_TRACK_LAYER) --obs '0.000 10.000 0.032 20.000'
	@if $(PYTHON) scripts/check_handoff.py lef --lef $(HANDOFF_BAD)/bad.lef --def $(OUT)/final.def \
	    --tech-lef $(TECH_LEF) --reserved-layer $(RESERVED_TRACK_LAYER) --reserved-step $(RESERVED_TRACK_STEP) \
	    --top-layer $(PDN_PIN_LAYER) > $(HANDOFF_BAD)/lef.txt; then \
	  echo "the abstract check passed a moved pin"; exit 1; fi
	@grep '^FAIL' $(HANDOFF_BAD)/lef.txt
	@grep -q '^FAIL lef/pins' $(HANDOFF_BAD)/lef.txt && grep -q '^FAIL lef/reserved_tracks' $(HANDOFF_BAD)/lef.txt || \
	  { echo "the abstract check failed, but not on both faults"; exit 1; }
	$(PYTHON) scripts/check_handoff.py break-lib --lib $(HANDOFF)/$(DESIGN_NAME)_ss.lib --out $(HANDOFF_BAD)/bad_ss.lib \
	  --pin 'smp_data[0]' --add 50
	@$(call handoff_timing,model,ss,$(HANDOFF_BAD)/model_ss.tsv,$(HANDOFF_BAD)/bad_ss.lib)
	@if $(PYTHON) scripts/check_handoff.py timing --flat $(HANDOFF_CHECK)/flat_ss.tsv --model $(HANDOFF_BAD)/model_ss.tsv \
	    --corner ss --tolerance $(HANDOFF_TOLERANCE_PS) > $(HANDOFF_BAD)/lib.txt; then \
	  echo "the model check passed a late sample input"; exit 1; fi
	@grep '^FAIL' $(HANDOFF_BAD)/lib.txt
	@if $(PYTHON) scripts/check_handoff.py copies $(HANDOFF)/$(DESIGN_NAME).v=$(TILE_OUT)/final.v \
	    > $(HANDOFF_BAD)/copies.txt; then \
	  echo "the copy check passed the top's netlist as the tile's"; exit 1; fi
	@grep '^FAIL' $(HANDOFF_BAD)/copies.txt
	@echo "the view checks failed on a bad abstract, a bad model and a wrong copy, as they must"

# Each model timed once more without the derate, set beside the flat and derated tables that
# handoff-check left. Flat timing keeps sign-off's derate.
HANDOFF_DERATE := $(HANDOFF)/derate
HANDOFF_DERATE_DOC ?= runs/handoff_derate$(GRADE_SUFFIX).txt
HANDOFF_LAYOUT ?= the layout in $(BUILD)

handoff-derate: HANDOFF_MODEL_DERATE := 0
handoff-derate:
	@test -f $(HANDOFF_CHECK)/wrapper.v || { echo "no model checks in $(HANDOFF_CHECK): make handoff-check first"; exit 1; }
	@rm -rf $(HANDOFF_DERATE) && mkdir -p $(HANDOFF_DERATE)
	@$(foreach corner,$(HANDOFF_CORNERS), \
	  $(call handoff_timing,model,$(corner),$(HANDOFF_DERATE)/model_$(corner).tsv,$(HANDOFF)/$(DESIGN_NAME)_$(corner).lib) &&) true
	@$(PYTHON) scripts/handoff_derate.py --layout "$(HANDOFF_LAYOUT)" --check $(HANDOFF_CHECK) --derate $(HANDOFF_DERATE) \
	  --corners $(HANDOFF_CORNERS) --ports $(HANDOFF_PORTS) > $(HANDOFF_DERATE)/table.txt
	cp $(HANDOFF_DERATE)/table.txt $(HANDOFF_DERATE_DOC)
	@cat $(HANDOFF_DERATE_DOC)


# floorplan targets of the placed level, and the same check on a bad input, which must fail

check-floorplan: $(OUT)/place.def
	CHECK_LEVEL=$(FLOW_LEVEL) CHECK_DEF=$(OUT)/place.def $(call run_openroad,scripts/check_floorplan.tcl)

BAD_DEF := $(BUILD)/flow/$(LEVEL)_pin_on_south_edge.def

check-floorplan-selftest: $(OUT)/place.def
	@mkdir -p $(BUILD)/flow
	INPUT_DEF=$(OUT)/place.def OUTPUT_DEF=$(BAD_DEF) $(call run_openroad,scripts/move_pin_south.tcl)
	@if CHECK_LEVEL=$(FLOW_LEVEL) CHECK_DEF=$(BAD_DEF) $(call run_openroad,scripts/check_floorplan.tcl) \
	    > $(BAD_DEF:.def=.log) 2>&1; then \
	  echo "check_floorplan passed $(BAD_DEF), which has a pin on the south edge"; exit 1; \
	else \
	  grep '^FAIL' $(BAD_DEF:.def=.log); \
	  echo "check_floorplan failed on $(BAD_DEF), as it must"; \
	fi

# The top's check on a copy that it breaks itself, with a sample pin on the north edge and a wire
# on a reserved M7 track, which must fail on both.
BROKEN_LOG := $(BUILD)/flow/$(LEVEL)_broken.log

check-floorplan-break: $(OUT)/place.def
	@mkdir -p $(BUILD)/flow
	@if CHECK_BREAK=1 CHECK_LEVEL=$(FLOW_LEVEL) CHECK_DEF=$(OUT)/place.def \
	    $(call run_openroad,scripts/check_floorplan.tcl) > $(BROKEN_LOG) 2>&1; then \
	  echo "check_floorplan passed a broken copy of $(OUT)/place.def"; exit 1; \
	fi
	@grep '^FAIL' $(BROKEN_LOG)
	@grep -q '^FAIL pins/edge' $(BROKEN_LOG) && grep -q '^FAIL routing/reserved_tracks' $(BROKEN_LOG) || \
	  { echo "check_floorplan failed on the broken copy, but not on both faults"; exit 1; }
	@echo "check_floorplan failed on a broken copy of $(OUT)/place.def, as it must"


# Last netlist of the level, copied so that a layout run beside the checks cannot change it. A level
# whose views come from its final database is checked from final.v, which the level above takes.
# Any other follows the newest of its stages, through a netlist written from that stage's database.
# These targets use what the flow left and never start it.
CHECK_THREADS ?= 4
STAGE_FILES := $(wildcard $(OUT)/final.v $(OUT)/route.odb $(OUT)/clock.odb $(OUT)/place.odb)
LAST_STAGE := $(if $(filter final,$(VIEW_SOURCE)),final,$(if $(STAGE_FILES),$(basename $(notdir \
  $(firstword $(shell ls -t $(STAGE_FILES)))))))

# $(call last_netlist,COPY)
define last_netlist
@test -n "$(LAST_STAGE)" || { echo "$(LEVEL): no netlist or layout database in $(OUT)"; exit 1; }
@mkdir -p $(dir $(1))
@echo "$(LEVEL): last netlist from the $(LAST_STAGE) stage"
$(if $(filter final,$(LAST_STAGE)),cp $(OUT)/final.v $(1),INPUT_DB=$(OUT)/$(LAST_STAGE).odb OUTPUT_NETLIST=$(1) \
  THREADS=$(CHECK_THREADS) $(call run_layout,scripts/write_netlist.tcl) > $(1:.v=.log) 2>&1)
endef

DESIGN_CLOCKS := $(shell $(PYTHON) -c 'import json, sys; \
  print(" ".join(clock["port"] for clock in json.load(open(sys.argv[1]))["clocks"]))' $(DESIGN_JSON))
DESIGN_MACROS := $(call json_list,macros)

# equivalence of the last netlist with the RTL, scan held off and scan outputs left out

.PHONY: equivalence equivalence-selftest rtl-equivalence rtl-equivalence-selftest scan-shift scan-shift-selftest

EQ := $(BUILD)/eq/$(LEVEL)
EQ_SELFTEST := $(BUILD)/eq/$(LEVEL)_selftest

# $(call eq_inputs,FOLDER): reference, netlist copy and job, in the layout the check needs
define eq_inputs
$(call last_netlist,$(1)/last.v)
@mkdir -p $(1)/in
$(call run_reference,$(DESIGN_NAME),$(LIBS_SS),$(SYNTH_BLACKBOXES),$(RTL_INCLUDES),scan_out,$(RTL_FILES),$(1)/in/ref.v) \
  > $(1)/reference.log 2>&1 || { tail -n 20 $(1)/reference.log; exit 1; }
$(PYTHON) scripts/netlist_edit.py $(1)/last.v $(1)/in/net.v --module $(DESIGN_NAME) --remove-port scan_out
$(call equivalence_job,$(1)/job.yaml,$(DESIGN_NAME),$(LIBS_SS),$(DESIGN_CLOCKS),scan_en=0)
endef

equivalence:
	$(call eq_inputs,$(EQ))
	@start=$$(date +%s); $(call run_equivalence,$(EQ)); status=$$?; \
	  echo "$(LEVEL): equivalence $$(( $$(date +%s) - start )) s, exit $$status"; exit $$status

# The same check on a copy with one XOR gate made an XNOR, which must come out not equivalent.
equivalence-selftest:
	$(call eq_inputs,$(EQ_SELFTEST))
	$(PYTHON) scripts/netlist_edit.py $(EQ_SELFTEST)/in/net.v $(EQ_SELFTEST)/in/net.v --swap XOR2 XNOR2
	@$(call run_equivalence,$(EQ_SELFTEST)); status=$$?; \
	  if [ $$status -eq 1 ]; then \
	    echo "$(LEVEL): the equivalence check failed on a changed gate, as it must"; \
	  else \
	    echo "$(LEVEL): the equivalence check ended with $$status on a changed gate, not 1"; exit 1; \
	  fi

# RTL against RTL: the level's RTL of release 1.1, as the reference, against that of release 1.3
# lowered to gates by Yosys without optimization. Registers are matched by function, since the two
# sources name them apart. The lowered copy takes every x of the RTL as 0, because the equivalence
# tool reads no x in the design under test; the reference keeps its x free.
# Release 1.4's gated stage weights hold a bank tag and a stale bit that no register of release 1.1
# matches, and equal release 1.3's registers only in reachable states. On this checkout's RTL the
# tool ends with no answer (exit 2 after 444 s), so the chain to this checkout goes on from release
# 1.3 in make gating-proof, which proves those states by induction.
RTL_BASE ?= d40cc6a
RTL_CHAIN ?= 16bff97
RTL_EQ := $(BUILD)/eq/$(LEVEL)_rtl
RTL_EQ_SELFTEST := $(BUILD)/eq/$(LEVEL)_rtl_selftest
YOSYS ?= yosys
RTL_CELL_LIBS := $(filter %.lib,$(LIBS_SS))

# $(call rtl_eq_inputs,FOLDER,RTL_FOLDER)
define rtl_eq_inputs
@rm -rf $(1) && mkdir -p $(1)/base $(1)/in
git archive $(RTL_BASE) rtl $(DESIGN_JSON) | tar -x -C $(1)/base
cd $(1)/base && $(call run_reference,$(DESIGN_NAME),$(LIBS_SS),$(SYNTH_BLACKBOXES),$(RTL_INCLUDES),,\
  $$($(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))'),$(abspath $(1))/in/ref.v) \
  > ../reference.log 2>&1 || { tail -n 20 ../reference.log; exit 1; }
$(YOSYS) -q -l $(1)/lower.log -p "read_liberty -lib $(RTL_CELL_LIBS); \
  read_slang -I $(2) $(patsubst rtl/%,$(2)/%,$(RTL_FILES)) --top $(DESIGN_NAME); hierarchy -top $(DESIGN_NAME); \
  proc; flatten; techmap; setundef -zero; opt_clean; write_verilog -noattr -noexpr $(1)/in/net.v"
$(call rtl_equivalence_job,$(1)/job.yaml,$(DESIGN_NAME),$(LIBS_SS),$(DESIGN_CLOCKS),scan_en=0)
endef

# $(call rtl_chain,FOLDER): the RTL of release 1.3 in FOLDER
define rtl_chain
@rm -rf $(1) && mkdir -p $(1)
git archive $(RTL_CHAIN) rtl | tar -x -C $(1) --strip-components 1
endef

rtl-equivalence:
	$(call rtl_chain,$(RTL_EQ)_chain)
	$(call rtl_eq_inputs,$(RTL_EQ),$(RTL_EQ)_chain)
	@start=$$(date +%s); $(call run_equivalence,$(RTL_EQ)); status=$$?; \
	  echo "$(LEVEL): RTL of release $(RTL_CHAIN) against release $(RTL_BASE) $$(( $$(date +%s) - start )) s, exit $$status"; \
	  exit $$status

# The same check on a copy of that RTL with one sum of the carry-save tree inverted, which must come
# out not equivalent.
rtl-equivalence-selftest:
	$(call rtl_chain,$(RTL_EQ_SELFTEST)_rtl)
	cp $(RTL_EQ_SELFTEST)_rtl/nneq_dadda_tree.v $(RTL_EQ_SELFTEST)_sum.v
	sed -i '0,/assign sums\[adder\] = bits/s//assign sums[adder] = ~bits/' $(RTL_EQ_SELFTEST)_rtl/nneq_dadda_tree.v
	@! cmp -s $(RTL_EQ_SELFTEST)_sum.v $(RTL_EQ_SELFTEST)_rtl/nneq_dadda_tree.v || { echo "no sum was changed"; exit 1; }
	$(call rtl_eq_inputs,$(RTL_EQ_SELFTEST),$(RTL_EQ_SELFTEST)_rtl)
	@$(call run_equivalence,$(RTL_EQ_SELFTEST)); status=$$?; \
	  if [ $$status -eq 1 ]; then \
	    echo "$(LEVEL): the RTL check failed on a changed sum, as it must"; \
	  else \
	    echo "$(LEVEL): the RTL check ended with $$status on a changed sum, not 1"; exit 1; \
	  fi

# scan shift: a pattern through every chain of the last netlist, with the blocks as their final
# netlists and the kit's cell models, scan_en high and every clock at 10 ns

SCAN := $(BUILD)/scan/$(LEVEL)
SCAN_BLOCKS := $(foreach macro,$(DESIGN_MACROS),$(if $(wildcard flow/$(macro)/config.mk),$(macro)))
SCAN_MACRO_MODELS := $(foreach macro,$(DESIGN_MACROS),$(wildcard model/$(macro).v))
SCAN_NETLISTS := $(SCAN)/$(DESIGN_NAME).v $(foreach block,$(SCAN_BLOCKS),$(SCAN)/$(block).v)
CELL_MODELS := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)

# $(call scan_files,NETLIST): file list of one run
scan_files = $(CELL_MODELS) $(abspath $(SCAN_MACRO_MODELS)) \
  $(foreach block,$(SCAN_BLOCKS),$(abspath $(SCAN)/sim/$(block).v)) $(abspath $(1)) \
  $(abspath $(SCAN)/scan_shift_tb.sv)

scan-shift:
	$(call last_netlist,$(SCAN)/$(DESIGN_NAME).v)
	@mkdir -p $(SCAN)/sim
	$(foreach block,$(SCAN_BLOCKS),cp $(BUILD)/$(block)$(GRADE_SUFFIX)/final.v $(SCAN)/$(block).v;)
	$(PYTHON) scripts/scan_shift.py chains $(SCAN_NETLISTS) --top $(DESIGN_NAME) --out $(SCAN)/chains.tsv
	$(PYTHON) scripts/scan_shift.py bench $(SCAN)/$(DESIGN_NAME).v --top $(DESIGN_NAME) --chains $(SCAN)/chains.tsv \
	  --clocks $(DESIGN_CLOCKS) --period-ns 10 --out $(SCAN)/scan_shift_tb.sv
	$(foreach netlist,$(SCAN_NETLISTS),$(PYTHON) scripts/scan_shift.py rename $(netlist) $(SCAN)/sim/$(notdir $(netlist));)
	@printf '%s\n' $(call scan_files,$(SCAN)/sim/$(DESIGN_NAME).v) > $(SCAN)/files.f
	@start=$$(date +%s); $(call run_netlist_sim,$(SCAN)/files.f,scan_shift_tb) > $(SCAN)/scan_shift.log 2>&1; \
	  status=$$?; grep '^chain\|SCAN SHIFT\|ERROR' $(SCAN)/scan_shift.log; \
	  echo "$(LEVEL): scan shift $$(( $$(date +%s) - start )) s, exit $$status"; \
	  [ $$status -eq 0 ] && grep -qx 'SCAN SHIFT PASS' $(SCAN)/scan_shift.log

# The same bench on a copy whose first chain is cut before its last flop, which must fail.
scan-shift-selftest: scan-shift
	$(PYTHON) scripts/scan_shift.py cut $(SCAN)/sim/$(DESIGN_NAME).v $(SCAN)/sim/$(DESIGN_NAME)_cut.v \
	  --chains $(SCAN)/chains.tsv --chain 0
	@printf '%s\n' $(call scan_files,$(SCAN)/sim/$(DESIGN_NAME)_cut.v) > $(SCAN)/files_cut.f
	@if $(call run_netlist_sim,$(SCAN)/files_cut.f,scan_shift_tb) > $(SCAN)/scan_shift_cut.log 2>&1; then \
	  echo "$(LEVEL): the scan shift passed with a cut chain"; exit 1; \
	fi
	@grep '^chain\|SCAN SHIFT' $(SCAN)/scan_shift_cut.log
	@grep -q 'SCAN SHIFT FAIL' $(SCAN)/scan_shift_cut.log || \
	  { echo "$(LEVEL): the scan shift did not run on the cut chain"; tail -n 20 $(SCAN)/scan_shift_cut.log; exit 1; }
	@echo "$(LEVEL): the scan shift failed on a cut chain, as it must"

# SLVT share of the final netlist, and the same check on two broken copies: one cell in three
# renamed to SLVT (33%), and the first cell's header line removed. Each must fail on its fault.
.PHONY: vt-share vt-share-selftest

vt-share:
	$(PYTHON) scripts/vt_share.py $(OUT)/final.v \
	  $(foreach block,$(HARDENED_BLOCKS),--block $(block)=$(BUILD)/$(block)$(GRADE_SUFFIX)/final.v)

SLVT_COPY := $(BUILD)/flow/$(LEVEL)_slvt.v
CUT_COPY := $(BUILD)/flow/$(LEVEL)_cut.v

vt-share-selftest:
	@mkdir -p $(BUILD)/flow
	awk '/^ *[A-Za-z0-9_]+_ASAP7_75t_[LR] / && ++count % 3 == 0 { sub(/_ASAP7_75t_[LR] /, "_ASAP7_75t_SL ") } 1' \
	  $(OUT)/final.v > $(SLVT_COPY)
	sed '0,/^ *[A-Za-z0-9_]*_ASAP7_75t_[LR] /{//d}' $(OUT)/final.v > $(CUT_COPY)
	@for copy in $(SLVT_COPY):slvt_share $(CUT_COPY):netlist; do \
	  netlist=$${copy%:*}; fault=$${copy##*:}; \
	  if $(PYTHON) scripts/vt_share.py $$netlist > $${netlist%.v}.log; then \
	    cat $${netlist%.v}.log; echo "vt_share passed $$netlist"; exit 1; \
	  fi; \
	  grep '^FAIL' $${netlist%.v}.log | head -n 3; \
	  grep -q "^FAIL $$fault" $${netlist%.v}.log || { echo "vt_share failed on $$netlist, but not on $$fault"; exit 1; }; \
	  echo "vt_share failed on $$netlist, as it must"; \
	done

# Cell area of the synthesized netlist and, for a routed level, the final one, by class, unit and
# register bus. Like vt-share, it reads what the flow left and never starts it.
.PHONY: area-report area-report-selftest

AREA := $(BUILD)/area
AREA_STAGES := synth $(if $(wildcard flow/$(FLOW_LEVEL)/route.tcl),final)

# Units beside the level's own cells, the rest by the first name of their path. They stand here
# rather than in the levels' config.mk, whose checksum every layout stage takes.
AREA_UNITS_nneq_tile := g_copy[0].u_copy g_copy[1].u_copy g_copy[2].u_copy u_bank u_resolve
AREA_UNITS_nneq := u_tile* u_regs.u_store.u_ram
AREA_UNITS = $(AREA_UNITS_$(FLOW_LEVEL))
area_report = $(PYTHON) scripts/area_report.py $(1) --lef $(SC_LEF) $(MACRO_LEFS) \
  $(foreach unit,$(AREA_UNITS),--unit '$(unit)')

area-report:
	@mkdir -p $(AREA) && rm -f $(foreach stage,$(AREA_STAGES),$(AREA)/$(LEVEL)_$(stage).txt)
	@$(foreach stage,$(AREA_STAGES),$(call area_report,$(OUT)/$(stage).v) --out $(AREA)/$(LEVEL)_$(stage).txt &&) true

# The same report on three broken copies of the synthesized netlist: one cell's master renamed to
# one that no LEF has, the netlist cut in half, and a module without cells. Each must fail on its
# fault, and the netlist itself must pass.
AREA_SELFTEST := $(AREA)/selftest
NO_LEF_COPY := $(AREA_SELFTEST)/$(LEVEL)_no_lef.v
HALF_COPY := $(AREA_SELFTEST)/$(LEVEL)_half.v
EMPTY_COPY := $(AREA_SELFTEST)/$(LEVEL)_empty.v

area-report-selftest:
	@mkdir -p $(AREA_SELFTEST)
	awk '!renamed && /^ *[A-Za-z0-9]+_ASAP7_75t_[A-Z]+ / { sub(/_ASAP7_75t_[A-Z]+ /, "_ASAP7_75t_NOLEF "); renamed = 1 } 1' \
	  $(OUT)/synth.v > $(NO_LEF_COPY)
	head -n $$(( $$(wc -l < $(OUT)/synth.v) / 2 )) $(OUT)/synth.v > $(HALF_COPY)
	printf 'module $(DESIGN_NAME) (clk);\n  input clk;\nendmodule\n' > $(EMPTY_COPY)
	@for copy in $(NO_LEF_COPY):masters $(HALF_COPY):netlist $(EMPTY_COPY):netlist; do \
	  netlist=$${copy%:*}; fault=$${copy##*:}; \
	  if $(call area_report,$$netlist) > $${netlist%.v}.log 2>&1; then \
	    tail -n 5 $${netlist%.v}.log; echo "area_report passed $$netlist"; exit 1; \
	  fi; \
	  grep '^FAIL' $${netlist%.v}.log || tail -n 5 $${netlist%.v}.log; \
	  grep -q "^FAIL $$fault" $${netlist%.v}.log || { echo "area_report failed on $$netlist, but not on $$fault"; exit 1; }; \
	  echo "area_report failed on $$netlist, as it must"; \
	done
	@$(call area_report,$(OUT)/synth.v) > $(AREA_SELFTEST)/$(LEVEL)_synth.txt || \
	  { cat $(AREA_SELFTEST)/$(LEVEL)_synth.txt; echo "area_report failed on $(OUT)/synth.v"; exit 1; }
	@echo "area_report passed $(OUT)/synth.v"

# Power of the level's sign-off run by class, unit and register bus, from the run's per-instance
# table. It reads what make signoff left, or the folder that POWER_SIGNOFF names.
.PHONY: power-report power-report-selftest power-report-fixture

POWER := $(BUILD)/power
POWER_SIGNOFF ?= $(BUILD)/signoff
POWER_BLOCKS := $(foreach macro,$(DESIGN_MACROS),$(if $(wildcard flow/$(macro)/config.mk),$(macro)))

# $(call power_report,INSTANCES,SIGNOFF_FOLDER)
power_report = $(PYTHON) scripts/power_report.py $(1) --level $(LEVEL) \
  $(foreach macro,$(DESIGN_MACROS),--macro $(macro)) $(foreach unit,$(AREA_UNITS),--unit '$(unit)') \
  $(foreach block,$(POWER_BLOCKS),--block $(block)=$(2)/$(block)$(GRADE_SUFFIX)/report.json)

power-report:
	@mkdir -p $(POWER) && rm -f $(POWER)/$(LEVEL).txt
	@$(call power_report,$(POWER_SIGNOFF)/$(LEVEL)/power/instances.tsv,$(POWER_SIGNOFF)) --out $(POWER)/$(LEVEL).txt

# The sample under scripts/testdata is made from a real run's table by this target, and the
# self-test breaks copies of it: the last line cut short, a value that is no number, the header
# taken out, an empty file, a cell that no class takes and a table that is not there. Each must
# fail on its fault, and the sample itself must pass.
POWER_FIXTURE := scripts/testdata/power
POWER_SELFTEST := $(POWER)/selftest
POWER_SAMPLE := $(POWER_FIXTURE)/$(LEVEL)/power/instances.tsv

power-report-fixture:
	@mkdir -p $(dir $(POWER_SAMPLE))
	$(call power_report,$(POWER_SIGNOFF)/$(LEVEL)/power/instances.tsv,$(POWER_SIGNOFF)) --sample 300 --out $(POWER_SAMPLE)

power-report-selftest:
	@test -s $(POWER_SAMPLE) || { echo "no sample $(POWER_SAMPLE)"; exit 1; }
	@rm -rf $(POWER_SELFTEST)/$(LEVEL) && mkdir -p $(POWER_SELFTEST)/$(LEVEL)
	awk -F'\t' 'NR > 1 { print last } { last = $$0 } END { print $$1 "\t" $$2 "\t" substr($$3, 1, 3) }' \
	  $(POWER_SAMPLE) > $(POWER_SELFTEST)/$(LEVEL)/cut.tsv
	awk -F'\t' -v OFS='\t' 'NR == 20 { $$4 = "n/a" } 1' $(POWER_SAMPLE) > $(POWER_SELFTEST)/$(LEVEL)/text.tsv
	tail -n +2 $(POWER_SAMPLE) > $(POWER_SELFTEST)/$(LEVEL)/headless.tsv
	: > $(POWER_SELFTEST)/$(LEVEL)/empty.tsv
	awk -F'\t' -v OFS='\t' 'NR == 20 { $$2 = "NOCELLx1" } 1' $(POWER_SAMPLE) > $(POWER_SELFTEST)/$(LEVEL)/unknown.tsv
	@for copy in cut:columns text:number headless:header empty:empty unknown:class missing:file; do \
	  table=$(POWER_SELFTEST)/$(LEVEL)/$${copy%:*}.tsv; fault=$${copy##*:}; \
	  ! cmp -s $(POWER_SAMPLE) $$table || { echo "$$table is the sample unchanged"; exit 1; }; \
	  if $(call power_report,$$table,$(POWER_FIXTURE)) > $${table%.tsv}.log 2>&1; then \
	    tail -n 5 $${table%.tsv}.log; echo "power_report passed $$table"; exit 1; \
	  fi; \
	  grep '^FAIL' $${table%.tsv}.log || tail -n 5 $${table%.tsv}.log; \
	  grep -q "^FAIL $$fault" $${table%.tsv}.log || { echo "power_report failed on $$table, but not on $$fault"; exit 1; }; \
	  echo "power_report failed on $$table, as it must"; \
	done
	@$(call power_report,$(POWER_SAMPLE),$(POWER_FIXTURE)) --out $(POWER_SELFTEST)/$(LEVEL)/sample.txt || \
	  { echo "power_report failed on $(POWER_SAMPLE)"; exit 1; }
	@echo "power_report passed $(POWER_SAMPLE)"

# Utilization of the top's own regions on the final layout, with the regions taken from the
# tiles' placement. The same check on a copy without rows and on one with the tiles unplaced
# must fail on its input.
.PHONY: region-utilization region-utilization-selftest

HARDENED_BLOCKS := $(foreach macro,$(DESIGN_MACROS),$(if $(wildcard flow/$(macro)/config.mk),$(macro)))
REGION_CHECK = REGION_TILES="$(HARDENED_BLOCKS)" $(call run_openroad,scripts/region_utilization.tcl)

region-utilization:
	REGION_DEF=$(OUT)/final.def $(REGION_CHECK)

NO_ROWS_COPY := $(BUILD)/flow/$(LEVEL)_no_rows.def
LOOSE_TILES_COPY := $(BUILD)/flow/$(LEVEL)_loose_tiles.def

region-utilization-selftest:
	@mkdir -p $(BUILD)/flow
	grep -v '^ROW ' $(OUT)/final.def > $(NO_ROWS_COPY)
	sed -E 's/^( *- [^ ]+ ($(subst $() ,|,$(strip $(HARDENED_BLOCKS))))) \+ (FIXED|PLACED) \( [0-9-]+ [0-9-]+ \) [A-Z]+ ;/\1 ;/' \
	  $(OUT)/final.def > $(LOOSE_TILES_COPY)
	@for def in $(NO_ROWS_COPY) $(LOOSE_TILES_COPY); do \
	  if REGION_DEF=$$def $(REGION_CHECK) > $${def%.def}.log 2>&1; then \
	    cat $${def%.def}.log; echo "region_utilization passed $$def"; exit 1; \
	  fi; \
	  grep '^FAIL' $${def%.def}.log; \
	  grep -q '^FAIL input' $${def%.def}.log || { echo "region_utilization failed on $$def, but not on its input"; exit 1; }; \
	  echo "region_utilization failed on $$def, as it must"; \
	done

endif
