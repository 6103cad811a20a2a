# Kiwano-PUPPI

Kiwano-PUPPI is the pileup-per-particle weighting engine of one detector
sector of a Level-1 trigger correlator ASIC. For every neutral candidate it
sums pT²/ΔR² over the primary-vertex charged candidates of its region in the
log domain, standardizes the logarithm of the sum per class and looks up an
8-bit weight. It takes two neutrals per cycle, one region every 24 cycles,
and is hardened in ASAP7 at 943 ps (1.06 GHz, SS 0.63 V 100 C) as eight
identical tiles (`puppi_tile`) and a top level (`puppi_top`) with ten SRAM
macros.

![Routed top of release 1.2 (run 62): buffer block at the west end, four tiles above and four below the spine, weight maps at the east edge](runs/puppi_top_eco_route_62.png)

**Release 1.2** keeps every neutral at or above a
programmable pT threshold (`PT_KEEP`, offset 0x038): such a neutral leaves
with weight 255, its pT unweighted and bit 34 of its output word set.
Release 1.2 is release 1.1's RTL with the patch in `eco/`, built by the
ECO stage: `make puppi_top_eco` applies the RTL and bench patches to a copy
under `build/eco`, synthesizes the patched top and runs the scripted ECO
(`flow/lib/eco_patch.py`, `flow/lib/eco_logic.tcl`) on release 1.1's
routed top, with the tile, the floorplan and every placed cell of the top
kept. Its sign-off configuration is `signoff/puppi_top_eco.toml`, and
`make handoff HANDOFF_TOP=puppi_top_eco` writes its hand-off.

**Release 1.2 is commit `0a2f49d`, and it is signed off.** Run 62
(`runs/release.rst`) is `make signoff` of that commit in a fresh clone with
an empty `build/` folder, in one invocation at 8 threads for every flow
stage. It built the tile and the top from synthesis and the ECO on the
top, and gave SIGNOFF PASS for `puppi_tile` (26 checks), `puppi_top` (29)
and `puppi_top_eco` (30), and every own check of `make signoff` passed
("19 passed, 0 failed"; a sign-off step now passes only on its level's
SIGNOFF PASS line). On run 62's databases at the same commit, `signoff run
--release` gave SIGNOFF PASS on `puppi_tile` (28 checks) and
`puppi_top_eco` (31), and `make handoff HANDOFF_TOP=puppi_top_eco` passed all 34 steps (run 63). The ECO adds 546 cells
against the ECO plan's bound of 600, corrected after the trials from 250
(specification, "Build as an ECO"; design review, E5), and the top routes
31,792 of its own cells, under 31,850. The tile's sign-off in run 62 did
not compare the locked limits (its clone had none beside it); its release
run in run 63 did, and passed. `signoff/pending` is empty.

The commits after `0a2f49d` change documents and the text of the hand-off
note, and no input of the build. Run 64 is `make signoff` of `c21f9c3` in a
fresh clone on the present machine, at the same thread counts. It gave
SIGNOFF PASS for `puppi_tile` (27 checks, the locked limits compared) and
`puppi_top` (29) with every recorded figure equal to run 62's, and its ECO
adds the same 546 cells, with pictures equal to run 62's byte for byte.
`make handoff HANDOFF_TOP=puppi_top_eco` on run 64's databases passed all
34 steps, and its hand-off is the one that this release hands over. The
ECO's sign-off in run 64 was stopped before it ended.

**Release 1.1** is commit `cf2f5d3`. Releases are named by their commit,
listed in `runs/release.rst`. Run 43 is `make signoff` of that commit from
a fresh clone with an empty `build/` folder, in one invocation at 8 threads
for every flow stage. It built the tile from synthesis to its views and the
top from synthesis through the scripted ECO to GDS, gave SIGNOFF PASS for
`puppi_tile` and for `puppi_top`, and every own check of `make signoff`
passed. On run 43's databases at the same commit, `signoff run --release`
gave SIGNOFF PASS on both levels and `make handoff` passed all 34 steps
(run 44). Release 1.0 is commit `af65b4a` (runs 34 and 35).

Release 1.1 recovers power and area and keeps the function, the cycle
counts and the margins. The pair units' distance and antilog stages are
clock-gated, which brings the tile from 11.465 mW to 5.46 mW at sign-off's
power check (runs 36a to 36c, `runs/tile_power.rst`). The top has a clock
trunk along the spine with gate copies of at most 20 registers (runs 37a
to 41, `runs/top_trunk.rst` and `runs/top_run39.rst`). The tile's timing
views carry early and late arcs with derated checks (`runs/tile_views.rst`).
After the final route, each level swaps the driver of a slow net for a
faster flavour of the same footprint (`flow/lib/eco_swap.tcl`). The top's
ECO also keeps the clock network's wires and repairs hold in rounds. The
power split by kind and unit is in `runs/power.rst`, and the flat run counts
the port budgets from sign-off's reference register
(`runs/flat_reference.rst`). Runs 41 and 42 were earlier builds of 1.1
(`runs/release_1_1.rst`).

On run 43 every target of the recovery is met: engine 120.34 mW (at most
162), tile 5.46 mW (at most 10.6), the top's own cells 16.78 mW with 4.72 mW
in the clock network (at most 17.0 and 5.0), 31,248 own routed cells (at
most 31,500), 28 delay cells in the top's clock tree (at most 250), mean
clock arrival 309.8 ps at SS (at most 350), worst setup +6.1 ps and hold
+9.1 ps (at least +5 and +3), and worst slew 270.4 ps at the top and
288.3 ps in the tile (at most 305). Still open: the tile's utilization is 55.73% in its frozen
outline, above the specification's 54%; of release 1.0's mutant draw, tile
survivors 101 and 109 rest on reasoning and top survivor 111 on an
undecided proof; and the trunk review's K1, K2, K4, K5 and K6 were not
adopted (`doc/design_review.rst`).

`signoff/pending` is empty.
The limits that the chip team must know (typical-only SRAM models, DRC on
part of the die and others) are listed in the integration notes, which give
run 43's figures and, in their section "Release 1.2", those that the ECO
changed. The table gives each target of the specification against release
1.1 (run 43, release run 44) and release 1.2 (run 62, release runs and
hand-off run 63). Release 1.0 is in `runs/release.rst`. A dash
means that the figure was not read for that run. RTL is frozen at `dddd159`;
the changes since, with their reasons, are listed in the specification's
"RTL freeze".

| Target (specification) | Required | Release 1.1, run 43 | Release 1.2, run 62 |
|---|---|---|---|
| Sign-off, tile (`signoff run`) | SIGNOFF PASS | **PASS**, 27 checks; `--release` **PASS**, 28 (run 44) | **PASS**, 26 checks (lock not compared); `--release` **PASS**, 28 (run 63) |
| Sign-off, top (`signoff run`) | SIGNOFF PASS | **PASS**, 29 checks; `--release` **PASS**, 30 (run 44) | `puppi_top` **PASS**, 29 checks; `puppi_top_eco` **PASS**, 30 checks; `--release` on `puppi_top_eco` **PASS**, 31 (run 63) |
| Core clock at SS | 943 ps | tile +38.1 ps; top +6.1 ps (sign-off) | tile +38.1 ps; top +22.0 ps (sign-off) |
| Hold at FF | >= 0 | tile +5.8 ps; top +9.1 ps at FF, +24.2 ps at SS (sign-off) | tile +5.8 ps; top +7.2 ps at FF, +23.7 ps at SS (sign-off) |
| Throughput, full-rate workload | 24 cycles per region | 24.00 (sign-off bench) | 24.00 (sign-off bench) |
| Latency, buffer read to output | <= 34 cycles | 28 (sign-off bench) | 28 (sign-off bench) |
| Tile cells (C = 6) | about 26,000, planned 21,300 | 21,878 synthesized, 21,719 routed | 21,878 synthesized, 21,719 routed |
| Top's own cells | about 16,000, planned 27,000 | 27,275 synthesized, 31,248 routed; sign-off's size check counts 25,638 logic cells against 48,000 | 27,608 synthesized, 31,792 routed (at most 31,850), of which 546 added by the ECO (at most 600); sign-off's size check counts 25,940 logic cells against 48,000 |
| Cells added by the ECO (release 1.2) | at most 600, no start cell moved | -- | 546: patch 437, repair 109 (`make eco-cells-by-kind`); 0 moved, 2 removed (the ties of bit 34) |
| Tile utilization | 54% | 55.73% (`make measure`) | 55.73% (`make measure`) |
| Tile outline | 2:1, frozen | 104.976 x 54.000 um | 104.976 x 54.000 um |
| Channels between tiles | <= 10 um | 5.424 um (`make measure`) | 5.424 um (`make measure`) |
| Tile routing layers | M1 to M6 | M1 to M6, 0 DRC markers beyond stock rules | M1 to M6, 0 DRC markers beyond stock rules |
| Top routing layers | M1 to M7, M8 and M9 power | M2 to M7 signals, 0 router markers, 0 DRC markers beyond stock rules | M2 to M7 signals, 0 router markers, 0 DRC markers beyond stock rules |
| SLVT share | <= 35% per level | tile 14.47%, top 9.66% (`make measure`) | tile 14.47%, top 9.66% (`make measure`) |
| Top global-route overflow | 0 | 0 | -- |
| Static IR drop | 1% tile, 2% top | tile 0.34%; top VDD 1.75%, VSS 1.14% | tile 0.34%; top VDD 1.75%, VSS 1.14% |
| Slew at SS | <= 320 ps | top 270.4 ps at `input432/A`; tile 288.3 ps at `charged_word[83]_reg/SI` | top 270.4 ps at `input432/A`; tile 288.3 ps |
| Clock skew, insertion | -- | tile 39.6 ps; top 71.6 ps skew, 309.8 ps mean arrival, port-register skew 45.0 ps (sign-off) | tile 39.6 ps; top port-register skew 47.0 ps at SS, mean arrival of the port registers 312.1 ps (sign-off) |
| Four-state simulation | no control output unknown | PASS, RTL and netlist | PASS, RTL and netlist, at all three configurations |
| Scan shift | every chain | tile 4 chains, PASS; top 36 chains (32 tile chains of 680 and 681 flops, 3 of 2,550 and one of 84), PASS | tile 4 chains, PASS; top 36 chains (32 tile chains of 680 and 681 flops, 2,564, 2,550, 2,614 and 84), PASS (run 62) |
| Flat timing across the hierarchy | met at SS and FF | setup +6.1 ps SS, +243.5 ps FF; hold +24.2 ps SS, +6.5 ps FF, from sign-off's reference register (`make measure`) | setup +22.0 ps SS, +245.3 ps FF; hold +23.7 ps SS, +6.5 ps FF (`make measure-eco`) |
| Power, sustained workload | -- | 120.34 mW at TT, an estimate (typical-only SRAM models); top's own cells 16.78 mW, of which the clock network 4.72 mW | 120.43 mW at TT, an estimate (typical-only SRAM models), 0.09 mW over release 1.1; top's own cells 16.87 mW, of which the clock network 4.73 mW |
| Top model against the flat run | within 5 ps | 0.1 ps at SS and at FF, 1,980 port slacks each (`make handoff`, run 44) | 0.1 ps at SS and at FF, 994 setup and 994 hold port slacks each (`make handoff HANDOFF_TOP=puppi_top_eco`, run 63) |

Runs are described in `runs/runs.rst`. Run 33, the first clean build, failed
the top's sign-off on one slew and one hold path; the ECO stage was changed
at both causes for run 34 (`runs/clean_build.rst`). `runs/signoff.csv`
holds the figures of run 62's sign-off runs (the tile's and the top's equal run 43's).

## Hand-off

`make handoff` writes the chip team's files into `build/handoff` from the
routed databases of release 1.1's levels, and `make handoff
HANDOFF_TOP=puppi_top_eco` from release 1.2's top, whose files keep the
top's names: the top's GDS with the tile merged (the SRAMs stay
the kit's empty abstract cells), its LEF abstract, Liberty at SS, TT and FF,
the netlists and SPEF of both levels, the SDC of each mode, the tile's LEF
and Liberty, and timing reports by path group at SS and FF in both modes,
per level and flat. The top's Liberty is a pair of files per corner, one
for max and one for min analysis, whose arcs were measured on the flat
design with the engine's own derates (`scripts/handoff_model.tcl`). It ends
with the check of the top's abstracts: the LEF matches the routed database,
and the model gives the flat run's port slacks at the constraints' drive
and load. The integration notes (`doc/integration.rst`) describe the pins, supplies,
clocks, budgets, resets, configuration, scan and power for the chip team.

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
`read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout, SymbiYosys, Python 3 and
the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`.
Sign-off is the installed `signoff` command, which the project requires and
does not contain. The four-state and scan-shift checks need Icarus Verilog
13 first on `PATH`.

## Use

| Command | What it does |
|---|---|
| `make test` | the test suite: model tables, regenerated cases, and `signoff --only lock,design,bench` at both levels |
| `make ci` | the test suite, the ECO's edge runs (`make bench-eco-edges`), coverage and mutants, the mutant proofs, the tile flow through placement, the floorplan check, `signoff --early` on both levels and `make signoff-lanes-test` |
| `make prove-mutants` | equivalence proofs of the tile mutants that no bench run can see, and of the load-bus rules they rest on (SymbiYosys) |
| `make puppi_tile-place`, `make puppi_tile`, `make puppi_tile-views` | the tile flow to placement, to GDS, or to its LEF and Liberty views |
| `make puppi_top-place`, `make puppi_top` | the top flow to placement, or to GDS |
| `make signoff` | every level from a clean checkout to GDS, `signoff run` on each, then the project's own checks; a level's sign-off runs beside the next level's build and the ECO's beside the own checks (`scripts/signoff_lanes.sh`, logs in `build/lanes`); a sign-off step passes only on its level's SIGNOFF PASS line, and the summary names each verdict |
| `make signoff-lanes-test` | `scripts/signoff_lanes.sh` on a stub `make` in five cases: only SIGNOFF PASS of each level passes its step (about 50 s) |
| `make eco-cells-by-kind` | the ECO's added cells counted by the plan's kinds, from the routed ECO in `build/` (`scripts/eco_cells_by_kind.py`) |
| `make measure` | tile utilization, channels, SLVT share, clock arrival by sink group, flat timing across the hierarchy and the tile views against it, at SS and FF |
| `make puppi_tile-measure-power`, `make puppi_top-measure-power` | sign-off's power split by cell kind and by unit, with the workload window's energy |
| `make puppi_tile-measure-hold`, `make puppi_top-measure-hold` | the hold cells of a level by what they serve: ports, scan inputs, or registers and macros |
| `make bench-eco-edges` | the ECO's bench on its RTL with `PT_KEEP` at 1 and at 16383 and rewritten between two bursts, outside the sign-off bench list (`scripts/eco_edges.sh`, about 70 s on 4 cores) |
| `make bench-eco-edges-bad` | the same runs on copies of the ECO's RTL with one fault each, passing when every fault fails them; `FAULTS=` picks some (`scripts/eco_edges_bad.sh`) |
| `make four-state-rtl`, `make four-state-netlist` | the four-state Icarus run: no control output unknown after reset |
| `make puppi_tile-scan-shift`, `make puppi_top-scan-shift` | a pattern shifted through every scan chain in mode `shift` |
| `make handoff` | the chip team's files in `build/handoff` from the signed-off databases: the top's GDS with the tile merged, LEF and Liberty (SS, TT, FF, max and min), both netlists, SPEF per corner and SDC per mode, the tile's views, timing reports by path group per level and flat, and the check of the top's abstracts |

The own checks print `FIGURE` lines and end in PASS or FAIL; a check whose
input is missing fails. Sign-off itself is the installed `signoff`
command; the project's checks only cover targets that it does not measure.

`build/` holds every result and is never committed. Stages are redone when
the content of their inputs changes.
