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
