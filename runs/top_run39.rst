Run 39: the top on the gated tile with the trunk
------------------------------------------------

Run 39 built the top from synthesis to GDS on run 36c's gated tile, with
run 37b's clock trunk and the ECO's new slew rules (a faster flavour where
the driver has no larger size). The tile's views were still the nominal
ones of ``write_timing_model``, since the measured views had not landed
when the top started, and the top's clock aimed the tiles' pins at the old
insertion of 140 ps. It ran in a working build at 8 threads, not from a
clean clone, and its sign-off was run by the command at the top level.
Sign-off's levels check failed, because the tile's own run in that build
reads FAIL on its record alone (its figures are run 34's), and the record
check of the top failed on the changed figures. Every other check passed.

.. code-block:: text

   SIGNOFF FAIL puppi_top (not signed off): 28 passed; failed: levels, record
   setup_slack_ns=0.017149 hold_slack_ns=0.007761 clock_power_mw=5.0446 ir_drop_pct=1.92
   clock_arrival_clk_func_SS_ns=0.29475 clock_arrival_clk_func_FF_ns=0.19133 port_skew_ns=0.04776

Sign-off counted the tiles at their Liberty power only (77.0 mW), so the
engine's figure was taken again with the tile's run beside it (``--only
power``), which gave 120.71 mW. The table below compares run 34 with run
39, from sign-off and ``scripts/power_by_kind.py``.

=====================================  ==========  ==========  ==========
Figure                                 Target      Run 34      Run 39
=====================================  ==========  ==========  ==========
Engine power, sign-off (mW)            <= 162      170.24      120.71
Tile power, sign-off (mW)              <= 10.6     11.465      5.462
Top's own power (mW)                   <= 17.0     18.66       17.15
Top's clock network (mW)               <= 5.0      6.50        5.04
Mean clock arrival, SS (ps)            <= 350      455.2       294.8
Mean clock arrival, FF (ps)            --          268.2       191.3
Delay cells in the clock tree          <= 250      989         28
Top's own cells, routed                <= 31,500   33,115      31,460
Hold cells                             --          2,266       1,648
Worst setup, SS (ps)                   >= +5       +15.7       +17.1
Worst hold, FF (ps)                    >= +3       +8.5        +7.8
Worst slew (ps)                        <= 305      319.1       317.1
Static IR drop, top (%)                <= 2.0      1.77        1.92
Port-register skew (ps)                --          32.4        47.8
=====================================  ==========  ==========  ==========

The top's own power splits into registers 6.46 mW, clock gates 2.25 mW,
clock tree 2.79 mW (195 buffers, 28 delay cells and the ``pclk`` tree),
hold cells 0.19 mW and other logic 5.45 mW. The corner spread of the mean
arrival falls from 187 to 103.5 ps.

The worst slew, 317.1 ps at ``_38903_/Y`` (an INVx2 at SS), was under
288 ps in the ECO's plan, the target to which the ECO sizes drivers, and
rose when the ECO routed every signal net again. The tiles' ``test_mode``
net, which runs around four tiles, kept 381.6 ps in the plan on a
BUFx24_SL, its largest driver, and came below the limit after the reroute.
The ECO now sizes against 260 ps and splits a net that is still slow at its
driver's largest size, each half of its loads behind a BUFx8 at its centre.

Run 39b repeated run 39's finish stage on its routed database with the
ECO's target at 260 ps and the split. The plan sized 63 drivers and split
the ``test_mode`` net in two, and the finish left no router violation.
Sign-off's timing checks on it (``--only electrical,slack``) gave setup
+17.8 ps and hold +9.3 ps, and the worst slew was again ``_38903_/Y`` at
317.5 ps. That net stood under 260 ps in the plan, so it was not sized.
Both extractions give the net the same parasitics after the final route,
so the rise comes from the ECO's own route of every signal net after the
plan, which lengthened it. Meeting 305 ps needs a sizing pass after that
route, which was not made. The stream to GDS of run 39b was not made, as
the stage was started by hand without the layout tool's setting.

Run 39c tried that pass by hand on run 39b's final database. An OpenSTA
session with SS and FF loaded, sign-off's parasitics of run 39b and the
flow's SDC listed the drivers of every net with a pin over 290 ps, and gave
each the faster flavour of the same cell, with the same footprint and pins,
where hold through it stayed at 10 ps or more. Three drivers changed:
``_38903_`` INVx2 R to SL (342.8 to 258.0 ps at its farther tile pin in that session), ``_39203_``
INVx2 R to L (293.9 to 247.4 ps) and ``wire7052`` BUFx16f R to SL (295.8 to
293.4 ps, a net whose wire sets its edge). The masters were swapped on the
routed database, which keeps every wire, and sign-off's timing checks on
it (``--only electrical,slack``) gave:

.. code-block:: text

   slew/func/SS  0 pins over; worst apb_prdata[0]_reg/D 0.2858 ns (at most 0.32)
   slew/func/FF  0 pins over; worst u_completion_buffer.g_entry[25].u_joined_gate.u_icg_clone3/SE 0.2934 ns (at most 0.32)
   figures: period_ns=0.943 setup_slack_ns=0.017816 hold_slack_ns=0.009303

The worst slew is 293.4 ps, under the 305 ps target, and setup and hold
equal run 39b's. The GDS, DRC and LVS of run 39c were not run. The finish
stage now makes the same swap in a session of its own after the final
route (``flow/puppi_top/eco.tcl``), on the database that it writes ahead of
extraction, since extraction drops the router's patches. On run 39b's
database that session chose the same three swaps and a fourth, the
``scan_out[34]`` port's buffer, whose port reads 313.0 ps at SS with the
SDC's load.

Run 39d is that finish stage, run by hand on run 39's routed database in
33 minutes at 8 threads. Its ECO plan and edits equal run 39b's line for
line, so the plan's shared slew code changed nothing. The swap session
made the four swaps, the stream to GDS ran, and sign-off's timing checks
gave the figures of run 39c (worst slew 293.4 ps at FF, setup +17.8 ps,
hold +9.3 ps). Its DRC and LVS were not run.

Run 40a rebuilt run 39's tree and global route from its placement with
the gate copies' groups raised from 16 to 24 registers, since the copies
and the leaf buffers above them take about half of the clock network's
power. The figures below are the flow's, with OpenSTA's power at TT from
release 1.0's workload activity at global route (the same estimate gives
17.13 and 5.12 mW for run 39 at global route, against sign-off's 17.15
and 5.04 mW after routing).

======================================  ==========  ==========
Figure at global route                  Run 39      Run 40a
======================================  ==========  ==========
Gate cells (originals and copies)       719         601
Hold buffers, tree and global route     946         382
Top's own cells                         31,438      30,953
Top's own power, estimate (mW)          17.13       16.62
Clock network, estimate (mW)            5.12        4.65
Setup, flow's view (ps)                 +11.3       +0.7
Setup at SS without margins (ps)        --          +6.9
======================================  ==========  ==========

The worst setup path of run 40a is ``rgn_neu_last`` into
``rgn_neu_ready_reg``, whose clock arrives 50 ps ahead of the reference
register, so the input's hold repair put 143 ps of delay cell on it. The
groups of 24 are kept for the next build. The clock slew at the gates'
registers and the routed timing of run 40a were not measured.

.. image:: puppi_top_route_39.png

The floorplan measurements of ``make measure`` on run 39's build give
the tile's utilization as 55.73% (the specification's 54%, window 50 to
60%), SLVT shares of 14.47% in the tile and 9.81% at the top, and every
channel between tiles at 5.424 um.

Not run: the flat timing, the tile views' comparison, the scan shift and
the four-state simulation on this build, and a release sign-off. The
figures rest on a tile view without the tile's own derates, and the top
was built on it.
