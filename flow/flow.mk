# The includer keeps its own default goal.
flow_default_goal := $(.DEFAULT_GOAL)

FLOW_LEVELS := mpa_part mpa_top
FLOW_STAGES := floorplan scan pdn place cts grt route
FLOW_STAMPS := build/stamps

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
FLOW_MEMORIES := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
FLOW_CELL_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(1).lib
FLOW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
FLOW_MEMORY_CORNER = $(subst m40C,m55C,$(1))

# memory views
# The memories' Liberty states the read data's capacitance limit as 6.4e-14
# in pF units, which no wire meets. The flow reads a copy with 0.064 pF.
build/flow_views/%.lib: $(PLATFORM_DIR)/lib/%.lib
	mkdir -p $(@D)
	sed 's/max_capacitance *: *"6.4e-14"/max_capacitance : 0.064/' $< > $@

FLOW_MEMORY_LIBS = $(foreach memory,$(or $(2),$(FLOW_MEMORIES)),build/flow_views/$(memory)_$(call FLOW_MEMORY_CORNER,$(1)).lib)
FLOW_CHECK_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
FLOW_CELL_GDS = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds
FLOW_LAYER_MAP = $(PLATFORM_DIR)/sg13g2.map
FLOW_GDS = python3 scripts/layout_gds.py

# partition
mpa_part_NETLIST ?= build/mpa_part/synth/netlist.v
mpa_part_SDC := constraints/mpa_part.sdc
mpa_part_LEFS := $(foreach memory,$(FLOW_MEMORIES),$(PLATFORM_DIR)/lef/$(memory).lef)
mpa_part_LIBS := $(call FLOW_CELL_LIB,slow_1p08V_125C) $(call FLOW_MEMORY_LIBS,slow_1p08V_125C)
mpa_part_FAST_LIBS := $(call FLOW_CELL_LIB,fast_1p32V_m40C) $(call FLOW_MEMORY_LIBS,fast_1p32V_m40C)
mpa_part_GDS := $(foreach memory,$(FLOW_MEMORIES),$(PLATFORM_DIR)/gds/$(memory).gds)
mpa_part_SCAN_CHAINS := clk 0 8
mpa_part_MIN_ROUTING_LAYER := Metal2
mpa_part_MAX_ROUTING_LAYER := Metal5
mpa_part_SUPPLY_PIN_LAYER := TopMetal1
mpa_part_TAP_MEMORY := RM_IHPSG13_1P_256x64_c2_bm_bist
mpa_part_TAP_MEMORIES := 2
mpa_part_PIN_RECORD :=
mpa_part_PORT_CLOCK_AIM :=

# top, with the partition from its routed views
mpa_top_NETLIST ?= build/mpa_top/synth/netlist.v
mpa_top_SDC := constraints/mpa_top.sdc
mpa_top_LEFS := build/mpa_part/views/mpa_part.lef
mpa_top_LIBS := $(call FLOW_CELL_LIB,slow_1p08V_125C) build/mpa_part/views/mpa_part_slow_1p08V_125C.lib
mpa_top_FAST_LIBS := $(call FLOW_CELL_LIB,fast_1p32V_m40C) build/mpa_part/views/mpa_part_fast_1p32V_m40C.lib
mpa_top_GDS := build/mpa_part/final.gds
mpa_top_SCAN_CHAINS := clk 32 4 pclk 36 1
mpa_top_MIN_ROUTING_LAYER := Metal2
mpa_top_MAX_ROUTING_LAYER := TopMetal1
mpa_top_SUPPLY_PIN_LAYER :=
mpa_top_TAP_MEMORY :=
mpa_top_TAP_MEMORIES := 0
mpa_top_PIN_RECORD :=
mpa_top_PORT_CLOCK_AIM :=

# ECO levels
# An ECO partition is the released routed partition after the stages of
# flow/eco.mk, and the ECO top is the released routed top with the ECO
# partition's views. ECO_NAME names the ECO and its patch folder under eco/,
# and no ECO level exists without it. A setting not named here is the
# released level's.
ECO_NAME ?=
ECO_PART := $(if $(ECO_NAME),mpa_part_$(ECO_NAME))
ECO_TOP := $(if $(ECO_NAME),mpa_top_$(ECO_NAME))
FLOW_ECO_LEVELS := $(ECO_PART) $(ECO_TOP)
FLOW_ROUTED_LEVELS := $(FLOW_LEVELS) $(FLOW_ECO_LEVELS) mpa_part_t512 mpa_top_t512
FLOW_GRADE_LEVELS := $(FLOW_LEVELS) mpa_part_t512 mpa_top_t512
ifneq ($(ECO_NAME),)
$(ECO_PART)_DESIGN := mpa_part
$(ECO_PART)_HANDOFF := build/handoff-$(ECO_NAME)/mpa_part
$(ECO_PART)_NETLIST := build/$(ECO_PART)/synth/netlist.v
$(ECO_TOP)_DESIGN := mpa_top
$(ECO_TOP)_HANDOFF := build/handoff-$(ECO_NAME)/mpa_top
$(ECO_TOP)_LEFS := build/$(ECO_PART)/views/mpa_part.lef
$(ECO_TOP)_LIBS := $(call FLOW_CELL_LIB,slow_1p08V_125C) build/$(ECO_PART)/views/mpa_part_slow_1p08V_125C.lib
$(ECO_TOP)_FAST_LIBS := $(call FLOW_CELL_LIB,fast_1p32V_m40C) build/$(ECO_PART)/views/mpa_part_fast_1p32V_m40C.lib
$(ECO_TOP)_GDS := build/$(ECO_PART)/final.gds
endif
# derivative T512
# Its partition has one 512x64 tap memory for both paths and its own
# outline; its top is the released top's netlist on that partition's views.
# Both keep the cell names of the levels they derive from.
FLOW_T512_LEVELS := mpa_part_t512 mpa_top_t512
FLOW_T512_MEMORIES := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
mpa_part_t512_DESIGN := mpa_part
mpa_part_t512_HANDOFF := build/handoff-t512/mpa_part
mpa_part_t512_HANDOFF_F160 := build/handoff-t512-f160/mpa_part
mpa_part_t512_NETLIST := build/mpa_part_t512/synth/netlist.v
mpa_part_t512_LEFS := $(foreach memory,$(FLOW_T512_MEMORIES),$(PLATFORM_DIR)/lef/$(memory).lef)
mpa_part_t512_LIBS := $(call FLOW_CELL_LIB,slow_1p08V_125C) $(call FLOW_MEMORY_LIBS,slow_1p08V_125C,$(FLOW_T512_MEMORIES))
mpa_part_t512_FAST_LIBS := $(call FLOW_CELL_LIB,fast_1p32V_m40C) $(call FLOW_MEMORY_LIBS,fast_1p32V_m40C,$(FLOW_T512_MEMORIES))
mpa_part_t512_GDS := $(foreach memory,$(FLOW_T512_MEMORIES),$(PLATFORM_DIR)/gds/$(memory).gds)
mpa_part_t512_TIE_MACROS := $(FLOW_T512_MEMORIES)
mpa_part_t512_TAP_MEMORY := RM_IHPSG13_1P_512x64_c2_bm_bist
mpa_part_t512_TAP_MEMORIES := 1
mpa_part_t512_PIN_RECORD := pins/release-3.0/mpa_part.csv
mpa_top_t512_PIN_RECORD := pins/release-3.0/mpa_top.csv
# the top's port registers get a planned clock arrival (flow/grt.tcl), at most
# 0.05 ns before the top's mean by the global routes' estimate
mpa_top_t512_PORT_CLOCK_AIM := 0.05
# routed cell area of the derivative's first layout (run outline-t512), on
# an outline sized from release 3.0's area less the 12,768 um2 of standard
# cells that the derivative's synthesis saves
mpa_part_t512_ROUTED_CELL_AREA := 499537
mpa_top_t512_DESIGN := mpa_top
mpa_top_t512_HANDOFF := build/handoff-t512/mpa_top
mpa_top_t512_HANDOFF_F160 := build/handoff-t512-f160/mpa_top
mpa_top_t512_LEFS := build/mpa_part_t512/views/mpa_part.lef
mpa_top_t512_LIBS := $(call FLOW_CELL_LIB,slow_1p08V_125C) build/mpa_part_t512/views/mpa_part_slow_1p08V_125C.lib
mpa_top_t512_FAST_LIBS := $(call FLOW_CELL_LIB,fast_1p32V_m40C) build/mpa_part_t512/views/mpa_part_fast_1p32V_m40C.lib
mpa_top_t512_GDS := build/mpa_part_t512/final.gds

FLOW_LEVEL_SETTINGS := NETLIST SDC LEFS LIBS FAST_LIBS GDS SCAN_CHAINS MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
	SUPPLY_PIN_LAYER HOLD_MARGIN LAYER_ADJUSTMENTS CELL_PADDING REGION_JOIN TIE_MACROS ENABLE_TREE_PORT CTS_NO_TIMING \
	TAP_MEMORY TAP_MEMORIES PIN_RECORD PORT_CLOCK_AIM ROUTED_CELL_AREA SPARE_GRID SPARE_LEAST_CELLS SPARE_CLOCKS
$(foreach level,$(FLOW_ECO_LEVELS) $(FLOW_T512_LEVELS),$(foreach setting,$(FLOW_LEVEL_SETTINGS),\
	$(eval $(level)_$(setting) ?= $$($($(level)_DESIGN)_$(setting)))))

# floorplan
# The partition's core is sized for the middle of its utilization window
# from the routed cell area (fill and decap left out) of a trial layout of
# release 2.0's RTL on release 1.1's core (run outline-20). Release 2.0's
# own layout routes 502,288 um2 on it, 52.6% (run layout-20).
# Release 2.1 adds the spare cells of up to 18 clusters of 332 um2 each
# (doc/floorplan.rst, section Spare cells), 5,977 um2 in all.
FLOW_UTILIZATION := 52.5
FLOW_PART_ROUTED_CELL_AREA := 507081
mpa_part_ROUTED_CELL_AREA := $(FLOW_PART_ROUTED_CELL_AREA)
mpa_top_ROUTED_CELL_AREA := $(FLOW_PART_ROUTED_CELL_AREA)
FLOW_MACRO_HALO := 10
FLOW_CORE_MARGIN := 10
FLOW_CAPTURE_ROW_FILL := 0.5
FLOW_PARTITION_CHANNEL := 20
FLOW_TOP_ASPECT := 1.5
FLOW_TOP_BAND := 80
FLOW_TOP_STRIP := 340
FLOW_TOP_REGION_FILL := 0.5
FLOW_TOP_PORT_COLUMN := 30
FLOW_TOP_BESIDE_HEIGHT := 440

# placement
FLOW_PLACE_DENSITY := 0.65
FLOW_GPL_TIMING_DRIVEN := 1
FLOW_PLACE_REPAIR_TIMING := 1
FLOW_MAX_WIRE_LENGTH := 600

# spare cells
# Each cluster holds 21 gates, flops and a spare constant 1, with their tie
# cells, and a spare clock gate that keeps its flops off the clock until an
# ECO opens it (doc/floorplan.rst, section Spare cells). The tie fanout stays
# one below the kit's limit of 8, so that a fix can hang one more input on a
# tie net.
FLOW_SPARE_CELLS := sg13g2_nand2_1 2 sg13g2_nand2_2 1 sg13g2_nor2_1 2 sg13g2_nor2_2 1 \
	sg13g2_and2_1 1 sg13g2_or2_1 1 sg13g2_xor2_1 2 sg13g2_xnor2_1 1 sg13g2_mux2_1 1 \
	sg13g2_a21oi_1 2 sg13g2_o21ai_1 1 sg13g2_inv_1 2 sg13g2_buf_4 1 sg13g2_dfrbpq_1 2 sg13g2_tiehi 1
FLOW_SPARE_TIE_CELL := sg13g2_tielo
FLOW_SPARE_TIE_FANOUT := 7
FLOW_SPARE_CLOCK_GATE := sg13g2_slgcp_1
mpa_part_SPARE_GRID := 6 3
mpa_part_SPARE_LEAST_CELLS := 200
mpa_part_SPARE_CLOCKS := clk
mpa_top_SPARE_GRID := 12 8
mpa_top_SPARE_LEAST_CELLS := 150
mpa_top_SPARE_CLOCKS := clk pclk

# constant pins of the memories share tie cells, up to the kit's fanout
# limit of 8 within 100 um (flow/common.tcl, share_memory_ties); release 2.1
# had one tie cell for each of 616 pins, 4,470 um2 of the partition
mpa_part_TIE_MACROS := $(FLOW_MEMORIES)
mpa_top_TIE_MACROS :=
FLOW_TIE_FANOUT := 8
FLOW_TIE_SPAN := 100

# the partition's scan enable gets a tree of its own before repair
# (flow/common.tcl, build_enable_tree)
mpa_part_ENABLE_TREE_PORT := scan_en
mpa_top_ENABLE_TREE_PORT :=
FLOW_ENABLE_TREE_CELL := sg13g2_buf_2
FLOW_ENABLE_TREE_FANOUT := 8

# clock tree and repair
FLOW_CTS_CLUSTER_SIZE := 8
FLOW_CTS_CLUSTER_DIAMETER := 60
FLOW_CTS_MAX_SKEW := 0.15
# The top's tree is built without regard to its data paths, which at
# 6.250 ns drew its registers' arrivals 0.88 ns apart (layout-30).
mpa_part_CTS_NO_TIMING := 0
mpa_top_CTS_NO_TIMING := 1
FLOW_CTS_ROOT_BUFFER := sg13g2_buf_8
FLOW_SETUP_MARGIN := 0.05
FLOW_PARTITION_DELAY_CELL := sg13g2_buf_4
FLOW_PARTITION_DELAY_CELLS := 6
FLOW_PARTITION_DELAY_STEP := 0.1
FLOW_PARTITION_DELAY_AIM := -0.15

# The partition keeps 0.1 ns of hold in hand because its memories' hold
# times (up to 1.4 ns at the slow corner) leave little for the wires to
# eat. Its port paths keep 0.05 ns more through the layout mode's input
# delays (constraints/mpa_part.sdc): release 2.1 repaired to 0.1 ns and
# sign-off read 0.022 ns on scan_in[7] into the loader. The top has no
# memories. Its partitions' clock pins are delayed
# (flow/grt.tcl), which brings its paths into them near their hold limit,
# so it keeps more than the 0.05 ns of release 1.1, whose sign-off hold
# margin of 0.088 ns it must not fall below.
mpa_part_HOLD_MARGIN := 0.1
mpa_top_HOLD_MARGIN := 0.12

# routing
# Metal2 and Metal3 are derated most because they also carry the pin
# access. The top's logic sits at half the partition's density, and its
# crowding is at the edges of the regions, where the full derating leaves
# the global route short of tracks that detailed routing still has.
mpa_part_LAYER_ADJUSTMENTS := Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15
mpa_top_LAYER_ADJUSTMENTS := Metal2 0.5 Metal3 0.35 Metal4 0.15 Metal5 0.15 TopMetal1 0.15
FLOW_GRT_OVERFLOW_LIMIT := 10
mpa_part_CELL_PADDING := 0
mpa_top_CELL_PADDING := 1
mpa_part_REGION_JOIN := neighbours
mpa_top_REGION_JOIN := loads
FLOW_REGION_JOIN_REACH := 30
FLOW_DETAIL_MIN_LAYER := Metal1
FLOW_ANTENNA_CELL := sg13g2_antennanp
FLOW_ANTENNA_MARGIN := 10
FLOW_FILL_CELLS := sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
FLOW_RCX_RULES := $(PLATFORM_DIR)/IHP_rcx_patterns.rules
FLOW_RC_SCALES := slow 1.12 typ 1.0 fast 0.88

# An ECO level keeps the cell name of the level it changes, and its views
# are named for the cell, since the integrator takes them as that cell.
flow_design = $(or $($(1)_DESIGN),$(1))
flow_views = build/$(1)/views/$(call flow_design,$(1))

flow_environment = \
	DESIGN_NAME=$(call flow_design,$(1)) \
	PLATFORM_DIR=$(PLATFORM_DIR) \
	TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef \
	SC_LEF=$(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	ADDITIONAL_LEFS="$($(1)_LEFS)" \
	LIB_FILES="$($(1)_LIBS)" \
	FAST_LIB_FILES="$($(1)_FAST_LIBS)" \
	SYNTH_NETLIST_FILES=$($(1)_NETLIST) \
	SDC_FILE=$($(1)_SDC) \
	RESULTS_DIR=build/$(1) \
	REPORTS_DIR=build/$(1)/reports \
	PLACE_SITE=CoreSite \
	CORE_UTILIZATION=$(FLOW_UTILIZATION) \
	PART_ROUTED_CELL_AREA=$($(1)_ROUTED_CELL_AREA) \
	TAP_MEMORY=$($(1)_TAP_MEMORY) \
	TAP_MEMORIES=$($(1)_TAP_MEMORIES) \
	PIN_RECORD=$($(1)_PIN_RECORD) \
	PORT_CLOCK_AIM=$($(1)_PORT_CLOCK_AIM) \
	CORE_MARGIN=$(FLOW_CORE_MARGIN) \
	MACRO_HALO=$(FLOW_MACRO_HALO) \
	CAPTURE_ROW_FILL=$(FLOW_CAPTURE_ROW_FILL) \
	PARTITION_CHANNEL=$(FLOW_PARTITION_CHANNEL) \
	TOP_ASPECT=$(FLOW_TOP_ASPECT) \
	TOP_BAND=$(FLOW_TOP_BAND) \
	TOP_STRIP=$(FLOW_TOP_STRIP) \
	TOP_REGION_FILL=$(FLOW_TOP_REGION_FILL) \
	TOP_PORT_COLUMN=$(FLOW_TOP_PORT_COLUMN) \
	TOP_BESIDE_HEIGHT=$(FLOW_TOP_BESIDE_HEIGHT) \
	MIN_ROUTING_LAYER=$($(1)_MIN_ROUTING_LAYER) \
	MAX_ROUTING_LAYER=$($(1)_MAX_ROUTING_LAYER) \
	IO_PLACER_H=Metal3 \
	IO_PLACER_V=Metal2 \
	PLACE_DENSITY=$(FLOW_PLACE_DENSITY) \
	GPL_TIMING_DRIVEN=$(FLOW_GPL_TIMING_DRIVEN) \
	PLACE_REPAIR_TIMING=$(FLOW_PLACE_REPAIR_TIMING) \
	MAX_WIRE_LENGTH=$(FLOW_MAX_WIRE_LENGTH) \
	SCAN_CHAINS="$($(1)_SCAN_CHAINS)" \
	SPARE_CELLS="$(FLOW_SPARE_CELLS)" \
	SPARE_TIE_CELL=$(FLOW_SPARE_TIE_CELL) \
	TIE_MACROS="$($(1)_TIE_MACROS)" \
	TIE_FANOUT=$(FLOW_TIE_FANOUT) \
	TIE_SPAN=$(FLOW_TIE_SPAN) \
	ENABLE_TREE_PORT=$($(1)_ENABLE_TREE_PORT) \
	ENABLE_TREE_CELL=$(FLOW_ENABLE_TREE_CELL) \
	ENABLE_TREE_FANOUT=$(FLOW_ENABLE_TREE_FANOUT) \
	SPARE_TIE_FANOUT=$(FLOW_SPARE_TIE_FANOUT) \
	SPARE_CLOCK_GATE=$(FLOW_SPARE_CLOCK_GATE) \
	SPARE_SCAN_ENABLE=scan_en \
	SPARE_GRID="$($(1)_SPARE_GRID)" \
	SPARE_LEAST_CELLS=$($(1)_SPARE_LEAST_CELLS) \
	SPARE_CLOCKS="$($(1)_SPARE_CLOCKS)" \
	CTS_CLUSTER_SIZE=$(FLOW_CTS_CLUSTER_SIZE) \
	CTS_CLUSTER_DIAMETER=$(FLOW_CTS_CLUSTER_DIAMETER) \
	CTS_MAX_SKEW=$(FLOW_CTS_MAX_SKEW) \
	CTS_HOOK=$(FLOW_CTS_HOOK) \
	CTS_NO_TIMING=$($(1)_CTS_NO_TIMING) \
	CTS_ROOT_BUFFER=$(FLOW_CTS_ROOT_BUFFER) \
	SETUP_MARGIN=$(FLOW_SETUP_MARGIN) \
	PARTITION_DELAY_CELL=$(FLOW_PARTITION_DELAY_CELL) \
	PARTITION_DELAY_CELLS=$(FLOW_PARTITION_DELAY_CELLS) \
	PARTITION_DELAY_STEP=$(FLOW_PARTITION_DELAY_STEP) \
	PARTITION_DELAY_AIM=$(FLOW_PARTITION_DELAY_AIM) \
	HOLD_MARGIN=$($(1)_HOLD_MARGIN) \
	LAYER_ADJUSTMENTS="$($(1)_LAYER_ADJUSTMENTS)" \
	CELL_PADDING=$($(1)_CELL_PADDING) \
	REGION_JOIN=$($(1)_REGION_JOIN) \
	REGION_JOIN_REACH=$(FLOW_REGION_JOIN_REACH) \
	GRT_OVERFLOW_LIMIT=$(FLOW_GRT_OVERFLOW_LIMIT) \
	DETAIL_MIN_LAYER=$(FLOW_DETAIL_MIN_LAYER) \
	ANTENNA_CELL=$(FLOW_ANTENNA_CELL) \
	ANTENNA_MARGIN=$(FLOW_ANTENNA_MARGIN) \
	FILL_CELLS="$(FLOW_FILL_CELLS)" \
	RCX_RULES=$(FLOW_RCX_RULES) \
	RC_SCALES="$(FLOW_RC_SCALES)" \
	SUPPLY_PIN_LAYER="$($(1)_SUPPLY_PIN_LAYER)"

# $(call flow_run,LEVEL,LOG,SCRIPT[,MORE VARIABLES])
flow_run = echo "flow: $(1) $(2)" && mkdir -p build/$(1)/logs && \
	$(call flow_environment,$(1)) $(4) $(PNR) $(3) > build/$(1)/logs/$(2).log 2>&1 || \
	{ tail -n 30 build/$(1)/logs/$(2).log; exit 1; }

# Each stage depends on a content stamp of its scripts, settings, tool
# version and the database before it, so a stage is redone when one of these
# changes, not when a date moves.
flow_settings = '$(PNR_VERSION) $(call flow_environment,$(1))'
flow_common = flow/common.tcl $$($(1)_SDC) /opt/signoff/sdc.tcl $$($(1)_LEFS) $$($(1)_LIBS) $$($(1)_FAST_LIBS)

# $(call flow_stage,LEVEL,STAGE,SCRIPT,MORE SCRIPTS,DATABASE BEFORE)
define flow_stage
$(FLOW_STAMPS)/$(1).$(2): $(5) $$($(1)_LEFS) $$($(1)_LIBS) $$($(1)_FAST_LIBS) FORCE
	@$$(STAMP) $$@ --text $(call flow_settings,$(1)) $(3) $(4) $(5) $(call flow_common,$(1))

build/$(1)/$(2).odb: $(FLOW_STAMPS)/$(1).$(2)
	@$$(call flow_run,$(1),$(2),$(3))
endef

define flow_level
$(call flow_stage,$(1),floorplan,flow/floorplan_$(call flow_design,$(1)).tcl,flow/scan.tcl $($(1)_PIN_RECORD),$$($(1)_NETLIST))
$(call flow_stage,$(1),scan,flow/scan_replace.tcl,flow/scan.tcl,build/$(1)/floorplan.odb)
$(call flow_stage,$(1),pdn,flow/pdn_$(call flow_design,$(1)).tcl,,build/$(1)/scan.odb)
$(call flow_stage,$(1),place,flow/place.tcl,flow/scan.tcl flow/spares.tcl,build/$(1)/pdn.odb)
$(call flow_stage,$(1),cts,flow/cts.tcl,$(FLOW_CTS_HOOK),build/$(1)/place.odb)
$(call flow_stage,$(1),grt,flow/grt.tcl,,build/$(1)/cts.odb)
$(call flow_stage,$(1),route,flow/route.tcl,,build/$(1)/grt.odb)

build/$(1)/logs/congestion.log: build/$(1)/place.odb flow/congestion.tcl flow/common.tcl
	@$$(call flow_run,$(1),congestion,flow/congestion.tcl)

$(foreach stage,$(FLOW_STAGES),$(1)-$(stage)): $(1)-%: build/$(1)/%.odb
$(1)-timing: build/$(1)/reports/place_func.rpt build/$(1)/reports/place_func_f160.rpt
$(1)-congestion: build/$(1)/logs/congestion.log
$(1)-picture: build/$(1)/place.png
endef

# pictures, GDS and views of a routed level
define flow_outputs
# pictures
build/$(1)/%.png: build/$(1)/%.odb flow/picture.tcl
	@echo "flow: $(1) picture $$*"
	@$(call flow_environment,$(1)) PICTURE_DEF=build/$(1)/$$*.def PICTURE_PNG=$$@ \
		$$(OPENROAD) flow/picture.tcl > build/$(1)/logs/picture_$$*.log 2>&1

# a small one of the routed level, for the README
build/$(1)/route_small.png: build/$(1)/route.odb flow/picture.tcl
	@$(call flow_environment,$(1)) PICTURE_DEF=build/$(1)/route.def PICTURE_PNG=$$@ PICTURE_PIXELS=640 \
		$$(OPENROAD) flow/picture.tcl > build/$(1)/logs/picture_route_small.log 2>&1

# the routed level with its spare cells marked, and at an ECO level the
# flight lines of the ECO's new nets
build/$(1)/route_spares.png: build/$(1)/route.odb flow/picture.tcl
	@$(call flow_environment,$(1)) PICTURE_DEF=build/$(1)/route.def PICTURE_PNG=$$@ \
		PICTURE_MARK="spare_*" $(if $(filter $(ECO_PART),$(1)),PICTURE_NETS="$(ECO_NAME)_*") \
		$$(OPENROAD) flow/picture.tcl > build/$(1)/logs/picture_route_spares.log 2>&1

# timing of a stage in one mode
build/$(1)/reports/%_func.rpt build/$(1)/reports/%_shift.rpt: build/$(1)/%.odb flow/timing.tcl flow/common.tcl
	@$$(call flow_run,$(1),timing_$$*_func,flow/timing.tcl,TIMING_STAGE=$$* SIGNOFF_MODE=func)
	@$$(call flow_run,$(1),timing_$$*_shift,flow/timing.tcl,TIMING_STAGE=$$* SIGNOFF_MODE=shift)

# and in the func mode at the fast grade's core period
build/$(1)/reports/%_func_f160.rpt: build/$(1)/%.odb flow/timing.tcl flow/common.tcl
	@$$(call flow_run,$(1),timing_$$*_func_f160,flow/timing.tcl,TIMING_STAGE=$$* SIGNOFF_MODE=func CORE_PERIOD=6.250 \
		TIMING_NAME=func_f160)

# GDS, the cells' and memories' layouts merged into the routed DEF
$(FLOW_STAMPS)/$(1).gds: build/$(1)/route.odb $$($(1)_GDS) FORCE
	@$$(STAMP) $$@ --text $(call flow_settings,$(1)) scripts/layout_gds.py build/$(1)/route.def \
		$$($(1)_LEFS) $$($(1)_GDS) $(FLOW_CELL_GDS) $(FLOW_LAYER_MAP)

build/$(1)/final.gds: $(FLOW_STAMPS)/$(1).gds
	@echo "flow: $(1) gds"
	@$(FLOW_GDS) --def build/$(1)/route.def --top $(call flow_design,$(1)) --out $$@ \
		--lef $(FLOW_CHECK_LEFS) $$($(1)_LEFS) --gds $(FLOW_CELL_GDS) $$($(1)_GDS) \
		--map $(FLOW_LAYER_MAP) > build/$(1)/logs/gds.log 2>&1 || { tail -n 30 build/$(1)/logs/gds.log; exit 1; }

# views of the routed level
# Each corner's timing view and parasitics are written in a session of its
# own, from the constraints without set_driving_cell, so that no corner
# borrows another's delays and no arc carries the driver of the clock port.
$(call flow_views,$(1)).sdc: $$($(1)_SDC)
	mkdir -p $$(@D)
	grep -v set_driving_cell $$< > $$@

$(FLOW_STAMPS)/$(1).views: build/$(1)/route.odb $(call flow_views,$(1)).sdc FORCE
	@$$(STAMP) $$@ --text $(call flow_settings,$(1)) flow/views.tcl flow/spef.tcl flow/common.tcl build/$(1)/route.odb \
		$(call flow_views,$(1)).sdc $(foreach corner,$(FLOW_CORNERS),$(call FLOW_CELL_LIB,$(corner)))

$(call flow_views,$(1)).lef $(call flow_views,$(1)).v &: $(FLOW_STAMPS)/$(1).views
	@$$(call flow_run,$(1),views_lef,flow/views.tcl,VIEWS_LEF=$(call flow_views,$(1)).lef \
		VIEWS_NETLIST=$(call flow_views,$(1)).v SDC_FILE=$(call flow_views,$(1)).sdc)

$(1)-timing-route: build/$(1)/reports/route_func.rpt
$(1)-gds: build/$(1)/final.gds build/$(1)/route.png
$(1)-views: $(call flow_views,$(1)).lef $(foreach corner,$(FLOW_CORNERS),$(call flow_views,$(1))_$(corner).lib)
endef

$(foreach level,$(FLOW_GRADE_LEVELS),$(eval $(call flow_level,$(level))))
$(foreach level,$(FLOW_ROUTED_LEVELS),$(eval $(call flow_outputs,$(level))))

# $(call flow_view,LEVEL,CORNER)
define flow_view
$(call flow_views,$(1))_$(2).spef: $(FLOW_STAMPS)/$(1).views
	@echo "flow: $(1) parasitics $(2)"
	@$(call flow_environment,$(1)) SPEF_LEFS="$(FLOW_CHECK_LEFS) $$($(1)_LEFS)" SPEF_DEF=build/$(1)/route.def \
		SPEF_OUT=$$@ SPEF_CORNER=$(2) $$(OPENROAD) flow/spef.tcl > build/$(1)/logs/spef_$(2).log 2>&1 || \
		{ tail -n 30 build/$(1)/logs/spef_$(2).log; exit 1; }

$(call flow_views,$(1))_$(2).lib: $(FLOW_STAMPS)/$(1).views \
		$(call FLOW_CELL_LIB,$(2)) $$(call $(1)_CORNER_LIBS,$(2))
	@$$(call flow_run,$(1),views_$(2),flow/views.tcl,VIEWS_LIB=$(call flow_views,$(1))_$(2).lib \
		VIEWS_SPEF=build/$(1)/views/router_$(2).spef VIEWS_CORNER=$(2) \
		LIB_FILES="$(call FLOW_CELL_LIB,$(2)) $$(call $(1)_CORNER_LIBS,$(2))" SDC_FILE=$(call flow_views,$(1)).sdc)
endef

mpa_part_CORNER_LIBS = $(call FLOW_MEMORY_LIBS,$(1))
mpa_top_CORNER_LIBS = build/mpa_part/views/mpa_part_$(1).lib
ifneq ($(ECO_NAME),)
$(ECO_PART)_CORNER_LIBS = $(call mpa_part_CORNER_LIBS,$(1))
$(ECO_TOP)_CORNER_LIBS = build/$(ECO_PART)/views/mpa_part_$(1).lib
endif
mpa_part_t512_CORNER_LIBS = $(call FLOW_MEMORY_LIBS,$(1),$(FLOW_T512_MEMORIES))
mpa_top_t512_CORNER_LIBS = build/mpa_part_t512/views/mpa_part_$(1).lib

$(foreach level,$(FLOW_ROUTED_LEVELS),$(foreach corner,$(FLOW_CORNERS),$(eval $(call flow_view,$(level),$(corner)))))

# each corner's Liberty and parasitics of a level, as Tcl dictionaries
flow_corner_libs = $(foreach corner,$(FLOW_CORNERS),$(corner) {$(call FLOW_CELL_LIB,$(corner)) $(call $(1)_CORNER_LIBS,$(corner))})
flow_corner_spefs = $(foreach corner,$(FLOW_CORNERS),$(corner) $(call flow_views,$(1))_$(corner).spef)

# $(call flow_mode_view,LEVEL,MODE[,NAME,VARIABLES]): NAME and VARIABLES
# give a grade's view of a mode, such as the func mode at the fast grade's
# core period
define flow_mode_view
$(call flow_views,$(1))_$(or $(3),$(2)).sdc: $(FLOW_STAMPS)/$(1).views $$($(1)_SDC) \
		$(foreach corner,$(FLOW_CORNERS),$(call flow_views,$(1))_$(corner).spef) \
		$(foreach corner,$(FLOW_CORNERS),$(call FLOW_CELL_LIB,$(corner)) $(call $(1)_CORNER_LIBS,$(corner)))
	@$$(call flow_run,$(1),views_sdc_$(or $(3),$(2)),flow/views.tcl,VIEWS_SDC=$$@ SIGNOFF_MODE=$(2) $(4) \
		VIEWS_CORNER_LIBS="$(call flow_corner_libs,$(1))" VIEWS_CORNER_SPEFS="$(call flow_corner_spefs,$(1))")
endef

FLOW_MODES := func shift

$(foreach level,$(FLOW_ROUTED_LEVELS),$(foreach mode,$(FLOW_MODES),$(eval $(call flow_mode_view,$(level),$(mode)))))
$(foreach level,$(FLOW_GRADE_LEVELS),$(eval $(call flow_mode_view,$(level),func,func_f160,CORE_PERIOD=6.250)))

# hand-off views
FLOW_HANDOFF_VIEWS = final.gds $(addprefix views/$(call flow_design,$(1)),.lef .v \
	$(foreach corner,$(FLOW_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(FLOW_MODES),_$(mode).sdc))
flow_handoff_dir = $(or $($(1)_HANDOFF),build/handoff/$(1))

define flow_handoff
$(call flow_handoff_dir,$(1))/.done: $(addprefix build/$(1)/,$(call FLOW_HANDOFF_VIEWS,$(1)))
	rm -rf $$(@D)
	mkdir -p $$(@D)
	cp build/$(1)/final.gds $$(@D)/$(call flow_design,$(1)).gds
	cp $(addprefix build/$(1)/views/,$(notdir $(filter-out final.gds,$(call FLOW_HANDOFF_VIEWS,$(1))))) $$(@D)/
	touch $$@
endef

$(foreach level,$(FLOW_ROUTED_LEVELS),$(eval $(call flow_handoff,$(level))))

# the fast grade's hand-off: the same views, with the func constraints at
# its core period
flow_handoff_f160_dir = $(or $($(1)_HANDOFF_F160),build/handoff-f160/$(1))

define flow_handoff_f160
$(call flow_handoff_f160_dir,$(1))/.done: $(call flow_handoff_dir,$(1))/.done $(call flow_views,$(1))_func_f160.sdc
	rm -rf $$(@D)
	mkdir -p $$(@D)
	cp $(call flow_handoff_dir,$(1))/* $$(@D)/
	cp $(call flow_views,$(1))_func_f160.sdc $$(@D)/$(call flow_design,$(1))_func.sdc
	touch $$@
endef

$(foreach level,$(FLOW_GRADE_LEVELS),$(eval $(call flow_handoff_f160,$(level))))

# The sky130 reference is handed off as its buffered netlist with the func
# constraints, written from a session on that netlist. The constraint reader
# also loads the platform's wire settings, here those of sky130hd.
FLOW_SKY130_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
	$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
FLOW_SKY130_NETLIST = build/mpa_top_sky130/buffered.v

sky130_environment = DESIGN_NAME=mpa_top RESULTS_DIR=build/mpa_top_sky130 REPORTS_DIR=build/mpa_top_sky130/reports \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd SDC_FILE=constraints/mpa_top_sky130.sdc LIB_FILES="$(FLOW_SKY130_LIBS)"

# buffers on the unplaced netlist
# The repair keeps 60% of the kit's 1.5 ns slew limit in hand, for the wires
# that the unplaced netlist lacks. Tighter fanout limits gave chains of
# single-strength buffers, since nothing is placed to build trees from.
FLOW_SKY130_MAX_FANOUT := 64
FLOW_SKY130_SLEW_MARGIN := 60
FLOW_SKY130_DONT_USE := sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_* \
	sky130_fd_sc_hd__dl* sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__ebufn* sky130_fd_sc_hd__einv* \
	sky130_fd_sc_hd__sdlclkp_*
sky130_buffer_settings = BUFFER_SOURCE=build/mpa_top_sky130/synth/netlist.v BUFFER_NETLIST=$(FLOW_SKY130_NETLIST) \
	BUFFER_MAX_FANOUT=$(FLOW_SKY130_MAX_FANOUT) BUFFER_SLEW_MARGIN=$(FLOW_SKY130_SLEW_MARGIN) \
	BUFFER_DONT_USE="$(FLOW_SKY130_DONT_USE)" BUFFER_LEFS="$(SKY130_LEFS)"

$(FLOW_STAMPS)/mpa_top_sky130.buffer: build/mpa_top_sky130/synth/netlist.v FORCE
	@$(STAMP) $@ --text '$(PNR_VERSION) $(sky130_environment) $(sky130_buffer_settings)' flow/buffer_sky130.tcl \
		flow/common.tcl $< constraints/mpa_top_sky130.sdc /opt/signoff/sdc.tcl $(FLOW_SKY130_LIBS) $(SKY130_LEFS)

$(FLOW_SKY130_NETLIST): $(FLOW_STAMPS)/mpa_top_sky130.buffer
	@echo "flow: mpa_top_sky130 buffers"
	@mkdir -p build/mpa_top_sky130/logs
	@$(sky130_environment) $(sky130_buffer_settings) $(PNR) flow/buffer_sky130.tcl > build/mpa_top_sky130/logs/buffer.log 2>&1 || \
		{ tail -n 30 build/mpa_top_sky130/logs/buffer.log; exit 1; }

.PHONY: buffer-sky130
buffer-sky130: $(FLOW_SKY130_NETLIST)

build/handoff/mpa_top_sky130/.done: $(FLOW_SKY130_NETLIST) constraints/mpa_top_sky130.sdc flow/views.tcl flow/common.tcl
	rm -rf $(@D)
	mkdir -p $(@D) build/mpa_top_sky130/logs
	$(sky130_environment) VIEWS_SOURCE=$< VIEWS_LEFS="$(SKY130_LEFS)" VIEWS_SDC=$(@D)/mpa_top_sky130_func.sdc \
		$(PNR) flow/views.tcl > build/mpa_top_sky130/logs/views_sdc_func.log 2>&1 || \
		{ tail -n 30 build/mpa_top_sky130/logs/views_sdc_func.log; exit 1; }
	cp $< $(@D)/mpa_top_sky130.v
	touch $@

views: build/handoff/mpa_top_sky130/.done

# checks
FLOW_CHECK = python3 scripts/check_floorplan.py

check-floorplan-mpa_part: build/mpa_part/place.odb
	$(FLOW_CHECK) --def build/mpa_part/place.def --level partition --lef $(FLOW_CHECK_LEFS) $(mpa_part_LEFS) \
		--utilization $(FLOW_UTILIZATION) --routed-area $(FLOW_PART_ROUTED_CELL_AREA) \
		--margin $(FLOW_CORE_MARGIN) --halo $(FLOW_MACRO_HALO) --max-layer $(mpa_part_MAX_ROUTING_LAYER)

check-floorplan-mpa_top: build/mpa_top/place.odb
	$(FLOW_CHECK) --def build/mpa_top/place.def --level top --lef $(FLOW_CHECK_LEFS) $(mpa_top_LEFS) \
		--margin $(FLOW_CORE_MARGIN) --halo $(FLOW_MACRO_HALO) --max-layer $(mpa_top_MAX_ROUTING_LAYER) \
		--channel $(FLOW_PARTITION_CHANNEL) --aspect $(FLOW_TOP_ASPECT) --port-column $(FLOW_TOP_PORT_COLUMN)

check-floorplan: check-floorplan-mpa_part check-floorplan-mpa_top

# nets across the worst horizontal cut of the top's west strip, after the tree
cut-demand: build/mpa_top/grt.odb
	python3 scripts/cut_demand.py --def build/mpa_top/grt.def --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef \
		--adjust $(mpa_top_LAYER_ADJUSTMENTS)

layout-place: $(foreach level,$(FLOW_LEVELS),$(level)-place $(level)-timing $(level)-picture)
layout: $(foreach level,$(FLOW_LEVELS),$(level)-gds)
views: $(foreach level,$(FLOW_LEVELS),build/handoff/$(level)/.done build/handoff-f160/$(level)/.done)

# the derivative's layout and views
layout-t512: $(foreach level,$(FLOW_T512_LEVELS),$(level)-gds)
views-t512: $(foreach level,$(FLOW_T512_LEVELS),$(call flow_handoff_dir,$(level))/.done $(call flow_handoff_f160_dir,$(level))/.done)

.PHONY: $(foreach level,$(FLOW_GRADE_LEVELS),$(foreach stage,$(FLOW_STAGES) congestion picture timing timing-route gds views,$(level)-$(stage))) \
	layout-t512 views-t512 check-floorplan check-floorplan-mpa_part check-floorplan-mpa_top cut-demand layout-place layout views
.PRECIOUS: build/%.odb build/%.png

# The ECO top's database is a copy of the released one, made once the ECO
# partition's views exist, so that its own views and pictures find them.
# Its parasitics also wait for the partition's abstract, which the content
# stamp of a level's views leaves out.
ifneq ($(ECO_NAME),)
build/$(ECO_TOP)/route.odb: build/mpa_top/route.odb $($(ECO_TOP)_LEFS) $($(ECO_TOP)_LIBS) $($(ECO_TOP)_FAST_LIBS)
	mkdir -p $(@D)/logs
	cp build/mpa_top/route.odb build/mpa_top/route.def $(@D)/

$(foreach corner,$(FLOW_CORNERS),$(call flow_views,$(ECO_TOP))_$(corner).spef): $($(ECO_TOP)_LEFS)

layout-eco: $(foreach level,$(FLOW_ECO_LEVELS),$(level)-gds)
views-eco: $(foreach level,$(FLOW_ECO_LEVELS),$(call flow_handoff_dir,$(level))/.done)

.PHONY: $(foreach level,$(FLOW_ECO_LEVELS),$(level)-timing-route $(level)-gds $(level)-views) layout-eco views-eco
endif

.DEFAULT_GOAL := $(flow_default_goal)
