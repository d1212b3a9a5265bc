Power reconciliation
====================

The project's IR check and sign-off's power check read different power for
the same sustained workload at the typical corner. The project's check read
67.7 mW against 93.2 mW on the layout of ``full-2``, and 67.7 mW against
93.24 mW on ``eco-2``. Both read the same activity. The project's check left
out the extracted wire capacitance and the pad cells, and these two account
for the difference to within 0.3%. The check was corrected, and its power now
agrees with sign-off's.

Inputs of each side
-------------------

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - input
     - project's IR check before this record
     - sign-off power check
   * - activity
     - SAIF that Verilator dumps from ``Vgate_bench +test=workload`` on the
       final netlist over 145,667.9 to 366,380.7 ns (19,434 cycles), read with
       ``read_saif -scope dut``
     - a toggle count of its own from the same bench run on its flattened
       netlist,
       over 145,668 to 366,381 ns, set on every pin
   * - clock activity
     - from the SAIF, with two transitions a cycle on ``clk_adc``. The clock
       stopped at the ``clk_adc`` pad, which had no timing view, so no
       instance counted as clock.
     - counted like any net, at 176.09 million transitions a second. No
       clock is defined in its power session.
   * - corner
     - typical, 1.20 V, 25 C
     - the same
   * - standard cells
     - ``sg13g2_stdcell_typ_1p20V_25C``
     - the same
   * - pads
     - no view read
     - ``sg13g2_io_typ_1p2V_3p3V_25C``
   * - SRAM macros
     - the kit's typical Liberty of ``RM_IHPSG13_2P_512x32_c2_bm_bist`` and
       ``RM_IHPSG13_1P_2048x64_c2_bm_bist``
     - the same power tables (its single-port view is the platform's copy,
       which differs from the kit's in the unit of one capacitance)
   * - parasitics
     - none, so each net was charged with its pins alone
     - its own typical extraction of the layout, which differs from the
       flow's final SPEF only in the date line
   * - constraints
     - the mode's SDC, ideal clocks
     - the mode's port loads and drivers only (10 pF on the stream outputs,
       9.5 pF on ``spi_miso``)

The activity was compared pin by pin on a sample of 6,444 pins (every 25th).
Every pin agrees within one transition over the window, except the macros'
read-data outputs (``A_DOUT``). The SAIF holds their toggles, but after
``read_saif`` these pins read zero activity, and the project's check therefore
misses the switching power of the nets that the macros drive (0.08 mW). The
cause was not found.

Step by step
------------

Each step below was one OpenROAD session on the ``eco-2`` layout with the
workload's SAIF from the project's check, at the typical corner. The last row
gives the figures of sign-off's complete run on ``eco-2`` (``signoff run
signoff/bpm_chip.toml -D layout=build/bpm_chip_eco``, verdict OPEN on
electrical alone). Power is in mW.

.. list-table::
   :header-rows: 1

   * - step
     - sequential
     - combinational
     - clock
     - macro
     - pad
     - total
   * - 1. project's check before, cells and macros without parasitics
     - 22.76
     - 20.20
     - 0.00
     - 24.72
     - 0.00
     - 67.67
   * - 2. with the extracted parasitics (``bpm_chip_typ.spef``)
     - 24.14
     - 26.62
     - 0.00
     - 24.72
     - 0.00
     - 75.48
   * - 3. with the pad views
     - 24.34
     - 11.74
     - 15.04
     - 24.72
     - 17.45
     - 93.30
   * - 4. with propagated clocks (the project's check now)
     - 24.14
     - 11.74
     - 14.92
     - 24.72
     - 17.44
     - 92.97
   * - sign-off on ``eco-2``
     - 24.33
     - 11.78
     - 14.89
     - 24.80
     - 17.44
     - 93.24

*Wire capacitance.* Step 2 adds 7.81 mW, all of it switching power (8.45 to
16.22 mW).

*Pads.* Step 3 adds 17.82 mW. Of this, 17.45 mW is drawn by the pad cells
themselves, 15.32 mW of switching into the board loads and 2.12 mW
internal. ``clk_out``
alone draws 10.89 mW, of which 9.59 mW is 10 pF charged to 3.3 V at
88.05 MHz, and the eight ``out_data`` pads draw 6.35 mW. This current comes
from IOVDD. The other 0.37 mW is internal power of the registers (0.21 mW)
and of the clock tree (0.16 mW). With the pad's timing view the clock is
traced through the ``clk_adc`` pad, so the tree's buffers and gates count as
clock rather than combinational.

*Propagated clocks.* Step 4 lowers the registers' internal power by 0.21 mW
and the clock group's by 0.12 mW.

*The rest.* Sign-off reads 0.28 mW more than step 4. Compared instance by
instance, 0.19 mW lies in the scan flops' internal power and 0.08 mW in the
macros' read-data nets. Sign-off's power session reads no clocks and no case
analysis, while step 4 reads the mode's SDC. This difference was not followed
further.

Load on the core grid
---------------------

The pads draw their drive current from IOVDD, and sign-off's ir check leaves
their power off the core grid. The core grid carries the total less the pads:
75.53 mW in the project's check and 75.80 mW in sign-off's ir check, whose log
reads::

    Net              : VDD
    Total power      : 7.58e-02 W
    Worstcase IR drop: 5.77e-03 V
    Percentage drop  : 0.48 %

MBIST
-----

The earlier MBIST figure of 51.4 mW had the same two omissions, and it was
averaged over the whole first MBIST of the bench. The two-port macros finish
their two March C- passes after 10,240 cycles, while the single-port macro
runs for 20,480, so for half of that window only one macro ran. The project's
check now takes MBIST over the 10,236 cycles from four cycles after ``BIST_EN``
rises, while all eight macros run. A dump of the 150 cycles that follow that
span shows no enable on the two-port macros' BIST ports, and within the span
their port A and port B BIST enables are each high half of the time.

.. list-table::
   :header-rows: 1

   * - power (mW), typical corner, ``eco-2``
     - workload
     - MBIST, all eight macros
   * - sequential
     - 24.14
     - 20.39
   * - combinational
     - 11.74
     - 4.82
   * - clock
     - 14.92
     - 14.96
   * - macro
     - 24.72
     - 33.21
   * - pad
     - 17.44
     - 11.02
   * - total
     - 92.97
     - 84.39
   * - on the core grid
     - 75.53
     - 73.38

The workload stays the peak, by 2.15 mW on the core grid. The specification's
estimate (*Chervil-BPM specification*, section Power grid) put the SRAMs at
36 mW for the workload and 60 mW in MBIST. The typical Liberty gives 24.7 mW
and 33.2 mW.

What was not checked
--------------------

OpenSTA sums each pad's internal power over its supply pins, so the share
that it draws from VDD rather than IOVDD is not known. All of it is left off
the core grid.
Glitch power is counted by neither side, because both activities come from
simulation without cell delays. Every figure here rests on the typical
Liberty of the SRAM macros, which is the only power view that the kit gives,
so these figures are estimates.
