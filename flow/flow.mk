# Implementation of xdc with OpenROAD-flow-scripts, from synthesis to GDS

FLOW_HOME ?= /opt/orfs/flow
FLOW_DIR ?= build/flow
NUM_CORES ?= 8

# DFFHQx4 has no scan twin. The platform overwrites DONT_USE_CELLS from a design
# config, so it is given on the command line.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(abspath $(FLOW_DIR)) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)'
ORFS_RESULTS = $(FLOW_DIR)/results/asap7/xdc/base
ORFS_LOGS = $(FLOW_DIR)/logs/asap7/xdc/base

# A name in the SDC that matches nothing is only a warning in OpenSTA. A missing log fails too.
check_names = ls $(1) > /dev/null && ! grep -H -E "\[WARNING STA-[0-9]+\] [a-z ]+ '.+' not found" $(1)

.PHONY: synth floorplan place cts grt route eco final
synth: $(FLOW_DIR)/synth.odb
floorplan: $(FLOW_DIR)/floorplan.odb
place: $(FLOW_DIR)/place.odb
cts: $(FLOW_DIR)/cts.odb
grt: $(FLOW_DIR)/grt.odb
route: $(FLOW_DIR)/route.odb
eco: $(FLOW_DIR)/eco.odb
final: $(FLOW_DIR)/final.gds

$(FLOW_DIR)/synth.odb: $(wildcard rtl/*.sv) flow/config.mk flow/synth.tcl constraints/flow.sdc
	$(ORFS) do-yosys-canonicalize
	$(ORFS) do-yosys
	$(ORFS) do-1_synth
	$(call check_names,$(ORFS_LOGS)/1_synth.log)
	cp $(ORFS_RESULTS)/1_2_yosys.v $(FLOW_DIR)/synth.v
	cp $(ORFS_RESULTS)/1_synth.odb $@

$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/synth.odb flow/scan.tcl $(wildcard flow/physical.mk flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl flow/bumps.tcl)
	$(ORFS) do-floorplan
	$(call check_names,$(ORFS_LOGS)/2_*.log)
	cp $(ORFS_RESULTS)/2_floorplan.odb $@

$(FLOW_DIR)/place.odb: $(FLOW_DIR)/floorplan.odb flow/scan.tcl flow/connect.tcl
	$(ORFS) do-place
	$(call check_names,$(ORFS_LOGS)/3_*.log)
	cp $(ORFS_RESULTS)/3_place.odb $@

$(FLOW_DIR)/cts.odb: $(FLOW_DIR)/place.odb flow/cts.mk flow/cts.tcl flow/connect.tcl flow/stage_report.tcl
	$(ORFS) do-cts
	$(call check_names,$(ORFS_LOGS)/4_*.log)
	cp $(ORFS_RESULTS)/4_cts.odb $@

$(FLOW_DIR)/grt.odb: $(FLOW_DIR)/cts.odb flow/route.mk flow/groute.tcl flow/connect.tcl flow/stage_report.tcl
	$(ORFS) do-grt
	$(call check_names,$(ORFS_LOGS)/5_1_*.log)
	cp $(ORFS_RESULTS)/5_1_grt.odb $@

$(FLOW_DIR)/route.odb: $(FLOW_DIR)/grt.odb flow/route.mk flow/notch_edge.tcl
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(ORFS_RESULTS)/5_route.odb $@

# ECO on the router's database, then detailed route, fill and GDS of its result. These
# stages run as a flow variant of their own, so that the first route stays as it was.
ORFS_ECO = $(ORFS) FLOW_VARIANT=eco
ECO_RESULTS = $(FLOW_DIR)/results/asap7/xdc/eco

$(FLOW_DIR)/eco_route.odb: $(FLOW_DIR)/route.odb flow/eco.tcl flow/connect.tcl flow/stage_report.tcl
	mkdir -p $(ECO_RESULTS)
	cp $(ORFS_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_1_grt.sdc
	$(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_1_eco \
	  ECO_INPUT=$(abspath $<) ECO_DIR=$(abspath $(FLOW_DIR))/eco \
	  ECO_OUTPUT=$(abspath $(ECO_RESULTS))/5_1_grt.odb
	$(ORFS_ECO) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(ECO_RESULTS)/5_route.odb $@

# Threshold swaps for slew, setup and hold on the routed result; finishing starts from it
$(FLOW_DIR)/eco.odb: $(FLOW_DIR)/eco_route.odb flow/eco_swap.tcl flow/stage_report.tcl
	$(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco_swap.tcl RUN_LOG_NAME_STEM=5_4_eco_swap \
	  ECO_INPUT=$(abspath $<) ECO_DIR=$(abspath $(FLOW_DIR))/eco \
	  ECO_OUTPUT=$(abspath $(ECO_RESULTS))/5_route.odb
	cp $(ECO_RESULTS)/5_route.odb $@

$(FLOW_DIR)/final.odb: $(FLOW_DIR)/eco.odb flow/final.tcl flow/stage_report.tcl
	$(ORFS_ECO) do-finish
	cp $(ECO_RESULTS)/6_final.odb $@

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.odb
	$(ORFS_ECO) do-gds
	cp $(ECO_RESULTS)/6_final.gds $@
