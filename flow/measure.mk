# ============================================================================
# measure.mk  The project's own measurements beside sign-off
# ============================================================================

# Include after flow.mk, which exports FLOW_HOME. The rules start no flow
# stage: a missing database, netlist or SPEF fails the measurement.
STA             ?= sta
MEASURE_DIR     := build/measure
MEASURE_THREADS ?= 4
MEASURE_STAGE   ?= 6_final
MEASURE_CORNERS := SS FF

.PHONY: measure measure-flat

# ----------------------------------------------------------------------------
# Runner
# ----------------------------------------------------------------------------
# $(1) log name, $(2) command. The tool's log stays in MEASURE_DIR and its
# figure and verdict lines are shown. An exit status of 0 without a PASS
# line counts as a failure.
define measure_run
@mkdir -p $(MEASURE_DIR)
@echo "$(1): log in $(MEASURE_DIR)/$(1).log"
@$(2) > $(MEASURE_DIR)/$(1).log 2>&1; status=$$?; \
  grep -E '^(FIGURE|PASS|FAIL|ERROR) ' $(MEASURE_DIR)/$(1).log; \
  if [ $$status -eq 0 ] && ! grep -q '^PASS ' $(MEASURE_DIR)/$(1).log; then \
    echo "ERROR $(1): no verdict in the log"; status=2; fi; \
  exit $$status
endef

measure_openroad = $(OPENROAD) -exit -no_splash -threads $(MEASURE_THREADS) scripts/$(1).tcl

# ----------------------------------------------------------------------------
# Floorplan targets
# ----------------------------------------------------------------------------
.PHONY: puppi_tile-measure-utilization puppi_top-measure-channels

puppi_tile-measure-utilization:
	$(call measure_run,puppi_tile_utilization,\
	  BLOCK=puppi_tile ODB=build/puppi_tile/$(MEASURE_STAGE).odb $(call measure_openroad,measure_utilization))

puppi_top-measure-channels:
	$(call measure_run,puppi_top_channels,\
	  BLOCK=puppi_top ODB=build/puppi_top/$(MEASURE_STAGE).odb $(call measure_openroad,measure_channels))

# ----------------------------------------------------------------------------
# SLVT share and clock arrival, per level
# ----------------------------------------------------------------------------
# One corner a session, and one session at a time also under make -j
define measure_level
.PHONY: $(1)-measure-vt $(1)-measure-clock $(foreach corner,$(MEASURE_CORNERS),$(1)-measure-clock-$(corner))

$(1)-measure-vt:
	$$(call measure_run,$(1)_vt,ODB=build/$(1)/$(MEASURE_STAGE).odb $$(call measure_openroad,measure_vt))

$(1)-measure-clock-SS:
	$$(call measure_run,$(1)_clock_SS,\
	  BLOCK=$(1) CORNER=SS THREADS=$(MEASURE_THREADS) $$(call measure_openroad,measure_clock))

$(1)-measure-clock-FF:
	$$(call measure_run,$(1)_clock_FF,\
	  BLOCK=$(1) CORNER=FF THREADS=$(MEASURE_THREADS) $$(call measure_openroad,measure_clock))

$(1)-measure-clock: $(1)-measure-clock-SS $(1)-measure-clock-FF
.NOTPARALLEL: $(1)-measure-clock
endef

$(foreach block,puppi_tile puppi_top,$(eval $(call measure_level,$(block))))

# ----------------------------------------------------------------------------
# Flat timing across the hierarchy
# ----------------------------------------------------------------------------
.PHONY: measure-flat-SS measure-flat-FF

measure-flat-SS:
	$(call measure_run,puppi_top_flat_SS,\
	  TOP=puppi_top CORNER=SS $(STA) -no_splash -threads $(MEASURE_THREADS) -exit scripts/flat_timing.tcl)

measure-flat-FF:
	$(call measure_run,puppi_top_flat_FF,\
	  TOP=puppi_top CORNER=FF $(STA) -no_splash -threads $(MEASURE_THREADS) -exit scripts/flat_timing.tcl)

measure-flat: measure-flat-SS measure-flat-FF
.NOTPARALLEL: measure-flat

# ----------------------------------------------------------------------------
# Power by kind and by unit
# ----------------------------------------------------------------------------
# Reads the instance table and activity of the level's last sign-off run, so
# that run must have written SIGNOFF_OUT/NAME first. The top counts each tile
# at the tile's own sign-off power, as sign-off does.
PYTHON      ?= python3
SIGNOFF_OUT ?= build/signoff

.PHONY: puppi_tile-measure-power puppi_top-measure-power

define measure_power
$(PYTHON) scripts/power_by_kind.py \
  --table $(SIGNOFF_OUT)/$(1)/power/instances.tsv \
  --netlist build/$(1)/$(MEASURE_STAGE).v \
  --report $(SIGNOFF_OUT)/$(1)/report.json \
  --config signoff/$(1).toml \
  --activity $(SIGNOFF_OUT)/$(1)/activity \
  --out $(MEASURE_DIR)/$(1)_power.tsv
endef

puppi_tile-measure-power:
	$(call measure_run,puppi_tile_power,$(call measure_power,puppi_tile))

puppi_top-measure-power:
	$(call measure_run,puppi_top_power,$(call measure_power,puppi_top) \
	  --block build/puppi_tile/$(MEASURE_STAGE).v:$(SIGNOFF_OUT)/puppi_tile/report.json)

# ----------------------------------------------------------------------------
# Tile views against flat timing
# ----------------------------------------------------------------------------
# Register paths through the tile pins, with the tiles by their Liberty
# views and then flat, one session after the other. TILE_VIEWS names
# another folder of views, such as an edited copy.
TILE_VIEWS ?= build/puppi_tile

.PHONY: measure-tile-views $(foreach corner,$(MEASURE_CORNERS),measure-tile-views-$(corner))

define measure_tile_views
measure-tile-views-$(1):
	$$(call measure_run,puppi_top_tile_views_$(1),sh -ec '\
	  export CORNER=$(1) VIEWS=$$(TILE_VIEWS); \
	  SIDE=view $$(STA) -no_splash -threads $$(MEASURE_THREADS) -exit scripts/check_tile_views.tcl; \
	  SIDE=flat $$(STA) -no_splash -threads $$(MEASURE_THREADS) -exit scripts/check_tile_views.tcl; \
	  SIDE=compare tclsh scripts/check_tile_views.tcl')
endef

$(foreach corner,$(MEASURE_CORNERS),$(eval $(call measure_tile_views,$(corner))))

measure-tile-views: $(foreach corner,$(MEASURE_CORNERS),measure-tile-views-$(corner))
.NOTPARALLEL: measure-tile-views

# ----------------------------------------------------------------------------
# Hold cells by the endpoints they serve (ports, scan inputs, registers)
# ----------------------------------------------------------------------------
.PHONY: puppi_tile-measure-hold puppi_top-measure-hold

puppi_tile-measure-hold puppi_top-measure-hold: %-measure-hold:
	$(call measure_run,$*_hold,ODB=build/$*/$(MEASURE_STAGE).odb $(call measure_openroad,measure_hold_cells))

# ----------------------------------------------------------------------------
# Every measurement
# ----------------------------------------------------------------------------
# One after another, so the thread limit holds, with a pass and fail count
measure:
	scripts/run_tests.sh puppi_tile-measure-utilization puppi_tile-measure-vt \
	  puppi_tile-measure-clock-SS puppi_tile-measure-clock-FF \
	  puppi_top-measure-channels puppi_top-measure-vt \
	  puppi_top-measure-clock-SS puppi_top-measure-clock-FF \
	  measure-flat-SS measure-flat-FF measure-tile-views-SS measure-tile-views-FF
