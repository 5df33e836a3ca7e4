# Tool commands, technology set-up, synthesis and equivalence, included from the repository's root

SYNTHESIS := gatesyn
ROUTER := laypnr
SIMULATOR := poppy
EQUIVALENCE := eqcheck

# A layout script runs as: $(ROUTER_RUN) script.tcl
ROUTER_RUN := $(ROUTER) -exit

PYTHON ?= python3
SIGNOFF ?= signoff
SHA256 := sha256sum

# The configuration (CONFIG, default the design's name) and its design description
CONFIG ?= $(DESIGN)
DESIGN_JSON ?= design.json
export DESIGN_JSON
TOP := $(shell $(PYTHON) -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["top"])')
RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
RESET_PORTS := $(shell $(PYTHON) -c 'import json; d = json.load(open("$(DESIGN_JSON)")); print(" ".join([d["reset"]["port"]] + [r["port"] for r in d.get("more_resets", [])]))')
CLOCK_PORTS := $(shell $(PYTHON) -c 'import json; print(" ".join(c["port"] for c in json.load(open("$(DESIGN_JSON)"))["clocks"]))')

# Technology set-up
KIT_DIR := build/kit
KIT_TCL := flow/lib/kit.tcl
KIT_VALUES := $(KIT_DIR)/kit_values.tcl
export KIT_DIR KIT_TCL

-include $(KIT_DIR)/kit.mk

# Synthesis
SDC_FILE := constraints/fsync.sdc
SYN_DIR ?= build/syn
SYNTH_NETLIST := $(SYN_DIR)/$(TOP).v
SYNTH_STAGES := $(SYN_DIR)/stages
SYNTH_THREADS := 4
SYNTH_UNITS := fsync_cfg fsync_line fsync_corr fsync_fft16 fsync_bins fsync_hdr fsync_report

# Equivalence
EQUIV_DIR := build/eq/$(CONFIG)
EQUIV_THREADS := 4
EQUIV_BUDGET := 1800
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_NAME ?= synth
EQUIV_HOLD ?= scan_en=0
EQUIV_REMOVE ?=
EQUIV_IGNORE ?= sky130_fd_sc_hd__tapvpwrvgnd_1 sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 \
  sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8

.PHONY: kit synth eqcheck equiv-final syn-early FORCE

# A stamp holds the sums of a step's inputs and changes only when their content does, so make reruns a
# step on an edit and not on a touch.
# The sums go to a file of the call's own first, since two makes of the two configurations may stamp
# the shared set-up at the same moment.
define stamp
	@mkdir -p $(@D)
	@new=$$(mktemp $@.XXXXXX) && { $(SHA256) $(1); echo '$(2)'; } > $$new && \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

kit: $(KIT_VALUES)

$(KIT_DIR)/inputs.sha256: FORCE
	$(call stamp,flow/lib/kit_setup.py,$(PDK_ROOT))

$(KIT_VALUES) $(KIT_DIR)/kit.mk &: $(KIT_DIR)/inputs.sha256
	$(PYTHON) flow/lib/kit_setup.py --out $(KIT_DIR)

synth: $(SYNTH_NETLIST) $(SYN_DIR)/units.txt

# An ECO's patched copy is built with tools/synth_like.tcl, whose operators follow the choices file
# SYNTH_LIKE of the frozen design's run, so that its netlist can be proved against the layout's.
SYNTH_SCRIPT ?= tools/synth.tcl
SYNTH_LIKE ?=
SYNTH_SETTINGS := $(TOP) $(SYNTH_UNITS) $(RESET_PORTS) $(SYNTH_THREADS)
SYNTH_ENV = SYNTH_TOP=$(TOP) SYNTH_RTL="$(RTL_FILES)" SYNTH_UNITS="$(SYNTH_UNITS)" \
  SYNTH_RESETS="$(RESET_PORTS)" SYNTH_SDC=$(SDC_FILE) SYNTH_THREADS=$(SYNTH_THREADS)
$(SYN_DIR)/inputs.sha256: $(KIT_VALUES) FORCE
	$(call stamp,$(RTL_FILES) $(SDC_FILE) $(sort tools/synth.tcl $(SYNTH_SCRIPT)) $(SYNTH_LIKE) $(KIT_VALUES) $(KIT_SRAM_LIB),$(SYNTH_SETTINGS))

$(SYNTH_NETLIST): $(SYN_DIR)/inputs.sha256
	rm -rf $(SYN_DIR)/out
	$(SYNTH_ENV) SYNTH_OUT=$(SYN_DIR)/out SYNTH_LIKE=$(SYNTH_LIKE) \
	  $(SYNTHESIS) $(SYNTH_SCRIPT) > $(SYN_DIR)/synth.log 2>&1 || { tail -30 $(SYN_DIR)/synth.log; exit 1; }
	grep -E '^(Warning|ERROR|Note: \[FLOW-04[0-6]\])' $(SYN_DIR)/synth.log || true
	rm -rf $(SYNTH_STAGES)
	mv $(SYN_DIR)/out/stages $(SYNTH_STAGES)
	mv $(SYN_DIR)/out/$(TOP).v $@

# The choices of the synthesized netlist: the same run again with tools/synth_like.tcl, which must
# give the netlist byte for byte.
$(SYN_DIR)/choices.txt: $(SYNTH_NETLIST) tools/synth_like.tcl
	rm -rf $(SYN_DIR)/choices_run
	$(SYNTH_ENV) SYNTH_OUT=$(SYN_DIR)/choices_run SYNTH_LIKE= \
	  $(SYNTHESIS) tools/synth_like.tcl > $(SYN_DIR)/choices.log 2>&1 || { tail -30 $(SYN_DIR)/choices.log; exit 1; }
	cmp $(SYN_DIR)/choices_run/$(TOP).v $(SYNTH_NETLIST)
	mv $(SYN_DIR)/choices_run/choices.txt $@
	rm -rf $(SYN_DIR)/choices_run

$(SYN_DIR)/units.txt: $(SYNTH_NETLIST) tools/unit_cells.py
	$(PYTHON) tools/unit_cells.py --flat $< --hierarchy $(SYN_DIR)/out/$(TOP)_units.v --top $(TOP) \
	  --lib $(KIT_SLOW_LIB) --lib $(KIT_SRAM_LIB) > $@
	cat $@

# Constraints against the synthesized netlist, before any layout
syn-early: $(SYNTH_NETLIST)
	$(SIGNOFF) run signoff/$(CONFIG).toml --early $< --out build/signoff/syn-early-$(CONFIG)

# Equivalence of a netlist with the RTL. For a netlist with scan, give EQUIV_REMOVE=scan_out.
EQUIV_RUN = SYNTHESIS=$(SYNTHESIS) EQUIVALENCE=$(EQUIVALENCE) $(PYTHON) tools/equiv.py --netlist $(EQUIV_NETLIST) --name $(EQUIV_NAME) --out $(EQUIV_DIR) \
	  --top $(TOP) --rtl $(RTL_FILES) --lib $(KIT_SLOW_LIB) --lib $(KIT_SRAM_LIB) --stages $(SYNTH_STAGES) \
	  $(addprefix --clock ,$(CLOCK_PORTS)) $(addprefix --hold ,$(EQUIV_HOLD)) \
	  $(addprefix --remove-port ,$(EQUIV_REMOVE)) $(addprefix --ignore-cell ,$(EQUIV_IGNORE)) \
	  --threads $(EQUIV_THREADS) --budget $(EQUIV_BUDGET)

eqcheck: $(EQUIV_NETLIST) $(SYNTH_NETLIST)
	$(EQUIV_RUN)

# Tool-neutral name for the equivalence step, for the Makefile and CI
.PHONY: equiv
equiv: eqcheck

# Equivalence of the final netlist (CHECK_NETLIST), with the result in the own checks' format. The clock
# tree builder copies clock gates, and the copies have no partner in the RTL, so they are merged back into
# their gate in a copy of the netlist first. The figure is the checker's exit code, n/a where it did not
# run or was stopped at EQUIV_FINAL_TIMEOUT.
EQUIV_FINAL_NETLIST = $(EQUIV_DIR)/final_merged.v
EQUIV_FINAL_RESULT = $(CHECK_DIR)/equiv/equiv.txt
EQUIV_FINAL_TIMEOUT := 2700

equiv-final: EQUIV_NETLIST = $(EQUIV_FINAL_NETLIST)
equiv-final: EQUIV_NAME = final
equiv-final: EQUIV_REMOVE = scan_out
equiv-final: $(SYNTH_NETLIST)
	@mkdir -p $(dir $(EQUIV_FINAL_RESULT)) $(EQUIV_DIR)
	@rm -f $(EQUIV_FINAL_RESULT) $(EQUIV_FINAL_NETLIST)
	@figure=n/a; status=1; \
	  if [ ! -f "$(CHECK_NETLIST)" ]; then echo "equiv-final: no final netlist '$(CHECK_NETLIST)'"; \
	  elif $(PYTHON) scripts/merge_gate_copies.py $(CHECK_NETLIST) --out $(EQUIV_FINAL_NETLIST) --label $(CONFIG); then \
	    timeout --kill-after=60 $(EQUIV_FINAL_TIMEOUT) env $(EQUIV_RUN) > $(EQUIV_DIR)/$(EQUIV_NAME).log 2>&1; status=$$?; \
	    tail -25 $(EQUIV_DIR)/$(EQUIV_NAME).log; \
	    [ $$status -ge 124 ] && echo "equiv-final: stopped after $(EQUIV_FINAL_TIMEOUT) s"; \
	    figure=$$(sed -n 's/^equiv: $(EQUIV_NAME): eqcheck exit \([0-9]*\),.*/\1/p' $(EQUIV_DIR)/$(EQUIV_NAME).log); \
	    [ $$status -lt 124 ] && [ -n "$$figure" ] || figure=n/a; \
	  fi; \
	  if [ $$status = 0 ] && [ "$$figure" = 0 ]; then verdict=PASS; else verdict=FAIL; fi; \
	  echo "equiv_final $$figure 0 $$verdict" | tee $(EQUIV_FINAL_RESULT); \
	  [ $$verdict = PASS ]
