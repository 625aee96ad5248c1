# Tool commands, and how each stage of the Makefile calls them

GATESYN ?= gatesyn
LAYPNR ?= laypnr
OPENROAD ?= openroad

# synthesis of one level, driven by the SYNTH_* variables of the Makefile
SYNTH_EFFORT ?= medium
run_synthesis = $(GATESYN) tools/synth.tcl

# one layout stage: $(call run_layout,SCRIPT)
run_layout = $(LAYPNR) -no_splash -threads $(THREADS) -exit $(1)

# An option of the layout tool's own, which the layout scripts take from this variable: hold repair
# adds cells only where an end misses the margin. A level's settings may clear it.
export HOLD_REPAIR_ARGS = -hold_missed_only

# open-tool session for pictures and checks that read a DEF: $(call run_openroad,SCRIPT)
run_openroad = QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit $(1)

# four-state simulation of one bench run: $(call run_fourstate,FILE_LIST,PLUSARGS)
POPPY ?= poppy
run_fourstate = $(POPPY) sim -f $(1) --top nneq_tb --timescale 1ns/1ps -nospecify $(2)

# gate-level run of a generated bench, with the kit's cell models: $(call run_netlist_sim,FILE_LIST,TOP)
run_netlist_sim = $(POPPY) sim -f $(1) --top $(2) --timescale 1ns/1ps -nospecify --threads $(CHECK_THREADS)

# equivalence with the RTL
EQCHECK ?= eqcheck
EQCHECK_BUDGET_S ?= 1800

# flat reference of the RTL, black boxes and outputs left out as given:
# $(call run_reference,TOP,LIBS,BLACKBOXES,INCLUDES,REMOVED_PORTS,FILES,OUTPUT)
run_reference = $(GATESYN) ref --top $(1) $(addprefix --lib ,$(2)) $(addprefix --blackbox ,$(3)) \
  $(addprefix -I ,$(4)) $(addprefix --remove-port ,$(5)) --threads $(CHECK_THREADS) \
  --findings $(7).findings -o $(7) $(6)

# job file: $(call equivalence_job,JOB,TOP,LIBS,CLOCKS,CONSTANTS)
equivalence_job = $(PYTHON) tools/eqcheck_job.py $(1) --top $(2) --libs $(3) --clocks $(4) --constants $(5) \
  --threads $(CHECK_THREADS) --budget-s $(EQCHECK_BUDGET_S)

# job of an RTL against RTL lowered to Yosys's gate cells, registers matched by function:
# $(call rtl_equivalence_job,JOB,TOP,LIBS,CLOCKS,CONSTANTS)
rtl_equivalence_job = $(call equivalence_job,$(1),$(2),$(3),$(4),$(5)) --mode settled --fine-cells both

# One job in its folder, which must be a real path with the inputs in in/. The exit status is the
# tool's: 0 equivalent, 1 not equivalent, 2 no answer within the budget, 3 and up refused.
run_equivalence = (cd "$$(realpath $(1))" && { $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
  grep -h 'Verdict' run.log || tail -n 5 run.log; exit $$status; })
