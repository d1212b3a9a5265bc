First full pass
===============

``full-1`` took the design at commit e1b7232 (RTL with the LMS shift fields
registered in each pilot unit) through every stage to GDS, with the stage
scripts of commit c81ccd9, and ran the complete sign-off on it:
``signoff run signoff/bpm_chip.toml -j 8``. The project's checks ran on the
same layout. This run gives the first figure for every check, and it is not
signed off.

.. image:: final_layout.png

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - clock tree
     - 1,859 tree cells, 11 trunk buffers, 8 SRAM clock buffers; SRAM clock pins
       0.34 to 0.56 ns ahead of the register mean at the slow corner;
       clock-pin slew 86 ps at the typical corner; stream outputs centered at
       0.99 ns setup and 1.10 ns hold margin at the slow corner
   * - global route
     - no overflow, 219 antenna diodes
   * - detailed route
     - 27:45 (min:s) on eight threads, 0 violations; two antenna rounds of
       about 10 minutes each left 0 antenna nets and 268 diodes
   * - finishing
     - 11 nets renamed apart from instances of the same name; GDS with seal
       ring and fill, 174 MB

Sign-off
--------

The run had not ended when this record was written, because the DRC deck was
still in its last extra-rule tiles. Its reports up to then showed the seal-ring
pads' Pad.fR markers (which sign-off notes and does not count), 28 fill-density
markers (M1Fil.h to M5Fil.h), AFil.g, AFil.g2, GFil.g and M2.j from the density
deck, and Slt.c.TM1 (3) and Slt.c.TM2 (7) from the extra rules. The fill does
not reach the Activ and GatPoly densities, and the wide supply straps carry no
slots. These stand in the pending list.

These checks passed: lock, design, size, bench (8 runs, 100% bucket rate),
coverage, mutants, gatesim, equiv, rtl, structure, crossings, placement,
macros, grid, routing, antenna, parasitics, corners, clocks, sdc,
constrained, exceptions, power and ir. Two failed:

::

    FAIL  slack        52 of 63 items passed
      fail setup/func/slow_1p08V_125C: -4.1884 ns (at least 0),
        u_core.u_pilot_a.k[2]$_SDFF_PP0_/Q to u_core.u_pilot_a.mean_stage[0][35]$_DFF_P_/D;
        57 of 12433 endpoints miss, by 100.2 ns in all
      fail hold/func/slow_1p08V_125C: -0.20856 ns (at least 0),
        adc_d[0] to u_core.u_pilot_c.hold_count[3]$_SDFFE_PP0P_/SCD; 5 of 12420 endpoints miss
      fail hold/func/fast_1p32V_m40C: -0.046135 ns, u_core.u_lane_a.sample_delay[0][19] to [0][31]
    FAIL  electrical   7 of 28 items passed
      fail slew/func/slow_1p08V_125C: 248 pins over; worst _83135_/D 5.967 ns (at most 2.507)
      fail capacitance/func/slow_1p08V_125C: 65 pins over;
        worst u_core.u_gain_a.u_collar.macro_read$_DFF_P_/Q 648.6 fF (at most 300)
      fail capacitance/func/fast_1p32V_m40C: 8 pins over; worst u_pad_spi_miso/pad 1.024e+04 fF (at most 1e+04)

Diagnosis
---------

The setup misses are long wires, not long logic. In the worst path a
``sg13g2_nor2_1`` drives 263 fF (3.3 ns of slew) and a ``sg13g2_o21ai_1``
drives 304 fF (4.5 ns of slew), and the two ends of these nets lie 350 to
370 um apart. Placement at a density of 0.55 on a pad-limited die spreads the
pilot unit's cone over a wide area, and the flow repaired slew and timing last
on placement estimates, before the tree. Nothing repaired them on the routed
wires. The capacitance misses are the same kind of net: the MBIST collar's read
and address registers, which synthesis merged across all eight collars, drive
about 600 fF across the die.

The hold misses are few and small (at most 0.21 ns), on a scan input of a
pilot register and on a lane register pair, which the routed wires moved off
the figures that the tree stage repaired against.

``u_pad_spi_miso/pad`` carries the specification's 10 pF board load plus
about 0.24 pF of bond-pad wiring, while the kit's 16 mA three-state pad has
delay tables that end at 10 pF. This is not a layout fault. A pad type with a
longer table (the 30 mA three-state pad) would serve, and is not yet chosen.

Fix
---

A timing ECO stage (``flow/scripts/eco.tcl``) now runs on the routed database
between routing and finishing. It reads the parasitics of the last sign-off
run, repairs slew, capacitance and fanout, then setup and hold on global-route
estimates for the touched nets, destroys the wires of every net on a new,
resized or moved cell, and routes them again with antenna repair. The run
record *Timing ECO on the first full pass* gives its result, which took setup
from -4.19 to -2.10 ns.

Project checks on this layout
-----------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan flush, 4 chains of 1,404 to 1,405 flops
     - pass, with 128 SRAM read-data registers masked in capture
   * - four-state run, RTL and final netlist
     - pass, no unknown control output after reset
   * - IR drop at 1.25 x, workload (67.7 mW)
     - VDD 0.654%, VSS 0.682% (limit 2%)
   * - IR drop at 1.25 x, MBIST (51.4 mW)
     - VDD 0.519%, VSS 0.483%
   * - current density at 1.25 x, workload
     - worst 32.6% of the allowance (TopVia1, VDD), Metal5 29.7%
   * - TopMetal2 wide-line spacing on the final GDS
     - pass, 0 places under 5 um
   * - MBIST on the final netlist with the BIST_EN rule
     - pass, 10 BIST_EN changes a macro, no violation

The functional workload draws more than MBIST on the final netlist (67.7 mW
against 51.4 mW), so sign-off power and IR use it, as finding R2 of the
*Chervil-BPM design review* requires.
