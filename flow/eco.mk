# The includer keeps its own default goal.
eco_default_goal := $(.DEFAULT_GOAL)

# ECO 1 on release 1.0's routed partition
# The stages run on a copy of the released database, so the release's own
# stages and figures stay as they are. The new cones come from the patched
# sources' synthesis (Makefile, ECO 1), for the registers named here.
ECO1_DIR := build/mpa_part_eco1
ECO1_START := build/mpa_part/route.odb
ECO1_REGISTERS := u_path*.out_i* u_path*.out_q*
ECO1_PREFIX := eco1_
ECO1_HOLD_MARGIN := 0.05
ECO1_STAGES := eco_netlist eco_route route

eco1_environment = $(call flow_environment,mpa_part) RESULTS_DIR=$(ECO1_DIR) REPORTS_DIR=$(ECO1_DIR)/reports \
	ECO_START=$(ECO1_START) ECO_CONE=$(ECO1_DIR)/cone.tcl ECO_PREFIX=$(ECO1_PREFIX) ECO_HOLD_MARGIN=$(ECO1_HOLD_MARGIN)

$(ECO1_DIR)/cone.tcl: build/mpa_part_eco1/synth/netlist.v scripts/eco_cone.py
	python3 scripts/eco_cone.py --netlist $< --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(mpa_part_LEFS) \
		--register $(ECO1_REGISTERS) --out $@

# $(call eco1_stage,STAGE,SCRIPT,DATABASE BEFORE)
define eco1_stage
$(FLOW_STAMPS)/mpa_part_eco1.$(1): $(3) FORCE
	@$$(STAMP) $$@ --text '$(PNR_VERSION) $$(eco1_environment)' $(2) flow/eco_common.tcl $(3) $(call flow_common,mpa_part)

$(ECO1_DIR)/$(1).odb: $(FLOW_STAMPS)/mpa_part_eco1.$(1)
	@echo "flow: mpa_part_eco1 $(1)"
	@mkdir -p $(ECO1_DIR)/logs $(ECO1_DIR)/reports
	@$$(eco1_environment) $$(PNR) $(2) > $(ECO1_DIR)/logs/$(1).log 2>&1 || \
		{ tail -n 30 $(ECO1_DIR)/logs/$(1).log; exit 1; }
endef

$(eval $(call eco1_stage,eco_netlist,flow/eco_netlist.tcl,$(ECO1_START) $(ECO1_DIR)/cone.tcl))
$(eval $(call eco1_stage,eco_route,flow/eco_route.tcl,$(ECO1_DIR)/eco_netlist.odb))
$(eval $(call eco1_stage,route,flow/eco_repair.tcl,$(ECO1_DIR)/eco_route.odb))

.PHONY: mpa_part_eco1-route
mpa_part_eco1-route: $(ECO1_DIR)/route.odb

.DEFAULT_GOAL := $(eco_default_goal)
