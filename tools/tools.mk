# tool commands for the Makefile and the layout flow

THREADS ?= 4

GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

# $(SYNTH) LEVEL OUT FILE..
SYNTH_SCRIPT = tools/synth.tcl
SYNTH = THREADS=$(THREADS) $(GATESYN) $(SYNTH_SCRIPT)

# $(PNR) script.tcl, with the script's environment set by the caller
PNR = $(LAYPNR) -threads $(THREADS) -no_init -no_splash -exit

# $(SIM) FILE.. [+plusargs]
SIM = $(POPPY) sim --threads $(THREADS) --build-threads $(THREADS)

# $(EQUIV) LEVEL SYNTH_DIR OUT [NETLIST]
EQUIV_SCRIPT = tools/eqcheck/job.py
EQUIV = EQCHECK=$(EQCHECK) GATESYN=$(GATESYN) THREADS=$(THREADS) python3 $(EQUIV_SCRIPT)

# the open tool for pictures and database reads
OPENROAD = QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_init -no_splash -exit

# versions, for the content stamps of each stage
SYNTH_VERSION := $(shell $(GATESYN) --version 2>/dev/null)
PNR_VERSION := $(shell $(LAYPNR) --version 2>/dev/null)
EQUIV_VERSION := $(shell $(EQCHECK) --version 2>/dev/null)
SIM_VERSION := $(shell $(POPPY) --version 2>/dev/null)
