# Layout and simulation checks that sign-off does not make. Included by the top Makefile.

CHECK_DIR := build/own-checks/$(CONFIG)
CHECK_THREADS := 4
CHECK_STAGES := final route cts place
CHECK_DB ?= $(firstword $(wildcard $(foreach stage,$(CHECK_STAGES),$(LAYOUT_DIR)/$(stage).odb)))
CHECK_NETLIST ?= $(CHECK_DB:.odb=.v)
CHECK_STITCH_LOG ?= $(LAYOUT_DIR)/logs/gplace.log
CHECK_RULES ?= $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
CHECK_SPEF ?=
SIGNOFF_REPORT ?= build/signoff/$(CONFIG)/report.json
CHECK_TIMEOUT := timeout 1800

export CHECK_THREADS CHECK_RULES CHECK_SPEF CHECK_TECH_LEF CHECK_CELL_LEF

# $(call layout_check,NAME,SCRIPT)
define layout_check
	@mkdir -p $(CHECK_DIR)/$(1)
	@rm -f $(CHECK_DIR)/$(1)/$(1).txt
	CHECK_DB=$(CHECK_DB) CHECK_OUT=$(CHECK_DIR)/$(1) KIT_CORNERS=ss $(CHECK_TIMEOUT) $(ROUTER_RUN) $(2) \
	  > $(CHECK_DIR)/$(1)/$(1).log 2>&1 || \
	  { grep -E '^(check|$(1)):' $(CHECK_DIR)/$(1)/$(1).log || tail -5 $(CHECK_DIR)/$(1)/$(1).log; exit 1; }
	@grep -E '^$(1):' $(CHECK_DIR)/$(1)/$(1).log
endef

.PHONY: report-paths check-scan-ports check-clock check-estimate check-estimate-fit check-estimate-spread check-margins scan-shift four-state own-checks

check-clock: $(KIT_VALUES)
	$(call layout_check,clock,scripts/check_clock.tcl)

check-scan-ports: $(KIT_VALUES)
	$(call layout_check,scan_ports,scripts/check_scan_ports.tcl)

# Worst paths of the known risks and the port groups, for the run records
report-paths: $(KIT_VALUES)
	$(call layout_check,paths,scripts/report_paths.tcl)

check-estimate: $(KIT_VALUES)
	$(call layout_check,estimate,scripts/check_estimate.tcl)
	$(PYTHON) scripts/check_estimate.py --out $(CHECK_DIR)/estimate

# Per-layer values fitted to the extraction of the last check-estimate
check-estimate-fit:
	$(PYTHON) scripts/check_estimate.py --out $(CHECK_DIR)/estimate --fit --values $(KIT_VALUES) \
	  $(if $(CHECK_SPEF),--spef $(CHECK_SPEF))

# Spread of the last check-estimate's misses, and fits on the detailed routes
check-estimate-spread:
	$(PYTHON) scripts/estimate_spread.py --out $(CHECK_DIR)/estimate --spef $(or $(CHECK_SPEF),$(CHECK_DIR)/estimate/extracted.spef)

check-margins:
	$(PYTHON) scripts/check_margins.py --kit $(KIT_TCL) --reports $(REPORTS) --signoff $(SIGNOFF_REPORT) \
	  --results $(CHECK_DIR)/margins/margins.txt

scan-shift:
	tools/scan_shift.sh $(CHECK_NETLIST) $(CHECK_STITCH_LOG) $(CHECK_DIR)/scan

four-state:
	tools/four_state.sh $(CHECK_DIR)/four-state

# Power of the sign-off workload by group, with the SRAM power that sign-off assumes
POWER_TABLE ?= build/signoff/$(CONFIG)/power/instances.tsv
POWER_LIMITS ?= signoff/$(CONFIG).limits.toml

.PHONY: power-split
power-split:
	@rm -f $(CHECK_DIR)/power/power_split.txt
	$(PYTHON) scripts/power_split.py $(POWER_TABLE) --limits $(POWER_LIMITS) --out $(CHECK_DIR)/power/power_split.txt

# Power by unit and kind, with the load share of each register group and SRAM
POWER_RUN ?= build/signoff/$(CONFIG)

.PHONY: power-table
power-table:
	@rm -f $(CHECK_DIR)/power/power_table.txt
	$(PYTHON) scripts/power_table.py $(POWER_RUN) --out $(CHECK_DIR)/power/power_table.txt

# Every check on the newest database, then the summary against the pending list
# Sign-off reads one pending list, tb/pending while the testbench is locked and signoff/pending otherwise.
OWN_PENDING := $(firstword $(wildcard tb/pending signoff/pending) signoff/pending)
OWN_CHECKS := check-scan-ports check-clock check-estimate check-margins scan-shift four-state scan-power equiv-final \
  gate-seeds
OWN_RESULTS := scan_ports=$(CHECK_DIR)/scan_ports/scan_ports.txt clock=$(CHECK_DIR)/clock/clock.txt estimate=$(CHECK_DIR)/estimate/estimate.txt \
  margins=$(CHECK_DIR)/margins/margins.txt scan_shift=$(CHECK_DIR)/scan/scan.txt \
  four_state=$(CHECK_DIR)/four-state/four_state.txt scan_power=$(CHECK_DIR)/scan_power/scan_power.txt \
  equiv=$(CHECK_DIR)/equiv/equiv.txt gate_seeds=$(CHECK_DIR)/gate_seeds/gate_seeds.txt

own-checks:
	@rm -f $(foreach result,$(OWN_RESULTS),$(lastword $(subst =, ,$(result))))
	@for target in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$target || true; done
	$(PYTHON) scripts/own_checks.py $(addprefix --check ,$(OWN_RESULTS)) --database "$(CHECK_DB)" \
	  --pending $(OWN_PENDING) --summary $(CHECK_DIR)/summary.txt

# Power and static IR drop at tt in scan shift, from a full-rate shift of the netlist
SCAN_SPEF ?= build/signoff/$(CONFIG)/parasitics/tt_025C_1v80.spef
SCAN_LIMITS ?= signoff/$(CONFIG).limits.toml
SCAN_IR_LIMIT ?= 3
SCAN_POWER_DIR := $(CHECK_DIR)/scan_power

.PHONY: scan-power
scan-power: $(KIT_VALUES)
	@mkdir -p $(SCAN_POWER_DIR)
	@rm -f $(addprefix $(SCAN_POWER_DIR)/,scan_power.txt scan_power.log power.txt ir.txt)
	@{ tools/scan_activity.sh $(CHECK_NETLIST) $(CHECK_STITCH_LOG) $(SCAN_POWER_DIR)/activity && \
	  CHECK_DB=$(CHECK_DB) CHECK_OUT=$(SCAN_POWER_DIR) KIT_CORNERS=tt SCAN_SPEF=$(SCAN_SPEF) \
	  SCAN_SAIF=$(SCAN_POWER_DIR)/activity/activity.saif SCAN_WINDOW=$(SCAN_POWER_DIR)/activity/window.txt \
	  SCAN_LIMITS=$(SCAN_LIMITS) SCAN_IR_LIMIT=$(SCAN_IR_LIMIT) $(CHECK_TIMEOUT) $(ROUTER_RUN) scripts/scan_power.tcl \
	  > $(SCAN_POWER_DIR)/scan_power.log 2>&1 && \
	  [ "$$(awk 'NF == 4 && $$4 ~ /^(PASS|FAIL)$$/' $(SCAN_POWER_DIR)/scan_power.txt | wc -l)" -eq 2 ]; } || \
	  { grep -E '^scan_power:' $(SCAN_POWER_DIR)/scan_power.log 2>/dev/null | tail -3; \
	    printf 'scan_ir_%s n/a $(SCAN_IR_LIMIT)%% FAIL\n' vccd1 vssd1 > $(SCAN_POWER_DIR)/scan_power.txt; \
	    cat $(SCAN_POWER_DIR)/scan_power.txt; exit 1; }
	@cat $(SCAN_POWER_DIR)/power.txt $(SCAN_POWER_DIR)/ir.txt $(SCAN_POWER_DIR)/scan_power.txt
	@! grep -q FAIL $(SCAN_POWER_DIR)/scan_power.txt

# The testbench's runs on the final netlist from random starts, each run once a seed
GATE_SEEDS ?= 4 5
GATE_JOBS ?= 6
GATE_NETLIST := $(if $(filter command line environment,$(origin CHECK_NETLIST)),$(CHECK_NETLIST),$(LAYOUT_DIR)/final.v)

.PHONY: gate-seeds
gate-seeds:
	GATE_SEEDS="$(GATE_SEEDS)" GATE_JOBS=$(GATE_JOBS) tools/gate_bench.sh $(GATE_NETLIST) $(CHECK_DIR)/gate_seeds
