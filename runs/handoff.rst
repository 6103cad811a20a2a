Run 34: hand-off views
----------------------

``make handoff`` ran on run 34's databases in the same clone, after the
finish stage. It wrote every view (GDS with the tile merged, the top's LEF,
Liberty at SS, TT and FF, netlists, SPEF per corner for both levels, SDC of
each mode, the tile's LEF and Liberty) and the timing reports, in 28 steps
of at most 4 threads. 26 steps passed. The two that failed are the check of
the top's Liberty model at SS and FF. The excerpts below are from
``build/handoff/excerpt.txt``, which ``scripts/handoff_excerpt.tcl`` writes
from the reports. Slacks are in ps.

.. code-block:: text

   puppi_tile, mode func
     group                         SS su    SS ho    FF su    FF ho
     all paths                      24.4     29.0    164.4      7.8
     ports in                       24.4     39.2    219.1      7.8
     ports out                      77.3     89.3    164.4     42.1
     register to register          130.8     29.0    488.5      8.5

.. code-block:: text

   puppi_top, mode func
     group                         SS su    SS ho    FF su    FF ho
     all paths                      15.7     13.6    240.6      8.5
     ports in                       15.7     46.9    240.6     26.2
     ports out                     215.5     97.9    343.3     43.7
     register to register           75.0     13.6    444.4      8.5
     into the tiles                 66.9     41.8    269.4     15.1
     out of the tiles              215.5     41.8    344.8     15.1
     into the SRAMs                158.7     63.4    500.6     11.6
     out of the SRAMs              350.0    145.5    500.6    160.3
     crossing clk to pclk          651.9     none    791.1     none
     crossing pclk to clk          804.7     none    874.4     none

.. code-block:: text

   puppi_top, mode shift
     group                         SS su    SS ho    FF su    FF ho
     all paths                     411.0     24.7    640.5      9.3
     ports in                      411.0     61.7    640.5     21.8
     ports out                    4606.6    109.8   4770.2     53.6
     register to register          804.7     26.1    874.4     10.3
     into the tiles               4560.9     61.7   4759.0     19.4
     out of the tiles             4636.5    166.0   4770.2     89.5
     into the SRAMs               9215.7     78.1   9564.1     11.6
     out of the SRAMs               none     none     none     none
     crossing clk to pclk          821.0     none    881.9     none
     crossing pclk to clk          804.7     none    874.4     none

.. code-block:: text

   flat, mode func
     group                         SS su    SS ho    FF su    FF ho
     all paths                       6.6     13.6    234.5      4.5
     ports in                        6.6     46.9    234.5     26.2
     ports out                     235.6     89.6    349.4     37.3
     register to register           75.0     13.6    444.4      4.5
     into the tiles                 42.3     68.4    254.9     15.7
     out of the tiles              235.6     20.8    355.5      4.5
     into the SRAMs                158.7     63.4    500.6     11.6
     out of the SRAMs              350.0    145.5    500.6    160.3
     crossing clk to pclk          651.9     none    791.1     none
     crossing pclk to clk          804.7     none    874.4     none

.. code-block:: text

   flat, mode shift
     group                         SS su    SS ho    FF su    FF ho
     all paths                     411.0     24.7    640.5      8.8
     ports in                      411.0     71.9    640.5     28.2
     ports out                    4606.6     87.9   4777.4     41.1
     register to register          804.7     26.1    874.4      8.8
     into the tiles               4522.5     71.9   4733.4     15.7
     out of the tiles             4670.4    123.5   4792.1     66.5
     into the SRAMs               9215.7     78.1   9564.1     11.6
     out of the SRAMs               none     none     none     none
     crossing clk to pclk          821.0     none    881.9     none
     crossing pclk to clk          804.7     none    874.4     none

.. code-block:: text

   Model against flat at SS, worst port slack in ps by group
     group              flat_su  model_su   flat_ho  model_ho max_diff
     regionizer in          6.6      48.1     104.2     122.6    +43.1
     regionizer out       398.9     384.8      91.5     129.6    +38.1
     jet stage in          36.7      82.0     114.1     135.6    +45.3
     jet stage out        274.6     264.5      89.6     123.8    +38.2
     APB in              4341.1    4362.1      47.0      63.1    +34.0
     APB out             4608.0    4606.0     119.8     133.9    +16.6
     scan in               42.3      83.4      61.4      92.0    +72.7
     scan out             235.6     211.9     127.1     149.9    +55.4
     resets           not compared (set_max_delay -ignore_clock_latency)
     test controls    not compared (case analysis)

.. code-block:: text

   Model against flat at FF, worst port slack in ps by group
     group              flat_su  model_su   flat_ho  model_ho max_diff
     regionizer in        241.3     266.4      51.4      62.3    +25.2
     regionizer out       470.2     460.8      41.6      63.1    +21.4
     jet stage in         234.5     259.4      61.0      73.4    +24.9
     jet stage out        407.0     400.0      37.3      58.2    +22.4
     APB in              4602.6    4608.9      26.2      35.4    +20.8
     APB out             4779.9    4776.1      51.9      60.8     +9.8
     scan in              253.3     274.4      27.6      40.1    +45.6
     scan out             349.4     340.6      67.0      84.2    +31.3
     resets           not compared (set_max_delay -ignore_clock_latency)
     test controls    not compared (case analysis)

The abstract's check passed: 557 pins and 183 supply shapes, with every
signal pin's layer and rectangles as in the routed database, and
obstructions on M1 to M7 only. It was seen to fail on a copy of the LEF
with ``jet_data[0]`` moved by 48 nm.

The model check failed at both corners: 943 of 990 port slacks at SS and
946 at FF differ from the flat run by more than 5 ps, and the model is the
optimistic side in every group but output setup. The setup and hold values
of the model are nominal, because the model writer leaves the SDC's 5%
derates out (for a regionizer input at SS that is about 38 ps of the
difference). Each output has one arc, from its latest path, which also
serves hold, and the scan ports run through the tiles' models, which carry
the same two limits. The flat run's figures at the top (setup +6.6 ps at SS)
sit below sign-off's (+15.7 ps) because the flat run takes its budget
reference from the mean over every register, the tiles' included. The miss
stands in ``signoff/pending``; a model written with early and late arcs, or
with the derates folded in, was not tried.

Runs 34 and 35: the top's model measured on the flat design
-----------------------------------------------------------

The model check above failed for three reasons, each seen in the wrapper's
paths of run 34. ``write_timing_model`` sets the SDC's derates aside while
it writes, so every arc was nominal. It keeps one clock-to-output delay per
output, the latest, which also served hold. And the top's session reads the
tiles by their own nominal views, which carry the same two limits into every
port path that enters a tile (the scan inputs).

``scripts/handoff_model.tcl`` now rewrites the model of each corner. In a
flat session of both levels' netlists and SPEF, with the SDC's driving
cells, loads and derates and the test pins free, it measures every clocked
arc as ``write_timing_model`` defines it: a check is the data delay from the
pin less the capture clock's latency plus the register's margin, and an
output arc the arrival after the clock edge, for a rising and a falling
port. The delay of the SDC's driving cell into the model pin's capacitance,
which a user of the model sees in place of the port's own wire, is measured
in a one-instance wrapper by ``scripts/handoff_model_drive.tcl`` and taken
off. The nominal model's pins, capacitances and load tables are kept, and
two files are written per corner: ``puppi_top_TAG.lib`` with the latest
output arcs for max analysis and ``puppi_top_TAG_early.lib`` with the
earliest for min analysis. The check reads them with ``read_liberty -max``
and ``-min`` and sets the model instance's derates to 1.0, since the arcs
hold the engine's own.

Two first attempts missed. Measured without the driving cell, as the
writer measures, the arcs left out the slew that the driver gives a long
port wire: ``apb_paddr[10]`` drives 39.5 fF, its input buffer took 68.1 ps
in the flat run after a 136.5 ps slew and less from an ideal edge, and APB
inputs read up to 24.8 ps pessimistic. Before that, the output tables were
moved at the SDC's 5 fF, while a delay calculator indexes them by the pin's
own load as well (13.7 fF at ``rgn_chg_ready``), which left outputs 23 ps
off.

The check also compared only the worse edge of each port, so an edited
rising setup arc of ``apb_paddr[3]`` (+10 ps) passed. The flat run's port
table and the check now hold both edges (``scripts/model_ports.tcl``).

.. code-block:: text

   Model against flat at SS, worst port slack in ps by group (run 35)
     group              flat_su  model_su   flat_ho  model_ho max_diff
     regionizer in          6.6       6.6     104.2     104.2     +0.1
     regionizer out       398.9     398.9      91.5      91.5     +0.0
     jet stage in          36.7      36.7     114.1     114.1     +0.0
     jet stage out        274.6     274.6      89.6      89.6     -0.1
     APB in              4341.1    4341.1      47.0      46.9     -0.1
     APB out             4608.0    4608.0     119.8     119.8     -0.1
     scan in               42.3      42.3      61.4      61.4     +0.1
     scan out             235.6     235.6     127.1     127.1     +0.1

The table compares the check before and after, on run 34's databases.

=======  ==============================  ==============================
Corner   Written by the model writer      Measured on the flat design
=======  ==============================  ==============================
SS       943 of 990 over 5 ps,            0 of 1,980 over 5 ps,
         worst 72.7 ps                    worst 0.1 ps
FF       946 of 990 over 5 ps,            0 of 1,980 over 5 ps,
         worst 45.6 ps                    worst 0.1 ps
=======  ==============================  ==============================

The check was seen to fail on two edited models: the rising setup arc of
``apb_paddr[3]`` raised by 10 ps in the late file (``apb_paddr[3]
setup_rise -10.0``) and the early rising arc of ``jet_data[5]`` lowered by
10 ps (``jet_data[5] hold_rise -10.0``). The agreement is close by
construction at the SDC's drive and load, so the check guards the writer,
the files and the pin map rather than the model's accuracy under another
driver, which was not measured. The resets' arcs stay nominal and are not
compared. Each model session took about 4.6 minutes at 4 threads.
