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

# $(PATCH_SYNTH) -o OUT.v SOURCE: an ECO's patch, ECO_NAME_patch, mapped
# onto the cells of ECO_PATCH_CELLS alone
PATCH_LIB = $(call FLOW_CELL_LIB,slow_1p08V_125C)
PATCH_LIB_CELLS = $(shell grep -o '^ *cell *. *"*sg13g2_[a-z0-9_]*' $(PATCH_LIB) | grep -o 'sg13g2_[a-z0-9_]*')
PATCH_SYNTH = $(GATESYN) --top $(ECO_NAME)_patch --lib $(PATCH_LIB) --same-polarity \
	$(addprefix --dont-use ,$(filter-out $(ECO_PATCH_CELLS),$(PATCH_LIB_CELLS)))

# options of the router's own tree builder, sourced by flow/cts.tcl
FLOW_CTS_HOOK = tools/cts_hook.tcl

# $(UNIT_EQUIV) OUT --golden-top T --golden FILE.. --candidate-top T --candidate FILE.. [options]
UNIT_EQUIV_SCRIPT = tools/eqcheck/unit_job.py
UNIT_EQUIV = EQCHECK=$(EQCHECK) GATESYN=$(GATESYN) THREADS=$(THREADS) python3 $(UNIT_EQUIV_SCRIPT)

# $(call SIM_RANDOM_START,SEED,MODULE): every register and memory bit of
# MODULE's instances starts at a two-state value drawn from SEED; the
# assertions inside MODULE are left out (doc/testbench.rst, section Power-up
# runs), the bench's own checks stay
SIM_RANDOM_START = --two-state=random:$(1) --two-state-module $(2) --two-state-no-assert
