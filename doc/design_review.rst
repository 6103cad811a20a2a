==============================================================================
Kiwano-PUPPI design review
==============================================================================

.. sectnum::

Findings
========

The engine's plan was reviewed twice against the requirements alone, by
working concrete cases through it. Every finding that held is listed below
with its fix and the test or run that covers it. The result column gives the state at the commit that last
changed this table.

First review
------------

The first review covered ordinary operation, error and mode changes, and the
budgets.

=====  ===========================================  ========  ==============================================  =====================================  ==========
No.    Failing case                                 Severity  Fix                                             Covered by                             Result
=====  ===========================================  ========  ==============================================  =====================================  ==========
R1     A region started once its neutrals were      serious   A bank half is read only after its event half   assertion in ``sram_256x64``; bench     pass     
       written, so a single-port buffer macro was             is complete and written only after it is read;  run ``workload`` (region_cycles)
       read and written in the same cycle from                charged and neutral halves swap independently
       beat 48 of a full-rate event (40 to 44
       cycles per region)
R2     The last region before a pause waited for    serious   A region starts when its own neutrals and       bench run ``single``                   pass
       the next event's charged set, so the                   charged set are in place; loading ahead is
       engine never became idle                               only for throughput
R3     The latency had no start point that the      serious   The cycle of every neutral buffer read is a     bench, every run (timing model);        pass
       ports could see                                        rule over port events (interface, "Neutral      ``workload`` (latency_cycles)
                                                              buffer reads")
R4     Ready and valid outputs stayed high for      serious   Replaced by finding S2: the outputs fall from   bench runs ``core_reset`` and           pass (1)
       edges after ``rst_n`` fell, so beats were              ``clk`` registers before the reset tree         ``both_resets``; four-state
       accepted into logic in reset                           asserts, and no handshake completes from then   simulation
R5     Eight buffer macros in a row in the spine    serious   The buffer macros form a block at the west      top global route, overflow along the    pass (2)
       gave about 800 nets against 680 tracks                 end, banks facing across a cell channel; no     west end; floorplan check in CI
       over the macros                                        tile net crosses a macro
R6     A pair unit that read charged fields         minor     Every pair unit captures its charged fields     bench run ``stalls``                    pass
       stages after its neutral saw the next                  with its neutral
       region's set after a swap
R7     A core reset alone shifted the region        minor     ``first`` marks the first beat of an event,     bench run ``core_reset``                pass
       position of every later region                         and the writer realigns after a reset (see S1)
R8     Clock latency at the port registers          none      Port budgets count from the mean clock arrival  top sign-off: clocks, port skew         not run
       against the 377 ps output budget                       at the port registers; each port group's
                                                              registers sit on one short branch
=====  ===========================================  ========  ==============================================  =====================================  ==========

(1) The four-state simulation (``make four-state-rtl`` and
``four-state-netlist``) passes on the RTL and on the top's synthesized
netlist with the routed tile: the ready outputs and ``jet_valid`` are a
known 0 from the third clock edge after ``rst_n`` falls.

(2) A trial global route of the placed top had no overflow on any layer,
along the buffer block included, and neither had the route of run 15. In
run 16, after 10,319 hold buffers, 324 overflows remained, none at the
buffer block: they lay over the weight-map macros, where the east
half-row registers met the completion buffer on both sides of the maps.
With the maps at the core's east edge and the balanced tree of run 24, the
top's global route has no overflow. The floorplan check in CI does not yet
cover the top.

Second review
-------------

The second review worked through resets, disable and the jet stage's view of
the output.

=====  ===========================================  ========  ==============================================  =====================================  ==========
No.    Failing case                                 Severity  Fix                                             Covered by                             Result
=====  ===========================================  ========  ==============================================  =====================================  ==========
S1     After a core reset each stream waited for    serious   The first beat of every event carries an        bench run ``core_reset`` (reset with    pass
       its own next ``first``; with the neutral               event number; on every enable the writer        the charged stream one region ahead)
       stream a region behind, the streams                    drops whole events from the older stream
       restarted one event apart and stayed so                until both numbers match
S2     ``rst_n`` lowered ready and valid            serious   ``rst_n`` is synchronized on both edges; the    bench runs ``core_reset`` and           pass
       asynchronously, so a neighbour could                   handshake outputs fall from ``clk`` registers   ``both_resets`` (outputs change only
       sample them in its setup window                        at the third or fourth edge, then the tree      at ``clk`` edges)
                                                              asserts; the minimum reset length covers it
S3     After a core reset the jet stage saw one     serious   ``jet_first`` marks the first beat of each      bench runs ``single`` and               pass
       region of 34 beats made of two events and              event, and the output words carry the event     ``core_reset``
       counted later regions wrongly                          number's low bits
S4     A disable in traffic left one stream's       serious   A disable drains both streams through the       bench run ``drain``                     pass
       event half incomplete, so the engine never             latest event begun on either, then holds
       became idle                                            ready low and reports idle
=====  ===========================================  ========  ==============================================  =====================================  ==========

Found by the testbench
----------------------

One fault of the plan was found by the workload run rather than by a
review. It is kept here with the others.

=====  ===========================================  ========  ==============================================  =====================================  ==========
No.    Failing case                                 Severity  Fix                                             Covered by                             Result
=====  ===========================================  ========  ==============================================  =====================================  ==========
T1     Full-rate events of more than 138 beats      serious   The full flag rises in the cycle after the      bench run ``workload``                 pass
       back to back left 2 to 5 idle cycles at                last write reaches the macros, and each         (region_cycles 24.00)
       event boundaries (24.35 cycles per region),            feeder releases its half early enough that
       because each bank hand-over cost 3 to 5                the next event's first write follows the last
       cycles while every macro is busy in every              read directly. The charged load never stalls,
       cycle                                                  so its half is released three cycles ahead;
                                                              the neutral half is released at beat 21 or 22
                                                              of region 5 when credits held and in flight
                                                              cover the remaining reads
=====  ===========================================  ========  ==============================================  =====================================  ==========

Found in the closure runs
-------------------------

The cases below were found by sign-off and the testbench after the top was
routed.

=====  ===========================================  ========  ==============================================  =====================================  ==========
No.    Failing case                                 Severity  Fix                                             Covered by                             Result
=====  ===========================================  ========  ==============================================  =====================================  ==========
C1     Sign-off's RTL comparison of run 29's        minor     The input writer forms the write address from   top sign-off, rtl check, without any   pass (3)
       routed top left 151 registers and 5                    the counter directly, so the flop keeps its     entry for renamed registers
       outputs unproved. Bit 3 of the named                   RTL name (specification, "RTL freeze")
       product ``region_base`` copied
       ``region_q[0]``, so synthesis kept one flop
       and named it after the product
C2     The top synthesized to 27,221 own cells      minor     The plan is corrected to the synthesized and    tile and top sign-off, size check      pass (4)
       and routed to 33,727 against an estimate               routed sizes, with the cells by unit and the
       of 16,000, and the tile to 21,296 against              growth by kind (specification, "Sizing
       26,000                                                 parameter")
C3     ``rst_n`` fell in one seed-chosen cycle of   minor     Both resets are swept through every ``clk``     bench runs ``core_reset`` and          pass
       a configuration transfer, and both resets              cycle of a ``CTRL`` read and of a weight-map    ``both_resets`` with ``+sweep``
       at two random points. The new sweep of                 write, 152 points each. ``apb_prdata`` takes
       both resets found ``apb_prdata`` loaded                the response only in an access phase
       with the response for one ``pclk`` cycle               (specification, "RTL freeze")
       outside an access, at 22 of 152 points
=====  ===========================================  ========  ==============================================  =====================================  ==========

(3) Before the change, run 29's routed netlist passed the rtl check only with
both streams' counters listed as moved registers, which leaves what they feed
to random cycles. With the change and no such entry, the rtl check passed on
the routed netlists of runs 33 and 34.

(4) Sign-off's size check counts 25,578 logic cells at the top in run 32,
against 48,000, and 19,959 in the tile in run 10, against 78,000.

Review of the power and area recovery
-------------------------------------

The plan of release 1.1, which recovers power and area without changing
the function, the cycle timing or the margins, was reviewed against the
requirements and release 1.0's records. C4 to C8 come from the review of
release 1.0 itself.

=====  ===========================================  ========  ==============================================  =====================================  ==========
No.    Failing case                                 Severity  Fix                                             Covered by                             Result
=====  ===========================================  ========  ==============================================  =====================================  ==========
D1     Removing one of the tile's 11 stages keeps   serious   No change moves a cycle count. Register power   bench at both levels                   pass (5)
       the latency within 34 cycles but fails                 is recovered by clock gates on the pair
       every bench run, which models buffer read              unit's distance and antilog stages
       to output as exactly 28 cycles
D2     The power workload and its window stood in   serious   The workload and window stand in both locked    ``signoff lock``; configuration check  pass
       the unlocked configurations, so a later                limits files; the configurations keep no copy
       window end lowered ``power_mw``
D3     The top's tree aims each tile pin by the     serious   Baseline, then the tile's power and views,      run order in the run table             pass (9)
       tile view's insertion, so a top trial made             then the top's tree
       before the tile changes is repeated
C4     Hold out of the tiles read +15.1 ps at FF    serious   Early and late clock-to-output arcs and         tile views against the flat run in     pass (8)
       in the top's sign-off and +4.5 ps flat,                derated checks in each corner's view            ``make measure``, within 5 ps
       because each tile output had one arc, its
       latest path
C5     The ECO took 5.5 ps off a hold path in run   serious   Worst setup at least +5 ps and hold at least    release build, both levels and flat    pass (10)
       33, and the worst slew of run 34 was 0.9 ps            +3 ps; worst slew at most 305 ps
       under its limit
C6     The README named a tag that the landed       minor     Releases are named by commit, in the README     release table in the run records       pass
       repository does not hold                               and a release table
C7     The flat run took the tiles' 21,768          serious   The flat run counts from sign-off's reference   flat run, port groups that touch no    pass (6)
       registers into its port reference, so its              register and prints the offset                  tile
       worst regionizer input read +6.6 ps against
       sign-off's +15.7 ps
C8     Release 1.0's sign-off printed twelve        minor     Every survivor is listed, and each is killed    mutants check at both levels;          pass (7)
       mutant survivors while the record listed               by a new case or proved equivalent              ``make prove-mutants``
       two
K1     The trunk's stage table assumed a sharp      serious   Stage figures with the previous stage's slew    trunk trials at global route           open
       input slew, so its taps arrive about 50 ps             and every load; measured arrivals recorded
       later than planned at SS
K2     The router may lay the trunk on M4 and M5,   serious   The trunk nets are kept on the upper clock      trunk trials at global route           open
       about 40 ps slower, and one half of the                layers, or the taps are trimmed again after
       spine 19 ps later than the other                       global routing
K3     With at most 250 delay cells the routed top  serious   A cell budget by kind, confirmed at global      top trials; release build              pass (11)
       still holds about 33,000 own cells                     route
K4     The SRAMs lead the registers by 35 ps at FF  minor     The SRAM branches lead enough at FF as well,    top trials; release build hold at FF   open
       in the trunk's plan, against their 50 ps               built from buffers
       hold time
K5     A slice edge through the central units       minor     Slice edges placed by unit, so that the spine   top trials; release build hold at FF   open
       leaves 145 ps of unshared clock path, 14.5             centre stays on one tap
       ps of OCV pessimism on their hold paths
K6     The trunk's plan stated the port reference   minor     One reference, the mean at the top's own        top sign-off, port budgets and skew    open
       two ways, and the port registers lost their            registers; the port groups' spread shown
       short branch                                           against the port-skew limit
=====  ===========================================  ========  ==============================================  =====================================  ==========

Release 1.2 review
------------------

The plan of the hard-neutral keep was reviewed against the requirements,
release 1.1's repository and the sign-off command's notes on ECOs. The
findings below were checked against the files that they cite. The changed
specification itself was then reviewed by a reviewer who had no part in
it, and its findings follow the plan's, as F1 to F6.

=====  ===========================================  ========  ==============================================  =====================================  ==========
No.    Failing case                                 Severity  Fix                                             Covered by                             Result
=====  ===========================================  ========  ==============================================  =====================================  ==========
E1     The locked bench probes 0x038 as unmapped,   serious   The bench patch in ``eco/`` moves 0x038 out of  ECO bench run ``apb`` on RTL and        pass (12)
       so on the ECO's RTL its write leaves                   the probes (0x238 takes its place), tests the   netlists
       ``PT_KEEP`` set for the traffic after it               register and restores the case's value
E2     The ECO's bench list would hold 13 runs      serious   ``stalls`` on ``pt_keep`` replaces ``stalls``   design check of ``puppi_top_eco``       pass (12)
                                                              on ``framing``, whose case the ``framing`` run
                                                              still covers
E3     Routing the touched nets alone stops on      serious   The ECO routes every signal net again with      ECO run record; sign-off slack         pass (13)
       DRT-1231 in the completion buffer's entry              the clock wires kept, after a setup and hold
       array                                                  round on the new paths
E4     The frozen table fails on the new clock      serious   The new registers and their gate listed under   frozen check of ``puppi_top_eco``      pass (13)
       gate and the ties of bit 34                            ``clock_tree``, the ties of bit 34 under
                                                              placement
E5     300 added cells break the top's 31,500       minor     Corrected after the ECO trials: at most 600     ``cells_added`` goal of                pass (15)
       routed cells                                           added, the patch by kind (about 440) and at     ``puppi_top_eco``; ``make
                                                              most 160 of repair, so at most 31,850 own       eco-cells-by-kind``
                                                              routed cells. The first bound, 250, came
                                                              before the keep flags and the inverters
F1     The output compare follows the entry read,   serious   The join cycle's decision is written into the   ECO sign-off slack at the weight bits  pass (13)
       which has 187.2 ps in run 43, and the trial            entry beside the weight and read with it, so    and bit 34, SS and FF; flat timing
       missed by 25.9 ps at placement (286.3 ps               no compare follows the leaving pT
       routed in run 46)
F2     The path from ``PT_KEEP`` to the compares    serious   ``PT_KEEP`` stands with apb_config's idle       ECO sign-off slack; frozen check       pass (13)
       missed by 696.3 ps in run 45                           registers on their gates' leaf, and its paths
                                                              to the join take two cycles (multicycle with
                                                              an RTL assertion)
F3     The latency table put pT x w at t+26, the    minor     Rows split into byte select (t+26), partial     document                               pass
       keep table at t+27                                     product (t+27), sum and output (t+28)
F4     Bit 34 is held by a register, so with        minor     The interface states the equality for beats     four-state simulation of the ECO;      pass
       ``PT_KEEP`` at 0 it is not constant while              with ``jet_valid`` high                         bench, every beat
       ``jet_valid`` is low
F5     Register fields and the rule are given in    minor     Left as it stands: each document states what    document                               not a fault
       three documents                                        its reader needs, and none contradicts another
F6     The traffic tests only ``PT_KEEP`` = 6760    minor     Cases ``pt_keep_min`` and ``pt_keep_max`` (1    ``make prove-keep-compare``;           pass (14)
                                                              and 16383), and a rewrite of the threshold      ``make bench-eco-edges`` on RTL
                                                              between two bursts in a test of its own bench
                                                              patch, outside the sign-off bench list. The
                                                              compare is proved equal to the rule for every
                                                              pT and threshold
=====  ===========================================  ========  ==============================================  =====================================  ==========

(5) The tile's bench passed on the gated pair unit (24 cycles per region,
latency 28), and the top's bench passed in CI on the same RTL.

(6) Run 34's databases again: the regionizer, jet stage and APB groups agree
with sign-off within 0.1 ps at SS and FF.

(7) The mutants checks of runs 42 and 43 print tile survivors 7 and 23
and top survivor 10, all three proved by ``make prove-mutants``. On the
gated pair unit the tile's draw leaves survivors 7 and 23, both proved, and the top's survivor on it (9 of release 1.0's draw) is proved
by ``make prove-mutants``. Tile 101 and 109 and top 111 of release 1.0's
draw rest on reasoning.

(8) On run 34's databases the views give every register slack through the
tile pins within 2.2 ps of the flat run at SS and FF. Runs 42 and 43,
built on them, give 2.3 ps at SS and 1.2 ps at FF.

(9) Run 34 gave the baseline, runs 36a to 36c the tile's power, the tile
views were checked on run 34's databases, and runs 37a to 40a the top's
tree, before the clean builds 41 to 43.

(10) Run 43, the release build: top setup +6.1 ps at SS and hold +9.1 ps
at FF, tile setup +38.1 ps and hold +5.8 ps, flat run setup +6.1 ps and
hold +24.2 ps at SS. The worst slew is 270.4 ps at the top and 288.3 ps in
the tile, whose flavour swap after the final route took run 42's 305.9 ps
net to 267.1 ps.

(11) Runs 42 and 43 route 31,248 of the top's own cells, against the
31,500 of the recovery's target and the specification's ceiling of 32,000.

(12) ``make bench-eco``: the ECO's twelve bench runs on the patched RTL
pass. In the sign-off of run 61 the patched RTL reaches 99.82% of lines and
99.40% of branches, and 29 of 30 mutants are killed; the survivor is
``neutral_feeder.sv`` line 282 (``~charged_busy`` stuck at 1), which the
patch leaves as release 1.1 had it and ``make prove-mutants`` proves
equivalent. The bench, gate-level runs and the four-state runs on the ECO's RTL and
netlist pass in run 61.

(13) Runs 45 to 54 are the ECO's trials, and runs 58 and 61 build release
1.2. On run 61's routed database the frozen and equivalence checks pass,
no start cell moved and only the two ties of bit 34 were removed, setup is
+22.0 ps at SS and hold +7.2 ps at FF, with the weight bits and bit 34
inside those figures, and the flat run gives +22.0 ps of setup at SS and +6.5 ps of hold at FF. The ECO adds 546
cells against the plan's first bound of 250; run 61 listed it in
``signoff/pending`` with its cause.

(14) In run 59, ``make bench-eco-edges`` built the ECO's bench with the
rewrite test of ``eco/edges_tb.patch`` and ran it on the patched RTL: the ``stalls``
test on ``pt_keep_min`` and on ``pt_keep_max``, and the rewrite test from 1
to 16383 and from 16383 to 1. The four runs passed. ``make
bench-eco-edges-bad`` ran them on three copies of the patched RTL with one
fault each (the compare taking > for >=, a rewrite of ``PT_KEEP`` that does
not land, and ``PT_KEEP`` written while running), and each copy failed them.
These runs are not in the sign-off bench list, so they are not run on the
netlists and add nothing to coverage or mutants.

(15) The ECO plan's bound was corrected after the trials (specification,
"Build as an ECO"): the keep flags that F1 calls for are 62 registers that
the first count did not hold, and the kit's scan flops have QN outputs only,
so new logic that reads a register in its true sense needs an inverter. Run
62, the clean build of commit ``0a2f49d``, adds 546 cells, and ``make
eco-cells-by-kind`` counts them from the ECO's cell report and routed
netlist:

======================================================  =====
Kind                                                    Cells
======================================================  =====
Registers: 14 of ``PT_KEEP``, 62 flags, 2 of bit 34     78
Clock gate                                              1
Inverters of start nets                                 33
Logic: inverters of new registers' QN                   16
Logic: other inverters                                  34
Logic: other cells                                      275
Patch                                                   437
Repair: buffers on new nets (slew)                      87
Repair: fanout buffers                                  13
Repair: scan enable buffers                             6
Repair: hold cells                                      3
Repair                                                  109
Added                                                   546
======================================================  =====

The patch's 437 cells are under the plan's about 440 and the repair's 109
under its 160. The plan's "about 85 inverters of QN outputs" compares with
the 83 inverters of the patch in all (33 of start nets and 50 in the logic),
of which 16 are driven by a new register's QN, through buffers where the
repair put them. The top routes 31,792 of its own cells, under 31,850, and
``puppi_top_eco`` gives SIGNOFF PASS in run 62 with the goal
``cells_added`` at 600.
