# Tool commands, and how each stage of the Makefile calls them

GATESYN ?= gatesyn
LAYPNR ?= laypnr
OPENROAD ?= openroad

# synthesis of one level, driven by the SYNTH_* variables of the Makefile
SYNTH_EFFORT ?= medium
run_synthesis = $(GATESYN) tools/synth.tcl

# one layout stage: $(call run_layout,SCRIPT)
run_layout = $(LAYPNR) -no_splash -threads $(THREADS) -exit $(1)

# open-tool session for pictures and checks that read a DEF: $(call run_openroad,SCRIPT)
run_openroad = QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit $(1)

# four-state simulation of one bench run: $(call run_fourstate,FILE_LIST,PLUSARGS)
POPPY ?= poppy
run_fourstate = $(POPPY) sim -f $(1) --top nneq_tb --timescale 1ns/1ps -nospecify $(2)
