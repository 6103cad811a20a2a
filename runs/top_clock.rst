Top clock tree
--------------

Runs 11 to 15 took the placed top (28,932 cells, dddd159 RTL with
half-row broadcast registers) through the clock-tree stage. The tile's
approach, in which each clock gate is a leaf hung on the register tree and
drives its registers directly, did not carry over. Each attempt and what
it showed are listed below, from the stage's own logs and
``reports/4_cts_skew_tree.txt`` (``report_clock_skew`` right after the
tree, before repair).

=====  ============================================  ==========================================
Run    Tree                                          Result
=====  ============================================  ==========================================
11     Gates as leaves, as in the tile               Hold -721 ps, setup -199 ps after repair:
                                                     the top's gates drive up to 456 registers
                                                     (``u_central_reduction.u_return_gate``),
                                                     so a gate's own net spans the spine
12     Trees built below the gates                   Setup -10 ps; hold -352 ps on 6,631
                                                     endpoints, repair stopped at the buffer
                                                     limit (RSZ-0060); gated and free branches
                                                     differ by up to 400 ps
13     As 12, with ``-balance_levels``               Setup skew 572 ps (795 ps source latency at
                                                     a spine register): worse
14     Gates cloned to at most 16 registers (321     Skew 301 ps: the builder takes the gate
       copies) and made the tree's sinks             copies for macros and put them on the
                                                     tiles' macro tree, 150 ps ahead of the
                                                     registers because of the tiles' insertion
15     As 14, tiles off the net and hung later at    Setup +6.8 ps; skew 295 ps; hold -195 ps on
       the registers' mean less 140 ps               8,384 endpoints before repair, -172 ps on
                                                     2,691 after 6,715 hold buffers, 2,267 of
                                                     them scan-in pins
=====  ============================================  ==========================================

In run 15 the tile pins came within 3 to 18 ps of their target::

   cts: register clock mean 479.9 ps, block pins aimed at 339.9 ps
   cts: u_tile_0 on Y, 5.4 ps off
   cts: u_tile_7 on Y, 18.1 ps off

The tree builder classes the gate copies as macros and builds them a tree
of their own (520 sinks, depth 5) beside the free registers' tree (329
sinks, depth 4), and balanced the two with no delay buffer. Most hold
misses left were scan-in pins, because the chains were stitched by
location and crossed from one gate's group to another's at almost every
step.

Run 16 made two changes. After the tree is built, the flow compares the
mean arrival of gated and free registers and delays the earlier group
ahead of its own drivers::

   cts: mean arrival 444.4 ps at 7367 gated and 388.5 ps at 388 free registers
   cts: 3 delay stages ahead of 21 drivers

and the top's chains now follow the clock groups (202 groups in 2,551 flops
on each of the three clk chains, 84 flops on the pclk chain). Hold repair
then closed at the clock-tree stage with 6,683 buffers::

   [INFO RSZ-0046] Found 2562 endpoints with hold violations.
       final |       0 |    6683 |  ... |  10.003 |   0.000 | ...entry_join[673]_reg/SI

=====================  ============  ============  ============
Figure (clock tree)    Run 15        Run 16
=====================  ============  ============  ============
Setup WNS, SS          +6.8 ps       -11.6 ps
Hold WNS after repair  -171.8 ps     +10.0 ps
Hold endpoints before  8,384         2,562
Hold buffers           6,715         6,683
Top's cells            39,751        39,756
=====================  ============  ============  ============

The hold buffers take the top's own cells from 28,932 placed to 39,756,
over the ceiling of 32,000. A tree in which every register sits one gate
below one balanced tree would need far fewer; it was not built.

Checks on the clock-tree database of run 16
-------------------------------------------

The project's own checks were run on ``4_cts.odb`` of run 16, since the
top had no routed database yet.

=========================  =================================================
Check                      Result
=========================  =================================================
Channels between tiles     PASS, six channels of 5.424 um (spine 56.97 um)
SLVT share                 PASS, 3,230 of 39,756 cells, 8.12%
Scan shift                 FAIL: Icarus rejects the written netlist, in
                           which each delay stage of the clock tree and its
                           output net had the same name (63 names)
=========================  =================================================

The scan-shift failure is a fault of the clock-tree script, not of the
chains: the delay stages' nets now take their own names, so the next build
of the top from that stage writes a legal netlist. Run 16's global route
and everything after it still carry the old names. Its global route ended
with 324 overflows; its setup repair started from -497 ps at the jet_data
registers on the east edge, behind the congestion over the weight-map
macros. Detailed routing, GDS and the top's sign-off run were not reached
in this session.

Balanced top tree and weight maps at the east edge
--------------------------------------------------

Runs 17 to 24 rebuilt the top's tree from the placed database. Run 17 read
the clock arrivals of run 16's tree by register and found their cause: the
tree builder had put branch and leaf buffers over the tiles, and the
legalizer had moved them to the die's south and east edges, so a leaf net
ran across a tile row to its registers. At global route one such net gave
533 ps of slew::

   clknet_leaf_10_clk_regs   driver clkbuf_leaf_10_clk_regs at y = 2.16 um,
                             17 registers at y = 62 to 87 um
   u_completion_buffer.complete_count[3]_reg/CLK   slew 533.7 ps, wire 158.6 ps

The tree is now built with ``-obstruction_aware``, and each tree buffer
moves to the middle of its loads. Delay cells (HB1xp67 to HB4xp67) then
bring every leaf driver's mean arrival to the latest one's, placed as near
the root as the branches allow, and each tile and SRAM hangs on a branch
net through a BUFx12 at the branch, delay cells and a BUFx12 at its pin.
Hold repair may use the same delay cells, with the resizer's buffer pruning
off, which otherwise leaves only the BUFx2.

Run 18 also moved the weight maps to the core's east edge, with the
completion buffer between the standardizer and the maps. The table gives
each run's change and result at the clock-tree stage.

=====  ============================================  ==========================================
Run    Change                                        Result
=====  ============================================  ==========================================
17     Delay cells at every leaf driver; tiles       37,479 cells; hold repair stopped at the
       hung afterwards                               buffer limit (RSZ-0060) after 6,947 BUFx2,
                                                     because tiles hung on delay-cell outputs
18     Maps at the east edge; tree buffers           34,680 cells: 1,510 delay cells, 3,885
       obstruction-aware and recentred; macros       BUFx2 hold buffers
       hung first
19     Delay cells as near the root as possible;     30,995 cells: 579 delay cells, 1,131
       hold repair with delay cells                  HB4xp67 hold buffers
20     Target at the 99th percentile of the leaf     Tiles found no branch early enough within
       drivers                                       reach: -85.3 ps; reverted
21     Macro wire driven from a BUFx4 at the         31,022 cells, +5.5 ps; global route 0
       branch                                        overflow (below)
22     Macros aimed 40 ps early                      The charged lane 0 SRAMs still 30 ps late
23     BUFx12 at the branch, 100 um reach, macros    30,736 cells, +3.7 ps; leaf driver means
       aimed 60 ps early                             503 to 562 ps
24     Branch chains at 70% of the shortfall, four   31,346 cells, +2.8 ps; leaf driver means
       rounds                                        515 to 552 ps
=====  ============================================  ==========================================

In run 24 the leaf drivers' mean arrivals narrowed from 356 to 526 ps
before the delay cells to 515 to 552 ps after them, with 1,018 delay
cells::

   cts: clk leaf drivers 537, mean arrival 355.7 to 525.5 ps, target 525.5 ps
   cts: clk leaf drivers after 1018 delay cells, mean arrival 514.9 to 552.2 ps

Hold repair before routing found 854 endpoints (-63.5 ps at a scan input)
and closed them with 1,035 HB4xp67, against 2,562 endpoints and 10,319
hold buffers in run 16. The count of 6,683 that run 16's log gave is the
resizer's own figure; the database held 10,319 cells named ``hold``.

With the maps at the east edge, global routing of run 21 had no overflow
after 11 congestion rounds in 68 s, against 324 overflows after 50 rounds
in 30 minutes in run 16, and setup repair took the worst path from -19.3 ps
to +6.9 ps. The incremental route after repair stopped on congestion
(GRT-0116), so where it stops the stage now routes the whole design again.
The tile's incremental route still passes, and its databases from the
clock tree and global route came out unchanged, byte for byte.
