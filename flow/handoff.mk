# ============================================================================
# handoff.mk  Views, netlists, parasitics and timing for chip integration
# ============================================================================

# Include after flow.mk and measure.mk. The rules start no flow stage: they
# read the signed-off databases where they are, and a missing database,
# netlist or SPEF fails its step. Each step is one tool session, and make
# handoff runs them one after another, so the thread limit holds.
HANDOFF_DIR     := build/handoff
HANDOFF_LOGS    := $(HANDOFF_DIR)/logs
HANDOFF_THREADS ?= 4
HANDOFF_LEVELS  := puppi_tile puppi_top

# The top level that the hand-off is made from: puppi_top, or release 1.2's
# ECO (HANDOFF_TOP=puppi_top_eco), whose module and hand-off files keep the
# top's names
HANDOFF_TOP     ?= puppi_top
handoff_build    = $(if $(filter puppi_top,$(1)),$(HANDOFF_TOP),$(1))
HANDOFF_MODES   := func shift
HANDOFF_CORNERS := SS FF

# ----------------------------------------------------------------------------
# Runner
# ----------------------------------------------------------------------------
# $(1) step, $(2) command. Log and wall time go to HANDOFF_LOGS, and the
# verdict lines are shown, or the end of the log when the step fails
# without one. A check that exits 0 without a PASS line has failed.
define handoff_run
@mkdir -p $(HANDOFF_LOGS)
@echo "$(1): log in $(HANDOFF_LOGS)/$(1).log"
@$(TIME_STAGE) -o $(HANDOFF_LOGS)/$(1).time $(2) > $(HANDOFF_LOGS)/$(1).log 2>&1; status=$$?; \
  grep -E '^(FIGURE|NOTE|PASS|FAIL|ERROR) ' $(HANDOFF_LOGS)/$(1).log \
    || { [ $$status -eq 0 ] || tail -n 20 $(HANDOFF_LOGS)/$(1).log; }; \
  if [ $$status -eq 0 ] && grep -qE '^(FIGURE|FAIL|ERROR) ' $(HANDOFF_LOGS)/$(1).log \
      && ! grep -q '^PASS ' $(HANDOFF_LOGS)/$(1).log; then \
    echo "ERROR $(1): no verdict in the log"; status=2; fi; \
  tail -n 1 $(HANDOFF_LOGS)/$(1).time; \
  exit $$status
endef

handoff_openroad = $(OPENROAD) -exit -no_splash -threads $(HANDOFF_THREADS)
handoff_sta      = $(STA) -no_splash -threads $(HANDOFF_THREADS) -exit
handoff_env      = env HANDOFF_DIR=$(HANDOFF_DIR) THREADS=$(HANDOFF_THREADS) HANDOFF_TOP=$(HANDOFF_TOP)

# ----------------------------------------------------------------------------
# Netlists, constraints and the tile's views
# ----------------------------------------------------------------------------
# $(1) level
define handoff_level
.PHONY: handoff-copy-$(1)
handoff-copy-$(1):
	$$(call handoff_run,copy_$(1),sh -ec '\
	  mkdir -p $(HANDOFF_DIR)/$(1); \
	  cp build/$(call handoff_build,$(1))/6_final.v $(HANDOFF_DIR)/$(1)/$(1).v; \
	  for sdc in $$(shell tclsh $(FLOW_LIB)/setting.tcl $(call handoff_build,$(1)) sdc_func sdc_shift eco_sdc_func); do \
	    cp $$$$sdc $(HANDOFF_DIR)/$(1)/; done; \
	  ls -l $(HANDOFF_DIR)/$(1)')
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

# The top reads the tile by these views, so they are handed over as they are
.PHONY: handoff-copy-views
handoff-copy-views:
	$(call handoff_run,copy_views,sh -ec '\
	  mkdir -p $(HANDOFF_DIR)/puppi_tile; \
	  for view in puppi_tile.lef puppi_tile_slow.lib puppi_tile_typical.lib puppi_tile_fast.lib; do \
	    cp build/puppi_tile/$$view $(HANDOFF_DIR)/puppi_tile/; done; \
	  ls -l $(HANDOFF_DIR)/puppi_tile')

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
.PHONY: handoff-gds
handoff-gds:
	$(call handoff_run,gds,$(KLAYOUT) -zz -r scripts/handoff_gds.py \
	  -rd top_gds=build/$(HANDOFF_TOP)/6_final.gds -rd block_gds=build/puppi_tile/6_final.gds \
	  -rd top_cell=puppi_top -rd block_cell=puppi_tile \
	  -rd allow_empty='$(shell tclsh $(FLOW_LIB)/setting.tcl $(HANDOFF_TOP) gds_allow_empty)' \
	  -rd out_file=$(HANDOFF_DIR)/puppi_top/puppi_top.gds \
	  -rd cells_file=$(HANDOFF_DIR)/check/gds_cells.txt)

# ----------------------------------------------------------------------------
# Abstract, parasitics and timing models
# ----------------------------------------------------------------------------
.PHONY: handoff-lef
handoff-lef:
	$(call handoff_run,puppi_top_lef,\
	  $(handoff_env) BLOCK=$(HANDOFF_TOP) VIEW=lef $(handoff_openroad) $(FLOW_LIB)/handoff.tcl)

# $(1) level, $(2) corner: its SPEF, and the top's model
define handoff_corner
.PHONY: handoff-$(1)-$(2)
handoff-$(1)-$(2):
	$$(call handoff_run,$(1)_$(2),\
	  $(handoff_env) BLOCK=$(call handoff_build,$(1)) VIEW=$(2) $(handoff_openroad) $(FLOW_LIB)/handoff.tcl)
endef

$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,SS TT FF,\
  $(eval $(call handoff_corner,$(level),$(corner)))))

# The top's model from the nominal one of its session: the SDC's drive into
# the model's pins, then every arc measured again on the flat design
define handoff_model
.PHONY: handoff-model-drive-$(1) handoff-model-$(1)
handoff-model-drive-$(1):
	$$(call handoff_run,model_drive_$(1),$(handoff_env) CORNER=$(1) $(handoff_sta) scripts/handoff_model_drive.tcl)

handoff-model-$(1):
	$$(call handoff_run,model_$(1),$(handoff_env) CORNER=$(1) $(handoff_sta) scripts/handoff_model.tcl)
endef

$(foreach corner,SS TT FF,$(eval $(call handoff_model,$(corner))))

# ----------------------------------------------------------------------------
# Timing reports
# ----------------------------------------------------------------------------
# Each level from its database with the tile by its views, then both flat
# from the hand-off's netlists and SPEF
define handoff_timing
.PHONY: handoff-timing-$(1)-$(2)-$(3)
handoff-timing-$(1)-$(2)-$(3):
	$$(call handoff_run,timing_$(1)_$(2)_$(3),\
	  $(handoff_env) LEVEL=$(1) MODE=$(2) CORNER=$(3) \
	  $(if $(filter flat,$(1)),$(handoff_sta),$(handoff_openroad)) scripts/handoff_timing.tcl)
endef

$(foreach level,$(HANDOFF_LEVELS) flat,$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_timing,$(level),$(mode),$(corner))))))

# ----------------------------------------------------------------------------
# Check of the top's abstracts
# ----------------------------------------------------------------------------
.PHONY: handoff-check-lef
handoff-check-lef:
	$(call handoff_run,check_lef,$(handoff_env) $(handoff_openroad) scripts/check_abstract_lef.tcl)

# Explicit rules, since make tries no pattern rule for a phony target
define handoff_check_model
.PHONY: handoff-check-model-$(1)
handoff-check-model-$(1):
	$$(call handoff_run,check_model_$(1),$(handoff_env) CORNER=$(1) $(handoff_sta) scripts/check_abstract_model.tcl)
endef

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_check_model,$(corner))))

# ----------------------------------------------------------------------------
# Excerpt and note
# ----------------------------------------------------------------------------
.PHONY: handoff-excerpt handoff-readme
handoff-excerpt:
	$(call handoff_run,excerpt,tclsh scripts/handoff_excerpt.tcl $(HANDOFF_DIR))

handoff-readme:
	$(call handoff_run,readme,tclsh scripts/handoff_readme.tcl $(HANDOFF_DIR))

# ----------------------------------------------------------------------------
# Every step
# ----------------------------------------------------------------------------
# From an empty folder, so that no file of an earlier run stands in for one
# that a failed step did not write. A failed step does not stop the next.
HANDOFF_STEPS := \
  $(foreach level,$(HANDOFF_LEVELS),handoff-copy-$(level)) handoff-copy-views handoff-gds handoff-lef \
  $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,SS TT FF,handoff-$(level)-$(corner))) \
  $(foreach corner,SS TT FF,handoff-model-drive-$(corner) handoff-model-$(corner)) \
  $(foreach level,$(HANDOFF_LEVELS) flat,$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
    handoff-timing-$(level)-$(mode)-$(corner)))) \
  handoff-check-lef $(foreach corner,$(HANDOFF_CORNERS),handoff-check-model-$(corner)) \
  handoff-excerpt handoff-readme

.PHONY: handoff
handoff:
	rm -rf $(HANDOFF_DIR)
	scripts/run_tests.sh $(HANDOFF_STEPS)
