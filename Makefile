# fsync: synthesis, layout, checks and hand-off views. The block's settings and its own scripts are in
# flow/fsync, the stages that every block reuses in flow/lib, and the tools' rules in tools/tools.mk.

# CONFIG picks the configuration: fsync (two cycles per transform, release 1.0)
# or fsync_fast (one transform per cycle). Each has its settings in
# flow/CONFIG/config.mk, its sign-off in signoff/CONFIG.toml and its build
# folder build/CONFIG.
CONFIG ?= fsync
include flow/$(CONFIG)/config.mk
include tools/tools.mk
include flow/lib/stages.mk
include flow/lib/views.mk
include scripts/checks.mk
include ci.mk
include eco/pls_turn/pls_turn.mk

.DEFAULT_GOAL := place
.DELETE_ON_ERROR:
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

# The picture of the final layout is also kept with the run's record; give
# each run's record a name of its own (RUN_IMAGE=runs/images/NAME.png).
RUN_IMAGE ?= runs/images/first-route.png

images: $(LAYOUT_DIR)/images/floorplan.png $(LAYOUT_DIR)/images/place.png $(RUN_IMAGE)

$(RUN_IMAGE): $(LAYOUT_DIR)/images/final.png
	cp $< $@

# The routed layout draws every wire, so its picture is made coarser to stay small.
$(LAYOUT_DIR)/images/final.png: IMAGE_RESOLUTION = 5

$(LAYOUT_DIR)/images/%.png: $(LAYOUT_DIR)/%.def scripts/layout_image.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS="$(KIT_TECH_LEF) $(KIT_CELL_LEF) $(KIT_SRAM_LEF)" IMAGE_DEF=$< \
	  IMAGE=$@ IMAGE_RESOLUTION=$(IMAGE_RESOLUTION) openroad -exit -no_init scripts/layout_image.tcl \
	  > $(LAYOUT_DIR)/logs/image_$*.log 2>&1 || { tail -20 $(LAYOUT_DIR)/logs/image_$*.log; exit 1; }

# The whole sign-off of both configurations from a clean checkout. For each,
# make builds release 1.2.1's layout to the GDS from the frozen sources, the
# PLS turn ECO on it (eco/pls_turn), and signs off the ECO's layout, which is
# the one handed over: the sign-off command, the project's own checks on
# sign-off's own extraction, and the hand-off views. The frozen layouts are
# not signed off again here, since the ECO's start check holds their DEF to
# the sums that release 1.2.1 signed off; signoff-frozen does that. Not run in
# CI. The two configurations run side by side, each with its output kept
# together in the log, and the sign-off runs take seven jobs each so that
# both fit the machine's 15 cores. A failing sign-off still lets the rest
# run, and the target then fails.
CONFIGS := fsync fsync_fast
SIGNOFF_JOBS ?= $(THREADS)
SIGNOFF_SPEF = build/signoff/$(CONFIG)/parasitics/ss_100C_1v60.spef

.PHONY: signoff signoff-frozen signoff-config $(addprefix signoff-,$(CONFIGS)) $(addprefix pls-signoff-,$(CONFIGS))
signoff: kit
	$(MAKE) --no-print-directory pls-src
	$(MAKE) --no-print-directory -j 2 -k --output-sync=target SIGNOFF_JOBS=7 $(addprefix pls-signoff-,$(CONFIGS))

$(addprefix pls-signoff-,$(CONFIGS)):
	$(MAKE) --no-print-directory CONFIG=$(@:pls-signoff-%=%) pls-signoff-config

# Release 1.2.1's sign-off of the frozen layouts
signoff-frozen: kit
	$(MAKE) --no-print-directory -j 2 -k --output-sync=target SIGNOFF_JOBS=7 $(addprefix signoff-,$(CONFIGS))

$(addprefix signoff-,$(CONFIGS)):
	$(MAKE) --no-print-directory CONFIG=$(@:signoff-%=%) signoff-config

# The same for the configuration CONFIG alone
signoff-config: final gds
	$(SIGNOFF) run signoff/$(CONFIG).toml -j $(SIGNOFF_JOBS) --record; status=$$?; \
	  $(MAKE) own-checks CHECK_SPEF=$(SIGNOFF_SPEF) CHECK_DB=$(LAYOUT_DIR)/final.odb GATE_JOBS=$(SIGNOFF_JOBS) || status=1; \
	  $(MAKE) report-paths CHECK_SPEF=$(SIGNOFF_SPEF) CHECK_DB=$(LAYOUT_DIR)/final.odb || status=1; \
	  $(MAKE) power-split || status=1; \
	  $(MAKE) power-table || status=1; \
	  $(MAKE) views || status=1; \
	  exit $$status
