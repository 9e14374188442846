# The includer keeps its own default goal.
flow_default_goal := $(.DEFAULT_GOAL)

FLOW_LEVELS := mpa_part mpa_top
FLOW_STAGES := floorplan scan pdn place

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

FLOW_MEMORY_LIBS = $(foreach memory,$(FLOW_MEMORIES),build/flow_views/$(memory)_$(call FLOW_MEMORY_CORNER,$(1)).lib)

# partition
mpa_part_NETLIST ?= build/mpa_part/synth/netlist.v
mpa_part_SDC := constraints/mpa_part.sdc
mpa_part_LEFS := $(foreach memory,$(FLOW_MEMORIES),$(PLATFORM_DIR)/lef/$(memory).lef)
mpa_part_LIBS := $(call FLOW_CELL_LIB,slow_1p08V_125C) $(call FLOW_MEMORY_LIBS,slow_1p08V_125C)
mpa_part_SCAN_CHAINS := clk 0 8
mpa_part_MIN_ROUTING_LAYER := Metal2
mpa_part_MAX_ROUTING_LAYER := Metal5

# top, with the partition from its placed views
mpa_top_NETLIST ?= build/mpa_top/synth/netlist.v
mpa_top_SDC := constraints/mpa_top.sdc
mpa_top_LEFS := build/mpa_part/views/mpa_part.lef
mpa_top_LIBS := $(call FLOW_CELL_LIB,slow_1p08V_125C) build/mpa_part/views/mpa_part_slow_1p08V_125C.lib
mpa_top_SCAN_CHAINS := clk 32 4 pclk 36 1
mpa_top_MIN_ROUTING_LAYER := Metal2
mpa_top_MAX_ROUTING_LAYER := TopMetal1

# floorplan
FLOW_UTILIZATION := 53
FLOW_MACRO_HALO := 10
FLOW_CORE_MARGIN := 10
FLOW_CAPTURE_ROW_FILL := 0.5
FLOW_PARTITION_CHANNEL := 20
FLOW_TOP_ASPECT := 1.5
FLOW_TOP_BAND := 100
FLOW_TOP_STRIP := 200
FLOW_TOP_REGION_FILL := 0.5
FLOW_TOP_BEAM_PIN_PITCH := 2

# placement
FLOW_PLACE_DENSITY := 0.65
FLOW_GPL_TIMING_DRIVEN := 1
FLOW_PLACE_REPAIR_TIMING := 1
FLOW_MAX_WIRE_LENGTH := 600

flow_environment = \
	DESIGN_NAME=$(1) \
	PLATFORM_DIR=$(PLATFORM_DIR) \
	TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef \
	SC_LEF=$(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	ADDITIONAL_LEFS="$($(1)_LEFS)" \
	LIB_FILES="$($(1)_LIBS)" \
	SYNTH_NETLIST_FILES=$($(1)_NETLIST) \
	SDC_FILE=$($(1)_SDC) \
	RESULTS_DIR=build/$(1) \
	REPORTS_DIR=build/$(1)/reports \
	PLACE_SITE=CoreSite \
	CORE_UTILIZATION=$(FLOW_UTILIZATION) \
	CORE_MARGIN=$(FLOW_CORE_MARGIN) \
	MACRO_HALO=$(FLOW_MACRO_HALO) \
	CAPTURE_ROW_FILL=$(FLOW_CAPTURE_ROW_FILL) \
	PARTITION_CHANNEL=$(FLOW_PARTITION_CHANNEL) \
	TOP_ASPECT=$(FLOW_TOP_ASPECT) \
	TOP_BAND=$(FLOW_TOP_BAND) \
	TOP_STRIP=$(FLOW_TOP_STRIP) \
	TOP_REGION_FILL=$(FLOW_TOP_REGION_FILL) \
	TOP_BEAM_PIN_PITCH=$(FLOW_TOP_BEAM_PIN_PITCH) \
	MIN_ROUTING_LAYER=$($(1)_MIN_ROUTING_LAYER) \
	MAX_ROUTING_LAYER=$($(1)_MAX_ROUTING_LAYER) \
	IO_PLACER_H=Metal3 \
	IO_PLACER_V=Metal2 \
	PLACE_DENSITY=$(FLOW_PLACE_DENSITY) \
	GPL_TIMING_DRIVEN=$(FLOW_GPL_TIMING_DRIVEN) \
	PLACE_REPAIR_TIMING=$(FLOW_PLACE_REPAIR_TIMING) \
	MAX_WIRE_LENGTH=$(FLOW_MAX_WIRE_LENGTH) \
	SCAN_CHAINS="$($(1)_SCAN_CHAINS)"

# $(call flow_run,LEVEL,LOG,SCRIPT[,MORE VARIABLES])
flow_run = echo "flow: $(1) $(2)" && mkdir -p build/$(1)/logs && \
	$(call flow_environment,$(1)) $(4) $(PNR) $(3) > build/$(1)/logs/$(2).log 2>&1 || \
	{ tail -n 30 build/$(1)/logs/$(2).log; exit 1; }

define flow_level
build/$(1)/floorplan.odb: flow/floorplan_$(1).tcl flow/common.tcl flow/scan.tcl flow/flow.mk $$($(1)_NETLIST) $$($(1)_SDC) $$($(1)_LEFS) $$($(1)_LIBS)
	@$$(call flow_run,$(1),floorplan,flow/floorplan_$(1).tcl)

build/$(1)/scan.odb: build/$(1)/floorplan.odb flow/scan_replace.tcl flow/scan.tcl flow/common.tcl
	@$$(call flow_run,$(1),scan,flow/scan_replace.tcl)

build/$(1)/pdn.odb: build/$(1)/scan.odb flow/pdn_$(1).tcl flow/common.tcl
	@$$(call flow_run,$(1),pdn,flow/pdn_$(1).tcl)

build/$(1)/place.odb: build/$(1)/pdn.odb flow/place.tcl flow/scan.tcl flow/common.tcl
	@$$(call flow_run,$(1),place,flow/place.tcl)

build/$(1)/logs/congestion.log: build/$(1)/place.odb flow/congestion.tcl flow/common.tcl
	@$$(call flow_run,$(1),congestion,flow/congestion.tcl)

build/$(1)/place.png: build/$(1)/place.odb flow/picture.tcl
	@echo "flow: $(1) picture"
	@$(call flow_environment,$(1)) PICTURE_DEF=build/$(1)/place.def PICTURE_PNG=$$@ \
		$$(OPENROAD) flow/picture.tcl > build/$(1)/logs/picture.log 2>&1

build/$(1)/reports/place_%.rpt: build/$(1)/place.odb flow/timing.tcl flow/common.tcl
	@$$(call flow_run,$(1),timing_$$*,flow/timing.tcl,TIMING_STAGE=place SIGNOFF_MODE=$$*)

$(foreach stage,$(FLOW_STAGES),$(1)-$(stage)): $(1)-%: build/$(1)/%.odb
$(1)-timing: build/$(1)/reports/place_func.rpt build/$(1)/reports/place_shift.rpt

$(1)-congestion: build/$(1)/logs/congestion.log
$(1)-picture: build/$(1)/place.png
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_level,$(level))))

# partition views for the top
# Each corner's timing view is written in a session of its own, from the
# constraints without set_driving_cell, so that no corner borrows another's
# delays and no arc carries the driver of the clock port.
build/mpa_part/views/mpa_part.sdc: $(mpa_part_SDC)
	mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

build/mpa_part/views/mpa_part.lef: build/mpa_part/place.odb flow/views.tcl flow/common.tcl build/mpa_part/views/mpa_part.sdc
	@$(call flow_run,mpa_part,views_lef,flow/views.tcl,VIEWS_LEF=$@ SDC_FILE=build/mpa_part/views/mpa_part.sdc)

define flow_view
build/mpa_part/views/mpa_part_$(1).lib: build/mpa_part/place.odb flow/views.tcl flow/common.tcl \
		build/mpa_part/views/mpa_part.sdc $(call FLOW_CELL_LIB,$(1)) $(call FLOW_MEMORY_LIBS,$(1))
	@$$(call flow_run,mpa_part,views_$(1),flow/views.tcl,VIEWS_LIB=$$@ VIEWS_CORNER=$(1) \
		LIB_FILES="$(call FLOW_CELL_LIB,$(1)) $(call FLOW_MEMORY_LIBS,$(1))" SDC_FILE=build/mpa_part/views/mpa_part.sdc)
endef

$(foreach corner,$(FLOW_CORNERS),$(eval $(call flow_view,$(corner))))

mpa_part-views: build/mpa_part/views/mpa_part.lef $(foreach corner,$(FLOW_CORNERS),build/mpa_part/views/mpa_part_$(corner).lib)

# checks
FLOW_CHECK = python3 scripts/check_floorplan.py
FLOW_CHECK_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef

check-floorplan-mpa_part: build/mpa_part/place.odb
	$(FLOW_CHECK) --def build/mpa_part/place.def --level partition --lef $(FLOW_CHECK_LEFS) $(mpa_part_LEFS) \
		--utilization $(FLOW_UTILIZATION) --margin $(FLOW_CORE_MARGIN) --halo $(FLOW_MACRO_HALO) \
		--max-layer $(mpa_part_MAX_ROUTING_LAYER)

check-floorplan-mpa_top: build/mpa_top/place.odb
	$(FLOW_CHECK) --def build/mpa_top/place.def --level top --lef $(FLOW_CHECK_LEFS) $(mpa_top_LEFS) \
		--margin $(FLOW_CORE_MARGIN) --halo $(FLOW_MACRO_HALO) --max-layer $(mpa_top_MAX_ROUTING_LAYER) \
		--channel $(FLOW_PARTITION_CHANNEL) --aspect $(FLOW_TOP_ASPECT)

check-floorplan: check-floorplan-mpa_part check-floorplan-mpa_top

layout-place: $(foreach level,$(FLOW_LEVELS),$(level)-place $(level)-timing $(level)-picture)

.PHONY: $(foreach level,$(FLOW_LEVELS),$(foreach stage,$(FLOW_STAGES) congestion picture timing,$(level)-$(stage))) \
	mpa_part-views check-floorplan check-floorplan-mpa_part check-floorplan-mpa_top layout-place

.DEFAULT_GOAL := $(flow_default_goal)
