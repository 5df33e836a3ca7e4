# Hand-off views of a routed block and their checks. Included by the top Makefile after stages.mk.

VIEWS_DIR := $(LAYOUT_DIR)/views
VIEWS_CHECK_DIR := $(VIEWS_DIR)/check
VIEWS_DB = $(LAYOUT_DIR)/final.odb
VIEWS_THREADS := 4
VIEWS_CORNERS := $(SETUP_CORNER) $(HOLD_CORNER)
# Largest difference between the timing model and the block, in ns and in pF
VIEWS_TIME_TOLERANCE := 0.02
VIEWS_CAPACITANCE_TOLERANCE := 0.001

export VIEWS_DIR VIEWS_CHECK_DIR VIEWS_DB

VIEW_NETLISTS := $(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN)_physical.v $(VIEWS_DIR)/$(DESIGN)_lvs.v
VIEW_ABSTRACT := $(VIEWS_DIR)/$(DESIGN).lef
VIEW_PARASITICS := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).spef)
VIEW_MODELS := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).lib)
VIEW_CONSTRAINTS := $(foreach mode,$(MODES),$(VIEWS_DIR)/$(DESIGN)_$(mode).sdc)
VIEW_INPUTS := $(VIEWS_DB) $(FLOW_DIR)/views.tcl scripts/extract_spef.tcl $(KIT_TCL) $(KIT_VALUES)

# $(call run_view,LOG,STEP[,ENVIRONMENT])
define run_view
	@mkdir -p $(VIEWS_CHECK_DIR)/logs
	VIEW_STEP=$(2) THREADS=$(VIEWS_THREADS) $(3) $(ROUTER_RUN) $(FLOW_DIR)/views.tcl > $(VIEWS_CHECK_DIR)/logs/$(1).log 2>&1 \
	  || { tail -30 $(VIEWS_CHECK_DIR)/logs/$(1).log; exit 1; }
	@grep -E '^views:' $(VIEWS_CHECK_DIR)/logs/$(1).log || true
endef

.PHONY: views views-netlist views-lef views-spef views-lib views-sdc check-abstract check-timing-model

views: views-netlist views-lef views-spef views-lib views-sdc
	@cat $(VIEWS_CHECK_DIR)/scan_chains.txt $(VIEWS_CHECK_DIR)/arrivals_*.txt $(VIEWS_CHECK_DIR)/parasitics.txt \
	  $(VIEWS_CHECK_DIR)/abstract_check.txt $(VIEWS_CHECK_DIR)/timing_model_check.txt > $(VIEWS_CHECK_DIR)/figures.txt
	cd $(VIEWS_DIR)/.. && $(SHA256) final.def final.gds $(addprefix views/,$(notdir $(VIEW_NETLISTS) $(VIEW_ABSTRACT) \
	  $(VIEW_PARASITICS) $(VIEW_MODELS) $(VIEW_CONSTRAINTS))) > views/SHA256SUMS
	@echo "views: $(VIEWS_DIR), figures in $(VIEWS_CHECK_DIR)/figures.txt, sums of the hand-off files in $(VIEWS_DIR)/SHA256SUMS"

# Netlists
views-netlist: $(VIEW_NETLISTS)

$(VIEW_NETLISTS) $(VIEWS_CHECK_DIR)/scan_chains.txt $(VIEWS_CHECK_DIR)/model_wrapper.v &: $(VIEW_INPUTS) $(SDC_FILE)
	$(call run_view,netlist,netlist)

# LEF abstract, read back and held to the block's own database
views-lef: $(VIEW_ABSTRACT) check-abstract

$(VIEW_ABSTRACT) $(VIEWS_CHECK_DIR)/layout.txt &: $(VIEW_INPUTS)
	$(call run_view,abstract,abstract)

# The check reads whatever abstract VIEWS_ABSTRACT names, so it always runs.
VIEWS_ABSTRACT ?= $(VIEW_ABSTRACT)
check-abstract: $(VIEWS_ABSTRACT) $(VIEWS_CHECK_DIR)/layout.txt
	@rm -f $(VIEWS_CHECK_DIR)/abstract.txt $(VIEWS_CHECK_DIR)/abstract_check.txt
	ABSTRACT_LEF=$(VIEWS_ABSTRACT) ABSTRACT_OUT=$(VIEWS_CHECK_DIR)/abstract.txt $(ROUTER_RUN) scripts/read_abstract.tcl \
	  > $(VIEWS_CHECK_DIR)/logs/read_abstract.log 2>&1 || { tail -20 $(VIEWS_CHECK_DIR)/logs/read_abstract.log; exit 1; }
	$(PYTHON) scripts/check_abstract.py --abstract $(VIEWS_CHECK_DIR)/abstract.txt --layout $(VIEWS_CHECK_DIR)/layout.txt \
	  --horizontal-layer $(PIN_HOR_LAYER) --vertical-layer $(PIN_VER_LAYER) | tee $(VIEWS_CHECK_DIR)/abstract_check.txt

# Parasitics of the setup and the hold corner, with the kit's rules
views-spef: $(VIEW_PARASITICS)

$(VIEW_PARASITICS) $(VIEWS_CHECK_DIR)/parasitics.txt &: $(VIEW_INPUTS)
	$(call run_view,parasitics,parasitics)

# Timing models, one session a corner with that corner alone
views-lib: $(VIEW_MODELS) check-timing-model

$(VIEWS_DIR)/$(DESIGN)_%.lib: $(VIEWS_DIR)/$(DESIGN)_%.spef $(VIEW_INPUTS) $(SDC_FILE)
	$(call run_view,model_$*,model,KIT_CORNERS=$* VIEW_CORNER=$*)

# Integration constraints, held to the signed-off ones by the same check
views-sdc: $(VIEW_CONSTRAINTS) check-timing-model

$(VIEWS_DIR)/$(DESIGN)_%.sdc: $(SDC_FILE) scripts/integration_sdc.tcl $(VIEWS_CHECK_DIR)/arrivals_$(SETUP_CORNER).txt \
  $(VIEWS_CHECK_DIR)/arrivals_$(HOLD_CORNER).txt
	tclsh scripts/integration_sdc.tcl $* $(SDC_FILE) $(VIEWS_CHECK_DIR)/arrivals_$(SETUP_CORNER).txt \
	  $(VIEWS_CHECK_DIR)/arrivals_$(HOLD_CORNER).txt $@

# Port timing of the block under the signed-off and the integration
# constraints in each mode, and of the timing model in func, at each corner
PORT_TIMING_TABLES := $(foreach corner,$(VIEWS_CORNERS),$(foreach table,signoff_func block_func model_func \
  signoff_shift block_shift,$(VIEWS_CHECK_DIR)/ports_$(table)_$(corner).csv))

# $(call port_timing,TABLE,SOURCE,MODE,SDC[,ENVIRONMENT])
define port_timing
	@mkdir -p $(VIEWS_CHECK_DIR)/logs
	PORT_TIMING_SOURCE=$(2) PORT_TIMING_MODE=$(3) PORT_TIMING_SDC=$(4) \
	  PORT_TIMING_OUT=$(VIEWS_CHECK_DIR)/ports_$(1)_$*.csv $(5) VIEW_CORNER=$* KIT_CORNERS=$* THREADS=$(VIEWS_THREADS) \
	  $(ROUTER_RUN) scripts/port_timing.tcl \
	  > $(VIEWS_CHECK_DIR)/logs/ports_$(1)_$*.log 2>&1 || { tail -20 $(VIEWS_CHECK_DIR)/logs/ports_$(1)_$*.log; exit 1; }
	@grep -E '^ports:' $(VIEWS_CHECK_DIR)/logs/ports_$(1)_$*.log || true
endef

PORT_TIMING_BLOCK := $(VIEWS_DB) $(KIT_VALUES) scripts/port_timing.tcl

# The signed-off constraints in func also give the clock arrivals that the
# integration constraints take as numbers.
$(VIEWS_CHECK_DIR)/ports_signoff_func_%.csv $(VIEWS_CHECK_DIR)/arrivals_%.txt: $(VIEWS_DIR)/$(DESIGN)_%.spef \
  $(PORT_TIMING_BLOCK) $(SDC_FILE)
	$(call port_timing,signoff_func,block,func,$(SDC_FILE),PORT_TIMING_ARRIVALS=$(VIEWS_CHECK_DIR)/arrivals_$*.txt)

$(VIEWS_CHECK_DIR)/ports_signoff_shift_%.csv: $(VIEWS_DIR)/$(DESIGN)_%.spef $(PORT_TIMING_BLOCK) $(SDC_FILE)
	$(call port_timing,signoff_shift,block,shift,$(SDC_FILE))

$(VIEWS_CHECK_DIR)/ports_block_func_%.csv: $(VIEWS_DIR)/$(DESIGN)_%.spef $(PORT_TIMING_BLOCK) \
  $(VIEWS_DIR)/$(DESIGN)_func.sdc
	$(call port_timing,block_func,block,func,$(VIEWS_DIR)/$(DESIGN)_func.sdc)

$(VIEWS_CHECK_DIR)/ports_block_shift_%.csv: $(VIEWS_DIR)/$(DESIGN)_%.spef $(PORT_TIMING_BLOCK) \
  $(VIEWS_DIR)/$(DESIGN)_shift.sdc
	$(call port_timing,block_shift,block,shift,$(VIEWS_DIR)/$(DESIGN)_shift.sdc)

$(VIEWS_CHECK_DIR)/ports_model_func_%.csv: $(VIEWS_DIR)/$(DESIGN)_%.lib $(VIEW_ABSTRACT) \
  $(VIEWS_DIR)/$(DESIGN)_func.sdc $(VIEWS_CHECK_DIR)/model_wrapper.v $(KIT_VALUES) scripts/port_timing.tcl
	$(call port_timing,model_func,model,func,$(VIEWS_DIR)/$(DESIGN)_func.sdc)

check-timing-model: $(PORT_TIMING_TABLES) scripts/compare_timing_model.py
	$(PYTHON) scripts/compare_timing_model.py --tables $(VIEWS_CHECK_DIR) --setup-corner $(SETUP_CORNER) \
	  --hold-corner $(HOLD_CORNER) --time-tolerance $(VIEWS_TIME_TOLERANCE) \
	  --capacitance-tolerance $(VIEWS_CAPACITANCE_TOLERANCE) | tee $(VIEWS_CHECK_DIR)/timing_model_check.txt
