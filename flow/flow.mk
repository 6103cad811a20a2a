# ============================================================================
# flow.mk  Content-stamped stage rules of the physical flow
# ============================================================================

FLOW_HOME   ?= /opt/orfs/flow
YOSYS       ?= yosys
OPENROAD    ?= openroad
KLAYOUT     ?= klayout
FLOW_BLOCKS ?= puppi_tile
RTL_FILES   ?=
export FLOW_HOME RTL_FILES KLAYOUT

FLOW_LIB    := flow/lib
FLOW_COMMON := $(FLOW_LIB)/common.tcl $(FLOW_LIB)/platform.tcl
TIME_STAGE   = /usr/bin/time -f '%e s elapsed, %M kB peak'

# ----------------------------------------------------------------------------
# Stamps
# ----------------------------------------------------------------------------
# Each stage has a file of the sha256 sums of its inputs, the previous
# stage's output among them, and of the tool's version. The recipe runs
# every time but rewrites the file only when a sum changed, so a stage runs
# again when the content of its inputs changes, never for a date alone.
.PHONY: FLOW_ALWAYS
FLOW_ALWAYS:

# $(1) block, $(2) stage, $(3) output, $(4) previous output, $(5) other
# inputs, $(6) version command, $(7) run command
define flow_stage
build/$(1)/.$(2).inputs: FLOW_ALWAYS $(4)
	@mkdir -p build/$(1)/logs
	@{ sha256sum $(4) $(5) && $(6) && echo "RTL_FILES=$$(RTL_FILES)"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; echo "$(1) $(2): inputs changed"; fi

build/$(1)/$(3): build/$(1)/.$(2).inputs
	@echo "$(1) $(2): running, log in build/$(1)/logs/$(2).log"
	@rm -f $$@
	@BLOCK=$(1) $$(TIME_STAGE) -o build/$(1)/logs/$(2).time $(7) > build/$(1)/logs/$(2).log 2>&1 \
	  || { tail -n 30 build/$(1)/logs/$(2).log; exit 1; }
	@test -f $$@ || { echo "$(1) $(2): $$@ was not written"; exit 1; }
	@cat build/$(1)/logs/$(2).time

.PHONY: $(1)-$(2)
$(1)-$(2): build/$(1)/$(3)
endef

OPENROAD_VERSION = $(OPENROAD) -version
YOSYS_VERSION    = $(YOSYS) -V
run_openroad     = $(OPENROAD) -exit -no_splash $(FLOW_LIB)/$(1).tcl

# ----------------------------------------------------------------------------
# Stages of one block
# ----------------------------------------------------------------------------
define flow_block
$(1)_setup := flow/$(1)/setup.tcl
$(1)_rtl   := $$(shell tclsh $(FLOW_LIB)/setting.tcl $(1) rtl_files)
$(1)_sdc   := $$(shell tclsh $(FLOW_LIB)/setting.tcl $(1) sdc_func)
# Views of hardened blocks and the block's own flow scripts, where it has them
$(1)_views := $$(shell tclsh $(FLOW_LIB)/setting.tcl $(1) view_files)
$(1)_flow  := $$(shell tclsh $(FLOW_LIB)/setting.tcl $(1) flow_files)

$$(eval $$(call flow_stage,$(1),synth,1_synth.v,,\
  $(FLOW_LIB)/synth.tcl $(FLOW_LIB)/platform.tcl $$($(1)_setup) $$($(1)_rtl),\
  $(YOSYS_VERSION),$(YOSYS) -c $(FLOW_LIB)/synth.tcl))

$$(eval $$(call flow_stage,$(1),floorplan,2_floorplan.odb,build/$(1)/1_synth.v,\
  $(FLOW_COMMON) $(FLOW_LIB)/floorplan.tcl $(FLOW_LIB)/scan.tcl $(FLOW_LIB)/pdn.tcl \
  $$($(1)_setup) flow/$(1)/floorplan.tcl $$($(1)_sdc) $$($(1)_views) $$($(1)_flow),\
  $(OPENROAD_VERSION),$(call run_openroad,floorplan)))

$$(eval $$(call flow_stage,$(1),place,3_place.odb,build/$(1)/2_floorplan.odb,\
  $(FLOW_COMMON) $(FLOW_LIB)/place.tcl $(FLOW_LIB)/scan.tcl $$($(1)_setup) $$($(1)_sdc) \
  $$($(1)_views) $$($(1)_flow),\
  $(OPENROAD_VERSION),$(call run_openroad,place)))

$$(eval $$(call flow_stage,$(1),cts,4_cts.odb,build/$(1)/3_place.odb,\
  $(FLOW_COMMON) $(FLOW_LIB)/cts.tcl $(FLOW_LIB)/scan.tcl $$($(1)_setup) flow/$(1)/clock.tcl $$($(1)_sdc) $$($(1)_views),\
  $(OPENROAD_VERSION),$(call run_openroad,cts)))

$$(eval $$(call flow_stage,$(1),grt,5_grt.odb,build/$(1)/4_cts.odb,\
  $(FLOW_COMMON) $(FLOW_LIB)/grt.tcl $$($(1)_setup) $$($(1)_sdc) $$($(1)_views),\
  $(OPENROAD_VERSION),$(call run_openroad,grt)))

$$(eval $$(call flow_stage,$(1),route,6_route.odb,build/$(1)/5_grt.odb,\
  $(FLOW_COMMON) $(FLOW_LIB)/route.tcl $$($(1)_setup) $$($(1)_sdc) $$($(1)_views),\
  $(OPENROAD_VERSION),$(call run_openroad,route)))

$$(eval $$(call flow_stage,$(1),finish,6_final.odb,build/$(1)/6_route.odb,\
  $(FLOW_COMMON) $(FLOW_LIB)/finish.tcl $(FLOW_LIB)/stream.py $$($(1)_setup) \
  flow/$(1)/eco.tcl $(FLOW_LIB)/eco_swap.tcl $$($(1)_sdc) $$($(1)_views),\
  $(OPENROAD_VERSION),$(call run_openroad,finish)))

.PHONY: $(1) $(1)-check-floorplan $(1)-report $(1)-clean
$(1): $(1)-finish

# Timing of the latest stage wanted, one corner a session
REPORT_STAGE ?= 3_place.odb
$(1)-report: build/$(1)/$$(REPORT_STAGE)
	for corner in SS FF; do \
	  BLOCK=$(1) REPORT_STAGE=$$(REPORT_STAGE) REPORT_CORNER=$$$$corner \
	    $(call run_openroad,report) > build/$(1)/logs/report_$$$$corner.log 2>&1 || exit 1; \
	  tail -n 1 build/$(1)/logs/report_$$$$corner.log; \
	done

$(1)-check-floorplan: build/$(1)/3_place.odb
	BLOCK=$(1) ODB=build/$(1)/3_place.odb $(OPENROAD) -exit -no_splash scripts/check_floorplan.tcl

$(1)-clean:
	rm -rf build/$(1)/[0-9]_* build/$(1)/.*.inputs build/$(1)/logs build/$(1)/reports
endef

# A block gets its rules once it has its settings
FLOW_READY := $(foreach block,$(FLOW_BLOCKS),$(if $(wildcard flow/$(block)/setup.tcl),$(block)))
$(foreach block,$(filter-out $(FLOW_READY),$(FLOW_BLOCKS)),\
  $(info flow: flow/$(block)/setup.tcl is missing, so $(block) has no stage rules))
$(foreach block,$(FLOW_READY),$(eval $(call flow_block,$(block))))
