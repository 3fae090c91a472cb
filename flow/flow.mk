# Implementation of xdc with OpenROAD-flow-scripts, from synthesis to GDS

FLOW_HOME ?= /opt/orfs/flow
FLOW_DIR ?= build/flow
NUM_CORES ?= 8
PYTHON ?= python3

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

.PHONY: synth floorplan place cts grt route eco final adopt-keys FORCE
synth: $(FLOW_DIR)/synth.odb
floorplan: $(FLOW_DIR)/floorplan.odb
place: $(FLOW_DIR)/place.odb
cts: $(FLOW_DIR)/cts.odb
grt: $(FLOW_DIR)/grt.odb
route: $(FLOW_DIR)/route.odb
eco: $(FLOW_DIR)/eco.odb
final: $(FLOW_DIR)/final.gds

# Stage keys
# A stage runs again when the content of its inputs changes, whatever the files' dates, so that
# a build folder stays valid in a new checkout. A stage's key lists the hash of each input file,
# the settings that reach the flow's command line, the installed tools and the key that the
# previous stage's database was built from. The key is rewritten only when its content changes,
# and the stage's database depends on it. A finished stage copies its key to keys/STAGE.built,
# and a key that comes back to that content takes the database's date again. The key rules run
# under make -n as well, so that a dry run shows the stages that would run.
FLOW_KEYS = $(FLOW_DIR)/keys
CONTENT_KEY = $(PYTHON) scripts/content_key.py
FLOW_TOOLS = $(FLOW_HOME)/Makefile $(FLOW_HOME)/scripts $(FLOW_HOME)/util \
	$(FLOW_HOME)/platforms/asap7 $(shell command -v openroad yosys klayout)

# Variables set on the command line reach the flow's own make as well, so each of them counts
# as a setting, except those counted already and those that only name places and tools.
FLOW_KEY_IGNORED = FLOW_DIR FLOW_HOME THREADS NUM_CORES FLOW_DONT_USE PYTHON SIGNOFF SIGNOFF_ARGS HANDOFF_DIR HANDOFF_PARASITICS \
	CHECK_% SCAN_CHAINS POWER_%
FLOW_OVERRIDES = $(foreach name,$(filter-out $(FLOW_KEY_IGNORED),$(.VARIABLES)), \
	$(if $(filter command line,$(origin $(name))),$(name)))
quote = '$(subst ','\'',$(1))'
FLOW_SETTINGS = $(call quote,NUM_CORES=$(NUM_CORES)) $(call quote,DONT_USE_CELLS=$(FLOW_DONT_USE)) \
	$(foreach name,$(sort $(FLOW_OVERRIDES)),$(call quote,$(name)=$($(name))))

# $(call flow_key,STAGE,DATABASE,PREVIOUS STAGE,INPUT FILES)
flow_key = $(CONTENT_KEY) $(FLOW_KEYS)/$(1).key --output $(FLOW_DIR)/$(2) --files $(4) \
	--settings $(FLOW_SETTINGS) --keys tools=$(FLOW_KEYS)/tools.key \
	$(if $(3),$(3)=$(FLOW_KEYS)/$(3).built)
flow_built = cp $(FLOW_KEYS)/$(1).key $(FLOW_KEYS)/$(1).built

# A design config file counts from its own stage onward
FLOW_CONFIG_FLOORPLAN = flow/config.mk $(or $(PHYSICAL_MK),flow/physical.mk)
FLOW_CONFIG = $(FLOW_CONFIG_FLOORPLAN) flow/cts.mk flow/route.mk

$(FLOW_KEYS)/tools.key: FORCE
	+@$(CONTENT_KEY) $@ --tools $(FLOW_TOOLS)

SYNTH_KEY = $(call flow_key,synth,synth.odb,, \
	flow/config.mk $(sort $(wildcard rtl/*.sv)) flow/synth.tcl constraints/flow.sdc)
$(FLOW_KEYS)/synth.key: FORCE | $(FLOW_KEYS)/tools.key
	+@$(SYNTH_KEY)

$(FLOW_DIR)/synth.odb: $(FLOW_KEYS)/synth.key
	$(ORFS) do-yosys-canonicalize
	$(ORFS) do-yosys
	$(ORFS) do-1_synth
	$(call check_names,$(ORFS_LOGS)/1_synth.log)
	cp $(ORFS_RESULTS)/1_2_yosys.v $(FLOW_DIR)/synth.v
	cp $(ORFS_RESULTS)/1_synth.odb $@
	$(call flow_built,synth)

FLOORPLAN_KEY = $(call flow_key,floorplan,floorplan.odb,synth, \
	$(FLOW_CONFIG_FLOORPLAN) flow/scan.tcl $(wildcard flow/floorplan.tcl flow/macros.tcl \
	flow/pins.tcl flow/pdn.tcl flow/bumps.tcl))
$(FLOW_KEYS)/floorplan.key: FORCE | $(FLOW_KEYS)/tools.key $(FLOW_DIR)/synth.odb
	+@$(FLOORPLAN_KEY)

$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/synth.odb $(FLOW_KEYS)/floorplan.key
	$(ORFS) do-floorplan
	$(call check_names,$(ORFS_LOGS)/2_*.log)
	cp $(ORFS_RESULTS)/2_floorplan.odb $@
	$(call flow_built,floorplan)

PLACE_KEY = $(call flow_key,place,place.odb,floorplan, \
	$(FLOW_CONFIG_FLOORPLAN) flow/scan.tcl flow/connect.tcl flow/global_place.tcl \
	flow/detail_place.tcl flow/spares.tcl)
$(FLOW_KEYS)/place.key: FORCE | $(FLOW_KEYS)/tools.key $(FLOW_DIR)/floorplan.odb
	+@$(PLACE_KEY)

$(FLOW_DIR)/place.odb: $(FLOW_DIR)/floorplan.odb $(FLOW_KEYS)/place.key
	$(ORFS) do-place
	$(call check_names,$(ORFS_LOGS)/3_*.log)
	cp $(ORFS_RESULTS)/3_place.odb $@
	$(call flow_built,place)

CTS_KEY = $(call flow_key,cts,cts.odb,place, \
	$(FLOW_CONFIG_FLOORPLAN) flow/cts.mk flow/route.mk flow/cts.tcl flow/clock_tree.tcl \
	flow/port_clock.tcl flow/connect.tcl flow/stage_report.tcl flow/spares.tcl constraints/flow.sdc)
$(FLOW_KEYS)/cts.key: FORCE | $(FLOW_KEYS)/tools.key $(FLOW_DIR)/place.odb
	+@$(CTS_KEY)

$(FLOW_DIR)/cts.odb: $(FLOW_DIR)/place.odb $(FLOW_KEYS)/cts.key
	$(ORFS) do-cts
	$(call check_names,$(ORFS_LOGS)/4_*.log)
	cp $(ORFS_RESULTS)/4_cts.odb $@
	$(call flow_built,cts)

GRT_KEY = $(call flow_key,grt,grt.odb,cts, \
	$(FLOW_CONFIG) flow/groute.tcl flow/groute_repair.tcl flow/clock_tree.tcl flow/connect.tcl \
	flow/stage_report.tcl flow/spares.tcl)
$(FLOW_KEYS)/grt.key: FORCE | $(FLOW_KEYS)/tools.key $(FLOW_DIR)/cts.odb
	+@$(GRT_KEY)

$(FLOW_DIR)/grt.odb: $(FLOW_DIR)/cts.odb $(FLOW_KEYS)/grt.key
	$(ORFS) do-grt
	$(call check_names,$(ORFS_LOGS)/5_1_*.log)
	cp $(ORFS_RESULTS)/5_1_grt.odb $@
	$(call flow_built,grt)

ROUTE_KEY = $(call flow_key,route,route.odb,grt,$(FLOW_CONFIG) flow/notch_edge.tcl)
$(FLOW_KEYS)/route.key: FORCE | $(FLOW_KEYS)/tools.key $(FLOW_DIR)/grt.odb
	+@$(ROUTE_KEY)

$(FLOW_DIR)/route.odb: $(FLOW_DIR)/grt.odb $(FLOW_KEYS)/route.key
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(ORFS_RESULTS)/5_route.odb $@
	$(call flow_built,route)

# ECO on the router's database, then detailed route and fill of its result. These stages
# run as a flow variant of their own, so that the first route stays as it was. The analysis
# session extracts and writes a change list, and a second session plays it on the routed
# database, where nothing has been extracted. The detailed route keeps every wire that the
# change list does not touch. When it stops on a pin without an access point (DRT-1231), the
# pin's net loses its wire too and the route runs again, and the fourth try routes every signal
# net from the guides. The rerouted nets can push an untouched neighbour past a limit, so the
# analysis runs again on each routed result, for up to four routed rounds. An empty change
# list leaves the database as it is.
ORFS_ECO = $(ORFS) FLOW_VARIANT=eco
ECO_RESULTS = $(FLOW_DIR)/results/asap7/xdc/eco
ECO_LOGS = $(FLOW_DIR)/logs/asap7/xdc/eco
ECO_REPORTS = $(FLOW_DIR)/reports/asap7/xdc/eco

# The detailed route here runs flow/notch_edge.tcl too
ECO_ROUTE_KEY = $(call flow_key,eco_route,eco_route.odb,route, \
	$(FLOW_CONFIG) flow/eco.tcl flow/port_clock.tcl flow/eco_changes.tcl flow/eco_apply.tcl \
	flow/connect.tcl flow/stage_report.tcl flow/spares.tcl flow/notch_edge.tcl constraints/flow.sdc)
$(FLOW_KEYS)/eco_route.key: FORCE | $(FLOW_KEYS)/tools.key $(FLOW_DIR)/route.odb
	+@$(ECO_ROUTE_KEY)

$(FLOW_DIR)/eco_route.odb: $(FLOW_DIR)/route.odb $(FLOW_KEYS)/eco_route.key
	mkdir -p $(ECO_RESULTS)
	cp $(ORFS_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_1_grt.sdc
	input=$(abspath $<); \
	for round in 1 2 3 4 5; do \
	  rm -f $(FLOW_DIR)/eco/changes.tcl $(FLOW_DIR)/eco/no_access.txt; \
	  $(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_1_eco_round$$round \
	    ECO_INPUT=$$input ECO_DIR=$(abspath $(FLOW_DIR))/eco || exit 1; \
	  test -s $(FLOW_DIR)/eco/changes.tcl || exit 1; \
	  grep -q '^eco_' $(FLOW_DIR)/eco/changes.tcl || break; \
	  test $$round -lt 5 || { echo "eco_route: changes still listed after four rounds"; exit 1; }; \
	  for attempt in 1 2 3 4; do \
	    $(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco_apply.tcl RUN_LOG_NAME_STEM=5_1_eco_apply \
	      ECO_INPUT=$$input ECO_DIR=$(abspath $(FLOW_DIR))/eco \
	      ECO_OUTPUT=$(abspath $(ECO_RESULTS))/5_1_grt.odb ECO_ROUTE_ALL=$$((attempt == 4)) || exit 1; \
	    $(ORFS_ECO) do-5_2_route && break; \
	    cp $(ECO_LOGS)/5_2_route.log $(ECO_LOGS)/5_2_route_round$${round}_attempt$$attempt.log; \
	    test $$attempt -lt 4 || exit 1; \
	    sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' \
	      $(ECO_LOGS)/5_2_route.log > $(FLOW_DIR)/eco/no_access.new; \
	    test -s $(FLOW_DIR)/eco/no_access.new || exit 1; \
	    cat $(FLOW_DIR)/eco/no_access.new >> $(FLOW_DIR)/eco/no_access.txt; \
	  done; \
	  $(ORFS_ECO) do-5_3_fillcell do-5_route do-5_route.sdc || exit 1; \
	  cp $(ECO_LOGS)/5_2_route.log $(ECO_LOGS)/5_2_route_round$$round.log; \
	  cp $(ECO_RESULTS)/5_route.odb $(ECO_RESULTS)/5_route_round$$round.odb; \
	  input=$(abspath $(ECO_RESULTS))/5_route_round$$round.odb; \
	done; \
	echo "eco_route: routed database after the ECO is $$input"; \
	cp $$input $@; \
	cp $(ORFS_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	$(call flow_built,eco_route)

# Threshold swaps for slew, setup and hold on the routed result; finishing starts from it
ECO_KEY = $(call flow_key,eco,eco.odb,eco_route, \
	$(FLOW_CONFIG) flow/eco_swap.tcl flow/stage_report.tcl flow/spares.tcl constraints/flow.sdc)
$(FLOW_KEYS)/eco.key: FORCE | $(FLOW_KEYS)/tools.key $(FLOW_DIR)/eco_route.odb
	+@$(ECO_KEY)

$(FLOW_DIR)/eco.odb: $(FLOW_DIR)/eco_route.odb $(FLOW_KEYS)/eco.key
	$(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco_swap.tcl RUN_LOG_NAME_STEM=5_4_eco_swap \
	  ECO_INPUT=$(abspath $<) ECO_DIR=$(abspath $(FLOW_DIR))/eco \
	  ECO_OUTPUT=$(abspath $(ECO_RESULTS))/5_route.odb
	cp $(ECO_RESULTS)/5_route.odb $@
	$(call flow_built,eco)

FINAL_KEY = $(call flow_key,final,final.odb,eco, \
	$(FLOW_CONFIG) flow/final.tcl flow/stage_report.tcl flow/spares.tcl flow/final_timing.tcl constraints/flow.sdc)
$(FLOW_KEYS)/final.key: FORCE | $(FLOW_KEYS)/tools.key $(FLOW_DIR)/eco.odb
	+@$(FINAL_KEY)

# The stock final report times both corners in one session, with the SDC that the stages handed
# on. Each corner is timed again in a session of its own, with the constraints read after the
# extraction, which gives the flow's final slack.
$(FLOW_DIR)/final.odb: $(FLOW_DIR)/eco.odb $(FLOW_KEYS)/final.key
	$(ORFS_ECO) do-finish
	for corner in SS TT FF; do \
	  FLOW_ODB=$(ECO_RESULTS)/6_final.odb FLOW_SDC=$(CURDIR)/constraints/flow.sdc \
	    FLOW_SPEF=$(ECO_RESULTS)/6_final.spef FLOW_CORNER=$$corner PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	    timeout 900 openroad -no_init -no_splash -threads $(NUM_CORES) -exit flow/final_timing.tcl \
	    > $(ECO_REPORTS)/xdc_final_$$corner.log || exit 1; \
	  grep -H "^FLOW" $(ECO_REPORTS)/xdc_final_$$corner.log; \
	done
	cp $(ECO_RESULTS)/6_final.odb $@
	$(call flow_built,final)

GDS_KEY = $(call flow_key,gds,final.gds,final,$(FLOW_CONFIG))
$(FLOW_KEYS)/gds.key: FORCE | $(FLOW_KEYS)/tools.key $(FLOW_DIR)/final.odb
	+@$(GDS_KEY)

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.odb $(FLOW_KEYS)/gds.key
	$(ORFS_ECO) do-gds
	cp $(ECO_RESULTS)/6_final.gds $@
	$(call flow_built,gds)

# Keys for a build folder from before the keys, whose databases are known to be good. Each key
# is written for the current inputs and recorded as its database's build, so nothing is built.
adopt-keys:
	@echo "adopt-keys: warning: the databases in $(FLOW_DIR) are trusted, without a check," \
	  "as built from the current inputs"
	$(CONTENT_KEY) $(FLOW_KEYS)/tools.key --tools $(FLOW_TOOLS)
	$(SYNTH_KEY) --adopt
	$(FLOORPLAN_KEY) --adopt
	$(PLACE_KEY) --adopt
	$(CTS_KEY) --adopt
	$(GRT_KEY) --adopt
	$(ROUTE_KEY) --adopt
	$(ECO_ROUTE_KEY) --adopt
	$(ECO_KEY) --adopt
	$(FINAL_KEY) --adopt
	$(GDS_KEY) --adopt
