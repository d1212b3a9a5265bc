Second full pass
================

``full-2`` rebuilt the layout from the placed database of the frozen RTL
(commit e1b7232) with the stage scripts of commit e49c94f: clock tree,
routing, a two-session timing ECO and finishing. It addresses the causes that
``full-1`` and ``eco-1`` left open. The sign-off figures below come from
``signoff run signoff/bpm_chip.toml -j 12 --record`` on its finished layout.

.. image:: final_layout.png

Causes and fixes
----------------

*Gated registers clocked early.* The tree stage meant to hang every side branch
of ``clk_adc`` on the register tree, but it split the clock at the net of the
pad itself. The trunk buffers leave that net a single load, so the branch of
the mask unit's 16 clock gates counted as part of the register tree, and its
512 registers were clocked 1.3 ns before the register mean (2.38 against
3.62 ns at the slow corner, measured on the tree of ``full-1``). The split now
walks down the trunk to the point where the two trees part. A tree-only trial
on the same placement put the mask registers at 3.89 ns against a mean of
3.74 ns, and the tree stage needed 600 hold cells instead of 770.

*No repair on wires before detailed routing.* ``full-1`` repaired last on
placement estimates. At global routing its worst path read -5.16 ns, and the
resizer could not buffer the nets once the router had laid them. The routing
stage now repairs slew, capacitance, setup and hold on global-route
parasitics, with incremental global routing of the changed nets:

::

    route: setup slack before the repair (ns) -2.061
    route: hold slack before the repair (ns) -0.170
    [INFO RSZ-0034] Found 61 slew violations.
    [INFO RSZ-0036] Found 7 capacitance violations.
    [INFO RSZ-0038] Inserted 66 buffers in 68 nets.
    [INFO RSZ-0094] Found 40 endpoints with setup violations.
    [INFO RSZ-0032] Inserted 37 hold buffers.
    route: setup slack at global route (ns) -0.107
    route: hold slack at global route (ns) 0.050

*Shift-mode hold and fanout.* The flow constraints put the tester's input
budgets under an exception and hold ``test_mode`` low, so ``eco-1`` could
see neither the 0.11 ns hold miss on ``trigger`` in shift mode nor a net of
fanout 16 that only shift mode drives. The ECO now runs a second session in
the shift constraints (4 buffers, 2 hold cells).

*Fill, slits and minimum area.* The complete DRC of the ``eco-1`` GDS, run
while this pass was built, found density markers (M2Fil.h 5, M3Fil.h 2,
AFil.g2, GFil.g, M2.j), Slt.c on the wide top straps (TopMetal1 3, TopMetal2
7) and 57,135 bare landings between stacked vias under the kit's 0.144 um2 on
Metal2 to Metal4. The fill now uses a larger front-end tile, metal bars and
cut pieces in the channels between wires, and draws slits in every top strap
wider than 30 um. It also stretches any landing under the minimum area where
the spacing allows. The cause of the bare landings lay in the ECO, as the note
below the flow table explains, and on ``full-2`` the fill found none to stretch.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - clock tree
     - register skew 0.94 ns at slow (3.27 to 4.20 ns), SRAM clock pins
       0.47 ns ahead of the register mean, clock-pin slew 88 ps at typical;
       stream outputs 1.00 ns setup and 1.04 ns hold margin at slow
   * - global route
     - no overflow; repair as above, 106 cells; 185 antenna diodes
   * - detailed route
     - 32:07 (min:s) on eight threads, 0 violations; two antenna rounds of
       12 minutes each, 0 antenna nets, 227 diodes
   * - ECO, flow session
     - 115 instances changed, 176 nets routed again; 0.137 ns setup and
       0.051 ns hold on the flow's extraction
   * - ECO, shift session
     - 11 instances changed, 14 nets routed again; 0.051 ns hold

Two ECO runs of this pass stopped before the one above. The first failed on a
Tcl error because its script was edited while it ran. The second stopped in
detailed routing with DRT-1010 (non-orthogonal wires): the session had
extracted the routed wires before the repair, and the extraction reorders them.
The ECO now reports its starting slack on global-route estimates and saves each
session's database ahead of its closing extraction. The same cause explains the
landings of ``eco-1``, because extraction drops the router's minimum-area
patches and ``eco-1`` saved its database after extracting.

Sign-off
--------

The run took 101 minutes on 12 jobs and ended with these lines. DRC passed on
every deck (863 rules and the density deck). The only markers are the 946
Pad.fR markers inside the pad cells, which sign-off does not count. The drc
check failed only because nothing failed any more under the pending row of the
fill. The electrical check failed in the same way on the fanout row, besides
its slew and capacitance misses, which the pending list holds. The record check
wrote the run's 16 figures to ``runs/signoff.csv``.

::

    PASS  lvs          25 of 25 items passed, 2504 s
    FAIL  drc          3 of 4 items passed, 6068 s
      fail pending/rule/*: nothing fails under the pending row bpm_chip:drc:rule/*: remove the row
      note: not counted: 946 markers inside black boxes, where a bond pad meets its I/O cell
    PASS  power        4 of 4 items passed, 913 s
    PASS  ir           2 of 2 items passed, 1317 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL bpm_chip (not signed off): 26 passed; failed: drc, electrical; open: slack

In its report, power reads 93.22 mW on the run ``test=workload`` in func mode
at the typical corner, and ir reads 0.48092% on VDD and 0.45875% on VSS
(at most 1.6%). The other groups:

::

    PASS  lock, design, size, bench, placement, structure, antenna, grid,
          equiv, crossings, parasitics, coverage, macros, corners, mutants,
          constrained, exceptions, clocks, sdc, gatesim, routing, rtl
    FAIL  electrical   10 of 29 items passed
      fail slew/func/slow_1p08V_125C: 115 pins over; worst _83135_/D 5.013 ns (at most 2.507)
      fail capacitance/func/slow_1p08V_125C: 45 pins over; worst u_pad_spi_miso/pad
        1.025e+04 fF (at most 1e+04), place11745/X 401.8 fF (at most 300)
      fail slew/func/fast_1p32V_m40C: 4 pins over; worst u_core.u_gain_a.u_mem/A_ADDR[8]
        0.4631 ns (at most 0.38)
      fail pending/fanout/*: nothing fails under the pending row bpm_chip:electrical:fanout/*
    OPEN  slack        52 of 63 items passed
      fail setup/func/slow_1p08V_125C: -2.0821 ns (at least 0),
        u_core.u_position.ratio_7[0][9]$_SDFF_PP1_/Q to
        u_core.u_position.scale_carry_8[0][14]$_DFF_P_/D; 38 of 12433 endpoints miss, by 18.65 ns in all
      fail hold/func/slow_1p08V_125C: -0.084397 ns (at least 0),
        u_core.u_mbist.busy_1p$_SDFF_PP0_/Q to u_core.u_pm.u_collar.macro_enable$_SDFF_PP0_/D;
        3 of 12420 endpoints miss
      fail hold/func/fast_1p32V_m40C: -0.016122 ns, u_core.u_stream.out_valid to
        u_core.u_position.scale_sum_8[0][24] (SCD); 2 of 12420 endpoints miss

The fanout and DRC rows were removed from the pending list. The project's
checks ran on the same layout and passed: scan flush through the four chains
and one capture, four-state after reset on RTL and netlist, MBIST on the
netlist with the ``BIST_EN`` rule, IR and current density at 1.25 times both
workloads (0.682% drop at worst, 32.6% of the allowed current density), and
TopMetal2 spacing (no place under 5 um).

The project's IR script takes its power from the gate-level bench's activity and
reads 67.7 mW for the workload, where sign-off's power check reads 93.2 mW on
the same workload at the same corner. The two were not reconciled in this
pass. Scaled to sign-off's power, the drop at 1.25 times is about 0.6%, still
well inside the 2% target, and sign-off's ir check passes at 0.48%.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - ``full-1``
     - ``eco-1``
     - ``full-2``
   * - setup WNS, func slow
     - -4.19 ns
     - -2.10 ns
     - -2.08 ns
   * - setup endpoints missing, total
     - 57, -100.2 ns
     - 13, -11.9 ns
     - 38, -18.65 ns
   * - worst hold
     - -0.21 ns
     - -0.11 ns
     - -0.084 ns
   * - slew pins over at slow
     - 248
     - 129
     - 115
   * - fanout pins over
     - 0
     - 1
     - 0

Setup is no better than ``eco-1``, although the flow read +0.137 ns after its
ECO. The worst paths run in the position unit, whose cone the placer put on
both sides of the ``u_acc_s`` SRAM. For example, ``place10745`` at (2075, 1315)
drives loads at y 975 to 1319, and its net carries 229 fF. Sign-off extracts
with its own rules and 20 ohm vias, and reads these nets up to 2 ns slower than
the flow's extraction. Two fixes follow. A last ECO now repairs on the
parasitics that sign-off extracts from the finished layout (``make
eco-signoff``), and the placement of the position and pilot units has to keep
each cone on one side of the SRAMs, which needs a new placement and routing.

ECO on sign-off parasitics
--------------------------

``eco-2`` ran ``flow/scripts/eco_signoff.tcl`` (commit 4700691) on the
finished database of ``full-2`` with the parasitics that the complete sign-off
run had extracted from it, then finishing under ``build/bpm_chip_eco``.
Unlike the flow's extraction, its starting slack equalled sign-off's:

::

    worst slack max -2.08
    worst slack min -0.08
    [INFO RSZ-0034] Found 67 slew violations.
    [INFO RSZ-0036] Found 43 capacitance violations.
        final |       0 |      45 |        0 |      0 |    15 |    +0.0% |    0.348 | ...
    [INFO RSZ-0032] Inserted 24 hold buffers.
    eco: instances changed 203, nets routed again 403
    eco: antenna violations (nets) 0

The setup repair sized 45 cells up and swapped pins on 15, with a margin of
0.4 ns that stands in for the 12% of capacitance that sign-off adds at the slow
corner. It placed no buffer, because a buffer on a routed net has no wire of
its own until the router lays it. Timing was judged with ``signoff run
signoff/bpm_chip.toml -D layout=build/bpm_chip_eco
--only parasitics,corners,slack,clocks,electrical,sdc,constrained,exceptions,placement,antenna``.
DRC, LVS, power and IR of sign-off were not run on ``eco-2``. The project's
checks ran on its layout and netlist and passed: scan flush, four-state, MBIST
with the ``BIST_EN`` rule, IR and current density (0.682% and 32.6% at worst,
as in ``full-2``) and TopMetal2 spacing.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - ``full-2``
     - ``eco-2``
   * - setup WNS, func and mbist slow
     - -2.08 ns, 38 endpoints
     - +0.327 ns
   * - hold WNS, slow, typical, fast
     - -0.084, -0.025, -0.016 ns
     - +0.127, +0.090, +0.049 ns
   * - shift mode at slow
     - setup passes, hold -0.084 ns
     - setup passes, hold +0.127 ns
   * - slew pins over at slow
     - 115, worst 5.01 ns
     - 61, worst 3.44 ns
   * - capacitance pins over at slow
     - 45, worst logic net 402 fF
     - 36, worst logic net 381 fF

The setup and hold figures of ``runs/signoff.csv`` were then renewed from this
layout with ``signoff run signoff/bpm_chip.toml -D layout=build/bpm_chip_eco
--only parasitics,corners,slack --record`` (slack 63 of 63 items passed,
setup +0.32691 ns, hold +0.048981 ns). Its other figures are those of
``full-2``.

Slew and capacitance stay open on the long nets that the ECO could not
buffer, and on the SRAM address pins, whose drivers stand far from the
macros (``u_gain_a`` ``A_ADDR[8]`` at 0.75 ns against 0.476 ns at the typical
corner). These need the placement of the next pass.
