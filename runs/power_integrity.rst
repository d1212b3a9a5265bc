Power integrity at 1.25 times peak
==================================

The core grid (*Chervil-BPM specification*, section Power grid) takes VDD and
VSS from five pads each into 10 um rings, spreads them over 5 um TopMetal1 and
TopMetal2 straps every 100 um, Metal5 strap pairs over the SRAMs and the Metal1
rails, and leaves the keep-out at the southeast corner without straps. At
1.25 times peak power on the layout of ``eco-2``, the project's IR check reads
a static drop and a DC current density well inside their targets. The worst
current density is on the Metal1 rails where they join the ring next to a VSS
pad, at 88% of the allowance.

Results
-------

The figures come from the script that ``make check-ir`` runs, given the
``eco-2`` layout and a copy of the gate-level bench that ``make`` built on
the ``eco-2`` netlist. It took 22 minutes::

    python3 tools/check_ir.py --bench build/power_dev/bench/Vgate_bench \
      --database build/bpm_chip_eco/final/bpm_chip.odb \
      --spef build/bpm_chip_eco/final/bpm_chip_typ.spef --work build/power_dev/ir_final

.. list-table::
   :header-rows: 1

   * - figure at 1.25 times the workload
     - target
     - measured
   * - static drop, VDD
     - at most 2% (24 mV)
     - 7.20 mV, 0.600%
   * - static drop, VSS
     - at most 2% (24 mV)
     - 6.89 mV, 0.574%
   * - worst strap or rail
     - at most 70% of the LEF limit
     - 88.1% of that allowance, Metal1 rail of VSS at (360.3, 1617.8)
   * - worst via
     - at most 70% of the LEF limit
     - 15.9%, TopVia1 of VDD at (2342.7, 1983.2)
   * - worst pad connection
     - at most 70% of the LEF limit
     - 11.0%, TopMetal1 pin of ``u_pad_vss_east`` at (2426.0, 2098.0)

MBIST with all eight macros running reads 6.77 mV (0.564%) on VDD and
6.38 mV (0.531%) on VSS at 1.25 times its power, with its worst current
density also on a VSS rail at the west ring (79.6%).

What the figures rest on
------------------------

The power is the one reconciled with sign-off's in the run record *Power
reconciliation*. Each run is taken from ``Vgate_bench`` on the final netlist
and annotated from its SAIF.

.. list-table::
   :header-rows: 1

   * - input
     - value
   * - workload activity
     - ``+test=workload``, sustained part, 145,667.9 to 366,380.7 ns
       (19,434 cycles)
   * - MBIST activity
     - ``+test=mbist``, 73,509.4 to 189,759.7 ns (10,236 cycles), the span of
       the first MBIST in which all eight macros run
   * - corner
     - typical, 1.20 V, 25 C
   * - power views
     - typical Liberty of the standard cells, the pads and both SRAM macros
   * - parasitics
     - the flow's typical extraction of the final layout, propagated clocks
   * - load on the core grid
     - all power less the pads' (75.53 mW workload, 73.38 mW MBIST); the
       workload is the peak and is judged at 94.41 mW
   * - sources
     - the bond pads of the five ``sg13g2_IOPadVdd`` and five
       ``sg13g2_IOPadVss`` pads, at 1.2 V and 0 V
   * - resistance
     - the technology LEF's, for every metal and cut layer
   * - current allowance
     - 70% of the LEF's ``DCCURRENTDENSITY AVERAGE``, per um of the narrow
       side of the widest supply shape under each segment, and per cut for
       vias

Parasitics annotate every driver except 583: the 515 dummy loads of the clock
tree, whose outputs drive nothing, and the 68 nets between the pads and the
ports. The SAIF annotates every pin except the 68 pins of the bond pads. The
pads are left off the core grid because their drive current comes from
IOVDD. Drop and current are linear in the load, so the grid is solved at the
run's power and the results are scaled by 1.25. Every figure here rests on
the kit's typical SRAM Liberty, the only power view that the kit gives for
the macros, so all of them are estimates.

Drop maps
---------

Each map shows the static drop at 1.25 times the workload. The colour is the
worst pin drop within each 4 um square, from zero (dark blue) to the map's
largest drop (red), on the scale below the die. Dark grey areas are the
macros. White lines are TopMetal1 and TopMetal2 segments, wider and brighter
where they carry more current, down to a fifth of the 98th percentile of the
core's top-metal currents. The keep-out is outlined in red, the white squares
are the rail's bond pads, the cyan cross marks the worst instance, and the
magenta line is the path that carries most of its current from its pad. Both
maps were made by ``tools/check_ir.py`` in the run above.

.. image:: power_drop_vdd.png

.. image:: power_drop_vss.png

The keep-out stops the TopMetal1 straps east of x = 2034 um at its top edge
(y = 706 um) and the TopMetal2 straps below that edge at x = 1945 um. The rows
above it are therefore fed by the TopMetal2 straps that run from ring to ring,
and the rings carry current around it. On VDD the south ring carries 2.8 mA (at
1.25 times) east from ``u_pad_vdd_south_1`` below the keep-out, and the east
ring carries 1.6 to 2.0 mA north past it into those straps. VSS does the same
with 2.5 to 2.8 mA below the keep-out. The cells above the keep-out see 4.7 to
6.0 mV on VDD and 4.1 to 5.8 mV on VSS, while the worst drop lies in the
channels between the macro columns.

Worst instance and its feed
---------------------------

.. list-table::
   :header-rows: 1

   * - rail
     - worst instance
     - drop at 1.25 times
     - fed from
     - nearest supply pad
   * - VDD
     - ``wire19943`` at (1974.7, 1303.6)
     - 7.20 mV
     - ``u_pad_vdd_west``
     - ``u_pad_vdd_east``, 1,067 um away
   * - VSS
     - ``place8506`` at (1659.8, 1625.6)
     - 6.89 mV
     - ``u_pad_vss_east``
     - ``u_pad_vss_east``, 969 um away

The path is the one that carries most of the instance's current, found on the
resistor network of the solver. Sums of current times resistance along such
paths match the solver's drops within 0.06 mV at every pin. The VDD path runs
from the instance out to the pad as follows.

.. list-table::
   :header-rows: 1

   * - part
     - from (um)
     - to (um)
     - drop (mV)
   * - Metal1 pin and rail
     - (1974.7, 1303.6)
     - (2040.0, 1304.1)
     - 0.15
   * - via stack Metal1 to TopMetal1
     - (2040.0, 1304.1)
     - (2040.0, 1304.1)
     - 0.71
   * - TopMetal1 strap
     - (2042.7, 1304.1)
     - (2042.7, 941.2)
     - 0.77
   * - via stack TopMetal1 to TopMetal2
     - (2042.7, 941.2)
     - (2042.7, 941.2)
     - 0.09
   * - TopMetal2 strap
     - (2042.7, 945.4)
     - (342.7, 945.4)
     - 1.95
   * - via stack TopMetal2 to TopMetal1
     - (342.7, 945.4)
     - (342.7, 945.4)
     - 0.17
   * - TopMetal1 ring
     - (342.7, 946.4)
     - (342.7, 1323.0)
     - 2.87
   * - via stack TopMetal1 to TopMetal2
     - (342.7, 1323.0)
     - (342.7, 1323.0)
     - 0.20
   * - TopMetal2 pad strap
     - (342.7, 1325.0)
     - (286.5, 1325.0)
     - 0.23
   * - pad cell ``u_pad_vdd_west`` and the pin of its bond pad
     - (286.5, 1325.0)
     - (135.0, 1325.0)
     - 0.02

The VSS instance is fed along its rail to the TopMetal1 strap at x = 1592.7,
then east on the TopMetal2 strap at y = 1695.4 (0.92 mV) and north on the east
ring to ``u_pad_vss_east`` (4.00 mV on the ring).

Current density, worst ten of each kind
---------------------------------------

Share is the part of the allowance (70% of the LEF limit) used at 1.25 times
the workload. Straps include the rings and the Metal1 rails. Pad connections
are the straps from the supply pads to the rings, their vias, and the pins of
the supply pads and their bond pads.

.. list-table::
   :header-rows: 1

   * - rail
     - kind
     - share
     - current (mA)
     - layer
     - place (um)
     - shape
   * - VSS
     - strap
     - 88.1%
     - 0.271
     - Metal1
     - (360.3, 1617.8)
     - rail, 0.44 um
   * - VSS
     - strap
     - 83.5%
     - 0.257
     - Metal1
     - (2366.9, 2048.8)
     - rail, 0.44 um
   * - VSS
     - strap
     - 76.5%
     - 0.236
     - Metal1
     - (360.3, 1610.3)
     - rail, 0.44 um
   * - VSS
     - strap
     - 75.6%
     - 0.233
     - Metal1
     - (360.3, 1602.7)
     - rail, 0.44 um
   * - VSS
     - strap
     - 73.3%
     - 0.226
     - Metal1
     - (360.3, 1595.2)
     - rail, 0.44 um
   * - VSS
     - strap
     - 69.6%
     - 0.214
     - Metal1
     - (360.3, 1572.5)
     - rail, 0.44 um
   * - VSS
     - strap
     - 64.5%
     - 0.199
     - Metal1
     - (360.3, 1519.6)
     - rail, 0.44 um
   * - VSS
     - strap
     - 63.7%
     - 0.196
     - Metal1
     - (360.3, 1580.0)
     - rail, 0.44 um
   * - VSS
     - strap
     - 61.4%
     - 0.189
     - Metal1
     - (360.3, 1625.4)
     - rail, 0.44 um
   * - VSS
     - strap
     - 60.6%
     - 0.186
     - Metal1
     - (360.3, 1564.9)
     - rail, 0.44 um
   * - VDD
     - strap
     - 46.6%
     - 0.143
     - Metal1
     - (345.3, 1402.4)
     - rail, 0.44 um
   * - VDD
     - strap
     - 45.1%
     - 0.139
     - Metal1
     - (345.3, 1409.9)
     - rail, 0.44 um
   * - VDD
     - strap
     - 44.7%
     - 0.138
     - Metal1
     - (345.3, 1394.8)
     - rail, 0.44 um
   * - VDD
     - strap
     - 44.1%
     - 0.136
     - Metal1
     - (555.3, 1372.1)
     - rail, 0.44 um
   * - VDD
     - strap
     - 39.4%
     - 0.121
     - Metal1
     - (2345.2, 2264.2)
     - rail, 0.44 um
   * - VDD
     - strap
     - 39.3%
     - 0.121
     - Metal1
     - (2343.7, 2241.5)
     - rail, 0.44 um
   * - VDD
     - strap
     - 39.1%
     - 0.120
     - Metal1
     - (2342.9, 2234.0)
     - rail, 0.44 um
   * - VDD
     - strap
     - 38.9%
     - 0.120
     - Metal1
     - (2342.9, 2226.4)
     - rail, 0.44 um
   * - VDD
     - strap
     - 38.8%
     - 0.119
     - Metal1
     - (345.3, 1387.3)
     - rail, 0.44 um
   * - VDD
     - strap
     - 38.6%
     - 0.119
     - Metal1
     - (2344.8, 2249.1)
     - rail, 0.44 um

The rails next to the rings carry the rings' current into the rows up to the
first via stack to a TopMetal1 strap, 30 um in on VSS and 95 um on VDD. The
worst lie beside the west and east VSS pads. The TopMetal rings and straps
stay below 12%.

.. list-table::
   :header-rows: 1

   * - rail
     - kind
     - share
     - current (mA)
     - layer
     - place (um)
     - cuts
   * - VDD
     - via
     - 15.9%
     - 0.777
     - TopVia1
     - (2342.7, 1983.2)
     - 5
   * - VDD
     - via
     - 13.8%
     - 0.678
     - TopVia1
     - (442.7, 1140.4)
     - 5
   * - VDD
     - via
     - 12.6%
     - 0.617
     - TopVia1
     - (2342.7, 2318.4)
     - 5
   * - VDD
     - via
     - 11.2%
     - 0.549
     - TopVia1
     - (442.7, 1240.4)
     - 5
   * - VDD
     - via
     - 10.7%
     - 0.524
     - TopVia1
     - (1042.7, 2518.4)
     - 5
   * - VDD
     - via
     - 10.6%
     - 0.520
     - TopVia1
     - (2242.7, 1983.2)
     - 5
   * - VDD
     - via
     - 9.5%
     - 0.465
     - TopVia1
     - (442.7, 1190.4)
     - 5
   * - VDD
     - via
     - 8.9%
     - 0.437
     - TopVia1
     - (2342.7, 1933.2)
     - 5
   * - VDD
     - via
     - 8.7%
     - 0.426
     - TopVia1
     - (542.7, 1140.4)
     - 5
   * - VDD
     - via
     - 8.7%
     - 0.425
     - TopVia1
     - (442.7, 1290.4)
     - 5
   * - VSS
     - via
     - 12.6%
     - 0.618
     - TopVia1
     - (392.7, 1760.2)
     - 5
   * - VSS
     - via
     - 12.4%
     - 0.609
     - TopVia1
     - (2292.7, 1987.2)
     - 5
   * - VSS
     - via
     - 10.6%
     - 0.518
     - TopVia1
     - (2292.7, 1887.2)
     - 5
   * - VSS
     - via
     - 10.3%
     - 0.504
     - TopVia1
     - (392.7, 1710.2)
     - 5
   * - VSS
     - via
     - 10.2%
     - 0.500
     - TopVia1
     - (392.7, 1660.2)
     - 5
   * - VSS
     - via
     - 9.8%
     - 0.478
     - TopVia1
     - (2292.7, 1937.2)
     - 5
   * - VSS
     - via
     - 9.2%
     - 0.449
     - TopVia1
     - (392.7, 1244.4)
     - 5
   * - VSS
     - via
     - 8.4%
     - 0.411
     - TopVia1
     - (2192.7, 1987.2)
     - 5
   * - VSS
     - via
     - 7.9%
     - 0.387
     - TopVia1
     - (992.7, 2522.4)
     - 5
   * - VSS
     - via
     - 7.6%
     - 0.372
     - TopVia1
     - (492.7, 1760.2)
     - 5

.. list-table::
   :header-rows: 1

   * - rail
     - kind
     - share
     - current (mA)
     - layer
     - place (um)
     - shape
   * - VDD
     - pad connection
     - 7.4%
     - 1.635
     - Metal4
     - (2447.1, 2165.0)
     - pin of ``u_pad_vdd_east``, 15.8 um
   * - VDD
     - pad connection
     - 7.4%
     - 1.863
     - Metal3
     - (2426.0, 2165.0)
     - pin of ``u_pad_vdd_east``, 18 um
   * - VDD
     - pad connection
     - 7.4%
     - 1.863
     - Metal5
     - (2446.0, 2165.0)
     - pin of ``u_pad_vdd_east``, 18 um
   * - VDD
     - pad connection
     - 7.3%
     - 1.850
     - Metal3
     - (2426.0, 2035.0)
     - pin of ``u_pad_vss_east``, 18 um
   * - VDD
     - pad connection
     - 7.3%
     - 1.850
     - Metal5
     - (2446.0, 2035.0)
     - pin of ``u_pad_vss_east``, 18 um
   * - VDD
     - pad connection
     - 7.3%
     - 1.624
     - Metal4
     - (2447.1, 2035.0)
     - pin of ``u_pad_vss_east``, 15.8 um
   * - VDD
     - pad connection
     - 4.8%
     - 9.075
     - TopMetal1
     - (2446.0, 2035.0)
     - pin of ``u_pad_vss_east``, 18 um
   * - VDD
     - pad connection
     - 4.8%
     - 9.041
     - TopMetal1
     - (2446.0, 2165.0)
     - pin of ``u_pad_vdd_east``, 18 um
   * - VDD
     - pad connection
     - 2.7%
     - 21.225
     - TopMetal2
     - (2593.5, 2230.0)
     - pin of ``IO_BOND_u_pad_vdd_east``, 70 um
   * - VDD
     - pad connection
     - 2.6%
     - 18.663
     - TopMetal2
     - (286.5, 1325.0)
     - pad strap, 65 um
   * - VSS
     - pad connection
     - 11.0%
     - 20.825
     - TopMetal1
     - (2426.0, 2098.0)
     - pin of ``u_pad_vss_east``, 18 um
   * - VSS
     - pad connection
     - 7.7%
     - 1.709
     - Metal4
     - (2424.9, 2035.0)
     - pin of ``u_pad_vss_east``, 15.8 um
   * - VSS
     - pad connection
     - 7.7%
     - 1.945
     - Metal3
     - (2446.0, 2035.0)
     - pin of ``u_pad_vss_east``, 18 um
   * - VSS
     - pad connection
     - 7.7%
     - 1.945
     - Metal5
     - (2426.0, 2035.0)
     - pin of ``u_pad_vss_east``, 18 um
   * - VSS
     - pad connection
     - 7.7%
     - 1.706
     - Metal4
     - (2424.9, 1970.0)
     - pin of ``u_pad_vss_east``, 15.8 um
   * - VSS
     - pad connection
     - 7.7%
     - 1.942
     - Metal3
     - (2446.0, 1970.0)
     - pin of ``u_pad_vss_east``, 18 um
   * - VSS
     - pad connection
     - 7.7%
     - 1.942
     - Metal5
     - (2426.0, 1970.0)
     - pin of ``u_pad_vss_east``, 18 um
   * - VSS
     - pad connection
     - 7.3%
     - 13.775
     - TopMetal1
     - (309.0, 1573.0)
     - pin of ``u_pad_vss_west``, 18 um
   * - VSS
     - pad connection
     - 3.1%
     - 0.675
     - Metal4
     - (310.1, 1575.0)
     - pin of ``u_pad_vss_west``, 15.8 um
   * - VSS
     - pad connection
     - 3.0%
     - 0.768
     - Metal3
     - (289.0, 1575.0)
     - pin of ``u_pad_vss_west``, 18 um

The 65 um pad straps carry 18 to 21 mA each and use under 3% of their
allowance. The supply pins of the pad ring cells are judged too, at the width of
their pin shapes in the LEF. The worst of them is a 1 um pin of the filler
``IO_FILL_IO_SOUTH_15_62`` at 15.5%.

Changes to the project's check
------------------------------

Before this record the project's check solved the grid at 67.7 mW for the
workload, and with the layer resistances that it found in the database. The
flow's ``set_layer_rc`` writes the platform's fit for signal wires into the
database's technology layers, so the solver saw Metal1 ten times and the vias a
tenth as resistive as the LEF states. The session now prints and replaces
them::

    ir: Metal1 resistance 1.367321603452155 in the database, 0.135 in the LEF
    ir: Via1 resistance 2.0 in the database, 20 in the LEF
    ir: TopVia1 resistance 0.4 in the database, 4.0 in the LEF

The load is now the reconciled power less the pads, and MBIST is taken over
the span in which all eight macros run. The middle column below is the new
load on the old resistances.

.. list-table::
   :header-rows: 1

   * - figure at 1.25 times, ``eco-2``
     - before
     - new load, database resistances
     - now
   * - workload load on the grid
     - 67.70 mW
     - 75.53 mW
     - 75.53 mW
   * - MBIST load on the grid
     - 51.40 mW
     - 73.38 mW
     - 73.38 mW
   * - VDD drop
     - 0.654%
     - 0.853%
     - 0.600%
   * - VSS drop
     - 0.682%
     - 0.774%
     - 0.574%
   * - worst current density
     - 32.6%, TopVia1
     - 36.0%, Metal1 rail
     - 88.1%, Metal1 rail
   * - drop at 1 times against sign-off's ir check (VDD, VSS)
     - not comparable (other load)
     - 0.682%, 0.619% against 0.481%, 0.459%
     - 0.480%, 0.459% against 0.481%, 0.459%

With the LEF's resistances the rails carry more of the current near the rings,
which raises their density. At 1 times the load the project's check now reads
the same drop as sign-off's ir check on the same layout (5.76 mV against
5.77 mV on VDD, 5.51 mV on VSS in both).

Limits of the model
-------------------

The solver joins each cell's supply pin to every rail node under it, and all
supply pins of a macro to one node, at 1 mohm. A rail under a wide cell and the
supply metal inside a macro therefore have almost no resistance in the model,
and the drop along rails and across the macros reads low by an amount that
was not measured. Sign-off's ir check uses the same solver and shares this.
The pad cells are likewise joined at one node, so nothing inside a pad cell
is judged. Links inside cell pins that lie on no supply shape (15,275 on VDD,
16,037 on VSS) are judged at the layer's minimum width, which overstates them.
The load lacks the 0.08 mW of the macros' read-data nets that the run record
*Power reconciliation* describes. Only the typical corner was analysed, and
only static drop.

The solver's writer of the resistor network (``write_pg_spice``) stops with
``map::at`` after the resistors, among the current sinks. The check reads the
resistors only, and fails unless the section after them has begun.

The make targets themselves were not run. The evaluation of ``make
check-ir-bad`` was run on this analysis with the bad limits, and failed as it
must::

    check-ir: FAIL: workload VDD drop 0.600%; workload VSS drop 0.574%; mbist VDD drop 0.564%; mbist VSS drop 0.531%

The current-density part was also seen to fail, on a copy of the workload's
analysis with every current raised by 20%::

    check-ir: FAIL: workload VSS strap Metal1 at (2366.9, 2048.8) at 100.2% of the limit; workload VSS strap Metal1 at (360.3, 1617.8) at 105.7% of the limit
