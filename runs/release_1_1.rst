Runs 41 and 42: clean builds of release 1.1
-------------------------------------------

Both runs are ``make signoff`` in a fresh clone with an empty ``build/``
folder, at 8 threads for every flow stage, as for release 1.0.

Run 41: the first build
~~~~~~~~~~~~~~~~~~~~~~~

Run 41 built commit ``639679d``: the gated tile, its new views, the trunk,
gate copies of at most 24 registers, and the ECO's flavour swap after the
final route. The tile is run 36c's again (setup +38.1 ps, hold +5.8 ps,
5.4615 mW at sign-off), and the tile's sign-off passed all 27 checks. The
top's sign-off failed two checks and was stopped before its end:

.. code-block:: text

   FAIL  slack    35 of 36 items passed
         fail setup/func/SS: -0.016672 ns (at least 0), rgn_neu_last to rgn_neu_ready_reg/D;
              1 of 17882 endpoints miss
   FAIL  clocks   14 of 16 items passed
         fail slew/func/TT: 64.698 ps (at most 60), u_completion_buffer.g_entry[30].fields[4]_reg/CLK;
              16 of 7734 pins over

The setup miss came from the ECO. Its plan saw the input path at +3 ps or
more after it put an HB2 delay cell ahead of ``rgn_neu_ready_reg/D`` for
hold (0.5 to 15.4 ps at FF). The ECO then routed every net again, the
clock nets too, and the trunk net ``clktrunk_clk_trunk_2_0`` came out
faster: the register's clock arrived at 324.8 ps at SS in place of 351.6 ps
(the flow's SS session on the routed and on the final database), so the
path lost 27 ps. The ECO now keeps the wires of every net of the clock
network, from the clock ports through buffers, delay cells and clock gates
to the registers' and macros' clock pins.

The clock slew came from the gate copies. The gate of
``u_completion_buffer.g_entry[30]`` drives 23 registers over 16.5 by
19.7 um from an ICGx5 and gave 80.5 ps at SS. The tree stage was run again
from run 41's placement with groups of at most 18 and 20 registers. With
20, the worst slew at a gate copy's register fell from 65.0 to 49.7 ps at
SS with estimated wires, and the worst of all clock pins (56.7 ps, at a
register leaf of the reset tree) stayed as it was. The top now clones its
gates to groups of at most 20.

Run 41b repeated run 41's finish stage by hand on its routed database with
the clock nets' wires kept (833 nets kept, 31,249 routed again, no router
violation left). Sign-off's timing and clock checks on it
(``--only electrical,slack,clocks``) gave setup +2.9 ps and hold +9.5 ps;
the port path of ``rgn_neu_ready_reg`` passes, but at less than the 5 ps
that the release aims at, because the ECO's delay cell for hold at that
register stays. The clock slew at TT still failed (66.5 ps, 11 pins), as
expected with groups of 24.

Sign-off's power check had passed when the run was stopped. Split by
``make puppi_top-measure-power``'s script, the engine took 120.23 mW, and
the top's own cells 16.68 mW, of which the clock gates 2.04 mW and the
clock tree 2.57 mW. The mutants check of that run ended in an error after
the clone's folder was renamed while it ran, and one file that it wrote
(``mutants.traceback``) was removed from the next build's folder before
that build started its sign-off.

Run 42: the release build
~~~~~~~~~~~~~~~~~~~~~~~~~

Run 42 is ``make signoff`` in a fresh clone of commit ``ca7b3a0`` with an
empty ``build/`` folder, which adds the kept clock wires and the gate
copies of at most 20 registers to run 41. The tile's stages and views, and
the top's stages up to detailed routing, ran to the end. The top's finish
stage stopped in the ECO's placement check:

.. code-block:: text

   clkbuf_2_2__f_pclk_regs (BUFx12_ASAP7_75t_L) overlaps apb_prdata\[28\]_reg (SDFHx3_ASAP7_75t_R)
   [ERROR DPL-0033] detailed placement checks failed.

The ECO had sized ``apb_prdata[28]_reg`` up for slew, and locked every
cell that it did not list as moved, by name. The database escapes the
brackets of a bus register's name, so the resized register was locked in
place and its wider cell overlapped the clock buffer beside it by one site.
The ECO now matches its moved cells as database objects, and routes again
any clock net that reaches a moved cell. On run 42's routed database the
placement check of the changed ECO passed (a session that repeats the
finish stage's edits and placement).

The fix was committed as ``e47389c``, which changes ``flow/puppi_top/eco.tcl``
alone, and ``make signoff`` was run again in the same clone at that commit.
Its stage stamps redid the top's finish stage only, since the inputs of
every other stage were unchanged. The tile's sign-off passed again, and
the top's failed one check of 36 items at FF, in both modes:

.. code-block:: text

   FAIL  slack   34 of 36 items passed
         fail hold/func/FF: -0.002497 ns (at least 0), u_input_writer.neu_wr_word1[63]_reg/QN to
              u_event_buffer.u_neutral_lane1_bank_b.u_macro/wd_in[63]; 2 of 17874 endpoints miss

The register's output buffer ``place4972`` drives ``wd_in[63]`` of both
SRAMs of the bank pair. The ECO put an HB1 ahead of bank A's pin (7.8 to
24.5 ps in its plan), which took that pin's load off the net, and bank B's
pin, not in the plan's list, came out at -2.5 ps after the route. The plan
now repairs hold in up to three rounds, finding the misses again after
each round and enlarging its own delay cells where they are still short
(``927f135``). That run was stopped, and ``make signoff`` was run once more
in the same clone at ``927f135``, again redoing the top's finish stage
only.

Run 42 is therefore not one uninterrupted clean build: its databases come
from one clean clone and folder, with the top's finish stage made in the
third invocation. A ``make signoff`` of the release commit from an empty
folder was not run.

Both levels gave SIGNOFF PASS on run 42's databases, with the tile
unchanged from run 36c:

.. code-block:: text

   SIGNOFF PASS puppi_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS puppi_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   puppi_top figures: synth_cells=27275 cell_area_um2=5364.4 wire_length_um=5.0933e+05 power_mw=120.34
                      setup_slack_ns=0.006078 hold_slack_ns=0.009071

The table below sets run 42 against run 34 (release 1.0) and the targets
of the recovery. Sign-off gives the slacks, power, slews, IR drop, mean
arrival and cell counts. Hold cells are counted by
``make puppi_*-measure-hold`` on the final databases.

=====================================  ==========  ===========  ===========
Figure                                 Target      Run 34       Run 42
=====================================  ==========  ===========  ===========
Engine power, sign-off (mW)            <= 162      170.24       120.34
Tile power, sign-off (mW)              <= 10.6     11.465       5.461
Worst setup, top, SS (ps)              >= +5       +15.7        +6.1
Worst hold, top, FF (ps)               >= +3       +8.5         +9.1
Worst setup, tile, SS (ps)             >= +5       +24.4        +38.1
Worst hold, tile, FF (ps)              >= +3       +7.8         +5.8
Worst slew, top, SS and FF (ps)        <= 305      319.1        270.4
Worst slew, tile, SS and FF (ps)       <= 305      --           305.9
Mean clock arrival, top, SS (ps)       <= 350      455.2        309.8
Mean clock arrival, top, FF (ps)       --          268.2        205.0
Top's own cells, routed                <= 31,500   33,115       31,248
Hold cells, top                        --          2,266        1,478
(ports, scan inputs, registers)                    348, 1,348,  261, 653,
                                                   570          564
Hold cells, tile                       --          513          364
(ports, scan inputs, registers)                    184, 251,    233, 4,
                                                   78           127
Static IR drop, top (%)                <= 2.0      1.77         1.75
Clock slew at TT, top (ps)             <= 60       44.8         43.9
Port-register skew, top (ps)           <= 47.15    32.4         45.0
SLVT share, top (%)                    <= 35       9.35         9.66
=====================================  ==========  ===========  ===========

The tile's worst slew, 305.9 ps at SS on ``store_slot[4].shadow_word[19]_reg/SI``,
is 0.9 ps over the 305 ps target and under sign-off's 320 ps. The tile has
no ECO, so the swap after the final route does not reach it, and its
restitched scan chains lengthened that net. The mutants checks printed
tile survivors 7 and 23 and top survivor 10, which ``make prove-mutants``
proves equivalent.

Run 43 gives the tile the same swap after its final route ("Runs 43 and
44: release 1.1").

The flat run of ``make measure``, counting from sign-off's reference
register, gives setup +6.1 ps and hold +24.2 ps at SS, and setup +243.5 ps
and hold +6.5 ps at FF. Its reference sits 11.8 ps (SS) and 9.2 ps (FF)
after the flat mean of every register's late arrival.

``make handoff``, run on run 42 as a check and not for a release, passed
27 of its 34 steps. Its flat timing tables stopped with ``clock clk has 0
reference registers, want one``: since the flat run names its own
reference, the SDC takes no mean, and the port table looked for the mean's
register only. The table now takes the flat run's own register
(``851a780``), and the failed steps were run again in the same clone;
they passed, and the model check gives 0.1 ps at SS and FF over 1,980
port slacks each, as in release 1.0.

The tile views' comparison of ``make measure`` on run 42 at SS gives every
register slack through the tile pins within 2.3 ps of the flat run (1,224
paths into the tiles, setup and hold, none over 5 ps), and 1.2 ps at FF.

``make puppi_top-measure-power`` splits the engine's 120.34 mW as follows:
the top's own cells take 16.78 mW (target at most 17.0, run 34 18.66).
That is registers 6.46 mW, clock gates 2.08 mW, clock tree 2.64 mW, hold
cells 0.17 mW and other logic 5.42 mW. The clock network (gates and tree)
takes 4.72 mW (target at most 5.0, run 34 6.50), and the energy in the
workload window is 283.15 nJ (run 34 400.57 nJ). The four-state runs on
the RTL and the netlist passed, and so did the tile's scan shift. The top's
scan shift had not ended when this record was closed.

Not run on run 42: the release sign-off (``--release``) on either level.
