SYNTH_EXE ?= gatesyn
PNR_EXE ?= laypnr
SIM_EXE ?= poppy
EQUIV_EXE ?= eqcheck
THREADS ?= 4

# synthesis
# the script reads its settings from the environment that the Makefile exports
SYNTH = $(SYNTH_EXE) --run-record $(1)/synth.record.json tools/synth.tcl

# layout
# one stage is one session: $(1) is the stage script, $(2) the log
PNR = $(PNR_EXE) -threads $(THREADS) -no_init -no_splash -exit -log $(2) $(1)
