Third full pass
===============

Run ``full-3`` rebuilt the layout from placement with the frozen RTL
(e1b7232) and the synthesis, floorplan, scan and power grid of ``full-2``,
whose inputs had not changed. The stage scripts were those of commit db28b01
for placement, clock tree and routing, and of b85b0e2 and 4bb9e22 for the
ECO. Every stage ran on eight threads under ``build/full3``.

Placement
---------

``full-2`` left 61 slew and 35 capacitance misses at the slow corner after the
sign-off ECO, all on long nets from weak drivers, and SRAM address pins over
their limits at typical and fast. Reading the placed database showed the
cause. An R0 macro has its pins on the south edge and an MX macro on the north
edge, so the gap between ``u_gain_a`` (R0) and ``u_gain_b`` (MX) and the
pocket south of ``u_acc_s`` (MX) face no macro pins. The global placer filled
them with the far side of the pilot, lane and position cones, whose nets then
crossed the macros, for example::

    _48329_ (nand3_1) at (685, 1372) drives _48354_, _48345_, _48330_ at y 983 to 1013
    _86045_ (xnor2_1) at (606, 1610) drives _86046_ at (608, 1916)
    place11478 (buf_2) at (746, 1414) drives u_gain_a A_ADDR[8], on the far side of u_gain_a

The address pins had a second cause. Flat synthesis merges the equal port
registers of the four gain lanes and of the MBIST collars, so one register
(``u_lane_a.table_addr[*]``, ``u_gain_a.u_collar.macro_*``) drives pins on
several macros across the die.

Three changes went into ``flow/scripts/place.tcl``. The pockets are found from
the macros' orientations and covered by soft blockages during global
placement only. Every SRAM input whose driver stands more than 100 um away
gets a ``sg13g2_buf_4`` just outside its pin edge's halo (464 buffers). And
``repair_design`` runs with 20% slew and capacitance margin. The placement
was judged before any routing by counting logic nets over 300 um that have
loads on both sides of a macro:

.. list-table::
   :header-rows: 1

   * - placement
     - logic nets over 300 um
     - of them across an SRAM
     - worst internal setup at slow (ideal clocks)
   * - ``full-2``
     - 1,911
     - 644
     - +0.667 ns
   * - ``full-3``
     - 1,817
     - 324
     - +0.919 ns

The remaining crossings are mostly nets that the function spreads over the
die: the SPI write data to every unit's registers, ``scan_en``, the merged
table address and collar controls, and the post-mortem read data. The
standard cells take 843,740 um2, 36.7% of the free area.

Clock tree
----------

The tree stage ran unchanged but for the corner RC and the 20% margin of its
``repair_design``. On placement estimates the register skew at slow fell
from 0.938 to 0.771 ns (3.364 to 4.135 ns), since fewer registers sit in the
pocket south of ``u_acc_s``, and the hold cells from 598 to 523. Setup at
slow read +0.653 ns and hold +0.101 ns.

Routing
-------

::

    route: global route overflow 0
    route: setup slack before the repair (ns) -0.780
    route: setup slack at global route (ns) -0.022
    route: hold slack at global route (ns) 0.052
    route: slew violations at global route 45
    route: capacitance violations at global route 11
    route: detailed route (min:s) 25:58
    route: router violations 0
    route: antenna violations (nets) 0

The global-route figures now use sign-off's corner capacitance and the LEF's
via resistance, at all three corners. The counts of slew and capacitance
violations include the pads' board loads, which sign-off judges by the tables
of the pads. The worst setup path at global route was the recovery check from
``spi_cs_n`` to the SPI shift register. Detailed routing took 26 minutes and
two antenna rounds 11 and 10 minutes.

ECO
---

The flow session sized two clock wire buffers up to ``sg13g2_buf_8``
(``max_length20396`` from buf_4, ``wire20409`` from buf_2), repaired on the
global routes and routed 98 nets again. On its extraction, which now equals
sign-off's, it read::

    setup slack after the ECO 0.383 ns
    hold slack after the ECO -0.068 ns

The shift session added the hold cells that shift mode needs (16 instances,
24 nets) and read setup +2.986 ns and hold +0.009 ns in shift mode. Both
sessions needed one antenna round each, which costs a detailed-routing pass
of about ten minutes.

Sign-off on the flow's layout
-----------------------------

Sign-off's timing and electrical checks on the finished layout (``signoff run
... -D layout=build/full3 --only parasitics,corners,slack,clocks,electrical,
sdc,constrained,exceptions``) read the same slack as the flow, to the
picosecond::

    figures: setup_slack_ns=0.38096 hold_slack_ns=-0.069243
    fail hold/func/slow_1p08V_125C: -0.069243 ns (at least 0), adc_d[0] to u_core.u_mask.g_word[14].bits[10]$_DFF_P_/SCD
    fail slew/func/slow_1p08V_125C: 13 pins over; worst u_core.u_accum_x.table_b_wdata[10]$_SDFF_PP0_/D 3.565 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 10 pins over; worst place12121/X 402.4 fF (at most 300)

No SRAM pin missed its limit at typical or fast. The slew misses are the
``u_accum_x`` write data (``a21oi_1`` drivers in the band below ``u_acc_y``
reaching registers above ``u_acc_x``), and the capacitance misses are
``sg13g2_buf_1`` repair buffers from the placement stage that drive 830 um
hops of the MBIST collar nets over the west macros.

Sign-off ECO (eco-3)
--------------------

``flow/scripts/eco_signoff.tcl`` at commit 4bb9e22 repaired on that run's
parasitics: ``repair_design`` resized 6 instances, and 3 hold buffers took
hold from -0.069 to +0.052 ns. 26 instances changed and 59 nets were routed
again, with one antenna round. The layout was finished under
``build/full3_eco``.

Its complete sign-off run (``signoff run signoff/bpm_chip.toml -j 8 -D
layout=build/full3_eco --record --out build/signoff_eco3``, commit 0f25a35)
passed every check but ``electrical``, which kept 1 slew pin and 9
capacitance pins at slow. DRC passed on every deck after 96 minutes, with
only the 946 Pad.fR markers inside the pad cells left uncounted, and the
verdict line read ``SIGNOFF OPEN bpm_chip (not signed off): 28 passed; open:
electrical``. The run's ``--record`` wrote its 16 figures to
``runs/signoff.csv``, which now holds ``eco-3``'s (setup +0.381 ns, hold
+0.052 ns, power 92.4 mW)::

    fail slew/func/slow_1p08V_125C: 1 pins over; worst u_core.u_gain_d.u_mem/B_MEN 0.6645 ns (at most 0.5952)
    fail capacitance/func/slow_1p08V_125C: 9 pins over; worst place12108/X 363 fF (at most 300), place12083/X 350.2 fF (at most 300)
    PASS  slack        63 of 63 items passed
    PASS  lvs          25 of 25 items passed

``repair_design`` had left the capacitance misses, because on a routed net it
neither buffers nor sizes the ``sg13g2_buf_1`` drivers. The project's checks
ran on the same layout and netlist and passed: scan flush through all four
chains with one capture, four-state, MBIST on gates with the ``BIST_EN`` rule
and with the injected fail reported (pass 2, entry 300), IR and current
density, TopMetal2 spacing and register skew. The floorplan check passed on
the placed database.

Second sign-off ECO (eco-4 and eco-5)
-------------------------------------

The sign-off ECO now reads the slew and capacitance violators of every loaded
corner after ``repair_design`` and sizes each driver one family step up
(commit a85313a). Run on ``eco-3`` with that run's parasitics it sized 10
drivers (7 ``sg13g2_buf_1`` to ``sg13g2_buf_8``, ``_79619_`` from nor2_1 to
nor2_2, two ``u_acc_x`` read-data flops to ``sdfrbpq_2``), changed 55
instances and routed 107 nets again, with two antenna rounds. Sign-off's
timing, electrical, routing, antenna and placement checks on its layout::

    PASS  slack        63 of 63 items passed
    FAIL  electrical   25 of 29 items passed
        fail pending/capacitance/*: nothing fails under the pending row bpm_chip:electrical:capacitance/*: remove the row
        fail slew/func/slow_1p08V_125C: 1 pins over; worst u_core.u_gain_a.u_mem/B_MEN 0.6085 ns (at most 0.5952)
    PASS  routing      6 of 6 items passed

Setup read +0.370 ns and hold +0.053 ns. Capacitance was clean at every
corner. The merged MBIST enable still left ``u_gain_a`` ``B_MEN`` 13 ps over
its slew limit, so the same ECO ran once more on ``eco-4``'s layout and
sizing (run ``eco-5``): it sized ``_79601_`` from nor2_1 to nor2_2 and changed
9 instances, routing 16 nets again with two antenna rounds. Its database
was judged before the finish stage, by sign-off's parasitics, corners, slack
and electrical checks (``-D layout=build/full3_eco5_t`` holding the ECO's
database as ``final/bpm_chip.odb``)::

    PASS  slack        63 of 63 items passed
    FAIL  electrical   28 of 29 items passed
        fail pending/slew/*: nothing fails under the pending row bpm_chip:electrical:slew/*: remove the row
    figures: period_ns=11.357 setup_slack_ns=0.36864 hold_slack_ns=0.052631

Slew and capacitance are clean at every corner in every mode, so both pending
rows are removed. The finish stage of ``eco-5`` had not ended when this record
was written, and its layout has not been through DRC, LVS, routing, antenna,
power or IR sign-off, nor the project's checks. Those, and one ``make signoff``
from a clean checkout with the release run, are the next work.

.. list-table::
   :header-rows: 1

   * - figure at slow (sign-off)
     - ``eco-2``
     - ``full-3``
     - ``eco-3``
     - ``eco-4``
   * - setup WNS
     - +0.327 ns
     - +0.381 ns
     - +0.381 ns
     - +0.370 ns
   * - hold WNS (all corners)
     - +0.049 ns
     - -0.069 ns
     - +0.052 ns
     - +0.053 ns
   * - slew pins over (slow; typical and fast)
     - 61; 11 and 4
     - 13; 0 and 0
     - 1; 0 and 0
     - 1; 0 and 0
   * - capacitance pins over (slow; typical and fast)
     - 35; 7 and 1
     - 10; 3 and 1
     - 9; 2 and 0
     - 0; 0 and 0
   * - register skew, project check (slow)
     - 1.405 ns
     - not measured
     - 0.787 ns
     - 0.779 ns
   * - IR drop at 1.25 x peak, project check (VDD, VSS)
     - 0.600%, 0.574%
     - not measured
     - 0.568%, 0.554%
     - 0.568%, 0.554%
