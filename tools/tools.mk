THREADS ?= 8

SYNTH ?= gatesyn
SYNTH_SCRIPT ?= tools/synth.tcl
SYNTH_RUN = $(SYNTH) $(SYNTH_SCRIPT)

PNR ?= laypnr
PNR_FLAGS ?= -exit -no_splash -threads $(THREADS)
# options of the router's own that the layout scripts take through variables
export PNR_HOOKS ?= tools/pnr_hooks.tcl
PNR_RUN = $(PNR) $(PNR_FLAGS)

SIM ?= poppy
EQUIV ?= eqcheck

GDS_SCRIPT ?= tools/gds.tcl
GDS_RUN = $(PNR_RUN) $(GDS_SCRIPT)

OPENROAD ?= openroad
PICTURE_RUN = QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash -threads $(THREADS)
CHECK_RUN = $(OPENROAD) -exit -no_splash -threads $(THREADS)

TCLSH ?= tclsh
PYTHON ?= python3

# the simulator runs the top-level bench four-state, one run per plusargs entry
SIM_RUN = $(SIM) sim --timescale 1ns/1ps --build-threads $(THREADS)

# the four tools come with the machine; a missing one fails the build at once
.PHONY: tools-check
tools-check:
	@for tool in $(SYNTH) $(PNR) $(SIM) $(EQUIV); do \
	    command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; done

include tools/equiv.mk

# gate-level runs: the kit's cell models without their timing
SIM_NETLIST_RUN = $(SIM_RUN) -nospecify

# $(call SIM_DEFINE,NAME) defines a macro, $(call SIM_RANDOM_START,SEED,MODULE) starts the registers of every
# instance of a module from values drawn from the seed, the rest of the design four-state
SIM_DEFINE = +define+$(1)
SIM_RANDOM_START = --two-state=random:$(1) --two-state-module $(2)
