# Workload power, SRAM enables while idle and the full-load IR map, from a database's own netlist

# An empty POWER_SPEF estimates the parasitics from placement
PYTHON ?= python3
POWER_ODB ?= build/flow/final.odb
POWER_SPEF ?= build/flow/results/asap7/xdc/eco/6_final.spef
POWER_DIR ?= build/power
POWER_MAP ?= $(POWER_DIR)/ir_map.png
POWER_THREADS ?= 4
POWER_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
POWER_SRAMS := fakeram_256x128 fakeram_256x64 fakeram7_64x256
POWER_LIBERTY = $(sort $(foreach vt,LVT RVT SLVT,$(wildcard $(POWER_PLATFORM)/lib/NLDM/asap7sc7p5t_*_$(vt)_TT_nldm_2*.lib*)))
POWER_BENCH := $(shell $(PYTHON) -c "import json;print(' '.join(json.load(open('design.json'))['bench']['files']))")
POWER_ENV = POWER_ODB=$(POWER_ODB) POWER_SPEF=$(POWER_SPEF) POWER_DIR=$(POWER_DIR) PLATFORM_DIR=$(POWER_PLATFORM)
POWER_OPENROAD = $(POWER_ENV) openroad -no_init -no_splash -threads $(POWER_THREADS) -exit

.PHONY: power-ratios idle-sram-enable ir-map clock-power-parts power-force

# The products below belong to one database. It is named by path, time and size rather than
# by a dependency, because the flow has a rule for it and a dependency would start the flow.
$(POWER_DIR)/database: power-force
	+@mkdir -p $(@D)
	+@stamp="$(abspath $(POWER_ODB)) $$(stat -L -c '%Y %s' $(POWER_ODB))" && \
	  { echo "$$stamp" | cmp -s - $@ || echo "$$stamp" > $@; }

# Scripts and testbench files are keyed by their content, so that a new checkout starts nothing
$(POWER_DIR)/keys/netlist.key: power-force
	+@$(CONTENT_KEY) $@ --files scripts/power_netlist.tcl

$(POWER_DIR)/keys/cells.key: power-force
	+@$(CONTENT_KEY) $@ --files scripts/power_cells.py scripts/liberty_models.py $(POWER_LIBERTY) \
	  --settings 'srams=$(POWER_SRAMS)'

$(POWER_DIR)/keys/simulation.key: power-force
	+@$(CONTENT_KEY) $@ --files $(POWER_BENCH) scripts/power_sim.py

# Netlist without physical cells, cell models and the netlist simulation
$(POWER_DIR)/netlist.v: $(POWER_DIR)/database $(POWER_DIR)/keys/netlist.key
	POWER_NETLIST=$@ $(POWER_OPENROAD) scripts/power_netlist.tcl

$(POWER_DIR)/cells.v: $(POWER_DIR)/netlist.v $(POWER_DIR)/keys/cells.key
	$(PYTHON) scripts/power_cells.py $< $@ --external $(POWER_SRAMS) --liberty $(POWER_LIBERTY)

$(POWER_DIR)/obj/xdc_power: $(POWER_DIR)/netlist.v $(POWER_DIR)/cells.v $(POWER_DIR)/keys/simulation.key
	$(PYTHON) scripts/power_sim.py --directory $(POWER_DIR) build --netlist $(POWER_DIR)/netlist.v \
	  --cells $(POWER_DIR)/cells.v --srams $(POWER_SRAMS) --threads $(POWER_THREADS)

# Activity of each workload over its window. The window is cut by the script, so its key counts
# even when the simulation itself is up to date.
$(POWER_DIR)/%.saif: $(POWER_DIR)/obj/xdc_power $(POWER_DIR)/keys/simulation.key
	$(PYTHON) scripts/power_sim.py --directory $(POWER_DIR) run --test $*

power-ratios: $(POWER_DIR)/idle.saif $(POWER_DIR)/quarter_load.saif $(POWER_DIR)/full_load.saif
	$(POWER_OPENROAD) scripts/power_report.tcl

idle-sram-enable: $(POWER_DIR)/idle.saif
	$(PYTHON) scripts/power_sram.py $(POWER_DIR)/idle.whole.log $(POWER_DIR)/idle.window $(POWER_DIR)/netlist.v \
	  --srams $(POWER_SRAMS)

ir-map: $(POWER_DIR)/full_load.saif
	$(POWER_OPENROAD) scripts/power_ir.tcl
	$(PYTHON) scripts/power_ir_map.py $(POWER_DIR) $(POWER_MAP)

# Clock-tree power of the full-load workload by part of the tree
clock-power-parts: $(POWER_DIR)/full_load.saif
	$(POWER_OPENROAD) scripts/clock_power.tcl
