Runs 33 and 34: clean builds
----------------------------

Both runs are ``make signoff`` in a fresh clone with an empty ``build/``
folder, at 8 threads for every flow stage. Each rebuilds the tile from
synthesis to its views, the top from synthesis through the ECO to GDS, runs
``signoff run --record`` on both levels and then the project's own checks.
Nothing was copied between builds or run by hand; the GDS stream ran from
make in both.

Run 33 built commit ``081acf9``, the first commit with the input writer's
address change and without the ``[[retimed]]`` entry. Its tile is run 10's
again: the synthesis and routed netlists are byte for byte the same, and
sign-off gives the same figures. The top, synthesized from the changed RTL,
holds 27,357 cells (136 more than run 29's synthesis).

The top's sign-off failed on two pins, and passed the other 27 checks:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 1 pins over; worst _39370_/Y 0.3388 ns (at most 0.32)
   FAIL  slack        34 of 36 items passed
         fail hold/func/FF: -0.000161 ns (at least 0), cfg_dr2_max[4]_reg/QN to
              u_broadcast.upper_east_dr2_max[4]_reg/D; 1 of 17936 endpoints miss
   PASS  rtl          7 of 7 items passed

``_39370_`` is an INVx2 that drives a charged data bit across the spine to
the lower east tiles. Its slew was already 338.0 ps on the routed database
before the ECO, which did not look at slews. The hold path from ``cfg_dr2_max[4]``
was at +5.3 ps at FF in the ECO's plan, just above its 5 ps target, and the
full detailed route after the edits took 5.5 ps off it, mostly in the
changed wire of its one inverter.

The ECO stage was changed at both causes. The plan now sizes up the driver
of every net with a pin over 288 ps (90% of the limit) at SS or FF to the
next larger cell of its family, as far as hold through it allows, and it
repairs hold to 10 ps. On run 33's routed database the new plan sizes 21
drivers, the worst net from 362.7 to 266.3 ps, and puts delay cells ahead of
135 endpoints, each at 10 ps or more afterwards (run 33 itself had 1 resize
and 51 delay cells). The RTL comparison passed without any entry for renamed
registers, which settles finding C1.

Run 34 started from commit ``feed38b``, with the APB fix of finding C3, and
was brought forward to ``de7a695`` before its finish stage started, so that
the finish stage ran the changed ECO. The commits between touch no input of
an earlier stage, so every stage's inputs are those of ``de7a695``. The tile
is run 10's once more. The top synthesizes to 27,275 cells; global route has
no overflow, and detailed routing ends with 0 markers. The ECO plan made 25
resizes (one delay cell on a setup path and 24 slow drivers) and put delay
cells ahead of 129 endpoints. Four slow pins were left, because their
drivers are already the largest of their family (``_43610_`` is an
AO21x2 at 318.9 ps).

.. code-block:: text

   SIGNOFF PASS puppi_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS puppi_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  electrical   13 of 13 items passed   (worst slew place4794/A 0.3191 ns, at most 0.32)
   PASS  slack        36 of 36 items passed
   PASS  rtl          7 of 7 items passed     (7784 of 7786 registers proved, 2 on random cycles)

The figures against runs 10 and 32 are given below. Slacks are sign-off's,
in ps.

==============================  ===========  ===========  ===========  ===========
Figure                          Run 10       Run 32       Run 33       Run 34
                                (tile)       (top)        (top)        (top)
==============================  ===========  ===========  ===========  ===========
Setup at SS                     +24.4        +13.0        +16.5        +15.7
Setup at FF                     --           +244.6       +237.9       +240.6
Hold at SS                      +29.0        +6.3         +5.4         +13.6
Hold at FF                      +7.8         +4.9         -0.2         +8.5
Worst slew at SS (ps)           --           --           338.8        319.1
Synthesized cells               21,296       27,221       27,357       27,275
Routed cells                    21,309       33,727       33,357       33,115
IR drop VDD                     0.28%        1.77%        1.78%        1.77%
Power (mW)                      11.47        170.23       170.48       170.24
Flat setup at SS, make measure  --           +7.4         +13.8        +6.6
Flat hold at FF, make measure   --           +4.9         -0.2         +4.5
==============================  ===========  ===========  ===========  ===========

Every step of ``make signoff`` passed: the tile's views, the top to GDS, both
sign-off runs, ``make measure`` (10 of 10), the four-state runs on the RTL
and on the netlist, and the scan shift at both levels (4 tile chains, and
36 top chains with 29,502 flops). In run 34 the top's detailed route took
42.9 minutes and its finish stage, with the ECO, 39.0 minutes, at 8 threads.

Weak points that remain: the worst slew is 0.9 ps under the limit on a net
whose driver cannot grow, and only a buffer in the net would give it
margin. The ECO still routes every signal net again, so the slack it
repairs to has to cover the route's own drift, which was 5.5 ps on one path
in run 33.
