==============================================================================
Kiwano-PUPPI runs
==============================================================================

.. sectnum::

Run table
=========

The table below lists every run that decided something, newest last. Slacks
are in ps at SS (setup) and FF (hold), from the flow's own reports unless
the record says otherwise. A dash means that the stage did not produce the
figure. Each run has a record below this table.

====  ==========  ===========  =========  ========  ======  ========  =====  =========  ===========================
Run   Level       Stage        WNS (ps)   TNS (ps)  Hold    Overflow  DRC    Area um²   Record
====  ==========  ===========  =========  ========  ======  ========  =====  =========  ===========================
1     puppi_tile  synthesis    +170 (1)   0         --      --        --     --         `Tile size and C`_
2     puppi_tile  detailed     +41.3      0         +5.2    0         0      2,900      `First routed tile`_
                  route
3     puppi_top   bench        --         --        --      --        --     --         `Throughput at full rate`_
4     puppi_top   placement    +31.1      0         --      0 (3)     --     4,816      `First placed top`_
5     puppi_tile  detailed     +28.2      0         +5.2    0         0      2,900      `First routed tile`_
                  route
6     puppi_top   placement    +11.4      0         --      0 (3)     --     4,802      `First placed top`_
7     puppi_tile  sign-off     +28.2      0         +5.2    --        0      2,900      `Tile sign-off run`_
8     puppi_top   bench        --         --        --      --        --     --         `Bank hand-over without idle cycles`_
9     puppi_tile  GDS          +24.4      0         +10.1   0         0      2,900      `Tile signed off`_
10    puppi_tile  sign-off     +24.4      0         +7.8    --        0      2,900      `Tile signed off`_
11    puppi_top   clock tree   -199       --        -721    --        --     --         `Top clock tree`_
12    puppi_top   clock tree   -10        --        -352    --        --     --         `Top clock tree`_
13    puppi_top   clock tree   --         --        --      --        --     --         `Top clock tree`_
14    puppi_top   clock tree   -17        --        --      --        --     --         `Top clock tree`_
15    puppi_top   global       -220.6     -62,896   -172    0         --     5,880      `Top clock tree`_
                  route
16    puppi_top   clock tree   -11.6      -36       +10.0   --        --     5,882      `Top clock tree`_
17    puppi_top   clock tree   --         --        --      --        --     --         `Balanced top tree and weight maps at the east edge`_
18    puppi_top   clock tree   --         --        --      --        --     --         `Balanced top tree and weight maps at the east edge`_
19    puppi_top   global       -19.9 (4)  --        -14.0   186       --     --         `Balanced top tree and weight maps at the east edge`_
                  route
20    puppi_top   clock tree   -85.3      --        --      --        --     --         `Balanced top tree and weight maps at the east edge`_
21    puppi_top   global       +6.9       0         +10.1   0         --     --         `Balanced top tree and weight maps at the east edge`_
                  route
22    puppi_top   clock tree   --         --        --      --        --     --         `Balanced top tree and weight maps at the east edge`_
23    puppi_top   clock tree   +3.7       0         --      --        --     5,252      `Balanced top tree and weight maps at the east edge`_
24    puppi_top   global       +13.4      0         +6.6    0         --     5,314      `Balanced top tree and weight maps at the east edge`_
                  route
25    puppi_top   sign-off     +34.4      0         -20.7   --        6      5,314      `Routed top and its first sign-off runs`_
26    puppi_top   sign-off     -7.9       -7.9      -16.6   0         0      5,606      `Run 26: leaf spans, SRAM spacing and repair margins`_
27    puppi_top   sign-off     -4.8       -4.8      -9.9    0         0      5,509      `Run 27: power mesh and register names`_
28    puppi_top   global       +1.3       0         +8.7    0         --     5,662      `Runs 28 and 29: SRAM power straps, branch buffers and port margins`_
                  route (5)
29    puppi_top   sign-off     -14.1 (6)  -16.2     -7.0    0         0      5,599      `Runs 28 and 29: SRAM power straps, branch buffers and port margins`_
30    puppi_top   clock tree   -0.3       --        +1.1    --        --     --         `Runs 28 and 29: SRAM power straps, branch buffers and port margins`_
31    puppi_top   ECO route    --         --        --      --        377    --         `Runs 31 and 32: timing repair on the routed top`_
32    puppi_top   sign-off     +13.0 (6)  0         +4.9    0         0      5,601      `Runs 31 and 32: timing repair on the routed top`_
33    puppi_tile  sign-off     +24.4      0         +7.8    --        0      2,900      `Runs 33 and 34: clean builds`_
33    puppi_top   sign-off     +16.5 (6)  0         -0.2    0         0      5,564      `Runs 33 and 34: clean builds`_
34    puppi_tile  sign-off     +24.4      0         +7.8    --        0      2,900      `Runs 33 and 34: clean builds`_
34    puppi_top   sign-off     +15.7 (6)  0         +8.5    0         0      5,541      `Runs 33 and 34: clean builds`_
35    puppi_tile  release      +24.4      0         +7.8    --        0      2,900      `Run 35: release 1.0`_
35    puppi_top   release      +15.7 (6)  0         +8.5    0         0      5,541      `Run 35: release 1.0`_
36a   puppi_tile  clock tree   +1.7       0         +9.5    --        --     3,160      `Runs 36a to 36c: clock gates in the pair units`_
36b   puppi_tile  clock tree   +24.5      0         +10.0   --        --     2,976      `Runs 36a to 36c: clock gates in the pair units`_
36c   puppi_tile  sign-off     +38.1      0         +5.8    --        0      2,970      `Runs 36a to 36c: clock gates in the pair units`_
37a   puppi_top   global       +0.8       0         +6.9    0         --     5,405      `Runs 37a and 37b: clock trunk of the top`_
                  route
37b   puppi_top   global       +13.4      0         +5.5    0         --     5,387      `Runs 37a and 37b: clock trunk of the top`_
                  route
38a   puppi_top   global       +2.1       0         +12.0   0         --     5,370      `Runs 38a and 38b: clock trunk, second round`_
                  route
38b   puppi_top   global       +1.8       0         +1.8    18 (7)    --     5,393      `Runs 38a and 38b: clock trunk, second round`_
                  route
39    puppi_top   sign-off     +17.1 (6)  0         +7.8    0         0      5,403      `Run 39: the top on the gated tile with the trunk`_
39b   puppi_top   ECO route    +17.8 (6)  0         +9.3    0         0      5,404      `Run 39: the top on the gated tile with the trunk`_
39c   puppi_top   swap after   +17.8 (6)  0         +9.3    --        --     5,404      `Run 39: the top on the gated tile with the trunk`_
                  route
39d   puppi_top   finish       +17.8 (6)  0         +9.3    --        --     5,404      `Run 39: the top on the gated tile with the trunk`_
40a   puppi_top   global       +0.7       0         --      0         --     5,324      `Run 39: the top on the gated tile with the trunk`_
                  route
41    puppi_tile  sign-off     +38.1      0         +5.8    --        0      2,970      `Runs 41 and 42: clean builds of release 1.1`_
41    puppi_top   sign-off     -16.7 (6)  --        --      0         0      5,337      `Runs 41 and 42: clean builds of release 1.1`_
41b   puppi_top   finish       +2.9 (6)   0         +9.5    --        0      5,337      `Runs 41 and 42: clean builds of release 1.1`_
42    puppi_tile  sign-off     +38.1      0         +5.8    --        0      2,970      `Runs 41 and 42: clean builds of release 1.1`_
42    puppi_top   sign-off     +6.1 (6)   0         +9.1    0         0      5,364      `Runs 41 and 42: clean builds of release 1.1`_
43    puppi_tile  sign-off     +38.1      0         +5.8    --        0      2,970      `Runs 43 and 44: release 1.1`_
43    puppi_top   sign-off     +6.1 (6)   0         +9.1    0         0      5,364      `Runs 43 and 44: release 1.1`_
44    puppi_tile  release      +38.1      0         +5.8    --        0      2,970      `Runs 43 and 44: release 1.1`_
44    puppi_top   release      +6.1 (6)   0         +9.1    0         0      5,364      `Runs 43 and 44: release 1.1`_
45    puppi_top   placement    -696.3     --        --      --        --     --         `Runs 45 to 54: hard-neutral
      ECO                      (8)                                                      keep ECO trials`_
46    puppi_top   GDS          -286.3     -17,970   --      --        0      5,407      `Runs 45 to 54: hard-neutral
      ECO                                                                               keep ECO trials`_
47    puppi_top   GDS          -301.2     --        --      --        0      --         `Runs 45 to 54: hard-neutral
      ECO                                                                               keep ECO trials`_
48    puppi_top   GDS          -362.0     --        --      --        0      --         `Runs 45 to 54: hard-neutral
      ECO                                                                               keep ECO trials`_
49    puppi_top   global       -166.3     --        -57.0   --        --     --         `Runs 45 to 54: hard-neutral
      ECO         route                             (9)                                 keep ECO trials`_
50    puppi_top   global       -62.9      --        --      --        --     --         `Runs 45 to 54: hard-neutral
      ECO         route                                                                 keep ECO trials`_
51    puppi_top   sign-off     -129.0     -3,203    +8.4    --        0      --         `Runs 45 to 54: hard-neutral
      ECO         (part)                                                                keep ECO trials`_
52    puppi_top   GDS          -106.5     --        --      --        --     --         `Runs 45 to 54: hard-neutral
      ECO                                                                               keep ECO trials`_
53    puppi_top   sign-off     +14.0 (6)  0         +7.7    --        0      5,439      `Runs 45 to 54: hard-neutral
      ECO                                                                               keep ECO trials`_
54    puppi_top   sign-off     +32.0 (6)  0         +8.6    --        --     5,448      `Runs 45 to 54: hard-neutral
      ECO         (part)                                                                keep ECO trials`_
55    puppi_tile  sign-off     +38.1      0         +5.8    --        0      2,970      `Runs 55 to 57: release 1.2`_
55    puppi_top   sign-off     +6.1 (6)   0         +9.1    0         0      5,364      `Runs 55 to 57: release 1.2`_
55    puppi_top   sign-off     --         --        --      --        --     5,448      `Runs 55 to 57: release 1.2`_
      ECO         (stopped)
56    puppi_top   sign-off     +30.8 (6)  0         +8.5    --        0      5,449      `Runs 55 to 57: release 1.2`_
      ECO
57    puppi_tile  release      +38.1      0         +5.8    --        0      2,970      `Runs 55 to 57: release 1.2`_
57    puppi_top   release      +30.8 (6)  0         +8.5    --        0      5,449      `Runs 55 to 57: release 1.2`_
      ECO         (fail)
58    puppi_tile  sign-off     +38.1      0         +5.8    --        0      2,970      `Runs 58 to 61: release 1.2
                                                                                        from one build`_
58    puppi_top   sign-off     +6.1 (6)   0         +9.1    0         0      5,364      `Runs 58 to 61: release 1.2
                                                                                        from one build`_
58    puppi_top   sign-off     -9.9 (6)   -13.2     +7.2    --        0      5,448      `Runs 58 to 61: release 1.2
      ECO         (fail)                                                                from one build`_
59    puppi_top   bench        --         --        --      --        --     --         `Runs 58 to 61: release 1.2
      ECO         (edges)                                                               from one build`_
60    puppi_top   sign-off     --         --        --      --        --     5,448      `Runs 58 to 61: release 1.2
      ECO         (fail, 10)                                                            from one build`_
61    puppi_tile  sign-off     +38.1      0         +5.8    --        0      2,970      `Runs 58 to 61: release 1.2
                                                                                        from one build`_
61    puppi_top   sign-off     +6.1 (6)   0         +9.1    0         0      5,364      `Runs 58 to 61: release 1.2
                                                                                        from one build`_
61    puppi_top   sign-off     +22.0 (6)  0         +7.2    --        0      5,448      `Runs 58 to 61: release 1.2
      ECO                                                                               from one build`_
62    puppi_tile  sign-off     +38.1      0         +5.8    --        0      2,970      `Runs 62 and 63: release 1.2
                                                                                        from one clean build`_
62    puppi_top   sign-off     +6.1 (6)   0         +9.1    0         0      5,364      `Runs 62 and 63: release 1.2
                                                                                        from one clean build`_
62    puppi_top   sign-off     +22.0 (6)  0         +7.2    --        0      5,448      `Runs 62 and 63: release 1.2
      ECO                                                                               from one clean build`_
63    puppi_tile  release      +38.1      0         +5.8    --        0      2,970      `Runs 62 and 63: release 1.2
                                                                                        from one clean build`_
63    puppi_top   release      +22.0 (6)  0         +7.2    --        0      5,448      `Runs 62 and 63: release 1.2
      ECO                                                                               from one clean build`_
64    puppi_tile  sign-off     +38.1      0         +5.8    --        0      2,970      `Run 64: release 1.2 rebuilt
                                                                                        for the corrected hand-off
                                                                                        note`_
64    puppi_top   sign-off     +6.1 (6)   0         +9.1    0         0      5,364      `Run 64: release 1.2 rebuilt
                                                                                        for the corrected hand-off
                                                                                        note`_
64    puppi_top   GDS          +20.2      0         --      --        0      5,448      `Run 64: release 1.2 rebuilt
      ECO                                                                               for the corrected hand-off
                                                                                        note`_
====  ==========  ===========  =========  ========  ======  ========  =====  =========  ===========================

(1) Unplaced estimate with ideal wires and RVT cells only.

(3) Trial global route of the placed top.

(4) Before repair, in a trial global route of 10 congestion rounds.

(5) Flow view, with the input budgets tightened by the flow's port margins;
stopped after global route.

(6) Sign-off figures, the worst of all corners; run 29's hold miss is at SS.

(7) GCells over capacity on two signal nets after the whole route that
followed a failed incremental route.

(8) Estimated parasitics at SS, before repair, on the ECO's new paths.

(9) Hold at FF on the global route's estimates, on tile scan inputs that the
ECO does not change.

(10) Slack passed. Sign-off's routing check found corner-spacing and
min-area markers on M2 to M6, in a database written after extraction, and
the run was stopped before DRC.

Records
=======

.. include:: tile_size.rst
.. include:: tile_route.rst
.. include:: throughput.rst
.. include:: top_place.rst
.. include:: tile_signoff.rst
.. include:: top_clock.rst
.. include:: top_route.rst
.. include:: top_power.rst
.. include:: top_branch.rst
.. include:: top_eco.rst
.. include:: clean_build.rst
.. include:: handoff.rst
.. include:: release.rst
.. include:: power.rst
.. include:: tile_power.rst
.. include:: tile_views.rst
.. include:: flat_reference.rst
.. include:: top_trunk.rst
.. include:: top_run39.rst
.. include:: mutants.rst
.. include:: release_1_1.rst
.. include:: eco_keep.rst
