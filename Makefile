include tools/tools.mk
-include flow/flow.mk

PYTHON ?= python3
SIGNOFF ?= signoff
STAMP = $(PYTHON) scripts/stamp.py
STAMPS = build/stamps

# sources
PKG = rtl/mpa_pkg.sv
PART_RTL = $(addprefix rtl/,mpa_part.sv part_regs.sv cfg_loader.sv path_eq.sv correlator.sv acc_ctrl.sv check_arm.sv)
TOP_RTL = $(filter-out $(PKG) $(PART_RTL) rtl/cfg_loader_t512.sv,$(wildcard rtl/*.sv))
T512_WRAPPERS = rtl/ihp/tap_ram_512.sv rtl/sky130/tap_ram_512.sv
IHP_WRAPPERS = $(filter-out $(T512_WRAPPERS),$(sort $(wildcard rtl/ihp/*.sv)))
SKY130_WRAPPERS = $(filter-out $(T512_WRAPPERS),$(sort $(wildcard rtl/sky130/*.sv)))

# files of each level's synthesis; the top reads the partition as a black box
FILES_mpa_part = $(PKG) $(PART_RTL) $(IHP_WRAPPERS)
FILES_mpa_top = $(PKG) $(TOP_RTL) rtl/check_arm.sv rtl/mpa_part.sv $(IHP_WRAPPERS)
FILES_mpa_top_sky130 = $(PKG) $(TOP_RTL) $(PART_RTL) $(SKY130_WRAPPERS)
LEVELS = mpa_part mpa_top mpa_top_sky130

# the derivative T512's partition; its top is the released top's netlist,
# which holds the partition as a black box
FILES_mpa_part_t512 = $(PKG) $(PART_RTL) rtl/cfg_loader_t512.sv $(IHP_WRAPPERS) rtl/ihp/tap_ram_512.sv
SYNTH_SDC_mpa_part_t512 = constraints/mpa_part.sdc

.PHONY: synth synth-part synth-top synth-sky130 synth-t512 equiv-part bench early $(addprefix early-,$(LEVELS)) FORCE
.DELETE_ON_ERROR:
.PRECIOUS: $(STAMPS)/%.synth build/%/synth/netlist.v

# synthesis
synth: synth-part synth-top synth-sky130
synth-part: build/mpa_part/synth/netlist.v
synth-top: build/mpa_top/synth/netlist.v
synth-sky130: build/mpa_top_sky130/synth/netlist.v
synth-t512: build/mpa_part_t512/synth/netlist.v

$(STAMPS)/%.synth: FORCE
	@$(STAMP) $@ --text "$(SYNTH_VERSION) $(PDK_ROOT)" $(SYNTH_SCRIPT) $(or $(SYNTH_SDC_$*),constraints/$*.sdc) /opt/signoff/sdc.tcl $(FILES_$*)

build/%/synth/netlist.v: $(STAMPS)/%.synth
	rm -rf $(@D)
	mkdir -p $(@D)
	$(SYNTH) $* $(@D) $(FILES_$*) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@cat $(@D)/counts.txt

# The derivative T512 has no sky130 build: its elaboration for sky130 must
# stop at the wrapper module that says so. SKY130_T512_WRAPPER points at
# another wrapper to see the check fail.
SKY130_T512_WRAPPER ?= rtl/sky130/tap_ram_512.sv

.PHONY: sky130-t512-stops
sky130-t512-stops:
	rm -rf build/sky130-t512
	mkdir -p build/sky130-t512
	@if $(SYNTH) mpa_top_sky130_t512 build/sky130-t512 $(PKG) $(filter-out rtl/cfg_loader.sv,$(TOP_RTL) $(PART_RTL)) \
			rtl/cfg_loader_t512.sv $(filter-out rtl/sky130/tap_ram.sv,$(SKY130_WRAPPERS)) $(SKY130_T512_WRAPPER) \
			> build/sky130-t512/synth.log 2>&1; then \
		echo "sky130-t512-stops: the derivative elaborated for sky130"; exit 1; \
	elif grep -q t512_tap_memory_not_built_for_sky130 build/sky130-t512/synth.log; then \
		echo "sky130-t512-stops: elaboration stopped at $$(grep -m1 t512_tap_memory_not_built_for_sky130 build/sky130-t512/synth.log)"; \
	else \
		tail -5 build/sky130-t512/synth.log; echo "sky130-t512-stops: synthesis failed without naming the missing wrapper"; exit 1; \
	fi

# cells, flops and area of each unit
# The tables describe a named synthesis run, so the netlists are read as
# they stand and not rebuilt first.
UNIT_TABLE = $(PYTHON) scripts/unit_table.py --liberty $(call FLOW_CELL_LIB,slow_1p08V_125C)
UNIT_TABLE_PART ?= build/mpa_part/synth/netlist.v
UNIT_TABLE_TOP ?= build/mpa_top/synth/netlist.v

.PHONY: unit-table
unit-table:
	$(UNIT_TABLE) $(UNIT_TABLE_PART) \
		$(foreach memory,$(FLOW_MEMORIES),--macro-liberty $(PLATFORM_DIR)/lib/$(memory)_slow_1p08V_125C.lib)
	$(UNIT_TABLE) $(UNIT_TABLE_TOP) --macro mpa_part

# kit cells behind the wrappers, counted in the netlists as they stand, and
# the memories' read timing from their Liberty at every corner
PORT_RECORD_LIBS = $(foreach memory,$(FLOW_MEMORIES),$(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C,\
	$(PLATFORM_DIR)/lib/$(memory)_$(corner).lib)) \
	$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
PORT_RECORD_PART ?= build/mpa_part/synth/netlist.v build/mpa_part/views/mpa_part.v
PORT_RECORD_TOP ?= build/mpa_top/synth/netlist.v build/mpa_top/views/mpa_top.v

.PHONY: port-record
port-record:
	$(PYTHON) scripts/port_record.py --part $(PORT_RECORD_PART) --top $(PORT_RECORD_TOP) \
		--sky130 build/mpa_top_sky130/synth/netlist.v $(PORT_RECORD_ARGS) \
		$(addprefix --liberty ,$(PORT_RECORD_LIBS))

# spare cells on the routed layouts
SPARE_REPORT_LEVELS ?= mpa_part mpa_top
SPARE_REPORT_OUT ?= build/spare-report
SPARE_REPORT_BUILD ?= build

.PHONY: spare-report
spare-report:
	@mkdir -p $(SPARE_REPORT_OUT)
	@$(foreach level,$(SPARE_REPORT_LEVELS),echo "spare report: $(level)"; rm -f $(SPARE_REPORT_OUT)/$(level).json; \
		$(call flow_environment,$(level)) RESULTS_DIR=$(SPARE_REPORT_BUILD)/$(level) SPARE_REPORT_LEVEL=$(level) \
		SPARE_REPORT_JSON=$(SPARE_REPORT_OUT)/$(level).json $(PNR) scripts/spare_report.tcl > $(SPARE_REPORT_OUT)/$(level).log 2>&1 || \
		echo "spare report: $(level) failed, see $(SPARE_REPORT_OUT)/$(level).log";)
	$(PYTHON) scripts/spare_report.py --out $(SPARE_REPORT_OUT) --build $(SPARE_REPORT_BUILD) --levels $(SPARE_REPORT_LEVELS) \
		--cells $(FLOW_SPARE_CELLS) $(FLOW_SPARE_CLOCK_GATE) 1 --tie-cell $(FLOW_SPARE_TIE_CELL) \
		--tie-fanout $(FLOW_SPARE_TIE_FANOUT) --constant-cell sg13g2_tiehi --clock-gate $(FLOW_SPARE_CLOCK_GATE) \
		--liberty $(call FLOW_CELL_LIB,slow_1p08V_125C) --wire-rc $(PLATFORM_DIR)/setRC.tcl --sta "$(STA)"

# unplaced database of the sky130 reference, for the sign-off checks on its netlist
SKY130_LIBS_REF = $(PDK_ROOT)/sky130A/libs.ref
SKY130_LEFS = $(SKY130_LIBS_REF)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef \
	$(SKY130_LIBS_REF)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef \
	$(SKY130_LIBS_REF)/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef

.PHONY: database-sky130
database-sky130: build/mpa_top_sky130/netlist.odb

build/mpa_top_sky130/netlist.odb: $(FLOW_SKY130_NETLIST) scripts/netlist_database.tcl
	DATABASE_LEFS="$(SKY130_LEFS)" DATABASE_NETLIST=$< DATABASE_TOP=mpa_top DATABASE_OUT=$@ \
		$(OPENROAD) scripts/netlist_database.tcl > $(@D)/netlist_database.log 2>&1 || { tail -20 $(@D)/netlist_database.log; exit 1; }

# equivalence of the partition's netlist with its RTL
equiv-part: build/mpa_part/equiv/pass

$(STAMPS)/mpa_part.equiv: build/mpa_part/synth/netlist.v FORCE
	@$(STAMP) $@ --text "$(EQUIV_VERSION)" $(EQUIV_SCRIPT) build/mpa_part/synth

build/mpa_part/equiv/pass: $(STAMPS)/mpa_part.equiv
	$(EQUIV) mpa_part build/mpa_part/synth $(@D)
	touch $@

# testbench of the top on the RTL
bench:
	@test -f signoff/mpa_top.toml || { echo "bench: signoff/mpa_top.toml does not exist"; exit 1; }
	$(SIGNOFF) run signoff/mpa_top.toml --only design,bench --out build/signoff-bench

# the memory pin rules, asserted by checkers bound into the RTL, in every run
# of the testbench; MEMORY_CHECKS_RTL points at a modified copy, and
# CHECKS_DESIGN at the design file of its testbench
MEMORY_CHECKS_RTL ?= rtl
CHECKS_DESIGN ?= design.json
CHECKS_DEFINES ?=
MEMORY_CHECKS_OUT ?= build/memory-checks
KIT_VERILOG = $(PDK_ROOT)/ihp-sg13g2/libs.ref
MEMORY_CHECKS_MODELS = $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(foreach memory,$(FLOW_MEMORIES),$(KIT_VERILOG)/sg13g2_sram/verilog/$(memory).v)
DESIGN_FILES = $(shell $(PYTHON) -c 'import json; print(*json.load(open("$(CHECKS_DESIGN)"))["files"])')
DESIGN_BENCH = $(PYTHON) -c 'import json, sys; print(*json.load(open("$(CHECKS_DESIGN)"))["bench"][sys.argv[1]], sep="\n")'
DESIGN_PERIOD = $(shell $(PYTHON) -c 'import json; print(json.load(open("$(CHECKS_DESIGN)"))["clocks"][0]["period_ns"])')

# four partitions with three checkers each
MEMORY_CHECKERS = 12

.PHONY: memory-checks
memory-checks:
	rm -rf $(MEMORY_CHECKS_OUT)
	mkdir -p $(MEMORY_CHECKS_OUT)
	printf '`define FUNCTIONAL\n$(foreach define,$(CHECKS_DEFINES),`define $(define)\n)' > $(MEMORY_CHECKS_OUT)/defines.v
	$(DESIGN_BENCH) plusargs > $(MEMORY_CHECKS_OUT)/runs.txt
	@status=0; runs=0; \
	while read -r args; do \
		runs=$$((runs + 1)); \
		name=$$(echo "$$args" | sed 's/^+//; s|=[^ ]*/|=|g; s/ +/,/g'); \
		log=$(MEMORY_CHECKS_OUT)/$$name.log; \
		$(SIM) $(MEMORY_CHECKS_OUT)/defines.v $(MEMORY_CHECKS_MODELS) \
			$(patsubst rtl/%,$(MEMORY_CHECKS_RTL)/%,$(DESIGN_FILES)) $$($(DESIGN_BENCH) files) \
			tests/memory_checks.sv $$args +period_ns=$(DESIGN_PERIOD) < /dev/null > $$log 2>&1; \
		code=$$?; \
		checkers=$$(grep -c '^MEMORY CHECKS ' $$log); \
		if [ $$code -eq 0 ] && [ $$checkers -eq $(MEMORY_CHECKERS) ] && grep -qx 'BENCH PASS' $$log && \
				! grep -q 'BENCH FAIL' $$log && ! grep -q ': 0 reset edges' $$log; then \
			echo "memory-checks: $$name passed"; \
		else \
			grep -i -m 4 -A 1 -E 'error|BENCH FAIL' $$log; \
			echo "memory-checks: $$name FAILED (exit $$code, $$checkers of $(MEMORY_CHECKERS) checkers reported), log in $$log"; \
			status=1; \
		fi; \
	done < $(MEMORY_CHECKS_OUT)/runs.txt; \
	[ $$runs -gt 0 ] || { echo "memory-checks: $(CHECKS_DESIGN) lists no runs"; status=1; }; \
	exit $$status

# unit testbenches of the accumulator controller's quiet dumps, the
# correlator's clean snapshots, the loader's clock gate, the clip status's
# clearing writes, the fast grade's retimed units against release 2.2's and
# the T512 loader against release 3.0's and the T512 loader's clock gate,
# three seeds each; UNIT_TESTS_RTL
# points at a modified copy, and an ECO's copy adds its own benches
UNIT_TESTS_RTL ?= rtl
UNIT_TESTS_OUT ?= build/unit-tests
UNIT_TESTS_SEEDS ?= 1 2 3
UNIT_TESTS = quiet_dump clean_snapshot loader_gate clip_clear retime_lockstep t512_lockstep t512_gate
UNIT_TESTS_COMMON = mpa_pkg.sv check_arm.sv ihp/clock_gate.sv
UNIT_FILES_quiet_dump = $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
	$(addprefix $(UNIT_TESTS_RTL)/,$(UNIT_TESTS_COMMON) ihp/acc_ram.sv acc_ctrl.sv)
UNIT_FILES_clean_snapshot = $(addprefix $(UNIT_TESTS_RTL)/,$(UNIT_TESTS_COMMON) correlator.sv)
UNIT_FILES_retime_lockstep = $(addprefix $(UNIT_TESTS_RTL)/,$(UNIT_TESTS_COMMON) path_eq.sv correlator.sv) \
	tests/units/reference/path_eq_r22.sv tests/units/reference/correlator_r22.sv
UNIT_FILES_clip_clear = $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	$(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
	$(addprefix $(UNIT_TESTS_RTL)/,$(UNIT_TESTS_COMMON) ihp/tap_ram.sv ihp/acc_ram.sv ihp/sync_cell.sv \
	part_regs.sv cfg_loader.sv path_eq.sv correlator.sv acc_ctrl.sv mpa_part.sv)
UNIT_TESTS_BENCHES ?= tests/units
UNIT_FILES_loader_gate = $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	$(addprefix $(UNIT_TESTS_RTL)/,$(UNIT_TESTS_COMMON) ihp/tap_ram.sv cfg_loader.sv)
UNIT_FILES_t512_lockstep = $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	$(addprefix $(UNIT_TESTS_RTL)/,$(UNIT_TESTS_COMMON) ihp/tap_ram_512.sv cfg_loader_t512.sv \
	ihp/tap_ram.sv cfg_loader.sv)
UNIT_FILES_t512_gate = $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(addprefix $(UNIT_TESTS_RTL)/,$(UNIT_TESTS_COMMON) ihp/tap_ram_512.sv cfg_loader_t512.sv)

.PHONY: unit-tests
unit-tests:
	rm -rf $(UNIT_TESTS_OUT)
	mkdir -p $(UNIT_TESTS_OUT)
	printf '`define FUNCTIONAL\n' > $(UNIT_TESTS_OUT)/defines.v
	@status=0; \
	$(foreach bench,$(UNIT_TESTS),for seed in $(UNIT_TESTS_SEEDS); do \
		log=$(UNIT_TESTS_OUT)/$(bench)_$$seed.log; \
		label=$$(echo $(bench) | tr 'a-z_' 'A-Z '); \
		$(SIM) $(UNIT_TESTS_OUT)/defines.v tests/models/sg13g2_slgcp_1.v $(UNIT_FILES_$(bench)) \
			$(UNIT_TESTS_BENCHES)/$(bench)_tb.sv +seed=$$seed < /dev/null > $$log 2>&1; \
		code=$$?; \
		if [ $$code -eq 0 ] && grep -q "^$$label PASS " $$log && ! grep -q "$$label FAIL" $$log; then \
			echo "unit-tests: $(bench) seed $$seed passed: $$(grep "^$$label PASS " $$log)"; \
		else \
			grep -i -m 4 -A 1 -E "error|fatal|$$label FAIL" $$log; \
			echo "unit-tests: $(bench) seed $$seed FAILED (exit $$code), log in $$log"; \
			status=1; \
		fi; \
	done;) \
	exit $$status

# unit proofs, each with its own wall-clock budget
UNIT_EQUIV_OUT ?= build/unit-equiv
UNIT_EQUIV_BUDGET ?= 1200
UNIT_EQUIV_COMMON = $(addprefix rtl/,mpa_pkg.sv check_arm.sv ihp/clock_gate.sv)
RETIME_UNITS = path_eq correlator

.PHONY: retime-equiv $(addprefix retime-equiv-,$(RETIME_UNITS)) fir-mutant-equiv

# release 3.0's retimed units against release 2.2's, both from a reset of two
# clocks, with registers free and every output compared in the same cycle;
# RETIME_EQUIV_RTL points at a modified copy
# The second proof reads release 3.0's unit as synthesized, so the first
# proves that netlist equal to its own RTL. Synthesis gives the same netlist
# from the same inputs, which the cmp confirms.
RETIME_EQUIV_RTL ?= rtl

retime-equiv: $(addprefix retime-equiv-,$(RETIME_UNITS))

$(addprefix retime-equiv-,$(RETIME_UNITS)): retime-equiv-%:
	$(UNIT_EQUIV) $(UNIT_EQUIV_OUT)/synthesis_$* --budget $(UNIT_EQUIV_BUDGET) --mode replace \
		--golden-top $* --golden $(UNIT_EQUIV_COMMON) $(RETIME_EQUIV_RTL)/$*.sv \
		--candidate-top $* --candidate $(UNIT_EQUIV_COMMON) $(RETIME_EQUIV_RTL)/$*.sv
	$(UNIT_EQUIV) $(UNIT_EQUIV_OUT)/retime_$* --budget $(UNIT_EQUIV_BUDGET) --mode reset --reset rst_n=0 --reset-cycles 2 \
		--golden-top $*_r22 --golden $(UNIT_EQUIV_COMMON) tests/units/reference/$*_r22.sv \
		--candidate-top $* --candidate $(UNIT_EQUIV_COMMON) $(RETIME_EQUIV_RTL)/$*.sv
	cmp $(UNIT_EQUIV_OUT)/synthesis_$*/in/candidate/netlist.v $(UNIT_EQUIV_OUT)/retime_$*/in/candidate/netlist.v

# so-31's survivor, bit 0 of every shifted high half in the FIR's high
# partial sum inverted, against rtl/path_eq.sv in both directions from any
# start state; FIR_MUTANT_TERM=256 inverts bit 8 instead, which must fail
# Each direction reads the other unit as synthesized. Both synthesize to the
# same netlist, so the two proofs tie the RTL and the mutant to one netlist.
FIR_MUTANT_TERM ?= 1
FIR_MUTANT_OUT ?= build/fir-mutant

fir-mutant-equiv:
	rm -rf $(FIR_MUTANT_OUT)
	mkdir -p $(FIR_MUTANT_OUT)
	sed "s/(SUM_WIDTH'(fir_high\[k\]) <<< 8)/((SUM_WIDTH'(fir_high[k]) <<< 8) ^ SUM_WIDTH'($(FIR_MUTANT_TERM)))/" \
		rtl/path_eq.sv > $(FIR_MUTANT_OUT)/path_eq.sv
	@! cmp -s rtl/path_eq.sv $(FIR_MUTANT_OUT)/path_eq.sv || { echo "fir-mutant-equiv: no shifted high half in rtl/path_eq.sv"; exit 1; }
	$(UNIT_EQUIV) $(FIR_MUTANT_OUT)/forward --budget $(UNIT_EQUIV_BUDGET) --mode replace \
		--golden-top path_eq --golden $(UNIT_EQUIV_COMMON) rtl/path_eq.sv \
		--candidate-top path_eq --candidate $(UNIT_EQUIV_COMMON) $(FIR_MUTANT_OUT)/path_eq.sv
	$(UNIT_EQUIV) $(FIR_MUTANT_OUT)/backward --budget $(UNIT_EQUIV_BUDGET) --mode replace \
		--golden-top path_eq --golden $(UNIT_EQUIV_COMMON) $(FIR_MUTANT_OUT)/path_eq.sv \
		--candidate-top path_eq --candidate $(UNIT_EQUIV_COMMON) rtl/path_eq.sv
	cmp $(FIR_MUTANT_OUT)/forward/in/candidate/netlist.v $(FIR_MUTANT_OUT)/backward/in/candidate/netlist.v

# constraints of every level, on the placed design where the flow gives one,
# else on the synthesized netlist
EARLY_mpa_part ?= build/mpa_part/synth/netlist.v
EARLY_mpa_top ?= build/mpa_top/synth/netlist.v
EARLY_mpa_top_sky130 ?= $(FLOW_SKY130_NETLIST)

early: $(addprefix early-,$(LEVELS))

.SECONDEXPANSION:
$(addprefix early-,$(LEVELS)): early-%: $$(EARLY_$$*)
	@test -f signoff/$*.toml || { echo "early: signoff/$*.toml does not exist"; exit 1; }
	$(SIGNOFF) run signoff/$*.toml --early $(EARLY_$*) --out build/signoff-early/$*

FORCE:

# continuous integration: function with mutants and coverage, the
# memory-pin checks, the partition's flow through placement, equivalence of
# its placed netlist, early sign-off of every level, and the floorplan check
CI_THREADS ?= 8
LAYOUT_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef

.PHONY: ci ci-function ci-t512 ci-layout ci-equiv ci-early ci-structure

ci: ci-function ci-t512 ci-layout ci-equiv ci-structure ci-early

ci-function:
	$(SIGNOFF) run signoff/mpa_top.toml --only lock,design,bench,mutants,coverage --out build/ci/function
	$(MAKE) THREADS=4 memory-checks unit-tests
	$(MAKE) THREADS=1 POWER_UP_JOBS=4 power-up

# the derivative T512: the locked bench with its coverage, the memory checks
# and the power-up runs on its RTL, and its stop on the sky130 wrappers
ci-t512:
	$(SIGNOFF) run signoff/mpa_top_t512.toml --only design,bench,coverage --out build/ci/t512
	$(MAKE) THREADS=4 memory-checks CHECKS_DESIGN=design_t512.json CHECKS_DEFINES=MPA_T512 \
		MEMORY_CHECKS_OUT=build/memory-checks-t512 FLOW_MEMORIES="$(FLOW_T512_MEMORIES)"
	$(MAKE) THREADS=1 POWER_UP_JOBS=4 power-up CHECKS_DESIGN=design_t512.json CHECKS_DEFINES=MPA_T512 \
		POWER_UP_OUT=build/power-up-t512 FLOW_MEMORIES="$(FLOW_T512_MEMORIES)"
	$(MAKE) THREADS=4 sky130-t512-stops

ci-layout:
	$(MAKE) THREADS=$(CI_THREADS) mpa_part-place mpa_part-timing check-floorplan-mpa_part

build/mpa_part/place.v: build/mpa_part/place.odb scripts/write_netlist.tcl
	TECH_LEF=$(word 1,$(LAYOUT_LEFS)) SC_LEF=$(word 2,$(LAYOUT_LEFS)) ADDITIONAL_LEFS="$(mpa_part_LEFS)" \
		NETLIST_DEF=build/mpa_part/place.def NETLIST_OUT=$@ $(OPENROAD) scripts/write_netlist.tcl > build/mpa_part/logs/netlist.log 2>&1

ci-equiv: build/mpa_part/place.v build/mpa_part/synth/netlist.v
	rm -rf build/mpa_part/equiv_place
	$(EQUIV) mpa_part build/mpa_part/synth build/mpa_part/equiv_place build/mpa_part/place.v

ci-early: ci-layout build/mpa_top/synth/netlist.v $(FLOW_SKY130_NETLIST)
	$(SIGNOFF) run signoff/mpa_part.toml --early build/mpa_part/place.def --out build/ci/early-mpa_part
	$(SIGNOFF) run signoff/mpa_top.toml --early build/mpa_top/synth/netlist.v --out build/ci/early-mpa_top
	$(SIGNOFF) run signoff/mpa_top_sky130.toml --early $(FLOW_SKY130_NETLIST) --out build/ci/early-mpa_top_sky130

# memory-pin and APB request registers take no asynchronous reset
ci-structure: build/mpa_part/place.v build/mpa_top/synth/netlist.v
	$(PYTHON) scripts/check_reset_structure.py build/mpa_part/place.v --level mpa_part
	$(PYTHON) scripts/check_reset_structure.py build/mpa_top/synth/netlist.v --level mpa_top

# four-state simulation from unknown registers; FOUR_STATE_RTL points at a modified copy
FOUR_STATE_RTL ?= rtl
FOUR_STATE_OUT ?= build/four_state

.PHONY: four-state
four-state:
	$(PYTHON) scripts/four_state.py --sim "$(SIM)" --rtl $(FOUR_STATE_RTL) --out $(FOUR_STATE_OUT)

# the testbench's power_up run from random start states of every register
# and memory of the design, one per seed (doc/testbench.rst, section Power-up
# runs); POWER_UP_RTL points at a modified copy, and CHECKS_DESIGN,
# CHECKS_DEFINES and FLOW_MEMORIES select the derivative as for memory-checks
POWER_UP_RTL ?= rtl
POWER_UP_OUT ?= build/power-up
POWER_UP_SEEDS ?= 1-64
POWER_UP_JOBS ?= 4

.PHONY: power-up
power-up:
	rm -rf $(POWER_UP_OUT)
	$(PYTHON) scripts/power_up.py --sim "$(SIM)" --start "$(call SIM_RANDOM_START,{seed},mpa_top)" \
		--design $(CHECKS_DESIGN) --defines "$(CHECKS_DEFINES)" --rtl $(POWER_UP_RTL) \
		--models "$(MEMORY_CHECKS_MODELS)" --seeds "$(POWER_UP_SEEDS)" --jobs $(POWER_UP_JOBS) --out $(POWER_UP_OUT)

# scan shift through every chain of the placed partition and top
SCAN_SHIFT_ARGS ?=
SCAN_SHIFT_OUT ?= build/scan_shift

.PHONY: scan-shift
scan-shift:
	$(PYTHON) scripts/scan_shift.py --openroad "$(OPENROAD)" --threads $(THREADS) --out $(SCAN_SHIFT_OUT) $(SCAN_SHIFT_ARGS)

# project checks beside sign-off, on the routed levels and their hand-off views
CHECKS_OUT ?= build/signoff-scripts
CHECKS_MEMORY_LEFS ?= $(mpa_part_LEFS)
FINAL_DIR ?= build/handoff
STA ?= sta -threads $(THREADS) -no_init -no_splash -exit

.PHONY: flat-timing flat-clocks check-outline idle-power flat-timing-f160 flat-clocks-f160 idle-power-f160

# the fast grade's core period; the standard grade's is the constraints' default
GRADE_PERIOD_f160 = 6.250

# flat timing, one session for each mode and corner
# With several corners in one session the clock latencies mix, so each
# corner is read alone.
FLAT_MODES = func shift
FLAT_CORNERS = slow_1p08V_125C fast_1p32V_m40C
FLAT_CLOCK_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
FLAT_NETLISTS = $(FINAL_DIR)/mpa_top/mpa_top.v $(FINAL_DIR)/mpa_part/mpa_part.v
FLAT_LIBS = $(call FLOW_CELL_LIB,$(1)) \
	$(foreach memory,$(FLOW_MEMORIES),$(PLATFORM_DIR)/lib/$(memory)_$(call FLOW_MEMORY_CORNER,$(1)).lib)

# $(call flat_session,MODE,CORNER[,GRADE]): GRADE f160 times the func mode at
# the fast grade's core period
define flat_session
$(CHECKS_OUT)/flat/$(1)$(if $(3),_$(3))_$(2)/summary.txt: scripts/flat_timing.tcl $(mpa_top_SDC) $(FLAT_NETLISTS) \
		$(FINAL_DIR)/mpa_top/mpa_top_$(2).spef $(FINAL_DIR)/mpa_part/mpa_part_$(2).spef
	@mkdir -p $$(@D)
	@echo "flat timing: $(1) mode at $(2)$(if $(3), in grade $(3))"
	@$(if $(3),CORE_PERIOD=$(GRADE_PERIOD_$(3))) \
		SIGNOFF_MODE=$(1) FLAT_CORNER=$(2) FLAT_OUT=$$(@D) FLAT_LIBS="$(call FLAT_LIBS,$(2))" \
		FLAT_NETLISTS="$(FLAT_NETLISTS)" FLAT_TOP=mpa_top FLAT_PARTITION=mpa_part \
		FLAT_TOP_SPEF=$(FINAL_DIR)/mpa_top/mpa_top_$(2).spef \
		FLAT_PARTITION_SPEF=$(FINAL_DIR)/mpa_part/mpa_part_$(2).spef FLAT_SDC=$(mpa_top_SDC) \
		$(STA) scripts/flat_timing.tcl > $$(@D)/session.log 2>&1 || { tail -n 20 $$(@D)/session.log; exit 1; }
endef

$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_session,$(mode),$(corner)))))
$(foreach corner,$(FLAT_CLOCK_CORNERS),$(eval $(call flat_session,func,$(corner),f160)))

FLAT_SESSIONS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(CHECKS_OUT)/flat/$(mode)_$(corner)))
FLAT_SESSIONS_f160 = $(foreach corner,$(FLAT_CORNERS),$(CHECKS_OUT)/flat/func_f160_$(corner) $(CHECKS_OUT)/flat/shift_$(corner))

flat-timing: $(addsuffix /summary.txt,$(FLAT_SESSIONS))
	$(PYTHON) scripts/flat_timing.py $(FLAT_SESSIONS)

# the fast grade: the func mode at 6.250 ns; the shift mode is the same in both grades
flat-timing-f160: $(addsuffix /summary.txt,$(FLAT_SESSIONS_f160))
	$(PYTHON) scripts/flat_timing.py $(FLAT_SESSIONS_f160)

# clock arrivals in the func mode at all three corners, for the chip's clock
# plan, and each port register's distance from its level's mean arrival; the
# typical session is read by flat-clocks only
$(eval $(call flat_session,func,typ_1p20V_25C))
FLAT_CLOCK_SESSIONS = $(foreach corner,$(FLAT_CLOCK_CORNERS),$(CHECKS_OUT)/flat/func_$(corner))
FLAT_CLOCK_SESSIONS_f160 = $(foreach corner,$(FLAT_CLOCK_CORNERS),$(CHECKS_OUT)/flat/func_f160_$(corner))

flat-clocks: $(addsuffix /summary.txt,$(FLAT_CLOCK_SESSIONS))
	$(PYTHON) scripts/flat_clocks.py $(FLAT_CLOCK_SESSIONS)

flat-clocks-f160: $(addsuffix /summary.txt,$(FLAT_CLOCK_SESSIONS_f160))
	$(PYTHON) scripts/flat_clocks.py $(FLAT_CLOCK_SESSIONS_f160)

# partition utilization and channels, from the routed DEFs
OUTLINE_PARTITION_DEF ?= build/mpa_part/route.def
OUTLINE_TOP_DEF ?= build/mpa_top/route.def

check-outline:
	$(PYTHON) scripts/check_outline.py --partition-def $(OUTLINE_PARTITION_DEF) --top-def $(OUTLINE_TOP_DEF) \
		--lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(CHECKS_MEMORY_LEFS) $(FINAL_DIR)/mpa_part/mpa_part.lef

# signal pins of the routed levels against a committed pin record; mode
# release holds every pin where the record has it, mode derivative holds
# edge, layer and order only. DEFs and records are paired in order.
PIN_BASE_RELEASE = 3.0
PIN_LEVELS = mpa_part mpa_top
PIN_CHECK_MODE ?= release
PIN_CHECK_DEF ?= $(foreach level,$(PIN_LEVELS),build/$(level)/route.def)
PIN_CHECK_AGAINST ?= $(foreach level,$(PIN_LEVELS),pins/release-$(PIN_BASE_RELEASE)/$(level).csv)

.PHONY: pin-check pin-record
pin-check:
	$(PYTHON) scripts/pin_record.py $(PIN_CHECK_MODE) $(addprefix --def ,$(PIN_CHECK_DEF)) \
		$(addprefix --against ,$(PIN_CHECK_AGAINST))

# a release's pin records from its routed DEFs, for the next release's check
PIN_RELEASE ?=
PIN_RECORD_BUILD ?= build
PIN_RECORD_LEVELS ?= $(PIN_LEVELS)

pin-record:
	@test -n "$(PIN_RELEASE)" || { echo "pin-record: set PIN_RELEASE, for example PIN_RELEASE=3.1"; exit 1; }
	mkdir -p pins/release-$(PIN_RELEASE)
	$(foreach level,$(PIN_RECORD_LEVELS),$(PYTHON) scripts/pin_record.py write $(PIN_RECORD_BUILD)/$(level)/route.def \
		pins/release-$(PIN_RELEASE)/$(level).csv &&) true

# idle over full-load power of the standard cells, from the testbench's runs on the final netlists
# The limit is judged at the first corner, the slow one. The typical figure
# is printed beside it.
POWER_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
POWER_CORNER_ARGS = $(foreach corner,$(POWER_CORNERS),--corner $(corner) $(FINAL_DIR)/mpa_top/mpa_top_$(corner).spef \
	$(FINAL_DIR)/mpa_part/mpa_part_$(corner).spef $(call FLAT_LIBS,$(corner)))
POWER_MEMORY_MODELS = $(foreach memory,$(FLOW_MEMORIES),$(PLATFORM_DIR)/verilog/$(memory).v) \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

IDLE_POWER = $(PYTHON) scripts/idle_power.py --netlists $(FLAT_NETLISTS) $(POWER_CORNER_ARGS) \
		--sdc $(mpa_top_SDC) --cell-lib $(call FLOW_CELL_LIB,$(firstword $(POWER_CORNERS))) \
		--memory-models $(POWER_MEMORY_MODELS) --own-models tests/models/sg13g2_slgcp_1.v \
		--bench $(shell $(DESIGN_BENCH) files) --window tests/power/power_window.sv --sta "$(STA)" --threads $(THREADS)

idle-power:
	$(IDLE_POWER) --out $(CHECKS_OUT)/power

# the fast grade's limits are release 2.0's targets scaled by 160/137.5
idle-power-f160:
	$(IDLE_POWER) --out $(CHECKS_OUT)/power_f160 --period-ns $(GRADE_PERIOD_f160) --max-idle-mw 12.68 \
		--max-workload-mw 103.1

# current density of the supply nets against the kit's DC limits, from each level's sign-off IR run at
# both grades
DENSITY_LEVELS ?= build/signoff/mpa_part build/signoff/mpa_top build/signoff/mpa_part_f160 build/signoff/mpa_top_f160

.PHONY: current-density
current-density:
	$(PYTHON) scripts/current_density.py --out $(CHECKS_OUT)/current_density --levels $(DENSITY_LEVELS) \
		--tech-lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef \
		--lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(CHECKS_MEMORY_LEFS) $(FINAL_DIR)/mpa_part/mpa_part.lef

# hand-off views read back by the tools that take them, with the slack of
# each mode against the sign-off run of the same layout; the fast grade's
# views differ in their func constraints alone
READBACK_ARGS ?=
READBACK_OUT ?= $(CHECKS_OUT)/views_readback

.PHONY: views-readback views-readback-f160
READBACK_F160_DIR ?= build/handoff-f160
READBACK_F160_RUNS ?= --run mpa_part build/signoff/mpa_part_f160 build/mpa_part/final.gds \
	--run mpa_top build/signoff/mpa_top_f160 build/mpa_top/final.gds

views-readback-f160:
	$(MAKE) --no-print-directory views-readback FINAL_DIR=$(READBACK_F160_DIR) READBACK_OUT=$(CHECKS_OUT)/views_readback_f160 \
		READBACK_ARGS="--sky130-handoff build/handoff $(READBACK_F160_RUNS)"

views-readback:
	$(PYTHON) scripts/read_views.py --handoff $(FINAL_DIR) --out $(READBACK_OUT) \
		--sta "$(STA)" --openroad "$(OPENROAD)" --tech-lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef \
		$(foreach corner,$(FLOW_CORNERS),--corner $(corner) $(call FLAT_LIBS,$(corner))) \
		--setup-corner slow_1p08V_125C --hold-corner fast_1p32V_m40C --modes $(FLOW_MODES) \
		--sky130-libs $(FLOW_SKY130_LIBS) --signoff build/signoff $(READBACK_ARGS)

# the kit's antenna deck with diodes counted only at the layers where they
# join a net, on the top's GDS with the partitions merged
ANTENNA_STRICT_GDS ?= build/mpa_top/final.gds

.PHONY: antenna-strict
antenna-strict:
	$(PYTHON) scripts/antenna_strict.py --gds $(ANTENNA_STRICT_GDS) --top mpa_top --out $(CHECKS_OUT)/antenna_strict \
		--threads $(THREADS)

# setup and hold of the handed-off sky130 reference at the corner of its
# synthesis, with ideal clocks and no wires
SKY130_TIMING_NETLIST ?= $(FINAL_DIR)/mpa_top_sky130/mpa_top_sky130.v
SKY130_TIMING_OUT ?= $(CHECKS_OUT)/sky130_timing

.PHONY: sky130-timing
sky130-timing:
	$(PYTHON) scripts/sky130_timing.py --sta "$(STA)" --libs $(FLOW_SKY130_LIBS) --netlist $(SKY130_TIMING_NETLIST) \
		--sdc $(FINAL_DIR)/mpa_top_sky130/mpa_top_sky130_func.sdc --top mpa_top --out $(SKY130_TIMING_OUT)

# every level of both releases from its sources to GDS, the sign-off command
# on each level and the project's own checks; every step runs, and the target
# fails if any did.
# The sky130 reference is synthesis-only. Its netlist is judged through an
# unplaced database, and its constraints by an early run on the netlist,
# because a whole run times only an extracted layout.
SIGNOFF_SKY130_CHECKS = lock,design,bench,size,gatesim,equiv,rtl,structure,crossings
PROJECT_CHECKS = scan-shift four-state power-up memory-checks unit-tests fir-mutant-equiv retime-equiv-correlator flat-timing flat-clocks \
	check-outline pin-check sky130-t512-stops \
	idle-power current-density views-readback sky130-timing spare-report flat-timing-f160 flat-clocks-f160 \
	idle-power-f160 views-readback-f160 antenna-strict
SIGNOFF_REPORTS = worst-paths cut-demand unit-table port-record

# release bars on the SG13G2 levels of both grades and an ECO's, on the databases of make signoff
GRADE_LEVELS = mpa_part mpa_top mpa_part_f160 mpa_top_f160
T512_LEVELS = mpa_part_t512 mpa_top_t512 mpa_part_t512_f160 mpa_top_t512_f160
RELEASE_LEVELS ?= $(GRADE_LEVELS) $(T512_LEVELS) $(if $(SIGNOFF_ECO),mpa_part_$(SIGNOFF_ECO) mpa_top_$(SIGNOFF_ECO))

.PHONY: release
release:
	status=0; \
	for level in $(RELEASE_LEVELS); do \
		$(SIGNOFF) run signoff/$$level.toml --release --out build/signoff-release/$$level || status=1; \
	done; \
	exit $$status

# worst setup and hold path of each level's sign-off run at both grades
WORST_PATHS_RUNS ?= build/signoff/mpa_part build/signoff/mpa_top build/signoff/mpa_part_f160 build/signoff/mpa_top_f160

.PHONY: worst-paths
worst-paths:
	$(PYTHON) scripts/worst_paths.py $(WORST_PATHS_RUNS)

# $(call keep_going,LIST,NAME,COMMAND) is a recipe line that runs COMMAND and
# adds NAME to the file LIST if it fails, so that the next line still runs
define keep_going
@echo "step: $(2)"; $(3) || echo $(2) >> $(1)

endef
failures = if [ -s $(1) ]; then echo "$(2): failed: $$(tr '\n' ' ' < $(1))"; exit 1; fi; echo "$(2): no step failed"

# A sign-off run takes four to five cores, so the standard grade's levels and
# then the sky130 reference run in one lane, the fast grade's levels in a
# second, and the project checks in a third on CHECK_THREADS. A check that
# reads a sign-off run waits for both grades' runs. The layouts keep
# CI_THREADS, because the router's result depends on its thread count.
# SIGNOFF_ECO names an ECO that a release carries beside its base, if any,
# with its own lane.
SIGNOFF_ECO ?=
SIGNOFF_ECO_UNIT_TESTS ?=
SIGNOFF_FAILED = build/signoff-failed.txt
CHECK_THREADS ?= 6
RUN_CHECKS = current-density views-readback views-readback-f160 worst-paths
LAYOUT_CHECKS = $(filter-out $(RUN_CHECKS),$(PROJECT_CHECKS) $(SIGNOFF_REPORTS))
signoff_step = $(call keep_going,$(SIGNOFF_FAILED),$(1),$(2))
signoff_run = $(call signoff_step,$(1),$(SIGNOFF) run signoff/$(1).toml --out build/signoff/$(1))
signoff_checks = $(foreach check,$(1),$(call signoff_step,$(check),$(MAKE) --no-print-directory $(check)))
SKY130_SIGNOFF = $(MAKE) THREADS=$(CI_THREADS) database-sky130 && \
	$(SIGNOFF) run signoff/mpa_top_sky130.toml --only $(SIGNOFF_SKY130_CHECKS) --out build/signoff/mpa_top_sky130
SKY130_EARLY = $(SIGNOFF) run signoff/mpa_top_sky130.toml --early $(FLOW_SKY130_NETLIST) --out build/signoff/mpa_top_sky130.early

.PHONY: signoff signoff-runs signoff-runs-f160 signoff-runs-sky130 signoff-checks signoff-checks-runs signoff-eco

signoff:
	$(MAKE) THREADS=$(CI_THREADS) synth synth-t512 layout layout-t512 views views-t512
	rm -f $(SIGNOFF_FAILED)
	$(MAKE) -j4 --output-sync=line THREADS=$(CHECK_THREADS) signoff-runs-sky130 signoff-runs-f160 signoff-checks-runs \
		signoff-checks-runs-t512 $(if $(SIGNOFF_ECO),signoff-eco)
	@$(call failures,$(SIGNOFF_FAILED),signoff)

# an ECO's layout on the base's routed partition, its levels and its checks
signoff-eco:
	$(call signoff_step,layout-$(SIGNOFF_ECO),$(MAKE) THREADS=$(CI_THREADS) ECO_NAME=$(SIGNOFF_ECO) \
		synth-part-eco layout-eco views-eco)
	$(call signoff_run,mpa_part_$(SIGNOFF_ECO))
	$(call signoff_run,mpa_top_$(SIGNOFF_ECO))
	$(call signoff_step,checks-$(SIGNOFF_ECO),$(MAKE) --no-print-directory ECO_NAME=$(SIGNOFF_ECO) \
		ECO_UNIT_TESTS="$(SIGNOFF_ECO_UNIT_TESTS)" eco-checks)

signoff-runs:
	$(call signoff_run,mpa_part)
	$(call signoff_run,mpa_top)

# the top's fast grade reads the partition's fast-grade run
signoff-runs-f160:
	$(call signoff_run,mpa_part_f160)
	$(call signoff_run,mpa_top_f160)

signoff-runs-sky130: signoff-runs
	$(call signoff_step,mpa_top_sky130,$(SKY130_SIGNOFF))
	$(call signoff_step,mpa_top_sky130.early,$(SKY130_EARLY))

signoff-checks:
	$(call signoff_checks,$(LAYOUT_CHECKS))

signoff-checks-runs: signoff-runs signoff-runs-f160 signoff-checks
	$(call signoff_checks,$(RUN_CHECKS))

# the derivative T512: its four levels in two lanes, and the project's
# checks on its layouts, views and sign-off runs in a third, with each
# check's settings pointed at the derivative
T512_RUNS = build/signoff/mpa_part_t512 build/signoff/mpa_top_t512 build/signoff/mpa_part_t512_f160 \
	build/signoff/mpa_top_t512_f160
T512_CHECK_SETTINGS = FINAL_DIR=build/handoff-t512 CHECKS_OUT=build/signoff-scripts-t512 \
	FLOW_MEMORIES="$(FLOW_T512_MEMORIES)" CHECKS_MEMORY_LEFS="$(mpa_part_t512_LEFS)" \
	CHECKS_DESIGN=design_t512.json CHECKS_DEFINES=MPA_T512 MEMORY_CHECKS_OUT=build/memory-checks-t512 \
	POWER_UP_OUT=build/power-up-t512 \
	OUTLINE_PARTITION_DEF=build/mpa_part_t512/route.def \
	OUTLINE_TOP_DEF=build/mpa_top_t512/route.def DENSITY_LEVELS="$(T512_RUNS)" WORST_PATHS_RUNS="$(T512_RUNS)" \
	SPARE_REPORT_LEVELS="mpa_part_t512 mpa_top_t512" SPARE_REPORT_OUT=build/spare-report-t512 \
	ANTENNA_STRICT_GDS=build/mpa_top_t512/final.gds PIN_CHECK_MODE=derivative \
	PIN_CHECK_DEF="build/mpa_part_t512/route.def build/mpa_top_t512/route.def" \
	PORT_RECORD_PART="build/mpa_part_t512/synth/netlist.v build/mpa_part_t512/views/mpa_part.v" \
	PORT_RECORD_TOP="build/mpa_top/synth/netlist.v build/mpa_top_t512/views/mpa_top.v" \
	PORT_RECORD_ARGS="--tap-memory RM_IHPSG13_1P_512x64_c2_bm_bist" \
	READBACK_ARGS="--sky130-handoff build/handoff --run mpa_part build/signoff/mpa_part_t512 build/mpa_part_t512/final.gds \
	--run mpa_top build/signoff/mpa_top_t512 build/mpa_top_t512/final.gds" \
	READBACK_F160_DIR=build/handoff-t512-f160 \
	READBACK_F160_RUNS="--run mpa_part build/signoff/mpa_part_t512_f160 build/mpa_part_t512/final.gds \
	--run mpa_top build/signoff/mpa_top_t512_f160 build/mpa_top_t512/final.gds"
T512_LAYOUT_CHECKS = memory-checks power-up flat-timing flat-clocks check-outline idle-power spare-report flat-timing-f160 \
	flat-clocks-f160 idle-power-f160 antenna-strict pin-check port-record
T512_RUN_CHECKS = current-density views-readback views-readback-f160 worst-paths
t512_checks = $(foreach check,$(1),$(call signoff_step,$(check)-t512,$(MAKE) --no-print-directory $(T512_CHECK_SETTINGS) $(check)))

.PHONY: signoff-runs-t512 signoff-runs-t512-f160 signoff-checks-t512 signoff-checks-runs-t512 checks-t512

# The derivative's levels follow the base's in the same lanes, and its checks
# follow the base's: with six lanes at once release-3.1-try1 ran out of
# memory and lost a sign-off run.
signoff-runs-t512: signoff-runs-sky130
	$(call signoff_run,mpa_part_t512)
	$(call signoff_run,mpa_top_t512)

signoff-runs-t512-f160: signoff-runs-f160
	$(call signoff_run,mpa_part_t512_f160)
	$(call signoff_run,mpa_top_t512_f160)

signoff-checks-t512: signoff-checks-runs
	$(call t512_checks,$(T512_LAYOUT_CHECKS))

signoff-checks-runs-t512: signoff-runs-t512 signoff-runs-t512-f160 signoff-checks-t512
	$(call t512_checks,$(T512_RUN_CHECKS))

# the same checks alone, on layouts and sign-off runs already made
checks-t512:
	rm -f $(SIGNOFF_FAILED)
	$(call t512_checks,$(T512_LAYOUT_CHECKS) $(T512_RUN_CHECKS))
	@$(call failures,$(SIGNOFF_FAILED),checks-t512)

include flow/eco.mk
