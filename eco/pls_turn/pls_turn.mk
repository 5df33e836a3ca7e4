# The PLS turn: a patched copy of the frozen design, its synthesis, and the functional ECO that
# takes the routed database of release 1.2.1 to it, for the configuration CONFIG.

PLS_TURN := eco/pls_turn
PLS_DIR := build/pls_turn
PLS_SRC := $(PLS_DIR)/src
PLS_PATCHES := $(sort $(wildcard $(PLS_TURN)/*.patch))
PLS_FROZEN := $(shell git ls-files rtl tb tests design.json designs 2>/dev/null)
PLS_DESIGN_JSON := $(PLS_SRC)/$(DESIGN_JSON)
PLS_SYN_DIR := $(PLS_DIR)/$(notdir $(SYN_DIR))
PLS_NETLIST := $(PLS_SYN_DIR)/$(TOP).v
PLS_LAYOUT := $(PLS_DIR)/$(CONFIG)

.PHONY: pls-src pls-synth pls-edits pls-route pls-final pls-gds

pls-src: $(PLS_SRC)/applied.sha256

# Patched copy
$(PLS_SRC)/inputs.sha256: FORCE
	$(call stamp,$(PLS_PATCHES) $(PLS_FROZEN) scripts/eco_design.py,)

$(PLS_SRC)/applied.sha256: $(PLS_SRC)/inputs.sha256
	rm -rf $(PLS_SRC)/rtl $(PLS_SRC)/tb $(PLS_SRC)/tests $(PLS_SRC)/designs $(PLS_SRC)/design.json
	tar cf - $(PLS_FROZEN) | tar xf - -C $(PLS_SRC)
	for patch in $(PLS_PATCHES); do \
	  patch -d $(PLS_SRC) -p1 --quiet --no-backup-if-mismatch --forward < $$patch || exit 1; \
	done
	$(PYTHON) scripts/eco_design.py --copy $(PLS_SRC) design.json designs/fsync_fast.json
	cp $< $@

# Synthesis of the patched copy, with the frozen design's script and settings, and its operators
# built as the frozen design's synthesis built them, so that the multipliers and adders that the
# change keeps can be proved against the layout's
pls-synth: $(PLS_SRC)/applied.sha256 $(SYN_DIR)/choices.txt
	$(MAKE) --no-print-directory CONFIG=$(CONFIG) DESIGN_JSON=$(PLS_DESIGN_JSON) SYN_DIR=$(PLS_SYN_DIR) \
	  SYNTH_SCRIPT=tools/synth_like.tcl SYNTH_LIKE=$(SYN_DIR)/choices.txt synth

# Connectivity of the patched netlist and of the routed database, and the edits between them
$(PLS_LAYOUT)/dump_new.tsv: pls-synth flow/lib/eco_dump.tcl
	@mkdir -p $(@D)/logs
	ECO_DUMP_NETLIST=$(PLS_NETLIST) ECO_DUMP_TOP=$(TOP) ECO_DUMP_OUT=$@.new $(ROUTER_RUN) flow/lib/eco_dump.tcl > $(@D)/logs/dump_new.log 2>&1 \
	  || { tail -20 $(@D)/logs/dump_new.log; exit 1; }
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(PLS_LAYOUT)/dump_start.tsv: $(LAYOUT_DIR)/final.odb flow/lib/eco_dump.tcl
	@mkdir -p $(@D)/logs
	ECO_DUMP_DB=$< ECO_DUMP_OUT=$@ $(ROUTER_RUN) flow/lib/eco_dump.tcl > $(@D)/logs/dump_start.log 2>&1 \
	  || { tail -20 $(@D)/logs/dump_start.log; exit 1; }

pls-edits: $(PLS_LAYOUT)/edits.tcl

$(PLS_LAYOUT)/edits.tcl: $(PLS_LAYOUT)/dump_new.tsv $(PLS_LAYOUT)/dump_start.tsv scripts/eco_netlist.py
	$(PYTHON) scripts/eco_netlist.py --new $(PLS_LAYOUT)/dump_new.tsv --db $(PLS_LAYOUT)/dump_start.tsv \
	  --lib $(KIT_SLOW_LIB) --lib $(KIT_SRAM_LIB) --tcl $@ --summary $(PLS_LAYOUT)/edits.json

# The start is release 1.2.1's routed database as make rebuilds it, whose DEF has the sum that the
# release recorded.
$(PLS_LAYOUT)/start.ok: $(LAYOUT_DIR)/final.def $(PLS_TURN)/start.sha256
	@mkdir -p $(@D)
	grep ' $(LAYOUT_DIR)/final.def$$' $(PLS_TURN)/start.sha256 | $(SHA256) --check --strict
	touch $@

# $(call pls_stage,NAME,SCRIPT,ENVIRONMENT), like run_stage but with the ECO's own folders
define pls_stage
	@mkdir -p $(PLS_LAYOUT)/logs $(PLS_LAYOUT)/reports
	$(3) RESULTS=$(PLS_LAYOUT) REPORTS=$(PLS_LAYOUT)/reports $(ROUTER_RUN) $(2) > $(PLS_LAYOUT)/logs/$(1).log 2>&1 \
	  || { tail -30 $(PLS_LAYOUT)/logs/$(1).log; exit 1; }
	@grep -E '^(eco_patch|eco_start|eco):' $(PLS_LAYOUT)/logs/$(1).log || true
endef

# The edits on the routed database, then a closing round of repairs, antennas and fill on the
# result, as the frozen design's own ECO stage makes it
PLS_ROUTE_INPUTS := $(LAYOUT_DIR)/final.odb $(PLS_LAYOUT)/edits.tcl flow/lib/eco_function.tcl $(FLOW_DIR)/timing.tcl \
  $(KIT_TCL) $(KIT_VALUES) $(SDC_FILE)

$(PLS_LAYOUT)/route.sha256: $(PLS_ROUTE_INPUTS) FORCE
	$(call stamp,$(PLS_ROUTE_INPUTS),$(call settings,$(ROUTE_SETTINGS)))

pls-route: $(PLS_LAYOUT)/route.odb

$(PLS_LAYOUT)/route.odb $(PLS_LAYOUT)/route.def $(PLS_LAYOUT)/route.v $(PLS_LAYOUT)/route_nets.txt &: $(PLS_LAYOUT)/route.sha256 $(PLS_LAYOUT)/start.ok
	@mkdir -p $(PLS_LAYOUT)/reports
	cp $(REPORTS)/*.rpt $(PLS_LAYOUT)/reports/
	$(call pls_stage,eco_patch,flow/lib/eco_function.tcl,$(LATER_CORNERS) ECO_START_DB=$(LAYOUT_DIR)/final.odb \
	  ECO_EDITS=$(PLS_LAYOUT)/edits.tcl)

PLS_ECO_INPUTS := $(PLS_LAYOUT)/route.odb $(PLS_LAYOUT)/route_nets.txt flow/lib/eco_close.tcl $(FLOW_DIR)/timing.tcl $(KIT_TCL) $(KIT_VALUES) $(SDC_FILE)

$(PLS_LAYOUT)/eco.sha256: $(PLS_ECO_INPUTS) FORCE
	$(call stamp,$(PLS_ECO_INPUTS),$(call settings,$(ECO_SETTINGS)))

$(PLS_LAYOUT)/eco.odb $(PLS_LAYOUT)/eco.def $(PLS_LAYOUT)/eco.v $(PLS_LAYOUT)/eco_nets.txt &: $(PLS_LAYOUT)/eco.sha256
	$(call pls_stage,eco,flow/lib/eco_close.tcl,$(LATER_CORNERS) ECO_NAME=pls_turn ECO_CLOSE_IN=route ECO_CLOSE_OUT=eco)

# A second closing round on the extraction of the first: the first repairs the new logic on the
# global router's estimate of its new wires, and its last paths come out a few tens of
# picoseconds short once those wires are routed and extracted.
PLS_ECO2_INPUTS := $(PLS_LAYOUT)/eco.odb $(PLS_LAYOUT)/eco_nets.txt flow/lib/eco_close.tcl $(FLOW_DIR)/timing.tcl $(KIT_TCL) $(KIT_VALUES) $(SDC_FILE)

$(PLS_LAYOUT)/eco2.sha256: $(PLS_ECO2_INPUTS) FORCE
	$(call stamp,$(PLS_ECO2_INPUTS),$(call settings,$(ECO_SETTINGS)))

$(PLS_LAYOUT)/eco2.odb $(PLS_LAYOUT)/eco2.def $(PLS_LAYOUT)/eco2.v &: $(PLS_LAYOUT)/eco2.sha256
	$(call pls_stage,eco2,flow/lib/eco_close.tcl,$(LATER_CORNERS) ECO_NAME=pls_turn2 ECO_CLOSE_IN=eco ECO_CLOSE_OUT=eco2)

pls-final: $(PLS_LAYOUT)/final.odb

$(PLS_LAYOUT)/final.odb $(PLS_LAYOUT)/final.def $(PLS_LAYOUT)/final.v &: $(PLS_LAYOUT)/eco2.odb $(PLS_LAYOUT)/eco2.def $(PLS_LAYOUT)/eco2.v
	cp $(PLS_LAYOUT)/eco2.odb $(PLS_LAYOUT)/final.odb
	cp $(PLS_LAYOUT)/eco2.def $(PLS_LAYOUT)/final.def
	cp $(PLS_LAYOUT)/eco2.v $(PLS_LAYOUT)/final.v

pls-gds: $(PLS_LAYOUT)/final.gds

$(PLS_LAYOUT)/final.gds: $(PLS_LAYOUT)/final.def $(FLOW_DIR)/gds.py
	$(PYTHON_EXE) $(FLOW_DIR)/gds.py --def $< --top $(DESIGN) --tech $(GDS_TECH) \
	  --lef $(KIT_TECH_LEF) --lef $(KIT_CELL_LEF) --lef $(KIT_SRAM_LEF) \
	  --gds $(KIT_CELL_GDS) --gds $(KIT_SRAM_GDS) --out $@ > $(PLS_LAYOUT)/logs/gds.log 2>&1 \
	  || { tail -20 $(PLS_LAYOUT)/logs/gds.log; exit 1; }
	@cat $(PLS_LAYOUT)/logs/gds.log

# Sign-off of the ECO's layout, the project's own checks on it and its hand-off views. The own
# checks and views read the ECO's database, extraction, stitching and patched copy in place of the
# frozen design's.
PLS_CONFIG := $(CONFIG)_pls_turn
PLS_SIGNOFF_DIR := build/signoff/$(PLS_CONFIG)
PLS_CHECK_SETTINGS := CHECK_DIR=build/own-checks/$(PLS_CONFIG) REPORTS=$(PLS_LAYOUT)/reports \
  CHECK_DB=$(PLS_LAYOUT)/final.odb CHECK_NETLIST=$(PLS_LAYOUT)/final.v CHECK_STITCH_LOG=$(PLS_LAYOUT)/logs/eco_patch.log \
  CHECK_SPEF=$(PLS_SIGNOFF_DIR)/parasitics/ss_100C_1v60.spef SIGNOFF_REPORT=$(PLS_SIGNOFF_DIR)/report.json \
  SCAN_SPEF=$(PLS_SIGNOFF_DIR)/parasitics/tt_025C_1v80.spef POWER_TABLE=$(PLS_SIGNOFF_DIR)/power/instances.tsv \
  POWER_RUN=$(PLS_SIGNOFF_DIR) DESIGN_JSON=$(PLS_DESIGN_JSON) SYN_DIR=$(PLS_SYN_DIR) EQUIV_DIR=build/eq/$(PLS_CONFIG)
PLS_VIEW_SETTINGS := VIEWS_DIR=$(PLS_LAYOUT)/views VIEWS_CHECK_DIR=$(PLS_LAYOUT)/views/check VIEWS_DB=$(PLS_LAYOUT)/final.odb

.PHONY: pls-signoff-config pls-own-checks pls-views

pls-signoff-config: pls-final pls-gds
	$(SIGNOFF) run signoff/$(PLS_CONFIG).toml -j $(SIGNOFF_JOBS) --record; status=$$?; \
	  $(MAKE) pls-own-checks GATE_JOBS=$(SIGNOFF_JOBS) || status=1; \
	  $(MAKE) $(PLS_CHECK_SETTINGS) report-paths || status=1; \
	  $(MAKE) $(PLS_CHECK_SETTINGS) power-split POWER_LIMITS=signoff/$(CONFIG).limits.toml || status=1; \
	  $(MAKE) $(PLS_CHECK_SETTINGS) power-table || status=1; \
	  $(MAKE) pls-views || status=1; \
	  exit $$status

pls-own-checks: pls-synth
	$(MAKE) --no-print-directory $(PLS_CHECK_SETTINGS) own-checks

pls-views:
	$(MAKE) --no-print-directory $(PLS_VIEW_SETTINGS) views
