==============================================================================
Kiwano-PUPPI interface
==============================================================================

.. sectnum::

Overview
========

This document gives what is seen at the ports and registers of
``puppi_top`` and ``puppi_tile``, fully enough to verify the engine from.
Cycles are ``clk`` cycles. A handshake in cycle n means that valid and
ready are both high at the rising edge that ends cycle n.

Top-level ports
===============

Ports are grouped by interface. All core-domain inputs are budgeted at
424 ps and all core-domain outputs at 377 ps from the mean clock arrival at
their registers. APB ports take half the ``pclk`` period each way.

=================  =====  =====  ==========================================
Port               Dir    Bits   Function
=================  =====  =====  ==========================================
``clk``            in     1      core clock
``rst_n``          in     1      core reset, active low
``rgn_chg_data``   in     128    charged beat, lane 0 in 63:0
``rgn_chg_valid``  in     1      charged beat valid
``rgn_chg_first``  in     1      first beat of an event
``rgn_chg_last``   in     1      last beat of a region
``rgn_chg_ready``  out    1      charged beat accepted when valid
``rgn_neu_data``   in     128    neutral beat, lane 0 in 63:0
``rgn_neu_valid``  in     1      neutral beat valid
``rgn_neu_first``  in     1      first beat of an event
``rgn_neu_last``   in     1      last beat of a region
``rgn_neu_ready``  out    1      neutral beat accepted when valid
``jet_data``       out    128    weighted neutral beat, lane 0 in 63:0
``jet_valid``      out    1      output beat valid
``jet_first``      out    1      first beat of an event
``jet_last``       out    1      last (24th) beat of a region
``jet_ready``      in     1      output beat accepted when valid
``pclk``           in     1      APB clock
``presetn``        in     1      APB reset, active low
``apb_psel``       in     1      APB select
``apb_penable``    in     1      APB enable
``apb_pwrite``     in     1      APB write
``apb_paddr``      in     12     byte address; bits 1:0 are ignored
``apb_pwdata``     in     32     write data
``apb_prdata``     out    32     read data
``apb_pready``     out    1      transfer complete
``apb_pslverr``    out    1      transfer error
``test_se``        in     1      scan enable
``test_mode``      in     1      test mode
``scan_in``        in     36     scan chain inputs
``scan_out``       out    36     scan chain outputs
=================  =====  =====  ==========================================

Streams
=======

Handshake
---------

All three streams are valid/ready streams. Once valid is high, the sender
must hold it and the beat's data, ``first`` and ``last`` unchanged until the
handshake. The engine's ready outputs and ``jet_valid``, ``jet_first``,
``jet_last`` and ``jet_data`` come straight from ``clk`` registers.

The two input streams are independent. The regionizer must not hold one
stream's valid for the other's ready, since the engine can hold either
ready low while it waits for the other stream (see "Alignment").

Input words
-----------

The input words use the layout below. Reserved bits are ignored.

==========  ========================  ========================
Bits        Charged word              Neutral word
==========  ========================  ========================
13:0        pT                        pT
23:14       η                         η
33:24       φ                         φ
34          primary-vertex flag       reserved
37:35       reserved                  particle id
55:38       reserved                  reserved
63:56       event number (lane 0 of   event number (lane 0 of
            a ``first`` beat),        a ``first`` beat),
            else reserved             else reserved
==========  ========================  ========================

A word with pT of zero is an empty slot.

Output words
------------

The output words use the layout below. A neutral is kept when ``PT_KEEP``
is not zero and its pT is at least ``PT_KEEP`` (specification, "Hard-neutral
keep").

==========  ====================================================
Bits        Weighted neutral word
==========  ====================================================
13:0        weighted pT, (pT x w) >> 8, or the pT of a kept
            neutral
23:14       η
33:24       φ
34          kept: 1 for a kept neutral, else 0
37:35       particle id
45:38       weight w, 255 for a kept neutral
58:46       α, signed 13-bit code in 1/64
63:59       event number, bits 4:0
==========  ====================================================

Bit 34 was reserved and zero until release 1.2. An empty slot is never kept
and leaves with every field zero except bits 63:59. The event
number is the one carried by the neutral stream's ``first`` beat, which
alignment makes equal to the charged stream's. Every region
leaves as exactly 24 beats, with ``jet_last`` on the 24th, and every event
as six regions. ``jet_first`` marks the first beat of each event. A jet
stage that sees ``jet_first`` drops any unfinished region and starts its
region count again.

Framing of the input streams
----------------------------

Each input stream is framed on its own, by the rules below. The outcome is
the same whatever the other stream does.

============================================  ===============================
Case                                          Outcome
============================================  ===============================
``first`` in mid-event                        The event ends; its open
                                              region keeps the beats
                                              received, and regions not
                                              begun are empty. The beat
                                              begins the next event.
``last`` before the 24th beat                 The region is closed; its
                                              missing beats are empty slots.
More than 24 beats before ``last``            Beats 25 and on are dropped
                                              and counted; a dropped beat
                                              with ``last`` still closes
                                              the region. A ``first`` in
                                              such a region closes it with
                                              24 beats.
Charged beats 4C and on of a region           Dropped and counted (C < 6).
A beat after the sixth ``last`` without       Dropped and counted, until a
``first``                                     beat with ``first``.
``first`` and ``last`` on one beat            A region of one beat; the
                                              event begins.
============================================  ===============================

Alignment
---------

Whenever the engine is enabled, after a core reset and after every
disable, each stream drops beats until it holds a beat with ``first``. A
held ``first`` beat is accepted at the port and kept in the stream's port
register, and that stream's ready stays low while it waits. When both
streams hold a ``first`` beat, their event numbers are compared. If they
are equal, both events are written. If not, the stream whose number is
older (A is older than B when (B - A) mod 256 is 1 to 127) drops its beat
and keeps dropping to its next ``first``, and the comparison is repeated.
If they differ by exactly 128, the charged stream's beat is dropped.
Dropped beats during alignment are not counted.

After alignment the streams run independently, and the event numbers are
not compared again until the next enable.

Drain on disable
----------------

When ``CTRL.ENABLE`` is written to 0, the latest event begun on either
stream becomes the last event. An event is begun at the handshake of its
first beat, even where that beat then waits for a free bank half. Each
stream accepts beats until it has completed that event and then holds ready
low. If a beat with ``first`` arrives on a stream before that event is
complete, the event ends there (as above) and the beat is kept in the port
register, unwritten, for the alignment after the next enable. The engine
processes every region that it holds, and ``STATUS.IDLE`` becomes 1 once the
last output beat has been accepted. If a stream stops in mid-event, the
engine waits for it; a core reset always ends the wait.

If ``CTRL.ENABLE`` is written to 1 again before idle is reached, the drain
continues, and alignment follows once both streams have completed the last
event, while the regions held are still processed.

Buffer banks
------------

A stream's ready is low while it waits for a free bank half. An event half
is written into a bank half that is free, and the neutral and charged
halves of one event may lie in different banks. A bank half is free again
once its six regions have been read, and the first word of the next event
reaches its macros in the cycle after the last read at the earliest.

Neutral buffer reads
====================

The read of each neutral beat from the buffer is given below as a rule over
port events, so that latency can be measured at the ports. Region (E, r) is
region r of event E, and regions are processed in order.

=====================  ======================================================
Symbol                 Definition
=====================  ======================================================
a_n(E)                 Cycle of the neutral handshake that completes event E:
                       its sixth ``last``, or the ``first`` beat that ends it
a_c(E)                 The same on the charged stream
LD(E, r)               First cycle of the charged load of region (E, r)
S(E, r)                Cycle of the first neutral read of region (E, r)
R(E, r, j)             Cycle of the read of beat j (0 .. 23) of region (E, r)
P                      The region processed before (E, r), if any
K(c)                   Credits at cycle c
=====================  ======================================================

The rules are:

1. LD(E, r) = max(a_c(E) + 4, S(P)). Without P, LD(E, r) = a_c(E) + 4.
2. K(c) = 32 - (reads before cycle c) + (output handshakes in cycles up to
   c - 3). A read may take place in cycle c only if K(c) >= 1.
3. S(E, r) is the first cycle c with c >= a_n(E) + 3, c >= LD(E, r) + 24,
   c >= R(P, 23) + 1 and K(c) >= 1.
4. R(E, r, 0) = S(E, r), and R(E, r, j) is the first cycle c > R(E, r, j-1)
   with K(c) >= 1.

An event ended by a ``first`` beat completes at that beat's handshake, even
when the beat must wait for a free bank half or is held by a drain. At full
rate with independent
streams and ``jet_ready`` high, S(E, r + 1) = S(E, r) + 24.

The output beat read in cycle R leaves in cycle R + 28 if ``jet_ready`` has
been high, that is, ``jet_valid`` rises in cycle R + 28 and the handshake
completes in that cycle. In general an output beat is valid from
max(R + 28, h + 1), where h is the handshake cycle of the previous output
beat, and stays valid until its own handshake.

APB
===

Transfers
---------

The slave follows APB with wait states and errors. It acts on the access
phase (``apb_psel`` and ``apb_penable`` high) and completes it with
``apb_pready`` high for one ``pclk`` cycle, with ``apb_pslverr`` and
``apb_prdata`` valid in that cycle. An access to a core-domain register
crosses into the ``clk`` domain through a four-phase request and
acknowledge handshake and takes several ``pclk`` cycles. ``apb_prdata`` is
zero except in a cycle in which ``apb_pready`` completes a read without
error.

Registers
---------

The register map is given below. Offsets are byte addresses, and every
register is 32 bits wide, with unused bits read as zero and ignored on
writing. Registers marked "idle" may be written only while
``CTRL.ENABLE`` is 0 and ``STATUS.IDLE`` is 1.

=========  ===============  ========  ========  ==========  ===============================================================================================
Offset     Name             Access    Domain    Reset       Fields
=========  ===============  ========  ========  ==========  ===============================================================================================
0x000      ``ID``           R         ``pclk``  0x4B505031  engine identifier
0x004      ``RSTAT``        R         ``pclk``  --          bit 0: core in reset
0x010      ``CTRL``         RW        core      0           bit 0: ENABLE
0x014      ``STATUS``       R         core      --          bit 0: IDLE, bit 1: DRAINING, bit 2: ALIGNING
0x018      ``DROPS``        RW        core      0           15:0 charged beats dropped, 31:16 neutral beats dropped, each saturating; any write clears both
0x020      ``DR2_MIN``      RW idle   core      5           16:0 window low bound
0x024      ``DR2_MAX``      RW idle   core      4727        16:0 window high bound
0x028      ``PT_BAND0``     RW idle   core      8           13:0 pT threshold
0x02C      ``PT_BAND1``     RW idle   core      20          13:0 pT threshold
0x030      ``PT_BAND2``     RW idle   core      40          13:0 pT threshold
0x034      ``ETA_BANDS``    RW idle   core      0           position p in bits 2p+1:2p
0x038      ``PT_KEEP``      RW idle   core      0           13:0 pT threshold of the hard-neutral keep, 0 disables it
0x040+4k   ``MEDIAN[k]``    RW idle   core      0           12:0 signed 7.6, k = 0 .. 15
0x080+4k   ``RMS_INV[k]``   RW idle   core      64          9:0 unsigned 4.6, k = 0 .. 15
0x400+4a   ``WMAP0[a]``     RW idle   core      --          lane 0 weight-map word, a = 0 .. 255, byte h for η band h
0x800+4a   ``WMAP1[a]``     RW idle   core      --          the same for lane 1
=========  ===============  ========  ========  ==========  ===============================================================================================

``STATUS.IDLE`` is 1 when ``CTRL.ENABLE`` is 0, the drain is complete, no
region is held or in flight, and every output beat has been accepted.
``STATUS.DRAINING`` is 1 from a disable until both streams have completed
the last event, so it can be 0 while output beats of the drained events are
still due. A disable during alignment leaves no event to drain.
``STATUS.ALIGNING`` is 1 from an enable, or from the end of a drain that an
early enable follows, until the two held first beats carry equal event
numbers or the engine is disabled.

``PT_KEEP`` is new in release 1.2. In release 1.1 the offset 0x038 is not
in the map, and with ``PT_KEEP`` at 0 every beat that release 1.2 gives
with ``jet_valid`` high is release 1.1's. While ``jet_valid`` is low, bit
34 of ``jet_data`` is held by a register and is not a constant 0 as in
release 1.1.

Outcomes of accesses
--------------------

The table below gives the outcome wherever an access meets another request
on one register or resource.

==============================================  ============================
Case                                            Outcome
==============================================  ============================
Any address not in the map                      ``apb_pslverr``; no effect;
                                                read data 0
Write to ``ID`` or ``RSTAT``, ``STATUS``        ``apb_pslverr``; no effect
Core-domain access while the core is in reset   ``apb_pslverr``; no effect;
(``RSTAT`` bit 0 is 1)                          read data 0
Core-domain access when the core reset begins   ``apb_pslverr``, or a normal
during its crossing                             completion if the core
                                                answered first; a register
                                                write is then cleared by
                                                the reset, and a weight-map
                                                write is kept. A weight-map
                                                write that ends in
                                                ``apb_pslverr`` in this case
                                                may or may not have been
                                                made.
Write to an "idle" register when not idle       ``apb_pslverr``; no effect
Read of ``WMAPn`` when not idle                 ``apb_pslverr``; read data 0
Read of other registers while running           allowed, no error
``CTRL`` and ``DROPS`` at any time              allowed, no error
A drop counted in the cycle of a ``DROPS``      the write wins; the drop is
write                                           not counted
Access in the first ``pclk`` cycle after        ``apb_pready`` stays low
``presetn`` rises                               until the slave leaves
                                                reset, then the access
                                                completes normally
Access in the first ``pclk`` cycle after        ``apb_pslverr``, since
``rst_n`` rises                                 ``RSTAT`` bit 0 falls two
                                                or three ``pclk`` edges
                                                after ``rst_n`` rises
Access while ``presetn`` is low                 not completed, except an
                                                access phase sampled before
                                                ``apb_pready`` falls (see
                                                "Resets at the ports")
==============================================  ============================

``RSTAT`` bit 0 rises at the second or third ``pclk`` edge after ``rst_n``
falls, and falls at the second or third ``pclk`` edge after ``rst_n`` rises.
A core access takes five access cycles (four wait states), and an access
decided on the APB side (``ID``, ``RSTAT``, an address not in the map, a
write to a read-only register, or a core-domain access while ``RSTAT`` bit 0
is 1) takes two. A refusal because the engine is not idle is decided in the
core and takes five.

Resets at the ports
===================

The table below gives what each reset does at the ports.

====================================  =======================================
Event                                 Seen at the ports
====================================  =======================================
``rst_n`` falls                       ``rgn_chg_ready``, ``rgn_neu_ready``
                                      and ``jet_valid`` fall at the third or
                                      fourth ``clk`` edge after, and stay low
``rst_n`` low                         no stream handshake after that edge;
                                      core-domain APB accesses end in
                                      ``apb_pslverr``
``rst_n`` rises                       configuration at its reset values,
                                      ``CTRL.ENABLE`` 0, ready outputs low;
                                      weight maps unchanged
``presetn`` falls                     ``apb_pready`` low from the third or
                                      fourth ``pclk`` edge. An access phase
                                      that the slave sampled before then may
                                      still complete in the next cycle, with
                                      its ``apb_prdata`` and
                                      ``apb_pslverr``, even where the master
                                      has left it. A transfer in progress is
                                      otherwise abandoned, and its crossing
                                      completes in the core on its own.
``presetn`` low                       no other APB transfer completes; the
                                      core and its streams run on, and the
                                      core-domain registers are not reset
====================================  =======================================

Minimum reset lengths are 4 ``pclk`` periods and 16 ``clk`` periods for
``rst_n``, and 4 ``pclk`` periods for ``presetn``.

Tile ports
==========

The tile has one clock and one synchronous reset. All its ports sit on its
spine edge. The top drives a separate write enable pair to each tile, so one
netlist serves all eight positions.

================  =====  ======  ==============================================
Port              Dir    Bits    Function
================  =====  ======  ==============================================
``clk``           in     1       core clock
``rst``           in     1       synchronous reset, active high
``neu_valid``     in     1       a beat of two neutrals is present
``neu_start``     in     1       first beat of a region: the shadow store
                                 becomes active for this beat
``neu_eta0``      in     10      η of the lane 0 neutral
``neu_phi0``      in     10      φ of the lane 0 neutral
``neu_eta1``      in     10      η of the lane 1 neutral
``neu_phi1``      in     10      φ of the lane 1 neutral
``chg_we``        in     2       write enable of load words 0 and 1 for this
                                 tile
``chg_slot0``     in     3       slot of load word 0
``chg_slot1``     in     3       slot of load word 1
``chg_data0``     in     35      load word 0, the charged buffer word 34:0
``chg_data1``     in     35      load word 1
``cfg_dr2_min``   in     17      ΔR² window low bound
``cfg_dr2_max``   in     17      ΔR² window high bound
``sum_lane0``     out    28      partial sum of the lane 0 neutral
``sum_lane1``     out    28      partial sum of the lane 1 neutral
``test_se``       in     1       scan enable
``test_mode``     in     1       test mode
``scan_in``       in     4       scan chain inputs
``scan_out``      out    4       scan chain outputs
================  =====  ======  ==============================================

A beat on the ``neu_`` ports in cycle c gives its partial sums on the
``sum_`` ports in cycle c + 11, whatever ``neu_valid`` is. A load write in
cycle c goes to the shadow store at the edge that ends cycle c. In the cycle
of ``neu_start`` the stores swap: that beat and the later ones of the
region use the store just loaded, and a load write in the same cycle goes
to the other store, which becomes the new shadow. Every pair unit captures
the charged fields that it needs together with its neutral, so a swap never
reaches a beat already in the array.

The swap copies every shadow slot into the active store and takes effect
only when ``neu_valid`` and ``neu_start`` are both high. The top writes
every slot of every tile for each region, with the filled bit clear beyond
the region's count, so a slot is never left holding an older set. Two load
words to one slot in one cycle leave word 1, and slot numbers of C or more
are ignored. The tile registers ``rst`` once; both stores are emptied, the
sums read zero from 11 cycles after ``rst`` rises, and the first load
accepted after reset is in the second cycle after ``rst`` falls.
