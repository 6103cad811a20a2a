Mutants in CI
-------------

Since all bench runs pass, ``make ci`` runs the top's mutants and coverage.
The first run (before the table sweep) left three survivors out of the 50
drawn, within the bars of 26 of 30 and 14 of 20. The survivor in a ΔR²
table bound was answered by the bound sweep in the single case (see "Bank
hand-over without idle cycles" for the bench). The CI run on the landing
commit passed mutants in 543 s and printed two survivors::

   survivor 10 (all): rtl/neutral_feeder.sv:282: '~charged_busy' stuck at 1,
     in the logic of u_neutral_feeder.stat_idle
   survivor 111 (control): rtl/neutral_feeder.sv:85: u_neutral_feeder.read
     stuck at 1 in 'read & (beat == LAST_BEAT)'

Both are taken as equivalent by reasoning, which no proof has confirmed.
``charged_busy`` is high only while a charged load waits for its region to
start, and in that state either the writer has not stopped or the credits
are not all back, so ``STATUS.IDLE`` is low without the term. ``read_last``
without a read only clears the neutral feeder's ``released`` flag at beat 23
of region 5, and that beat is reached without a read only when no early
release took place, because an early release is made only when the credits
cover the reads left. They stay listed here as weaknesses of the test set.
Coverage passed in CI; a run after the half-row change gave lines 99.8% and
branches 99.4%, and the two missed places are the
disable-while-aligning branch of ``input_writer`` and the test-mode branch
of ``reset_sync``.

Mutant survivors of release 1.0
-------------------------------

The mutants check of run 35 (``signoff run --release``) passed on both
levels but printed twelve survivors: nine of the tile's draw and three of
the top's. Run 34's own sign-off runs drew the same mutants, with the same
numbers and changes and the same survivors, and so did the runs below,
made after the new case was added: the draw follows the RTL alone. The
top's survivor 9 is the CI run's survivor 10 (same change, earlier draw).

.. code-block:: text

   puppi_tile  mutants  86.667 % (at least 85), 26 of 30 caught   75 % (at least 70), 15 of 20 caught
   puppi_top   mutants  93.333 % (at least 85), 28 of 30 caught   95 % (at least 70), 19 of 20 caught

The mutants check builds the tile's mutants into the top's bench under the
name ``puppi_tile``, so all eight tiles carry the mutant at once. The top's
mutants are drawn on the flattened top and sit in one instance. The table
lists every survivor with its change and its outcome.

========  =======  ===========================================================  =============================
Survivor  Draw     Change                                                       Outcome
========  =======  ===========================================================  =============================
tile 0    all      ``saturated_5`` stuck at 0 in lane 1, slot pair 5            killed by ``pair_units``
tile 6    all      ``padded[8]`` inverted in the mantissa OR of ``range_log2``  killed by ``pair_units``
                   (bit 6), lane 1, slot pair 2
tile 7    all      ``chg_data1[26]`` stuck at 1 in ``store_slot[0].load_word``  proved equivalent (14 s)
tile 23   all      ``chg_we[1]`` stuck at 0 in ``store_slot[4].write_word1``    proved equivalent (12 s)
tile 98   control  ``chg_slot1 == 4`` stuck at 0 in ``store_slot[4]``           proved equivalent (15 s)
tile 101  control  ``reset_tile`` stuck at 0                                    open, equivalent by reasoning
tile 102  control  ``chg_we[1]`` inverted in ``store_slot[4].write_word1``      proved equivalent (15 s)
tile 108  control  bit 0 of the constant inverted in ``chg_slot0 == 1``,        proved equivalent (12 s)
                   ``store_slot[1].write_word0``
tile 109  control  ``chg_we[0]`` inverted in ``store_slot[2].write_word0``      open, equivalent by reasoning
top 9     all      ``~charged_busy`` stuck at 1 in ``stat_idle``                proved equivalent (3 s)
top 32    all      bit 1 of bound B[4] inverted (12 becomes 14) in              killed by ``pair_units``
                   ``u_tile_4``, lane 1, slot pair 4
top 111   control  ``read`` stuck at 1 in ``read_last`` of the neutral feeder   open, proof undecided
========  =======  ===========================================================  =============================

The three survivors that a test can see each need a lone pair on one pair
unit. Survivor 0 needs a saturated term on a lane 1, slot 5 unit: the flag
then gives way to the shifted antilogarithm, whose 5-bit exponent field
drops the saturation. Survivor 6 needs ΔR² of 4 to 7 on a lane 1, slot 2
unit, where the mantissa takes the padded low bits of ΔR². Survivor 32
needs the ΔR² mantissa 12 or 13 on one unit of tile 4. The single case puts
each bound point on one unit only, no case reaches ΔR² below 8 on those
units, and the framing case's saturated sites lie on other units.

The new case
~~~~~~~~~~~~

``tests/cases/pair_units`` (``pair_units_case`` in ``model/gen_cases.py``)
holds 9 events. Every region has one isolated pair for each of its 48
charged words, with the neutral in lane 0 for half of them and in lane 1
for the rest, so two regions take all 96 pair units once. Each pair of
regions puts one kind of pair on every unit: a saturated term with the
pair unit's log ratio in 1792 .. 2047 and again from 2048, each ΔR² up to
16 that is a sum of two squares, and the ΔR² mantissa on and one below
each bound B[k] for k < 8. The words sit on a 7 x 7 grid with 146 between
cells and DR2_MAX is 4095, so no neutral sees a second charged word. The
generator checks in the model that every neutral sees its own word alone,
that each lone term's α moves under every change of its kind (the
saturation flag, a mantissa bit, a bound bit), and that each kind reaches
all 96 units; it fails otherwise.

.. code-block:: text

   pair_units charged  1296  neutral  1296  events   9  expected  1296  drops 0/0  neutrals 2592, ...
             pair-unit sites 2592: 27 of 27 kinds on all 96 pair units

The generator still writes the five locked cases byte for byte
(``make cases-check`` passes, and ``diff`` of each locked folder against a
fresh run is empty). The bench takes at most twelve runs, and a thirteenth
fails the design check (``fail bench/runs: 13 runs (at most 12)``), so the
APB run now takes ``+case=pair_units`` instead of ``random`` at both
levels. That run checks every event of its case, and the random case still
runs in the in-slot, stall and APB-reset runs. No ``[[extra_bench]]`` was
needed.

Runs
~~~~

Before the full check, the release's own mutant builds of both levels were
run on the new case from this tree (``+test=apb +case=pair_units``; the
release was built from the same RTL, bench and locked cases). Without a
mutant both passed; tile mutants 0 and 6 and top mutant 32 failed with
``output beat ... differs from the model``. Each run took 2 to 3 s.

Then ``signoff run --only lock,design,bench`` and ``--only mutants`` ran on
both levels with 4 jobs, on a shared machine with a load near 20.

.. code-block:: text

   puppi_tile  PASS  bench  15 of 15 items passed, 46 s
   puppi_top   PASS  bench  16 of 16 items passed, 50 s
   puppi_tile  PASS  mutants  93.333 % (at least 85), 28 of 30 caught   75 % (at least 70), 15 of 20 caught
   puppi_top   PASS  mutants  96.667 % (at least 85), 29 of 30 caught   95 % (at least 70), 19 of 20 caught

The table compares the mutants check of run 35 with the run on this change.

=====  ==========  ========  ========  =======================================  ======
Level  Run         All       Control   Survivors                                Time
=====  ==========  ========  ========  =======================================  ======
tile   run 35      26 of 30  15 of 20  0, 6, 7, 23, 98, 101, 102, 108, 109      981 s
tile   this case   28 of 30  15 of 20  7, 23, 98, 101, 102, 108, 109            229 s
top    run 35      28 of 30  19 of 20  9, 32, 111                               1588 s
top    this case   29 of 30  19 of 20  9, 111                                   857 s
=====  ==========  ========  ========  =======================================  ======

No mutant that an earlier run caught survives, and the top's check again
proved mutants 29 and 93 equivalent and set aside 8, 15 and 104. The run
times are not comparable with run 35's, which ran at other job counts and
loads. Coverage, run with the new bench list, is unchanged: the top's lines
99.817% and branches 99.381% (the same two places as before), the tile's
100% of both.

Proofs
~~~~~~

``make prove-mutants`` (``scripts/prove_mutants.py`` with the inputs in
``tests/proofs``) proves survivors 7, 23, 98, 102 and 108 in two steps, in
about a minute (57 to 70 s over two runs).

1. For each of them, the whole tile (store, pair array and adder trees) is
   compared with a copy that carries the mutant, written as an edit of
   ``rtl/puppi_tile.sv`` for the one generate slot that the mutant changes.
   Both are driven through ``store_bus.sv``, which leaves every input free
   but three load bus rules: ``chg_we[1]`` equals ``chg_we[0]``,
   ``chg_slot1[0]`` is 1, and while a load is written ``chg_slot1[2:1]``
   equals ``chg_slot0[2:1]``. Yosys matches the signals of the two copies
   by name (``equiv_make``) and proves all 9215 of them equal with
   ``equiv_simple`` and ``equiv_induct``, every register and output among
   them, from equal start states. Only the store's write decode
   (``write_word0``, ``write_word1`` and ``load_word`` of each slot) is
   left unmatched, because survivor 108 changes ``write_word0`` itself. The
   clock gate is modelled as the AND of clock and enable in both copies, so
   a matched register's clock is proved equal with its enable.
2. ``load_bus.sby`` proves the three rules at all eight tile ports of
   ``puppi_top`` with SymbiYosys (PDR, 1 s), with the tile replaced by a
   checker of its inputs, the clock gates as latch and AND under
   ``multiclock``, and the input writer, event buffer, neutral feeder,
   central reduction, standardizer, weight lookup, completion buffer, APB
   block and SRAM wrappers cut out, so that their outputs are free. It
   holds in functional mode (``test_se`` and ``test_mode`` at 0, as the
   mutants check holds them), for any input, from the eighth clock edge of
   a power-on reset on. An added false rule (no tile is ever written)
   fails at step 33, so loads are reached under these assumptions.

The tile proof fails as it should on a mutant that changes the tile: on
survivor 109 three signals stay unproven (``store_slot[2].shadow_enable``
and the enable of its clock gate), and on survivor 101 ``reset_tile``.

Open survivors
~~~~~~~~~~~~~~

Survivor 109 changes a single tile, since the tile then loads slot 2 from
the other tile's pair on its half-row bus and skips its own. With every
tile carrying it, as in the mutants check, tile 2i takes word 6(2i+1) + 2
and tile 2i + 1 takes word 12i + 2, both before the region's swap. The
same two terms are added, and because every term is non-negative the sum
is min(Σ terms, 2^28 - 1) in any grouping, so no output changes. No test of
the top can see it; a bench that mutates one tile alone would.

Survivor 101 stops the tile's reset from clearing the store. Every load
writes all 48 words, empty beats as unfilled words, a region starts only
after its load has ended, and the swap comes with the region's first
neutral beat, so every slot that a neutral meets after a reset was written
after it. The central reduction takes the tile sums only in cycles tagged
valid. A proof of these input rules at every tile port of the top was
tried as an extension of ``load_bus.sby`` with the neutral feeder kept: no
write and no neutral while a tile is in reset, and every neutral meets an
active copy taken from a store whose six slots were all written since the
reset. PDR proved 44 of its 48 assertions and left 4 undecided after 15
minutes, so it is not committed, and the tile-level step from these rules
to equal sums was not attempted.

Survivor 111 keeps the reasoning given above for the CI run. For 111
the neutral feeder was compared with its mutant under SymbiYosys, with
credits returned at most once for each read and outputs compared from
reset. PDR ran 20 minutes without a result, 5 minutes more with helper
invariants on the credits and the ``released`` flag, and ABC's ``dprove``
ended UNDECIDED after 87 s. That attempt is not committed.

Proof of the idle status
~~~~~~~~~~~~~~~~~~~~~~~~

Survivor 9 of release 1.0's draw, survivor 10 of the CI draw, is proved
equivalent by ``make prove-mutants``. The miter (``tests/proofs/idle_status.sv``)
keeps the input writer, the charged feeder and two neutral feeders, the
design's and the mutant's, which take the same inputs and are compared on
``stat_idle`` in every cycle. The APB block, the event buffer and the
completion buffer are cut out, so the configuration, the buffer words and
the credit returns are free inputs. Reset is held for the first two clock
edges and is free after them. ABC's PDR proves the miter and 23 helper
assertions in 3 s, and k-induction at depth 6 also passes.

.. code-block:: text

   PROVED top mutant 10: sby PASS, 3 s
   FIGURE mutant_proofs_failed 0
   prove-mutants PASS

The proof does not rest on the reasoning given above for the CI run. It
uses neither the credits nor the writer's stop: while ``charged_busy`` is
high, a charged bank half is still full, or the neutral feeder is active,
or its bank half is full, so ``stat_idle`` is low without the term. That
reasoning itself was not proved. Neither feeder reads its own
``stat_idle``, so the two tops keep one state while the two values agree,
which covers ``STATUS.IDLE`` and the writes that are allowed only while
idle. The proof holds in mode ``func`` (``test_se`` at 0), with the latch
model of the clock gates. It was seen to fail on an edit that also drops
``writer_stopped`` from the term (counterexample at step 7), and on a miter
without its assertion.

Draw of the gated pair unit
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pair unit's clock gates (specification, "RTL freeze") add RTL, and the
tile's draw changed with it from mutant 24 on. Survivors 6, 7 and 23 keep
their numbers and changes, and the tile's mutants check on the gated RTL
(before the new case) printed these three alone. With the ``pair_units``
case in the APB run, the tile's mutants check on the gated RTL printed two
survivors, 7 and 23, both proved equivalent above:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 129 s
           note: survivor 7 (all): rtl/puppi_tile.sv:79: chg_data1[26] stuck at 1 ...
           note: survivor 23 (all): rtl/puppi_tile.sv:78: chg_we[1] stuck at 0 ...

The proofs of 98, 102 and 108 keep release 1.0's numbers. Those mutants
are no longer drawn. The top's mutants check on the gated RTL, with the
new case, printed one survivor, release 1.0's survivor 9 under the number
that the CI draw gives it:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 676 s
           note: survivor 10 (all): rtl/neutral_feeder.sv:282: '~charged_busy' stuck at 1,
             in the logic of u_neutral_feeder.stat_idle

The sign-off and release runs of release 1.1 (runs 43 and 44) printed the
same survivors at both levels: tile 7 and 23, and top 10. Their gatesim
check, which repeats every bench run on the netlists, passed with the new
APB run (24 items at each level).

Weaknesses
~~~~~~~~~~

* Three survivors of release 1.0's draw (101, 109, 111) rest on
  reasoning alone.
* The new case puts the bound rows B[0] .. B[7] on every pair unit; rows 8
  to 63 still reach one unit each, through the single case, so a changed
  bound of those rows on another unit would survive.
* The proofs rest on the clock-gate models above, and the load bus proof
  on cutting out the neighbouring blocks; it says nothing about scan mode.
* ``make ci`` runs the top's mutants only; the tile's mutants ran here by
  hand.
