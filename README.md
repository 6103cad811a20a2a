# Kiwano-PUPPI

Kiwano-PUPPI is the pileup-per-particle weighting engine of one detector
sector of a Level-1 trigger correlator ASIC. For every neutral candidate it
sums pT²/ΔR² over the primary-vertex charged candidates of its region in the
log domain, standardizes the logarithm of the sum per class and looks up an
8-bit weight. It takes two neutrals per cycle, one region every 24 cycles,
and is hardened in ASAP7 at 943 ps (1.06 GHz, SS 0.63 V 100 C) as eight
identical tiles (`puppi_tile`) and a top level (`puppi_top`) with ten SRAM
macros.

![Routed top: buffer block at the west end, four tiles above and four below the spine, weight maps at the east edge](runs/puppi_top_route.png)

The design is **not signed off**. Both levels pass their full sign-off
runs: the tile in run 10, and the top in run 32, which repaired run 29's
last setup and hold misses by a scripted ECO on the routed database
(`flow/puppi_top/eco.tcl`). The project's own scripts pass on the same
databases. Two things remain: these results come from builds made stage by
stage, not from one clean `make signoff` run, and the top's own cell count
is over its ceiling (listed in `signoff/pending`). The table gives each
target of the specification against the latest measured figure and the run
that made it. RTL is frozen at `dddd159`; the one change since, with its
reason, is listed in the specification's "RTL freeze".

| Target (specification) | Required | Measured | Run |
|---|---|---|---|
| Sign-off, tile (`signoff run`) | SIGNOFF PASS | **PASS**, 27 checks (run 10's database, run again after the RTL change) | run 10 |
| Sign-off, top (`signoff run`) | SIGNOFF PASS | **PASS**, 29 checks | run 32 |
| Core clock at SS | 943 ps | tile +24.4 ps; top +13.0 ps (sign-off) | runs 10, 32 |
| Hold at FF | >= 0 | tile +7.8 ps; top +4.9 ps at FF, +6.3 ps at SS (sign-off) | runs 10, 32 |
| Throughput, full-rate workload | 24 cycles per region | 24.00 | run 8, sign-off run 27 |
| Latency, buffer read to output | <= 34 cycles | 28 | run 8, sign-off run 27 |
| Tile cells (C = 6) | about 26,000 | 21,309 routed | run 9 |
| Top's own cells | about 16,000, ceiling 32,000 | **33,727 routed, over the ceiling** (27,221 synthesized; sign-off counts 25,578 logic cells, buffers and ties aside) | run 32 |
| Tile utilization | 54% | 54.41% (`make measure`) | run 9 |
| Tile outline | 2:1, frozen | 104.976 x 54.000 um | run 9 |
| Channels between tiles | <= 10 um | 5.424 um (`make measure`) | run 32 |
| Tile routing layers | M1 to M6 | M1 to M6, 0 DRC markers beyond stock rules | run 10 |
| Top routing layers | M1 to M7, M8 and M9 power | M2 to M7 signals, no marker (sign-off routing) | run 27 |
| SLVT share | <= 35% per level | tile 17.77%, top 7.79% (`make measure`) | runs 9, 32 |
| Top global-route overflow | 0 | 0 | run 29 |
| Static IR drop | 1% tile, 2% top | tile 0.28%; top VDD 1.77%, VSS 1.30% | runs 10, 32 |
| Clock skew, insertion | -- | tile 37.8 ps, 150.1 ps (sign-off); top 95.5 ps skew, 465.9 ps mean arrival (sign-off), sinks 318 to 547 ps at SS, tiles' pins included (`make measure`) | runs 10, 32 |
| Four-state simulation | no control output unknown | PASS, RTL (run 10) and netlist (run 29) | runs 10, 29 |
| Scan shift | every chain | tile 4 chains, PASS; top 36 chains (32 tile chains of 680 and 681 flops, 3 of 2,550 and one of 84), PASS | runs 10, 32 |
| Flat timing across the hierarchy | met at SS and FF | setup +7.4 ps SS, +236.8 ps FF; hold +6.3 ps SS, +4.9 ps FF (`make measure`) | run 32 |

Runs are described in `runs/runs.rst`; figures are from the flow's own
reports at the commit that adds this table. The open items are listed in
`signoff/pending`.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface (ports and registers), integration notes, design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact Python reference model and case generator |
| `tests/cases/` | generated test cases (inputs, configuration, expected output) |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | Tcl flow library and per-block setup, floorplan, clock and ECO files |
| `designs/`, `signoff/` | sign-off configuration, locked limits and open items |
| `scripts/` | the project's own checks |
| `runs/` | run table and run records |

## Tools

The build needs the tools installed on the project's machines: Yosys (with
`read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 and
the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`.
Sign-off is the installed `signoff` command, which the project requires and
does not contain. The four-state and scan-shift checks need Icarus Verilog
13 first on `PATH`.

## Use

| Command | What it does |
|---|---|
| `make test` | the test suite: model tables, regenerated cases, and `signoff --only lock,design,bench` at both levels |
| `make ci` | the test suite, coverage and mutants, the tile flow through placement, the floorplan check and `signoff --early` on both levels |
| `make puppi_tile-place`, `make puppi_tile`, `make puppi_tile-views` | the tile flow to placement, to GDS, or to its LEF and Liberty views |
| `make puppi_top-place`, `make puppi_top` | the top flow to placement, or to GDS |
| `make signoff` | every level from a clean checkout to GDS, `signoff run` on each, then the project's own checks |
| `make measure` | tile utilization, channels, SLVT share, clock arrival by sink group and flat timing across the hierarchy at SS and FF |
| `make four-state-rtl`, `make four-state-netlist` | the four-state Icarus run: no control output unknown after reset |
| `make puppi_tile-scan-shift`, `make puppi_top-scan-shift` | a pattern shifted through every scan chain in mode `shift` |
| `make handoff` | the chip team's files in `build/handoff` from the signed-off databases: the top's GDS with the tile merged, LEF and Liberty (SS, TT, FF), both netlists, SPEF per corner and SDC per mode, the tile's views, timing reports by path group per level and flat, and the check of the top's abstracts |

The own checks print `FIGURE` lines and end in PASS or FAIL; a check whose
input is missing fails. Sign-off itself is the installed `signoff`
command; the project's checks only cover targets that it does not measure.

`build/` holds every result and is never committed. Stages are redone when
the content of their inputs changes.
