Runs 31 and 32: timing repair on the routed top
-----------------------------------------------

Runs 31 and 32 start from run 29's routed database (``6_route.odb``) and
repair its last setup and hold misses in the finish stage, as a script on
that database (``flow/puppi_top/eco.tcl``). Synthesis, placement, the clock
tree and global route are run 29's.

The script chooses its edits in a session of its own with the SS and FF
views loaded and the routed parasitics, extracted with the same rules as
sign-off's. On run 29 that SPEF is identical to sign-off's apart from its
date line. The session reads the flow's SDC, so the input budgets carry the
flow's port margins (10 ps setup, 15 ps hold). Two kinds of edit are made:

- Setup. On each path that misses 3 ps of setup at SS, each delay cell is
  swapped for the largest smaller delay cell that meets setup, the slowest
  first, as far as hold through it stays 5 ps or more at SS and FF. A cell
  that still leaves setup short is taken out where the hold through it
  covers its delay.
- Hold. Each endpoint within 5 ps of a hold miss at SS or FF gets an HB1
  delay cell ahead of it, or a larger one where HB1 is not enough and setup
  at SS stays 3 ps or more.

The finish session applies the edits, places the new and resized cells with
every other cell held in place and a site of padding on each side, and
routes again. The plan for run 29 was five resizes and 25 delay cells.
These are the plan session's figures (ps, flow budgets; the full list is in
``reports/6_eco_plan.txt``):

===========================================  ========  ========  =========  ===============
Endpoint                                     Check     Before    After      Edit
===========================================  ========  ========  =========  ===============
``u_input_writer.neu_beat_word1[45]_reg/D``  setup SS  -21.9     +24.1      HB4 to HB2
``u_input_writer.neu_beat_word0[49]_reg/D``  setup SS  -9.9      +12.8      HB4 to HB3
three further regionizer inputs              setup SS  -6.9 (1)  +16.2 (1)  HB4 to HB3 each
``g_entry[30].fields[42]_reg/D``             hold      -8.2      +5.4       HB1
``g_entry[28].fields[42]_reg/D``             hold      -5.2      +8.5       HB1
``return_sum1[0][18]_reg/SI``                hold      -2.2      +10.2      HB1
``u_completion_buffer.out_slot_reg/SI``      hold      -1.0      +8.3       HB1
``u_tile_2/scan_in[1]``                      hold      -0.9      +8.9       HB2
18 further endpoints within 5 ps             hold      -0.0 (1)  +7.5 (1)   HB1, HB2 at one
===========================================  ========  ========  =========  ===============

(1) The worst figure of the group.

Run 31 routed only the 59 nets that the edits touched, on the old wires of
the rest. The detailed router stopped twice on pins of nets that no edit
touched (``DRT-1231``, no access point, on
``u_completion_buffer.g_entry[9].pt0[11]_reg/SE`` and
``g_entry[27].joined[21]_reg/D``). With the wires of those two nets taken
up as well, the third attempt left 653 markers after its first round and
377 from the fourth round to the 64th, unchanged. The script then failed on
its own marker file name, so no database was written, and where the
markers lay was not examined.

Run 32 takes up the wires of every signal net after the edits (34,814
nets) and routes them again on the global route's guides, as a full
detailed route. It took 38.8 minutes at 8 threads (18,386 markers after the
first round, none after the seventh), and the whole finish stage 43
minutes. The flow's own report after the stage reads +3.0 ps of setup at
SS with the flow's port margins. The stream ran by hand with the stage's
own command, since the session lacked the ``KLAYOUT`` variable that make
exports.

``signoff run signoff/puppi_top.toml --record`` on run 32 passed every
check but slack, which failed only because its pending row was still
listed. With the row removed, the same command on the same database ended
with SIGNOFF PASS (29 checks passed; frozen, antenna, rebuilt, faults and
record not applicable), and its figures are the ones recorded in
``runs/signoff.csv``. The table compares it with run 29 (sign-off figures,
worst of the modes):

===================  ======================================  ======================================
Figure               Run 29                                  Run 32
===================  ======================================  ======================================
Setup, SS            **-14.1 ps** (``rgn_neu_data[109]``)    +13.0 ps (``rgn_neu_data[51]``)
Setup, TT and FF     met                                     +166.7 ps, +244.6 ps
Hold, SS             **-7.0 ps** (``g_entry[30]``)           +6.3 ps (``g_entry[21].fields[41]``)
Hold, TT             **-1.9 ps**                             +6.9 ps
Hold, FF             **-1.0 ps**                             +4.9 ps (``drop_neu_reg``)
rtl                  **151 registers, 5 outputs differ**     pass, 7 of 7 (region counters under
                                                             ``[[retimed]]``)
Cells placed         33,702                                  33,727
Wire length          517,824 um                              517,847 um
Static drop, VDD     1.77%                                   1.77%
Power                170.23 mW                               170.23 mW
drc, lvs, routing    pass (0 markers)                        pass (0 markers)
===================  ======================================  ======================================

The RTL comparison passes because of the sign-off setting, not the ECO.
Synthesis keeps one flop for ``region_q[0]`` of each input stream and its
alias ``region_base[3]`` (the counter times 24), and names it after the
alias. With both streams' counters listed under ``[[retimed]]`` the check
passed on run 29's netlist as well (``signoff --only rtl``, 120 s); two
points of the standardizer still rest on random cycles, as in earlier runs.
Why the comparison of run 29's routed netlist found no partner for the
neutral stream's counter alone, where run 28's floorplan netlist passed
without the setting, was not found.

Own checks on run 32: ``make measure`` passed all ten measurements (flat
timing across the hierarchy: setup +7.4 ps and hold +6.3 ps at SS, setup
+236.8 ps and hold +4.9 ps at FF; SLVT 7.79% at the top; channels
5.424 um; every sink clocked, 318 to 547 ps at SS), and
``scripts/scan_shift.py puppi_top`` passed on all 36 chains. The four-state
netlist run reads the top's synthesis netlist, which run 32 shares with
run 29, and was not run again. The top's own cell count, 33,727 against the
ceiling of 32,000, stays open.

The run was made stage by stage in a separate build: run 29's
``6_route.odb`` went through the finish stage with this script, and the
results were copied into the main build for sign-off. The script's header
comment was reworded after the run; no command changed.
