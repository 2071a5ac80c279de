# Commands of the four tools, for the Makefile at the root

THREADS ?= 8

SYNTH        = gatesyn
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_EFFORT ?= medium

PNR       = laypnr -exit -no_splash -no_init -threads $(THREADS)
PNR_LOG   = -log
# settings that flat timing sources after linking
PNR_FLAT_TIMER = tools/flat_timer.tcl

SIM   = poppy sim
EQUIV = eqcheck --config

TOOL_VERSIONS = $(SYNTH) --version; laypnr --version; poppy --version; eqcheck --version
