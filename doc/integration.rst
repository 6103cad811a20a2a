==============================================================================
Kiwano-PUPPI integration notes
==============================================================================

.. sectnum::

Design
======

Kiwano-PUPPI is the pileup-per-particle weighting engine of one detector
sector, and the chip carries six of them. Each engine is one hard macro,
``puppi_top``, in ASAP7. It contains eight copies of the hardened tile
``puppi_tile``, ten SRAM macros and the top's own logic. The core clock
``clk`` runs at 943 ps and the APB clock ``pclk`` at 10 ns, asynchronous to
each other. Function, ports and registers are given in the specification
and the interface, and are not repeated here.

Every figure below names the run that produced it. Both levels come from
run 43, the clean build of release 1.1, which gave SIGNOFF PASS on both.
Release 1.2 adds the hard-neutral keep to the top as an ECO, and the
figures that it changes are given in section "Release 1.2".
The SRAM macros are the kit's abstract ``fakeram_256x64`` and
``fakeram7_256x32`` models, whose timing and power exist at the typical
corner only. Figures that rest on them are marked as estimates.

Outline and placement
=====================

Outline
-------

The origin is the lower-left corner of the die. In orientation R0 the
regionizer streams enter on the west edge and the weighted neutrals leave on
the east edge. The clocks, resets, APB and test pins sit on the south edge.
The north edge has no pins.

The outline of the routed top is given below.

==========  ==========================================  ======
Figure      Value                                       Run
==========  ==========================================  ======
Die         490.212 x 172.530 um                        43
Die area    84,576 um²                                  43
Core        (2.160, 2.160) to (488.052, 170.370) um     43
==========  ==========================================  ======

Orientation
-----------

The engine may be placed in R0, MX, MY or R180. These keep every layer in
its preferred direction, so the pins stay on M6 at the short edges and on
M5 at a long edge, and the M9 supply straps stay vertical. MY exchanges the
west and east edges, and MX moves the south pins to the north edge.
Rotations by 90 degrees are not allowed, because they would turn the pins
and the supply mesh across their layers' directions. Only R0 was checked by
DRC, so a mirrored engine is left to the chip's own DRC.

Every pin sits on a routing track of the engine's own grid, which is given
below as read from the routed database. When the engine is placed so that
these tracks fall on the chip's tracks of the same layers, every pin is on
track.

=======  ==========  ===========  ===================  ======
Layer    Direction   Pitch (um)   First track (um)     Run
=======  ==========  ===========  ===================  ======
M5       vertical    0.048        x = 0.012            43
M6       horizontal  0.064        y = 0.016            43
=======  ==========  ===========  ===================  ======

Pins
====

Edges
-----

All signal pins lie on the die boundary. The table below sums them up by
edge, in orientation R0. M6 pins are 0.256 um deep and 0.032 um wide, and
M5 pins 0.192 um deep and 0.024 um wide.

=======  =======  =====  =====================================  ======
Edge     Layer    Pins   Ports                                  Run
=======  =======  =====  =====================================  ======
West     M6       264    ``rgn_chg_*``, ``rgn_neu_*``           43
East     M6       132    ``jet_*``                              43
South    M5       159    clocks, resets, APB, test and scan     43
North    --       0      --                                     43
=======  =======  =====  =====================================  ======

The stream pins face the spine, which carries the feeders and the central
reduction between the two rows of tiles. On the west edge the charged
stream takes the southern half of the span and the neutral stream the
northern half. Each group holds the data, valid, first, last and ready
pins of its stream, with the spans below.

=========  ===============  ======  =====  ========================  ======
Stream     Ports            Edge    Pins   Span (um)                 Run
=========  ===============  ======  =====  ========================  ======
Charged    ``rgn_chg_*``    west    132    y = 60.480 to 87.840      43
Neutral    ``rgn_neu_*``    west    132    y = 87.936 to 115.296     43
Output     ``jet_*``        east    132    y = 60.544 to 115.232     43
=========  ===============  ======  =====  ========================  ======

South edge
----------

The south pins are placed in groups. The scan ports of each tile sit in the
channel beside its column, the clock and core reset in the middle channel,
the APB pins under tile 5, and the test pins and the top's own chains under
tile 6. Tiles 0 to 3 form the upper row and tiles 4 to 7 the lower row,
west to east. The groups are listed west to east below, and the place of
each pin is in the routed database.

======================  =====  ==========================  ===============================================  ======
Span x (um)             Pins   Place                       Ports                                            Run
======================  =====  ==========================  ===============================================  ======
46.896 to 50.952        8      west of tiles 0 and 4       ``scan_in[3:0]``, ``scan_in[19:16]``             43
157.152 to 161.880      16     channel, columns 0 and 1    ``scan_out[3:0]``, ``scan_out[19:16]``,          43
                                                           ``scan_in[7:4]``, ``scan_in[23:20]``
165.168 to 264.696      83     under tile 5                ``apb_*``, ``pclk``, ``presetn``                 43
267.504 to 272.280      18     middle channel              ``scan_out[7:4]``, ``scan_out[23:20]``,          43
                                                           ``clk``, ``rst_n``, ``scan_in[11:8]``,
                                                           ``scan_in[27:24]``
277.008 to 322.776      10     under tile 6                ``scan_in[35:32]``, ``scan_out[35:32]``,         43
                                                           ``test_mode``, ``test_se``
377.952 to 382.680      16     channel, columns 2 and 3    ``scan_out[11:8]``, ``scan_out[27:24]``,         43
                                                           ``scan_in[15:12]``, ``scan_in[31:28]``
488.256 to 489.960      8      east of tiles 3 and 7       ``scan_out[15:12]``, ``scan_out[31:28]``         43
======================  =====  ==========================  ===============================================  ======

Supplies
========

Supply pins
-----------

``VDD`` and ``VSS`` have pins on M9 only. Each net is a set of vertical
2 um straps over the full core height, with the other net's straps half-way
between. The M9 straps form a mesh with M8, and the chip reaches them
through bumps directly above the engine. The straps are given below.

=====  =======  ===========  ============  ======================  ======
Net    Straps   Width (um)   Pitch (um)    First strap centre      Run
=====  =======  ===========  ============  ======================  ======
VSS    68       2.0          7.143         x = 3.571 um            43
VDD    68       2.0          7.143         x = 7.142 um            43
=====  =======  ===========  ============  ======================  ======

Bumps
-----

The drop figures in "Power and IR drop" assume the bump pattern below, in
the engine's own coordinates in R0 (specification, "Power grid and IR
drop"). Each bump is a 16 um pad over M9 and lies over three M9 straps of
its own net. The analysis feeds each of those straps at five points under
the pad.

=====  ====================  ============  ============  ============
Net    First bump (um)       Pitch (um)    Bumps         Feed points
=====  ====================  ============  ============  ============
VSS    (25, 25)              50 x 50       10 x 3 = 30   450
VDD    (50, 50)              50 x 50       9 x 3 = 27    405
=====  ====================  ============  ============  ============

Bumps placed elsewhere over the engine need the drop analysis run again
with their positions. The pattern repeats every 50 um and the two rails are
offset by half of that, so a mirrored engine can be placed where the
mirrored pattern meets the chip's bump grid. The drop of a mirrored engine
was not analysed.

Layers over the engine
----------------------

The chip must not route over the engine on any layer. M1 to M7 carry the
engine's cells, signals and supply straps, and M8 and M9 carry its supply
mesh, whose M9 straps are the supply pins. Inside each tile, M1 to M6
belong to the tile. The table below gives the use of each layer, with the
signal wire length of the routed top.

=======  ======================================================  ==============  ======
Layer    Use                                                     Signals (um)    Run
=======  ======================================================  ==============  ======
M1       cell rails                                              0               43
M2       cell rails, signals                                     91,730          43
M3       signals                                                 140,510         43
M4       signals, SRAM pins                                      152,168         43
M5       signals, south pins, tile pins, straps in the spine     48,147          43
         and over the SRAMs
M6       signals, west and east pins, tile supply pins, straps   75,087          43
M7       signals over the tiles, straps onto the tiles' supply   1,690           43
         pins and the spine's M6 straps
M8       supply mesh, horizontal straps                          0               43
M9       supply mesh, vertical straps, supply pins               0               43
=======  ======================================================  ==============  ======

Clocks
======

Clock pins
----------

Both clocks enter on the south edge and are distributed by the engine's own
trees. The table below gives their pins and the clock arrival at every sink,
from ``make measure``. The sinks are the register clock pins, the clock
gates, and the clock pins of the tiles and SRAMs. The arrivals are late
arrivals of the rising edge.

=========  ==========  =======  =====  ======  ======  ======  ======  ======  ======  ======
Clock      Pin x (um)  Period   Sinks  SS min  SS      SS max  FF min  FF      FF max  Run
                                       (ps)    mean    (ps)    (ps)    mean    (ps)
                                               (ps)                            (ps)
=========  ==========  =======  =====  ======  ======  ======  ======  ======  ======  ======
``clk``    269.772     943 ps   8,334  187.1   333.8   365.9   121.3   219.6   244.0   43
``pclk``   263.532     10 ns    88     110.5   139.0   183.4   62.2    76.7    109.4   43
=========  ==========  =======  =====  ======  ======  ======  ======  ======  ======  ======

In mode ``shift`` ``clk`` runs at 10 ns. The tiles' clock pins are the
earliest ``clk`` sinks, because they are clocked ahead of the top's
registers by the tiles' own insertion delay.

Reference for the port budgets
------------------------------

The port budgets count from the mean clock arrival at the top's own
registers, taken midway between early and late arrival. The SDC sets each
budget against the register nearest that mean, and sign-off holds every
register on a port path within its limit of the mean. The figures of the
sign-off run are given below.

=========  =========  =========  =========  ===============  ============  ============  ======
Clock      Mean SS    Mean TT    Mean FF    Port registers   Worst offset  Limit (ps)    Run
           (ps)       (ps)       (ps)                        SS (ps)
=========  =========  =========  =========  ===============  ============  ============  ======
``clk``    309.8      242.4      205.0      355              45.0          47.15         43
``pclk``   131.6      93.1       72.7       78               40.6          500           43
=========  =========  =========  =========  ===============  ============  ============  ======

To meet the budgets, the chip's tree must reach the engine's clock pin
earlier than the neighbouring registers by the mean arrival of the corner
in question. The SDC finds its reference register with the
``at_mean_arrival`` procedure of the sign-off installation. A chip-level
timing run without that procedure must set the reference itself, for
example as a clock latency equal to the mean of the table.

Port budgets and timing
=======================

Mode func
---------

In mode ``func`` both test inputs are held at 0. The budgets of the
streams and of APB are the specification's, and the scan ports take the
budgets of their clock's other ports. Each delay counts from the reference
edge of "Reference for the port budgets", and every minimum input and
output delay is 0.

==============  ===================================================  ========  =============  ==============
Group           Ports                                                Clock     Input delay    Output delay
                                                                               max (ps)       max (ps)
==============  ===================================================  ========  =============  ==============
Regionizer      ``rgn_chg_data``, ``rgn_chg_valid``,                 ``clk``   424            --
                ``rgn_chg_first``, ``rgn_chg_last`` and the same
                of ``rgn_neu_``
Regionizer      ``rgn_chg_ready``, ``rgn_neu_ready``                 ``clk``   --             377
Jet stage       ``jet_ready``                                        ``clk``   424            --
Jet stage       ``jet_data``, ``jet_valid``, ``jet_first``,          ``clk``   --             377
                ``jet_last``
APB             ``apb_psel``, ``apb_penable``, ``apb_pwrite``,       ``pclk``  5,000          --
                ``apb_paddr``, ``apb_pwdata``
APB             ``apb_prdata``, ``apb_pready``, ``apb_pslverr``      ``pclk``  --             5,000
Scan            ``scan_in[34:0]``, ``scan_out[34:0]``                ``clk``   424            377
Scan            ``scan_in[35]``, ``scan_out[35]``                    ``pclk``  5,000          5,000
Test            ``test_se``, ``test_mode``                           --        held at 0      --
Resets          ``rst_n``, ``presetn``                               --        asynchronous   --
==============  ===================================================  ========  =============  ==============

``rst_n`` and ``presetn`` need no timing relation to either clock. Inside
the engine each is bounded to 943 ps from its pin, without a hold check, in
both modes. In mode ``func`` the bound ends at the first stage of the
synchronizers, and in mode ``shift`` at the reset trees, which the
synchronizers then pass through. Paths between ``clk`` and ``pclk`` are
bounded to 943 ps in the same way.

Mode shift
----------

In mode ``shift`` ``test_se`` and ``test_mode`` are held at 1, and ``clk``
and ``pclk`` both run at 10 ns (100 MHz). Every port takes half the shift
period each way, so that each keeps a budget and a hold check in this mode.
The tester holds the functional ports still while shifting. Every minimum
delay is 0.

==============  ===================================================  ========  =============  ==============
Group           Ports                                                Clock     Input delay    Output delay
                                                                               max (ps)       max (ps)
==============  ===================================================  ========  =============  ==============
Scan            ``scan_in[34:0]``, ``scan_out[34:0]``                ``clk``   5,000          5,000
Streams         ``rgn_*``, ``jet_*``                                 ``clk``   5,000          5,000
Scan            ``scan_in[35]``, ``scan_out[35]``                    ``pclk``  5,000          5,000
APB             ``apb_*``                                            ``pclk``  5,000          5,000
Test            ``test_se``, ``test_mode``                           --        held at 1      --
Resets          ``rst_n``, ``presetn``                               --        asynchronous   --
==============  ===================================================  ========  =============  ==============

Conditions
----------

Both modes share the conditions below, from the top's constraints.

=============================  ===========================================
Condition                      Value
=============================  ===========================================
Driver at every input          ``BUFx4_ASAP7_75t_R``
Load at every output           5 fF
Clock uncertainty              28 ps setup, 8 ps hold
On-chip variation              5% on cells and wires, 10% on the SRAMs'
                               arcs
=============================  ===========================================

Timing at sign-off
------------------

The worst slack at sign-off is given below, with the flat timing of the
whole hierarchy from ``make measure``. Sign-off times the tiles by their
Liberty views, and the flat run reads every level's netlist and parasitics.
Paths that touch an SRAM rest on its typical-only view and are estimates,
but none of the worst paths below touches one.

================================  ===========  ===========  ==========  ==========  ======
Analysis                          Setup SS     Hold SS      Setup FF    Hold FF     Run
                                  (ps)         (ps)         (ps)        (ps)
================================  ===========  ===========  ==========  ==========  ======
Sign-off, mode ``func``           +6.1         +24.2        +243.5      +9.1        43
Sign-off, mode ``shift``          +441.5       +24.2        +653.5      +9.1        43
Flat, mode ``func``               +6.1         +24.2        +243.5      +6.5        43
================================  ===========  ===========  ==========  ==========  ======

Resets and configuration
========================

Resets
------

Both resets are active low and asynchronous at their pins. The clocks must
run while a reset is low, because the minimum lengths below count their
edges (specification, "Resets").

===========  ========  ==========================================
Reset        Domain    Minimum low time
===========  ========  ==========================================
``rst_n``    ``clk``   4 ``pclk`` periods and 16 ``clk`` periods
``presetn``  ``pclk``  4 ``pclk`` periods
===========  ========  ==========================================

At power-up both resets are held low together, at least as long as
``rst_n`` needs. Each reset acts on its own domain only, so no order of
release is required, and either may be applied alone later. A core reset
in traffic loses the events that the engine holds, and the ports then
behave as the interface's "Resets at the ports" gives. The weight maps are
SRAM, keep their contents through both resets and have no reset value.

Configuration
-------------

After power-up the engine is configured over APB in the order below. The
registers and their reset values are given in the interface's "Registers".

=====  =========================================================================
Step   Action
=====  =========================================================================
1      Release both resets as above.
2      Read ``RSTAT`` until bit 0 is 0. A core-domain access before then ends
       in ``apb_pslverr``.
3      Write ``DR2_MIN``, ``DR2_MAX``, ``PT_BAND0`` to ``PT_BAND2``,
       ``ETA_BANDS`` and ``PT_KEEP`` where their reset values do not suit.
4      Write the tables ``MEDIAN[0]`` to ``MEDIAN[15]`` and ``RMS_INV[0]`` to
       ``RMS_INV[15]``.
5      Write the weight maps ``WMAP0[0]`` to ``WMAP0[255]`` and ``WMAP1[0]``
       to ``WMAP1[255]``.
6      Write ``CTRL.ENABLE`` to 1. The engine then accepts beats and aligns
       the two streams (``STATUS.ALIGNING``).
=====  =========================================================================

Steps 3 to 5 are allowed only while the engine is idle. To change the
configuration later, ``CTRL.ENABLE`` is written to 0 and ``STATUS.IDLE`` is
polled until it reads 1, and then steps 3 to 6 follow. After a core reset
alone the weight maps need not be written again.

Scan
====

Chains
------

Scan is full, and every chain holds flops of one clock only, so no chain
needs a lock-up latch. Tile t brings its chain j to port 4t + j. The chains
are given below, from the scan-shift simulation of the routed top.

================  ========  ===========  ===========================  ======
Ports             Clock     Chains       Flops per chain              Run
================  ========  ===========  ===========================  ======
0 to 31           ``clk``   32 (tiles)   680, and 681 for every       43
                                         chain 4t + 3
32 to 34          ``clk``   3 (top)      2,550                        43
35                ``pclk``  1 (top)      84                           43
All               --        36           29,502 flops in total        43
================  ========  ===========  ===========================  ======

The kit's scan flop has only an inverting output, so each flop inverts the
shifted data. A chain of odd length (the 681-flop chains) returns the
inverse of the pattern shifted in, and pattern generation must allow for
it. The longest chain sets the number of shift cycles per load.

Test pins
---------

The test pins are used as below.

===============  ===========================================================
Pin              Use
===============  ===========================================================
``test_se``      Scan enable of every scan flop, and test enable of every
                 clock gate, which it opens. Low in mode ``func``.
``test_mode``    Makes the reset synchronizers pass ``rst_n`` and
                 ``presetn`` straight through, so that the resets are
                 controllable from the pins. Low in mode ``func``. The tiles
                 leave it unread.
===============  ===========================================================

Shifting is timed in mode ``shift`` (see "Port budgets and timing"). The
scan-shift simulation of run 43 shifted a pattern through all 36 chains of
the top and the 4 of the tile, without cell delays, and passed.

Power and IR drop
=================

Power
-----

Power is that of the testbench's sustained workload at full rate, at the
typical corner (0.70 V, 25 C) and at the functional clock periods. Each tile
copy counts with the power of the tile's own sign-off run, which measures
``u_tile_0`` in the same workload. Each SRAM counts with the power of its
typical-only model, and 3 mW is added to it, the figure that the
specification gives for IR analysis. The SRAM rows and the total are
therefore estimates.

=================================  ==============  ====================  ======
Part                               Power (mW)      Note                  Run
=================================  ==============  ====================  ======
Top's own cells                    16.78           clock 4.72 mW         43
Tile, each copy                    5.46            clock 1.33 mW         43
Eight tiles                        43.69                                 43
Ten SRAMs, models                  29.87           estimate              43
Ten SRAMs, 3 mW added to each      30.00           estimate              43
Engine                             120.34          estimate              43
=================================  ==============  ====================  ======

The workload window is 2,353 ns long, in which the engine takes 283.2 nJ
(run 43, estimate). Activity comes from a simulation without cell delays,
so glitch power is left out.

Static IR drop
--------------

Of the 3% static drop allowed per rail, the tile may take 1.0% and the top
2.0%, because the tile's drop adds to the top's. The tile is analysed with
its M6 supply pins as ideal sources, and the top with the bumps of "Bumps"
as ideal sources and each tile drawing the power above.

=====  ======  ==============  ========  ========================================  ======
Level  Rail    Drop            Share     Worst place                               Run
=====  ======  ==============  ========  ========================================  ======
tile   VDD     0.28%, 1.94 mV  1.0%      clock buffer (74.4, 15.4 um)              43
tile   VSS     0.34%, 2.36 mV  1.0%      clock buffer (20.0, 7.6 um)               43
top    VDD     1.75%, 12.3 mV  2.0%      clock buffer of the SRAM of neutral       43
                                         lane 1, bank B (26.9, 86.1 um)
top    VSS     1.14%, 7.98 mV  2.0%      clock buffer of the SRAM of charged       43
                                         lane 0, bank B (26.9, 170.1 um)
=====  ======  ==============  ========  ========================================  ======

The top's figures rest on the estimated SRAM power, so they are estimates
too.

Hand-off views
==============

``make handoff`` writes the views below into ``build/handoff`` from the
signed-off databases, together with a note of the folder's contents. Each
Liberty view and each SPEF is written in a session of its own corner.

=============================  ==================================================
View                           Files in ``build/handoff``
=============================  ==================================================
Layout                         ``puppi_top/puppi_top.gds``, the tile's GDS
                               merged, the SRAMs as the kit's empty abstract
                               cells that the chip's stream must replace
Abstract                       ``puppi_top/puppi_top.lef``: outline, pins with
                               their layers, obstructions on M1 to M7, the M8
                               and M9 straps as supply pins
Timing model                   ``puppi_top/puppi_top_{slow,typical,fast}.lib``
                               for max analysis and
                               ``puppi_top_{slow,typical,fast}_early.lib`` for
                               min analysis
Netlists                       ``puppi_top/puppi_top.v``, ``puppi_tile/puppi_tile.v``
Parasitics                     ``puppi_top_{slow,typical,fast}.spef``,
                               ``puppi_tile_{slow,typical,fast}.spef``
Constraints                    the SDC of each level in modes ``func`` and
                               ``shift``
Tile views                     ``puppi_tile/puppi_tile.lef`` and its Liberty at
                               SS, TT and FF, as the top reads them
Timing reports                 ``timing/``: worst setup and hold paths per path
                               group at SS and FF in both modes, for each level
                               and flat across the hierarchy
=============================  ==================================================

The tile's Liberty views are written in a session of each corner. Their
checks carry the tile's derates, and each output has an early and a late
clock-to-output arc. ``make measure`` times every register slack through
the tile pins (3,344 at each corner) once with the views and once flat,
with a tolerance of 5 ps. On run 34's databases the views came within
1.8 ps of the flat run at SS and 2.2 ps at FF (run record "Run 34: the
tile's views at the tile pins"), and on release 1.1's run 43 within 2.3 ps
and 1.2 ps (run record "Runs 43 and 44: release 1.1").

The kit has one set of extraction rules, so the three SPEF files of a level
hold the same values. The abstract's pins are checked against the routed
database by ``make handoff`` and match.

The timing model of a corner is a pair of Liberty files. The first is read
for max analysis and the second for min analysis (``read_liberty -max`` and
``-min`` in OpenSTA). Both hold the same setup and hold checks, and their
clock-to-output arcs are the latest and the earliest path of each output.
Every clocked arc was measured on the flat design, tiles included, with the
engine's own derates, and the chip must therefore set the derates of the
engine's instances to 1.0. The arcs count from the engine's clock pin, and
the port budgets from the reference register of the flat run, whose clock
arrival the hand-off's ``README.txt`` gives. At the constraints' driver and
load of "Conditions", the model gives the flat run's port slacks. A check in
a one-instance wrapper with the port budgets compared 990 setup and 990 hold
slacks (each port rising and falling) with the flat run at SS and at FF and
found them within 0.1 ps of each other, against a tolerance of 5 ps. With a
different driver, the port's own wire inside the engine is seen as one
lumped load on the pin, so a long port net (``apb_paddr[10]`` holds
35.5 fF) may then differ by several ps. The resets' arcs stay as
``write_timing_model`` gives them, because a ``set_max_delay`` bounds their
paths rather than a clock.

Release 1.2
===========

Release 1.2 keeps every neutral whose pT reaches the threshold
``PT_KEEP`` (specification, "Hard-neutral keep"). It is built as an ECO on
release 1.1's routed top, and the tile is unchanged.

Programming the keep
--------------------

``PT_KEEP`` (offset 0x038) holds the threshold in bits 13:0, in the pT
format of 0.25 GeV per count. It is written in step 3 of "Configuration",
only while the engine is idle. A write while the engine is enabled or not
idle ends in ``apb_pslverr`` and has no effect. The value 0 disables the
keep, and it is the reset value, so software written for release 1.1 runs
unchanged. A core reset clears ``PT_KEEP`` to 0, so unlike the weight maps
it must be written again after a core reset alone.

Output to the jet stage
-----------------------

A kept neutral reaches the jet stage with bit 34 set, weight 255 in bits
45:38 and its pT unweighted in bits 13:0. Its α, η, φ, particle id and
event number are given as for any other neutral. Every other word is as in
release 1.1, with bit 34 clear. A jet stage built for release 1.1, which
treats bit 34 as reserved, sees it set in a valid beat only when
``PT_KEEP`` is not zero.
The cycle timing of the output stream is unchanged.

Physical figures
----------------

The sustained workload that gives the power figures leaves ``PT_KEEP`` at
0, so no neutral is kept in it.

Release 1.2 keeps release 1.1's ports, pins, pin order, outline, placement
and clock tree, which sign-off's frozen check compares with release 1.1's
database, so the outline, pin, supply and budget figures of this document
stand for both releases. The figures that changed are given below from run
62, the clean build of release 1.2, and from the hand-off made from its
databases in run 63.

==================================  ==================  ==================
Figure                              Release 1.1 (43)    Release 1.2 (62)
==================================  ==================  ==================
Worst setup, SS (sign-off)          +6.1 ps             +22.0 ps
Worst hold, FF (sign-off)           +9.1 ps             +7.2 ps
Flat run, setup SS and FF           +6.1, +243.5 ps     +22.0, +245.3 ps
Flat run, hold SS and FF            +24.2, +6.5 ps      +23.7, +6.5 ps
Worst slew, SS                      270.4 ps            270.4 ps
Power, sustained workload (TT)      120.34 mW           120.43 mW
Static IR drop, VDD and VSS         1.75%, 1.14%        1.75%, 1.14%
Top's own placed cells              31,248              31,792
Scan chains 32 and 34               2,550 and 2,550     2,564 and 2,614
Cells added by the ECO              --                  546 (at most 600)
Model against the flat run          0.1 ps              0.1 ps (run 63)
==================================  ==================  ==================

Release 1.2's hand-off is written by ``make handoff
HANDOFF_TOP=puppi_top_eco``, and its files keep release 1.1's names
(``puppi_top.gds``, ``puppi_top.lef``, ``puppi_top_slow.lib`` and the
others), since the module is still ``puppi_top``.

Known limits
============

The limits below stand at run 43 of both levels. Each is a target that
was missed, a check that was not run or ran only in part, or a figure that
rests on a model.

======================================  ===================================================
Limit                                   Consequence for integration
======================================  ===================================================
Top's own cells over the plan           Run 43 holds 31,248 placed cells of the top's
                                        own, against about 16,000 planned and a ceiling
                                        of 32,000. Sign-off's size check counts 25,638
                                        logic cells, buffers and ties aside, and passes.
                                        The completion buffer's flops and the buffers
                                        of the clock tree and of hold repair make up
                                        most of the excess.
SRAM models typical-only                Timing of SRAM paths, power and IR drop are
                                        estimates. The SRAM arcs carry 10% derate
                                        instead of 5%.
SRAMs without layout                    The GDS holds empty cells for the ten SRAMs, and
                                        DRC and LVS took them as their LEF pins.
Top model at one drive and load         The model's arcs are scalar checks and load
                                        tables measured at the constraints' driver and
                                        load. Another driver sees the port's own wire
                                        as a lumped load. The resets' arcs are nominal.
DRC on part of the die                  The deck ran on 180 of the top's 900 windows
                                        and on 36 of the tile's 66. Markers of rules
                                        that stock blocks also break are not judged.
No LVS deck in the kit                  Connectivity was traced from the GDS's metal
                                        and vias to the cells' pins. No device was
                                        extracted, and the tiles were traced to their
                                        pins only.
No antenna check                        The kit has no antenna rules.
One RC set for all corners              The parasitics are the same at SS, TT and FF.
Mirrored placement not checked          DRC ran on R0 only.
Shift-mode timing in own sessions       The project's own OpenSTA sessions in mode
                                        ``shift`` leave the registers behind the
                                        integrated clock gates untimed, because
                                        OpenSTA passes no rising edge through a gate
                                        whose enable is held at 1 (run record "Run 34:
                                        port budget reference of the flat run").
                                        Sign-off times these registers. The hand-off's
                                        shift-mode timing tables rest on the project's
                                        own sessions and leave them out.
Test-mode capture not timed             No mode times ``test_mode`` = 1 with
                                        ``test_se`` = 0. No test patterns were
                                        generated, and fault coverage was not measured.
Equivalence in mode func only           The netlist comparison holds ``test_se`` and
                                        ``test_mode`` at 0 and leaves ``scan_out`` out.
Tile power from one copy                Every tile is counted at the power of
                                        ``u_tile_0``. The other copies were not
                                        measured.
Static IR drop only                     Dynamic drop and current density were not
                                        analysed.
======================================  ===================================================
