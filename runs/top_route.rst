Routed top and its first sign-off runs
--------------------------------------

Run 25 took the top of run 24 (commit ``d0b3b7f``) through detailed
routing, fill and the GDS, and ran ``signoff run signoff/puppi_top.toml``
on it, every check, modes ``func`` and ``shift``, corners SS, TT and FF.

Detailed routing took 49 minutes at 8 threads and stopped at six markers
that no later iteration removed::

   [INFO DRT-0199]   Number of violations = 11589.    (iteration 0)
   [INFO DRT-0199]   Number of violations = 1913.     (iteration 1)
   [INFO DRT-0199]   Number of violations = 44.       (iteration 3)
   [INFO DRT-0199]   Number of violations = 6.        (iterations 5 to 63)
   Viol/Layer          M4
   Metal Spacing        6

All six lie where two buffer macros of one column abut: the M4 pin
``rd_out[0]`` at the lower corner of the upper macro against the macro
below, at y = 44.26, 86.26 and 128.26 um in both columns. The top's route
stage passes its markers on, so the stage wrote its database and sign-off's
routing check lists them.

The first sign-off run found the lower row of tiles drawn a tile's height
too low in the GDS (``lvs`` and ``drc``: "u_tile_4 (puppi_tile) is not at
its place in the GDS"). The stream's DEF reader looks for LEF files from
the DEF's folder, missed the tile's LEF, which the flow named by a relative
path, and placed the mirrored tiles as empty cells without their height.
The top's ``eco.tcl`` now names the tile's views by absolute path. The
second run (25b) read the corrected GDS, with the top's unread reserved
inputs, its two constant output bits and its clock crossings listed in
``signoff/puppi_top.toml``.

=============  ==========================================  ==========================================
Check          Run 25                                      Run 25b
=============  ==========================================  ==========================================
structure      FAIL: 52 unread inputs, 2 constant outputs  PASS
               not listed
crossings      FAIL: 81 crossings without an entry         PASS
lvs            FAIL: lower tiles misplaced in the GDS      PASS
drc            FAIL: front-end rules where the misplaced   PASS on 180 of 900 windows, none beyond
               tiles overlapped the south strip            the rules that stock blocks break
slack          OPEN: setup +34.4 ps; hold -20.7 ps at SS,  the same database
               -17.8 ps at FF (13 endpoints)
electrical     FAIL: 68 pins over the 320 ps slew limit    the same database
               at SS, most of them ``SE`` of gate copies
clocks         FAIL: port skew 52.7 ps at rgn_neu_ready    the same database
               (limit 47.15); clock slew at TT 181.5 ps
               at 107 of 7,737 registers (limit 60)
ir             FAIL: VDD 13.55% at the charged lane 1      the same database
               bank A SRAM, VSS 6.61% in the spine
routing        FAIL: the six M4 markers above              the same database
rtl            FAIL: 174 registers and 8 tile inputs       the same database
               differ from the RTL
=============  ==========================================  ==========================================

Run 25b ended ``SIGNOFF FAIL puppi_top (not signed off): 23 passed;
failed: rtl, routing, ir, clocks, electrical; open: slack``. Every other
check passed in both runs: placement, size, grid, design, bench (16 runs),
coverage, mutants, gatesim (24 runs on the synthesized and final
netlists), equiv, parasitics, corners, macros, constrained, exceptions,
sdc, power (168.76 mW), levels and goals (region_cycles 24, latency 28).
Run 25b was made with ``--record``, which wrote the top's rows of
``runs/signoff.csv``.

The project's own checks on the same database (``make measure``, top scan
shift) gave:

=========================  ==================================================
Check                      Result
=========================  ==================================================
Channels between tiles     PASS, six channels of 5.424 um
SLVT share                 PASS, 3,223 of 31,477 cells, 10.24%
Clock arrival, SS          registers 428 to 533 ps, tiles' pins 329 to 358
                           ps, buffer SRAMs 367 to 415 ps, weight maps 431
                           ps (every sink clocked)
Flat timing, SS            FAIL: setup +28.7 ps, hold -20.7 ps; into and out
                           of the tiles, hold +36.6 and +18.7 ps
Flat timing, FF            FAIL: setup +206.6 ps, hold -17.8 ps; into and
                           out of the tiles, hold +3.3 and +0.9 ps
Scan shift                 PASS, 36 chains (32 tile chains of 680 and 681
                           flops, three of 2,551 and one of 84)
=========================  ==================================================

The clock slew misses sit on a few leaf nets. The tree builder's leaf
buffers of the free registers took groups up to 110 um wide
(``clkbuf_leaf_9_clk_regs``, 21 registers, 188 ps at SS), and the gate
copies, grouped along x only, took registers up and down the buffer
block's channel (``u_event_buffer.u_neu_read_gate.u_icg_clone3``, 193 ps
at SS). The hold misses come from arrival differences between the global
route's estimate and the extracted wires: the leaf drivers' means spread
over 100 ps in the extracted run against 37 ps in the tree stage's
estimate.

The rtl check matched 7,780 registers and left 27 of the RTL and 62 of the
netlist without a partner, among them ``sum0``, ``sum1``, the two ready
registers and part of ``u_central_reduction.tree0``. The registers that
differ (``return_sum0[1]``, ``return_sum1[1]`` and the tiles'
``chg_slot1[0]``) are fed by them. Whether synthesis renamed or merged the
unpaired registers was not found, and the bench passes on both netlists.

An ECO on the routed database was tried in the top's ``eco.tcl``: 9 slew
buffers and 64 HB4xp67 at the hold endpoints within 5 ps at SS and FF,
with the touched nets' wires removed and an incremental global route. Its
detailed route started over from the guides and reached 914,000 markers
at 60% of the first iteration, so it was stopped and left out of the flow.

Run 26: leaf spans, SRAM spacing and repair margins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 26 rebuilt the top from synthesis with four changes drawn from run 25b:
gate copies and the tree builder's leaf buffers are halved across their
longer side until each leaf net spans at most 40 um of half-perimeter
(528 gate copies, 98 leaf buffer twins); stacked buffer macros stand one
M4 pitch apart; repair_design keeps 15% slew margin; global route repairs
hold with 12 ps to spare. A hold margin of 20 ps gave 3,984 endpoints at
global route, whose repair had not finished one iteration after 27
minutes, so it was stopped. Detailed routing took 28 minutes and ended
with no marker. The full sign-off run (``--record``) ended::

   SIGNOFF FAIL puppi_top (not signed off): 23 passed; failed: routing;
   open: rtl, ir, slack, clocks, electrical

``routing`` failed only on the stale pending row for the six markers,
which is gone now.

=============  ==========================================  ==========================================
Check          Run 25b                                     Run 26
=============  ==========================================  ==========================================
routing        6 M4 markers at abutted buffer macros       none
slack          setup +34.4 ps; hold -20.7 ps SS, -17.8 ps  setup -7.9 ps (rgn_neu_first to
               FF (13 endpoints)                           rgn_neu_ready_reg); hold -16.6 ps FF
                                                           (11 endpoints), -7.6 ps TT, none at SS
electrical     68 pins over 320 ps at SS                   22 pins at SS, worst 414.9 ps at a
                                                           dummy load on a branch net
clocks         slew at TT over 60 ps at 107 registers;     slew at TT over 60 ps at 2 registers
               port skew 52.7 ps                           (74.9 ps); port skew passes
ir             VDD 13.55%, VSS 6.61%                       VDD 13.62%, VSS 11.50%
rtl            174 registers differ                        the same
cells          31,477                                      33,836
=============  ==========================================  ==========================================

DRC (180 of 900 windows), LVS, gatesim, equiv, mutants, power (170.07
mW) and goals pass as in run 25b. The project's own checks on run 26:
channels 5.424 um and SLVT 10.16% pass, scan shift passes on 36 chains,
every clock sink is clocked (registers 329 to 535 ps at SS including the
tiles' pins), and flat timing fails: setup -14.3 ps at SS, hold -16.5 ps
at FF, with paths out of the tiles at -6.3 ps hold at FF. The top's own
cells are over the ceiling of 32,000. The IR drop was not analysed
further: the VDD drop sits at the buffer block, 40 um from the nearest
VDD bumps, and the grid between the bumps and the SRAM pins is the next
thing to read.
