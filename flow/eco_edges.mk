# ============================================================================
# eco_edges.mk  PT_KEEP edge and rewrite runs on the ECO's RTL
# ============================================================================

# Include after eco.mk, whose rule writes the patched copy in build/eco
EDGES_PATCH := eco/edges_tb.patch
EDGES_BENCH := build/eco_edges/tb/puppi_tb.sv
EDGES_CASES := $(wildcard tests/cases/pt_keep_min/*.hex tests/cases/pt_keep_max/*.hex)

.PHONY: bench-eco-edges bench-eco-edges-bad

# ----------------------------------------------------------------------------
# Bench with the rewrite test
# ----------------------------------------------------------------------------
# Its own copy of the patched bench, so that build/eco stays as sign-off
# reads it
build/eco_edges/.patched: build/eco/.patched $(EDGES_PATCH)
	rm -rf build/eco_edges/tb
	mkdir -p build/eco_edges
	cp -r build/eco/tb build/eco_edges/
	cd build/eco_edges && patch -p1 --quiet --no-backup-if-mismatch < $(CURDIR)/$(EDGES_PATCH)
	touch $@

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
bench-eco-edges: build/eco_edges/.patched $(EDGES_CASES)
	scripts/eco_edges.sh build/eco/rtl $(EDGES_BENCH) build/eco_edges/good

# The same runs on copies of the patched RTL with one fault each, all of
# them or those named in FAULTS. It passes when every fault fails the runs.
bench-eco-edges-bad: build/eco_edges/.patched $(EDGES_CASES)
	scripts/eco_edges_bad.sh $(EDGES_BENCH) build/eco_edges/bad $(FAULTS)
