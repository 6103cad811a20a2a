# ============================================================================
# eco.mk  Hard-neutral keep ECO on release 1.1's routed top
# ============================================================================

# Include after flow.mk, whose stage rules build the start database
ECO_PATCHES := eco/rtl.patch eco/puppi_tb.patch
ECO_SOURCES := $(wildcard rtl/*.sv) tb/puppi_tb.sv

.PHONY: eco-sources puppi_top_eco bench-eco signoff-eco early-eco prove-keep-compare eco-cells-by-kind

# ----------------------------------------------------------------------------
# Patched copy of the RTL and the bench
# ----------------------------------------------------------------------------
# The copy is written again when the content of a source or a patch changes
build/eco/.inputs: FLOW_ALWAYS
	@mkdir -p build/eco
	@sha256sum $(ECO_SOURCES) $(ECO_PATCHES) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "eco: sources changed"; fi

build/eco/.patched: build/eco/.inputs
	rm -rf build/eco/rtl build/eco/tb
	cp -r rtl tb build/eco/
	cd build/eco && for file in $(ECO_PATCHES); do patch -p1 --quiet --no-backup-if-mismatch < $(CURDIR)/$$file || exit 1; done
	touch $@

eco-sources: build/eco/.patched

# ----------------------------------------------------------------------------
# Synthesis of the patched top and the ECO stage
# ----------------------------------------------------------------------------
# The flattened copy of the netlist is what the patch is found from
ECO_SETUP := flow/puppi_top/setup.tcl flow/puppi_top_eco/setup.tcl
ECO_RTL   := $(shell tclsh flow/lib/setting.tcl puppi_top_eco rtl_files)
ECO_FLAT   = $(YOSYS) -q -p "read_verilog build/puppi_top_eco/1_synth.v; hierarchy -top puppi_top; flatten; \
  write_verilog -noattr build/puppi_top_eco/1_synth_flat.v"

$(eval $(call flow_stage,puppi_top_eco,synth,1_synth.v,build/eco/.patched,\
  $(FLOW_LIB)/synth.tcl $(FLOW_LIB)/platform.tcl $(ECO_SETUP) $(ECO_RTL),\
  $(YOSYS_VERSION),$(YOSYS) -c $(FLOW_LIB)/synth.tcl && $(ECO_FLAT)))

$(eval $(call flow_stage,puppi_top_eco,eco,6_final.odb,build/puppi_top_eco/1_synth.v,\
  build/puppi_top/6_final.odb $(FLOW_COMMON) $(FLOW_LIB)/eco_logic.tcl $(FLOW_LIB)/eco_patch.py \
  $(FLOW_LIB)/spef_without.py $(FLOW_LIB)/eco_picture.py constraints/puppi_top_eco.func.sdc \
  $(FLOW_LIB)/stream.py $(FLOW_LIB)/eco_apply_swaps.tcl $(ECO_SETUP) $(puppi_top_sdc) $(puppi_top_views),\
  $(OPENROAD_VERSION),$(call run_openroad,eco_logic)))

puppi_top_eco: puppi_top_eco-eco

# ----------------------------------------------------------------------------
# Sign-off of the ECO
# ----------------------------------------------------------------------------
bench-eco: build/eco/.patched
	$(SIGNOFF) run signoff/puppi_top_eco.toml -j $(JOBS) --only lock,design,bench --out build/signoff/puppi_top_eco.bench

# The join compare equals the rule for every input
prove-keep-compare: build/eco/.patched
	$(YOSYS) -q -s scripts/prove_keep_compare.ys

early-eco: build/puppi_top_eco/1_synth.v
	$(SIGNOFF) run signoff/puppi_top_eco.toml -j $(JOBS) --early build/puppi_top_eco/1_synth.v --out build/signoff/puppi_top_eco.early

signoff-eco: build/puppi_top_eco/6_final.odb
	$(SIGNOFF) run signoff/puppi_top_eco.toml -j $(JOBS) --record --out build/signoff/puppi_top_eco

# The added cells counted by the kinds of the ECO plan's bound, from the
# routed ECO (no prerequisite: it reads the database that is there)
eco-cells-by-kind:
	scripts/eco_cells_by_kind.py build/puppi_top_eco/reports/eco_new_cells.txt build/puppi_top_eco/6_final.v \
	  > build/puppi_top_eco/reports/eco_cells_by_kind.txt
	cat build/puppi_top_eco/reports/eco_cells_by_kind.txt

# ----------------------------------------------------------------------------
# Own checks on the ECO's database
# ----------------------------------------------------------------------------
.PHONY: measure-eco puppi_top_eco-measure-channels puppi_top_eco-measure-power puppi_top_eco-measure-hold \
        measure-eco-flat-SS measure-eco-flat-FF puppi_top_eco-scan-shift four-state-rtl-eco four-state-netlist-eco

$(eval $(call measure_level,puppi_top_eco))

puppi_top_eco-measure-channels:
	$(call measure_run,puppi_top_eco_channels,\
	  BLOCK=puppi_top_eco ODB=build/puppi_top_eco/$(MEASURE_STAGE).odb $(call measure_openroad,measure_channels))

puppi_top_eco-measure-hold:
	$(call measure_run,puppi_top_eco_hold,ODB=build/puppi_top_eco/$(MEASURE_STAGE).odb $(call measure_openroad,measure_hold_cells))

measure-eco-flat-SS measure-eco-flat-FF: measure-eco-flat-%:
	$(call measure_run,puppi_top_eco_flat_$*,\
	  TOP=puppi_top_eco CORNER=$* $(STA) -no_splash -threads $(MEASURE_THREADS) -exit scripts/flat_timing.tcl)

puppi_top_eco-measure-power:
	$(call measure_run,puppi_top_eco_power,$(call measure_power,puppi_top_eco) \
	  --block build/puppi_tile/$(MEASURE_STAGE).v:$(SIGNOFF_OUT)/puppi_tile/report.json)

measure-eco:
	scripts/run_tests.sh puppi_top_eco-measure-channels puppi_top_eco-measure-vt \
	  puppi_top_eco-measure-clock-SS puppi_top_eco-measure-clock-FF \
	  measure-eco-flat-SS measure-eco-flat-FF

puppi_top_eco-scan-shift: build/puppi_top_eco/$(SCAN_STAGE) build/puppi_tile/6_final.odb
	$(PYTHON) scripts/scan_shift.py puppi_top_eco --odb $<

four-state-rtl-eco: build/eco/.patched
	RTL_FILES="$(ECO_RTL)" FOUR_STATE_OUT=build/checks/four_state/rtl_eco scripts/four_state.sh rtl

four-state-netlist-eco: build/puppi_top_eco/6_final.odb build/puppi_tile/6_final.odb
	FOUR_STATE_OUT=build/checks/four_state/netlist_eco \
	  scripts/four_state.sh netlist build/puppi_top_eco/6_final.v build/puppi_tile/6_final.v
