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

Run 34 built the commit with the APB fix of finding C3 and, from the finish
stage on, the changed ECO stage (the clone was brought forward before the
stage started, and the commits between touch no earlier stage's inputs).
