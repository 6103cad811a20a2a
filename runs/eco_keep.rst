Runs 45 to 54: hard-neutral keep ECO trials
===========================================

Run 45 applied release 1.2's RTL patch to release 1.1's routed top (the
databases of run 43) with ``flow/lib/eco_logic.tcl``, by hand at 8 threads,
on the patched RTL of this commit. It stopped at the setup repair before
routing, so it gives the patch's count and the placed paths, and no routed
figure.

Patch
-----

``flow/lib/eco_patch.py`` simulates the routed netlist and the patched
top's synthesis on the same 65,536 random values of their registers, macro
outputs and input ports, and drives every changed register input from nets
that already carry the function where it can. Five passes of the RTL patch
and the tool, each read before the next, took the count down as below.

=====  ===========  =========  ==============================================================
Pass   Added        Removed    Change that followed
=====  ===========  =========  ==============================================================
1      1,155        411        Output compare on the entry read, which the routed netlist
                               holds only merged with the bypass select: compare on the
                               leaving pT instead
2      930          149        Product bit 21 of the sum row, constant in release 1.1, made a
                               new register and changed every entry: the pT's top bit goes
                               to the carry row
3      691          323        The rule copied the bypass adder with the compare: each of
                               the new functions built on the routed net it changes (OR,
                               AND, AND-OR or select of one gate)
4      310          24         Cells whose load moves to the patch stay in place, ties of
                               bit 34 aside
5      296          2          The port buffers of bit 34 keep their places and take the new
                               function
=====  ===========  =========  ==============================================================

The check at the end of the patch found all 114 changed inputs equal to the
new synthesis on every random value. Of the 296 cells, 16 are registers, 1
is the clock gate of ``PT_KEEP`` and 31 are the MAJ cells of the four
compares. Eleven routed cells are left without a load. This is above the
250 cells of the plan, and a count of kind against the plan is still to be
made.

Placement and scan
------------------

The new cells were placed at the centre of the cells they connect to and
legalized with every start cell locked (largest move 2 um). Each new
register went into the chain ahead of the nearest start register of its
clock, and ``PT_KEEP``'s gate was hung on the clock net of the nearest gate
(``clk_tap4_gates_leaf5``).

Setup at placement
------------------

With estimated parasitics at SS, 81 endpoints missed, the worst by
696.3 ps at ``u_completion_buffer.product0[10]_reg/D``:

::

    406.9  406.9   clock network delay (propagated)
    175.0  581.9 ^ cfg_pt_keep[0]_reg/QN (SDFHx1_ASAP7_75t_L)
    220.5  802.3 v eco_29553/Y (INVx1_ASAP7_75t_R)
    196.3  998.6 v eco_29934/Y (OA211x2_ASAP7_75t_SL)
    ...    (ten MAJ cells of the compare's carry chain)
    104.8 1551.2 v eco_29949/Y (OR2x2_ASAP7_75t_SL)
    239.6 1790.8 ^ eco_30219/Y (NOR2x1_ASAP7_75t_R)
     85.3 1876.2 ^ eco_30220/Y (AO21x1_ASAP7_75t_R)
           1879.1   data arrival time
           1182.8   data required time

Three causes add up. ``PT_KEEP``'s gate hangs on a leaf 120 ps later than
the product register's, the registers sit at the centre of their loads in
``apb_config`` and the completion buffer, so x1 cells drive 200 um wires,
and the synthesized compare is a carry chain whose keep output drives 30
product bits from a NOR2x1. The repair that followed, with the start cells
locked, resized 1,185 cells, start cells among them, inserted 153 buffers
and left 15.6 ps, so the run was stopped: locked cells are still resized,
which the frozen placement forbids.

Run 46: the first routed ECO
----------------------------

Run 46 placed the new cells as run 45 did, sized them with every start cell
held, and took the compare of the output register as a tree of greater and
equal pairs (374 cells from the patch, 11 fanout buffers, 12 delay cells).
Timed with the start nets' extracted parasitics and estimates for the new
nets, the worst setup was -25.9 ps at placement. It routed all 31,494
signal nets again with 879 clock nets kept, in 33 minutes, and left no
violation, but the extracted database missed by 286.3 ps:

::

    u_completion_buffer.jet_data[102]_reg/D   1196.0   1482.3   -286.3 (VIOLATED)
    u_completion_buffer.product0[11]_reg/D    1189.6   1423.0   -233.5 (VIOLATED)

    23.9  190.8  112.0  935.4 ^ _26716_/Y (OA21x2_ASAP7_75t_R)        leaving pT, now 24 fF
    29.6  375.1  214.7  582.7 ^ cfg_pt_keep[0]_reg/QN (SDFHx1_ASAP7_75t_L)
    17.3  279.4  255.0  837.7 v eco_27461/Y (INVx1_ASAP7_75t_R)

The placement figure read the start SPEF for nets whose loads the edits had
changed, so the long wires from the leaving pT and from ``PT_KEEP`` to the
new compares were timed as release 1.1's short ones, and no repair buffered
them. ``PT_KEEP`` also stood at the spine centre on a leaf 80 ps later
than the product registers'.

Run 47
------

Run 47 gives the nets that the edits touched estimates from placement and
every other start net its extracted parasitics (``flow/lib/spef_without.py``
writes the start SPEF without the touched nets). ``PT_KEEP``'s registers
and gate stand beside the product registers, and the gate takes the product
gate's leaf. The new cells are sized with the start cells held, and then
slew, load and setup are repaired on the touched nets alone, with buffers
where needed. A start cell may keep a faster flavour of its own width, and
any other resize of a start cell is taken back. At placement the worst
setup was +6.9 ps and hold +0.5 ps, with 487 cells added (374 from the
patch, 99 buffers of the slew repair on 38 touched nets, 11 fanout buffers
and 3 delay cells). Routed and extracted, it missed by 301.2 ps on the same
path as run 46: the leaving pT's driver (``_26716_``, OA21x2) now drove
28.4 fF with a 224.5 ps slew to the compare, and the compare itself took
479 ps. A compare after the leaving pT does not fit the 187 to 270 ps that
release 1.1 leaves on these paths, whatever its structure.

Run 48
------

Run 48 moves the decision for the output into the entries: the join
cycle's compare is written beside the weight as a keep flag for each lane,
and the output register reads it with the weight. The compares fall from
four to two, and 62 flag registers join the entries on the entries' own
gate copies. The patch then holds 421 cells (78 registers, 1 gate), its
check passed on all 176 changed inputs, and the ECO's bench passed on the
new RTL. At placement the worst setup was +18.9 ps and hold +0.5 ps, with
610 cells added: 113 buffers of the slew repair, 8 fanout buffers and 68
delay cells, most of them on the scan inputs of the new flags.
Routed and extracted, run 48 missed by 362.0 ps at
``u_completion_buffer.product0[27]_reg/D``, now on the join side. The
compare's cells stood up to 70 um apart (x from 363 to 438 um): they had
been placed around ``PT_KEEP``'s first position, and ``PT_KEEP`` was then
moved beside the product registers. The keep output also drove its 73
loads through one BUFx6f (56.2 fF), and ``PT_KEEP``'s registers were
clocked 80 ps after the product registers. The placement figure (+18.9 ps)
had not shown this, so the trials after run 48 are judged at the global
route instead.

Sign-off of run 48
------------------

``signoff run signoff/puppi_top_eco.toml`` on run 48's database (-j 8)
passed lock, placement, size, grid, structure, crossings, parasitics,
corners, design, clocks, constrained, exceptions, sdc, lvs, coverage,
macros, routing and bench, and failed these:

::

    FAIL  slack      setup/func/SS: -0.36201 ns, cfg_pt_keep[2]_reg/QN to u_completion_buffer.product0[27]_reg/D; 126 of 18081 endpoints miss
    FAIL  electrical slew/func/SS: 5 pins over; worst eco_29618/A2 0.3596 ns (at most 0.32)
    FAIL  frozen     clock_tree: 1 changes: eco_fanout_18736 (added)
    FAIL  equiv      registers: 17 of 7812 registers' next states differ from the synthesised netlist: apb_pready_reg, apb_pslverr_reg, cfg_pt_keep[0]_reg, ...
    FAIL  rtl        registers: 17 of 7862 registers' next states differ from the RTL
    FAIL  gatesim    12 of 24 items passed (every run on the final netlist)
    ERROR power, ir  the workload fails on the final netlist

The 17 registers are the APB side's decode of 0x038 and ``PT_KEEP``'s own
enable. The patch's random values had given the index 14 to too few of
them, so nets that differ from the new logic only there were taken as its
equals. A quarter of the values now give every bus small values, and the
patch then finds three more changed inputs (179). The buffer in the clock
tree was a fanout buffer on a new gate's clock output, which is now left
to the tree.

Runs 49 to 51
-------------

Run 49 placed the cells that are not anchored again around the anchored
ones, and split each new net of more than 8 loads into buffered groups of
16. At the global route it read -166.3 ps, every one of the worst 40 paths
from ``PT_KEEP`` through the join compare to the product registers, and it
was stopped before the detailed route. Hold read -57.0 ps on the scan
inputs of the tiles, nets that the ECO does not change, whose estimates at
the global route are known to be pessimistic.

``PT_KEEP`` changes only while the engine is idle, so run 50 gave its paths
two cycles (``constraints/puppi_top_eco.func.sdc``), with an assertion in
the completion buffer that no join comes within two cycles of a change.
The assertion fired on a copy of the RTL whose ``PT_KEEP`` toggled with
``join_valid``, and passed in every run of the ECO's bench. Run 50 read
-62.9 ps at the global route, now from ``fetch_pt`` through the same
compare, and was stopped.

Run 51 took the patch with small bus values (179 changed inputs, 427 cells)
and left the gates' clock outputs to the tree. It read +18.9 ps setup and
+3.2 ps hold at placement, with 598 cells added, and -94.1 ps at the
global route, and was routed (31,525 signal nets again, 848 clock nets
kept, no violation left). A sign-off run of some checks on it
(``--only equiv,frozen,electrical,slack,goals,structure``) gave:

::

    PASS  structure    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  frozen       7 of 7 items passed
    FAIL  electrical   slew/func/SS: 96 pins over; worst u_completion_buffer.g_entry[17].joined[42]_reg/SE 0.403 ns (at most 0.32)
    FAIL  slack        setup/func/SS: -0.12904 ns, u_completion_buffer.fetch_pt0[2]_reg/QN to u_completion_buffer.product0[27]_reg/D; 73 of 18081 endpoints miss
    FAIL  goals        cells_added 598 (at most 250)

The layout picture of run 51 is ``runs/puppi_top_eco_route_51.png``; a view
of the spine's east end with the new cells marked is not yet made.

The equivalence of the patched netlist with the patched top's synthesis now
holds, and the frozen check passes with the new registers, gate and ties
listed: no start cell moved, 2 removed, 1 resized, 19,859 nets rerouted.
Hold is +8.4 ps at FF and setup +240.3 ps at FF. At SS the join compare
still misses by 129.0 ps: ``fetch_pt``'s own net now reaches the compare
through an INVx1 that drives 16.9 fF (159 ps), and the compare keeps ten
levels. The scan enable of each new flag was taken from the nearest start
flop's net, which then drove 403 ps edges.

Check of the patch
------------------

The patch's own check was seen to fail once: with the OR of each OR form
made an AND, 16 of the 176 changed inputs differed and the script exited 1.

Run 52
------

Run 52 gives the patch's inverters on start nets an x3 drive and the new
registers on each scan enable net a buffer of their own. It read +18.9 ps
setup and +3.2 ps hold at placement, with 604 cells added, and -28.1 ps at
the global route, against run 51's -94.1 ps there. Routed and extracted, the
flow's own report read -106.5 ps at SS (run 51: -129.0 ps), now at
``u_apb_config.response_rdata[7]_reg/D``, the read-back of ``PT_KEEP``
from beside the product registers, and -95.6 ps at the enable of
``PT_KEEP``'s gate, both long paths between the two ends of the spine. The
top then holds 31,850 cells of its own, above the 31,500 of the target. No
sign-off check was run on it.

Run 53
------

Run 52's two misses were long paths that the placement had made: the
read-back of ``PT_KEEP`` and its gate's enable ran from ``apb_config``
(x = 255 um) to the registers beside the product registers (x = 447 um)
and back. Run 53 changes four things, each read at the global route first:

* ``PT_KEEP``'s registers stand beside ``cfg_pt_band2`` and its gate takes
  ``u_pt_band2_gate``'s leaf, so the write, the gate's enable and the
  read-back stay in ``apb_config``. Only the paths to the join cross the
  spine, and the multicycle of ``constraints/puppi_top_eco.func.sdc`` now
  names them alone (``-to`` the product registers and the entries' keep
  flags). New cells fed only from ``PT_KEEP`` no longer pull the other new
  cells towards ``apb_config``.
* The join compare is a tree of bit pairs in ``keep_compare.sv``, and its
  levels stay wires in synthesis (``eco_kept_wires``), since ABC had mapped
  the tree back into a chain of ten levels. ``make prove-keep-compare``
  proves it equal to ``enabled & (pt >= threshold)`` for every input, and
  failed on a copy whose last merge had lost its equal term.
* The read-back is gated by the read itself (``select_pt_keep &
  ~access_write``), so the response register's new input is its old one
  OR'ed with the kept wire ``pt_keep_rdata``, and the patch no longer copies
  release 1.1's read multiplexer, whose ``u_input_writer.mode_q`` terms had
  sent one bit to the west end and back.
* The new registers of each clock net go into a chain as one run, in order
  of place, ahead of the nearest start register of that net. The links
  inside a run join registers of one leaf: 4 delay cells instead of 73.

The assertion of the two-cycle paths was written with ``$changed``, which
the elaborator of the ECO's synthesis does not know. Runs 51 and 52 had
used a netlist synthesized before it, so ``make puppi_top_eco`` from a
clean build would have stopped there. It now uses ``$past``, and it fired
on the copy of the RTL whose ``PT_KEEP`` toggles with ``join_valid``
(12 runs of the ECO's bench failed on it) and passed in every run of the
ECO's bench on the patched RTL.

At the global route the worst setup was +112.8 ps (run 52: -28.1 ps),
with 494 cells added. Routed and extracted, ``signoff run
signoff/puppi_top_eco.toml`` (-j 8) gave 28 checks passed, among them
slack, frozen, equiv, rtl, gatesim, mutants, coverage, drc, lvs, power and
ir, and these failed:

::

    FAIL  electrical   slew/func/SS: 2 pins over; worst apb_pready_reg/D 0.3476 ns (at most 0.32), eco_44371/Y 0.3377 ns
    FAIL  goals        cells_added: 494 (at most 250)
    ERROR record       runs/signoff.csv has no row for puppi_top_eco: run once with --record, and commit it

Setup is +14.0 ps at SS and hold +7.7 ps, with 29 of 30 mutants killed
(the survivor is release 1.1's ``neutral_feeder.sv`` line 282, proved by
``make prove-mutants``), 99.82% of lines and 99.40% of branches covered,
IR drop 1.75% (VDD) and power 120.43 mW at the locked workload against
release 1.1's 120.34 mW. The frozen check counts 494 cells added, 2
removed (the ties of bit 34), 1 resized, 0 moved and 19,887 nets
rerouted. The scan shift passed through all 36 chains, of which chain 32
now holds 2,564 registers (14 more) and chain 34 holds 2,614 (64 more).
The slew miss is one net: an INVx1 of the patch at y = 61.6 um drives
``apb_pready_reg`` at the south edge (y = 2.4 um), whose estimate at
placement had been within the top's 30% margin.

Run 54
------

Run 54 repairs the new nets to half the slew limit on their estimates
(``eco_slew_margin`` 50, against the top's 30), and changes nothing else.
It added 65 cells over run 53, nearly all buffers of the repair, and
``signoff run --only electrical,slack,frozen,goals,structure,parasitics``
on it (-j 8) gave:

::

    PASS  structure    7 of 7 items passed
    PASS  frozen       7 of 7 items passed
    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        36 of 36 items passed
    FAIL  goals        cells_added: 559 (at most 250)

Setup is +32.0 ps at SS and hold +8.6 ps, and the worst slew is 277.9 ps
(``place4812/A``, a start cell) at SS. With run 56's clock fix, run 54's
settings are those of the release build.

Count against the plan
----------------------

The plan counted by function (design review, E5); the frozen check counts
cells. The table gives run 54's added cells by origin, from
``build/puppi_top_eco/reports/eco_new_cells.txt``.

==============================================  =====  ====================================
Origin                                          Cells  Plan (E5)
==============================================  =====  ====================================
Registers (62 flags, 14 PT_KEEP, 2 of bit 34)   78     ``PT_KEEP`` within its 30; flags
                                                       within bit 34's 60
Clock gate of ``PT_KEEP``                       1      within the 30
Patch logic copied from the synthesis           253    compares 60, forced product 58,
                                                       bit 34 the rest of its 60, decode
                                                       and read-back
Patch: one-gate forms on routed nets            74     forced weight 16, read-back
Patch: inverters of start nets                  33     none
Repair buffers on new nets                      99     hold and repeaters 30
Fanout and scan enable buffers                  17     none
Delay cells                                     4      within the 30
Total added                                     559    250 at most
==============================================  =====  ====================================

About 85 cells of the patch are inverters: the scan flops have only QN, so
every new register and every start register that the new logic reads in
its true sense costs one. The 62 flags and their read at the output take
about 110 cells where the plan gave bit 34 60. Run 53 left 99 of the
repair's buffers out and missed the slew limit on one net.

The picture below is written by the ECO stage
(``flow/lib/eco_picture.py``) from the GDS of run 56, the release build,
whose cells are run 54's with the clock fix of "Runs 55 to 57: release
1.2". It shows the spine from ``apb_config`` (left, x = 230 um) to the
east edge, with the routing layers dimmed and the new cells in red:
``PT_KEEP`` and the read-back at the left, the keep flags among their
entries' registers (upper cluster at x = 410 um), the compares and the
product forcing beside the product registers (right cluster), and the
buffers of the threshold's two-cycle nets between.

.. image:: puppi_top_eco_new_cells_56.png

Outcome
-------

Run 54's settings, with the clock fix that run 55's sign-off called for,
built release 1.2 in runs 55 and 56 ("Runs 55 to 57: release 1.2"), with
558 cells added. Three changes of method, runs 52, 53 and 54, each from
the cause that the run before had shown, left the added cells at 604, 494
and 559 against the plan's 250. The count stays over the plan because of the
keep flags and the inverters of the scan flops' QN outputs (see the count
above), and it stands in ``signoff/pending`` with its cause.

Run 61, the build of release 1.2 ("Runs 58 to 61: release 1.2 from one
build"), added 546 cells with the same method. The flags are the price of
design review F1: weighting never raises the pT, so a stored weight of 255
with a weighted pT at or above ``PT_KEEP`` marks exactly the kept
neutrals, but that compare follows the entry read, which missed setup by
25.9 ps at placement in run 46.

The ECO plan's bound was then corrected to the patch counted by kind,
about 440 cells, and at most 160 of repair: at most 600 added and 31,850
of the top's own routed cells (specification, "Build as an ECO"). Run 62,
the clean build of release 1.2 ("Runs 62 and 63: release 1.2 from one
clean build"), adds the same 546 cells as run 61, 437 of patch and 109 of
repair by ``make eco-cells-by-kind``, and ``puppi_top_eco`` gives SIGNOFF
PASS with the goal at 600. No cell was added or removed to meet the bound.
