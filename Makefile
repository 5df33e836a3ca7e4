# Layout of fsync. The synthesis, kit and equivalence rules come from tools/tools.mk.

include flow/config.mk
include tools/tools.mk
include scripts/checks.mk
include ci.mk

.DEFAULT_GOAL := place
.DELETE_ON_ERROR:
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

LAYOUT_DIR ?= build/$(DESIGN)
NETLIST ?= $(SYNTH_NETLIST)
CHECK_DEF ?= $(LAYOUT_DIR)/place.def
IMAGE_RESOLUTION ?= 4

export DESIGN THREADS NETLIST SDC_FILE MODES KIT_CORNERS
export RESULTS := $(LAYOUT_DIR)
export REPORTS := $(LAYOUT_DIR)/reports
export FLOW_DIR := flow

# Settings that each stage reads, hashed with its input files
FLOORPLAN_SETTINGS := DESIGN SITE CORE_UTILIZATION DIE_ASPECT CORE_MARGIN MACRO_MASTER MACRO_ROW_GAP \
  MACRO_PIN_EDGE_STEP MACRO_PIN_EDGE_OFFSET MACRO_HALO TAP_CELL TAP_DISTANCE PIN_HOR_LAYER PIN_VER_LAYER \
  POWER_NET GROUND_NET PDN_RAIL_WIDTH PDN_MET4_WIDTH PDN_MET4_PITCH PDN_MET4_OFFSET PDN_MET5_WIDTH \
  PDN_MET5_PITCH PDN_MET5_OFFSET
GPLACE_SETTINGS := THREADS KIT_CORNERS MODES MIN_ROUTING_LAYER MAX_ROUTING_LAYER PLACE_DENSITY \
  MACRO_ORIENTATIONS POWER_NET GROUND_NET SCAN_CHAINS_SYM SCAN_CHAINS_RPT SCAN_BAND SCAN_EN_FANOUT \
  SCAN_EN_BUFFER SCAN_EN_TRUNK_BUFFER SCAN_OUT_BUFFER
PLACE_SETTINGS := THREADS KIT_CORNERS MODES MIN_ROUTING_LAYER MAX_ROUTING_LAYER REPORT_PATHS
export $(FLOORPLAN_SETTINGS) $(GPLACE_SETTINGS) $(PLACE_SETTINGS)

settings = $(foreach name,$(1),$(name)=$($(name)))

FLOORPLAN_INPUTS := $(NETLIST) flow/floorplan.tcl flow/pdn.tcl flow/scan.tcl $(KIT_TCL) $(KIT_VALUES)
GPLACE_INPUTS := $(LAYOUT_DIR)/floorplan.odb flow/place.tcl flow/scan.tcl $(KIT_TCL) $(KIT_VALUES) $(SDC_FILE)
PLACE_INPUTS := $(LAYOUT_DIR)/gplace.odb flow/place.tcl $(KIT_TCL) $(KIT_VALUES) $(SDC_FILE)

# $(call run_stage,NAME,SCRIPT[,ENVIRONMENT])
define run_stage
	@mkdir -p $(LAYOUT_DIR)/logs $(REPORTS)
	$(3) $(ROUTER_RUN) $(2) > $(LAYOUT_DIR)/logs/$(1).log 2>&1 || { tail -30 $(LAYOUT_DIR)/logs/$(1).log; exit 1; }
	@grep -E '^(floorplan|scan|gplace|place|check):' $(LAYOUT_DIR)/logs/$(1).log || true
endef

.PHONY: floorplan gplace place ci-flow ci-layout check-floorplan images

floorplan: $(LAYOUT_DIR)/floorplan.odb
gplace: $(LAYOUT_DIR)/gplace.odb
place: $(LAYOUT_DIR)/place.odb

# Global placement with the scan chains, and its checks
ci-flow: gplace

# The layout's share of CI beside the equivalence check: the flow above, the
# floorplan check and the sign-off's early checks on the placed layout
ci-layout: ci-flow
	$(MAKE) check-floorplan
	$(SIGNOFF) run signoff/$(DESIGN).toml --early $(LAYOUT_DIR)/place.def --out build/signoff/early

$(LAYOUT_DIR)/floorplan.sha256: $(FLOORPLAN_INPUTS) FORCE
	$(call stamp,$(FLOORPLAN_INPUTS),$(call settings,$(FLOORPLAN_SETTINGS)))

$(LAYOUT_DIR)/floorplan.odb $(LAYOUT_DIR)/floorplan.def &: $(LAYOUT_DIR)/floorplan.sha256
	$(call run_stage,floorplan,flow/floorplan.tcl)

$(LAYOUT_DIR)/gplace.sha256: $(GPLACE_INPUTS) FORCE
	$(call stamp,$(GPLACE_INPUTS),$(call settings,$(GPLACE_SETTINGS)))

$(LAYOUT_DIR)/gplace.odb $(LAYOUT_DIR)/gplace.def $(LAYOUT_DIR)/gplace.v &: $(LAYOUT_DIR)/gplace.sha256
	$(call run_stage,gplace,flow/place.tcl,PLACE_STEP=global)

$(LAYOUT_DIR)/place.sha256: $(PLACE_INPUTS) FORCE
	$(call stamp,$(PLACE_INPUTS),$(call settings,$(PLACE_SETTINGS)))

$(LAYOUT_DIR)/place.odb $(LAYOUT_DIR)/place.def $(LAYOUT_DIR)/place.v &: $(LAYOUT_DIR)/place.sha256
	$(call run_stage,place,flow/place.tcl,PLACE_STEP=detail)

check-floorplan: $(CHECK_DEF) $(NETLIST)
	$(PYTHON) scripts/check_floorplan.py --def $(CHECK_DEF) --netlist $(NETLIST) --config flow/config.mk \
	  --lef $(KIT_TECH_LEF) --lef $(KIT_CELL_LEF) --lef $(KIT_SRAM_LEF)

images: $(LAYOUT_DIR)/images/floorplan.png $(LAYOUT_DIR)/images/place.png

$(LAYOUT_DIR)/images/%.png: $(LAYOUT_DIR)/%.def scripts/layout_image.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS="$(KIT_TECH_LEF) $(KIT_CELL_LEF) $(KIT_SRAM_LEF)" IMAGE_DEF=$< \
	  IMAGE=$@ IMAGE_RESOLUTION=$(IMAGE_RESOLUTION) openroad -exit -no_init scripts/layout_image.tcl \
	  > $(LAYOUT_DIR)/logs/image_$*.log 2>&1 || { tail -20 $(LAYOUT_DIR)/logs/image_$*.log; exit 1; }
