==============================================================================
Kiwano-PUPPI engine specification
==============================================================================

.. sectnum::

Design
======

Kiwano-PUPPI is the pileup-per-particle weighting engine of one detector
sector of the Level-1 trigger correlator ASIC. The chip carries six engines.
Each engine receives six regions in every 150 ns event slot, with up to 48
charged and 48 neutral candidates in each region, and returns every neutral
candidate with a weight between 0 and 255/256.

For each neutral the engine forms the sum of pT²/ΔR² over the charged
candidates of the primary vertex that lie inside a ΔR² window. The base-2
logarithm of that sum (α) is standardized with the median and RMS of the
neutral's class, and the result addresses a weight map. The weighted neutral
leaves on a 128-bit valid/ready stream.

The engine is hardened in ASAP7 at 943 ps (1.06 GHz) at the SS corner
(0.63 V, 100 C). It consists of eight identical tiles (``puppi_tile``) and a
top level (``puppi_top``) with ten SRAM macros. The planned size is 26,000
placed cells per tile and 16,000 cells of the top's own logic, about 224,000
cells in total.

The table below gives the main figures.

=================================  ==========================================
Figure                             Value
=================================  ==========================================
Core clock ``clk``                 943 ps (1.06 GHz); 10 ns in scan shift
APB clock ``pclk``                 10 ns, asynchronous to ``clk``
Throughput                         two neutrals per cycle, one region per 24
                                   cycles
Latency, buffer read to output     28 cycles, output not stalled
Regions per event                  6
Candidates per region              48 charged, 48 neutral
Charged candidates per tile (C)    6 (``CHARGED_PER_TILE``, 4 to 6)
SRAM macros                        8 x ``fakeram_256x64``,
                                   2 x ``fakeram7_256x32``
=================================  ==========================================

Data flow
=========

Units
-----

The engine is built from the units below. Each is one module in one file.

=====================  ======  ==============================================
Unit                   Level   Function
=====================  ======  ==============================================
``input_writer``       top     Accepts both regionizer streams, aligns them
                               to one event, converts each charged pT to
                               log2(pT²), writes the buffer bank, keeps the
                               beat count of each region, counts drops
``event_buffer``       top     Eight 256x64 macros: {neutral, charged} x
                               {lane 0, lane 1} x {bank A, bank B}, with the
                               bank multiplexer and read registers
``charged_feeder``     top     Reads region r+1's charged words while region
                               r computes and loads them into the tiles'
                               shadow stores
``neutral_feeder``     top     Starts regions, reads two neutrals per cycle
                               against the completion credits, swaps banks
``broadcast``          top     Registered fan-out of neutral operands and of
                               the charged load bus to the eight tiles
``puppi_tile``         tile    C charged candidates in a double-buffered
                               store, 2 x C pair units, two adder trees
``pair_unit``          tile    One neutral against one charged candidate:
                               ΔR², window, log-domain division, antilog
``central_reduction``  top     Saturating sum of the eight partial sums of
                               each lane
``standardizer``       top     log2 of the sum, class, median and RMS
                               scaling, weight-map address
``weight_lookup``      top     Two 256x32 weight-map macros, one per lane
``completion_buffer``  top     Holds each in-flight neutral's own fields,
                               joins the weight, applies the hard-neutral
                               keep, drives the output stream, returns
                               credits
``apb_config``         top     APB slave, crossing into the core domain,
                               registers and tables
``reset_sync``         both    Reset synchronizer
``port_gate``          top     Lowers the stream handshake outputs during a
                               core reset
``clock_gate``         both    Wrapper of the kit's integrated clock gate
``sync_2ff``           both    Two-flop synchronizer of a level
``sram_256x64``        top     Wrapper of ``fakeram_256x64``
``sram_256x32``        top     Wrapper of ``fakeram7_256x32``
=====================  ======  ==============================================

Lanes and words
---------------

Every 128-bit beat carries two 64-bit candidate words. Bits 63:0 are lane 0
and bits 127:64 are lane 1. Word w of a region is carried by beat w/2 in lane
w mod 2. Each lane has its own buffer macros, its own pair units in every
tile and its own weight map, so the two lanes run side by side through the
whole engine.

Charged candidates in the tiles
-------------------------------

The charged words of a region are assigned to the tiles in word order.
Charged word w (w = 0 .. 8C-1) is held by tile w / C in slot w mod C. With C
below 6 the words from 8C onwards are dropped and counted. Each tile holds C
slots, and each slot feeds two pair units, one for each neutral lane, so
every neutral meets every charged candidate of its region in a single pass.

Arithmetic
==========

Formats
-------

All arithmetic is integer, and every discarded bit is truncated. A right
shift of a signed value truncates towards minus infinity.

==================  =========================================================
Quantity            Format
==================  =========================================================
pT                  unsigned 14 bits, 0.25 GeV per count
η, φ                signed 10 bits, region-local, π/720 per count
Logarithms          base 2, signed 7.6 fixed point (13 bits, 1/64 per
                    count)
Pair terms, sums    unsigned 28 bits, saturating at 2^28 - 1
Weight              unsigned 8 bits, weight/256
==================  =========================================================

Range-matched logarithm
-----------------------

The logarithm of a positive integer X is formed as in the range-addressable
look-up table of *Recursive Architectures for 2DLNS Multiplication* (section
"RALUT Structure"): the integer part is the position of the leading one, and
the fraction comes from matching the following bits against a set of ranges
rather than exact addresses.

For X >= 1 let e = floor(log2 X). The mantissa m is the eight bits below the
leading one, (X << (8 - e)) mod 256 for e < 8 and (X >> (e - 8)) mod 256
otherwise. The fraction F(m) is the largest k in 0 .. 63 with B[k] <= m,
where B[k] = ceil(256 (2^(k/64) - 1)):

.. code-block:: text

   k  0..15   0   3   6   9  12  15  18  21  24  27  30  33  36  39  42  46
   k 16..31  49  52  56  59  62  66  69  73  76  80  84  87  91  95  99 103
   k 32..47 107 110 114 118 123 127 131 135 139 144 148 152 157 161 166 170
   k 48..63 175 180 184 189 194 199 204 209 214 219 224 230 235 240 246 251

LOG(X) = 64 e + F(m), in units of 1/64.

Antilogarithm
-------------

For a fraction f in 0 .. 63 the table A(f) = floor(256 x 2^(f/64)) gives a
nine-bit mantissa:

.. code-block:: text

   f  0..15  256 258 261 264 267 270 273 276 279 282 285 288 291 294 297 301
   f 16..31  304 307 311 314 317 321 324 328 331 335 339 342 346 350 354 358
   f 32..47  362 365 369 373 378 382 386 390 394 399 403 407 412 416 421 425
   f 48..63  430 435 439 444 449 454 459 464 469 474 479 485 490 495 501 506

Charged pT²
-----------

The input writer replaces each charged pT (P) by LP = 2 LOG(P), the 7.6
logarithm of pT², in 0 .. 1790. A charged word with P = 0 is an empty slot
and never contributes.

Pair term
---------

A pair unit takes the neutral's η and φ and one charged candidate:

1. Δη = η(neutral) - η(charged) and Δφ = φ(neutral) - φ(charged), 11 bits
   signed.
2. The pair is out of the window if abs(Δη) > 255 or abs(Δφ) > 255.
3. D = Δη² + Δφ², 17 bits.
4. The pair contributes only if the charged slot is filled, its
   primary-vertex flag is 1, D >= 1, the pair is in the window, and
   ``DR2_MIN`` <= D <= ``DR2_MAX``.
5. x = LP - LOG(D) + 640, signed. The constant 640 is the pair term's scale:
   a term counts in units of 2^-10 of (0.25 GeV)² / (π/720)².
6. If x < 0 the term is 0. Otherwise, with e = x >> 6 and f = x mod 64, the
   term is 2^28 - 1 for e >= 28, and (A(f) << e) >> 8 otherwise.

A pair that does not contribute gives a term of 0. The division of pT² by
ΔR² is therefore a subtraction of logarithms, and both conversions go
through the tables above.

Sums
----

Each tile adds the terms of its C slots for each neutral lane, and the
central reduction adds the eight partial sums. Both saturate at 2^28 - 1.
Because every term is non-negative, the result is min(Σ terms, 2^28 - 1)
whatever the order of the additions.

Standardization and weight
--------------------------

For the sum S of a neutral:

1. α = LOG(S) - 640 for S >= 1, and α = -4096 for S = 0. α is a signed 13-bit
   code, -640 .. 1151 for S >= 1.
2. The pT band b is the number of thresholds ``PT_BAND0`` .. ``PT_BAND2``
   that the neutral's pT reaches or exceeds (0 .. 3). The thresholds are
   counted one by one, so their order does not matter.
3. The η band h is the field of ``ETA_BANDS`` for the region's position in
   its event (0 .. 3).
4. The class is k = 4 h + b.
5. d = α - ``MEDIAN[k]`` (signed), p = d x ``RMS_INV[k]``, q = p >> 10.
6. The weight-map address is q + 128, clamped to 0 .. 255.
7. The weight w is byte h of the word at that address in the weight map of
   the neutral's lane (bits 8h+7 .. 8h).
8. The weighted pT is (pT x w) >> 8.

A neutral kept by ``PT_KEEP`` leaves with w = 255 and its own pT in place of
steps 7 and 8 (section "Hard-neutral keep").

A neutral with pT of zero is an empty slot. It leaves as a word whose fields
are all zero except the event number bits.

Schedule
========

Event buffer
------------

Each of the eight buffer macros holds 256 words of 64 bits. A bank holds one
event: 6 regions of 24 words in each lane, at address 24 r + b for beat b of
region r. The neutral macros keep the input word unchanged. The charged
macros keep the converted word below.

==========  ===================================================================
Bits        Charged buffer word
==========  ===================================================================
12:0        LP, log2(pT²) in 7.6
22:13       η
32:23       φ
33          primary-vertex flag
34          filled: pT is not zero
63:35       zero
==========  ===================================================================

The macros are single-port, so a macro is never read and written in the
same cycle. Each half of a bank (charged or neutral) is written with one
whole event and read only after that half of the event is complete. It is
written again only after it has been read completely. The charged and
neutral halves swap banks independently. At full rate every macro is
read or written in every cycle, so a hand-over may leave no idle cycle. The
full flag of a half rises in the cycle after the last write has reached the
macros, so the first read follows it directly. The feeder releases a half
before its last read, early enough that the next event's first write
reaches the macros in the cycle after that read. The charged loader never
stalls and releases its half three cycles ahead. The neutral feeder can
stall on credits, so it releases at beat 21 of region 5 when the credits
held and returning cover the two reads left, at beat 22 when they cover
one, and otherwise at beat 23. The beat count of each region is
kept in flops beside the bank. Beats beyond the count of a region are read
as empty slots, so short regions are padded without write cycles.

Event framing
-------------

Each input stream is framed on its own:

* A beat with ``first`` begins an event at region 0, beat 0. If the previous
  event was not complete, it ends there: its open region is closed with the
  beats received, and its regions not yet begun are empty.
* A beat with ``last`` closes its region. The sixth ``last`` completes the
  event.
* Beats that arrive after the 24th of a region and before its ``last`` are
  dropped and counted. On the charged stream, beats from 4C onwards are also
  dropped and counted.
* After an event is complete, beats without ``first`` are dropped and
  counted until a beat with ``first`` arrives.

Whatever was received, every event leaves as six regions of 24 output beats.

Stream alignment
----------------

The first beat of every event carries the event number in bits 63:56 of its
lane 0 word on both streams. Whenever the engine is enabled (after a core
reset and after every disable), the input writer aligns the streams before
it writes. Each stream drops beats until it holds a beat with ``first``.
When both streams hold one, their event numbers are compared. If they are
equal, both events are taken. Otherwise the stream with the older number (A
is older than B when (B - A) mod 256 is 1 .. 127) drops that beat and keeps
dropping until its next ``first``, and the comparison is made again. If they
differ by exactly 128, the charged stream's beat is dropped. A stream that
holds a ``first`` beat waits with ``ready`` low while the other stream drops
beats. Outside alignment the event numbers are not compared.

Disable and drain
-----------------

When ``CTRL.ENABLE`` is cleared, the input writer takes the latest event
begun on either stream as the last one. Each stream keeps accepting beats
until it has completed that event, and then holds ``ready`` low. If a stream
receives a beat with ``first`` in place of the rest of that event, the event
ends there and the beat is held, not written; it is taken through alignment
after the next enable. The engine then processes every region that it holds
and becomes idle (``STATUS.IDLE``) once the last output beat has been
accepted. Configuration that may change only while idle is listed in the
interface document.

Region schedule
---------------

Regions are processed in event order and in region order within an event.
The charged set of a region is loaded into the tiles' shadow stores during
the 24 cycles before the region starts, while the previous region computes.
A region starts when its neutral half is complete in the buffer and its own
charged set is in the tile stores. Loading ahead is how full throughput is
reached, not a condition for starting, so the last region before a pause in
traffic leaves without waiting for the next event.

The exact rule is given over port events in the interface document
(section "Neutral buffer reads"). With both streams at full rate and the
output never stalled, regions start every 24 cycles across event
boundaries, and an event of six regions takes 144 of the 159 cycles of its
slot.

Credits
-------

The completion buffer holds 32 beats. The neutral feeder reads a beat only
when it holds a credit for a free entry, so an output stall holds the feeder
and never the pipeline, which has no stall input. A credit comes back three
cycles after the output handshake that frees its entry. The round trip of a
credit is 28 + 3 = 31 cycles, below the 32 entries, so credits never limit
an unstalled stream.

Latency
=======

A neutral read from the buffer in cycle t leaves on ``jet_data`` in cycle
t + 28 when the output is not stalled. The budget of the specification is
34 cycles. The stages are given below, in the cycle at which each stage's
register output is valid.

==============================================  =======  ===========
Stage                                           Cycles   Valid at
==============================================  =======  ===========
Macro read (address in cycle t)                 1        t + 1
Bank multiplexer and read register              1        t + 2
Spine centre register                           1        t + 3
Half-row register, two tiles each               1        t + 4
Tile, ports to partial sums                     11       t + 15
Return register at the spine centre             1        t + 16
Eight-way reduction                             2        t + 18
log2 of the sum                                 2        t + 20
Class, median subtraction and RMS scaling       2        t + 22
East trip register                              1        t + 23
Weight-map address register                     1        t + 24
Weight-map read                                 1        t + 25
Byte select                                     1        t + 26
pT x w partial product                          1        t + 27
Sum and output register                         1        t + 28
==============================================  =======  ===========

Inside the tile the 11 stages are the input register, Δη and Δφ with the
window clamp (1), the squares and ΔR² (2), the window compare and LOG(ΔR²)
(2), the log subtraction and antilog (2), the adder tree (2) and the output
register. The charged load bus has the same depth as the neutral operands
from the macro read to the tile's ports, so the charged set that a region
uses is complete one cycle before its first neutral reaches the tile.

The distance and antilog registers of a pair unit load only while their
pair can still add to the sum. Stage 1 loads when the charged slot is
filled, on the primary vertex and within 255 of the neutral in η and φ,
stages 2 and 3 follow that flag, stage 4 loads when ΔR² also lies in the
window, and stages 5 and 6 load when the term is not forced to zero. The
flag that travels beside each stage loads in every cycle, and a held stage
is read only when its flag is set, so the terms are those of free-running
registers. The charged pT field and the term register load in every cycle.

Clocks, resets and modes
========================

Clocks
------

=========  ===========  ====================================================
Clock      Period       Use
=========  ===========  ====================================================
``clk``    943 ps       core; 10 ns in mode ``shift``
``pclk``   10 ns        APB, asynchronous to ``clk``
=========  ===========  ====================================================

Every register group with an enable is clocked through ``clock_gate``,
which wraps ``ICGx2_ASAP7_75t_R`` with its scan enable on ``test_se``.

Resets
------

Each reset acts on its own domain only.

``rst_n`` is the core reset, active low and asynchronous at the pin. It is
synchronized on both edges by ``reset_sync`` in the ``clk`` domain. The
synchronized reset first clears ``port_gate``, which lowers
``rgn_chg_ready``, ``rgn_neu_ready`` and ``jet_valid`` from ``clk``
registers, and then asserts the core reset tree, which is registered at the
spine centre, at each row half, at each tile's branch and once more inside
the tile. The core uses synchronous resets, because ASAP7 scan flops have no
asynchronous reset. The order keeps the neighbours' handshakes synchronous
to ``clk`` and ensures that no beat is accepted while the logic behind a
port is in reset.

``rst_n`` also reaches the ``pclk`` domain through a second ``reset_sync``,
so the APB side answers core-register accesses with an error while the core
is in reset, and never leaves a request open across it.

``presetn`` is the APB reset, active low, synchronized in the ``pclk``
domain. It clears the APB state machine and the request side of the
crossing. The core side completes the handshake on its own when the request
falls, and the APB side issues no new request until the acknowledge is low,
so a reset of either side alone leaves no phantom request.

Configuration registers are in the core domain and are reset by ``rst_n``
alone. The weight maps are SRAM and keep their contents through both
resets.

The minimum reset lengths follow from the synchronizer and tree depths.

===========  ===============================  ================================
Reset        Minimum low time                 Derivation
===========  ===============================  ================================
``rst_n``    4 ``pclk`` periods and 16        3 ``clk`` edges to synchronize,
             ``clk`` periods                  1 for the port gate, 4 for the
                                              reset tree; 4 ``pclk`` edges for
                                              the APB side to see the reset
                                              and drop its request
``presetn``  4 ``pclk`` periods               3 ``pclk`` edges to synchronize,
                                              1 to clear the state machine
===========  ===============================  ================================

The handshake outputs fall at the third ``clk`` edge after ``rst_n`` falls,
or at the fourth where the synchronizer resolves late, so beats may still be
accepted up to that edge. Those beats are lost with the rest of the engine's
state. From the next edge until the engine is enabled again, no stream
handshake completes. After ``rst_n`` rises, ``CTRL.ENABLE`` is 0, so the
ready outputs stay low until software enables the engine.

Modes
-----

=========  ================================================  =========
Mode       Conditions                                        ``clk``
=========  ================================================  =========
``func``   ``test_se`` = 0, ``test_mode`` = 0                943 ps
``shift``  ``test_se`` = 1, ``test_mode`` = 1, chains shift  10 ns
=========  ================================================  =========

Scan is full. Chains are separated by clock domain and never end on the
first stage of a synchronizer. The tile has four chains. The top brings each
tile chain to its own port pair and adds four chains of its own (three on
``clk``, one on ``pclk``), so the top has S = 36 chains. In ``test_mode``
the reset synchronizers pass their reset input straight through, so the
resets are controllable from the pins.

Floorplan and clocking
======================

Tile
----

The tile's core is its placed cell area over 0.54, at an aspect of 2:1.
The plan's 26,000 cells of about 0.17 um² gave a core of about 128 x 64 um.
At C = 6 the routed tile holds 21,309 cells in 2,900 um², so the outline
was fixed at RTL freeze from routed run 5 and is given below. Every port
sits on the long edge that faces the spine.

The frozen outlines of both levels are given below.

=================  ======================  ===================================
Level              Die (um)                Notes
=================  ======================  ===================================
``puppi_tile``     104.976 x 54.000        core 102.816 x 51.840 (192 rows),
                                           1.08 um margin, 54.4% utilization
``puppi_top``      490.212 x 172.530       channels 5.424 um between tiles,
                                           spine 56.97 um between the rows
=================  ======================  ===================================

The tile routes on M1 to M6. Its grid has M1 and M2 rails, M5 straps and M6 straps,
and the M6 straps are its supply pins.

The tile's clock enters at the middle of its spine edge. Its tree is built
in the tile, and its insertion delay is given to the top by the tile's
timing view.

Top
---

The top is a wide rectangle with the spine across its middle. Four tiles sit
above the spine in orientation R0 and four below in MX, so every tile's pins
face the spine. Channels between tiles in a row are 10 um or less.

The spine runs west to east in data-flow order: the buffer block, the input
writer and feeders, the broadcast root and the central reduction at the
spine centre, the standardizer, the completion buffer, and the two
weight-map macros flush with the core's east edge, over which the jet pins'
nets pass on M6. With the maps west of the completion buffer, as first
planned, the buffer was placed on both sides of them, and global routing
left 324 overflows over the maps (run 16).

The eight buffer macros form a block west of the tile columns, in two
columns of four, one M4 pitch apart, that span both tile rows. Each lane's bank A and bank B
macros face each other (MY against R0) across a cell channel that holds the
bank multiplexer and read register, so one read bus per lane leaves the
block and no tile net crosses a buffer macro. The weight maps stand at the
east end of the spine. Macros keep R0 or MY, so their M4 pins stay in the
preferred direction.

With the frozen tile of 105 x 54 um, channels of 5.4 um and a buffer block
of 49.7 um, the top is 490.2 x 172.5 um and the spine 57 um high. The
spine height is set by the horizontal nets that cross it (neutral operands,
load bus and partial sums, about 1,100 nets near the centre) against the M2,
M4 and M6 tracks, and by the 42 um height of the weight-map macros.

Top clock tree
~~~~~~~~~~~~~~

The top's clock enters on the south edge at the middle channel (``clk``,
between ``u_tile_5`` and ``u_tile_6``). A trunk of BUFx12f buffers carries
it up the channel to the spine's centre line, halfway between the tile rows,
and along that line east and west as a balanced binary tree of three levels.
Every branch of one level has the same length, so the eight ends of the
trunk (the taps) see the same arrival. The flow finds the pin, the tile rows
that bound the spine and the span of the clock sinks along it by query. The
trunk's centre is the middle of that span, and its taps divide the span into
eight equal slices.

Each clock gate is cloned until a copy drives at most 20 registers within
40 um of half-perimeter, and the copy stands amid its registers. In each
slice the gate copies and the free registers are grouped the same way, at
most 16 gate copies or 20 registers within 40 um, and each group has a leaf
buffer at its centre: a BUFx4 for registers, a BUFx8 for up to eight gate
copies and a BUFx12 for more. The leaf buffers of one kind share tap nets
of at most eight loads, each driven by a tap buffer of its own at the last
branch point. A gated register is therefore five buffers and its gate
from the pin, and a free register five buffers. The flow builds these one-level
local trees itself, because the tree builder's trees below the tap nets
were two to five buffers deep within one slice. The tree builder makes only
the ``pclk`` tree.

The free registers' tap nets, which lack the gate's delay, and any tap net
whose registers' mean arrival is more than 10 ps ahead of the target are
delayed at their roots, by delay cells ahead of their tap buffer. The
target is the latest tap net's mean, or later where a macro cannot be
brought far enough ahead of the registers (below), up to a register mean
of 340 ps at SS in the tree stage's estimate. These trims, and the delay
cells of the macro branches, are the tree's only delay cells, and the tree
holds at most 250 of them.

The trunk is meant for M6 and M7, the upper clock layers. The table below
gives the delay of one trunk stage at SS: a BUFx12f driving an M6 wire into
the next BUFx12f, from the cells' Liberty tables and the wire's Elmore delay
with the kit's figures (11.9 ohm/um and 0.176 fF/um).

==========  ==========  ===========  ==================
Wire (um)   Stage (ps)  Per um (ps)  Far-end slew (ps)
==========  ==========  ===========  ==================
60          28.8        0.48         23
80          34.4        0.43         30
100         41.1        0.41         40
120         47.8        0.40         51
160         63.6        0.40         79
==========  ==========  ===========  ==================

The delay per um flattens beyond 100 um, while the slew grows with the
square of the length. A trunk segment is therefore at most 120 um long,
which holds its slew near 50 ps and its delay within 2% of the best. A
BUFx12, with half the input capacitance and a weaker output, is 17% slower
per um at the same length. The sinks span about 22 to 475 um along the
spine (the buffer block's channel to the weight maps), so the trunk's
centre stands near x = 248 um and its branches are 113, 57 and 28 um long.
Each branch has a buffer of its own at its branch point, so no segment is
longer than 120 um and the register tree needs no repeaters. The riser is
86 um long from the pin to the centre line, with a jog of about 21 um from
the channel to the trunk's centre.

The tiles and SRAMs take their clock from a macro line, which a second
BUFx12f at the pin feeds. It rises beside the riser and runs along the
centre line from the westmost to the eastmost macro pin, with a BUFx12f at
most every 120 um. The macros hang on the line in pairs: the two tiles of a
column, across the spine, and each SRAM with its twin across the buffer
block's channel or the other weight map. A pair takes a BUFx12f from the
line at the point whose arrival matches its aim and a BUFx12 at each pin.
The line keeps the macros' branches off the register tree, where they had
slowed the level-1 nets and the taps below them by up to 25 ps.

The sink groups and their aims are given in the table below. The top's
registers set the reference, and the macros are aimed against their mean
arrival.

======================  ==============================================  =====================================
Sink group              Clocked from                                    Aim at SS
======================  ==============================================  =====================================
Gated registers         Leaf buffer and gate copy below a tap net       Reference (mean arrival)
Free registers          Leaf buffer below a tap net                     The trims' target (above)
Tile ``clk`` pins       Macro line, branch per column                   Mean less the tile's insertion delay
                                                                        (``block_insertion_ps``)
SRAM ``clk`` pins       Macro line, branch per pair                     Mean less ``sram_clock_advance_ps``
``pclk`` registers      The tree builder's tree from the ``pclk`` pin   Balanced among themselves
======================  ==============================================  =====================================

The tile's insertion delay is the figure that the tile's timing view gives
from its ``clk`` pin to its registers at SS, 140 ps for the current tile. It
is a setting of the top's clock script and must follow the tile when the
tile is rebuilt. The SRAMs are clocked 60 ps ahead of the registers, which
covers the macros' 50 ps hold time without hold buffers on their inputs. A
pair whose branch point is early for its aim gets delay cells ahead of its
branch buffer, and once the tree is timed, each macro pin still more than
10 ps early gets delay cells ahead of its pin buffer.

The expected arrivals at SS are given below, from the stage delays above.
At FF the trunk runs at about 0.67 of its SS delay. The run records give
the measured figures.

======================================  =========
Point                                   SS (ps)
======================================  =========
Trunk centre, after the riser           60
Tap buffer inputs                       180
Leaf buffers                            250
Registers, mean                         340
Tile ``clk`` pins                       200
SRAM ``clk`` pins                       280
======================================  =========

Several things are given up. Only the registers below one tap net are
balanced by structure, and the taps are matched by their equal branches and
by the trims at their roots. A delay cell driven by the trunk's edge runs
about 17 ps slower than its figure, so the trims leave up to 30 ps between
tap nets. The macro line delays about 0.5 ps per um, so the tiles at the
row ends, about 250 um of line from the pin, and the SRAMs in the buffer
block's corners, about 330 um, arrive no earlier than about 220 and 310 ps
at SS. With the registers at their own latest tap, near 320 ps, the row-end
tiles would lead by about 100 ps and the corner SRAMs by 10 ps. The
registers are therefore delayed to 340 ps, which gives up 20 ps of the
shorter tree and still leaves the corner SRAMs about 25 ps short of their
60 ps lead. The port registers hang on the taps of their slices like any
other register, with no branch of their own, and the port budgets count
from the mean arrival of their own group. The flow has one layer range, M4
to M7, for every clock net, and the global router put most of the trunk on
M4 rather than M6 and M7.

Power grid and IR drop
----------------------

The top routes signals on M1 to M7, and M8 and M9 carry power. Its grid has
M7 straps that land on the tiles' M6 pins and on the spine's M6 straps, and
an M8 and M9 mesh above. Each rail's bumps lie on a 50 um grid, the two
rails offset by 25 um in x and y, and each bump is modelled as feed points
across a 16 um pad over M9, on each M9 strap of its net under the pad. The
mesh straps are 2 um wide, the widest that the kit's rules allow, with 1 um
to the next strap at least, and each net has one every 50/7 um (7.14 um) in
both directions, with the other net's half-way between. Because 50 um is an
odd multiple of half that pitch, every bump lies over a strap of its own net,
and its pad spans three. Over the SRAMs a macro grid adds M5 straps, 0.312 um
wide with each net every 2.16 um, which meet the macros' M4 pins, and M7
straps with each net every 5.4 um, which join the M6 straps and the mesh.
Each SRAM macro is counted at 3 mW. The static drop of 3% per rail is shared
as 1.0% in the tile and 2.0% at the top, since the drops of the two levels
add.

RTL freeze
==========

The RTL was frozen at commit ``dddd159``, with the tile and top outlines of
the table in "Floorplan and clocking". A later change to ``rtl/`` needs a
reason from a report, a review finding or a failing test, given in its
commit message.

Changes since the freeze:

- Slot 1 of a charged pair takes the odd word of the pair, so with an even C
  its lowest bit is always 1. The charged feeder and the broadcast register
  only its upper bits and drive the lowest bit as a constant. The reason is
  sign-off's RTL comparison of run 27: synthesis removed the seven registers
  that held the constant bit, so the tiles' ``chg_slot1[0]`` inputs had no
  register partner and differed from the RTL in the first cycles.
- The input writer forms the buffer write address from the region counter
  directly, without the named product ``region_base``. Bit 3 of that product
  is a copy of ``region_q[0]``, so synthesis kept one flop and named it
  ``region_base[3]_reg``. The reason is sign-off's RTL comparison of run 29:
  on the routed netlist it found no partner for the neutral stream's counter
  and left 151 registers and 5 outputs unproved. Run 29's synthesis and
  routed netlists hold the same flop names, so no flow step renamed the flop.
- The APB side loads ``apb_prdata`` from the core's response only in an
  access phase. The reason is the testbench's sweep of both resets through a
  configuration read: with ``rst_n`` and ``presetn`` falling together in
  ``pclk`` cycles 3 and 4 of a ``CTRL`` read, 22 of 152 sweep points saw the
  response on ``apb_prdata`` for one ``pclk`` cycle with ``apb_psel`` and
  ``apb_pready`` low, which the interface's "Transfers" forbids.
- The pair unit's distance and antilog stages are clock-gated by the
  flags that travel beside them (section "Latency"). The reason is the
  power split of run 34 (run record "Run 34: power baseline of release
  1.0"): the twelve pair units take 8.89 of the tile's 11.46 mW, mostly in
  registers that load in every cycle, while in the sustained workload only
  24.5% of the pair cycles are within the distance limits on a filled
  primary-vertex slot and 5.5% add a term. No stage is added or removed, so
  every cycle count stays as it was.

Hard-neutral keep
=================

Pileup neutrals are soft, while a hard neutral that the weight map turns
down is lost to the jet energy. Release 1.2 therefore keeps every neutral
whose pT reaches a programmable threshold, whatever its α. The threshold is
the idle register ``PT_KEEP``, in the pT format (0.25 GeV). Its reset value
is 0, which disables the rule, and release 1.1's behaviour is the case
``PT_KEEP`` = 0.

Rule
----

When ``PT_KEEP`` is not zero, a neutral with pT >= ``PT_KEEP`` is kept. A
kept neutral leaves with weight 255, a weighted pT equal to its own pT
rather than (pT x 255) >> 8, and bit 34 of its output word set. Its α, η,
φ, particle id and event number are the same as in release 1.1. Every other
neutral leaves exactly as in release 1.1, with bit 34 clear. An empty slot
has a pT of 0 and is therefore never kept. The two lanes apply the rule
independently.

``PT_KEEP`` is held in ``apb_config`` by the block ``pt_keep_register``,
behind its own clock gate, and is cleared by the synchronous core reset,
like the pT band thresholds. The block also gives the register's read-back
and a flag that the threshold is not zero. It changes only while the engine
is idle, so no neutral in flight sees it change.

Decision in the completion buffer
---------------------------------

The rule is applied once for each lane, by a ``keep_compare`` block in the
join cycle, and its result travels with the neutral. The table below gives
the cycles for a neutral read from the buffer in cycle t, counted as in
section "Latency".

=========  ==================================================================
Cycle      Step
=========  ==================================================================
t + 26     Join cycle. The pT fetched for the joining entry (``fetch_pt``, a
           register) is compared with ``PT_KEEP``. The result is written into
           the entry beside the weight and α, as the entry's keep flag.
t + 27     Partial product register. For a kept neutral it takes the pT in
           place of pT x w: bits 12:0 go to bits 20:8 of the sum row, bit 13
           to bit 21 of the carry row, the rest of the carry row is cleared
           and the low sum bits are left as they are, since they can't carry
           into the weighted field. Bit 21 of the sum row is zero for any
           pT x w.
t + 28     Output register. Bit 34 is the entry's keep flag, and the flag
           forces the weight to 255.
=========  ==================================================================

The entry and the output bypass therefore receive the pT itself as the
weighted pT of a kept neutral. A beat that leaves through the bypass joined
in the previous cycle, so its flag, like its weight, is already in the
entry.

The compare is made after the fetch register rather than ahead of it, and
the flag is read with the weight rather than decided again at the output,
for timing. In release 1.1 at SS (run 43), the inputs of the fetch register
had 6.1 ps of slack and those of the product register at least 234.7 ps.
The leaving pT reaches the output register with as little as 187.2 ps
(``jet_data[11]``, through the entry read), which a second compare after it
did not fit (runs 46 and 47).

``PT_KEEP`` is written only while the engine is idle and is cleared by the
core reset, so it holds still from long before the first join of any
traffic. Its paths through the join compare to the product registers and
the keep flags therefore take two cycles, a multicycle path of the ECO's
own constraints, and the completion buffer asserts that no join comes
within two cycles of a change of ``PT_KEEP`` or of its enable. The register
stands in ``apb_config`` with the other idle registers, so that its write,
its clock gate's enable and its read-back stay within one cycle there, and
only the two-cycle paths cross the spine. The compare is a tree of bit
pairs (four levels) rather than a borrow chain, since it follows the fetch
register in the join cycle.

No cycle count changes. Buffer read to output stays 28 cycles and the
credit return 3 cycles, the rules of the interface's "Neutral buffer reads"
hold as they are, and one region still leaves every 24 cycles.

Build as an ECO
---------------

Release 1.2 is built as an ECO on release 1.1's routed top, and ``rtl/``
stays as release 1.1's. ``make`` applies the RTL patch in ``eco/`` to a copy
under ``build/eco``, and the ECO is signed off under its own configuration
as design ``puppi_top_eco``.

Release 1.2 has release 1.1's margins: setup at least +5 ps, hold at least
+3 ps, worst slew at most 305 ps, IR drop within the top's 2.0% share, and
power at the locked workload (which leaves ``PT_KEEP`` at 0) within 0.3 mW
of release 1.1's 120.34 mW. No start cell moves, and none is removed but
the two ties of bit 34. The ECO adds at most 600 cells, so that the top's
own routed cells stay at most 31,850 (release 1.1 routes 31,248). The bound
is the patch counted by kind, about 440 cells, and at most 160 cells of
repair:

==========================================================================  ===========
Kind                                                                        Cells
==========================================================================  ===========
Registers: 14 of ``PT_KEEP``, 62 keep flags, 2 of bit 34                    78
Clock gate of ``PT_KEEP``                                                   1
Inverters of start nets                                                     33
Logic, with its inverters                                                   about 325
Repair: buffers on new nets, fanout and scan enable buffers, hold cells     at most 160
Added                                                                       at most 600
==========================================================================  ===========

The first count, 250, was made before the keep flags, which the setup miss
of a compare after the entry read called for, and before the inverters that
the kit's QN-only scan flops need were counted. No requirement fixes the
count, so the bound is corrected, not relaxed. The ECO's sign-off
configuration holds it as the goal ``cells_added``, and ``make
eco-cells-by-kind`` counts a build's added cells by these kinds.

Sizing parameter
================

C (``CHARGED_PER_TILE``) sets the size of the tile: 2C pair units and C
store slots. It is planned at 6 and may be set from 4 to 6 after the first
synthesis, so that a region holds 8C charged candidates. C is 6, the largest
accepted value, because the tile synthesized below its estimate at C = 6
(the run records give the trial synthesis).

The requirement's counts of about 26,000 cells per tile and 16,000 of the
top's own cells are estimates. At C = 6 the design is off them in both
directions, so the plan is corrected to the sizes below, which stand as the
planned size of each level. The specification's cell ceiling of each level
is twice the estimate (52,000 and 32,000), and sign-off's size check holds
the synthesized logic cells, buffers and ties aside, to 1.5 times it.

==============  ==========  ===========  ===========  ======================
Level           Estimate    Synthesized  Routed       Run
==============  ==========  ===========  ===========  ======================
``puppi_tile``  26,000      21,296       21,309       10
``puppi_top``   16,000      27,221       33,727       32 (synthesis of 29)
==============  ==========  ===========  ===========  ======================

The top's synthesized cells are split by unit in the table below. Registers
and clock gates are counted with the unit in their name, and every other
cell with the unit of the nearest register, macro or port that it feeds.
The completion buffer holds its 32 beats of 128 bits in flops, and the
median and RMS tables of the 16 classes are also flops, so together they
are most of the difference from the estimate.

=======================  =======
Unit                     Cells
=======================  =======
Completion buffer        11,427
Standardizer             4,425
Central reduction        3,096
Input writer             2,287
Broadcast                1,774
Configuration            1,537
Event buffer             750
Weight-map lookup        736
Median and RMS tables    493
Charged feeder           329
Neutral feeder           328
Resets and port gate     39
Total                    27,221
=======================  =======

Between synthesis and routing the top gains the cells below. Placement
removes the 1,639 buffers of synthesis before its own repair.
Scan insertion swaps every flop for a scan flop in place, so it adds only
the buffers of the test ports. The tile routes to 13 cells more than it
synthesizes: 1,335 synthesized cells removed, 212 port buffers, 184 clock
tree cells, 513 hold cells, 419 repair buffers, 4 scan port buffers and 16
more ties.

=============================================  =======
Kind                                           Cells
=============================================  =======
Synthesized                                    27,221
Removed by placement                           -1,639
Ties, one per constant pin                     +150
Scan port buffers                              +8
Port buffers                                   +491
Clock tree buffers, gate clones, delay cells   +2,039
Hold cells                                     +2,676
Repair buffers                                 +2,781
Routed                                         33,727
=============================================  =======

Both tables are written by ``scripts/size_by_unit.py`` from the synthesis
and routed netlists.
