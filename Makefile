# ============================================================================
# Makefile  Kiwano-PUPPI build, test and sign-off
# ============================================================================

PYTHON      ?= python3
SIGNOFF     ?= signoff
JOBS        ?= 14
FLOW_BLOCKS := puppi_tile puppi_top

.PHONY: all test ci model-check cases cases-check bench-top bench-tile mutants coverage prove-mutants bump-sources \
        signoff-tile signoff-top signoff-lanes-test \
        early-tile early-top signoff clean

all: puppi_top

include flow/flow.mk
include flow/views.mk
include flow/measure.mk
include flow/checks.mk
include flow/handoff.mk
include flow/eco.mk
include flow/eco_edges.mk

# ----------------------------------------------------------------------------
# Model and cases
# ----------------------------------------------------------------------------

model-check:
	$(PYTHON) model/puppi_model.py --check

cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

# The committed cases must be what the generator writes now
cases-check:
	rm -rf build/cases
	$(PYTHON) model/gen_cases.py --out build/cases
	diff -r tests/cases build/cases

# Supply feed points of the top's bumps, from the die of the top's floorplan
# The top's M9 straps of one net repeat at 50 / 7 um (flow/puppi_top/setup.tcl)
bump-sources:
	$(PYTHON) scripts/bump_sources.py --width 490.212 --height 172.53 --strap-pitch 7.142857 \
	  --out signoff/puppi_top.bumps.toml

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------

bench-top:
	$(SIGNOFF) run signoff/puppi_top.toml -j $(JOBS) --only lock,design,bench --out build/signoff/puppi_top.bench

bench-tile:
	$(SIGNOFF) run signoff/puppi_tile.toml -j $(JOBS) --only lock,design,bench --out build/signoff/puppi_tile.bench

mutants:
	$(SIGNOFF) run signoff/puppi_top.toml -j $(JOBS) --only mutants --out build/signoff/puppi_top.mutants

coverage:
	$(SIGNOFF) run signoff/puppi_top.toml -j $(JOBS) --only coverage --out build/signoff/puppi_top.coverage

# Equivalence proofs of the tile mutants that no bench run can see, and of
# the load bus rules that they rest on
prove-mutants:
	$(PYTHON) scripts/prove_mutants.py --out build/proofs

test:
	scripts/run_tests.sh model-check cases-check bench-top bench-tile

# ----------------------------------------------------------------------------
# Early checks of constraints and taps
# ----------------------------------------------------------------------------

early-tile: build/puppi_tile/3_place.odb
	$(SIGNOFF) run signoff/puppi_tile.toml -j $(JOBS) --early build/puppi_tile/3_place.odb --out build/signoff/puppi_tile.early

early-top: build/puppi_top/1_synth.v
	$(SIGNOFF) run signoff/puppi_top.toml -j $(JOBS) --early build/puppi_top/1_synth.v --out build/signoff/puppi_top.early

# ----------------------------------------------------------------------------
# CI and sign-off
# ----------------------------------------------------------------------------

ci:
	scripts/run_tests.sh model-check cases-check bench-top bench-tile bench-eco bench-eco-edges prove-keep-compare coverage mutants prove-mutants \
	  puppi_tile-place puppi_tile-check-floorplan early-tile early-top signoff-lanes-test

# Every level to GDS, the command on each, then the project's own checks.
# A level's sign-off runs beside the next level's build, and the ECO's
# beside the own checks (scripts/signoff_lanes.sh). Each step runs even when
# an earlier one failed, and the summary line counts the failures.
SIGNOFF_LANE_JOBS ?= 6
SIGNOFF_ECO_JOBS  ?= 8

signoff:
	SIGNOFF_LANE_JOBS=$(SIGNOFF_LANE_JOBS) SIGNOFF_ECO_JOBS=$(SIGNOFF_ECO_JOBS) scripts/signoff_lanes.sh

# make signoff's step counting on a stub make: a sign-off step passes only on
# its level's SIGNOFF PASS line (OPEN, PARTIAL, FAIL, ERROR or none fail it)
signoff-lanes-test:
	scripts/signoff_lanes_test.sh build/lanes_test

signoff-tile:
	$(SIGNOFF) run signoff/puppi_tile.toml -j $(JOBS) --record --out build/signoff/puppi_tile

signoff-top:
	$(SIGNOFF) run signoff/puppi_top.toml -j $(JOBS) --record --out build/signoff/puppi_top

clean:
	rm -rf build/*
