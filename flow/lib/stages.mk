# Stages of the layout flow, from the floorplan to the GDS, for any sky130hd block. The block's
# settings (flow/BLOCK/config.mk) and the tools' make include come first.

LAYOUT_DIR ?= build/$(CONFIG)
# Not taken from the environment, which a make of the other configuration may have set
NETLIST = $(SYNTH_NETLIST)
CHECK_DEF ?= $(LAYOUT_DIR)/place.def
IMAGE_RESOLUTION ?= 4

export DESIGN THREADS NETLIST SDC_FILE MODES KIT_CORNERS
export RESULTS := $(LAYOUT_DIR)
export REPORTS := $(LAYOUT_DIR)/reports
export FLOW_DIR := flow/lib
BLOCK_DIR ?= flow/$(DESIGN)
export BLOCK_DIR

# Settings that each stage reads, hashed with its input files
FLOORPLAN_SETTINGS := DESIGN SITE DIE_WIDTH DIE_HEIGHT CORE_UTILIZATION DIE_ASPECT CORE_MARGIN MACRO_MASTER MACRO_ROW_GAP \
  MACRO_PIN_EDGE_STEP MACRO_PIN_EDGE_OFFSET MACRO_HALO TAP_CELL TAP_DISTANCE PIN_HOR_LAYER PIN_VER_LAYER \
  POWER_NET GROUND_NET PDN_RAIL_WIDTH PDN_MET4_WIDTH PDN_MET4_PITCH PDN_MET4_OFFSET PDN_MET5_WIDTH \
  PDN_MET5_PITCH PDN_MET5_OFFSET
GPLACE_SETTINGS := THREADS KIT_CORNERS MODES MIN_ROUTING_LAYER MAX_ROUTING_LAYER PLACE_DENSITY \
  MACRO_ORIENTATIONS POWER_NET GROUND_NET SCAN_CHAINS SCAN_BAND SCAN_EN_FANOUT \
  SCAN_EN_BUFFER SCAN_EN_TRUNK_BUFFER SCAN_OUT_BUFFER PORT_BUFFER CTS_TRUNK_CLOCK CTS_PORT_CLOCKS
PLACE_SETTINGS := THREADS KIT_CORNERS MODES MIN_ROUTING_LAYER MAX_ROUTING_LAYER REPORT_PATHS
CTS_SETTINGS := THREADS MODES REPORT_PATHS MACRO_MASTER POWER_NET GROUND_NET PDN_MET4_PITCH SETUP_CORNER HOLD_CORNER HOLD_MARGIN CTS_TRUNK_CLOCK \
  CTS_TRUNK_INVERTER CTS_TRUNK_BUFFER CTS_TRUNK_SPACING CTS_TRUNK_LAYERS CTS_SPINE_LEVELS CTS_PORT_CLOCKS CTS_MAX_SKEW CTS_MAX_SLEW CTS_TREE_CELLS CTS_GATE_SINKS CTS_GATE_SPAN \
  MIN_ROUTING_LAYER MAX_ROUTING_LAYER CLOCK_ROUTING_LAYERS GRT_LAYER_ADJUSTMENTS
ROUTE_SETTINGS := THREADS MODES REPORT_PATHS SETUP_CORNER HOLD_CORNER HOLD_MARGIN MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
  CLOCK_ROUTING_LAYERS GRT_LAYER_ADJUSTMENTS ANTENNA_DIODE ANTENNA_MARGIN DROUTE_END_ITER FILL_CELLS EXTRACTION_RULES
ECO_SETTINGS := $(ROUTE_SETTINGS) CTS_TRUNK_CLOCK CTS_PORT_CLOCKS ECO_ANTENNA_MARGIN ECO_ANTENNA_ROUNDS ECO_PIN_BUFFER ECO_DIODE_GAIN CHECK_TECH_LEF CHECK_CELL_LEF
export $(FLOORPLAN_SETTINGS) $(GPLACE_SETTINGS) $(PLACE_SETTINGS) $(CTS_SETTINGS) $(ECO_SETTINGS)

settings = $(foreach name,$(1),$(name)=$($(name)))

FLOORPLAN_INPUTS := $(NETLIST) $(BLOCK_DIR)/floorplan.tcl $(BLOCK_DIR)/pdn.tcl $(FLOW_DIR)/scan.tcl $(KIT_TCL) $(KIT_VALUES)
GPLACE_INPUTS := $(LAYOUT_DIR)/floorplan.odb $(FLOW_DIR)/place.tcl $(FLOW_DIR)/scan.tcl $(KIT_TCL) $(KIT_VALUES) $(SDC_FILE)
PLACE_INPUTS := $(LAYOUT_DIR)/gplace.odb $(FLOW_DIR)/place.tcl $(KIT_TCL) $(KIT_VALUES) $(SDC_FILE)
CTS_INPUTS := $(LAYOUT_DIR)/place.odb $(FLOW_DIR)/cts.tcl $(BLOCK_DIR)/clock.tcl $(FLOW_DIR)/timing.tcl $(KIT_TCL) $(KIT_VALUES) $(SDC_FILE)
GRT_INPUTS := $(LAYOUT_DIR)/cts.odb $(FLOW_DIR)/route.tcl $(FLOW_DIR)/timing.tcl $(KIT_TCL) $(KIT_VALUES) $(SDC_FILE)
ROUTE_INPUTS := $(LAYOUT_DIR)/grt.odb $(FLOW_DIR)/route.tcl $(FLOW_DIR)/timing.tcl $(KIT_TCL) $(KIT_VALUES) $(SDC_FILE)

SIGNOFF_QUICK := build/signoff/route-quick-$(CONFIG)
SIGNOFF_QUICK_GROUPS := slack,electrical,clocks,routing,antenna,placement,macros,grid
ECO_INPUTS := $(LAYOUT_DIR)/route.odb $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/timing.tcl $(KIT_TCL) $(KIT_VALUES) $(SDC_FILE)

# The stages from the clock tree on time both corners.
LATER_CORNERS = KIT_CORNERS="$(SETUP_CORNER) $(HOLD_CORNER)"

# $(call run_stage,NAME,SCRIPT[,ENVIRONMENT])
define run_stage
	@mkdir -p $(LAYOUT_DIR)/logs $(REPORTS)
	$(3) $(ROUTER_RUN) $(2) > $(LAYOUT_DIR)/logs/$(1).log 2>&1 || { tail -30 $(LAYOUT_DIR)/logs/$(1).log; exit 1; }
	@grep -E '^(floorplan|scan|gplace|place|cts|cts_tree|cts_design|cts_routes|grt_first|grt_design|global_route|route|detailed_route|eco|eco_start|check):' $(LAYOUT_DIR)/logs/$(1).log || true
endef

.PHONY: floorplan gplace place cts grt route eco final gds signoff-quick ci-flow ci-layout \
  check-floorplan images

floorplan: $(LAYOUT_DIR)/floorplan.odb
gplace: $(LAYOUT_DIR)/gplace.odb
place: $(LAYOUT_DIR)/place.odb
cts: $(LAYOUT_DIR)/cts.odb
grt: $(LAYOUT_DIR)/grt.odb
route: $(LAYOUT_DIR)/route.odb
eco: $(LAYOUT_DIR)/eco.odb

# The database, netlist and GDS that sign-off reads
final: $(LAYOUT_DIR)/final.odb
gds: $(LAYOUT_DIR)/final.gds

# Global placement with the scan chains, and its checks
ci-flow: gplace

# The layout's share of CI beside the equivalence check: the flow above, the
# floorplan check and the sign-off's early checks on the placed layout
ci-layout: ci-flow
	$(MAKE) check-floorplan
	$(SIGNOFF) run signoff/$(CONFIG).toml --early $(LAYOUT_DIR)/place.def --out build/signoff/early-$(CONFIG)

$(LAYOUT_DIR)/floorplan.sha256: $(FLOORPLAN_INPUTS) FORCE
	$(call stamp,$(FLOORPLAN_INPUTS),$(call settings,$(FLOORPLAN_SETTINGS)))

$(LAYOUT_DIR)/floorplan.odb $(LAYOUT_DIR)/floorplan.def &: $(LAYOUT_DIR)/floorplan.sha256
	$(call run_stage,floorplan,$(BLOCK_DIR)/floorplan.tcl)

$(LAYOUT_DIR)/gplace.sha256: $(GPLACE_INPUTS) FORCE
	$(call stamp,$(GPLACE_INPUTS),$(call settings,$(GPLACE_SETTINGS)))

$(LAYOUT_DIR)/gplace.odb $(LAYOUT_DIR)/gplace.def $(LAYOUT_DIR)/gplace.v &: $(LAYOUT_DIR)/gplace.sha256
	$(call run_stage,gplace,$(FLOW_DIR)/place.tcl,PLACE_STEP=global)

$(LAYOUT_DIR)/place.sha256: $(PLACE_INPUTS) FORCE
	$(call stamp,$(PLACE_INPUTS),$(call settings,$(PLACE_SETTINGS)))

$(LAYOUT_DIR)/place.odb $(LAYOUT_DIR)/place.def $(LAYOUT_DIR)/place.v &: $(LAYOUT_DIR)/place.sha256
	$(call run_stage,place,$(FLOW_DIR)/place.tcl,PLACE_STEP=detail)

$(LAYOUT_DIR)/cts.sha256: $(CTS_INPUTS) FORCE
	$(call stamp,$(CTS_INPUTS),$(call settings,$(CTS_SETTINGS)))

$(LAYOUT_DIR)/cts.odb $(LAYOUT_DIR)/cts.def $(LAYOUT_DIR)/cts.v &: $(LAYOUT_DIR)/cts.sha256
	$(call run_stage,cts,$(FLOW_DIR)/cts.tcl,$(LATER_CORNERS))

$(LAYOUT_DIR)/grt.sha256: $(GRT_INPUTS) FORCE
	$(call stamp,$(GRT_INPUTS),$(call settings,$(ROUTE_SETTINGS)))

$(LAYOUT_DIR)/grt.odb $(LAYOUT_DIR)/grt.def $(LAYOUT_DIR)/grt.v &: $(LAYOUT_DIR)/grt.sha256
	$(call run_stage,grt,$(FLOW_DIR)/route.tcl,$(LATER_CORNERS) ROUTE_STEP=global)

$(LAYOUT_DIR)/route.sha256: $(ROUTE_INPUTS) FORCE
	$(call stamp,$(ROUTE_INPUTS),$(call settings,$(ROUTE_SETTINGS)))

$(LAYOUT_DIR)/route.odb $(LAYOUT_DIR)/route.def $(LAYOUT_DIR)/route.v &: $(LAYOUT_DIR)/route.sha256
	$(call run_stage,route,$(FLOW_DIR)/route.tcl,$(LATER_CORNERS) ROUTE_STEP=detail)

$(LAYOUT_DIR)/eco.sha256: $(ECO_INPUTS) FORCE
	$(call stamp,$(ECO_INPUTS),$(call settings,$(ECO_SETTINGS)))

$(LAYOUT_DIR)/eco.odb $(LAYOUT_DIR)/eco.def $(LAYOUT_DIR)/eco.v &: $(LAYOUT_DIR)/eco.sha256
	$(call run_stage,eco,$(FLOW_DIR)/eco.tcl,$(LATER_CORNERS))

$(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.v &: $(LAYOUT_DIR)/eco.odb $(LAYOUT_DIR)/eco.def $(LAYOUT_DIR)/eco.v
	cp $(LAYOUT_DIR)/eco.odb $(LAYOUT_DIR)/final.odb
	cp $(LAYOUT_DIR)/eco.def $(LAYOUT_DIR)/final.def
	cp $(LAYOUT_DIR)/eco.v $(LAYOUT_DIR)/final.v

# The cells' and the SRAM's layouts merged under the routed DEF, in KLayout
$(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/final.def $(FLOW_DIR)/gds.py
	$(PYTHON_EXE) $(FLOW_DIR)/gds.py --def $< --top $(DESIGN) --tech $(GDS_TECH) \
	  --lef $(KIT_TECH_LEF) --lef $(KIT_CELL_LEF) --lef $(KIT_SRAM_LEF) \
	  --gds $(KIT_CELL_GDS) --gds $(KIT_SRAM_GDS) --out $@ > $(LAYOUT_DIR)/logs/gds.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/logs/gds.log; exit 1; }
	@cat $(LAYOUT_DIR)/logs/gds.log

# The sign-off groups that judge a routed layout, in some ten minutes
signoff-quick: $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.gds
	$(SIGNOFF) run signoff/$(CONFIG).toml --only $(SIGNOFF_QUICK_GROUPS) --out $(SIGNOFF_QUICK) -j $(THREADS)

check-floorplan: $(CHECK_DEF) $(NETLIST)
	$(PYTHON) scripts/check_floorplan.py --def $(CHECK_DEF) --netlist $(NETLIST) --config $(BLOCK_DIR)/config.mk \
	  --lef $(KIT_TECH_LEF) --lef $(KIT_CELL_LEF) --lef $(KIT_SRAM_LEF)

