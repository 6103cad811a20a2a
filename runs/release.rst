Releases
--------

Each release is named by the commit at which it was signed off. The table
below gives each release with the run that built its databases and the
run of its release sign-off.

=======  ===========  =============  ===============  ====================
Release  Commit       Build inputs   Clean build run  Release sign-off run
=======  ===========  =============  ===============  ====================
1.0      ``af65b4a``  ``de7a695``    34               35
1.1      ``cf2f5d3``  ``cf2f5d3``    43               44
1.2      ``0a2f49d``  ``0a2f49d``    62               63
=======  ===========  =============  ===============  ====================

Run 35: release 1.0
-------------------

Release 1.0 was made at commit ``af65b4a`` on run 34's databases, in the
clone of run 34. The commits since ``de7a695``, whose inputs run 34 built,
change documents, run records, ``runs/signoff.csv`` (written by run 34's
own sign-off runs), the hand-off scripts (``flow/handoff.mk``,
``flow/lib/handoff.tcl`` and the ``scripts/handoff_*``, ``model_ports.tcl``
and ``check_abstract_model.tcl`` files) and ``signoff/pending``, which is
empty. No RTL, bench, constraint, flow stage script or sign-off
configuration changed, so every stage's input sums, and with them the
databases, stay those of run 34's clean ``make signoff``, whose own checks
all passed.

``signoff run signoff/NAME.toml --release`` ran on both levels, the tile at
3 jobs and the top at 8, each with its own ``--out`` under
``build/signoff/release``.

.. code-block:: text

   SIGNOFF PASS puppi_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS puppi_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The figures equal run 34's (``runs/signoff.csv``), and the record check
passed on both levels (19 and 20 items).

.. code-block:: text

   puppi_tile  setup_slack_ns=0.024416 hold_slack_ns=0.007805 synth_cells=21296 power_mw=11.465
   puppi_top   setup_slack_ns=0.015657 hold_slack_ns=0.008463 synth_cells=27275 power_mw=170.24
               die_area_um2=84576 bench_region_cycles=24 bench_latency_cycles=28

``make handoff`` then ran in the same clone after both release runs had
ended, and passed all of its 34 steps, the model check included ("Runs 34
and 35: the top's model measured on the flat design"). The tile's release
run took 16 minutes, the top's 27 and ``make handoff`` 28 (its steps' wall
time). Its excerpt equals that of the hand-off run made beside the release
runs, in every figure but wall time.

The DRC deck ran on 180 of the top's 900 windows and 36 of the tile's 66,
as in every sign-off run, and the SRAM figures rest on typical-only models.

Runs 43 and 44: release 1.1
---------------------------

Run 43 is ``make signoff`` of commit ``cf2f5d3`` in a fresh clone with an
empty ``build/`` folder, at 8 threads for every flow stage. It ran from
start to end in one invocation, with no stage stopped or repeated. Against
run 42 it adds one change, a flavour swap on the tile after its final
route, made by the session that the top already used, now shared in
``flow/lib/eco_swap.tcl``. Run 42's tile left 305.9 ps at SS on the net of
``lane_pairs[0].slot_pair[5].pair.dr2_3[9]_reg/QN``, an SDFHx1 flop of low
threshold that drives 15 loads and a scan input 57 um away. The swap gives
it the super-low-threshold flavour of the same footprint, so no wire
moves.

.. code-block:: text

   swap   lane_pairs[0].slot_pair[5].pair.dr2_3[9]_reg/QN   305.9   267.1  SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL
   eco swap: 1 of 1 drivers given a faster flavour

The tile's views (LEF and the Liberty of SS, TT and FF) came out
byte-identical to run 42's, so the top's stages built the same databases:
the top's ``6_final.odb`` and netlist equal run 42's, and its SPEF differs
in the date line only. Every own check of ``make signoff`` passed, and
both levels gave SIGNOFF PASS:

.. code-block:: text

   SIGNOFF PASS puppi_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS puppi_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Run 44 is ``signoff run signoff/NAME.toml --release`` on run 43's
databases, in the same clone and at the same commit, the tile at 4 jobs
during the top's flow stages and the top at 8 after its sign-off run, each
with its own ``--out`` under ``build/signoff/release``. The tile's release
run ended before run 43's sign-off runs rewrote ``runs/signoff.csv``, so its
record check compared with run 42's figures, which differ from run 43's in
the tile's power alone (5.46146 and 5.46153 mW). The top's record check
compared with run 43's.

.. code-block:: text

   SIGNOFF PASS puppi_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS puppi_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   puppi_tile  setup_slack_ns=0.038089 hold_slack_ns=0.005773 synth_cells=21878 power_mw=5.4615
   puppi_top   setup_slack_ns=0.006078 hold_slack_ns=0.009071 synth_cells=27275 power_mw=120.34
               die_area_um2=84576 bench_region_cycles=24 bench_latency_cycles=28

The tile's release run took 12 minutes and the top's 24.

The table below sets release 1.1 against release 1.0 and the targets of
the recovery. Sign-off gives the slacks, power, slews, IR drop, mean
arrival and cell counts, ``make measure`` the flat run and the SLVT
share, and ``make puppi_*-measure-hold`` the hold cells on run 43's final
databases. The clock tree's delay cells were counted on the top's final
database by a session that walks the clock network from the clock ports
through buffers, inverters, delay cells and clock gates, as the ECO does
(200 buffers, 2 inverters, 28 delay cells and 652 clock gates). Run 34's
figure is that of the power baseline ("Run 34: power baseline of release
1.0").

=====================================  ==========  ===========  ===========
Figure                                 Target      Run 34       Run 43
=====================================  ==========  ===========  ===========
Engine power, sign-off (mW)            <= 162      170.24       120.34
Tile power, sign-off (mW)              <= 10.6     11.465       5.4615
Top's own cells, power (mW)            <= 17.0     18.66        16.78
Top's clock network, power (mW)        <= 5.0      6.50         4.72
Workload energy (nJ)                   --          400.57       283.15
Worst setup, top, SS (ps)              >= +5       +15.7        +6.1
Worst hold, top, FF (ps)               >= +3       +8.5         +9.1
Worst setup, tile, SS (ps)             >= +5       +24.4        +38.1
Worst hold, tile, FF (ps)              >= +3       +7.8         +5.8
Flat run, setup SS and FF (ps)         >= +5       +6.6,        +6.1,
                                                   +234.5       +243.5
Flat run, hold SS and FF (ps)          >= +3       +13.6,       +24.2,
                                                   +4.5         +6.5
Worst slew, top, SS and FF (ps)        <= 305      319.1        270.4
Worst slew, tile, SS and FF (ps)       <= 305      --           288.3
Mean clock arrival, top, SS (ps)       <= 350      455.2        309.8
Top's own cells, routed                <= 31,500   33,115       31,248
Delay cells, top's clock tree          <= 250      989          28
Hold cells, top                        --          2,266        1,478
(ports, scan inputs, registers)                    348, 1,348,  261, 653,
                                                   570          564
Hold cells, tile                       --          513          364
(ports, scan inputs, registers)                    184, 251,    233, 4,
                                                   78           127
Static IR drop, top and tile (%)       <= 2.0,     1.77, 0.28   1.75, 0.34
                                       <= 1.0
SLVT share, top and tile (%)           <= 35       9.35, 17.77  9.66, 14.47
=====================================  ==========  ===========  ===========

The tile views' comparison of ``make measure`` gives every register slack
through the tile pins within 2.3 ps of the flat run at SS and 1.2 ps at FF
(3,344 slacks at each corner, none over 5 ps). The flat run's reference
register sits 11.8 ps (SS) and 9.2 ps (FF) after the flat mean of every
register's late arrival. The mutants checks of run 43 printed tile
survivors 7 and 23 and top survivor 10, which ``make prove-mutants`` proves
equivalent. The tile's utilization is 55.73%, above the specification's 54%
in the frozen outline and inside the window of 50 to 60%. The four-state
runs on the RTL and the netlist passed, and so did the scan shift of both
levels.

``make handoff`` then ran in the same clone after both release runs had
ended, and passed all of its 34 steps in 33 minutes. The model check gives
the flat run's port slacks within 0.1 ps at SS and at FF (990 setup and 990
hold slacks at each corner). Its excerpt of the top in mode ``func``:

.. code-block:: text

   puppi_top, mode func
     group                         SS su    SS ho    FF su    FF ho
     all paths                       6.1     24.2    243.5      9.1
     ports in                       33.5     44.2    243.5     27.0
     ports out                     177.8     98.3    323.6     45.8
     register to register            6.1     24.2    454.3      9.1
     into the tiles                 95.4     51.5    274.0      9.1
     out of the tiles              177.8     51.5    323.6      9.1

.. image:: puppi_top_route_43.png

The routed top of run 43 is shown above. The tile's picture equals run
36c's ("Runs 36a to 36c: clock gates in the pair units"), since the swap
changes one cell's flavour only.

As in every sign-off run, the DRC deck ran on 180 of the top's 900 windows
and 36 of the tile's 66, and the SRAM figures rest on typical-only models.
Of release 1.0's mutant draw, tile survivors 101 and 109 still rest on
reasoning and the proof of top survivor 111 is undecided (none of the
three is drawn on the present RTL). The trunk review's K1, K2, K4, K5 and
K6 were not adopted.

Runs 55 to 57: release 1.2
--------------------------

Release 1.2 is release 1.1's RTL with the patch in ``eco/``, built by the
ECO stage on release 1.1's routed top (section 11 of the plan, and "Runs 45
to 54: hard-neutral keep ECO trials"). It was built in one fresh clone
with an empty ``build/`` folder, at 8 threads for every flow stage.

Run 55 is ``make signoff`` of commit ``02a5239`` in that clone, started at
14:55. While it ran, the checkout moved to ``c36fddd`` (15:04, during the
ECO stage), whose change is the flat run's reading of the ECO's level
(``scripts/flat_timing.tcl`` and ``scripts/measure_common.tcl``), and to
``8b736e5`` (15:39, during the top's sign-off), whose change is the
hand-off's reading of the ECO's level. No stage reads either, and neither
had run yet. The tile and the top were built from synthesis, and their
databases equal run 43's: the top's netlist and DEF are byte-identical,
and so is the ECO's netlist and DEF with those of run 54, which was built
by hand on run 43's databases. Both release 1.1 levels gave SIGNOFF PASS:

.. code-block:: text

   SIGNOFF PASS puppi_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS puppi_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The sign-off of ``puppi_top_eco`` failed the clock slew at TT, a check
that run 54's partial sign-off had not run:

.. code-block:: text

   FAIL  clocks  slew/func/TT: 70.982 ps (at most 60), u_completion_buffer.g_entry[15].joined[42]_reg/CLK; 23 of 7812 pins over

The 23 pins were the 14 registers of ``PT_KEEP``, whose gate was left
the ICGx2 of the synthesis where its peer is an ICGx5 (67.7 ps), and the
keep flags of four entries, which had been placed by their data, up to
62 um from their entry's gate (clock net up to 80 um long), with one start
register on entry 15's gate. Run 53, placed before the slew repair's extra
buffers, had passed this check. Run 55 was stopped during that sign-off,
which had by then passed slack, frozen, equiv, rtl, gatesim, bench,
coverage, power and ir, with DRC and mutants still running.

Run 56 is the same clone at commit ``d80829c``: new gates take their
peer's master, and new registers stand among the sinks of their gate copy
(the flags' clock nets fall from up to 80 um to at most 34 um at
placement). ``make puppi_top_eco``
rebuilt the ECO stage alone, whose inputs had changed, and the rest of
``make signoff``'s list ran with ``scripts/run_tests.sh`` in two groups:
release 1.1's own checks, beside the ECO stage, and then the ECO's
sign-off and own checks.

The ECO stage took 35 minutes and added 558 cells. Its sign-off
(``make signoff-eco``, 12 jobs) passed every check but the plan's bound on
added cells, which ``signoff/pending`` lists, so the verdict is open:

.. code-block:: text

   SIGNOFF OPEN puppi_top_eco (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, faults, record
   goals  cells_added: 558 (at most 250)
   puppi_top_eco  setup_slack_ns=0.030767 hold_slack_ns=0.008469 synth_cells=27632 power_mw=120.42
                  die_area_um2=84576 bench_region_cycles=24 bench_latency_cycles=28

The frozen check counts 558 cells added, 2 removed (the ties of bit 34),
1 resized, none moved and 19,751 nets rerouted, and finds no change to the
ports, pins, pin order, outline, placement or clock tree beyond the listed
cells. The worst slew is 290.7 ps at SS, the clock check passes at every
corner, 29 of 30 mutants are killed (the survivor is release 1.1's
``neutral_feeder.sv`` line 282, proved by ``make prove-mutants``), and the
bench and gate-level runs pass on the patched RTL and netlists, the
``pt_keep`` case among them.

The worst paths through the new cells, read from the sign-off's slack of
every endpoint in mode ``func``, are given below. The read-back's OR gate
in front of ``response_rdata[7]`` carries the design's worst setup path,
which had +113.1 ps in release 1.1's database without it (an own OpenSTA
session at SS on run 43's SPEF).

==========================================================  ===========  =========
Path (start to end)                                         Check        Slack
==========================================================  ===========  =========
``access_index[0]`` to ``response_rdata[7]/D``, read-back   setup, SS    +30.8 ps
``fetch_pt1[2]`` to ``product1[19]/D``, join compare        setup, SS    +149.7 ps
``out_ring[6]`` to ``jet_data[98]/D``, bit 34               setup, SS    +173.1 ps
``fetch_pt1[2]`` to ``g_entry[30].joined[42]/D``, flag      setup, SS    +182.7 ps
``reset_centre`` to ``cfg_pt_keep[7]/D``, PT_KEEP           setup, SS    +320.4 ps
``g_entry[13].joined[5]`` to ``joined[42]/SI``, scan run    hold, FF     +15.6 ps
``cfg_pt_band1[10]`` to ``cfg_pt_keep[0]/SI``, scan run     hold, FF     +17.4 ps
``jet_data[34]`` to ``jet_data[57]/SI``, scan               hold, FF     +17.9 ps
==========================================================  ===========  =========

The own checks of release 1.1's levels (``make measure``, both power
splits, four-state on RTL and netlist, scan shift of both levels) passed
beside the ECO stage. The ECO's own checks gave:

==================================  ======  ===================================================
Check                               Result  Figure
==================================  ======  ===================================================
``measure-eco``                     PASS    flat setup +30.8 ps SS, +247.3 ps FF; hold +24.3 ps
                                            SS, +6.5 ps FF; SLVT 9.66%; channels 5.424 um
``puppi_top_eco-measure-power``     PASS    120.42 mW, own cells 16.86 mW, clock network 4.73 mW
``four-state-netlist-eco``          PASS    no control output unknown after reset
``four-state-rtl-eco``              FAIL    the simulation does not load: Icarus 13's runtime
                                            has no ``$past``
``puppi_top_eco-scan-shift``        PASS    36 chains; chain 32 holds 2,564 flops, 34 holds 2,614
``prove-keep-compare``              PASS    the compare equals the rule for every input
==================================  ======  ===================================================

The four-state run of the ECO's RTL fails on the assertion of the two-cycle
paths, written with ``$past`` once the synthesis elaborator had refused
``$changed`` (run 53). Two history registers in its place change the names
in the synthesized netlist, so that fix waits for the next build of the
ECO; the row stands in ``signoff/pending``.

Run 57 is ``signoff run --release`` in the same clone, the tile at
``8b736e5`` during run 55 (its inputs are the same at ``d80829c``) and the
ECO after run 56's sign-off, and ``make handoff HANDOFF_TOP=puppi_top_eco``
beside them:

.. code-block:: text

   SIGNOFF PASS puppi_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF FAIL puppi_top_eco (not signed off): 30 passed; failed: goals; not applicable: antenna, rebuilt, faults
   goals  cells_added: 558 (at most 250) [open: ...]

The release bars leave nothing open, so the ECO's one open item fails it;
every other check passed, the record check among them (21 items against
run 56's figures in ``runs/signoff.csv``). Release 1.2 is therefore not
signed off.

``make handoff HANDOFF_TOP=puppi_top_eco`` passed all of its 34 steps in
about 34 minutes, beside the ECO's sign-off and own checks. Its files keep
the top's names. The model check gives the flat run's port slacks within
0.1 ps at SS and at FF (994 setup and 994 hold slacks at each corner), and
the LEF check finds the abstract's 557 pins in the ECO's database. Its
excerpt of the top in mode ``func``:

.. code-block:: text

   puppi_top, mode func
     group                         SS su    SS ho    FF su    FF ho
     all paths                      30.8     24.3    247.3      8.5
     ports in                       33.2     44.1    247.3     24.4
     ports out                     151.7     98.7    299.2     45.7
     register to register           30.8     24.3    444.9      8.5
     into the tiles                 94.9     51.6    273.5      9.4
     out of the tiles              151.7     51.6    299.2      9.4

The table sets release 1.2 against release 1.1 and the targets of section
11 of the plan.

=====================================  ==========  ===========  ===========
Figure                                 Target      Run 43       Run 56
=====================================  ==========  ===========  ===========
Engine power, sign-off (mW)            within 0.3  120.34       120.42
Worst setup, top, SS (ps)              >= +5       +6.1         +30.8
Worst hold, top, FF (ps)               >= +3       +9.1         +8.5
Flat run, setup SS and FF (ps)         >= +5       +6.1,        +30.8,
                                                   +243.5       +247.3
Flat run, hold SS and FF (ps)          >= +3       +24.2,       +24.3,
                                                   +6.5         +6.5
Worst slew, top, SS (ps)               <= 305      270.4        290.7
Static IR drop, top (%)                <= 2.0      1.75         1.75
Top's own cells, routed                <= 31,500   31,248       31,804
Cells added by the ECO                 <= 250      --           558
Start cells moved                      0           --           0
Start cells removed                    ties of     --           2
                                       bit 34
=====================================  ==========  ===========  ===========

.. image:: puppi_top_eco_route_56.png

The routed top of run 56 is shown above; the new cells are marked in the
picture of "Runs 45 to 54". As in every sign-off run, the DRC deck ran on
180 of the top's 900 windows, and the SRAM figures rest on typical-only
models.

Runs 58 to 61: release 1.2 from one build
-----------------------------------------

Run 58 is ``make signoff`` of commit ``383c699`` in a fresh clone with an
empty ``build/`` folder, at 8 threads for every flow stage. That commit
writes the ECO's RTL assertion of the two-cycle paths with two history
registers in place of ``$past``, and runs ``make signoff`` in two lanes
(``scripts/signoff_lanes.sh``): the sign-off of the tile and of the top
beside the next level's build, and the ECO's sign-off beside the own
checks. The tile and the top were built from synthesis, and the top's
netlist and DEF equal run 55's byte for byte, and so run 43's. Both levels
passed. The ECO stage added 546 cells (558 in run 56: without ``$past``
the synthesis's names and ABC's result move by a few cells), and its
sign-off failed setup:

.. code-block:: text

   SIGNOFF PASS puppi_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS puppi_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF FAIL puppi_top_eco (not signed off): 28 passed; failed: slack; open: goals; not applicable: antenna, rebuilt, faults, record
   FAIL  slack  setup/func/SS: -0.009926 ns (at least 0), u_apb_config.access_index[1]_reg/QN to u_apb_config.response_rdata[2]_reg/D; 2 of 18081 endpoints miss, by 0.01322 ns in all

Both misses end in new gates of the read-back (``eco_gate_20`` into
``response_rdata[2]``, -9.9 ps, and ``eco_gate_4`` into
``response_rdata[0]``, -3.3 ps), AO21x1 cells in RVT that drive 11 fF at
the end of a ten-level path. The estimates at placement had left the ECO
+18.9 ps, and the stage had no repair on the extracted wires. Run 56 had
the same structure at +30.8 ps. Release 1.1's own checks passed beside the
ECO (``make measure``, both power splits, four-state on RTL and netlist,
the tile's scan shift). Run 58 was stopped during the top's scan shift once
the cause was known, so the ECO's own checks did not run on its database.

Commit ``035eace`` adds a last step to the ECO stage. After the final
extraction, the logic cells of each path under the 10 ps margin take a
faster flavour of the same footprint, added cells first and the nearest
the endpoint first, as far as hold through each allows. In an own session
on run 58's database, the two gates took the LVT flavour, which moved
``response_rdata[2]`` to +25.6 ps and ``response_rdata[0]`` to +23.0 ps,
with hold unchanged.

Run 59 is ``make bench-eco-edges`` on the patched RTL, outside the
sign-off bench list: the ``stalls`` test with ``PT_KEEP`` at 1 and at
16383 (cases ``pt_keep_min`` and ``pt_keep_max``), and a rewrite of
``PT_KEEP`` between two bursts of traffic, from 1 to 16383 and back. The
four runs passed, and ``make bench-eco-edges-bad`` saw each of its three
faults fail them (the compare taking > for >=, a rewrite that does not
land, and ``PT_KEEP`` written while running).

Run 60 is ``make signoff`` of ``035eace`` in a fresh clone into which run
58's ``build/puppi_tile`` and ``build/puppi_top`` were copied. Their input
sums matched, so make rebuilt the ECO alone. Its first start stopped on a
full disk and was started again on an emptied ECO folder. The ECO's
sign-off then passed slack (36 of 36) but failed routing and LVS:

.. code-block:: text

   FAIL  lvs      6 of 7 items passed: gds/wires: 9 wires, vias or pins of the database are missing from the GDS
   FAIL  routing  5 of 15 items passed: rules/Corner_Spacing/M2: 244 ... rules/Min_Area/M2: 19909 ...

The swaps had been written into the database of the session that had
extracted the parasitics, and the DEF that it wrote differed from run 58's
in 948,796 lines of wiring where it should have differed in two masters.
Commit ``9dec077`` writes the swaps to a list, which
``flow/lib/eco_apply_swaps.tcl`` applies in a session of its own to the
database written before extraction, and extracts again. On run 58's
database its DEF differs from the start in the two masters alone. Run 60
was stopped during the own checks.

Run 61 is ``make signoff`` of ``9dec077`` in the clone of run 60, started
at 23:07. The stamps of the tile and of the top held the same sums, so make
rebuilt the ECO stage alone, from its synthesis of run 60, and ran every
sign-off and own check of the list without a break. The ECO added 546
cells, gave the two read-back gates the LVT flavour as in the own session,
and its final report read +20.2 ps of setup at SS. The three sign-offs:

.. code-block:: text

   SIGNOFF PASS puppi_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS puppi_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN puppi_top_eco (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, faults, record
   goals  cells_added: 546 (at most 250)
   puppi_top_eco  setup_slack_ns=0.022015 hold_slack_ns=0.007183 synth_cells=27608 power_mw=120.43

The worst setup path at SS is the read-back's, ``access_index[0]`` to
``response_rdata[1]`` (+22.0 ps), and the worst hold at FF is a start path
from ``u_tile_1`` into ``u_central_reduction.return_sum0[1][19]`` (+7.2
ps). The frozen check counts 546 cells added, 2 removed (the ties of bit
34), 1 resized, none moved and 19,989 nets rerouted. The worst slew is
270.4 ps at SS (``input432/A``, release 1.1's), 29 of 30 mutants are killed
(the survivor is release 1.1's ``neutral_feeder.sv`` line 282, proved by
``make prove-mutants``), lines and branches are covered to 99.82% and
99.40%, and the IR drop is 1.75% of VDD. DRC, LVS, routing, equivalence,
RTL, bench and gate-level runs pass.

The own checks of ``make signoff`` gave the results below. Release 1.1's
(``make measure``, both power splits, four-state on RTL and netlist, the
scan shift of both levels) passed as well.

==================================  ======  ===================================================
Check                               Result  Figure
==================================  ======  ===================================================
``measure-eco``                     PASS    flat setup +22.0 ps SS, +245.3 ps FF; hold +23.7 ps
                                            SS, +6.5 ps FF; SLVT 9.68%
``puppi_top_eco-measure-power``     PASS    120.43 mW, own cells 16.87 mW, clock network 4.73 mW
``four-state-rtl-eco``              PASS    no control output unknown after reset
``four-state-netlist-eco``          PASS    no control output unknown after reset
``puppi_top_eco-scan-shift``        PASS    36 chains; chain 32 holds 2,564 flops, 34 holds 2,614
``prove-keep-compare``              PASS    the compare equals the rule for every input
==================================  ======  ===================================================

The run ended at 01:25 with the summary ``19 passed, 0 failed``. It counts
the ECO's sign-off step as passed, since ``signoff`` ends without an error
on an open verdict.

Run 61 is one uninterrupted ``make signoff`` of one commit, but not from an
empty ``build/`` folder: its tile and top are run 58's, built from
synthesis in a fresh clone of ``383c699``, whose flow stages and inputs
``9dec077`` keeps. ``signoff run --release`` and ``make handoff
HANDOFF_TOP=puppi_top_eco`` were not run on run 61's databases; run 57's
were on run 56's. With the plan's bound on added cells open, the release
run of ``puppi_top_eco`` would fail as run 57's did.

The table sets release 1.2 against release 1.1 and the targets of section
11 of the plan.

=====================================  ==========  ===========  ===========
Figure                                 Target      Run 43       Run 61
=====================================  ==========  ===========  ===========
Engine power, sign-off (mW)            within 0.3  120.34       120.43
Worst setup, top, SS (ps)              >= +5       +6.1         +22.0
Worst hold, top, FF (ps)               >= +3       +9.1         +7.2
Flat run, setup SS and FF (ps)         >= +5       +6.1,        +22.0,
                                                   +243.5       +245.3
Flat run, hold SS and FF (ps)          >= +3       +24.2,       +23.7,
                                                   +6.5         +6.5
Worst slew, top, SS (ps)               <= 305      270.4        270.4
Static IR drop, top (%)                <= 2.0      1.75         1.75
Top's own cells, routed                <= 31,500   31,248       31,792
Cells added by the ECO                 <= 250      --           546
Start cells moved                      0           --           0
Start cells removed                    ties of     --           2
                                       bit 34
=====================================  ==========  ===========  ===========

.. image:: puppi_top_eco_route_61.png

The routed top of run 61 is shown above, and the picture below marks the
ECO's new cells on the spine, as in "Runs 45 to 54". As in every sign-off
run, the DRC deck ran on 180 of the top's 900 windows, and the SRAM figures
rest on typical-only models.

.. image:: puppi_top_eco_new_cells_61.png

Runs 62 and 63: release 1.2 from one clean build
------------------------------------------------

Commit ``0a2f49d`` sets the ECO's goal ``cells_added`` to 600, the ECO
plan's bound as corrected after the trials (specification, "Build as an
ECO"), and empties ``signoff/pending``. It also makes ``make signoff`` count
sign-off verdicts rather than exit codes: a sign-off step passes only when
its output holds the level's ``SIGNOFF PASS`` line, and the summary names
each verdict, since ``signoff`` exits 0 on OPEN and PARTIAL and run 61
counted the ECO's OPEN as a pass. ``make signoff-lanes-test``, now in ``make
ci``, runs a copy of ``scripts/signoff_lanes.sh`` on a stub ``make`` in five
cases. The new script gives all five as stated. Run on the script of
``f930c47``, the same test gave none of them; its case of an OPEN ECO:

.. code-block:: text

   signoff_lanes_test: eco_open: WRONG: exit 0, not a failure last line '19 passed, 0 failed',
     not '18 passed, 1 failed' no line 'signoff-eco: verdict OPEN, step fail' no line 'failed steps: signoff-eco'
   signoff_lanes_test: 0 of 5 cases as stated

and on ``0a2f49d``:

.. code-block:: text

   === signoff-eco: FAIL (make exit 0, verdict OPEN for puppi_top_eco)
   signoff-eco: verdict OPEN, step fail
   failed steps: signoff-eco
   18 passed, 1 failed
   signoff_lanes_test: 5 of 5 cases as stated

Run 62 is ``make signoff`` of ``0a2f49d`` in a fresh clone whose
``build/`` is a link to a new, empty folder under /var/cache, at 8 threads
for every flow stage (6 jobs for the sign-off of the tile and the top
beside the build, 8 for the ECO's). It ran from 02:26 to 06:45 (4 h 19 min)
in one invocation, with no stage stopped or repeated, and built the tile
from synthesis to its views (02:50), the top from synthesis to GDS
(04:15) and the ECO (05:01). The tile's and the top's netlists and DEF
equal run 58's byte for byte, and the ECO's routed netlist, DEF, cell
report and swap list equal run 61's; the ECO's synthesized netlist differs
from run 61's only in the names of four gate outputs of the join compares
(``u_join_keep0`` and ``u_join_keep1``'s ``greater1[7]`` and ``equal1[7]``
change places). The sign-off lines and the summary of ``make signoff``:

.. code-block:: text

   SIGNOFF PASS puppi_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS puppi_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS puppi_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   PASS  goals        7 of 7 items passed, 0 s
   signoff-tile: verdict PASS, step pass
   signoff-top: verdict PASS, step pass
   signoff-eco: verdict PASS, step pass
   19 passed, 0 failed

The ECO's goals in its ``report.json``:

.. code-block:: text

   cells_added     pass  546 (at most 600)
   cells_moved     pass  0 (at most 0)
   cells_removed   pass  2 (at most 2)
   nets_rerouted   pass  19989 (at most 31525)

The clone sat one folder deeper than the checkout, so the tile's sign-off,
the first to run, found no locked limits to compare and gave the lock
check as not applicable. A link was then made so that the clone's parent
holds them; the top's and the ECO's sign-off runs, and both release runs,
compared the lock and passed it. The tile's lock is therefore compared in
run 63, not in run 62.

The ECO's figures are run 61's: setup +22.0 ps at SS (``access_index[0]``
to ``response_rdata[1]``), hold +7.2 ps at FF and +23.7 ps at SS, worst
slew 270.4 ps, IR drop 1.75% of VDD and 1.14% of VSS, 120.43 mW, 29 of 30
mutants killed, lines and branches covered to 99.82% and 99.40%, and the
frozen check passes with 546 cells added, 2 removed, none moved and 19,989
nets rerouted. DRC, LVS, routing, equivalence, RTL, bench and gate-level
runs pass. ``make eco-cells-by-kind`` (from ``c21f39c``, which reads the
build and changes none of its inputs) counts the added cells by the plan's
kinds:

.. code-block:: text

   patch: registers                                    78
   patch: clock gate                                    1
   patch: inverters of start nets                      33
   patch: logic, inverters of new registers' QN        16
   patch: logic, other inverters                       34
   patch: logic, other cells                          275
   repair: buffers on new nets (slew)                  87
   repair: fanout buffers                              13
   repair: scan enable buffers                          6
   repair: hold cells                                   3
   patch                                              437
   repair                                             109
   added                                              546

The own checks of ``make signoff`` all passed:

==================================  ======  ===================================================
Check                               Result  Figure
==================================  ======  ===================================================
``measure``                         PASS    release 1.1's flat run: setup +6.1 ps SS; SLVT
                                            tile 14.47%, top 9.66%
``puppi_tile-measure-power``,       PASS    the kinds and units add up to sign-off's power
``puppi_top-measure-power``
``four-state-rtl``,                 PASS    no control output unknown after reset
``four-state-netlist``
``puppi_tile-scan-shift``,          PASS    every chain of both levels
``puppi_top-scan-shift``
``measure-eco``                     PASS    flat setup +22.0 ps SS, +245.3 ps FF; hold +23.7 ps
                                            SS, +6.5 ps FF; SLVT 9.68%
``puppi_top_eco-measure-power``     PASS    120.43 mW, own cells 16.87 mW, clock network 4.73 mW
``four-state-rtl-eco``              PASS    no control output unknown after reset
``four-state-netlist-eco``          PASS    no control output unknown after reset
``puppi_top_eco-scan-shift``        PASS    36 chains, 29,580 of 29,580 scan flops; chain 32
                                            holds 2,564 flops, 34 holds 2,614
``prove-keep-compare``              PASS    the compare equals the rule for every input
==================================  ======  ===================================================

Run 63 is the release sign-off on run 62's databases, in the same clone at
the same commit, each run with its own ``--out`` under
``build/signoff/release``: the tile at 6 jobs from 03:00 to 03:12, beside
the top's flow stages and after the tile's sign-off had written its figures
to ``runs/signoff.csv``, and the ECO at 6 jobs from 05:33 to 06:17, beside
the own checks. ``--record`` rewrote the clone's ``runs/signoff.csv`` with
the figures that it held, run 61's, so the file is unchanged. Both release
runs passed, with the record check comparing 19 and 21 figures:

.. code-block:: text

   SIGNOFF PASS puppi_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS puppi_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

``make handoff HANDOFF_TOP=puppi_top_eco`` ran in the same clone after
``make signoff`` had ended, from 06:45 to 07:31, and passed all of its 34
steps. It read run 62's databases (``build/puppi_top_eco/6_final.odb`` and
the tile's, written at 05:00 and 02:40 by run 62), and no flow stage ran in it. The LEF check
finds the abstract's 557 pins in the ECO's database, and the model check
gives the flat run's port slacks within 0.1 ps at SS and at FF (994 setup
and 994 hold slacks at each corner). Its excerpt of the top in mode
``func``:

.. code-block:: text

   puppi_top, mode func
     group                         SS su    SS ho    FF su    FF ho
     all paths                      22.0     23.7    245.3      7.2
     ports in                       30.2     44.4    245.3     26.1
     ports out                     154.7     99.3    301.5     45.7
     register to register           22.0     23.7    437.8      7.2
     into the tiles                 93.5     49.4    272.3      7.2

Release 1.2 is therefore signed off at commit ``0a2f49d``: one clean build
(run 62) with SIGNOFF PASS at all three configurations and every own check
passing, and the release runs and the hand-off on its databases (run 63).

The table sets release 1.2 against release 1.1 and the targets of section
11 of the plan, as corrected.

=====================================  ==========  ===========  ===========
Figure                                 Target      Run 43       Run 62
=====================================  ==========  ===========  ===========
Engine power, sign-off (mW)            within 0.3  120.34       120.43
Worst setup, top, SS (ps)              >= +5       +6.1         +22.0
Worst hold, top, FF (ps)               >= +3       +9.1         +7.2
Flat run, setup SS and FF (ps)         >= +5       +6.1,        +22.0,
                                                   +243.5       +245.3
Flat run, hold SS and FF (ps)          >= +3       +24.2,       +23.7,
                                                   +6.5         +6.5
Worst slew, top, SS (ps)               <= 305      270.4        270.4
Static IR drop, top (%)                <= 2.0      1.75         1.75
Top's own cells, routed                <= 31,850   31,248       31,792
Cells added by the ECO                 <= 600      --           546
Start cells moved                      0           --           0
Start cells removed                    ties of     --           2
                                       bit 34
=====================================  ==========  ===========  ===========

.. image:: puppi_top_eco_route_62.png

The routed top of run 62 is shown above, and the picture below marks the
ECO's new cells; both equal run 61's byte for byte. As in every sign-off
run, the DRC deck ran on 180 of the top's 900 windows, and the SRAM figures
rest on typical-only models.

.. image:: puppi_top_eco_new_cells_62.png

Run 64: release 1.2 rebuilt for the corrected hand-off note
------------------------------------------------------------

Commit ``c21f9c3`` changes the note that ``make handoff`` writes
(``scripts/handoff_readme.tcl``). Its paragraph on the tile's LEF and
Liberty called them nominal models from ``write_timing_model``, optimistic
into the tiles by up to about 25 ps at SS. That has not been true since
the views were rebuilt with derated checks and early and late arcs (run
record "Run 34: the tile's views at the tile pins"), and the paragraph now
says what the integration notes ("Hand-off views") say. No input of the
build changed from ``0a2f49d``.

The machine had been replaced, and no database of run 62 was left, so the
hand-off could not be written again without building the levels first.
Run 64 is ``make signoff`` of ``c21f9c3`` in a fresh clone whose
``build/`` is a link to a new, empty folder under /var/cache, at 8 threads
for every flow stage, started at 16:10. The clone's parent holds the
locked limits, so every sign-off run compared them. The build lane made the
tile from synthesis to its views by 16:49, the top to GDS by 19:31 and the
ECO by 20:57, each step 1.6 to 1.9 times as long as in run 62 at the same
thread count. The top's detailed route took 62 minutes and its finish
stage, whose hold rounds route again, 81.

.. code-block:: text

   SIGNOFF PASS puppi_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS puppi_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Both runs' ``--record`` rewrote the clone's ``runs/signoff.csv`` and left it
unchanged, so every recorded figure of the tile and the top (slacks, power,
areas, cell counts, bench cycles) equals run 62's. The ECO adds 546 cells,
counted by kind exactly as in run 62 (patch 437, repair 109), and its
routed picture and the picture of its new cells equal run 62's
(``runs/puppi_top_eco_route_62.png``, ``runs/puppi_top_eco_new_cells_62.png``)
byte for byte.

``make handoff HANDOFF_TOP=puppi_top_eco HANDOFF_THREADS=8`` ran in the
same clone from 20:58 to 21:50, once the ECO was made, while the lanes'
remaining steps ran at the lowest priority. It read run 64's databases, ran
no flow stage and passed all of its 34 steps. The LEF check finds the
abstract's 557 pins in the ECO's database, the model check gives the flat
run's port slacks within 0.1 ps at SS and at FF (994 setup and 994 hold
slacks at each corner), and its excerpt of the top in mode ``func`` equals
run 63's (setup +22.0 ps at SS, hold +7.2 ps at FF). The corrected
paragraph of its ``README.txt``:

.. code-block:: text

   The tile's LEF and Liberty are those that the top was built and signed off
   with. Each Liberty view was written in a session of its own corner. Its
   checks carry the tile's derates, and each output has an early and a late
   clock-to-output arc. make measure times every register slack through the
   tile pins (3,344 at each corner) once with these views and once flat, and
   passes when no two differ by more than 5 ps at SS and at FF.

Of the own checks, ``measure`` had passed its flat runs and the tile views'
comparison at SS when this record was written:

.. code-block:: text

   FIGURE tile_views_SS_into_tiles_setup_worst_difference_ps 2.3
   PASS tile views at SS: 3344 slacks compared, 0 on one side only, 0 over 5.0 ps

The ECO's sign-off and the rest of the own checks were still running at
the lowest priority when run 64 was stopped, so it gives no verdict
for ``puppi_top_eco`` and no result for those checks. Release 1.2's
sign-off remains run 62's, whose build inputs run 64 repeated.
