Runs 28 and 29: SRAM power straps, branch buffers and port margins
-------------------------------------------------------------------

Runs 28 and 29 rebuilt the top from synthesis after the RTL change of
commit ``2762195`` (slot 1's constant lowest bit is no register), with the
tile of run 10. Run 28 was stopped after global route because of its clock
tree; run 29 took the same synthesis, floorplan and placement through a new
tree to GDS, and ``signoff run signoff/puppi_top.toml --record`` ran on it,
every check, modes ``func`` and ``shift``, corners SS, TT and FF.

Changes from run 27, each with the figure that called for it:

- Power grid. Run 27 dropped 4.24% on VDD at the buffer SRAMs, 25 to 50 um
  from the nearest VDD bumps. The M8 and M9 mesh now has each net's 2 um
  straps every 50/7 um (a 2 um strap needs 1 um to the next, M8.S.8), the
  SRAM macro grid has M5 straps of its own (0.312 um, each net every
  2.16 um) over the macros' M4 pins and M7 straps (each net every 5.4 um),
  and each bump is fed on every M9 strap of its net under its 16 um pad.
  The settings were chosen from OpenROAD drop analyses of run 27's placed
  database with its instance power, a scratch exploration outside the
  flow; the figures below are sign-off's.
- RTL comparison. The tiles' ``chg_slot1[0]`` inputs differed in run 27,
  since synthesis removed the seven registers that held the constant bit.
  The RTL now drives that bit as a constant (specification, "RTL freeze").
- Ports. Run 27 missed hold on APB and scan inputs by up to 9.9 ps and
  setup on ``rgn_neu_first`` by 4.8 ps. The flow's sessions tighten the
  input budgets by 10 ps (setup) and 15 ps (hold); sign-off reads the SDC
  without them. Each scan input of the top's own chains gets a buffer.
- Slew. Run 27 left 15 pins over 320 ps at SS after a repair with 15% to
  spare; the margin is now 30%.
- Clock tree. Run 28's upper branch nets of the register tree fanned out to
  up to 40 leaf drivers over 341 um, with 335 ps of slew at their inputs, so
  the delay cells that balance the leaves ran twice as slow as their
  figures. Its leaf drivers ended at 463 to 598 ps against a target of
  541.5 ps, and hold repair after the tree added 2,215 buffers. Run 29
  halves every branch net of more than four loads that spans more than
  80 um, each half behind a BUFx12 at its centre (52 buffers), and splits
  the APB tree's buffers' loads as the leaf buffers' are. From the same
  placement its leaf drivers ended at 475 to 563 ps and hold repair after
  the tree added 1,225 buffers.

=============  ======================================  ======================================
Figure         Run 27                                  Run 29
=============  ======================================  ======================================
ir             VDD **4.24%**, VSS 1.94%                VDD 1.77% (12.4 mV, charged lane 1
                                                       bank A SRAM), VSS 1.30%
electrical     15 pins over 320 ps at SS; two scan     none over (worst 309.9 ps at SS);
               inputs without a buffer                 every port buffered
clocks         102.3 ps clock slew at TT (APB)         50.4 ps at TT; port skew 36.8 ps
                                                       (limit 47.2)
slack, setup   -4.8 ps at SS (1 endpoint)              **-14.1 ps** at SS (2 endpoints,
                                                       ``rgn_neu_data[109]``)
slack, hold    -9.9 ps at FF (3 endpoints)             **-7.0 ps** at SS (4), -1.9 ps at TT,
                                                       -1.0 ps at FF (3), inside the top
rtl            8 tile inputs differ                    **151 registers and 5 outputs differ**
drc, lvs,      pass                                    pass (258 rules, 0 markers; 0 router
routing                                                markers)
Cells (flow)   32,973                                  33,702
Power          169.97 mW                               170.23 mW
=============  ======================================  ======================================

Detailed routing took 40 minutes at 8 threads and ended with no marker.

The setup misses are two regionizer input paths whose port registers
were clocked later in the tree's estimate than after routing. At SS the
clock gates of the neutral port registers stood -4 to +11 ps from the
registers' mean arrival in the tree stage's estimate (538.6 ps), and 41 to
12 ps ahead of it with the routed parasitics (500.9 ps). The flow put
three HB4 delay cells on ``rgn_neu_data[109]`` for hold; the routed design
reads the regionizer inputs' hold at 54 ps or more to spare at FF, and
that input's setup misses by 14.1 ps at SS. The hold misses are internal
(``u_completion_buffer.arrive_fields[42]_reg`` to
``g_entry[30].fields[42]_reg``), where routing took up to 19 ps of the
12 ps margin of global route.

The RTL comparison passed on run 28's floorplan netlist (7 of 7 items,
2 points on random cycles) and failed on the routed netlist of run 29,
whose synthesis is the same: the differing registers lie behind the
neutral input stream's region counter (``u_input_writer.g_stream[1]``),
whose flops took the names ``region_base[3]`` and ``region_q[1]`` in the
netlist, and ``equiv`` (routed netlist against the synthesis netlist) and
``gatesim`` (24 of 24) pass. The cause was not found in this run.

In run 29's report ir, clocks and electrical failed only because their
pending rows were still listed, and levels because the tile's report
predated the RTL change. With the rows removed and the tile's sign-off run
again, ``signoff run signoff/puppi_top.toml --only
ir,clocks,electrical,levels`` on the same database passes all four.

Own checks on run 29 (``make measure``; ``scripts/four_state.sh netlist``
and ``scripts/scan_shift.py puppi_top`` run directly on the same files):
SLVT 7.79% at the top, channels 5.424 um, clock arrival at every one of
8,498 sinks, from 318 to 546 ps at SS; flat timing across the hierarchy
misses setup by 18.6 ps and hold by 7.0 ps at SS, and hold by 1.0 ps at FF,
on the paths that sign-off lists; the four-state netlist run passes.

The flow scripts that the tile shares (``pdn.tcl``, ``cts.tcl``,
``common.tcl``) changed, behind settings that the tile does not make. The
tile was rebuilt from synthesis to its views in a separate build with
these scripts: its netlist, DEF, databases, LEF and Liberty views are
identical to run 10's, its SPEF differs only in the date line, and its GDS
is the same layout by KLayout's comparison. ``signoff run
signoff/puppi_tile.toml`` passed again (27 checks), since the top's RTL
change made the level check read the tile's report as out of date.

The comment in the top's SDC on the flow's port margins was corrected
after run 29: a fast-corner session at global route had read -2.6 ps on
``apb_pwdata[22]``, but that session lacked the routes of the cells that
repair had added (EST-0026), so the figure does not show what the comment
said. No command of the SDC changed.

Run 30 tried two further margins on run 29's flow in a separate build: the
flow's setup margin on the input ports at 40 ps (from 10), so that hold
repair leaves the regionizer inputs more setup, and global route's hold
margin at 20 ps (from 12). Its placement moved with the tighter input
budgets. After the tree (flow view) its leaf drivers stood at 533 to 571 ps,
hold repair added 25 buffers, and setup read -0.3 ps and hold +1.1 ps.
Global route's hold repair then faced 4,005 endpoints below the 20 ps
margin (worst -15.7 ps) and had not finished its first pass after 32
minutes, so the run was stopped there. Its settings are not committed; a
margin between 12 and 20 ps, or a repair after detailed routing, is the
next step for the hold misses.
