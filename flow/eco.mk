# The includer keeps its own default goal.
eco_default_goal := $(.DEFAULT_GOAL)

# A metal-only ECO on the released routed partition
# ECO_NAME (flow/flow.mk) names the ECO. Its patches in eco/ECO_NAME change a
# copy of the sources, whose synthesis is the netlist that equivalence
# proves the layout against. The layout change is eco/ECO_NAME/patch.sv, the
# new logic written over nets of the release, which is synthesized onto the
# spare cells' kinds alone and mapped onto free spares. The stages run on a
# copy of the released database and add, remove, move or resize no cell.
ifneq ($(ECO_NAME),)

ECO_PATCH_DIR ?= eco/$(ECO_NAME)
ECO_SOURCES ?= build/$(ECO_NAME)/src
ECO_LAYERS ?= Metal2-Metal4
ECO_DIR := build/$(ECO_PART)
ECO_START ?= build/mpa_part/route.odb
ECO_PREFIX ?= $(ECO_NAME)_
ECO_PATCHES = $(sort $(wildcard $(ECO_PATCH_DIR)/*.patch))
FILES_$(ECO_PART) = $(patsubst %,$(ECO_SOURCES)/%,$(FILES_mpa_part))

.PHONY: eco-sources synth-part-eco eco-checks eco-top-unchanged
eco-sources: $(ECO_SOURCES)/design.json
synth-part-eco: $(ECO_DIR)/synth/netlist.v $(ECO_DIR)/synth/netlist_spares.v

# the copy's generator writes the expectations of every run into the copy,
# where its testbench reads them
$(FLOW_STAMPS)/$(ECO_NAME).sources: FORCE
	@$(STAMP) $@ scripts/eco_sources.py $(ECO_PATCHES) rtl model tests tb designs design.json doc

$(ECO_SOURCES)/design.json: $(FLOW_STAMPS)/$(ECO_NAME).sources
	$(PYTHON) scripts/eco_sources.py --eco $(ECO_PATCH_DIR) --out $(ECO_SOURCES)
	$(PYTHON) $(ECO_SOURCES)/tests/gen_cases.py > $(ECO_SOURCES)/gen_cases.log || { cat $(ECO_SOURCES)/gen_cases.log; exit 1; }

$(FLOW_STAMPS)/$(ECO_PART).synth: $(ECO_SOURCES)/design.json FORCE
	@$(STAMP) $@ --text "$(SYNTH_VERSION) $(PDK_ROOT)" $(SYNTH_SCRIPT) constraints/mpa_part.sdc /opt/signoff/sdc.tcl \
		$(FILES_$(ECO_PART))

$(ECO_DIR)/synth/netlist.v: $(FLOW_STAMPS)/$(ECO_PART).synth
	rm -rf $(@D)
	mkdir -p $(@D)
	$(SYNTH) mpa_part $(@D) $(FILES_$(ECO_PART)) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@cat $(@D)/counts.txt

# the patch on the spares' kinds, and its spare connections
ECO_PATCH_CELLS = $(filter-out $(FLOW_SPARE_TIE_CELL) sg13g2_tiehi,$(filter sg13g2_%,$(FLOW_SPARE_CELLS)))

$(FLOW_STAMPS)/$(ECO_PART).patch: FORCE
	@$(STAMP) $@ --text "$(SYNTH_VERSION) $(ECO_PATCH_CELLS)" $(ECO_PATCH_DIR)/patch.sv

$(ECO_DIR)/patch/netlist.v: $(FLOW_STAMPS)/$(ECO_PART).patch
	rm -rf $(@D)
	mkdir -p $(@D)
	$(PATCH_SYNTH) -o $@ $(ECO_PATCH_DIR)/patch.sv > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }

$(ECO_DIR)/edits.tcl $(ECO_DIR)/registers.txt &: $(ECO_DIR)/patch/netlist.v $(ECO_PATCH_DIR)/patch_pins.txt $(ECO_START) \
		scripts/eco_spares.py
	$(PYTHON) scripts/eco_spares.py --netlist $< --pins $(ECO_PATCH_DIR)/patch_pins.txt --def $(ECO_START:.odb=.def) \
		--lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef --prefix $(ECO_PREFIX) --out $(ECO_DIR)/edits.tcl \
		--report $(ECO_DIR)/spares.txt --registers $(ECO_DIR)/registers.txt

# the synthesized ECO RTL with its new registers under their spares' names,
# which the equivalence check proves the layout against
$(ECO_DIR)/synth/netlist_spares.v: $(ECO_DIR)/synth/netlist.v $(ECO_DIR)/registers.txt scripts/eco_rename.py
	$(PYTHON) scripts/eco_rename.py --netlist $< --registers $(ECO_DIR)/registers.txt --out $@

# stages
eco_environment = $(call flow_environment,mpa_part) RESULTS_DIR=$(ECO_DIR) REPORTS_DIR=$(ECO_DIR)/reports \
	ECO_START=$(ECO_START) ECO_EDITS=$(ECO_DIR)/edits.tcl ECO_LAYERS=$(ECO_LAYERS)

# $(call eco_stage,STAGE,SCRIPT,DATABASE BEFORE)
define eco_stage
$(FLOW_STAMPS)/$(ECO_PART).$(1): $(3) FORCE
	@$$(STAMP) $$@ --text '$(PNR_VERSION) $$(eco_environment)' $(2) $(3) $(call flow_common,mpa_part)

$(ECO_DIR)/$(1).odb: $(FLOW_STAMPS)/$(ECO_PART).$(1)
	@echo "flow: $(ECO_PART) $(1)"
	@mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports
	@$$(eco_environment) $$(PNR) $(2) > $(ECO_DIR)/logs/$(1).log 2>&1 || \
		{ tail -n 30 $(ECO_DIR)/logs/$(1).log; exit 1; }
endef

$(eval $(call eco_stage,eco_netlist,flow/eco_spares.tcl,$(ECO_START) $(ECO_DIR)/edits.tcl))
$(eval $(call eco_stage,route,flow/eco_metal_route.tcl,$(ECO_DIR)/eco_netlist.odb))

.PHONY: $(ECO_PART)-route
$(ECO_PART)-route: $(ECO_DIR)/route.odb

# project checks on the ECO levels, each with its output under
# ECO_CHECKS_OUT. The patched RTL and its testbench stand in for the
# released ones, and the sky130 reference is not part of an ECO.
ECO_CHECKS_OUT ?= build/signoff-scripts-$(ECO_NAME)
ECO_SIGNOFF_RUNS ?= build/signoff/$(ECO_PART) build/signoff/$(ECO_TOP)
ECO_CHECKS = $(filter-out sky130-timing,$(PROJECT_CHECKS) $(SIGNOFF_REPORTS))
ECO_UNIT_TESTS ?=
ECO_CHECK_SETTINGS = FINAL_DIR=build/handoff-$(ECO_NAME) CHECKS_OUT=$(ECO_CHECKS_OUT) \
	CHECKS_DESIGN=$(ECO_SOURCES)/design.json SCAN_SHIFT_OUT=$(ECO_CHECKS_OUT)/scan_shift \
	SCAN_SHIFT_ARGS="--part-def $(ECO_DIR)/route.def --part-lef $(ECO_DIR)/views/mpa_part.lef" \
	FOUR_STATE_RTL=$(ECO_SOURCES)/rtl FOUR_STATE_OUT=$(ECO_CHECKS_OUT)/four_state \
	MEMORY_CHECKS_RTL=$(ECO_SOURCES)/rtl MEMORY_CHECKS_OUT=$(ECO_CHECKS_OUT)/memory-checks \
	OUTLINE_PARTITION_DEF=$(ECO_DIR)/route.def OUTLINE_TOP_DEF=build/$(ECO_TOP)/route.def \
	DENSITY_LEVELS="$(ECO_SIGNOFF_RUNS)" WORST_PATHS_RUNS="$(ECO_SIGNOFF_RUNS)" \
	READBACK_ARGS="--sky130-handoff build/handoff $(foreach run,$(ECO_SIGNOFF_RUNS),\
		--run $(call flow_design,$(notdir $(run))) $(run) build/$(notdir $(run))/final.gds)" \
	UNIT_TABLE_PART=$(ECO_DIR)/synth/netlist.v \
	UNIT_TESTS="$(UNIT_TESTS) $(ECO_UNIT_TESTS)" UNIT_TESTS_RTL=$(ECO_SOURCES)/rtl \
	UNIT_TESTS_BENCHES=$(ECO_SOURCES)/tests/units UNIT_TESTS_OUT=$(ECO_CHECKS_OUT)/unit-tests \
	SPARE_REPORT_LEVELS="$(ECO_PART)" SPARE_REPORT_OUT=$(ECO_CHECKS_OUT)/spare-report \
	PORT_RECORD_PART="$(ECO_DIR)/synth/netlist.v $(ECO_DIR)/views/mpa_part.v" \
	PORT_RECORD_TOP="build/mpa_top/synth/netlist.v build/$(ECO_TOP)/views/mpa_top.v"
eco_check = ( mkdir -p $(ECO_CHECKS_OUT) && $(MAKE) --no-print-directory $(ECO_CHECK_SETTINGS) $(1) \
	> $(ECO_CHECKS_OUT)/$(1).log 2>&1; status=$$?; cat $(ECO_CHECKS_OUT)/$(1).log; exit $$status )

# the ECO's top against the released one: the same DEF, and the same shapes
# and placements in the top cell of the GDS
eco-top-unchanged:
	$(PYTHON) scripts/check_top_unchanged.py --def build/mpa_top/route.def build/$(ECO_TOP)/route.def \
		--gds build/mpa_top/final.gds build/$(ECO_TOP)/final.gds --top mpa_top

eco-checks: $(ECO_SOURCES)/design.json
	@rm -f $(ECO_CHECKS_OUT)/failed.txt
	$(foreach check,$(ECO_CHECKS),$(call keep_going,$(ECO_CHECKS_OUT)/failed.txt,$(check),$(call eco_check,$(check))))
	$(call keep_going,$(ECO_CHECKS_OUT)/failed.txt,eco-top-unchanged,$(MAKE) --no-print-directory eco-top-unchanged)
	@$(call failures,$(ECO_CHECKS_OUT)/failed.txt,eco-checks)

endif

.DEFAULT_GOAL := $(eco_default_goal)
