Decaps and spare cells
======================

Run ``dev-11`` is the first pass of the release 1.1 flow, from the synthesized
netlist of release 1.0 through the sign-off ECO. Its stages ran at commits
f2304bc and 79b3ac9 (placement to routing and finishing), 72e4b75 (the shift
session of the ECO stage) and 10d58e6 (the sign-off ECO), with eight threads,
in a checkout of its own.

Spare cells
-----------

The first placement put one cluster on the middle of each 250 x 250 um tile
whose middle lies outside the macros, halos and keep-out: 627 cells in 33
clusters, each within 27 um of its tile's middle. After the tree, the spare
flops in the southeast tiles, where no other register stands, had branches of
their own::

    clock_skew: clk_adc tree from u_pad_clk_adc     5036 sinks   3.352 to   4.601 ns
    clock_skew: spare flops on clk_adc                66 sinks   3.352 to   4.601 ns

(placement estimate, slow corner). A spare flop that arrives 1.2 ns after the
other registers is of no use to a metal-only change. Each cluster now goes
beside the register nearest its tile's middle, and a tile with fewer than
eight registers gets none. That leaves 27 clusters and 513 cells, and the spare
flops share their neighbours' leaves::

    clock_skew: 5672 edge-triggered registers, 54 of them spare flops, 17 latches left out
    clock_skew: clk_adc tree from u_pad_clk_adc     5024 sinks   3.362 to   4.035 ns
    clock_skew: spare flops on clk_adc                54 sinks   3.416 to   3.967 ns

``make spare-table`` on the routed database found every one of the 432 spare
inputs tied, all 432 outputs open and all 54 spare flops on the register
clock tree, 52 of them on a net that a tree buffer drives.

.. list-table::
   :header-rows: 1

   * - cell
     - count
   * - ``sg13g2_nand2_1``
     - 108
   * - ``sg13g2_nor2_1``, ``sg13g2_inv_1``, ``sg13g2_dfrbp_1``
     - 54 each
   * - ``sg13g2_mux2_1``, ``sg13g2_xor2_1``, ``sg13g2_buf_4``
     - 27 each
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 14, 13
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 108, 27

Decaps
------

The route stage placed and locked 78,414 ``sg13g2_decap_8`` ahead of detailed
routing and left 28,529 out for the repairs: every ``sg13g2_decap_4`` and one
decap at the end of each gap, and those beside 100 small clock buffers and in
the SRAM pin-edge bands. The first try put the plain fillers in with a second
call of the filler placer, which had read the rows before the decaps went in
and stacked fillers on top of them (72,192 overlaps in ``check_placement``).
A legalization pass between the two calls makes the placer read the decaps.

``make decap-report`` on the routed database:

.. list-table::
   :header-rows: 1

   * - region
     - decaps
     - filled share of the free sites
     - gate capacitance (pF)
   * - within 10 um of a clock tree cell
     - 9,033
     - 45.1%
     - 433.6
   * - within 100 um of an SRAM
     - 21,001
     - 72.3%
     - 1,008.0
   * - middle logic
     - 9,013
     - 55.9%
     - 432.6
   * - the rest
     - 39,367
     - 90.2%
     - 1,889.5
   * - all
     - 78,414 (0.996 mm2)
     - 72.0%
     - 3,763.6

The capacitance is the gate area of the kit's cell netlist times the oxide
capacitance of the low-voltage models, 48.0 fF a cell, an upper bound. The
decaps add 62 uW of leakage at the typical corner. One cycle of the peak
workload draws 0.706 nC from the core grid, so the first droop, if the decaps
alone supplied it, would be 188 mV (15.6%). That figure is an estimate of the
charge balance only. It leaves out the package, the grid's resistance and
inductance and the intrinsic capacitance of the SRAMs and wells, and no
dynamic drop analysis has been run.

Routing time
------------

Every detailed routing pass took longer with the decaps in the rows.

.. list-table::
   :header-rows: 1

   * - step (min:s)
     - ``release-1``
     - ``dev-11``
   * - detailed route
     - 24:43
     - 39:53
   * - antenna round 1
     - 9:30
     - 21:44
   * - antenna round 2
     - 8:56
     - 21:36
   * - route stage
     - 46:26
     - 87:05

Router markers and antenna nets were 0 at the end of the stage in both runs.

ECO stage
---------

The shift session of the ECO stage stopped in ``repair_design``::

    [WARNING EST-0026] Missing route to pin _90247_/A in net net9815.
    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place9815/X' and
    net 'net9815' at grid (378000, 1976400): found route to 6 pins, expected 7

An antenna round of the flow session had moved ``_90247_``, and the guides
saved with its database no longer reached the pin. Ending and starting the
incremental global route again did not repair the guide. The shift session
now gives the resizer placement estimates. It then sized one cell, put three
buffers on one net and found no hold miss.

Checks on the flow's finished layout
------------------------------------

The checks below ran on the flow's finished layout of ``dev-11``, before the
sign-off ECO.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - decap count of the ECO and finish stages
     - 78,414, equal to the route stage
   * - ``signoff run --only drc,lvs,equiv,structure``
     - all pass with the decaps and spares in. DRC ran 863 rules with the
       kit's extra rules and density and found no marker (96 min), LVS
       matched 25 of 25 items (78 min), ``equiv`` proved 5,618 registers
       and 2,472 macro inputs
   * - ``make check-sdf``
     - passes at slow and fast, 0 annotation errors, 58,156 cells annotated
   * - ``make check-skew``
     - register skew 0.694 ns at slow (3.192 to 3.886 ns), the 54 spare flops
       at 3.214 to 3.786 ns, SRAM pins 0.466 ns ahead of the register mean
   * - ``make check-antenna``
     - fails: 8 markers, all on one net, ratio 200.7 against 200

The antenna markers lie on net ``_08364_`` into ``place10038/A``::

    check-antenna: marker Ant.b_TopMetal2 at (1363.80, 1344.64) um, ratio 200.7
    check-antenna: FAIL: 8 antenna markers

OpenROAD's ``check_antennas`` reads the same net at a cumulative Metal4 ratio
of 199.99 against 200, so no antenna round gave it a diode. The sign-off ECO
now runs ``repair_antennas`` with a 5% margin after each routing pass and
routes again when it adds a diode (commit 10d58e6).

Sign-off ECO
------------

The sign-off ECO of ``dev-11`` (commit 10d58e6) took two passes::

    eco: 15 drivers of pins over a slew or capacitance limit, 15 sized up
    eco: 6 diodes on nets within 5% of their antenna limit
    eco: check after pass 1: 1 pins over a slew or capacitance limit, setup 0.882 ns, hold 0.056 ns
    eco: 0 diodes on nets within 5% of their antenna limit
    eco: check after pass 2: 0 pins over a slew or capacitance limit, setup 0.882 ns, hold 0.056 ns

The decap count of its database equals the route stage's (78,414).

The sweep did not reach net ``_08364_``. ``make check-antenna`` on the sign-off
ECO's layout fails with the same 8 markers at a ratio of 200.7, and
``check_antennas -net _08364_`` still reads 199.99. A trial of
``repair_antennas -ratio_margin 15`` on the finished database reported no
violation at all (``GRT-0012 Found 0 antenna violations``), so the margin of
the repair does not reach a net whose ratio lies just under the limit in
OpenROAD's reading. The antenna item stayed open here; its fix, a 10% margin
in the sign-off ECO's antenna rounds, and the run on which the check passes are
in the run record *Release 1.1 development runs*.
``signoff run --only placement,routing,power,slack,constrained,exceptions
--record`` on its layout passed every one of those checks and renewed the
recorded figures.

.. list-table::
   :header-rows: 1

   * - figure
     - ``release-1``
     - ``dev-11``
   * - setup slack (ns)
     - +0.652
     - +0.852
   * - hold slack (ns)
     - +0.053
     - +0.056
   * - standard-cell area (um2)
     - 896,268
     - 903,840
   * - power, typical (mW)
     - 92.36
     - 92.85
   * - wire length (um)
     - 3,415,720
     - 3,423,550

Metal1 spacing
--------------

Release 1.0 left the decaps out on the claim that they break M1.b beside some
cells. The kit's DRC on the flow's finished layout of ``dev-11``, with 78,414
decaps placed before detailed routing, abutting plain fillers, other decaps and
logic cells on their left, found no marker in any rule, M1.b included::

    PASS  drc          3 of 3 items passed, 5736 s

The claim is not borne out for decaps placed before detailed routing. Decaps
added after routing were not tried, and the flow adds none.
