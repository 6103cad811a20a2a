Run 27: power mesh and register names
-------------------------------------

Run 27 rebuilt the top from synthesis with two changes and ran
``signoff run signoff/puppi_top.toml --record`` on it, every check, modes
``func`` and ``shift``, corners SS, TT and FF. The tile is that of run 10.

Run 26 dropped 13.62% on VDD and 11.50% on VSS against the top's 2% share.
Its M8 and M9 held one 1.6 um strap per bump and net, 50 um apart, so
current from the VDD bumps crossed up to 40 um of thin strap to reach the
buffer SRAMs at the west end. A second fault sat in the spine: its M5
straps stopped at the first M6 strap, 2.5 um from the tiles, so the rails of
the outer spine rows had no via along the spine::

   run 26   M5  51.0  61.929  51.12  113.963    (rail at y = 61.56 not crossed)
   run 27   M5  56.4  61.537  56.52  113.963

M8 and M9 are now a mesh of 2 um straps, each net every 10 um, with every
bump over a strap of its own net. The tile grid's halo is half the
placement halo, so the spine's straps cross the outer rails and pdngen
trims them back to those rails.

The RTL comparison of run 26 found 174 registers that differ from the RTL.
Yosys had merged the eight write ports of each partial-sum array into
112-bit words, so ``return_sum0[1][0]`` of the netlist was bit 0 of the
fifth partial sum, not of the second. Flops driving a parent's wire also
took the parent's shorter name (``sum0[0]_reg`` for
``u_central_reduction.sum0[0]``). The top's synthesis now maps its register
arrays to flops and names each flop from the wire inside its own module
before generic synthesis.

=============  =======================================  =======================================
Check          Run 26                                   Run 27
=============  =======================================  =======================================
ir             VDD 13.62%, VSS 11.50%                   VDD **4.24%** (29.7 mV) at the charged
                                                        lane 1 bank A SRAM, VSS 1.94%
rtl            174 registers and 8 tile inputs differ   no register differs, 2 undecided;
                                                        8 tile inputs differ
slack          setup -7.9 ps; hold -16.6 ps at FF       setup -4.8 ps (1 endpoint); hold -9.9 ps
               (11 endpoints)                           at FF (3 endpoints, ``apb_pwdata[22]``)
electrical     22 pins over 320 ps at SS                15 pins, worst 355.7 ps; two scan inputs
                                                        reach logic without a buffer
clocks         74.9 ps at 2 register clock pins (TT)    102.3 ps at 2 pins in the APB domain
Own cells      33,836                                   32,973 (ceiling 32,000)
Detailed       28 minutes, 0 markers                    36 minutes, 0 markers
route
=============  =======================================  =======================================

The remaining VDD drop lies in the buffer block, 20 to 30 mV, against 2 to
17 mV elsewhere. The SRAMs' M4 supply pins reach the grid only through the
0.12 um M5 straps over them, three of each net across a macro. Wider or
denser M5 straps in the SRAM macro grid are the next step, and were not
tried. The eight tile inputs that differ, ``chg_slot1[0]``, are constant:
slot 1 of a charged pair is always odd, so synthesis removes the 23 flops
that carry the bit and two zero product fields, and the comparison finds no
partner for their RTL registers. Listing them under ``[[retimed]]`` was
tried on the floorplan netlist and fails, since constant registers never
change in the random runs. Flat timing (``make measure``) misses setup by
10.1 ps and hold by 8.0 ps at SS, and hold by 9.9 ps at FF. The top scan
shift simulation and an ECO were not run on this database.
