THREADS ?= 8

SYNTH ?= gatesyn
SYNTH_SCRIPT ?= tools/synth.tcl
SYNTH_RUN = $(SYNTH) $(SYNTH_SCRIPT)

PNR ?= laypnr
PNR_FLAGS ?= -exit -no_splash -threads $(THREADS)
PNR_RUN = $(PNR) $(PNR_FLAGS)

SIM ?= poppy
EQUIV ?= eqcheck

OPENROAD ?= openroad
PICTURE_RUN = QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash -threads $(THREADS)
CHECK_RUN = $(OPENROAD) -exit -no_splash -threads $(THREADS)

TCLSH ?= tclsh
PYTHON ?= python3
