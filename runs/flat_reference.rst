Run 34: port budget reference of the flat run
---------------------------------------------

The top's port budgets count from one register per clock, the one nearest
the mean clock arrival. ``at_mean_arrival`` of the sign-off installation
chooses it while the SDC is read. It takes the clock pin of every register
in the session, leaving out instances whose masters are blocks in the
OpenROAD database, and the midpoint of early and late arrival at each. The
mean of these is taken at each corner of the session, and the register
whose rising edge lies nearest the mean at every corner (the first by name
on a tie) becomes the ``-reference_pin`` of every ``set_input_delay`` and
``set_output_delay`` of that clock. Sign-off runs one session per mode and
corner with each tile as a Liberty model, so its mean holds the top's own
registers alone and its choice is made per corner.

The flat run of ``make measure`` read the same SDC in ``sta`` on the
netlists of both levels. There the tiles' registers entered the mean, which
moved the ``clk`` reference later by 9.0 ps at SS and 6.1 ps at FF (late
arrival), and at FF onto a register inside ``u_tile_1``. Every ``clk``
budget moved by the same amount, and the worst regionizer input read
+6.6 ps of setup at SS against sign-off's +15.7 ps.

The flat run now asks ``read_flat_design`` for the reference of the level
alone. After the first reading of the SDC and the parasitics, with clocks
propagated, the choice above is made again over the registers whose parent
is the top, with the SRAMs left out, from the arrivals that the sign-off
installation's own procedures measure. The result is handed to the SDC in
``flow_port_reference``, which both of the top's SDCs use in place of
``at_mean_arrival`` when it is set. Sign-off never sets it, and the other
branch is the former text. After the second reading the constraints are
written out, and the run stops with exit status 2 unless every port delay
counts from the chosen register. The run prints both registers and their
offsets as figures (``reference_offset_CLOCK_early_ps`` and ``_late_ps``)
and the worst slack of each port group.

Registers and offsets
~~~~~~~~~~~~~~~~~~~~~

The table below gives the reference of each clock in mode ``func``. The
offset is the flat mean's register less the chosen one, early and late,
in ps. The chosen registers and means are the ones in sign-off's
constraints as read in run 34 (``clk`` 455.2 ps at SS and 268.2 ps at FF,
``pclk`` 173.1 ps and 95.2 ps).

=====  ======  ==================================================  =====  ==============================================================  ===========
Clock  Corner  Chosen register, as sign-off                        Mean   Register of the flat mean                                       Offset
                                                                   (ps)                                                                   early, late
=====  ======  ==================================================  =====  ==============================================================  ===========
clk    SS      ``u_completion_buffer.g_entry[11].joined[16]_reg``  455.2  ``u_central_reduction.return_sum1[2][7]_reg``                   +8.3, +9.0
clk    FF      ``u_completion_buffer.g_entry[23].joined[33]_reg``  268.2  ``u_tile_1/lane_pairs[1].slot_pair[1].pair.fraction_5[2]_reg``  +6.4, +6.1
pclk   SS      ``apb_pslverr_reg``                                 173.1  the same                                                        0.0, 0.0
pclk   FF      ``u_apb_config.u_apb_reset_sync.second_stage_reg``  95.2   the same                                                        0.0, 0.0
=====  ======  ==================================================  =====  ==============================================================  ===========

The mean of ``clk`` is taken over 7,650 registers and that of ``pclk``
over 84, as many as sign-off lists as sinks in the same run.

Port groups against sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tables below give the worst slack of each port group in mode ``func``,
in ps, before and after the change and at sign-off. The flat figures
before the change are from the flat port tables of ``make handoff`` on the
same databases, whose totals equal those of the flat run before the change
(+6.6, +13.6, +234.5 and +4.5 ps). The sign-off figures are the worst of
the group's ports as start or end point in sign-off's slack table of each
endpoint (``timing/func/CORNER/sta.tsv`` of run 34), which lists one path
per endpoint, so an input's path appears there only where it is its
endpoint's worst.

The first table is at SS.

==============  ========  ========  ========  ========  ========  ========
Group           Setup     Setup     Setup     Hold      Hold      Hold
                before    after     sign-off  before    after     sign-off
==============  ========  ========  ========  ========  ========  ========
Regionizer in   6.6       15.7      15.7      104.2     95.9      95.9
Regionizer out  398.9     389.8     389.8     91.5      99.9      99.9
Jet stage in    36.7      45.7      45.7      114.1     105.8     105.8
Jet stage out   274.6     265.6     265.6     89.6      97.9      97.9
APB in          4341.1    4341.1    4341.1    47.0      46.9      46.9
APB out         4608.0    4608.0    4608.0    119.8     119.8     119.8
Scan in         42.3      51.4      66.9      61.4      53.0      53.0
Scan out        235.6     226.6     215.5     127.1     130.5     130.5
==============  ========  ========  ========  ========  ========  ========

The second table is at FF.

==============  ========  ========  ========  ========  ========  ========
Group           Setup     Setup     Setup     Hold      Hold      Hold
                before    after     sign-off  before    after     sign-off
==============  ========  ========  ========  ========  ========  ========
Regionizer in   241.3     247.4     247.4     51.4      45.0      45.0
Regionizer out  470.2     464.1     464.1     41.6      48.1      48.1
Jet stage in    234.5     240.6     240.6     61.0      54.6      54.6
Jet stage out   407.0     400.9     400.9     37.3      43.7      43.7
APB in          4602.6    4602.6    4602.6    26.2      26.2      26.2
APB out         4779.9    4779.9    4779.9    51.9      51.9      51.9
Scan in         253.3     259.4     259.4     27.6      21.2      27.3
Scan out        349.4     343.3     343.3     67.0      72.5      72.5
==============  ========  ========  ========  ========  ========  ========

The six groups whose paths touch no tile agree with sign-off within
0.1 ps. The scan groups run through the tiles' chains, which sign-off
times by the tiles' Liberty views, and differ by up to 15.5 ps (scan in,
setup at SS). The flat run's worst setup now equals sign-off's at both
corners.

================  ==========  ==========  ==========  ==========
Flat run          Setup SS    Hold SS     Setup FF    Hold FF
================  ==========  ==========  ==========  ==========
Before            +6.6        +13.6       +234.5      +4.5
After             +15.7       +13.6       +240.6      +4.5
Sign-off          +15.7       +13.6       +240.6      +8.5
================  ==========  ==========  ==========  ==========

The hold at FF stays below sign-off's because its worst path leaves a tile
(4.5 ps out of the tiles), which sign-off times by the tile's view. At 3
threads the sessions took 3.7 minutes (SS) and 4.1 minutes (FF) before the
change and 3.8 and 3.9 minutes after it. The new check was seen to fail
once, on the SDC as it stood before the change, which ignores
``flow_port_reference``::

   ERROR flat_timing could not run: a port delay of clk counts from
   u_central_reduction.return_sum1[2][7]_reg/CLK, not from
   u_completion_buffer.g_entry[11].joined[16]_reg/CLK

Mode shift
~~~~~~~~~~

``make measure`` times mode ``func`` only. The flat run was also made with
``SDC=constraints/puppi_top.shift.sdc`` at SS and FF, and there its
reference does not match sign-off's. Under the case value of ``test_se``
the flat session carries no clock arrival past the integrated clock gates.
At SS ``u_input_writer.u_neu_write_gate.u_icg_clone8`` has its clock at
436.8 ps on ``CLK`` and none on ``GCLK``, so only 326 ``clk`` registers and
41 ``pclk`` registers of the top enter the mean. The choice is then
``scaled_valid_reg`` at SS and ``u_broadcast.lower_east_dr2_min[14]_reg``
at FF, as in the project's own shift session of the top alone in
``make handoff``. Sign-off's shift sessions list 7,650 and 84 registers and
take the registers of mode ``func``, 12.9 ps later at SS (late arrival) and
8.6 ps later at FF.

The clock stops at the gates because OpenSTA passes no rising edge
through an integrated clock gate whose ``ENA`` or ``SE`` is held at 1, as
the sign-off tool's notes on closing state for ASAP7. A three-cell netlist
(an ICGx1 ahead of a DFFHQNx1, SS Liberty) confirmed it in OpenSTA: with
``SE`` held at 1 the register's data input has no path, and with ``SE``
free or held at 0 it is timed. Holding the gate's ``SE`` pin at 0 does not
help once ``ENA`` is also constant at 1. Sign-off times these registers,
so only the project's own shift sessions are affected.

The table below compares the flat run in mode ``shift`` with sign-off, in
ps, read as above.

==============  ========  ========  ========  ========  ========  ========  ========  ========
Group           Setup SS  Setup SS  Hold SS   Hold SS   Setup FF  Setup FF  Hold FF   Hold FF
                flat      sign-off  flat      sign-off  flat      sign-off  flat      sign-off
==============  ========  ========  ========  ========  ========  ========  ========  ========
Regionizer in   4509.6    4496.7    85.9      95.9      4737.0    4728.4    39.5      45.0
Regionizer out  4810.9    4823.8    109.8     99.9      4889.5    4898.1    53.6      48.1
Jet stage in    4539.7    4526.7    95.8      105.8     4730.3    4721.6    49.1      54.6
Jet stage out   4704.9    4699.6    214.4     97.9      4826.3    4834.9    118.0     43.7
APB in          4342.4    4341.1    139.6     46.9      4605.0    4602.6    82.4      26.2
APB out         4606.6    4608.0    120.9     119.8     4777.4    4779.9    55.5      51.9
Scan in         4545.3    4547.9    50.1      53.0      4750.7    4740.4    15.7      27.3
Scan out        4647.6    4649.5    145.4     130.5     4774.7    4777.3    78.9      72.5
All paths       411.0     411.0     24.7      13.6      640.5     640.5     8.8       8.5
==============  ========  ========  ========  ========  ========  ========  ========  ========

The regionizer and jet stage groups differ by about the offset of the
references. The larger hold differences (APB in, jet stage out) and the
worst hold at SS point to paths of gated registers that the project's
shift sessions leave untimed. Sign-off's hold figures in this mode equal
its figures in mode ``func`` in every group.

Not checked
~~~~~~~~~~~

Sign-off was not run again on the changed SDCs. Without
``flow_port_reference`` they execute the former lines, but that rests on
reading them. The flat timing tables of ``make handoff`` take the same reference.
First run on run 42, they stopped, because their port table looked only
for the register of the SDC's mean; with the fix they pass (run record
"Runs 41 and 42: clean builds of release 1.1"). The top's measured model is still
measured with the flat mean's register.
Mode ``shift`` matches sign-off in neither the reference nor the gated
registers, because of the clock gates' constant enables described above,
and no workaround was made. TT was not run, because the flat run has
SS and FF only.
